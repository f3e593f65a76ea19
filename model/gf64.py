# GF(2^64) multiply and polynomial hash

# Bit i of a value is the coefficient of x^i.
MODULUS = (1 << 64) | 0x1B
MASK64 = (1 << 64) - 1


def multiply(a, b):
    assert 0 <= a <= MASK64 and 0 <= b <= MASK64
    product = 0
    for i in range(64):
        if (b >> i) & 1:
            product ^= a << i
    for i in range(126, 63, -1):
        if (product >> i) & 1:
            product ^= MODULUS << (i - 64)
    return product


def horner(hash_key, words):
    """H(w1, ..., wn): acc := (acc XOR w) * hash_key from acc = 0."""
    accumulator = 0
    for word in words:
        assert 0 <= word <= MASK64
        accumulator = multiply(accumulator ^ word, hash_key)
    return accumulator
