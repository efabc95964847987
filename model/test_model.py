"""Tests of the reference model (model/vtx_model.py) and of the case generator.

Run: python3 -m pytest model/test_model.py
"""

import dataclasses
import filecmp
import math
import os
import random
import subprocess
import sys

import numpy as np
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import gen_cases as gc  # noqa: E402
import vtx_model as vm  # noqa: E402

REPO = os.path.dirname(HERE)
CASES_DIR = os.path.join(REPO, "tests", "cases")


# ---------------------------------------------------------------------------
# SEC-DED
# ---------------------------------------------------------------------------

def check_code(encode, decode, payloads):
    """Exhaustive single- and double-error check.  Returns a list of failures."""
    fails = []
    for d in payloads:
        c = encode(d)
        if decode(c) != (d, vm.CLEAN):
            fails.append((d, (), decode(c)))
        for i in range(64):
            got = decode(c ^ (1 << i))
            if got != (d, vm.CORRECTED):
                fails.append((d, (i,), got))
        for i in range(64):
            for j in range(i + 1, 64):
                got = decode(c ^ (1 << i) ^ (1 << j))
                if got[1] != vm.UNCORRECTABLE:
                    fails.append((d, (i, j), got))
    return fails


PAYLOADS = [0, 2**57 - 1, 0x0AAAAAAAAAAAAAA & (2**57 - 1), 0x1555555555555555 & (2**57 - 1),
            1, 1 << 56, vm.pack_header(12, 0x5A5), vm.pack_hit(-1234, 4321, -77777, 3)]
PAYLOADS += [random.Random(5).getrandbits(57) for _ in range(4)]


def test_secded_exhaustive():
    assert len(PAYLOADS) >= 8
    assert check_code(vm.secded_encode, vm.secded_decode, PAYLOADS) == []


def test_secded_positions_as_documented():
    positions = {0: 3, 1: 5, 2: 6, 3: 7, 4: 9, 56: 63}
    for i, pos in positions.items():
        c = vm.secded_encode(1 << i)
        assert (c >> pos) & 1
    for d in PAYLOADS:
        c = vm.secded_encode(d)
        assert bin(c).count("1") % 2 == 0                     # whole word even parity
        assert vm.hamming_syndrome(c) == 0
        assert (c & 1) == bin(c >> 1).count("1") % 2          # c[0] = XOR of c[63:1]


def _bad_encode(d):
    """Variant whose extra bit c[0] covers only the data bits."""
    c = vm.secded_encode(d) & ~1
    return c | (bin(c & sum(1 << j for j in vm.DATA_POSITIONS)).count("1") & 1)


def _bad_decode(c):
    s = vm.hamming_syndrome(c)
    P = (c & 1) ^ (bin(c & sum(1 << j for j in vm.DATA_POSITIONS)).count("1") & 1)
    if P:
        return vm.extract_payload(c ^ (1 << s)), vm.CORRECTED
    if s:
        return vm.extract_payload(c), vm.UNCORRECTABLE
    return vm.extract_payload(c), vm.CLEAN


def test_data_only_parity_variant_fails_the_exhaustive_check():
    fails = check_code(_bad_encode, _bad_decode, PAYLOADS[:2])
    miscorrected = {f[1] for f in fails if len(f[1]) == 2 and f[2][1] == vm.CORRECTED}
    assert (3, 4) in miscorrected          # data bit at 3 with the parity bit at 4
    # the real code flags that pair
    c = vm.secded_encode(PAYLOADS[0])
    assert vm.secded_decode(c ^ 0b11000)[1] == vm.UNCORRECTABLE


# ---------------------------------------------------------------------------
# recip
# ---------------------------------------------------------------------------
#
# Bound.  Let f = M16 / 2^15 in [1, 2), c = (129 + 2i) / 128 the middle of the
# table interval of f, A = y0 / 2^16 = floor(2^16 / c) / 2^16 and delta =
# f*A - 1; |f/c - 1| <= 1/129 and A > 1/c - 2^-16, so -1/129 - 2^-15 < delta
# < 1/129.  p = (1 + delta) 2^31 exactly, e17 = 2^16 (1 - delta) - e1 and
# y = A e17 - e2 with e1, e2 in [0, 1), so
#   y f / 2^16 = 1 - delta^2 - (A f e1 + f e2) / 2^16
# lies in (1 - (1/129 + 2^-15)^2 - 3.008 / 2^16, 1] = (1 - 1.065e-4, 1].
# M16 drops the bits M[14:0], so the true mantissa f' is in [f, f + 2^-15):
# relative error of y * 2^(n-47) against 1/X is in (-1.065e-4, +3.052e-5).
RECIP_LO = -((1 / 129 + 2**-15) ** 2) - 3.008 / 2**16
RECIP_HI = 2**-15


def _recip_rel_error(X):
    y, n = vm.recip(X)
    return y * 2.0 ** (n - 47) * X - 1


def test_recip_bound_exhaustive_over_mantissas():
    worst = [0.0, 0.0]
    for m16 in range(1 << 15, 1 << 16):
        for low in (0, (1 << 15) - 1):
            e = _recip_rel_error((m16 << 15) | low)
            worst = [min(worst[0], e), max(worst[1], e)]
    assert RECIP_LO < worst[0] and worst[1] < RECIP_HI, worst


def test_recip_random_inputs_and_formats():
    rng = random.Random(11)
    for _ in range(20000):
        X = rng.randint(1, 2**31 - 1) >> rng.randint(0, 30) or 1
        assert RECIP_LO < _recip_rel_error(X) < RECIP_HI
        y, n = vm.recip(X)
        assert 1 <= n <= 31 and 2**15 <= y < 2**16
    # product formula: a of format Fa times 1/X of format Fx, wanted in Fq
    for _ in range(2000):
        Fx, Fa, Fq = rng.randint(20, 34), rng.randint(16, 30), rng.randint(6, 30)
        X = rng.randint(2**20, 2**31 - 1)
        a = rng.randint(-(2**24), 2**24)
        y, n = vm.recip(X)
        got = vm.mul(a, y, Fa - Fq + 17 - n + 30 - Fx) / 2.0**Fq
        want = (a / 2.0**Fa) / (X / 2.0**Fx)
        if abs(want) < 2**30 / 2.0**Fq:
            assert abs(got - want) <= abs(want) * 1.1e-4 + 2.0**-Fq


def test_recip_of_zero_or_negative_is_recip_of_one():
    assert vm.recip(0) == vm.recip(1) == vm.recip(-7) == vm.recip(vm.INT32_MIN)
    assert vm.recip(1)[1] == 31


def test_mul_rounds_down_and_clamps():
    assert vm.mul(-3, 1, 1) == -2
    assert vm.mul(3, 1, 1) == 1
    assert vm.mul(3, 1, -2) == 12
    assert vm.mul(2**20, 2**20, 0) == vm.INT32_MAX
    assert vm.mul(-(2**20), 2**20, 0) == vm.INT32_MIN
    assert vm.add(vm.INT32_MAX, 1) == vm.INT32_MAX and vm.sub(vm.INT32_MIN, 1) == vm.INT32_MIN


# ---------------------------------------------------------------------------
# Output codes and packing
# ---------------------------------------------------------------------------

def test_variance_and_covariance_codes():
    assert vm.variance_code(-5) == 0
    assert vm.variance_code(511) == 511
    assert vm.variance_code(512) == (1 << 9) | 256
    assert vm.variance_code(2**31 - 1) == (22 << 9) | 511
    assert vm.covariance_code(0) == 0
    assert vm.covariance_code(255) == 255
    assert vm.covariance_code(-256) == (1 << 13) | (1 << 8) | 128
    assert vm.covariance_code(vm.INT32_MIN) == (1 << 13) | (23 << 8) | 255


def test_pack_unpack_roundtrip():
    f = vm.TrackFields(x=-(2**17), tx=2**17 - 1, z=-5, y=7, ty=-9, chi2=2**18 - 1,
                       c00x=0x3FFF, c01x=0x2001, c11x=3, c00y=4, c01y=5, c11y=6,
                       flags=5, nused=64, cand_id=0xFFF)
    words = vm.pack_track(f)
    assert [w & 7 for w in words] == [3, 3, 4, 4]
    assert all(w < 2**57 for w in words)
    assert vm.unpack_track(*words) == f
    assert (words[2] >> 55) == 0


# ---------------------------------------------------------------------------
# Independent floating-point Kalman fit
# ---------------------------------------------------------------------------

DEFAULT_REG = dict(noise=(0, 4096, 16384, 65535), var=9663, seed_c00=2621, seed_c11=1049,
                   zwin=(-4000, 4000), beam=(0, 0))


def float_fit(hits, reg=DEFAULT_REG):
    """Straight-line Kalman fit in double precision, from the register values.

    hits: (x, y, z, class) in mm.  Forward pass seeded at the first hit, backward
    pass with the covariance and chi-square reset at the last hit, then the
    line is moved to its closest approach to the beamline, within the z window.
    """
    Q = [q * 2.0**-34 for q in reg["noise"]]
    V = reg["var"] * 2.0**-26
    P0 = np.diag([reg["seed_c00"] * 2.0**-18, reg["seed_c11"] * 2.0**-20])
    bx, by = (b * 2.0**-8 for b in reg["beam"])
    zlo, zhi = (w * 2.0**-2 for w in reg["zwin"])

    def projection(coord):
        s = None
        for path in (hits, hits[::-1]):
            if s is not None:
                P, chi2 = P0.copy(), 0.0
            for h in path:
                m, z, q = h[coord], h[2], Q[h[3]]
                if s is None:
                    s, P, zs, chi2 = np.array([m, 0.0]), P0.copy(), z, 0.0
                F = np.array([[1.0, z - zs], [0.0, 1.0]])
                s = F @ s
                P = F @ P @ F.T + np.diag([0.0, q])
                zs = z
                S = P[0, 0] + V
                K = P[:, 0] / S
                r = m - s[0]
                s = s + K * r
                chi2 += r * r / S
                P = P - np.outer(K, P[0, :])
        return s, P, chi2, zs

    sx, Px, chi2x, z = projection(0)
    sy, Py, chi2y, _ = projection(1)
    dz = -((sx[0] - bx) * sx[1] + (sy[0] - by) * sy[1]) / (sx[1] ** 2 + sy[1] ** 2)
    zt = min(max(z + dz, zlo), zhi)
    F = np.array([[1.0, zt - z], [0.0, 1.0]])
    sx, sy, Px, Py = F @ sx, F @ sy, F @ Px @ F.T, F @ Py @ F.T
    return dict(x=sx[0], tx=sx[1], y=sy[0], ty=sy[1], z=zt, chi2=chi2x + chi2y,
                c00x=Px[0, 0], c01x=Px[0, 1], c11x=Px[1, 1],
                c00y=Py[0, 0], c01y=Py[0, 1], c11y=Py[1, 1])


def fields_of_beats(beats):
    """Decode the two output beats (independently of vm.unpack_track)."""
    words = []
    for data, _ in beats:
        for code in (data & (2**64 - 1), data >> 64):
            payload, status = vm.secded_decode(code)
            assert status == vm.CLEAN
            words.append(payload)

    def f(w, lo, width, signed=False):
        v = (words[w] >> lo) & ((1 << width) - 1)
        return v - (1 << width) if signed and v >> (width - 1) else v

    def var(c):
        return (c & 511) << (c >> 9)

    def cov(c):
        v = (c & 255) << ((c >> 8) & 31)
        return -v if c >> 13 else v

    return dict(
        x=f(0, 3, 18, True) / 2**8, tx=f(0, 21, 18, True) / 2**16, z=f(0, 39, 18, True) / 2**4,
        y=f(1, 3, 18, True) / 2**8, ty=f(1, 21, 18, True) / 2**16, chi2=f(1, 39, 18) / 2**4,
        c00x=var(f(2, 3, 14)) / 2**30, c01x=cov(f(2, 17, 14)) / 2**30,
        c11x=var(f(2, 31, 14)) / 2**34, flags=f(2, 45, 3), nused=f(2, 48, 7),
        c00y=var(f(3, 3, 14)) / 2**30, c01y=cov(f(3, 17, 14)) / 2**30,
        c11y=var(f(3, 31, 14)) / 2**34, cand_id=f(3, 45, 12),
        types=[w & 7 for w in words], last=[b[1] for b in beats])


# Tolerances, fixed point (output) against the float fit, for clean 12-hit
# tracks on 12.5 mm planes with the default configuration.
#
# Two effects.  (1) The outputs are truncated (>>> 12 and >>> 2 round toward
# minus infinity): at most 1 LSB low.  (2) The fit's own arithmetic: at the
# second hit of each pass c00p is about dz^2 * SEED_C11 = 0.16 mm^2, and
# c00 = c00p - K0 * c00p cancels to about V = 1.44e-4 mm^2; K0 carries the
# recip error (up to 1.07e-4, test above), so c00 (and c01, c11) after that hit
# can be too large by up to 1.07e-4 * 0.16 = 1.7e-5 mm^2, a tenth of V.
# The next few hits are then weighted wrongly: positions move by a fraction of
# the 12 um hit resolution, and chi-square is too low (recip errs low, so S is
# too large), never too high.  Over 2,000 such tracks the worst seen were x, y:
# 3.0 LSB; tx, ty: 1.6 LSB; chi2: -11.3 % (mean -2 %); c00, c11: 0.52 %;
# c01: 0.76 % of sqrt(c00 c11); z: |dz| * |slope| 0.020 mm.  The tolerances
# below leave about a third on top of those.
TOL_XY = 4 / 2**8
TOL_T = 2 / 2**16
TOL_CHI2_REL_LOW = 0.15
TOL_CHI2_HIGH = 2 / 2**4
TOL_CHI2_MEAN_REL = 0.04
TOL_VAR_REL = 0.01
TOL_COV = 0.015
TOL_Z_PERP = 0.03            # mm, on |dz| * |slope|, plus 2 LSB of z


def test_fit_matches_float_kalman_fit():
    rng = gc.Rng(2024)
    cfg = vm.DEFAULT_CONFIG
    chi2_rel = []
    for i in range(300):
        hits = gc.random_track(rng, 12, cfg)
        beats = vm.track_beats(vm.fit_track(gc.hit_words(hits), i, cfg))
        got = fields_of_beats(beats)
        want = float_fit([(h.x / 256, h.y / 256, h.z / 64, h.cls) for h in hits])
        slope = math.hypot(want["tx"], want["ty"])
        assert got["types"] == [3, 3, 4, 4] and got["last"] == [0, 1]
        assert got["nused"] == 12 and got["flags"] == 0 and got["cand_id"] == i
        for k in ("x", "y"):
            assert abs(got[k] - want[k]) <= TOL_XY, (i, k, got[k], want[k])
        for k in ("tx", "ty"):
            assert abs(got[k] - want[k]) <= TOL_T, (i, k, got[k], want[k])
        assert abs(got["z"] - want["z"]) <= 2 / 16 + TOL_Z_PERP / slope
        assert (want["chi2"] * (1 - TOL_CHI2_REL_LOW) - TOL_CHI2_HIGH
                <= got["chi2"] <= want["chi2"] + TOL_CHI2_HIGH), (i, got["chi2"], want["chi2"])
        chi2_rel.append(got["chi2"] / want["chi2"] - 1)
        for p in "xy":
            for k in ("c00", "c11"):
                assert abs(got[k + p] / want[k + p] - 1) <= TOL_VAR_REL
            scale = math.sqrt(want["c00" + p] * want["c11" + p])
            assert abs(got["c01" + p] - want["c01" + p]) <= TOL_COV * scale
    assert abs(sum(chi2_rel) / len(chi2_rel)) <= TOL_CHI2_MEAN_REL


def test_chi2_covers_backward_pass_only():
    """The reported chi-square is the backward pass's: not the forward one's sum."""
    rng = gc.Rng(77)
    hits = gc.random_track(rng, 12, vm.DEFAULT_CONFIG)
    res = vm.fit_track(gc.hit_words(hits), 0, vm.DEFAULT_CONFIG)
    # redo the forward pass alone
    cfg = vm.DEFAULT_CONFIG
    fx, fy = vm.Proj(), vm.Proj()
    for h in hits:
        pl = vm.pack_hit(h.x, h.y, h.z, h.cls)
        vm.apply_slot(fx, pl, vm.CLEAN, "x", cfg)
        vm.apply_slot(fy, pl, vm.CLEAN, "y", cfg)
    assert (res.px.chi2, res.py.chi2) != (fx.chi2, fy.chi2)
    want = float_fit([(h.x / 256, h.y / 256, h.z / 64, h.cls) for h in hits])
    got = fields_of_beats(vm.track_beats(res))
    assert abs(got["chi2"] - want["chi2"]) <= want["chi2"] * TOL_CHI2_REL_LOW + TOL_CHI2_HIGH


# ---------------------------------------------------------------------------
# Seeding, too-few-hits and clamping
# ---------------------------------------------------------------------------

def _double_error(word, rng):
    a, b = rng.sample(range(64), 2)
    return word ^ (1 << a) ^ (1 << b)


def test_uncorrectable_first_or_last_hit_equals_track_without_it():
    rng = gc.Rng(31)
    prng = random.Random(31)
    cfg = vm.DEFAULT_CONFIG
    for n in (4, 7, 12, 64):
        for _ in range(3):
            words = gc.hit_words(gc.random_track(rng, n, cfg))
            for bad, rest in ((0, words[1:]), (n - 1, words[:-1])):
                w = list(words)
                w[bad] = _double_error(w[bad], prng)
                a = vm.track_fields(vm.fit_track(w, 9, cfg))
                b = vm.track_fields(vm.fit_track(rest, 9, cfg))
                assert a.flags == b.flags | 2
                assert dataclasses.replace(a, flags=0) == dataclasses.replace(b, flags=0)
                assert a.nused == n - 1


def test_all_hits_bad_gives_fixed_too_few_result():
    rng = gc.Rng(32)
    prng = random.Random(32)
    cfg = vm.DEFAULT_CONFIG
    for n, bad in ((12, range(12)), (3, (0, 1)), (3, (0, 2)), (3, (1,)), (5, (0, 1, 3))):
        words = gc.hit_words(gc.random_track(rng, n, cfg))
        for k in bad:
            words[k] = _double_error(words[k], prng)
        f = vm.track_fields(vm.fit_track(words, 0x123, cfg))
        assert f == vm.TrackFields(0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                                   flags=6, nused=n - len(bad), cand_id=0x123)
    # type-5 hits are unusable as well (but not counted as errors)
    hits = gc.random_track(rng, 3, cfg)
    words = [vm.secded_encode(vm.pack_hit(h.x, h.y, h.z, h.cls, wtype=5)) for h in hits]
    res = vm.run_block(vm.candidate_beats(gc.header_word(3, 7), words), gc.DEFAULT_WRITES)
    assert res.counters.as_tuple() == (1, 1, 0, 0, 0, 0)
    assert fields_of_beats(res.fit_beats)["flags"] == 6


def test_four_hits_one_bad_is_fitted():
    rng = gc.Rng(33)
    words = gc.hit_words(gc.random_track(rng, 4, vm.DEFAULT_CONFIG))
    words[0] = _double_error(words[0], random.Random(1))
    f = vm.track_fields(vm.fit_track(words, 0, vm.DEFAULT_CONFIG))
    assert f.nused == 3 and f.flags & 0b110 == 0b010


def test_zero_slope_clamps():
    cfg = vm.DEFAULT_CONFIG
    hits = [vm.Hit(x=77, y=-33, z=-4000 + 800 * k, cls=k % 4) for k in range(12)]
    res = vm.fit_track(gc.hit_words(hits), 1, cfg)
    f = vm.track_fields(res)
    assert res.px.t == 0 and res.py.t == 0
    assert f.flags == 1 and f.tx == 0 and f.ty == 0
    assert f.x == 77 and f.y == -33
    assert f.z == hits[0].z >> 2                 # dz = 0: stays at the first hit


def test_closest_approach_outside_window_clamps():
    regs = vm.Registers()
    for a, d in gc.guarded_writes(ZWIN_LO=-400, ZWIN_HI=400):
        regs.write(a, d)
    cfg = regs.fit_config()
    rng = gc.Rng(34)
    for z0, zedge in ((-300.0, -100.0), (300.0, 100.0)):
        hits = gc.simulate_track(rng, 12, cfg, 0.1, -0.1, z0, 0.1, 0.05, 20)
        f = vm.track_fields(vm.fit_track(gc.hit_words(hits), 0, cfg))
        assert f.flags == 1 and f.z == int(zedge * 16)
    hits = gc.simulate_track(rng, 12, cfg, 0.1, -0.1, 50.0, 0.1, 0.05, 20)
    f = vm.track_fields(vm.fit_track(gc.hit_words(hits), 0, cfg))
    assert f.flags == 0 and abs(f.z / 16 - 50.0) < 0.5


def test_empty_window_gives_upper_bound_clamped():
    regs = vm.Registers()
    for a, d in gc.guarded_writes(ZWIN_LO=400, ZWIN_HI=-400):
        regs.write(a, d)
    cfg = regs.fit_config()
    rng = gc.Rng(35)
    for z0 in (-300.0, 0.0, 300.0):
        hits = gc.simulate_track(rng, 12, cfg, 0.1, -0.1, z0, 0.1, 0.05, 20)
        f = vm.track_fields(vm.fit_track(gc.hit_words(hits), 0, cfg))
        assert f.flags == 1 and f.z == -100 * 16
    hits = [vm.Hit(x=77, y=-33, z=-4000 + 800 * k, cls=k % 4) for k in range(12)]
    f = vm.track_fields(vm.fit_track(gc.hit_words(hits), 1, cfg))
    assert f.flags == 1 and f.z == -100 * 16


# ---------------------------------------------------------------------------
# Framing, dispatcher, counters
# ---------------------------------------------------------------------------

def _cand(rng, n, cid):
    return vm.candidate_beats(gc.header_word(n, cid),
                              gc.hit_words(gc.random_track(rng, n, vm.DEFAULT_CONFIG)))


def _ids(res):
    return [fields_of_beats(res.fit_beats[i:i + 2])["cand_id"]
            for i in range(0, len(res.fit_beats), 2)]


def test_framing_rules():
    rng = gc.Rng(40)
    a, b, c = _cand(rng, 12, 1), _cand(rng, 5, 2), _cand(rng, 3, 3)
    run = lambda beats: vm.run_block(beats, gc.DEFAULT_WRITES)

    r = run(a + b + c)
    assert _ids(r) == [1, 2, 3] and r.counters.as_tuple() == (3, 3, 0, 0, 0, 0)
    # header with cand_last high: discarded, its hits dropped uncounted
    bad = [(a[0][0], 1)] + a[1:]
    r = run(bad + b)
    assert _ids(r) == [2] and r.counters.as_tuple() == (1, 1, 0, 0, 1, 0)
    # cand_last one beat early, on a beat whose word 0 is a header: not a header
    early = list(a)
    early[2] = vm.beat(gc.header_word(3, 0x55), early[2][0] >> 64, last=1)
    r = run(early + b)
    assert _ids(r) == [2] and r.counters.as_tuple() == (1, 1, 0, 0, 1, 0)
    # cand_last missing: the next header (in drop) starts a candidate
    r = run(a[:-1] + [(a[-1][0], 0)] + b)
    assert _ids(r) == [2] and r.counters.as_tuple() == (1, 1, 0, 0, 1, 0)
    # a hit beat where a header is expected: counted once, following hit beats not
    r = run(a + b[1:] + c)
    assert _ids(r) == [1, 3] and r.counters.as_tuple() == (2, 2, 0, 0, 1, 0)
    # after reset the input drops: leading hit beats are not counted
    r = run(b[1:] + a)
    assert r.counters.as_tuple() == (1, 1, 0, 0, 0, 0)
    # double error in a header: in expect header counted, in drop not counted
    h2 = (b[0][0] ^ 0b110, 0)
    r = run(a + [h2] + b[1:] + c)
    assert _ids(r) == [1, 3] and r.counters.as_tuple() == (2, 2, 0, 1, 1, 0)
    r = run([h2] + b[1:] + c)
    assert r.counters.as_tuple() == (1, 1, 0, 0, 0, 0)
    # single error in a header: corrected and counted
    h1 = (b[0][0] ^ (1 << 20), 0)
    r = run(a + [h1] + b[1:] + [(c[0][0] ^ 1, 0)] + c[1:])
    assert _ids(r) == [1, 2, 3] and r.counters.as_tuple() == (3, 3, 2, 0, 0, 0)
    # nhits out of range
    for n in (0, 2, 65, 127):
        hdr = (gc.header_word(n, 9), 0)
        r = run(a + [hdr] + b[1:] + c)
        assert _ids(r) == [1, 3] and r.counters.discarded == 1


def test_hit_word_errors_count_four_times():
    rng = gc.Rng(41)
    words = gc.hit_words(gc.random_track(rng, 12, vm.DEFAULT_CONFIG))
    words[3] ^= 1 << 17
    words[6] ^= (1 << 2) | (1 << 40)
    r = vm.run_block(vm.candidate_beats(gc.header_word(12, 4), words), gc.DEFAULT_WRITES)
    assert r.counters.as_tuple() == (1, 1, 4, 4, 0, 0)
    assert fields_of_beats(r.fit_beats)["flags"] & 2


def test_dispatcher_discards_header_upset_in_queue():
    rng = gc.Rng(42)
    a, b, c = _cand(rng, 12, 1), _cand(rng, 5, 2), _cand(rng, 3, 3)
    head_b = 2 * len(a)                 # queue word index of b's header
    r = vm.run_block(a + b + c, gc.DEFAULT_WRITES, queue_upsets={head_b: 0b11 << 30})
    assert _ids(r) == [1, 3]
    assert r.counters.as_tuple() == (3, 2, 0, 0, 1, 0)   # this decode is not counted
    r = vm.run_block(a + b + c, gc.DEFAULT_WRITES, queue_upsets={head_b: 1 << 30})
    assert _ids(r) == [1, 2, 3] and r.counters.as_tuple() == (3, 3, 0, 0, 0, 0)


def test_errors_case_counters_by_hand():
    """Counted from the list in gen_cases.case_errors with the Framing rules."""
    beats, writes, _ = gc.case_errors()
    r = vm.run_block(beats, writes)
    # 3 hit words with one error (x 4 reads), 3 headers with one error in
    # expect header, 1 header with one error in drop
    corrected = 3 * 4 + 3 + 1
    # 3 hit words with two errors (x 4 reads), 1 header with two errors in
    # expect header (the one in drop is not counted)
    uncorrectable = 3 * 4 + 1
    # header with two errors; nhits 2, 65, 0; cand_last early (twice); cand_last
    # missing; hit beat as header; header beat with cand_last
    discarded = 1 + 3 + 2 + 1 + 1 + 1
    assert r.counters.as_tuple() == (25, 25, corrected, uncorrectable, discarded, 0)


# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

def test_register_reset_values_and_guarded_writes():
    regs = vm.Registers()
    A = vm.ADDR
    assert regs.read(A["CTRL"]) == 0xF and regs.read(A["STATUS"]) == 1
    assert regs.read(A["ZWIN_LO"]) == 0xF060 and regs.read(A["ZWIN_HI"]) == 4000
    assert [regs.read(A["NOISE%d" % i]) for i in range(4)] == [0, 4096, 16384, 65535]
    assert regs.read(0x0008) == 0 and regs.read(0x0100) == 0
    assert regs.fit_config() == vm.DEFAULT_CONFIG
    assert vm.DEFAULT_CONFIG.ZLO == -4000 * 16 and vm.DEFAULT_CONFIG.SC11 == 1049 << 14
    # guarded write while CTRL != 0: ignored, STATUS bit 1 set (sticky)
    regs.write(A["VAR_X"], 1)
    assert regs.read(A["VAR_X"]) == 9663 and regs.read(A["STATUS"]) == 3
    regs.write(A["CTRL"], 0)
    regs.idle = False                   # a lane still holds a track
    regs.write(A["VAR_X"], 1)
    assert regs.read(A["VAR_X"]) == 9663
    regs.idle = True
    regs.write(A["VAR_X"], 0x12345)
    assert regs.read(A["VAR_X"]) == 0x2345 and regs.read(A["STATUS"]) == 3
    regs.write(A["STATUS"], 2)          # write 1 to clear
    assert regs.read(A["STATUS"]) == 1
    regs.write(A["CNT_TRACKS_IN"], 5)   # read-only: ignored
    regs.write(0x0200, 5)               # unlisted: ignored
    assert regs.read(A["CNT_TRACKS_IN"]) == 0 and regs.read(A["STATUS"]) == 1
    regs.write(A["CTRL"], 0xFFFF_FFFF)
    assert regs.read(A["CTRL"]) == 0xF


def test_config_voter():
    regs = vm.Registers()
    regs.tick()
    assert regs.cnt.voter == 0
    regs.upset(vm.ADDR["NOISE2"], 1, 3)
    regs.upset(vm.ADDR["VAR_Y"], 2, 0)
    assert regs.read(vm.ADDR["NOISE2"]) == 16384
    regs.tick()
    assert regs.cnt.voter == 1          # one cycle, however many bits disagree
    regs.tick()
    assert regs.cnt.voter == 1 and regs.copies[vm.ADDR["NOISE2"]] == [16384] * 3


def test_ctrl_zero_keeps_candidates_in_queue():
    rng = gc.Rng(43)
    r = vm.run_block(_cand(rng, 12, 1), [(vm.ADDR["CTRL"], 0)])
    assert r.fit_beats == [] and len(r.queued) == 1
    assert r.counters.as_tuple() == (1, 0, 0, 0, 0, 0)


# ---------------------------------------------------------------------------
# The generator and its files
# ---------------------------------------------------------------------------

def test_generator_regenerates_committed_files(tmp_path):
    out = subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--out",
                          str(tmp_path)], capture_output=True, text=True, check=True)
    lines = out.stdout.splitlines()
    assert [ln.split(":")[0] for ln in lines] == list(gc.CASES)
    names = sorted(os.listdir(tmp_path))
    assert names == sorted("%s.%s.hex" % (c, s) for c in gc.CASES
                           for s in ("cand", "fit", "cfg", "cnt"))
    match, mismatch, errors = filecmp.cmpfiles(CASES_DIR, tmp_path, names, shallow=False)
    assert mismatch == [] and errors == [], (mismatch, errors)


def test_generator_help_names_its_files():
    out = subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--help"],
                         capture_output=True, text=True, check=True).stdout
    assert "tests/cases/" in " ".join(out.split())
    assert gc.__doc__.splitlines()[0].startswith("Writes tests/cases/")


def _read(path):
    with open(path) as f:
        return f.read().split("\n")


@pytest.mark.parametrize("case", gc.CASES)
def test_case_file_formats(case):
    p = lambda s: os.path.join(CASES_DIR, "%s.%s.hex" % (case, s))
    for s in ("cand", "fit"):
        lines = _read(p(s))
        assert lines[-1] == "" and all(len(ln) == 33 for ln in lines[:-1])
        assert int(lines[0], 16) == len(lines) - 2
        assert all(int(ln, 16) >> 129 == 0 for ln in lines[1:-1])
    cfg = _read(p("cfg"))
    assert all(len(ln) == 12 for ln in cfg[:-1]) and int(cfg[0], 16) == len(cfg) - 2 >= 1
    writes = [(int(ln[:4], 16), int(ln[4:], 16)) for ln in cfg[1:-1]]
    assert writes[-1] == (vm.ADDR["CTRL"], 0xF)
    regs = vm.Registers()
    for a, d in writes:
        regs.write(a, d)
    assert not regs.write_rejected        # guarded writes only while CTRL is 0
    cnt = _read(p("cnt"))
    assert len(cnt) == 7 and cnt[-1] == "" and all(len(ln) == 8 for ln in cnt[:-1])
    # the files agree with the model
    cand = [int(ln, 16) for ln in _read(p("cand"))[1:-1]]
    res = vm.run_block([(v & (2**128 - 1), v >> 128) for v in cand], writes)
    fit = [int(ln, 16) for ln in _read(p("fit"))[1:-1]]
    assert fit == [(last << 128) | data for data, last in res.fit_beats]
    assert [int(ln, 16) for ln in cnt[:-1]] == list(res.counters.as_tuple())


def test_framing_case_hits_look_like_headers():
    lines = _read(os.path.join(CASES_DIR, "framing.cand.hex"))[1:-1]
    beats = [(int(ln, 16) & (2**128 - 1), int(ln, 16) >> 128) for ln in lines]
    fr = vm.InputFraming(vm.Counters())
    hit_beats = 0
    for b in beats:
        if fr.state == vm.HIT_BEATS:
            hit_beats += 1
            for w in vm.beat_words(b):
                payload, status = vm.secded_decode(w)
                if payload & 7 == 0:
                    continue                      # padding of an odd candidate
                assert status == vm.CLEAN and payload & 7 == vm.TYPE_HIT
                n, _ = vm.decode_header((payload & ~7) | 1)
                assert 3 <= n <= 64 and payload >> 22 == 0
        fr.push(b)
    assert hit_beats > 0 and len(fr.committed) == 16
