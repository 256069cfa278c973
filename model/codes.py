CA_LENGTH = 1023
L5_LENGTH = 10230
MEMORY_LENGTH = 4092

SOURCE_CA = 0
SOURCE_L5 = 1
SOURCE_MEMORY = 2

CODE_LENGTH = {SOURCE_CA: CA_LENGTH, SOURCE_L5: L5_LENGTH, SOURCE_MEMORY: MEMORY_LENGTH}

# SHIFT REGISTERS
CA_STAGES = 10
G1_TAPS = (3, 10)
G2_TAPS = (2, 3, 6, 8, 9, 10)

L5_STAGES = 13
XA_TAPS = (9, 10, 12, 13)
XB_TAPS = (1, 3, 4, 6, 7, 8, 12, 13)
XA_SHORT_CYCLE = 8190

# IS-GPS-200, Table 3-Ia: G2 tap pair and the first 10 chips in octal.
CA_PRN_TABLE = {
    1: ((2, 6), 0o1440),
    2: ((3, 7), 0o1620),
    3: ((4, 8), 0o1710),
    4: ((5, 9), 0o1744),
    5: ((1, 9), 0o1133),
    6: ((2, 10), 0o1455),
    7: ((1, 8), 0o1131),
    8: ((2, 9), 0o1454),
}

# IS-GPS-705, Table 3-Ia: XB code advance of the I5 codes in chips.
L5_XB_ADVANCE = {
    1: 266,
    2: 365,
    3: 804,
    4: 1138,
    5: 1509,
    6: 1559,
    7: 1756,
    8: 2084,
}


def step(state, taps, stages):
    feedback = 0
    for tap in taps:
        feedback ^= (state >> (tap - 1)) & 1
    return ((state << 1) | feedback) & ((1 << stages) - 1)


def last_stage(state, stages):
    return (state >> (stages - 1)) & 1


def ca_init(prn):
    """G2 start state (bit i-1 is stage i) from the first ten chips of the table.

    G1 starts at all ones, so its first ten outputs are ones and the first ten
    chips are the inverted G2 outputs, stage 10 first.
    """
    first_chips = CA_PRN_TABLE[prn][1]
    state = 0
    for k in range(10):
        chip = (first_chips >> (9 - k)) & 1
        stage = 10 - k
        state |= (chip ^ 1) << (stage - 1)
    return state


def l5_init(prn):
    """XB start state, the all-ones state advanced by the table's chip count."""
    state = (1 << L5_STAGES) - 1
    for _ in range(L5_XB_ADVANCE[prn]):
        state = step(state, XB_TAPS, L5_STAGES)
    return state


def ca_code(g2_init):
    g1 = (1 << CA_STAGES) - 1
    g2 = g2_init & ((1 << CA_STAGES) - 1)
    chips = bytearray(CA_LENGTH)
    for index in range(CA_LENGTH):
        chips[index] = last_stage(g1, CA_STAGES) ^ last_stage(g2, CA_STAGES)
        g1 = step(g1, G1_TAPS, CA_STAGES)
        g2 = step(g2, G2_TAPS, CA_STAGES)
    return bytes(chips)


def l5_code(xb_init):
    all_ones = (1 << L5_STAGES) - 1
    xa = all_ones
    xb = xb_init & all_ones
    chips = bytearray(L5_LENGTH)
    for index in range(L5_LENGTH):
        if index == XA_SHORT_CYCLE:
            xa = all_ones
        chips[index] = last_stage(xa, L5_STAGES) ^ last_stage(xb, L5_STAGES)
        xa = step(xa, XA_TAPS, L5_STAGES)
        xb = step(xb, XB_TAPS, L5_STAGES)
    return bytes(chips)


def ca_code_by_taps(prn):
    """C/A code from the G2 tap pair, used only to check ca_init."""
    g1 = (1 << CA_STAGES) - 1
    g2 = (1 << CA_STAGES) - 1
    first, second = CA_PRN_TABLE[prn][0]
    chips = bytearray(CA_LENGTH)
    for index in range(CA_LENGTH):
        g2_out = ((g2 >> (first - 1)) ^ (g2 >> (second - 1))) & 1
        chips[index] = last_stage(g1, CA_STAGES) ^ g2_out
        g1 = step(g1, G1_TAPS, CA_STAGES)
        g2 = step(g2, G2_TAPS, CA_STAGES)
    return bytes(chips)


# MEMORY CODES
def memory_code_words(chips):
    """Pack a 4,092-chip code into the 128 words of one slot, chip c at bit c mod 32."""
    words = [0] * 128
    for index, chip in enumerate(chips):
        words[index // 32] |= (chip & 1) << (index % 32)
    return words


def memory_code_chips(memory, slot):
    base = 128 * (slot % 4)
    chips = bytearray(MEMORY_LENGTH)
    for index in range(MEMORY_LENGTH):
        chips[index] = (memory[base + index // 32] >> (index % 32)) & 1
    return bytes(chips)


def random_memory_code(rng):
    return bytes(rng.getrandbits(1) for _ in range(MEMORY_LENGTH))


_cache = {}


def shift_register_code(source, init):
    key = (source, init)
    if key not in _cache:
        if source == SOURCE_CA:
            _cache[key] = ca_code(init)
        else:
            _cache[key] = l5_code(init)
    return _cache[key]
