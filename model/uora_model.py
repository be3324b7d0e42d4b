# =============================================================================
# uora_model.py
# Bit-true reference model of the detector
# =============================================================================

import math
from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Sizes and codes
# -----------------------------------------------------------------------------

ANTENNAS      = 8
TONES         = 996
SYMBOL_TONES  = 2 * TONES
PASSES        = 3
LAST_RU       = 67
MAX_UNITS     = 37
SAMPLE_LIMIT  = 4095
ANGLE_MASK    = 0xffff
HALF_TURN     = 0x8000

KIND_UNIT     = 0
KIND_ERROR    = 1
KIND_TIMEOUT  = 2

CLASS_IDLE     = 0
CLASS_SINGLE   = 1
CLASS_COLLIDED = 2

ERROR_EMPTY   = 1
ERROR_GROUP   = 2
ERROR_OVERLAP = 3

STF_WIDTH     = 36
ROTATED_WIDTH = 17
TERM_WIDTH    = 21
TERM_ROUND    = 1 << 12
SUM_WIDTH     = 32
COMBINE_WIDTH = 35
NORMAL_WIDTH  = 20
CORDIC_WIDTH  = 23


class WidthError(AssertionError):
    pass


def check_signed(value, width, name):
    limit = 1 << (width - 1)
    if not -limit <= value < limit:
        raise WidthError(f"{name} = {value} does not fit {width} signed bits")
    return value


def check_unsigned(value, width, name):
    if not 0 <= value < (1 << width):
        raise WidthError(f"{name} = {value} does not fit {width} unsigned bits")
    return value


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


# -----------------------------------------------------------------------------
# Tones and resource units
# -----------------------------------------------------------------------------

def subcarrier(t):
    if not 0 <= t < TONES:
        raise ValueError(f"tone {t} out of range")
    return t - 500 if t <= 497 else t - 495


def tone_index(k):
    if not (3 <= abs(k) <= 500):
        raise ValueError(f"subcarrier {k} is not a used tone")
    return k + 500 if k < 0 else k + 495


RANGES_26 = [
    (-499, -474), (-473, -448), (-445, -420), (-419, -394), (-392, -367),
    (-365, -340), (-339, -314), (-311, -286), (-285, -260), (-257, -232),
    (-231, -206), (-203, -178), (-177, -152), (-150, -125), (-123, -98),
    (-97, -72), (-69, -44), (-43, -18),
]
RANGES_52 = [
    (-499, -448), (-445, -394), (-365, -314), (-311, -260),
    (-257, -206), (-203, -152), (-123, -72), (-69, -18),
]
RANGES_106 = [(-499, -394), (-365, -260), (-257, -152), (-123, -18)]
RANGES_242 = [(-500, -259), (-258, -17), (17, 258), (259, 500)]

# first RU, last RU, tones
SIZE_CLASSES = [
    (0,  36,  26),
    (37, 52,  52),
    (53, 60,  106),
    (61, 64,  242),
    (65, 66,  484),
    (67, 67,  996),
]


def _mirror(ranges):
    return [(-high, -low) for low, high in reversed(ranges)]


def _build_ru_table():
    table = [[pair] for pair in RANGES_26]
    table.append([(-16, -4), (4, 16)])
    table += [_mirror(table[36 - ru]) for ru in range(19, 37)]
    table += [[pair] for pair in RANGES_52]
    table += [_mirror(table[89 - ru]) for ru in range(45, 53)]
    table += [[pair] for pair in RANGES_106]
    table += [_mirror(table[113 - ru]) for ru in range(57, 61)]
    table += [[pair] for pair in RANGES_242]
    table += [[(-500, -17)], [(17, 500)], [(-500, -3), (3, 500)]]
    return table


RU_RANGES = _build_ru_table()


def size_class(ru):
    for first, last, size in SIZE_CLASSES:
        if first <= ru <= last:
            return first, last, size
    raise ValueError(f"RU {ru} is above {LAST_RU}")


def ru_size(ru):
    return sum(high - low + 1 for low, high in RU_RANGES[ru])


def ru_hull(ru):
    ranges = RU_RANGES[ru]
    return tone_index(ranges[0][0]), tone_index(ranges[-1][1])


def ru_commands(ru):
    """Tone commands of one pass as (t, k, range_first) in rising tone order."""
    commands = []
    for low, high in RU_RANGES[ru]:
        for k in range(low, high + 1):
            commands.append((tone_index(k), k, k == low))
    return commands


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def _ltf_signs():
    register = 0x1ff
    signs = []
    for _ in range(TONES):
        out = (register >> 8) & 1
        feedback = ((register >> 8) ^ (register >> 4)) & 1
        register = ((register << 1) & 0x1ff) | feedback
        signs.append(-1 if out else 1)
    return signs


LTF_SIGN = _ltf_signs()

COS_TABLE = [round_half_away(32767 * math.cos(2 * math.pi * j / 1024)) for j in range(1024)]
SIN_TABLE = [round_half_away(32767 * math.sin(2 * math.pi * j / 1024)) for j in range(1024)]

ATAN_TABLE = [round_half_away(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(15)]


# -----------------------------------------------------------------------------
# Word formats
# -----------------------------------------------------------------------------

def saturate(value, width):
    limit = 1 << (width - 1)
    return max(-limit, min(limit - 1, value))


def pack_sample(re, im):
    check_signed(re, 14, "sample I")
    check_signed(im, 14, "sample Q")
    return (re & 0x3fff) | ((im & 0x3fff) << 14)


def unpack_sample(word):
    return to_signed(word, 14), to_signed(word >> 14, 14)


def pack_tone(re, im):
    check_signed(re, 16, "tone I")
    check_signed(im, 16, "tone Q")
    return (re & 0xffff) | ((im & 0xffff) << 16)


def unpack_tone(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pack_descriptor(a_ru, a_count, b_ru=0, b_count=0, tag=0, reserved=0):
    word = (a_ru & 0x7f) | ((a_count & 0x3f) << 7)
    word |= ((b_ru & 0x7f) << 13) | ((b_count & 0x3f) << 20)
    word |= (tag & 0xff) << 32
    reserved_mask = (0x3f << 26) | (((1 << 24) - 1) << 40)
    return word | (reserved & reserved_mask)


def pack_report(tag, kind, unit=0, ru=0, unit_class=0, level=0, timing=0, freq=0):
    word = (tag & 0xff) << 56
    word |= (kind & 0x3) << 54
    word |= (unit & 0x3f) << 48
    word |= (ru & 0x7f) << 41
    word |= (unit_class & 0x3) << 38
    word |= (level & 0x3f) << 32
    word |= (timing & 0xffff) << 16
    word |= freq & 0xffff
    return word


def unpack_report(word):
    return {
        "tag":    (word >> 56) & 0xff,
        "kind":   (word >> 54) & 0x3,
        "unit":   (word >> 48) & 0x3f,
        "ru":     (word >> 41) & 0x7f,
        "class":  (word >> 38) & 0x3,
        "level":  (word >> 32) & 0x3f,
        "timing": (word >> 16) & 0xffff,
        "freq":   word & 0xffff,
    }


# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

@dataclass
class Config:
    stf_ctrl:   int = 0x520c
    stf_pmin:   int = 0x0040
    idle_thr:   int = 0x0100
    single_thr: int = 0x009a
    timeout:    int = 0x0100

    def __post_init__(self):
        self.stf_ctrl &= 0x7fff
        self.stf_pmin &= 0xffff
        self.idle_thr &= 0xffff
        self.single_thr &= 0x00ff
        self.timeout &= 0x0fff

    @classmethod
    def from_fields(cls, stf_thr=12, stf_run=32, fscale=20, **registers):
        stf_ctrl = (stf_thr & 0xf) | ((stf_run & 0x3f) << 4) | ((fscale & 0x1f) << 10)
        return cls(stf_ctrl=stf_ctrl, **registers)

    @property
    def stf_thr(self):
        return self.stf_ctrl & 0xf

    @property
    def stf_run(self):
        return (self.stf_ctrl >> 4) & 0x3f

    @property
    def fscale(self):
        return (self.stf_ctrl >> 10) & 0x1f


DEFAULT_CONFIG = Config()


# -----------------------------------------------------------------------------
# Descriptor decode
# -----------------------------------------------------------------------------

def decode_descriptor(word):
    """Returns the tag, the RU index of each unit and the error code."""
    a_ru = word & 0x7f
    a_count = (word >> 7) & 0x3f
    b_ru = (word >> 13) & 0x7f
    b_count = (word >> 20) & 0x3f
    tag = (word >> 32) & 0xff
    groups = [(ru, count) for ru, count in ((a_ru, a_count), (b_ru, b_count)) if count]

    if not groups:
        return tag, [], ERROR_EMPTY

    for ru, count in groups:
        if ru > LAST_RU:
            return tag, [], ERROR_GROUP
        if ru + count - 1 > size_class(ru)[1]:
            return tag, [], ERROR_GROUP

    if len(groups) == 2:
        hulls = [(ru_hull(ru)[0], ru_hull(ru + count - 1)[1]) for ru, count in groups]
        if hulls[0][0] <= hulls[1][1] and hulls[1][0] <= hulls[0][1]:
            return tag, [], ERROR_OVERLAP

    units = [ru + i for ru, count in groups for i in range(count)]
    assert len(units) <= MAX_UNITS
    return tag, units, 0


# -----------------------------------------------------------------------------
# HE-STF autocorrelation
# -----------------------------------------------------------------------------

@dataclass
class StfResult:
    found:   bool = False
    arrival: int = 0
    c_re:    int = 0
    c_im:    int = 0

    def beat(self):
        """Correlation fields of the STF beat, zero for no plateau."""
        if not self.found:
            return 0, 0
        return self.c_re >> 4, self.c_im >> 4


def stf_search(samples, config):
    x = [unpack_sample(word) for word in samples]
    need = max(config.stf_run, 1)
    power_floor = config.stf_pmin * 4096
    c_re = c_im = p = 0
    run = 0

    for n, (xr, xi) in enumerate(x):
        ar, ai = x[n - 128] if n >= 128 else (0, 0)
        br, bi = x[n - 256] if n >= 256 else (0, 0)

        # one term in, one term out
        c_re += (xr * ar + xi * ai) - (ar * br + ai * bi)
        c_im += (xi * ar - xr * ai) - (ai * br - ar * bi)
        p += (xr * xr + xi * xi) - (ar * ar + ai * ai)
        check_signed(c_re, STF_WIDTH, "STF c real")
        check_signed(c_im, STF_WIDTH, "STF c imaginary")
        check_signed(p, STF_WIDTH, "STF p")

        # plateau test
        meets = 16 * (abs(c_re) + abs(c_im)) >= config.stf_thr * p and p >= power_floor
        run = run + 1 if meets else 0
        if run >= need:
            return StfResult(True, min(n, SAMPLE_LIMIT), c_re, c_im)

    return StfResult()


# -----------------------------------------------------------------------------
# Angles
# -----------------------------------------------------------------------------

def cordic(x, y):
    """Vectoring CORDIC on a normalised input, returns (angle, magnitude)."""
    check_signed(x, COMBINE_WIDTH, "CORDIC input X")
    check_signed(y, COMBINE_WIDTH, "CORDIC input Y")

    # normalise to 20 bits
    spread = (x if x >= 0 else ~x) | (y if y >= 0 else ~y)
    shift = max(0, spread.bit_length() - (NORMAL_WIDTH - 1))
    x >>= shift
    y >>= shift
    check_signed(x, NORMAL_WIDTH, "normalised X")
    check_signed(y, NORMAL_WIDTH, "normalised Y")

    z = 0
    if x < 0:
        x, y, z = -x, -y, HALF_TURN
        check_signed(x, CORDIC_WIDTH, "CORDIC X")

    for i, step in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        check_signed(x, CORDIC_WIDTH, "CORDIC X")
        check_signed(y, CORDIC_WIDTH, "CORDIC Y")

    return z & ANGLE_MASK, x << shift


def coarse_frequency(stf_results, config):
    c_re = c_im = 0
    for result in stf_results:
        if result.found:
            beat_re, beat_im = result.beat()
            c_re += beat_re
            c_im += beat_im
    check_signed(c_re, COMBINE_WIDTH, "STF combined real")
    check_signed(c_im, COMBINE_WIDTH, "STF combined imaginary")

    if not any(result.found for result in stf_results):
        return 0
    angle = to_signed(cordic(c_re, c_im)[0], 16)
    return ((angle * config.fscale) >> 2) & ANGLE_MASK


# -----------------------------------------------------------------------------
# Pass arithmetic
# -----------------------------------------------------------------------------

def strip_signs(tones):
    """Sign-stripped HE-LTF 1 and HE-LTF 2 tones (Z1, Z2) of one antenna."""
    z1 = []
    z2 = []
    for t in range(TONES):
        sign = LTF_SIGN[t]
        y1r, y1i = unpack_tone(tones[t])
        y2r, y2i = unpack_tone(tones[TONES + t])
        z1.append((sign * y1r, sign * y1i))

        # HE-LTF 2 of a single-stream station arrives negated
        z2.append((-sign * y2r, -sign * y2i))
    return z1, z2


def rotate(zr, zi, phase):
    j = phase >> 6
    c = COS_TABLE[j]
    s = SIN_TABLE[j]
    rr = (zr * c + zi * s) >> 15
    ri = (zi * c - zr * s) >> 15
    check_signed(rr, ROTATED_WIDTH, "rotated real")
    check_signed(ri, ROTATED_WIDTH, "rotated imaginary")
    return rr, ri


def antenna_pass(commands, z1, z2, timing, freq):
    """One antenna's D, S and P sums for one unit in one pass."""
    d_re = d_im = s_re = s_im = p = 0
    p1r = p1i = p2r = p2i = 0

    for t, k, range_first in commands:
        phase1 = (timing * k) & ANGLE_MASK
        phase2 = (phase1 + freq) & ANGLE_MASK
        r1r, r1i = rotate(*z1[t], phase1)
        r2r, r2i = rotate(*z2[t], phase2)

        # lag and power terms
        if range_first:
            td_re = td_im = 0
        else:
            td_re = (r1r * p1r + r1i * p1i + r2r * p2r + r2i * p2i + TERM_ROUND) >> 13
            td_im = (r1i * p1r - r1r * p1i + r2i * p2r - r2r * p2i + TERM_ROUND) >> 13
        ts_re = (r2r * r1r + r2i * r1i + TERM_ROUND) >> 13
        ts_im = (r2i * r1r - r2r * r1i + TERM_ROUND) >> 13
        tp = (r1r * r1r + r1i * r1i + r2r * r2r + r2i * r2i + TERM_ROUND) >> 13
        for value, name in ((td_re, "d real"), (td_im, "d imaginary"),
                            (ts_re, "s real"), (ts_im, "s imaginary"), (tp, "p")):
            check_signed(value, TERM_WIDTH, f"term {name}")

        d_re += td_re
        d_im += td_im
        s_re += ts_re
        s_im += ts_im
        p += tp
        p1r, p1i, p2r, p2i = r1r, r1i, r2r, r2i

    for value, name in ((d_re, "D real"), (d_im, "D imaginary"), (s_re, "S real"), (s_im, "S imaginary")):
        check_signed(value, SUM_WIDTH, f"partition {name}")
    check_unsigned(p, SUM_WIDTH, "partition P")
    return d_re, d_im, s_re, s_im, p


# -----------------------------------------------------------------------------
# Detection
# -----------------------------------------------------------------------------

@dataclass
class UnitResult:
    unit:        int
    ru:          int
    tones:       int
    unit_class:  int
    level:       int
    timing:      int
    freq:        int
    power:       int
    s_magnitude: int
    estimates:   list = field(default_factory=list)


@dataclass
class Detection:
    reports:    list
    kind:       int = KIND_UNIT
    error:      int = 0
    stf:        list = field(default_factory=list)
    coarse:     int = 0
    units:      list = field(default_factory=list)

    @property
    def found_mask(self):
        return sum(1 << a for a, result in enumerate(self.stf) if result.found)

    @property
    def arrival(self):
        arrivals = [result.arrival for result in self.stf if result.found]
        return min(arrivals) if arrivals else 0

    @property
    def stf_none(self):
        return self.found_mask == 0


def power_level(power):
    return power.bit_length() - 1 if power > 1 else 0


def classify(power, s_magnitude, tones, config):
    if power < config.idle_thr * tones:
        return CLASS_IDLE
    if 256 * s_magnitude >= config.single_thr * power:
        return CLASS_SINGLE
    return CLASS_COLLIDED


def run_unit(unit, ru, z_tones, coarse, config):
    commands = ru_commands(ru)
    timing = 0
    freq = coarse
    estimates = []

    for _ in range(PASSES):
        d_re = d_im = s_re = s_im = power = 0
        for z1, z2 in z_tones:
            sums = antenna_pass(commands, z1, z2, timing, freq)
            d_re += sums[0]
            d_im += sums[1]
            s_re += sums[2]
            s_im += sums[3]
            power += sums[4]
        for value, name in ((d_re, "D real"), (d_im, "D imaginary"), (s_re, "S real"), (s_im, "S imaginary")):
            check_signed(value, COMBINE_WIDTH, f"combined {name}")
        check_unsigned(power, COMBINE_WIDTH, "combined P")

        # correction update
        timing = (timing + cordic(d_re, d_im)[0]) & ANGLE_MASK
        s_angle, s_magnitude = cordic(s_re, s_im)
        freq = (freq + s_angle) & ANGLE_MASK
        estimates.append((timing, freq))

    unit_class = classify(power, s_magnitude, len(commands), config)
    level = power_level(power)
    if unit_class == CLASS_IDLE:
        timing = freq = 0
    return UnitResult(unit, ru, len(commands), unit_class, level, timing, freq,
                      power, s_magnitude, estimates)


def detect(descriptor, config, samples, tones):
    """One detection from per-antenna lists of sample and tone port words."""
    tag, units, error = decode_descriptor(descriptor)
    if error:
        return Detection([pack_report(tag, KIND_ERROR, freq=error)], kind=KIND_ERROR, error=error)

    # STF window holds the samples before the first tone
    stf = [stf_search(samples[a], config) for a in range(ANTENNAS)]

    if any(len(tones[a]) < SYMBOL_TONES for a in range(ANTENNAS)):
        return Detection([pack_report(tag, KIND_TIMEOUT)], kind=KIND_TIMEOUT, stf=stf)

    coarse = coarse_frequency(stf, config)
    z_tones = [strip_signs(tones[a][:SYMBOL_TONES]) for a in range(ANTENNAS)]

    results = []
    reports = []
    for unit, ru in enumerate(units):
        result = run_unit(unit, ru, z_tones, coarse, config)
        results.append(result)
        reports.append(pack_report(tag, KIND_UNIT, unit, ru, result.unit_class,
                                   result.level, result.timing, result.freq))
    return Detection(reports, stf=stf, coarse=coarse, units=results)
