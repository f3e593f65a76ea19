# Nonce, keystream and MAC formats

import aes128
import gf64

KEYSTREAM = 0
CONTEXT_MAC = 1
NODE_MAC = 2

MASK56 = (1 << 56) - 1
MASK64 = gf64.MASK64
MASK512 = (1 << 512) - 1


def nonce(kind, address, counter, block):
    """N(type, addr, ctr, blk) = {type[1:0], addr[63:6], ctr[55:0], blk[1:0], 10'b0}."""
    assert 0 <= kind < 4 and 0 <= address < (1 << 64) and address % 64 == 0
    assert 0 <= counter <= MASK56 and 0 <= block < 4
    return (kind << 126) | ((address >> 6) << 68) | (counter << 12) | (block << 10)


def keystream(aes_key, address, counter):
    stream = 0
    for block in range(4):
        stream |= aes128.encrypt(aes_key, nonce(KEYSTREAM, address, counter, block)) << (128 * block)
    return stream


def encrypt_context(aes_key, address, counter, plaintext):
    # counter mode, so decryption is the same operation
    assert 0 <= plaintext <= MASK512
    return plaintext ^ keystream(aes_key, address, counter)


def words64(value, count):
    return [(value >> (64 * k)) & MASK64 for k in range(count)]


def context_mac(aes_key, hash_key, address, counter, ciphertext):
    mask = aes128.encrypt(aes_key, nonce(CONTEXT_MAC, address, counter, 0)) & MASK64
    return gf64.horner(hash_key, words64(ciphertext, 8)) ^ mask


def node_mac(aes_key, hash_key, address, parent_counter, node_bits):
    mask = aes128.encrypt(aes_key, nonce(NODE_MAC, address, parent_counter, 0)) & MASK64
    return gf64.horner(hash_key, words64(node_bits, 7)) ^ mask


def pack_node(counters, mac=0):
    """Counter c at bits [56c+55:56c], MAC at bits [511:448]."""
    assert len(counters) == 8
    bits = 0
    for c, value in enumerate(counters):
        assert 0 <= value <= MASK56
        bits |= value << (56 * c)
    return bits | (mac << 448)


def unpack_node(bits):
    counters = [(bits >> (56 * c)) & MASK56 for c in range(8)]
    return counters, bits >> 448
