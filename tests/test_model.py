import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "scripts"))

import gce_model as model
import gen_cases
import gen_tables
from gce_model import SECTORS, Config, Histogram, Solver, pixel


def opponent_rgb(a, b, green=2048):
    return (green + a, green, green + b)


CORNER_COEF = (2048, 2048, -2048,
               4096, -4096, 0,
               0, -4096, 4096)


# rounding

def test_rnd_is_half_up_for_both_signs():
    assert model.rnd(2048, 12) == 1
    assert model.rnd(2047, 12) == 0
    assert model.rnd(-2048, 12) == 0
    assert model.rnd(-2049, 12) == -1
    assert model.rnd(-6144, 12) == -1
    assert model.rnd(6144, 12) == 2


def test_matrix_rounds_every_product():
    # (0.5, 0.5, 0) on R = G = 1 rounds 0.5 + 0.5 rather than 1.0
    coef = (2048, 2048, 0, -2048, -2048, 0, 2048, -2048, 0)
    luma, a, b = model.matrix(coef, (1, 1, 0))
    assert (luma, a, b) == (2, 0, 1)

    rng = random.Random(1)
    for _ in range(2000):
        coef = [rng.randint(-8192, 8191) for _ in range(9)]
        rgb = [rng.randrange(4096) for _ in range(3)]
        rows = model.matrix(coef, rgb)
        for row in range(3):
            exact = sum(math.floor(Fraction(rgb[col] * coef[3 * row + col], 4096) + Fraction(1, 2))
                        for col in range(3))
            assert rows[row] == exact


# tables and reciprocal

def test_tables_match_their_stated_ranges():
    base, delta = model.recip_tables()
    assert base[0] == 65536 and base[64] == 32768 and max(delta) == 1008
    angle, step = model.atan_tables()
    assert angle[0] == 0 and angle[64] == 2048 and max(step) == 41
    for k in range(65):
        assert abs(base[k] - Fraction(2 ** 22, 64 + k)) <= Fraction(1, 2)
        assert abs(angle[k] - math.atan(k / 64) * 8192 / math.pi) <= 0.5


def test_reciprocal_accuracy():
    for v in range(1, 65536):
        r, e = model.recip(v)
        assert 32768 <= r <= 65536
        assert abs(r * v / 2 ** (16 + e) - 1) < 1e-4


def test_hue_and_gain_agree_with_real_arithmetic():
    config = Config(coef=CORNER_COEF, knee=[0] * SECTORS, slope=[1024] * SECTORS)
    rng = random.Random(2)
    for _ in range(3000):
        a = rng.randint(-2047, 2047)
        b = rng.randint(-2047, 2047)
        if abs(a) + abs(b) < 64:
            continue
        p = pixel(config, opponent_rgb(a, b))
        angle = math.atan2(b, a) * 512 / math.pi % 1024
        assert abs((p.angle - angle + 512) % 1024 - 512) <= 1.0
        assert p.chroma == model.rnd(30 * max(abs(a), abs(b)) + 15 * min(abs(a), abs(b)), 5)
        assert abs(p.gain - 4096 * p.compressed / p.chroma) <= 2


# nearest-sector counting

def test_midsector_object_counted_in_nearest_sector():
    config = Config(width=32, line_count=4, chroma_shift=5, percentile=128)
    config.boundary = [1800] * SECTORS
    rng = random.Random(3)

    late = gen_cases.sample(config, rng, lambda p: p.sector == 5 and p.fraction >= 600
                            and p.chroma >= 1000, 64)
    early = gen_cases.sample(config, rng, lambda p: p.sector == 9 and p.fraction < 400
                             and p.chroma >= 1000, 64)
    frame = model.count_frame(config, model.frame_stream(config, late + early))
    counts = [sum(row) for row in frame.histogram.counts]
    assert counts[6] == 64 and counts[9] == 64
    assert counts[5] == 0 and counts[10] == 0

    wrap_config = Config(coef=CORNER_COEF)
    wrap = pixel(wrap_config, opponent_rgb(1500, -30))
    assert wrap.sector == SECTORS - 1 and wrap.fraction >= 512 and wrap.sector_near == 0


# ratio held below one

def test_max_equal_to_min_stays_below_one():
    for m in range(1, 24571):
        for a, b, angle in ((m, m, 128), (-m, m, 384), (-m, -m, 640), (m, -m, 896)):
            ratio, theta, phi = model.hue(a, b, False, m, m)
            assert ratio == 4095 and theta <= 2048 and phi == angle

    config = Config(coef=CORNER_COEF)
    for m in range(1, 2048, 7):
        p = pixel(config, opponent_rgb(-m, m))
        assert p.mx == p.mn and p.ratio == 4095 and p.angle == 384


def test_letterbox_does_not_pin_percentile_to_zero():
    config = Config(width=32, line_count=8, chroma_shift=5, percentile=128)
    rng = random.Random(4)
    colour = gen_cases.sample(config, rng, lambda p: p.sector_near == 0
                              and 1500 <= p.chroma <= 2400, 64)
    stream = model.frame_stream(config, [(0, 0, 0)] * 96 + colour + [(0, 0, 0)] * 96)
    frame = model.count_frame(config, stream)
    assert frame.complete and frame.histogram.counts[0][0] == 192

    new = Solver.percentile_chroma(frame.histogram.counts[0], config.percentile, config.chroma_shift)
    median = sorted(pixel(config, rgb).chroma for rgb in colour)[31]
    assert new >= 1500
    assert (new + 1) >> config.chroma_shift == (median >> config.chroma_shift) + 1


# identity

def test_unit_gain_returns_input():
    lumas = list(range(-24570, 24571, 997)) + [-24570, -1, 0, 1, 4095, 4096, 24570]
    for x in range(4096):
        for luma in lumas:
            assert model.mix(luma, 4096, (x - luma,))[0] == x


def test_below_knee_and_bypass_are_bit_exact():
    # grey has c = 0 but a luma away from the input under this matrix
    config = Config(coef=CORNER_COEF, knee=[0] * SECTORS, slope=[1024] * SECTORS)
    for x in range(4096):
        p = pixel(config, (x, x, x))
        assert p.chroma == 0 and p.out == p.rgb

    rng = random.Random(5)
    for trial in range(40):
        config = Config(coef=tuple(rng.randint(-8192, 8191) for _ in range(9)))
        config.knee = [rng.randint(0, 4095) for _ in range(SECTORS)]
        config.slope = [rng.randint(0, 2048) for _ in range(SECTORS)]
        config.boundary = [rng.randint(0, 4095) for _ in range(SECTORS)]
        config.bypass = trial % 2
        for _ in range(200):
            p = pixel(config, [rng.randrange(4096) for _ in range(3)])
            if p.below or config.bypass:
                assert p.out == p.rgb


# IIR

@pytest.mark.parametrize("shift", range(8))
def test_iir_converges_from_both_sides(shift):
    for start, target in ((0, 4095), (5, 6), (1000, 3001), (4095, 0), (6, 5), (3001, 1000)):
        solver = Solver()
        solver.smooth([start], shift)
        previous = None
        steps = 0
        while solver.state != previous:
            previous = solver.state
            smoothed = solver.smooth([target], shift)
            steps += 1
        if shift == 0:
            assert steps == 2
        error = (target << 8) - solver.state[0]
        if target > start:
            assert 0 <= error < 128
        else:
            assert error == 0
        assert smoothed[0] == target


# histogram and solver

def test_counts_saturate():
    histogram = Histogram()
    histogram.counts[3][7] = model.COUNT_MAX - 1
    for _ in range(3):
        histogram.add(3, 7)
    assert histogram.counts[3][7] == model.COUNT_MAX


def test_percentile_scan():
    counts = [500] + [0] * 63
    counts[2] = 10
    counts[5] = 30
    counts[9] = 60
    assert Solver.percentile_chroma(counts, 0, 0) == 1
    assert Solver.percentile_chroma(counts, 26, 4) == (3 << 4) - 1
    assert Solver.percentile_chroma(counts, 102, 4) == (6 << 4) - 1
    assert Solver.percentile_chroma(counts, 104, 4) == (6 << 4) - 1
    assert Solver.percentile_chroma(counts, 105, 4) == (10 << 4) - 1
    assert Solver.percentile_chroma(counts, 255, 4) == (10 << 4) - 1
    counts[40] = 50
    assert Solver.percentile_chroma(counts, 255, 7) == 4095
    assert Solver.percentile_chroma([0] * 64, 200, 3) == 15


def test_slope_is_rounded_quotient():
    for boundary in (1, 7, 600, 2047, 4094):
        for fraction in (0, 1, 128, 192, 255):
            for smoothed in range(boundary + 1, 4096, 37):
                knee, slope = Solver.knee_slope(boundary, smoothed, fraction)
                assert knee == model.rnd(boundary * fraction, 8)
                exact = Fraction((boundary - knee) * 2048, smoothed - knee)
                assert slope == math.floor(exact + Fraction(1, 2))
                assert slope < 2048
    assert Solver.knee_slope(900, 900, 128) == (900, 2048)


def test_late_sof_discards_frame():
    config = Config(width=4, line_count=3)
    stream = list(model.frame_stream(config, [(4095, 0, 0)] * 8))
    stream.append((True, False, stream[0][2]))
    frame = model.count_frame(config, stream)
    assert frame.late_sof and not frame.complete and frame.lines == 2
    assert sum(map(sum, frame.histogram.counts)) == 0


# committed vectors

def test_cases_are_current(tmp_path):
    gen_cases.generate(tmp_path)
    committed = ROOT / "tests" / "cases"
    names = sorted(p.name for p in tmp_path.iterdir())
    assert names == sorted(p.name for p in committed.iterdir())
    for name in names:
        assert (tmp_path / name).read_bytes() == (committed / name).read_bytes(), name


def test_tables_package_is_current(tmp_path, monkeypatch):
    monkeypatch.setattr(gen_tables, "ROOT", tmp_path)
    (tmp_path / "rtl").mkdir()
    gen_tables.main()
    committed = ROOT / "rtl" / "gce_tables_pkg.sv"
    assert (tmp_path / "rtl" / "gce_tables_pkg.sv").read_bytes() == committed.read_bytes()
