#!/usr/bin/env python3
# =============================================================================
# gen_cases.py
# Writes the testbench cases in tests/cases
# =============================================================================

import cmath
import copy
import math
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import uora_model as model

CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

# -----------------------------------------------------------------------------
# Channel settings
# -----------------------------------------------------------------------------

SAMPLE_NOISE       = 20.0
TONE_NOISE         = 64.0
STF_LEVEL          = 1500.0
STF_PERIOD         = 128
SYMBOL_SAMPLES     = 640
FADED_LINK         = 0.08
FADED_ANTENNA      = 0.005

IDLE_MARGIN        = 0.8
ACTIVE_MARGIN      = 1.25
SINGLE_MARGIN      = 1.1
COLLIDED_MARGIN    = 0.9
NEAR_FULL_SCALE    = 0.85 * 32767

# Letters of a unit plan and the class each gives at the default registers.
# V is a weak station placed between IDLE_THR and twice IDLE_THR.
PLAN_CLASS = {"I": "I", "S": "S", "W": "S", "V": "S", "C": "C"}
CLASS_LETTER = {model.CLASS_IDLE: "I", model.CLASS_SINGLE: "S", model.CLASS_COLLIDED: "C"}


def stf_waveform(index):
    rng = random.Random(f"uora he-stf {index}")
    scale = 1 / math.sqrt(2)
    return [complex(rng.choice((-1, 1)), rng.choice((-1, 1))) * scale for _ in range(STF_PERIOD)]


def wrap(angle):
    return (angle + 0x8000) % 0x10000 - 0x8000


def quantize(value, width):
    return (model.saturate(math.floor(value.real + 0.5), width),
            model.saturate(math.floor(value.imag + 0.5), width))


# -----------------------------------------------------------------------------
# Stations and triggers
# -----------------------------------------------------------------------------

@dataclass
class Station:
    unit:      int
    amplitude: float
    timing:    int
    freq:      int
    gains:     list
    phases:    list


@dataclass
class Trigger:
    descriptor:    int
    units:         list
    plan:          str
    expect:        str
    stations:      list
    seed:          str
    config:        model.Config = field(default_factory=model.Config)
    write_config:  bool = False
    n_samples:     int = 0
    n_tones:       int = model.SYMBOL_TONES
    stf_start:     list = field(default_factory=list)
    antenna_gain:  list = field(default_factory=lambda: [1.0] * model.ANTENNAS)
    stf_level:     float = STF_LEVEL
    sample_noise:  float = SAMPLE_NOISE


def link_gains(rng, fade_chance=0.1):
    gains = []
    for _ in range(model.ANTENNAS):
        gains.append(FADED_LINK if rng.random() < fade_chance else rng.uniform(0.5, 1.3))
    return gains


def phases(rng):
    return [rng.uniform(-math.pi, math.pi) for _ in range(model.ANTENNAS)]


def weak_amplitude(gains, antenna_gain, ratio, idle_thr=0x0100):
    # power sum per tone is sum over antennas of (2 |h|^2 + 4 sigma^2) / 2^13
    noise = model.ANTENNAS * 4 * TONE_NOISE ** 2 / 8192
    link = sum((g * a) ** 2 for g, a in zip(gains, antenna_gain))
    return math.sqrt((ratio * idle_thr - noise) * 8192 / (2 * link))


def set_sum_level(trigger, unit, level=None):
    # Symbol-lag sum of a unit is about its tones times the sum over antennas of
    # |h|^2 / 2^13. The amplitude is capped so that no tone clips.
    station = next(s for s in trigger.stations if s.unit == unit)
    link = [g * a for g, a in zip(station.gains, trigger.antenna_gain)]
    amplitude = NEAR_FULL_SCALE / max(link)
    if level is not None:
        tones = model.ru_size(trigger.units[unit])
        amplitude = min(amplitude, math.sqrt(2 ** level * 8192 / (tones * sum(g * g for g in link))))
    station.amplitude = amplitude


def unit_power(trigger, unit):
    samples, tones = build_trigger(trigger)
    stf = [model.stf_search(row, trigger.config) for row in samples]
    coarse = model.coarse_frequency(stf, trigger.config)
    z_tones = [model.strip_signs(row) for row in tones]
    return model.run_unit(unit, trigger.units[unit], z_tones, coarse, trigger.config).power


def set_power_edge(trigger, unit, antenna, above):
    # Bisects one antenna's link gain until the unit's third-pass power sum
    # sits next to a power of two, on the side asked for.
    station = next(s for s in trigger.stations if s.unit == unit)
    low, high = 0.0, 2.0
    station.gains[antenna] = low
    power_low = unit_power(trigger, unit)
    station.gains[antenna] = high
    power_high = unit_power(trigger, unit)
    edge = 1 << (power_high.bit_length() - 1)
    if power_low >= edge:
        raise ValueError(f"{trigger.seed}: unit {unit} power does not cross a power of two")

    while power_high - power_low > 1 and high - low > 1e-12:
        middle = (low + high) / 2
        station.gains[antenna] = middle
        power = unit_power(trigger, unit)
        if power >= edge:
            high, power_high = middle, power
        else:
            low, power_low = middle, power

    station.gains[antenna] = high if above else low
    distance = power_high - edge if above else edge - power_low
    if distance > 8:
        raise ValueError(f"{trigger.seed}: unit {unit} power lands {distance} from {edge:#x}")


def stations_for(rng, unit, letter, antenna_gain, timing=None, freq=None):
    if timing is None:
        timing = rng.randint(-1500, 1500)
    if freq is None:
        freq = rng.randint(-9000, 9000)
    gains = link_gains(rng)

    if letter == "I":
        return []
    if letter == "S":
        return [Station(unit, rng.uniform(1200, 2500), timing, freq, gains, phases(rng))]
    if letter in "WV":
        ratio = rng.uniform(1.7, 2.1) if letter == "W" else rng.uniform(1.35, 1.5)
        gains = link_gains(rng, fade_chance=0)
        amplitude = weak_amplitude(gains, antenna_gain, ratio)
        return [Station(unit, amplitude, timing, freq, gains, phases(rng))]
    if letter == "C":
        second_timing = timing + rng.choice((-1, 1)) * rng.randint(400, 1500)
        second_freq = wrap(freq + rng.randint(24000, 41000))
        return [
            Station(unit, rng.uniform(1000, 2200), timing, freq, gains, phases(rng)),
            Station(unit, rng.uniform(1000, 2200), second_timing, second_freq,
                    link_gains(rng), phases(rng)),
        ]
    raise ValueError(f"unknown plan letter {letter}")


def make_trigger(seed, a=(0, 0), b=(0, 0), plan="", expect=None, config=None,
                 write_config=False, n_tones=model.SYMBOL_TONES, tag=None,
                 reserved=0, faded_antennas=(), offsets=None, samples=None):
    rng = random.Random(seed)
    if tag is None:
        tag = rng.randrange(256)
    descriptor = model.pack_descriptor(a[0], a[1], b[0], b[1], tag, reserved)
    _, units, error = model.decode_descriptor(descriptor)

    trigger = Trigger(descriptor, units, plan, expect or "", [], seed,
                      config or model.Config(), write_config)
    if error:
        trigger.n_tones = 0
        return trigger
    if len(plan) != len(units):
        raise ValueError(f"{seed}: plan {plan!r} does not match {len(units)} units")
    if expect is None:
        trigger.expect = "".join(PLAN_CLASS[letter] for letter in plan)

    # antennas
    for antenna in faded_antennas:
        trigger.antenna_gain[antenna] = FADED_ANTENNA
    prefix = rng.randint(40, 90)
    trigger.stf_start = [prefix + rng.randint(0, 5) for _ in range(model.ANTENNAS)]
    trigger.n_samples = samples or rng.randint(440, 620)
    trigger.n_tones = n_tones

    # stations, with fixed offsets where a case asks for them
    offsets = offsets or {}
    for unit, letter in enumerate(plan):
        timing, freq = offsets.get(unit, (None, None))
        trigger.stations += stations_for(rng, unit, letter, trigger.antenna_gain, timing, freq)
    return trigger


# -----------------------------------------------------------------------------
# Waveforms
# -----------------------------------------------------------------------------

def build_samples(trigger, rng):
    total = sum(station.amplitude ** 2 for station in trigger.stations)
    rows = [[] for _ in range(model.ANTENNAS)]

    for antenna in range(model.ANTENNAS):
        x = [complex(rng.gauss(0, trigger.sample_noise), rng.gauss(0, trigger.sample_noise))
             for _ in range(trigger.n_samples)]
        start = trigger.stf_start[antenna]

        # Each station sends its own waveform, as stations on separate units share little
        # of the band. A common waveform would beat between stations within one window.
        for index, station in enumerate(trigger.stations):
            waveform = stf_waveform(index)
            level = trigger.stf_level * station.amplitude / math.sqrt(total)
            coefficient = (level * station.gains[antenna] * trigger.antenna_gain[antenna]
                           * cmath.exp(1j * station.phases[antenna]))
            step = 2 * math.pi * station.freq / (SYMBOL_SAMPLES * 65536)
            for n in range(start, trigger.n_samples):
                x[n] += coefficient * waveform[(n - start) % STF_PERIOD] * cmath.exp(1j * step * (n - start))

        rows[antenna] = [model.pack_sample(*quantize(value, 14)) for value in x]
    return rows


def build_tones(trigger, rng):
    rows = [[] for _ in range(model.ANTENNAS)]

    for antenna in range(model.ANTENNAS):
        y1 = [complex(rng.gauss(0, TONE_NOISE), rng.gauss(0, TONE_NOISE)) for _ in range(model.TONES)]
        y2 = [complex(rng.gauss(0, TONE_NOISE), rng.gauss(0, TONE_NOISE)) for _ in range(model.TONES)]

        for station in trigger.stations:
            ru = trigger.units[station.unit]
            gain = (station.amplitude * station.gains[antenna] * trigger.antenna_gain[antenna]
                    * cmath.exp(1j * station.phases[antenna]))
            advance = cmath.exp(2j * math.pi * station.freq / 65536)
            subcarriers = [k for low, high in model.RU_RANGES[ru] for k in range(low, high + 1)]
            for k in subcarriers:
                t = model.tone_index(k)
                h = gain * cmath.exp(2j * math.pi * station.timing * k / 65536) * model.LTF_SIGN[t]

                # single-stream P matrix row is (1, -1)
                y1[t] += h
                y2[t] -= h * advance

        symbols = [quantize(value, 16) for value in y1 + y2]
        rows[antenna] = [model.pack_tone(*value) for value in symbols[:trigger.n_tones]]
    return rows


def build_trigger(trigger):
    rng = random.Random(trigger.seed + "/noise")
    if not trigger.units:
        return [[] for _ in range(model.ANTENNAS)], [[] for _ in range(model.ANTENNAS)]
    return build_samples(trigger, rng), build_tones(trigger, rng)


# -----------------------------------------------------------------------------
# Checks on the intended outcome
# -----------------------------------------------------------------------------

def intended_found(trigger):
    mask = 0
    total = sum(station.amplitude ** 2 for station in trigger.stations)
    noise = 2 * trigger.sample_noise ** 2
    floor = trigger.config.stf_pmin * 4096 / STF_PERIOD

    for antenna in range(model.ANTENNAS):
        signal = sum((trigger.stf_level * station.amplitude / math.sqrt(total)
                      * station.gains[antenna] * trigger.antenna_gain[antenna]) ** 2
                     for station in trigger.stations)
        if signal >= 4 * noise and signal >= 2 * floor:
            mask |= 1 << antenna
        elif signal > noise and signal + noise > 0.5 * floor:
            raise ValueError(f"{trigger.seed}: antenna {antenna} STF level is borderline")
    return mask


def check_trigger(trigger, detection):
    if not trigger.units:
        return []

    if detection.kind == model.KIND_TIMEOUT:
        return []
    if detection.found_mask != intended_found(trigger):
        raise ValueError(f"{trigger.seed}: STF found {detection.found_mask:#04x}, "
                         f"intended {intended_found(trigger):#04x}")

    config = trigger.config
    errors = []
    for result, wanted in zip(detection.units, trigger.expect):
        got = CLASS_LETTER[result.unit_class]
        if got != wanted:
            raise ValueError(f"{trigger.seed}: unit {result.unit} is {got}, intended {wanted}")

        # decisions must be clear of both thresholds
        idle_level = config.idle_thr * result.tones
        single_level = config.single_thr * result.power
        if got == "I" and result.power > IDLE_MARGIN * idle_level:
            raise ValueError(f"{trigger.seed}: unit {result.unit} idle too close to IDLE_THR")
        if got != "I" and result.power < ACTIVE_MARGIN * idle_level:
            raise ValueError(f"{trigger.seed}: unit {result.unit} active too close to IDLE_THR")
        if got == "S" and 256 * result.s_magnitude < SINGLE_MARGIN * single_level:
            raise ValueError(f"{trigger.seed}: unit {result.unit} single too close to SINGLE_THR")
        if got == "C" and 256 * result.s_magnitude > COLLIDED_MARGIN * single_level:
            raise ValueError(f"{trigger.seed}: unit {result.unit} collided too close to SINGLE_THR")

        # single estimates against the channel
        if got == "S":
            station = next(s for s in trigger.stations if s.unit == result.unit)
            errors.append((abs(wrap(result.timing - station.timing)),
                           abs(wrap(result.freq - station.freq))))
    return errors


# -----------------------------------------------------------------------------
# Case list
# -----------------------------------------------------------------------------

def mixed_plan(rng, idle, single, weak, collided):
    letters = list("I" * idle + "S" * single + "W" * weak + "C" * collided)
    rng.shuffle(letters)
    return "".join(letters)


def case_workload():
    rng = random.Random("workload/plan")
    return [
        make_trigger("workload/0", a=(67, 1), plan="S"),
        make_trigger("workload/1", a=(19, 18), b=(0, 19), plan=mixed_plan(rng, 13, 16, 2, 6)),
        make_trigger("workload/2", a=(65, 2), plan="SC", reserved=0x5a << 40),
        make_trigger("workload/3", a=(61, 4), plan="SICW"),
    ]


def case_mix_26():
    rng = random.Random("mix_26/plan")
    return [make_trigger("mix_26/0", a=(0, 37), plan=mixed_plan(rng, 14, 15, 2, 6))]


def case_centre_26():
    # weak enough that half the power sum reads as idle
    trigger = make_trigger("centre_26/0", a=(18, 1), plan="V", offsets={0: (1100, 5200)})
    return [trigger]


def case_ru_484():
    offsets = {0: (-800, -3000), 1: (1300, 7000)}
    return [make_trigger("ru_484/0", a=(65, 1), b=(66, 1), plan="SS", offsets=offsets)]


def case_ru_996():
    return [make_trigger("ru_996/0", a=(67, 1), plan="S", offsets={0: (-600, 20000)})]


def case_levels():
    # Symbol-lag sums from near IDLE_THR up to near full-scale tones, so the
    # CORDIC normalization takes every shift from 0 to the largest the tones allow.
    rng = random.Random("levels/plan")
    letters = list("IIWV" + "S" * 14)
    rng.shuffle(letters)
    narrow = [14 + 9 * i / 13 for i in range(14)]
    rng.shuffle(narrow)
    spread = make_trigger("levels/0", a=(0, 18), b=(45, 8), plan="".join(letters) + "S" * 8)
    for unit in (unit for unit, letter in enumerate(letters) if letter == "S"):
        set_sum_level(spread, unit, narrow.pop())
    for index in range(8):
        set_sum_level(spread, 18 + index, 23 + 2 * index / 7)

    crowd = make_trigger("levels/1", a=(0, 37), plan="S" * 37)
    for unit in range(37):
        set_sum_level(crowd, unit, 22.1 + 0.8 * unit / 36)

    large = make_trigger("levels/2", a=(61, 2), b=(66, 1), plan="SSS")
    set_sum_level(large, 0, 25.5)
    set_sum_level(large, 1)
    set_sum_level(large, 2)

    full = make_trigger("levels/3", a=(67, 1), plan="S")
    set_sum_level(full, 0)
    return [spread, crowd, large, full]


def case_level_edges():
    # Unit 0 clips on antenna 0 and has a timing slope, so its rotated values
    # pass the 16-bit tone range. Each unit's power sum is then placed next to
    # a power of two, where a change of a few units moves the level field.
    trigger = make_trigger("level_edges/0", a=(65, 2), plan="SS",
                           offsets={0: (1200, 300), 1: (-700, -2500)})
    strong = trigger.stations[0]
    strong.amplitude = 40000
    strong.gains = [1.2] + [0.06] * (model.ANTENNAS - 1)
    strong.phases[0] = math.pi / 2
    set_power_edge(trigger, 0, 7, above=True)
    set_power_edge(trigger, 1, 7, above=False)
    return [trigger]


def case_stf_edges():
    # STF near full scale, where |Re c| + |Im c| passes 2^31
    strong = make_trigger("stf_edges/0", a=(61, 2), plan="SI", offsets={0: (400, 3000)})
    strong.stations[0].gains[0] = 1.3
    strong.stf_level = 4500 / 1.3

    # A weak STF with little noise and no offset, earliest on antenna 0. Its
    # parts stay near +-100, so the arrival depends on the exact sums. The raised
    # STF_PMIN leaves every antenna below the power floor.
    weak = make_trigger("stf_edges/1", a=(37, 2), plan="SI", offsets={0: (-300, 0)},
                        config=model.Config(stf_pmin=0x1000), write_config=True)
    weak.stations[0].gains[0] = 1.0
    weak.stations[0].phases[0] = 0.0
    weak.stf_level = 100 * math.sqrt(2)
    weak.sample_noise = 1.0
    weak.stf_start[0] = min(weak.stf_start) - 5

    # same signal, found again with the default STF_PMIN
    found = copy.deepcopy(weak)
    found.config = model.Config()
    return [strong, weak, found]


def case_odd_counts():
    return [
        make_trigger("odd_counts/0", a=(37, 5), plan="SICSW"),
        make_trigger("odd_counts/1", a=(100, 0), b=(53, 3), plan="CSI"),
    ]


def case_malformed():
    return [
        make_trigger("malformed/0", a=(5, 0), b=(40, 0)),
        make_trigger("malformed/1", a=(35, 3)),
        make_trigger("malformed/2", a=(0, 4), b=(70, 1)),
        make_trigger("malformed/3", a=(61, 2), b=(65, 1)),
        make_trigger("malformed/4", a=(8, 1), b=(40, 1)),
        make_trigger("malformed/5", a=(36, 2), b=(0, 37)),
        make_trigger("malformed/6", a=(127, 1), reserved=0x3f << 26),
        make_trigger("malformed/7", a=(37, 4), b=(55, 2), plan="SCIWSS"),
    ]


def case_no_plateau():
    return [
        make_trigger("no_plateau/0", a=(0, 37), plan="I" * 37),
        make_trigger("no_plateau/1", a=(37, 8), plan="SISCSWIS", faded_antennas=(5,)),
    ]


def case_few_tones():
    return [
        make_trigger("few_tones/0", a=(61, 4), plan="SSIC", n_tones=1000),
        make_trigger("few_tones/1", a=(61, 4), plan="SCIS"),
    ]


def case_config():
    changed = model.Config.from_fields(stf_thr=10, stf_run=48, fscale=16, stf_pmin=0x0080,
                                       idle_thr=0x0200, single_thr=0x0090, timeout=0x0180)
    return [
        make_trigger("config/0", a=(53, 4), plan="SVCI", expect="SICI",
                     config=changed, write_config=True),
        make_trigger("config/1", a=(53, 4), plan="SVCI", config=model.Config(), write_config=True),
    ]


def case_short():
    return [make_trigger("short/0", a=(37, 2), plan="SC", reserved=(0x15 << 26) | (0xa5 << 48))]


CASES = {
    "workload":    case_workload,
    "mix_26":      case_mix_26,
    "centre_26":   case_centre_26,
    "ru_484":      case_ru_484,
    "ru_996":      case_ru_996,
    "levels":      case_levels,
    "level_edges": case_level_edges,
    "odd_counts":  case_odd_counts,
    "malformed":   case_malformed,
    "no_plateau":  case_no_plateau,
    "few_tones":   case_few_tones,
    "config":      case_config,
    "short":       case_short,
    "stf_edges":   case_stf_edges,
}


# -----------------------------------------------------------------------------
# File formats
# -----------------------------------------------------------------------------

def stim_header(trigger, n_samples, n_tones):
    config = trigger.config
    word = trigger.descriptor
    word |= n_samples << 64
    word |= n_tones << 80
    word |= config.stf_ctrl << 96
    word |= config.stf_pmin << 112
    word |= config.idle_thr << 128
    word |= config.single_thr << 144
    word |= config.timeout << 160
    word |= int(trigger.write_config) << 176
    return word


def row_word(lanes):
    word = 0
    for antenna, lane in enumerate(lanes):
        word |= lane << (32 * antenna)
    return word


def expect_header(detection):
    if detection.kind != model.KIND_UNIT:
        return len(detection.reports)
    word = len(detection.reports)
    word |= detection.found_mask << 16
    word |= detection.arrival << 24
    word |= int(detection.stf_none) << 36
    return word


def render_case(name):
    triggers = CASES[name]()
    stim = [len(triggers)]
    expect = [len(triggers)]
    detections = []

    for trigger in triggers:
        samples, tones = build_trigger(trigger)
        n_samples = len(samples[0])
        n_tones = len(tones[0])
        detection = model.detect(trigger.descriptor, trigger.config, samples, tones)
        detections.append((trigger, detection))

        stim.append(stim_header(trigger, n_samples, n_tones))
        stim += [row_word(row) for row in zip(*samples)]
        stim += [row_word(row) for row in zip(*tones)]
        expect.append(expect_header(detection))
        expect += detection.reports

    stim_text = "".join(f"{word:064x}\n" for word in stim)
    expect_text = "".join(f"{word:016x}\n" for word in expect)
    return stim_text, expect_text, detections


def read_stim(text):
    """Decodes a stim file into (descriptor, config, write_config, samples, tones) tuples."""
    words = [int(line, 16) for line in text.split()]
    position = 1
    triggers = []
    for _ in range(words[0] & 0xffff):
        header = words[position]
        position += 1
        n_samples = (header >> 64) & 0xffff
        n_tones = (header >> 80) & 0xffff
        config = model.Config(stf_ctrl=(header >> 96) & 0xffff, stf_pmin=(header >> 112) & 0xffff,
                              idle_thr=(header >> 128) & 0xffff, single_thr=(header >> 144) & 0xffff,
                              timeout=(header >> 160) & 0xffff)
        lanes = [[] for _ in range(model.ANTENNAS)]
        tones = [[] for _ in range(model.ANTENNAS)]
        for index in range(n_samples + n_tones):
            row = words[position + index]
            target = lanes if index < n_samples else tones
            for antenna in range(model.ANTENNAS):
                target[antenna].append((row >> (32 * antenna)) & 0xffffffff)
        position += n_samples + n_tones
        triggers.append((header & ((1 << 64) - 1), config, (header >> 176) & 1, lanes, tones))
    return triggers


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def summarize(name, detections, errors):
    counts = {"I": 0, "S": 0, "C": 0}
    units = 0
    malformed = timeouts = 0
    for _, detection in detections:
        if detection.kind == model.KIND_ERROR:
            malformed += 1
        elif detection.kind == model.KIND_TIMEOUT:
            timeouts += 1
        for result in detection.units:
            counts[CLASS_LETTER[result.unit_class]] += 1
            units += 1
    worst_timing = max((error[0] for error in errors), default=0)
    worst_freq = max((error[1] for error in errors), default=0)
    return (f"{name:<11} {len(detections):>3} {units:>5} {counts['I']:>5} {counts['S']:>6} "
            f"{counts['C']:>8} {malformed:>6} {timeouts:>7} {worst_timing:>6} {worst_freq:>6}")


def main():
    CASE_DIR.mkdir(parents=True, exist_ok=True)
    print(f"{'case':<11} {'trg':>3} {'units':>5} {'idle':>5} {'single':>6} {'collided':>8} "
          f"{'error':>6} {'timeout':>7} {'dT':>6} {'dF':>6}")

    for name in CASES:
        stim_text, expect_text, detections = render_case(name)
        errors = []
        for trigger, detection in detections:
            errors += check_trigger(trigger, detection)
        (CASE_DIR / f"{name}.stim.hex").write_text(stim_text)
        (CASE_DIR / f"{name}.expect.hex").write_text(expect_text)
        print(summarize(name, detections, errors))


if __name__ == "__main__":
    main()
