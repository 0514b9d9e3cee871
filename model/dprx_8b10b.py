# code groups keep a in bit 0 and j in bit 9, and True stands for negative running disparity

# 5b/6b abcdei and 3b/4b fghj, negative column
SIX_NEGATIVE = [
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
]
SIX_K28_NEGATIVE = "001111"
FOUR_DATA_NEGATIVE = ["1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"]
FOUR_ALTERNATE_NEGATIVE = "0111"
FOUR_CONTROL_NEGATIVE = ["1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"]

CONTROL_CODES = [(28, y) for y in range(8)] + [(23, 7), (27, 7), (29, 7), (30, 7)]


def control_byte(x, y):
    return (y << 5) | x


def _bits(text):
    return [int(character) for character in text]


def _complement(bits):
    return [1 - bit for bit in bits]


def _six_after(six, negative):
    if sum(six) > 3 or six == _bits("000111"):
        return False
    if sum(six) < 3 or six == _bits("111000"):
        return True
    return negative


def _four_after(four, negative):
    if sum(four) > 2 or four == _bits("0011"):
        return False
    if sum(four) < 2 or four == _bits("1100"):
        return True
    return negative


def received_disparity(group, negative):
    six = [(group >> i) & 1 for i in range(6)]
    four = [(group >> i) & 1 for i in range(6, 10)]
    return _four_after(four, _six_after(six, negative))


def encode(byte, negative, control=False):
    x = byte & 31
    y = byte >> 5
    if control and (x, y) not in CONTROL_CODES:
        raise ValueError("no control code K%d.%d" % (x, y))

    six = _bits(SIX_K28_NEGATIVE if control and x == 28 else SIX_NEGATIVE[x])
    if not negative and (sum(six) != 3 or six == _bits("111000")):
        six = _complement(six)
    middle = _six_after(six, negative)

    # alternate x.7 avoids a run of five ones or zeros across the sub-blocks
    if control:
        four = _bits(FOUR_CONTROL_NEGATIVE[y])
        if not middle:
            four = _complement(four)
    else:
        alternate = y == 7 and ((middle and x in (17, 18, 20)) or (not middle and x in (11, 13, 14)))
        four = _bits(FOUR_ALTERNATE_NEGATIVE if alternate else FOUR_DATA_NEGATIVE[y])
        if not middle and (sum(four) != 2 or four == _bits("1100")):
            four = _complement(four)

    group = sum(bit << i for i, bit in enumerate(six + four))
    return group, _four_after(four, middle)


def code_columns():
    columns = {True: {}, False: {}}
    for negative in (True, False):
        for byte in range(256):
            group, _ = encode(byte, negative)
            columns[negative][group] = (byte, False)
        for x, y in CONTROL_CODES:
            group, _ = encode(control_byte(x, y), negative, True)
            columns[negative][group] = (control_byte(x, y), True)
    return columns


def _wire(group):
    return "".join(str((group >> i) & 1) for i in range(10))


def _self_check():
    known = [
        (control_byte(28, 5), True, True, "0011111010", False),
        (control_byte(28, 5), False, True, "1100000101", True),
        (control_byte(28, 1), True, True, "0011111001", False),
        (control_byte(28, 0), True, True, "0011110100", True),
        (control_byte(28, 3), True, True, "0011110011", False),
        (control_byte(23, 7), True, True, "1110101000", True),
        (0xBC, True, False, "0011101010", True),
        (0xB5, True, False, "1010101010", True),
        (0x00, True, False, "1001110100", True),
        (0xF1, True, False, "1000110111", False),
        (0xF1, False, False, "1000110001", True),
        (0x07, False, False, "0001110100", True),
    ]
    for byte, negative, control, wire, after in known:
        group, disparity = encode(byte, negative, control)
        assert _wire(group) == wire and disparity == after, (hex(byte), _wire(group))
    columns = code_columns()
    for negative, column in columns.items():
        assert len(column) == 268
        for group in column:
            ones = bin(group).count("1")
            assert ones in (4, 5, 6)
            assert received_disparity(group, negative) == encode(column[group][0], negative, column[group][1])[1]


_self_check()
