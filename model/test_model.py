# =============================================================================
# test_model.py
# Checks of the reference model and its cases
# =============================================================================

import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases
import uora_model as model

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def test_atan_table():
    assert model.ATAN_TABLE == [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1]


def test_ru_sizes():
    sizes = [model.ru_size(ru) for ru in range(model.LAST_RU + 1)]
    assert sizes == [26] * 37 + [52] * 16 + [106] * 8 + [242] * 4 + [484] * 2 + [996]
    assert [ru for ru in range(68) if len(model.RU_RANGES[ru]) == 2] == [18, 67]


def test_ru_ranges():
    assert model.RU_RANGES[0] == [(-499, -474)]
    assert model.RU_RANGES[18] == [(-16, -4), (4, 16)]
    assert model.RU_RANGES[19] == [(18, 43)]
    assert model.RU_RANGES[36] == [(474, 499)]
    assert model.RU_RANGES[45] == [(18, 69)]
    assert model.RU_RANGES[52] == [(448, 499)]
    assert model.RU_RANGES[57] == [(18, 123)]
    assert model.RU_RANGES[60] == [(394, 499)]
    assert model.RU_RANGES[67] == [(-500, -3), (3, 500)]

    # units of one size never share a tone
    for first, last, _ in model.SIZE_CLASSES:
        tones = [k for ru in range(first, last + 1) for low, high in model.RU_RANGES[ru]
                 for k in range(low, high + 1)]
        assert len(tones) == len(set(tones))


def test_tone_index():
    assert [model.subcarrier(t) for t in (0, 497, 498, 995)] == [-500, -3, 3, 500]
    assert all(model.tone_index(model.subcarrier(t)) == t for t in range(model.TONES))
    with pytest.raises(ValueError):
        model.tone_index(2)


def test_ltf_sequence():
    bits = [1 if sign < 0 else 0 for sign in model.LTF_SIGN]
    assert bits[:9] == [1] * 9
    assert all(bits[t + 9] == bits[t + 4] ^ bits[t] for t in range(model.TONES - 9))

    # maximal length: every nonzero 9-bit window within one period
    windows = {tuple(bits[t:t + 9]) for t in range(511)}
    assert len(windows) == 511


def test_trig_table():
    assert model.COS_TABLE[0] == 32767
    assert model.COS_TABLE[128] == 23170
    assert model.COS_TABLE[256] == 0
    assert model.COS_TABLE[512] == -32767
    assert model.SIN_TABLE[256] == 32767
    assert model.SIN_TABLE[768] == -32767
    assert max(map(abs, model.COS_TABLE + model.SIN_TABLE)) == 32767


# -----------------------------------------------------------------------------
# Descriptor and reports
# -----------------------------------------------------------------------------

DESCRIPTORS = [
    ((0, 0, 0, 0), model.ERROR_EMPTY),
    ((5, 0, 40, 0), model.ERROR_EMPTY),
    ((35, 3, 0, 0), model.ERROR_GROUP),
    ((68, 1, 0, 0), model.ERROR_GROUP),
    ((0, 4, 70, 1), model.ERROR_GROUP),
    ((67, 2, 0, 0), model.ERROR_GROUP),
    ((36, 2, 0, 37), model.ERROR_GROUP),
    ((61, 2, 65, 1), model.ERROR_OVERLAP),
    ((8, 1, 40, 1), model.ERROR_OVERLAP),
    ((0, 37, 37, 1), model.ERROR_OVERLAP),
    ((0, 10, 40, 1), model.ERROR_OVERLAP),
    ((0, 18, 18, 1), 0),
    ((37, 4, 55, 2), 0),
    ((100, 0, 53, 3), 0),
    ((19, 18, 0, 19), 0),
]


@pytest.mark.parametrize("fields, code", DESCRIPTORS)
def test_descriptor_errors(fields, code):
    word = model.pack_descriptor(*fields, tag=0x3c, reserved=-1)
    tag, units, error = model.decode_descriptor(word)
    assert tag == 0x3c
    assert error == code
    if code:
        assert units == []


def test_descriptor_units():
    word = model.pack_descriptor(19, 18, 0, 19)
    _, units, _ = model.decode_descriptor(word)
    assert units == list(range(19, 37)) + list(range(0, 19))
    _, units, _ = model.decode_descriptor(model.pack_descriptor(100, 0, 53, 3))
    assert units == [53, 54, 55]


def test_error_and_timeout_reports():
    empty = model.pack_descriptor(0, 0, tag=0x9e)
    detection = model.detect(empty, model.Config(), [[]] * 8, [[]] * 8)
    assert detection.reports == [0x9e40000000000001]

    trigger = gen_cases.make_trigger("test/timeout", a=(37, 1), plan="S", n_tones=1000)
    samples, tones = gen_cases.build_trigger(trigger)
    detection = model.detect(trigger.descriptor, trigger.config, samples, tones)
    tag = (trigger.descriptor >> 32) & 0xff
    assert detection.reports == [(tag << 56) | (2 << 54)]


def test_power_level():
    assert [model.power_level(p) for p in (0, 1, 2, 3, 4, 255, 256, 2 ** 34)] == [0, 0, 1, 1, 2, 7, 8, 34]


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------

def test_cordic():
    rng = random.Random(7)
    gain = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(15))
    for _ in range(500):
        x = rng.randint(-2 ** 34, 2 ** 34)
        y = rng.randint(-2 ** 34, 2 ** 34)
        angle, magnitude = model.cordic(x, y)
        exact = math.atan2(y, x) * 65536 / (2 * math.pi)
        assert abs(gen_cases.wrap(angle - round(exact))) <= 4
        assert abs(magnitude - gain * math.hypot(x, y)) <= 1e-3 * math.hypot(x, y) + 16


def test_width_checks():
    with pytest.raises(model.WidthError):
        model.cordic(2 ** 35, 0)
    with pytest.raises(model.WidthError):
        model.check_signed(2 ** 31, model.SUM_WIDTH, "sum")
    model.check_signed(-2 ** 31, model.SUM_WIDTH, "sum")

    # full-scale samples reach the largest STF sums
    word = model.pack_sample(-8192, -8192)
    result = model.stf_search([word] * 400, model.Config.from_fields(stf_run=63))
    assert (result.arrival, result.c_re, result.c_im) == (285, 2 ** 34, 0)


def test_stf_running_sums():
    trigger = gen_cases.make_trigger("test/stf", a=(61, 2), plan="SS")
    samples, _ = gen_cases.build_trigger(trigger)
    config = trigger.config

    for antenna in range(model.ANTENNAS):
        x = [complex(*model.unpack_sample(word)) for word in samples[antenna]]
        result = model.stf_search(samples[antenna], config)

        # plain window sums and the first run end
        run = 0
        expected = None
        for n in range(len(x)):
            c = sum(x[m] * x[m - 128].conjugate() for m in range(max(n - 127, 128), n + 1))
            p = sum(abs(x[m]) ** 2 for m in range(max(n - 127, 0), n + 1))
            c = complex(round(c.real), round(c.imag))
            meets = (16 * (abs(c.real) + abs(c.imag)) >= config.stf_thr * p
                     and p >= config.stf_pmin * 4096)
            run = run + 1 if meets else 0
            if run >= config.stf_run:
                expected = (n, int(c.real), int(c.imag))
                break

        assert expected is not None
        assert (result.arrival, result.c_re, result.c_im) == expected


# -----------------------------------------------------------------------------
# Estimates and classes
# -----------------------------------------------------------------------------

OFFSETS = [
    (18, 1500, 6000),
    (65, -1200, -9000),
    (67, 900, 20000),
]


@pytest.mark.parametrize("ru, timing, freq", OFFSETS)
def test_single_station_offsets(ru, timing, freq):
    trigger = gen_cases.make_trigger(f"test/offsets/{ru}", a=(ru, 1), plan="S",
                                     offsets={0: (timing, freq)})
    samples, tones = gen_cases.build_trigger(trigger)
    detection = model.detect(trigger.descriptor, trigger.config, samples, tones)
    result = detection.units[0]

    assert result.unit_class == model.CLASS_SINGLE
    assert abs(gen_cases.wrap(result.timing - timing)) <= 60
    assert abs(gen_cases.wrap(result.freq - freq)) <= 200


def test_classes():
    trigger = gen_cases.make_trigger("test/classes", a=(37, 6), plan="SCIWCC")
    samples, tones = gen_cases.build_trigger(trigger)
    detection = model.detect(trigger.descriptor, trigger.config, samples, tones)
    classes = [result.unit_class for result in detection.units]
    assert classes == [model.CLASS_SINGLE, model.CLASS_COLLIDED, model.CLASS_IDLE,
                       model.CLASS_SINGLE, model.CLASS_COLLIDED, model.CLASS_COLLIDED]
    fields = [model.unpack_report(word) for word in detection.reports]
    assert [field["unit"] for field in fields] == list(range(6))
    assert [field["ru"] for field in fields] == list(range(37, 43))
    assert [field["class"] for field in fields] == classes
    assert (fields[2]["timing"], fields[2]["freq"]) == (0, 0)


def test_no_plateau():
    trigger = gen_cases.make_trigger("test/noise", a=(53, 2), plan="II")
    samples, tones = gen_cases.build_trigger(trigger)
    detection = model.detect(trigger.descriptor, trigger.config, samples, tones)
    assert detection.stf_none and detection.coarse == 0 and detection.arrival == 0


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("name", ["short", "malformed", "config", "stf_edges"])
def test_case_files(name):
    stim_text, expect_text, _ = gen_cases.render_case(name)
    stim_path = gen_cases.CASE_DIR / f"{name}.stim.hex"
    expect_path = gen_cases.CASE_DIR / f"{name}.expect.hex"
    assert stim_path.read_text() == stim_text
    assert expect_path.read_text() == expect_text

    # decode the stimulus as the bench would and replay it
    expect = [int(line, 16) for line in expect_text.split()]
    position = 1
    for descriptor, config, _, samples, tones in gen_cases.read_stim(stim_text):
        detection = model.detect(descriptor, config, samples, tones)
        count = expect[position] & 0xffff
        assert expect[position + 1:position + 1 + count] == detection.reports
        position += 1 + count
    assert position == len(expect)
