# ============================================================================
# mme_model.py : bit-exact reference model of Berneray-MME
# ============================================================================
"""Integer model of the estimator, one function per step of the datapath."""

CHANNELS      = 48
TAPS          = 32
WORDS         = 16
DELAYS        = 64
DIRECT_DELAYS = 48
OFFSETS       = 16
KERNEL_WORDS  = 188
KERNEL_SPAN   = 6
GRAM_WORDS    = 128

GRAM_FRACTION = 31
AMPLITUDE_SHIFT = 12
RESIDUAL_SHIFT  = 18
ENERGY_CLAMP    = (1 << 41) - 1
CORDIC_STEPS    = 16

# atan(2^-i) in units of 2^-16 turn, rounded to nearest
CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81,
                 41, 20, 10, 5, 3, 1, 1, 0]


# ---------------------------------------------------------------- helpers
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


# ---------------------------------------------------------------- tables
def kernel_word(entries, address):
    """64-bit kernel memory word at address: h[w], h[w-1] .. h[w-5]."""
    word = 0
    for j in range(KERNEL_SPAN):
        index = address - j
        value = entries[index] if 0 <= index < KERNEL_WORDS else 0
        word |= (value & 0x3FF) << (10 * j)
    return word


def kernel_table(entries):
    return [kernel_word(entries, address) for address in range(KERNEL_WORDS)]


def kernel_entry(table, index):
    """Entry h[index] as the correlators read it from word index + j."""
    return signed(table[index] & 0x3FF, 10)


def gram_address(kernel_select, direct, offset):
    return 64 * kernel_select + 4 * (offset - 1) + (direct % 4)


def gram_fields(word):
    return signed(word, 16), signed(word >> 16, 16), signed(word >> 32, 16)


def gram_word(g11, g22, g12):
    return (g11 & 0xFFFF) | (g22 & 0xFFFF) << 16 | (g12 & 0xFFFF) << 32


# ---------------------------------------------------------------- taps
def taps_of_words(words):
    """32 complex taps (I, Q) from 16 vector words of 64 bits."""
    taps = []
    for word in words:
        taps.append((signed(word, 16), signed(word >> 16, 16)))
        taps.append((signed(word >> 32, 16), signed(word >> 48, 16)))
    return taps


# ---------------------------------------------------------------- correlation
def correlate(taps, table, delay):
    """Complex correlation y(d) = sum x[k] h[4k - d + 63], 31-bit I and Q."""
    sum_i = 0
    sum_q = 0
    for k, (tap_i, tap_q) in enumerate(taps):
        entry = kernel_entry(table, 4 * k - delay + 63)
        sum_i += tap_i * entry
        sum_q += tap_q * entry
    return sum_i, sum_q


def round_correlation(value, exponent):
    """Shift right by the exponent, round half up, saturate to 12 bits."""
    if exponent:
        value = (value + (1 << (exponent - 1))) >> exponent
    return saturate(value, 12)


def tap_energy(taps):
    return sum(tap_i * tap_i + tap_q * tap_q for tap_i, tap_q in taps)


def scaled_energy(energy, exponent):
    """Tap energy in cost units: E * 2^(F - 2e), floored, clamped to 41 bits."""
    shift = GRAM_FRACTION - 2 * exponent
    value = energy << shift if shift >= 0 else energy >> -shift
    return min(value, ENERGY_CLAMP)


# ---------------------------------------------------------------- pair search
def pair_cost(y1, y2, gram):
    g11, g22, g12 = gram
    power1 = y1[0] * y1[0] + y1[1] * y1[1]
    power2 = y2[0] * y2[0] + y2[1] * y2[1]
    cross = y1[0] * y2[0] + y1[1] * y2[1]
    return -(g11 * power1 + g22 * power2 + 2 * g12 * cross)


def search(rounded, gram_table, kernel_select):
    """Lowest cost over the 768 pairs; ties go to the lower pair index."""
    best = None
    for direct in range(DIRECT_DELAYS):
        for offset in range(1, OFFSETS + 1):
            reflected = direct + offset
            gram = gram_fields(gram_table[gram_address(kernel_select, direct, offset)])
            cost = pair_cost(rounded[direct], rounded[reflected], gram)
            index = 16 * direct + offset - 1
            if best is None or (cost, index) < (best[0], best[1]):
                best = (cost, index, direct, reflected, gram)
    return best


# ---------------------------------------------------------------- solver
def amplitudes(y1, y2, gram):
    g11, g22, g12 = gram
    a1 = (g11 * y1[0] + g12 * y2[0], g11 * y1[1] + g12 * y2[1])
    a2 = (g12 * y1[0] + g22 * y2[0], g12 * y1[1] + g22 * y2[1])
    return a1, a2


def cordic(real, imaginary):
    """Vectoring CORDIC: (12-bit magnitude with gain, 12-bit binary angle)."""
    x = real
    y = imaginary
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 1 << 15
    for step in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + CORDIC_ANGLES[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - CORDIC_ANGLES[step]
    magnitude = min(x >> AMPLITUDE_SHIFT, 4095)
    phase = ((z + 8) >> 4) & 0xFFF
    return magnitude, phase


def residual(energy_scaled, cost):
    total = energy_scaled + cost
    if total <= 0:
        return 0
    return min(total >> RESIDUAL_SHIFT, (1 << 14) - 1)


# ---------------------------------------------------------------- channel
def channel_result(channel, words, exponent, kernel_select, kernels, gram_table):
    """80-bit result word of one channel, with the intermediate values."""
    taps = taps_of_words(words)
    table = kernels[kernel_select]
    sums = [correlate(taps, table, delay) for delay in range(DELAYS)]
    rounded = [(round_correlation(i, exponent), round_correlation(q, exponent)) for i, q in sums]
    cost, index, direct, reflected, gram = search(rounded, gram_table, kernel_select)
    a1, a2 = amplitudes(rounded[direct], rounded[reflected], gram)
    magnitude1, phase1 = cordic(*a1)
    magnitude2, phase2 = cordic(*a2)
    energy = scaled_energy(tap_energy(taps), exponent)
    rest = residual(energy, cost)
    word = (channel
            | direct << 6
            | reflected << 12
            | magnitude1 << 18
            | magnitude2 << 30
            | phase1 << 42
            | phase2 << 54
            | rest << 66)
    detail = {"sums": sums, "rounded": rounded, "cost": cost, "index": index,
              "direct": direct, "reflected": reflected, "gram": gram,
              "a1": a1, "a2": a2, "energy": energy, "residual": rest}
    return word, detail


def result_fields(word):
    return {"channel": word & 0x3F,
            "direct": word >> 6 & 0x3F,
            "reflected": word >> 12 & 0x3F,
            "amplitude1": word >> 18 & 0xFFF,
            "amplitude2": word >> 30 & 0xFFF,
            "phase1": word >> 42 & 0xFFF,
            "phase2": word >> 54 & 0xFFF,
            "residual": word >> 66 & 0x3FFF}
