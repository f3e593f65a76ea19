# AES-128 forward cipher

import functools

# Blocks and keys are 128-bit integers in FIPS 197 byte order: bits 127:120 are byte 0.


def _multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11B
        b >>= 1
    return product


def _make_sbox():
    # invert in GF(2^8), then the affine map of FIPS 197 section 5.1.1
    inverse = [0] * 256
    for a in range(1, 256):
        for b in range(1, 256):
            if _multiply(a, b) == 1:
                inverse[a] = b
                break
    table = []
    for a in range(256):
        b = inverse[a]
        s = b
        for shift in range(1, 5):
            s ^= ((b << shift) | (b >> (8 - shift))) & 0xFF
        table.append(s ^ 0x63)
    return table


SBOX = _make_sbox()
TIMES2 = [_multiply(a, 2) for a in range(256)]
TIMES3 = [_multiply(a, 3) for a in range(256)]
ROUND_CONSTANTS = [0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80, 0x1B, 0x36]
MASK128 = (1 << 128) - 1


def _bytes(value):
    return list(value.to_bytes(16, "big"))


def _value(state):
    return int.from_bytes(bytes(state), "big")


@functools.lru_cache(maxsize=16)
def expand_key(key):
    """Return the eleven round keys as 128-bit integers."""
    words = [_bytes(key)[4 * i:4 * i + 4] for i in range(4)]
    for i in range(4, 44):
        temp = list(words[i - 1])
        if i % 4 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= ROUND_CONSTANTS[i // 4 - 1]
        words.append([words[i - 4][n] ^ temp[n] for n in range(4)])
    round_keys = []
    for r in range(11):
        flat = words[4 * r] + words[4 * r + 1] + words[4 * r + 2] + words[4 * r + 3]
        round_keys.append(_value(flat))
    return tuple(round_keys)


def _shift_rows(state):
    # byte index r + 4c holds row r, column c
    return [state[(r + 4 * (c + r)) % 16] for c in range(4) for r in range(4)]


def _mix_columns(state):
    mixed = []
    for c in range(4):
        a = state[4 * c:4 * c + 4]
        for r in range(4):
            mixed.append(TIMES2[a[r]] ^ TIMES3[a[(r + 1) % 4]] ^ a[(r + 2) % 4] ^ a[(r + 3) % 4])
    return mixed


def encrypt_rounds(key, block):
    """Return the state at the start of rounds 1 to 10 and the output (FIPS 197 Appendix C names)."""
    assert 0 <= key <= MASK128 and 0 <= block <= MASK128
    round_keys = expand_key(key)
    state = _bytes(block ^ round_keys[0])
    trace = []
    for r in range(1, 11):
        trace.append(_value(state))
        state = [SBOX[b] for b in state]
        state = _shift_rows(state)
        if r < 10:
            state = _mix_columns(state)
        state = _bytes(_value(state) ^ round_keys[r])
    trace.append(_value(state))
    return trace


def encrypt(key, block):
    return encrypt_rounds(key, block)[-1]
