"""AES-128 as the round unit computes it."""

AES_POLY = 0x11B
NIBBLE_POLY = 0x13
ROUNDS = 10
RCON = (0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80, 0x1B, 0x36)

# extension polynomial y^2 + y + LAMBDA over GF(2^4)
LAMBDA = 0xC

# affine map of SubBytes, row i gives output bit i
AFFINE = tuple(
    sum(1 << ((i + k) % 8) for k in (0, 4, 5, 6, 7)) for i in range(8)
)
AFFINE_CONST = 0x63


def gf256_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= AES_POLY
        b >>= 1
    return product


def gf16_mul(a, b):
    product = 0
    for bit in range(4):
        if (b >> bit) & 1:
            product ^= a << bit
    for bit in (6, 5, 4):
        if (product >> bit) & 1:
            product ^= NIBBLE_POLY << (bit - 4)
    return product


def gf16_inverse(a):
    # a^14 in GF(2^4), and zero maps to zero
    result = 1
    for _ in range(14):
        result = gf16_mul(result, a)
    return result if a else 0


def composite_mul(a, b):
    high_a, low_a = a >> 4, a & 0xF
    high_b, low_b = b >> 4, b & 0xF
    high_high = gf16_mul(high_a, high_b)
    high = high_high ^ gf16_mul(high_a, low_b) ^ gf16_mul(low_a, high_b)
    low = gf16_mul(high_high, LAMBDA) ^ gf16_mul(low_a, low_b)
    return (high << 4) | low


def composite_inverse(a):
    high, low = a >> 4, a & 0xF

    # norm d = high^2 * lambda + high * low + low^2
    norm = gf16_mul(gf16_mul(high, high), LAMBDA)
    norm ^= gf16_mul(high, low) ^ gf16_mul(low, low)
    norm_inverse = gf16_inverse(norm)

    out_high = gf16_mul(high, norm_inverse)
    out_low = gf16_mul(high ^ low, norm_inverse)
    return (out_high << 4) | out_low


def matrix_apply(rows, value):
    out = 0
    for bit, row in enumerate(rows):
        out |= (bin(row & value).count("1") & 1) << bit
    return out


def matrix_from_columns(columns):
    return tuple(
        sum(((columns[j] >> i) & 1) << j for j in range(8)) for i in range(8)
    )


def matrix_product(left, right):
    columns = [matrix_apply(left, matrix_apply(right, 1 << j)) for j in range(8)]
    return matrix_from_columns(columns)


def matrix_inverse(rows):
    # Gauss-Jordan over GF(2) on [rows | identity]
    work = [(rows[i] | (1 << (8 + i))) for i in range(8)]
    for col in range(8):
        pivot = next(r for r in range(col, 8) if (work[r] >> col) & 1)
        work[col], work[pivot] = work[pivot], work[col]
        for r in range(8):
            if r != col and (work[r] >> col) & 1:
                work[r] ^= work[col]
    return matrix_from_columns(
        [sum(((work[i] >> (8 + j)) & 1) << i for i in range(8)) for j in range(8)]
    )


def composite_power(a, exponent):
    result = 1
    for _ in range(exponent):
        result = composite_mul(result, a)
    return result


def find_basis_map():
    # Map x of GF(2^8) to the smallest root of the AES polynomial in the
    # composite field. Column j of the map is root^j.
    for root in range(2, 256):
        value = composite_power(root, 8)
        for exponent in (4, 3, 1, 0):
            value ^= composite_power(root, exponent)
        if value == 0:
            return matrix_from_columns([composite_power(root, j) for j in range(8)])
    raise ValueError("no root of the AES polynomial in the composite field")


TO_COMPOSITE = find_basis_map()
FROM_COMPOSITE = matrix_inverse(TO_COMPOSITE)
AFFINE_INVERSE = matrix_inverse(AFFINE)

# merged maps around the shared inverse
FORWARD_IN = TO_COMPOSITE
FORWARD_OUT = matrix_product(AFFINE, FROM_COMPOSITE)
INVERSE_IN = matrix_product(TO_COMPOSITE, AFFINE_INVERSE)
INVERSE_IN_CONST = matrix_apply(INVERSE_IN, AFFINE_CONST)
INVERSE_OUT = FROM_COMPOSITE


def sub_byte(value, inverse=False):
    if inverse:
        mapped = matrix_apply(INVERSE_IN, value) ^ INVERSE_IN_CONST
        return matrix_apply(INVERSE_OUT, composite_inverse(mapped))
    mapped = matrix_apply(FORWARD_IN, value)
    return matrix_apply(FORWARD_OUT, composite_inverse(mapped)) ^ AFFINE_CONST


SBOX = tuple(sub_byte(v) for v in range(256))
INV_SBOX = tuple(sub_byte(v, inverse=True) for v in range(256))


# state is a list of 16 bytes, byte 4c + r is row r of column c
def sub_bytes(state, inverse=False):
    table = INV_SBOX if inverse else SBOX
    return [table[b] for b in state]


def shift_rows(state, inverse=False):
    out = [0] * 16
    for col in range(4):
        for row in range(4):
            source = (col - row) % 4 if inverse else (col + row) % 4
            out[4 * col + row] = state[4 * source + row]
    return out


def mix_column(column):
    a0, a1, a2, a3 = column
    return [
        gf256_mul(a0, 2) ^ gf256_mul(a1, 3) ^ a2 ^ a3,
        a0 ^ gf256_mul(a1, 2) ^ gf256_mul(a2, 3) ^ a3,
        a0 ^ a1 ^ gf256_mul(a2, 2) ^ gf256_mul(a3, 3),
        gf256_mul(a0, 3) ^ a1 ^ a2 ^ gf256_mul(a3, 2),
    ]


def inverse_premix_column(column):
    # circulant {05 00 04 00}: a_i + 04 * (a_i + a_(i+2))
    a0, a1, a2, a3 = column
    even = gf256_mul(a0 ^ a2, 4)
    odd = gf256_mul(a1 ^ a3, 4)
    return [a0 ^ even, a1 ^ odd, a2 ^ even, a3 ^ odd]


def inverse_mix_column(column):
    return mix_column(inverse_premix_column(column))


def mix_columns(state, inverse=False):
    step = inverse_mix_column if inverse else mix_column
    out = []
    for col in range(4):
        out += step(state[4 * col:4 * col + 4])
    return out


def add_round_key(state, round_key):
    return [a ^ b for a, b in zip(state, round_key)]


def rot_sub_word(word, round_index):
    rotated = word[1:] + word[:1]
    substituted = [SBOX[b] for b in rotated]
    substituted[0] ^= RCON[round_index]
    return substituted


def next_round_key(round_key, round_index):
    """Round key round_index + 1 from round key round_index (0..9)."""
    key = list(round_key)
    temp = rot_sub_word(key[12:16], round_index)
    for word in range(4):
        for i in range(4):
            key[4 * word + i] ^= temp[i]
        temp = key[4 * word:4 * word + 4]
    return key


def previous_round_key(round_key, round_index):
    """Round key round_index - 1 from round key round_index (10..1)."""
    key = list(round_key)
    for word in (3, 2, 1):
        for i in range(4):
            key[4 * word + i] ^= key[4 * word - 4 + i]
    temp = rot_sub_word(key[12:16], round_index - 1)
    for i in range(4):
        key[i] ^= temp[i]
    return key


def expand_key(key):
    keys = [list(key)]
    for round_index in range(ROUNDS):
        keys.append(next_round_key(keys[-1], round_index))
    return keys


def last_round_key(key):
    return expand_key(key)[ROUNDS]


def inverse_key_schedule(last_key):
    keys = [list(last_key)]
    for round_index in range(ROUNDS, 0, -1):
        keys.insert(0, previous_round_key(keys[0], round_index))
    return keys


def encrypt_block(key, block):
    round_key = list(key)
    state = add_round_key(list(block), round_key)
    for round_index in range(ROUNDS):
        round_key = next_round_key(round_key, round_index)
        state = sub_bytes(state)
        state = shift_rows(state)
        if round_index < ROUNDS - 1:
            state = mix_columns(state)
        state = add_round_key(state, round_key)
    return bytes(state)


def decrypt_block_last_key(last_key, block):
    """Decrypt from the last round key, stepping the schedule backwards."""
    round_key = list(last_key)
    state = add_round_key(list(block), round_key)
    for round_index in range(ROUNDS, 0, -1):
        round_key = previous_round_key(round_key, round_index)
        state = sub_bytes(state, inverse=True)
        state = shift_rows(state, inverse=True)
        state = add_round_key(state, round_key)
        if round_index > 1:
            state = mix_columns(state, inverse=True)
    return bytes(state)


def decrypt_block(key, block):
    return decrypt_block_last_key(last_round_key(key), block)
