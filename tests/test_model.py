# Checks of the reference model against floating-point derivations

import math
import pathlib
import random
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import hpm_model as model  # noqa: E402
import levels  # noqa: E402

CELLS = [(i, j) for i in range(4) for j in range(4)]
DESIGN = np.array([[1.0, 2 * i - 3, 2 * j - 3] for i, j in CELLS])
FIT = np.linalg.inv(DESIGN.T @ DESIGN) @ DESIGN.T
HAT = DESIGN @ FIT
RESIDUAL = np.eye(16) - HAT


# Helpers

def normal_cdf(z):
    return 0.5 * math.erfc(-z / math.sqrt(2.0))


def normal_quantile(p):
    low, high = -10.0, 10.0
    for _ in range(200):
        middle = 0.5 * (low + high)
        if normal_cdf(middle) < p:
            low = middle
        else:
            high = middle
    return 0.5 * (low + high)


def footprint_grid(means, variances):
    """A normalized grid whose footprint (0, 0) holds the given cells."""
    grid = model.Grid()
    for index, (i, j) in enumerate(CELLS):
        grid.weight[i][j] = int(variances[index])
        grid.height[i][j] = int(means[index]) & 0xFFFFFFFF
    return grid


def capture_levels(monkeypatch, grid, settings):
    """Return the (D, V) pairs that the footprint hands to the level function."""
    calls = []
    original = model.level

    def recorder(d, v, k, z, count):
        calls.append((d, v))
        return original(d, v, k, z, count)

    monkeypatch.setattr(model, "level", recorder)
    model.footprint(grid, 0, 0, settings)
    monkeypatch.setattr(model, "level", original)
    assert len(calls) == 17
    return calls[:16], calls[16]


def expected_level(z, count):
    probability = normal_cdf(z)
    return sum(1 for j in range(1, count) if probability > j / count)


# Residual variance

@pytest.mark.parametrize("seed", range(40))
def test_residual_variance_matches_hat_matrix(monkeypatch, seed):
    rng = random.Random(seed)
    variances = [rng.randrange(0, 2**20) for _ in CELLS]
    means = [rng.randrange(-3000, 3000) for _ in CELLS]
    cells, _ = capture_levels(monkeypatch, footprint_grid(means, variances), model.Settings())

    for k, (_, v) in enumerate(cells):
        exact = 6400.0 * float(np.sum(RESIDUAL[k] ** 2 * np.array(variances, dtype=float)))
        assert abs(exact - round(exact)) < 1e-6 * max(1.0, exact)
        assert v == round(exact)


def test_residual_variance_includes_cell_plane_covariance(monkeypatch):
    s = 40000
    cells, _ = capture_levels(monkeypatch, footprint_grid([0] * 16, [s] * 16), model.Settings())
    leverage = {"corner": 23 / 80, "edge": 15 / 80, "inside": 7 / 80}

    for k, (i, j) in enumerate(CELLS):
        outer = (i in (0, 3)) + (j in (0, 3))
        kind = ("inside", "edge", "corner")[outer]
        h = leverage[kind]
        assert math.isclose(HAT[k, k], h, abs_tol=1e-12)
        v = cells[k][1]
        assert v == round(6400 * (1 - h) * s)

        # The plane's value at the cell has variance h s and covariance h s
        # with the cell. Leaving the covariance out would give (1 + h) s,
        # 1.29 s at a corner where the residual really has 0.71 s.
        cell, plane, covariance = s, h * s, h * s
        assert v == round(6400 * (cell + plane - 2 * covariance))
        assert v != round(6400 * (cell + plane))

    corner = cells[0][1] / 6400
    assert math.isclose(corner, 0.7125 * s, rel_tol=1e-12)


# Slope magnitude and its variance

def float_slope(means, variances):
    h = np.array(means, dtype=float)
    s = np.diag(np.array(variances, dtype=float))
    coefficients = FIT @ h
    covariance = FIT @ s @ FIT.T
    # u and v step by 2 per cell, so the gradient per cell is twice the coefficient
    gradient = 2.0 * coefficients[1:]
    gradient_covariance = 4.0 * covariance[1:, 1:]
    magnitude = float(np.hypot(*gradient))
    direction = gradient / magnitude
    variance = float(direction @ gradient_covariance @ direction)
    return magnitude, variance


@pytest.mark.parametrize("seed", range(60))
def test_slope_variance_matches_float_formula(monkeypatch, seed):
    rng = random.Random(1000 + seed)
    scale = rng.choice([1, 3, 30, 300])
    tilt_x = rng.randint(-40, 40)
    tilt_y = rng.randint(-40, 40)
    means = [tilt_x * i + tilt_y * j + rng.randint(-scale, scale) for i, j in CELLS]
    variances = [rng.randrange(1, 2**20) for _ in CELLS]
    _, (dg, vg) = capture_levels(monkeypatch, footprint_grid(means, variances), model.Settings())

    hu = sum((2 * i - 3) * m for (i, j), m in zip(CELLS, means))
    hv = sum((2 * j - 3) * m for (i, j), m in zip(CELLS, means))
    if hu == 0 and hv == 0:
        pytest.skip("level footprint")
    magnitude, variance = float_slope(means, variances)

    # g is 40 times the gradient magnitude, Vg is 1600 times its variance.
    # The direction keeps 12 significant bits, so each squared component
    # is good to 2^-10; we allow twice that, plus two units of truncation.
    g = dg + 40 * model.Settings().slope_limit
    assert abs(g - 40 * magnitude) <= 40 * magnitude * 2**-10 + 1
    assert abs(vg - 1600 * variance) <= 1600 * variance * 2**-9 + 2


def test_slope_variance_depends_on_direction(monkeypatch):
    # Outer columns noisy, inner ones precise: an east-west slope and a
    # north-south slope of the same size must see different variances.
    noisy = [400000 if i in (0, 3) else 2000 for i, j in CELLS]
    east = [20 * i for i, j in CELLS]
    north = [20 * j for i, j in CELLS]
    _, (_, vg_east) = capture_levels(monkeypatch, footprint_grid(east, noisy), model.Settings())
    _, (_, vg_north) = capture_levels(monkeypatch, footprint_grid(north, noisy), model.Settings())
    _, float_east = float_slope(east, noisy)
    _, float_north = float_slope(north, noisy)

    assert abs(vg_east - 1600 * float_east) <= 1600 * float_east * 2**-9 + 2
    assert abs(vg_north - 1600 * float_north) <= 1600 * float_north * 2**-9 + 2
    assert vg_east > 1.7 * vg_north


# Level boundaries

@pytest.mark.parametrize("count", range(4, 17))
def test_boundaries_follow_normal_distribution(count):
    k, z = levels.boundaries(count)
    assert len(k) == count and len(z) == count
    for j in range(1, count):
        quantile = normal_quantile(j / count)
        assert k[j] == math.floor(32 * quantile * quantile + 0.5)
        if abs(quantile) < 1e-9:
            assert z[j] == 0
        else:
            assert z[j] == (1 if quantile > 0 else -1)


@pytest.mark.parametrize("count", [4, 8, 16])
def test_level_matches_exceedance_probability(count):
    k, zsign = levels.boundaries(count)
    rng = random.Random(count)
    checked = 0
    while checked < 3000:
        v = rng.randrange(1, 2**rng.randint(4, 40))
        z = rng.uniform(-3.0, 3.0)
        d = round(z * math.sqrt(v) / 16)
        if d == 0:
            continue
        z_true = 16 * d / math.sqrt(v)
        # Stay clear of the boundaries, where the multiples' 1/32 steps
        # and the operand truncation decide.
        near = False
        for j in range(1, count):
            edge = normal_quantile(j / count)
            if abs(z_true * z_true - edge * edge) < 0.04 + 0.02 * edge * edge and z_true * edge >= 0:
                near = True
        if near or 16 * abs(d) < 64:
            continue
        assert model.level(d, v, k, zsign, count) == expected_level(z_true, count)
        checked += 1


def test_level_ground_with_one_sigma_margin(monkeypatch):
    # On level ground with equal cells, Vb = Vc = t^2 puts the slope limit
    # exactly one standard deviation above the zero gradient.
    settings = model.Settings(slope_limit=4)
    t = settings.slope_limit
    s = 5120 * t * t
    cells, (dg, vg) = capture_levels(monkeypatch, footprint_grid([100] * 16, [s] * 16), settings)
    vb = (80 * s) / 1600
    assert vb == 256 * t * t
    assert vg == 80 * s
    assert dg == -40 * t
    z = 16 * dg / math.sqrt(vg)
    assert z == -1.0

    word = model.footprint(footprint_grid([100] * 16, [s] * 16), 0, 0, settings)
    slope = (word >> 20) & 15
    assert slope == expected_level(-1.0, levels.PROB_LEVELS)
    assert math.isclose(normal_cdf(z), 0.1587, abs_tol=1e-4)


def test_level_ground_takes_larger_gradient_variance(monkeypatch):
    variances = [300000 if i in (0, 3) else 900 for i, j in CELLS]
    _, (dg, vg) = capture_levels(monkeypatch, footprint_grid([40] * 16, variances), model.Settings())
    s = np.diag(np.array(variances, dtype=float))
    gradient_covariance = 4.0 * (FIT @ s @ FIT.T)[1:, 1:]
    vb, vc = gradient_covariance[0, 0], gradient_covariance[1, 1]
    assert vb > 1.7 * vc
    assert vg == round(1600 * max(vb, vc))
    assert dg == -40 * model.Settings().slope_limit


def test_precise_level_ground_gets_low_slope_level():
    # Zero gradient over small variances: the comparison must not become
    # zero against zero and report an even chance.
    settings = model.Settings()
    word = model.footprint(footprint_grid([-50] * 16, [3] * 16), 0, 0, settings)
    assert (word >> 20) & 15 == 0
    word = model.footprint(footprint_grid([-50] * 16, [0] * 16), 0, 0, settings)
    assert (word >> 20) & 15 == 0


# Reciprocal

def test_reciprocal_within_one_unit_every_mantissa():
    for d in range(2**17, 2**18):
        y, n = model.recip(d)
        assert n == 17
        assert abs(y - 2**33 / d) <= 1.0


def test_reciprocal_within_one_unit_random():
    rng = random.Random(7)
    values = [1, 2, 3, 2**30, 2**31 - 1] + [rng.randrange(1, 2**31) for _ in range(20000)]
    for d in values:
        y, n = model.recip(d)
        assert n == d.bit_length() - 1
        m = (d << 17) >> n
        assert abs(y - 2**33 / m) <= 1.0
