"""Bit-exact reference model of Silkmoth-HPM, written from doc/plan.rst."""

from dataclasses import dataclass, field
from math import isqrt

from levels import PROB_LEVELS, boundaries

GRID_X = 64
GRID_Y = 32
FOOT = 4
STEPS_X = GRID_X - FOOT + 1
STEPS_Y = GRID_Y - FOOT + 1
NODATA_WORD = 0x80000000

RECIP_SEED = [int((2**16 / (1 + (2 * i + 1) / 128)) + 0.5) for i in range(64)]


@dataclass
class Settings:
    origin_x: int = 0
    origin_y: int = 0
    cell_size: int = 0x80
    ref_z: int = 0
    var_floor: int = 0x68E
    weight_shift: int = 10
    rock_height: int = 0x4D
    slope_limit: int = 0x17


@dataclass
class Point:
    x: int
    y: int
    z: int
    range: int
    v: int
    var_range: int
    var_point: int
    first: bool = False
    last: bool = False


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def shift(value, count):
    """Left shift for a positive count, arithmetic right shift otherwise."""
    return value << count if count >= 0 else value >> -count


def recip(d):
    assert 1 <= d < 2**31
    n = d.bit_length() - 1
    m = (d << 17) >> n
    i = (m >> 11) & 63
    y = RECIP_SEED[i]
    for _ in range(2):
        y = (y * (2**17 - ((m * y) >> 17))) >> 16
    return min(y, 2**16), n


# Point word

def pack_point(p):
    word = p.x & 0xFFFF
    word |= (p.y & 0xFFFF) << 16
    word |= (p.z & 0xFFFF) << 32
    word |= (p.range & 0xFFFF) << 48
    word |= (p.v & 0xFFFF) << 64
    word |= (p.var_range & 0xFFFFFF) << 80
    word |= (p.var_point & 0xFFFFFF) << 104
    return word


def unpack_point(word, first=False, last=False):
    return Point(
        x=signed(word, 16),
        y=signed(word >> 16, 16),
        z=signed(word >> 32, 16),
        range=(word >> 48) & 0xFFFF,
        v=signed(word >> 64, 16),
        var_range=(word >> 80) & 0xFFFFFF,
        var_point=(word >> 104) & 0xFFFFFF,
        first=first,
        last=last,
    )


# Propagate and bin

def propagate(p, s):
    vsq = (p.v * p.v) >> 14
    t1 = (p.var_range * vsq) >> 16
    t2a = (p.range * p.range * p.var_point) >> 30
    t2 = (t2a * (2**16 - vsq)) >> 16
    var = max(t1 + t2, s.var_floor, 1)
    y, n = recip(var)
    w = min(shift(y << s.weight_shift, -n), 65535)
    dz = p.z - s.ref_z
    wz = w * dz
    povf = wz < -2**31 or wz >= 2**31
    return w, wz, povf


def cell_inverse(s):
    return 2**24 // max(s.cell_size, 16)


def bin_point(p, s, inv):
    dx = p.x - s.origin_x
    dy = p.y - s.origin_y
    if dx < 0 or dy < 0:
        return None
    ix = (dx * inv) >> 24
    iy = (dy * inv) >> 24
    if ix >= GRID_X or iy >= GRID_Y:
        return None
    return ix, iy


def bank_address(ix, iy):
    return ((iy & 1) << 1) | (ix & 1), ((iy >> 1) << 5) | (ix >> 1)


# Grid

@dataclass
class Grid:
    weight: list = field(default_factory=lambda: [[0] * GRID_Y for _ in range(GRID_X)])
    height: list = field(default_factory=lambda: [[0] * GRID_Y for _ in range(GRID_X)])


def scatter(grid, ix, iy, w, wz, povf):
    old_w = grid.weight[ix][iy]
    old_h = grid.height[ix][iy]
    wsum = (old_w & 0x7FFFFFFF) + w
    carry = wsum >> 31
    hsum = signed(old_h, 32) + signed(wz, 32)
    hovf = hsum < -2**31 or hsum >= 2**31
    flag = (old_w >> 31) | carry | int(hovf) | int(povf)
    grid.weight[ix][iy] = (flag << 31) | (wsum & 0x7FFFFFFF)
    grid.height[ix][iy] = hsum & 0xFFFFFFFF


def normalize_cell(weight, height, s):
    flag = weight >> 31
    wsum = weight & 0x7FFFFFFF
    if flag or wsum == 0:
        return NODATA_WORD, 0
    y, n = recip(wsum)
    var = shift(y << s.weight_shift, -n)
    mean = (signed(height, 32) * y) >> (16 + n)
    if var >= 2**20:
        return NODATA_WORD, 0
    mean = max(-32768, min(32767, mean))
    return var, mean & 0xFFFFFFFF


def normalize(grid, s):
    for ix in range(GRID_X):
        for iy in range(GRID_Y):
            grid.weight[ix][iy], grid.height[ix][iy] = normalize_cell(
                grid.weight[ix][iy], grid.height[ix][iy], s)


# Evaluate

def level(d, v, k, z, levels):
    e = 0
    while (v >> e) >= 2**16:
        e += 2
    vn = v >> e
    dn = min((16 * abs(d)) >> (e // 2), 1023)
    p = dn * dn
    count = 0
    for j in range(1, levels):
        if z[j] > 0:
            passed = d >= 0 and 32 * p >= k[j] * vn
        elif z[j] == 0:
            passed = d >= 0
        else:
            passed = d >= 0 or 32 * p <= k[j] * vn
        count += int(passed)
    return count


def slope_terms(hu, hv, tuu, tvv, tuv):
    if hu == 0 and hv == 0:
        return 0, max(tuu, tvv)
    top = max(abs(hu), abs(hv)).bit_length() - 1
    lshift = 11 - top
    a = shift(abs(hu), lshift)
    b = shift(abs(hv), lshift)
    g_squared = a * a + b * b
    g = shift(isqrt(g_squared), -lshift)
    aa = (a * a) >> 8
    bb = (b * b) >> 8
    ab = (a * b) >> 8
    same = (hu >= 0) == (hv >= 0) or hu == 0 or hv == 0
    sg = 1 if same else -1
    q = aa * tuu + bb * tvv + 2 * sg * ab * tuv
    assert q >= 0
    yg, ng = recip(g_squared >> 8)
    vg = ((q >> 12) * yg) >> (4 + ng)
    return g, vg


def footprint(grid, px, py, s, levels=PROB_LEVELS):
    k, z = boundaries(levels)
    means = {}
    variances = {}
    nodata = False
    for i in range(FOOT):
        for j in range(FOOT):
            weight = grid.weight[px + i][py + j]
            if weight >> 31:
                nodata = True
            means[i, j] = signed(grid.height[px + i][py + j], 16)
            variances[i, j] = weight & 0xFFFFF
    top = levels - 1
    word = px | (py << 8)
    if nodata:
        return word | (top << 16) | (top << 20) | (1 << 24)
    h0 = hu = hv = 0
    t0 = tu = tv = tuu = tvv = tuv = 0
    for (i, j), h in means.items():
        u, v = 2 * i - 3, 2 * j - 3
        sv = variances[i, j]
        h0 += h
        hu += u * h
        hv += v * h
        t0 += sv
        tu += u * sv
        tv += v * sv
        tuu += u * u * sv
        tvv += v * v * sv
        tuv += u * v * sv
    rock = 0
    for (i, j), h in means.items():
        u, v = 2 * i - 3, 2 * j - 3
        d = 80 * h - 5 * h0 - u * hu - v * hv - 80 * s.rock_height
        var = (80 * (70 - 2 * u * u - 2 * v * v) * variances[i, j] + 25 * t0
               + u * u * tuu + v * v * tvv + 10 * u * tu + 10 * v * tv + 2 * u * v * tuv)
        assert var >= 0
        rock = max(rock, level(d, var, k, z, levels))
    g, vg = slope_terms(hu, hv, tuu, tvv, tuv)
    slope = level(g - 40 * s.slope_limit, vg, k, z, levels)
    return word | (rock << 16) | (slope << 20)


def serpentine():
    for py in range(STEPS_Y):
        columns = range(STEPS_X) if py % 2 == 0 else range(STEPS_X - 1, -1, -1)
        for px in columns:
            yield px, py


def evaluate(grid, s, levels=PROB_LEVELS):
    return [footprint(grid, px, py, s, levels) for px, py in serpentine()]


# Whole frame

@dataclass
class FrameResult:
    words: list
    dropped: int
    grid: Grid


def run_frame(points, s, levels=PROB_LEVELS):
    """Map words of one complete frame; points run from pt_first to pt_last."""
    grid = Grid()
    inv = cell_inverse(s)
    dropped = 0
    for p in points:
        w, wz, povf = propagate(p, s)
        cell = bin_point(p, s, inv)
        if cell is None:
            dropped += 1
            continue
        scatter(grid, cell[0], cell[1], w, wz, povf)
    normalize(grid, s)
    return FrameResult(evaluate(grid, s, levels), dropped, grid)
