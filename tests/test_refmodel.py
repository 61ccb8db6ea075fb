"""Reference model tests."""

import filecmp
import json
import random
import subprocess
import sys
from pathlib import Path

import pytest

# The cryptography package is a test dependency only. It serves as a second
# oracle for AES-ECB and AES-XTS, and the model itself never imports it.
from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "refmodel"))

from mrg_ref import aes, hazard, mac, merge, xts  # noqa: E402
from mrg_ref.hazard import REPLY_CLEAR, REPLY_FORWARD, REPLY_HOLD  # noqa: E402


def load_case(name):
    return json.loads((CASES / name).read_text())


def oracle_encrypt(key, block):
    encryptor = Cipher(algorithms.AES(bytes(key)), modes.ECB()).encryptor()
    return encryptor.update(bytes(block)) + encryptor.finalize()


def oracle_xts(key1, key2, address, data, decrypt=False):
    cipher = Cipher(algorithms.AES(key1 + key2), modes.XTS(address.to_bytes(16, "little")))
    engine = cipher.decryptor() if decrypt else cipher.encryptor()
    return engine.update(data) + engine.finalize()


def clmul_reduce(a, b):
    """GF(2^64) product by carry-less multiply and long division."""
    product = 0
    for bit in range(64):
        if (b >> bit) & 1:
            product ^= a << bit
    modulus = (1 << 64) | 0x1B
    for bit in range(126, 63, -1):
        if (product >> bit) & 1:
            product ^= modulus << (bit - 64)
    return product


def xtime_mul(a, b):
    product = 0
    for _ in range(8):
        if b & 1:
            product ^= a
        a = ((a << 1) ^ (0x1B if a & 0x80 else 0)) & 0xFF
        b >>= 1
    return product


def table_sbox():
    """S-box the plain way: GF(2^8) inverse by search, then the affine map."""
    table = []
    for value in range(256):
        inverse = next((c for c in range(1, 256) if xtime_mul(value, c) == 1), 0)
        out = 0x63
        for bit in range(8):
            parity = 0
            for k in (0, 4, 5, 6, 7):
                parity ^= (inverse >> ((bit + k) % 8)) & 1
            out ^= parity << bit
        table.append(out)
    inverse_table = [0] * 256
    for value, out in enumerate(table):
        inverse_table[out] = value
    return table, inverse_table


def inverse_mix_column_direct(column):
    coefficients = (0x0E, 0x0B, 0x0D, 0x09)
    return [
        xtime_mul(column[0], coefficients[(0 - row) % 4])
        ^ xtime_mul(column[1], coefficients[(1 - row) % 4])
        ^ xtime_mul(column[2], coefficients[(2 - row) % 4])
        ^ xtime_mul(column[3], coefficients[(3 - row) % 4])
        for row in range(4)
    ]


# AES

@pytest.mark.parametrize("case", load_case("fips197_aes128.json")["cipher"],
                         ids=lambda c: c["source"])
def test_fips197_cipher(case):
    key = bytes.fromhex(case["key"])
    plaintext = bytes.fromhex(case["plaintext"])
    ciphertext = bytes.fromhex(case["ciphertext"])
    assert aes.encrypt_block(key, plaintext) == ciphertext
    assert aes.decrypt_block(key, ciphertext) == plaintext


@pytest.mark.parametrize("case", load_case("fips197_aes128.json")["key_expansion"],
                         ids=lambda c: c["source"])
def test_fips197_key_expansion(case):
    keys = aes.expand_key(bytes.fromhex(case["key"]))
    assert bytes(keys[1]) == bytes.fromhex(case["round_key_1"])
    assert bytes(keys[10]) == bytes.fromhex(case["last_round_key"])
    assert aes.inverse_key_schedule(keys[10]) == keys


def test_composite_sbox_matches_table():
    table, inverse_table = table_sbox()
    for value in range(256):
        assert aes.sub_byte(value) == table[value], value
        assert aes.sub_byte(value, inverse=True) == inverse_table[value], value


def test_sbox_known_entries():
    assert aes.SBOX[0x00] == 0x63
    assert aes.SBOX[0x53] == 0xED
    assert aes.INV_SBOX[0x63] == 0x00


def test_inverse_mix_columns_product_form():
    rng = random.Random(5)
    columns = [[0, 0, 0, 0], [1, 0, 0, 0], [0xDB, 0x13, 0x53, 0x45]]
    columns += [[rng.getrandbits(8) for _ in range(4)] for _ in range(2000)]
    for column in columns:
        assert aes.inverse_mix_column(column) == inverse_mix_column_direct(column)
        assert aes.inverse_mix_column(aes.mix_column(column)) == column


def test_mix_column_known_value():
    # worked example of the MixColumns column db 13 53 45
    assert aes.mix_column([0xDB, 0x13, 0x53, 0x45]) == [0x8E, 0x4D, 0xA1, 0xBC]


def test_key_schedule_steps_invert():
    rng = random.Random(6)
    for _ in range(50):
        key = [rng.getrandbits(8) for _ in range(16)]
        keys = aes.expand_key(key)
        assert aes.inverse_key_schedule(keys[10]) == keys
        for round_index in range(10):
            step = aes.next_round_key(keys[round_index], round_index)
            assert aes.previous_round_key(step, round_index + 1) == keys[round_index]


def test_aes_against_oracle():
    rng = random.Random(7)
    for _ in range(100):
        key = bytes(rng.getrandbits(8) for _ in range(16))
        block = bytes(rng.getrandbits(8) for _ in range(16))
        ciphertext = aes.encrypt_block(key, block)
        assert ciphertext == oracle_encrypt(key, block)
        assert aes.decrypt_block(key, ciphertext) == block


# line cipher

@pytest.mark.parametrize("case", load_case("ieee1619_xts_aes128.json")["vectors"],
                         ids=lambda c: c["source"])
def test_ieee1619_line(case):
    key1 = bytes.fromhex(case["key1"])
    key2 = bytes.fromhex(case["key2"])
    address = int(case["data_unit"], 16)
    plaintext = bytes.fromhex(case["plaintext"])
    ciphertext = bytes.fromhex(case["ciphertext"])

    # vectors of two blocks fill the rest of the line with zeros
    length = len(plaintext)
    line = plaintext + bytes(xts.LINE_BYTES - length)
    encrypted = xts.encrypt_line(key1, key2, address, line)
    assert encrypted[:length] == ciphertext

    stored = ciphertext + encrypted[length:]
    assert xts.decrypt_line(key1, key2, address, stored) == line


def test_tweak_doubling_carry():
    tweak = bytes(15) + b"\x80"
    assert xts.multiply_alpha(tweak) == b"\x87" + bytes(15)
    assert xts.multiply_alpha(b"\x01" + bytes(15)) == b"\x02" + bytes(15)


def test_line_cipher_against_oracle():
    rng = random.Random(8)
    for _ in range(40):
        key1 = bytes(rng.getrandbits(8) for _ in range(16))
        key2 = bytes(rng.getrandbits(8) for _ in range(16))
        address = rng.getrandbits(xts.ADDRESS_BITS)
        line = bytes(rng.getrandbits(8) for _ in range(64))
        ciphertext = xts.encrypt_line(key1, key2, address, line)
        assert ciphertext == oracle_xts(key1, key2, address, line)
        assert xts.decrypt_line(key1, key2, address, ciphertext) == line


# MAC

def test_gf64_identity_and_zero():
    rng = random.Random(9)
    for _ in range(200):
        a = rng.getrandbits(64)
        assert mac.gf64_mul(a, 1) == a
        assert mac.gf64_mul(1, a) == a
        assert mac.gf64_mul(a, 0) == 0


def test_gf64_commutative_distributive():
    rng = random.Random(10)
    for _ in range(200):
        a, b, c = (rng.getrandbits(64) for _ in range(3))
        assert mac.gf64_mul(a, b) == mac.gf64_mul(b, a)
        assert mac.gf64_mul(a, b ^ c) == mac.gf64_mul(a, b) ^ mac.gf64_mul(a, c)
        assert mac.gf64_mul(a, b) == clmul_reduce(a, b)


def test_gf64_reduction():
    # x^63 * x = x^64 = x^4 + x^3 + x + 1
    assert mac.gf64_mul(1 << 63, 2) == 0x1B
    assert mac.gf64_mul(1 << 63, 1 << 63) == clmul_reduce(1 << 63, 1 << 63)
    assert mac.gf64_mul(1 << 32, 1 << 32) == 0x1B


def independent_hash(hash_key, ciphertext, address):
    state = 0
    words = [int.from_bytes(ciphertext[8 * i:8 * i + 8], "little") for i in range(8)]
    for word in words + [address]:
        state = clmul_reduce(state ^ word, hash_key)
    return state


def independent_mac(key2, hash_key, second_hash_key, ciphertext, address):
    low = independent_hash(hash_key, ciphertext, address)
    high = independent_hash(second_hash_key, ciphertext, address)
    block = bytearray(low.to_bytes(8, "little") + high.to_bytes(8, "little"))
    block[15] |= 0x80
    return int.from_bytes(oracle_encrypt(key2, bytes(block))[:8], "little")


def test_mac_of_known_line():
    key2 = bytes.fromhex("31415926535897932384626433832795")
    hash_key = 0x0123456789ABCDEF
    second_hash_key = 0xFEDCBA9876543210
    address = 0x2_DEAD_BEEF
    ciphertext = bytes(range(64))
    expected = independent_mac(key2, hash_key, second_hash_key, ciphertext, address)
    assert mac.line_mac(key2, hash_key, second_hash_key, ciphertext, address) == expected


def test_mac_random_lines():
    rng = random.Random(11)
    for _ in range(30):
        key2 = bytes(rng.getrandbits(8) for _ in range(16))
        hash_key = rng.getrandbits(64)
        second_hash_key = rng.getrandbits(64)
        address = rng.getrandbits(xts.ADDRESS_BITS)
        ciphertext = bytes(rng.getrandbits(8) for _ in range(64))
        expected = independent_mac(key2, hash_key, second_hash_key, ciphertext, address)
        assert mac.line_mac(key2, hash_key, second_hash_key, ciphertext, address) == expected


def test_mac_input_apart_from_tweak_input():
    assert mac.tag_input(0, 0)[15] == 0x80
    assert mac.tag_input(mac.MASK64, mac.MASK64)[15] == 0xFF
    assert xts.tweak_input((1 << xts.ADDRESS_BITS) - 1)[15] == 0


def test_mac_input_packing():
    hash_value = 0x0706050403020100
    second_hash_value = 0x8F0E0D0C0B0A0908
    block = mac.tag_input(hash_value, second_hash_value)
    assert block == bytes(range(15)) + b"\x8f"
    assert mac.tag_input(hash_value, second_hash_value & ~(1 << 63)) == block


def test_mac_depends_on_second_hash_key():
    rng = random.Random(12)
    key2 = bytes(rng.getrandbits(8) for _ in range(16))
    ciphertext = bytes(rng.getrandbits(8) for _ in range(64))
    hash_key = rng.getrandbits(64)
    first = mac.line_mac(key2, hash_key, 0x1234, ciphertext, 0x40)
    second = mac.line_mac(key2, hash_key, 0x1235, ciphertext, 0x40)
    assert first != second


def tamper_for_collision(ciphertext, difference, hash_key):
    """XOR d into W_0 and d * H into W_1, which leaves S unchanged."""
    words = mac.hash_words(ciphertext, 0)[:8]
    words[0] ^= difference
    words[1] ^= mac.gf64_mul(difference, hash_key)
    return b"".join(word.to_bytes(8, "little") for word in words)


def distinct_hash_keys(rng):
    while True:
        hash_key = rng.getrandbits(64)
        second_hash_key = rng.getrandbits(64)
        if hash_key and second_hash_key and hash_key != second_hash_key:
            return hash_key, second_hash_key


def test_hash_collision_needs_both_keys():
    rng = random.Random(13)
    for _ in range(50):
        key2 = bytes(rng.getrandbits(8) for _ in range(16))
        hash_key, second_hash_key = distinct_hash_keys(rng)
        address = rng.getrandbits(xts.ADDRESS_BITS)
        original = bytes(rng.getrandbits(8) for _ in range(64))
        tampered = tamper_for_collision(original, rng.getrandbits(64) | 1, hash_key)
        assert tampered[:16] != original[:16] and tampered[16:] == original[16:]

        # S collides, which alone used to keep the MAC
        assert mac.line_hash(hash_key, tampered, address) == \
            mac.line_hash(hash_key, original, address)

        # the low 63 bits of S' and the MAC do not
        second_original = mac.line_hash(second_hash_key, original, address)
        second_tampered = mac.line_hash(second_hash_key, tampered, address)
        assert (second_original ^ second_tampered) & mac.SECOND_HASH_MASK != 0
        assert mac.line_mac(key2, hash_key, second_hash_key, tampered, address) != \
            mac.line_mac(key2, hash_key, second_hash_key, original, address)


# merge

def make_table():
    table = merge.KeyTable()
    beat0 = bytes(range(32))
    beat1 = (0x1122334455667788).to_bytes(8, "little") + (0x99AABBCCDDEEFF00).to_bytes(8, "little")
    beat1 += bytes(range(0xF0, 0x100))
    table.write_packet(7, beat0, beat1)
    return table


def test_key_packet_fields():
    entry = make_table().lookup(7)
    assert entry.key1 == bytes(range(16))
    assert entry.key2 == bytes(range(16, 32))
    assert entry.hash_key == 0x1122334455667788
    assert entry.second_hash_key == 0x99AABBCCDDEEFF00
    assert entry.key1_last == bytes(aes.last_round_key(entry.key1))


def test_partial_write_ok():
    table = make_table()
    entry = table.lookup(7)
    address = 0x1_2345_6789
    old_plaintext = bytes(range(100, 164))
    old_ciphertext = oracle_xts(entry.key1, entry.key2, address, old_plaintext)
    old_mac = independent_mac(entry.key2, entry.hash_key, entry.second_hash_key,
                              old_ciphertext, address)
    data = bytes(range(200, 255)) + bytes(9)
    byte_enables = 0x8421_0000_0F00_01A5

    result = merge.partial_write(table, 7, address, old_ciphertext, old_mac, data, byte_enables)
    expected_plaintext = bytes(
        data[i] if (byte_enables >> i) & 1 else old_plaintext[i] for i in range(64))
    expected_ciphertext = oracle_xts(entry.key1, entry.key2, address, expected_plaintext)
    assert result.status == merge.STATUS_OK
    assert result.plaintext == expected_plaintext
    assert result.ciphertext == expected_ciphertext
    assert result.mac == independent_mac(entry.key2, entry.hash_key, entry.second_hash_key,
                                         expected_ciphertext, address)


def test_partial_write_failures():
    table = make_table()
    entry = table.lookup(7)
    address = 0x40
    ciphertext, tag = merge.encrypt_and_tag(entry, address, bytes(64))

    result = merge.partial_write(table, 7, address, ciphertext, tag ^ 1, bytes(64), 1)
    assert result.status == merge.STATUS_MAC_FAIL and result.ciphertext is None

    result = merge.partial_write(table, 8, address, ciphertext, tag, bytes(64), 1)
    assert result.status == merge.STATUS_KEY_INVALID

    table.clear()
    result = merge.partial_write(table, 7, address, ciphertext, tag, bytes(64), 1)
    assert result.status == merge.STATUS_KEY_INVALID


def test_hash_collision_fails_partial_write():
    table = make_table()
    entry = table.lookup(7)
    address = 0x2_0000_0101
    ciphertext, tag = merge.encrypt_and_tag(entry, address, bytes(range(64)))
    tampered = tamper_for_collision(ciphertext, 0x0123_4567_89AB_CDEF, entry.hash_key)
    assert mac.line_hash(entry.hash_key, tampered, address) == \
        mac.line_hash(entry.hash_key, ciphertext, address)

    # the old MAC no longer matches
    result = merge.partial_write(table, 7, address, tampered, tag, bytes(64), 1)
    assert result.status == merge.STATUS_MAC_FAIL and result.ciphertext is None

    # with a MAC recomputed for the tampered line the write merges
    new_tag = merge.entry_mac(entry, tampered, address)
    result = merge.partial_write(table, 7, address, tampered, new_tag, b"\x5a" * 64, 0xF0)
    old_plaintext = xts.decrypt_line(entry.key1, entry.key2, address, tampered)
    assert result.status == merge.STATUS_OK
    assert result.plaintext == old_plaintext[:4] + b"\x5a" * 4 + old_plaintext[8:]


def test_chained_write_equals_serial_writes():
    table = make_table()
    entry = table.lookup(7)
    address = 0x155
    ciphertext, tag = merge.encrypt_and_tag(entry, address, bytes(64))
    first = merge.partial_write(table, 7, address, ciphertext, tag, b"\x11" * 64, 0xFF)
    chained = merge.chained_write(table, 7, address, first, b"\x22" * 64, 0xFF00)
    serial = merge.partial_write(table, 7, address, first.ciphertext, first.mac,
                                 b"\x22" * 64, 0xFF00)
    assert (chained.ciphertext, chained.mac) == (serial.ciphertext, serial.mac)

    failed = merge.MergeResult(merge.STATUS_MAC_FAIL)
    assert merge.chained_write(table, 7, address, failed, bytes(64), 1).status == \
        merge.STATUS_MAC_FAIL


# generated vectors

GENERATED = CASES / "generated"


def records(name):
    lines = (GENERATED / name).read_text().splitlines()
    assert lines[0].startswith("// Generated by refmodel/gen_vectors.py")
    return [line.split() for line in lines if not line.startswith("//")]


def from_little(field):
    return bytes.fromhex(field)[::-1]


def test_generated_files_are_current(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "refmodel" / "gen_vectors.py"),
                    "tests/cases/generated"], cwd=tmp_path, check=True)
    fresh = tmp_path / "tests" / "cases" / "generated"
    names = sorted(p.name for p in fresh.iterdir())
    assert names == sorted(p.name for p in GENERATED.iterdir())
    match, mismatch, errors = filecmp.cmpfiles(fresh, GENERATED, names, shallow=False)
    assert not mismatch and not errors
    assert sum((GENERATED / n).stat().st_size for n in names) < 1 << 20


def test_generated_round_unit_against_oracle():
    rows = records("round_unit.hex")
    assert len(rows) == 200
    for direction, key, last_key, block_in, block_out in rows:
        key, block_in, block_out = from_little(key), from_little(block_in), from_little(block_out)
        assert from_little(last_key) == bytes(aes.last_round_key(key))
        if direction == "0":
            assert oracle_encrypt(key, block_in) == block_out
        else:
            assert oracle_encrypt(key, block_out) == block_in


def test_generated_ghash_against_independent():
    for row in records("ghash64.hex"):
        values = [int(field, 16) for field in row]
        hash_key, words, steps = values[0], values[1:10], values[10:19]
        state = 0
        for word, step in zip(words, steps):
            state = clmul_reduce(state ^ word, hash_key)
            assert state == step


def test_generated_partial_writes_replay():
    table = merge.KeyTable()
    for key_id, key1, key2, hash_key, second_hash_key, last_key in records("line_keys.hex"):
        hash_key, second_hash_key = int(hash_key, 16), int(second_hash_key, 16)
        assert hash_key and second_hash_key and hash_key != second_hash_key
        assert from_little(last_key) == bytes(aes.last_round_key(from_little(key1)))
        table.write(int(key_id, 16), from_little(key1), from_little(key2), hash_key,
                    second_hash_key)
    image = {}
    for address, key_id, plaintext, ciphertext, tag in records("line_image.hex"):
        entry = table.lookup(int(key_id, 16))
        address = int(address, 16)
        assert oracle_xts(entry.key1, entry.key2, address, from_little(plaintext)) == \
            from_little(ciphertext)
        image[address] = (from_little(ciphertext), int(tag, 16))

    statuses = set()
    for row in records("partial_writes.hex"):
        address, key_id, byte_enables = int(row[1], 16), int(row[2], 16), int(row[3], 16)
        old_ciphertext, old_tag = image[address]
        assert (from_little(row[5]), int(row[6], 16)) == (old_ciphertext, old_tag)
        result = merge.partial_write(table, key_id, address, old_ciphertext, old_tag,
                                     from_little(row[4]), byte_enables)
        assert result.status == int(row[7])
        statuses.add(result.status)
        if result.status == merge.STATUS_OK:
            image[address] = (result.ciphertext, result.mac)
        assert image[address] == (from_little(row[9]), int(row[10], 16))
    assert statuses == {merge.STATUS_OK, merge.STATUS_MAC_FAIL, merge.STATUS_KEY_INVALID}


# hazard table

LINE_X = 0x100
LINE_Y = 0x208


def replies_by_edge(results):
    return {edge: result.replies for edge, result in enumerate(results) if result.replies}


def test_hazard_single_write_lifecycle():
    trace = [
        (0, "lookup", "wr", LINE_X),
        (1, "allocate", LINE_X, 5, 0x10),
        (1, "lookup", "vic", LINE_X),
        (5, "issue_read", 0),
        (9, "return_data", 0),
        (11, "check", 0, merge.STATUS_OK),
        (13, "merge", 0, b"merged"),
        (14, "lookup", "rd", LINE_X, 5, 0x77),
        (15, "lookup", "rd", LINE_X, 6, 0x78),
        (20, "accept_writeback", 0),
        (20, "lookup", "wr", LINE_X),
        (21, "send_completion", 0),
        (22, "send_forward"),
    ]
    table, results = hazard.replay(trace)
    replies = replies_by_edge(results)

    # a lookup sampled before the allocation edge misses the entry
    assert [r.reply for r in replies[4]] == [REPLY_CLEAR]
    assert [r.reply for r in replies[5]] == [REPLY_HOLD]
    assert [(r.reply, r.tag) for r in replies[18]] == [(REPLY_FORWARD, 0x77)]

    # another key ID gets no forward
    assert [r.reply for r in replies[19]] == [REPLY_HOLD]
    assert [r.reply for r in replies[24]] == [REPLY_CLEAR]

    # freed once the last matching lookup has its reply
    assert results[24].freed == [0]
    assert table.live() == []


def test_hazard_read_waits_four_edges():
    table, results = hazard.replay([(0, "allocate", LINE_X, 1, 0), (4, "issue_read", 0)])
    assert table.entry(0).read_issued

    with pytest.raises(hazard.HazardError, match="not allowed"):
        hazard.replay([(0, "allocate", LINE_X, 1, 0), (3, "issue_read", 0)])


def test_hazard_chaining_rules():
    trace = [
        (0, "allocate", LINE_X, 5, 1),
        (1, "allocate", LINE_X, 5, 2),
        (2, "allocate", LINE_X, 9, 3),
        (3, "allocate", LINE_Y, 5, 4),
    ]
    table, results = hazard.replay(trace)
    assert results[1].chained_to == 0
    # key ID differs from the youngest entry of the line
    assert results[2].chained_to is None
    assert results[3].chained_to is None
    assert not table.read_allowed(1)
    assert not table.read_allowed(2)
    assert table.read_allowed(3)


def test_hazard_no_chain_after_writeback_accepted():
    def run(allocation_edge):
        trace = [
            (0, "allocate", LINE_X, 5, 1),
            (4, "issue_read", 0),
            (6, "return_data", 0),
            (7, "check", 0, merge.STATUS_OK),
            (8, "merge", 0),
            (10, "accept_writeback", 0),
            (allocation_edge, "allocate", LINE_X, 5, 2),
        ]
        return hazard.replay(trace)[1][allocation_edge].chained_to

    # an acceptance in the allocation edge counts as accepted
    assert run(9) == 0
    assert run(10) is None
    assert run(11) is None


def test_hazard_writeback_order():
    table = hazard.HazardTable()
    table.allocate(LINE_X, 5, 1)
    table.clock()
    table.allocate(LINE_X, 9, 2)
    table.clock()
    for _ in range(4):
        table.clock()
    table.issue_read(0)
    table.clock()

    # the younger entry may not read until the older has written back
    assert not table.read_allowed(1)
    table.return_data(0)
    table.clock()
    table.check(0, merge.STATUS_OK)
    table.clock()
    table.merge(0)
    table.clock()
    table.accept_writeback(0)
    table.clock()
    assert table.read_allowed(1)


def test_hazard_writeback_overtaking_raises():
    trace = [
        (0, "allocate", LINE_X, 5, 1),
        (1, "allocate", LINE_X, 5, 2),
        (4, "issue_read", 0),
        (6, "return_data", 0),
        (7, "check", 0, merge.STATUS_OK),
        (8, "merge", 0),
        (9, "take_from_predecessor", 1),
        (10, "merge", 1),
        (11, "accept_writeback", 1),
    ]
    with pytest.raises(hazard.HazardError, match="overtakes"):
        hazard.replay(trace)


def test_hazard_failed_entry():
    trace = [
        (0, "allocate", LINE_X, 5, 1),
        (1, "allocate", LINE_X, 5, 2),
        (4, "issue_read", 0),
        (6, "return_data", 0),
        (7, "check", 0, merge.STATUS_MAC_FAIL),
        (7, "lookup", "rd", LINE_X, 5, 3),
        (8, "allocate", LINE_X, 5, 4),
        (9, "send_completion", 0),
        (12, "take_from_predecessor", 1),
        (13, "send_completion", 1),
    ]
    table, results = hazard.replay(trace)
    replies = replies_by_edge(results)

    # the failed entry answers CLEAR, but its chained successor is still open
    assert [r.reply for r in replies[11]] == [REPLY_HOLD]
    assert replies[11][0].entry == 1
    assert results[8].chained_to == 1

    # the successor inherits the status, and entry 0 waits for it
    assert table.slots[2].predecessor.index == 1
    assert all(0 not in r.freed for r in results[:13])
    assert 0 in results[13].freed


def test_hazard_failed_entry_takes_no_successor():
    trace = [
        (0, "allocate", LINE_X, 5, 1),
        (4, "issue_read", 0),
        (6, "return_data", 0),
        (7, "check", 0, merge.STATUS_MAC_FAIL),
        (8, "allocate", LINE_X, 5, 2),
        (8, "lookup", "rd", LINE_X, 5, 3),
        (8, "lookup", "wr", LINE_X),
    ]
    table, results = hazard.replay(trace)
    assert results[8].chained_to is None
    assert table.read_allowed(1)
    assert [r.reply for r in results[12].replies] == [REPLY_HOLD, REPLY_HOLD]


def test_hazard_forward_queue_limit():
    trace = [
        (0, "allocate", LINE_X, 5, 1),
        (4, "issue_read", 0),
        (6, "return_data", 0),
        (7, "check", 0, merge.STATUS_OK),
        (8, "merge", 0, b"line"),
    ]
    trace += [(10 + n, "lookup", "rd", LINE_X, 5, n) for n in range(6)]
    trace += [(16, "send_forward"), (17, "lookup", "rd", LINE_X, 5, 9)]
    table, results = hazard.replay(trace)
    replies = [r.reply for result in results for r in result.replies]
    assert replies == [REPLY_FORWARD] * 4 + [REPLY_HOLD] * 2 + [REPLY_FORWARD]
    assert [f.tag for f in table.forward_queue] == [1, 2, 3, 9]


def test_hazard_forward_keeps_entry():
    # write-back accepted one edge after the FORWARD was decided
    trace = [
        (0, "allocate", LINE_X, 5, 1),
        (4, "issue_read", 0),
        (6, "return_data", 0),
        (7, "check", 0, merge.STATUS_OK),
        (8, "merge", 0),
        (10, "lookup", "rd", LINE_X, 5, 0x40),
        (11, "accept_writeback", 0),
        (12, "send_completion", 0),
        (12, "allocate", LINE_Y, 5, 2),
        (30, "send_forward"),
    ]
    table, results = hazard.replay(trace)
    assert results[12].allocated == 1
    assert all(not r.freed for r in results[:31])
    assert results[31].freed == [0]


def test_hazard_stale_data_dropped():
    trace = [
        (0, "allocate", LINE_X, 5, 1),
        (2, "return_data", 0),
        (2, "return_data", 3),
        (4, "issue_read", 0),
        (6, "return_data", 0),
        (7, "return_data", 0),
    ]
    table, results = hazard.replay(trace)
    assert results[2].data_dropped == [0, 3]
    assert results[6].data_taken == [0]
    assert results[7].data_dropped == [0]


def test_hazard_full_table_and_key_write():
    table = hazard.HazardTable()
    for index in range(hazard.ENTRIES):
        table.allocate(LINE_X + 8 * index, 1, index)
        table.clock()
    assert not table.request_ready()
    table.allocate(LINE_Y, 1, 99)
    with pytest.raises(hazard.HazardError):
        table.clock()

    table = hazard.HazardTable()
    table.allocate(LINE_X, 1, 0)
    table.clock()
    table.accept_key_write()
    table.clock()
    assert not table.request_ready()
    table.apply_key_write()
    with pytest.raises(hazard.HazardError):
        table.clock()


def test_hazard_key_write_applies_on_empty_table():
    trace = [
        (0, "allocate", LINE_X, 1, 0),
        (2, "accept_key_write"),
        (4, "issue_read", 0),
        (6, "return_data", 0),
        (7, "check", 0, merge.STATUS_KEY_INVALID),
        (8, "send_completion", 0),
        (10, "apply_key_write"),
        (11, "allocate", LINE_X, 1, 1),
    ]
    table, results = hazard.replay(trace)
    assert results[9].freed == [0]
    assert table.key_epoch == 1
    assert results[11].allocated == 0 and results[11].chained_to is None


def test_hazard_reset_drops_state():
    trace = [
        (0, "allocate", LINE_X, 1, 0),
        (4, "issue_read", 0),
        (5, "lookup", "wr", LINE_X),
        (6, "reset"),
        (8, "return_data", 0),
        (8, "lookup", "wr", LINE_X),
    ]
    table, results = hazard.replay(trace)
    assert results[8].data_dropped == [0]
    assert all(not r.replies for r in results[:12])
    assert [r.reply for r in results[12].replies] == [REPLY_CLEAR]
    assert table.live() == []
