"""Line cipher: AES-XTS-128 over one 64-byte line."""

from . import aes

LINE_BYTES = 64
BLOCK_BYTES = 16
BLOCKS = LINE_BYTES // BLOCK_BYTES
ADDRESS_BITS = 34


def tweak_input(address):
    # The line address is 34 bits, but the model takes any 128-bit data unit
    # number so that the published vectors with wider numbers can run.
    if not 0 <= address < (1 << 128):
        raise ValueError("address out of range")
    return address.to_bytes(16, "little")


def multiply_alpha(tweak):
    value = int.from_bytes(tweak, "little") << 1
    if value >> 128:
        value ^= (1 << 128) | 0x87
    return value.to_bytes(16, "little")


def line_tweaks(key2, address):
    tweaks = [aes.encrypt_block(key2, tweak_input(address))]
    for _ in range(BLOCKS - 1):
        tweaks.append(multiply_alpha(tweaks[-1]))
    return tweaks


def xor_bytes(left, right):
    return bytes(a ^ b for a, b in zip(left, right))


def blocks_of(line):
    if len(line) != LINE_BYTES:
        raise ValueError("a line is 64 bytes")
    return [line[j * BLOCK_BYTES:(j + 1) * BLOCK_BYTES] for j in range(BLOCKS)]


def encrypt_line(key1, key2, address, plaintext):
    out = b""
    tweaks = line_tweaks(key2, address)
    for block, tweak in zip(blocks_of(plaintext), tweaks):
        out += xor_bytes(aes.encrypt_block(key1, xor_bytes(block, tweak)), tweak)
    return out


def decrypt_line(key1, key2, address, ciphertext):
    out = b""
    tweaks = line_tweaks(key2, address)
    last_key = aes.last_round_key(key1)
    for block, tweak in zip(blocks_of(ciphertext), tweaks):
        plain = aes.decrypt_block_last_key(last_key, xor_bytes(block, tweak))
        out += xor_bytes(plain, tweak)
    return out
