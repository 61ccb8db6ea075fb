"""Line MAC: GF(2^64) polynomial hash under the tag cipher."""

from . import aes

MASK64 = (1 << 64) - 1

# x^64 + x^4 + x^3 + x + 1
REDUCTION = 0x1B

# bit 127 of the tag cipher input keeps MAC inputs apart from tweak inputs
MAC_DOMAIN_BIT = 1 << 127

# S' gives up its top bit to the domain bit
SECOND_HASH_MASK = (1 << 63) - 1


def gf64_mul(a, b):
    product = 0
    for bit in range(64):
        if (b >> bit) & 1:
            product ^= a
        carry = a >> 63
        a = (a << 1) & MASK64
        if carry:
            a ^= REDUCTION
    return product


def hash_words(ciphertext, address):
    words = [int.from_bytes(ciphertext[8 * i:8 * i + 8], "little") for i in range(8)]
    words.append(address & MASK64)
    return words


def hash_steps(hash_key, words):
    """State after each Horner step S = (S xor W) * H."""
    state = 0
    steps = []
    for word in words:
        state = gf64_mul(state ^ word, hash_key)
        steps.append(state)
    return steps


def line_hash(hash_key, ciphertext, address):
    return hash_steps(hash_key, hash_words(ciphertext, address))[-1]


def tag_input(hash_value, second_hash_value):
    """Y = (1 << 127) | ((S' mod 2^63) << 64) | S as 16 little-endian bytes."""
    value = MAC_DOMAIN_BIT | ((second_hash_value & SECOND_HASH_MASK) << 64) | hash_value
    return value.to_bytes(16, "little")


def line_mac(key2, hash_key, second_hash_key, ciphertext, address):
    hash_value = line_hash(hash_key, ciphertext, address)
    second_hash_value = line_hash(second_hash_key, ciphertext, address)
    block = aes.encrypt_block(key2, tag_input(hash_value, second_hash_value))
    return int.from_bytes(block[:8], "little")
