import math

CORDIC_BITS = 27
CORDIC_STEPS = 16
ANGLES = [round(math.atan(2.0 ** -i) * 2 ** 15 / math.pi) for i in range(CORDIC_STEPS)]


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def phase(i_prompt, q_prompt):
    x = wrap(i_prompt, CORDIC_BITS)
    y = wrap(q_prompt, CORDIC_BITS)
    z = 0

    # QUADRANT
    if x < 0 and y >= 0:
        x, y = y, -x
        z = 0x4000
    elif x < 0 and y < 0:
        x, y = -y, x
        z = 0xC000

    # VECTORING
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            z += ANGLES[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            z -= ANGLES[i]
        x = wrap(x, CORDIC_BITS)
        y = wrap(y, CORDIC_BITS)
        z &= 0xFFFF
    return z


def magnitude(i_value, q_value):
    big = max(abs(i_value), abs(q_value))
    small = min(abs(i_value), abs(q_value))
    return big + small // 2


def code_error(i_early, q_early, i_late, q_late):
    early = magnitude(i_early, q_early)
    late = magnitude(i_late, q_late)
    numerator = early - late
    denominator = early + late
    if denominator == 0:
        return 0
    size = min((abs(numerator) << 15) // denominator, 32767)
    error = -size if numerator < 0 else size
    return error & 0xFFFF


def result(taps):
    """rd word from the ten tap sums (IVE, QVE, IE, QE, IP, QP, IL, QL, IVL, QVL)."""
    return (phase(taps[4], taps[5]) << 16) | code_error(taps[2], taps[3], taps[6], taps[7])
