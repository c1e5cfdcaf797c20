"""8b/10b code of IEEE 802.3 clause 36, bit a first on the wire.

A code group is an int of 10 bits with bit 0 = a, bit 5 = i, bit 6 = f and
bit 9 = j. Sub-blocks written as strings are in wire order.
"""

# 5b/6b, abcdei, for running disparity negative
SIX_NEG = [
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
]
SIX_K28_NEG = "001111"

# 3b/4b, fghj, for running disparity negative before the sub-block
FOUR_NEG = ["1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"]
FOUR_A7_NEG = "0111"

# K28.y takes these for negative disparity before the 4b sub-block
FOUR_K28_NEG = ["1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"]

K_CODES = [0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE]
K28_5 = 0xBC

NEG = -1
POS = 1


def ones(bits):
    return bits.count("1")


def complement(bits):
    return "".join("1" if b == "0" else "0" for b in bits)


def flip_if_unbalanced(bits):
    return complement(bits) if ones(bits) * 2 != len(bits) else bits


def next_disparity(bits, rd):
    """Running disparity after one sub-block, valid or not."""
    n = ones(bits)
    if n * 2 > len(bits) or bits in ("000111", "0011"):
        return POS
    if n * 2 < len(bits) or bits in ("111000", "1100"):
        return NEG
    return rd


def allowed(bits, rd):
    """Whether the running disparity allows the sub-block."""
    n = ones(bits)
    if rd == NEG:
        return not (n * 2 < len(bits) or bits in ("000111", "0011"))
    return not (n * 2 > len(bits) or bits in ("111000", "1100"))


def six_for(x, k, rd):
    if k and x == 28:
        code = SIX_K28_NEG
    else:
        code = SIX_NEG[x]
    if rd == POS:
        code = "000111" if code == "111000" else flip_if_unbalanced(code)
    return code


def four_for(x, y, k, rd):
    if k and x == 28:
        code = FOUR_K28_NEG[y]
        return code if rd == NEG else complement(code)
    alternate = y == 7 and (k or (rd == NEG and x in (17, 18, 20)) or (rd == POS and x in (11, 13, 14)))
    code = FOUR_A7_NEG if alternate else FOUR_NEG[y]
    if rd == POS:
        code = "0011" if code == "1100" else flip_if_unbalanced(code)
    return code


def bits_to_int(bits):
    return sum(1 << i for i, b in enumerate(bits) if b == "1")


def int_to_bits(value, width=10):
    return "".join("1" if (value >> i) & 1 else "0" for i in range(width))


def encode(byte, k, rd):
    """Code group and running disparity after it."""
    if k and byte not in K_CODES:
        raise ValueError("no control character %#04x" % byte)
    x = byte & 0x1F
    y = byte >> 5
    six = six_for(x, k, rd)
    rd = next_disparity(six, rd)
    four = four_for(x, y, k, rd)
    rd = next_disparity(four, rd)
    return bits_to_int(six + four), rd


def _build_tables():
    table = {}
    for rd in (NEG, POS):
        for k in (False, True):
            for byte in (K_CODES if k else range(256)):
                code, _ = encode(byte, k, rd)
                previous = table.get(code)
                if previous is not None and previous != (byte, k):
                    raise AssertionError("code group %03x is ambiguous" % code)
                table[code] = (byte, k)
    return table


DECODE = _build_tables()


def decode(code, rd):
    """Returns (byte or None, k, error, running disparity after it)."""
    bits = int_to_bits(code)
    six, four = bits[:6], bits[6:]
    error = not allowed(six, rd)
    rd = next_disparity(six, rd)
    error = error or not allowed(four, rd)
    rd = next_disparity(four, rd)
    entry = DECODE.get(code)
    if entry is None:
        return None, False, True, rd
    return entry[0], entry[1], error, rd


def comma_codes():
    return encode(K28_5, True, NEG)[0], encode(K28_5, True, POS)[0]


def disparity_after(group, rd):
    bits = int_to_bits(group)
    return next_disparity(bits[6:], next_disparity(bits[:6], rd))
