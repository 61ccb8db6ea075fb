"""Partial write: check, decrypt, merge, encrypt, new MAC."""

from dataclasses import dataclass

from . import aes, mac, xts

KEY_IDS = 64
BEAT_BYTES = 32

STATUS_OK = 0
STATUS_MAC_FAIL = 1
STATUS_KEY_INVALID = 2
STATUS_BAD_OP = 3


@dataclass(frozen=True)
class KeyEntry:
    key1: bytes
    key2: bytes
    hash_key: int
    second_hash_key: int

    @property
    def key1_last(self):
        return bytes(aes.last_round_key(self.key1))


class KeyTable:
    """Key table with one valid flag a key ID."""

    def __init__(self):
        self.entries = [None] * KEY_IDS

    def write(self, key_id, key1, key2, hash_key, second_hash_key):
        self.entries[key_id] = KeyEntry(bytes(key1), bytes(key2), hash_key, second_hash_key)

    def write_packet(self, key_id, beat0, beat1):
        self.write(key_id, *parse_key_packet(beat0, beat1))

    def clear(self):
        # core reset and MBIST both clear every valid flag
        self.entries = [None] * KEY_IDS

    def lookup(self, key_id):
        return self.entries[key_id]


def parse_key_packet(beat0, beat1):
    """Beats are 32-byte strings: beat 0 holds K1 then K2, beat 1 holds H then H'."""
    hash_key = int.from_bytes(beat1[0:8], "little")
    second_hash_key = int.from_bytes(beat1[8:16], "little")
    return beat0[0:16], beat0[16:32], hash_key, second_hash_key


def line_to_beats(line):
    return line[:BEAT_BYTES], line[BEAT_BYTES:]


def beat_value(beat):
    """A beat as the number on the 256-bit bus (byte i at bits 8i+7:8i)."""
    return int.from_bytes(beat, "little")


def merge_bytes(old_line, data, byte_enables):
    """Take data byte i where bit i of the 64-bit byte_enables is set."""
    return bytes(
        data[i] if (byte_enables >> i) & 1 else old_line[i] for i in range(xts.LINE_BYTES)
    )


@dataclass
class MergeResult:
    status: int
    plaintext: bytes = None
    ciphertext: bytes = None
    mac: int = None


def entry_mac(entry, ciphertext, address):
    return mac.line_mac(entry.key2, entry.hash_key, entry.second_hash_key, ciphertext, address)


def encrypt_and_tag(entry, address, plaintext):
    ciphertext = xts.encrypt_line(entry.key1, entry.key2, address, plaintext)
    return ciphertext, entry_mac(entry, ciphertext, address)


def partial_write(table, key_id, address, old_ciphertext, old_mac, data, byte_enables):
    """An entry that reads the old line. A failed write returns no line."""
    entry = table.lookup(key_id)
    if entry is None:
        return MergeResult(STATUS_KEY_INVALID)

    if entry_mac(entry, old_ciphertext, address) != old_mac:
        return MergeResult(STATUS_MAC_FAIL)

    old_plaintext = xts.decrypt_line(entry.key1, entry.key2, address, old_ciphertext)
    plaintext = merge_bytes(old_plaintext, data, byte_enables)
    ciphertext, new_mac = encrypt_and_tag(entry, address, plaintext)
    return MergeResult(STATUS_OK, plaintext, ciphertext, new_mac)


def chained_write(table, key_id, address, older, data, byte_enables):
    """An entry chained behind an older one takes its merged plaintext or status."""
    if older.status != STATUS_OK:
        return MergeResult(older.status)

    entry = table.lookup(key_id)
    plaintext = merge_bytes(older.plaintext, data, byte_enables)
    ciphertext, new_mac = encrypt_and_tag(entry, address, plaintext)
    return MergeResult(STATUS_OK, plaintext, ciphertext, new_mac)
