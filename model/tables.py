import math

SINE_AMPLITUDE = 2047
QUARTER_POINTS = 256
INTERP_PHASES = 32
INTERP_UNITY = 4096
COEF_MIN = -4096
COEF_MAX = 4095
CORDIC_STEPS = 14


# The RTL ROM generators and the model both read these integers, so every
# table is rounded the same way (half away from zero).
def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def sine_quarter():
    return [round_half_away(SINE_AMPLITUDE * math.sin(math.pi * k / (2 * QUARTER_POINTS)))
            for k in range(QUARTER_POINTS + 1)]


def blackman(position, span):
    if position < 0 or position > span:
        return 0.0
    angle = 2.0 * math.pi * position / span
    return 0.42 - 0.5 * math.cos(angle) + 0.08 * math.cos(2.0 * angle)


def sinc(x):
    if x == 0:
        return 1.0
    return math.sin(math.pi * x) / (math.pi * x)


def interp_table(taps):
    if not 4 <= taps <= 8:
        raise ValueError("interpolator length must be 4 to 8 taps")
    centre = taps // 2 - 1
    table = []
    for m in range(INTERP_PHASES):
        fraction = m / INTERP_PHASES
        row = []
        for j in range(taps):
            offset = j - centre - fraction
            weight = blackman(offset + taps / 2, taps)
            row.append(round_half_away(INTERP_UNITY * weight * sinc(offset)))

        # unity DC gain: the largest tap (lowest index on a tie) takes the residue
        largest = max(range(taps), key=lambda j: (row[j], -j))
        row[largest] += INTERP_UNITY - sum(row)

        # 13-bit signed limit: only the centre tap of phase 0 (4096) is clipped
        row = [min(max(h, COEF_MIN), COEF_MAX) for h in row]
        table.append(row)
    return table


def cordic_atan():
    return [round_half_away(math.atan(2.0 ** -i) / (2.0 * math.pi) * 65536)
            for i in range(CORDIC_STEPS)]
