"""Writes tests/cases/NAME.cand.hex, .fit.hex, .cfg.hex and .cnt.hex for NAME in workload, mixed, backpressure, errors, slopes, seeds, config, empty_window, retry, framing, framing_after, refine, queue_banks, queue_reset.

Deterministic: every case draws from its own fixed seed, using only
random.Random.random(), whose sequence Python keeps across versions.  Running
`python3 model/gen_cases.py` regenerates all files identically.  The expected
outputs and counters come from model/vtx_model.py.

Geometry: 65 detector planes at z = -200 + 12.5 i mm (i = 0 .. 64); a track
of H hits crosses H consecutive planes, since H goes up to 64.
"""

import argparse
import dataclasses
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vtx_model as vm  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUT = os.path.join(REPO, "tests", "cases")

CASES = ("workload", "mixed", "backpressure", "errors", "slopes", "seeds", "config",
         "empty_window", "retry", "framing", "framing_after", "refine", "queue_banks",
         "queue_reset")

PLANE_COUNT = 65
PLANE_Z0_MM = -200.0
PLANE_PITCH_MM = 12.5
SIGMA_MM = 0.012
X_LIMIT_MM = 120.0          # acceptance: hit x, y within +-120 mm (16-bit field: +-128 mm)


class Rng:
    """Draws built on random.Random.random() only (stable across Python versions)."""

    def __init__(self, seed):
        self._r = random.Random(seed)

    def random(self):
        return self._r.random()

    def uniform(self, a, b):
        return a + (b - a) * self._r.random()

    def randint(self, a, b):
        return min(b, a + int(self._r.random() * (b - a + 1)))

    def choice(self, seq):
        return seq[self.randint(0, len(seq) - 1)]

    def sample(self, seq, k):
        pool = list(seq)
        out = []
        for _ in range(k):
            out.append(pool.pop(self.randint(0, len(pool) - 1)))
        return out

    def gauss(self, mu, sigma):
        u1 = 1.0 - self._r.random()
        u2 = self._r.random()
        return mu + sigma * math.sqrt(-2.0 * math.log(u1)) * math.cos(2.0 * math.pi * u2)


# ---------------------------------------------------------------------------
# Tracks and hits
# ---------------------------------------------------------------------------

def plane_z(i):
    return PLANE_Z0_MM + PLANE_PITCH_MM * i


def q_xy(v_mm):
    return int(round(v_mm * 256))


def q_z(v_mm):
    return int(round(v_mm * 64))


def kink_sigma(cfg, cls):
    """Scattering angle sigma of a material class, the same as the fit assumes."""
    return math.sqrt(cfg.Q[cls] / 2.0**34)


def simulate_track(rng, nhits, cfg, x0, y0, z0, tx, ty, first_plane,
                   noise=SIGMA_MM, scatter=True):
    """Hits (vm.Hit) of a straight line with kinks, or None if it leaves the acceptance."""
    hits = []
    x, y, z = x0, y0, z0
    for i in range(first_plane, first_plane + nhits):
        zp = plane_z(i)
        x += tx * (zp - z)
        y += ty * (zp - z)
        z = zp
        if abs(x) > X_LIMIT_MM or abs(y) > X_LIMIT_MM:
            return None
        cls = rng.randint(0, 3)
        hits.append(vm.Hit(x=q_xy(x + rng.gauss(0, noise) if noise else x),
                           y=q_xy(y + rng.gauss(0, noise) if noise else y),
                           z=q_z(zp), cls=cls))
        if scatter:
            tx += rng.gauss(0, kink_sigma(cfg, cls))
            ty += rng.gauss(0, kink_sigma(cfg, cls))
    return hits


def random_track(rng, nhits, cfg, beam=(0.0, 0.0), slope=0.3, z0=None):
    """A track from near the beamline (+-0.5 mm), z of origin within +-100 mm."""
    while True:
        x0 = beam[0] + rng.uniform(-0.5, 0.5)
        y0 = beam[1] + rng.uniform(-0.5, 0.5)
        zo = rng.uniform(-100.0, 100.0) if z0 is None else z0
        tx = rng.uniform(-slope, slope)
        ty = rng.uniform(-slope, slope)
        first = rng.randint(0, PLANE_COUNT - nhits)
        hits = simulate_track(rng, nhits, cfg, x0, y0, zo, tx, ty, first)
        if hits is not None:
            return hits


def hit_words(hits):
    return [vm.secded_encode(vm.pack_hit(h.x, h.y, h.z, h.cls)) for h in hits]


def header_word(nhits, cand_id):
    return vm.secded_encode(vm.pack_header(nhits, cand_id))


def flip(word, *positions):
    for p in positions:
        word ^= 1 << p
    return word


class Ids:
    def __init__(self, start):
        self.next = start

    def __call__(self):
        v = self.next & 0xFFF
        self.next += 1
        return v


def clean_candidate(rng, ids, nhits, cfg, **kw):
    hits = random_track(rng, nhits, cfg, **kw)
    return vm.candidate_beats(header_word(nhits, ids()), hit_words(hits))


def recip_inputs(hits, cfg):
    """Every value that the model's fit of hits passes to recip, in order."""
    seen = []
    original = vm.recip

    def traced(value):
        seen.append(value)
        return original(value)

    vm.recip = traced
    try:
        vm.fit_track(hit_words(hits), 0, cfg)
    finally:
        vm.recip = original
    return seen


def unclamped_z(hits, cfg):
    """z of closest approach (F6) before the z window, or None when s2 is not positive."""
    wide = dataclasses.replace(cfg, ZLO=-(1 << 19), ZHI=(1 << 19) - 1)
    res = vm.fit_track(hit_words(hits), 0, wide)
    return None if res.clamped else res.px.z


# ---------------------------------------------------------------------------
# Register write sequences
# ---------------------------------------------------------------------------

def guarded_writes(**settings):
    """CTRL = 0, the settings, CTRL = 0xF."""
    writes = [(vm.ADDR["CTRL"], 0)]
    for name, value in settings.items():
        writes.append((vm.ADDR[name], value & 0xFFFF))
    writes.append((vm.ADDR["CTRL"], 0xF))
    return writes


DEFAULT_WRITES = [(vm.ADDR["CTRL"], 0xF)]


def config_of(writes):
    regs = vm.Registers()
    for a, d in writes:
        regs.write(a, d)
    assert not regs.write_rejected
    return regs.fit_config()


# ---------------------------------------------------------------------------
# Cases: each returns (beats, register writes, number of candidates sent)
# ---------------------------------------------------------------------------

def case_clean(seed, count, nhits_of, first_id):
    rng = Rng(seed)
    ids = Ids(first_id)
    cfg = vm.DEFAULT_CONFIG
    beats = []
    for i in range(count):
        beats += clean_candidate(rng, ids, nhits_of(rng, i), cfg)
    return beats, DEFAULT_WRITES, count


def case_workload():
    return case_clean(1001, 128, lambda rng, i: 12, 0)


def case_backpressure():
    return case_clean(1003, 96, lambda rng, i: 12, 0x400)


MIXED_BETWEEN = {5: 4, 9: 12, 14: 33, 18: 5, 23: 47, 27: 17, 31: 63, 36: 24}


def case_mixed():
    return case_clean(1002, 40, lambda rng, i: MIXED_BETWEEN.get(i, 3 if i % 2 == 0 else 64),
                      0x200)


def case_errors():
    rng = Rng(1004)
    ids = Ids(0x600)
    cfg = vm.DEFAULT_CONFIG
    beats = []
    sent = 0

    def good(n=12):
        nonlocal beats, sent
        beats += clean_candidate(rng, ids, n, cfg)
        sent += 1

    def track(n=12):
        return hit_words(random_track(rng, n, cfg))

    def inner(n, k):
        # k distinct hit indices away from the two ends: an unusable hit next to
        # an end would leave 25 mm between the first (last) two usable hits.
        return sorted(rng.sample(range(2, n - 2), k))

    def add(cand_beats):
        nonlocal beats, sent
        beats += cand_beats
        sent += 1

    good()
    # single-bit errors in hit words (c[0], a parity bit, data bits): corrected, +4 each
    w = track()
    for k, pos in zip((0, 5, 11), (0, 16, rng.randint(33, 63))):
        w[k] = flip(w[k], pos)
    add(vm.candidate_beats(header_word(12, ids()), w))
    good()
    # single-bit errors in header words: corrected, +1 each
    for pos in (0, 8, 3 + 7):
        add(vm.candidate_beats(flip(header_word(12, ids()), pos), track()))
        good()
    # double-bit errors in hit words: uncorrectable, +4 each, hit-error flag
    w = track()
    for k in inner(12, 2):
        w[k] = flip(w[k], *rng.sample(range(64), 2))
    add(vm.candidate_beats(header_word(12, ids()), w))
    w = track(13)
    w[6] = flip(w[6], 3, 4)          # data bit at 3 with the parity bit at 4
    add(vm.candidate_beats(header_word(13, ids()), w))
    good()
    # double-bit error in a header word (in expect header): +1 uncorrectable, discarded
    add(vm.candidate_beats(flip(header_word(12, ids()), 5, 40), track()))
    good()
    # nhits 2, 65 and 0
    for n, nh in ((2, 2), (65, 65), (0, 2)):
        hw = hit_words(random_track(rng, nh, cfg)) if nh <= 64 else track(64) + track(1)
        b = vm.candidate_beats(header_word(n, ids()), hw)
        add(b)
        good()
    # cand_last one beat early (beat 5 of 6), the last beat then without it
    b = vm.candidate_beats(header_word(12, ids()), track())
    b[5] = (b[5][0], 1)
    b[6] = (b[6][0], 0)
    add(b)
    good()
    # cand_last early on a beat whose word 0 is a valid header: not taken as a header
    w = track()
    w[4] = header_word(12, 0x7FF)
    b = vm.candidate_beats(header_word(12, ids()), w)
    b[3] = (b[3][0], 1)
    add(b)
    good()
    # cand_last missing on the last beat
    b = vm.candidate_beats(header_word(12, ids()), track())
    b[-1] = (b[-1][0], 0)
    add(b)
    # ... and the next header comes in drop with a single-bit error: corrected, +1
    add(vm.candidate_beats(flip(header_word(12, ids()), 30), track()))
    # a hit-type beat where a header is expected
    w = track(2)
    beats.append(vm.beat(w[0], w[1], last=1))
    # ... then in drop a header with a double-bit error: dropped, not counted
    add(vm.candidate_beats(flip(header_word(12, ids()), 1, 2), track()))
    good()
    # a header beat with cand_last high, followed by its hit beats
    b = vm.candidate_beats(header_word(12, ids()), track())
    b[0] = (b[0][0], 1)
    add(b)
    good()
    # hit words of type 5: unusable, hit-error flag, not counted
    hits = random_track(rng, 12, cfg)
    w = hit_words(hits)
    for k in inner(12, 2):
        h = hits[k]
        w[k] = vm.secded_encode(vm.pack_hit(h.x, h.y, h.z, h.cls, wtype=5))
    add(vm.candidate_beats(header_word(12, ids()), w))
    good(7)
    # an odd-length candidate with a single-bit error in the padding word: not read
    b = vm.candidate_beats(header_word(7, ids()), track(7))
    d, last = b[-1]
    b[-1] = (d ^ (1 << (64 + 9)), last)
    add(b)
    good()
    return beats, DEFAULT_WRITES, sent


# both window edges have bit 6 set and bits 5:0 clear in F6, so a z of closest
# approach within 1 mm of an edge differs from the edge in bit 6 or in bit 6 alone
SLOPES_WRITES = guarded_writes(BEAM_X=0x0100, BEAM_Y=-0x00C0, ZWIN_LO=-596, ZWIN_HI=804)


def case_slopes():
    rng = Rng(1005)
    ids = Ids(0x800)
    cfg = config_of(SLOPES_WRITES)
    bx, by = 1.0, -0.75
    beats = []
    sent = 0

    def add(hits):
        nonlocal beats, sent
        beats += vm.candidate_beats(header_word(len(hits), ids()), hit_words(hits))
        sent += 1

    def line(x0, y0, z0, tx, ty, first, n=12, noise=0.0, scatter=False):
        return simulate_track(rng, n, cfg, x0, y0, z0, tx, ty, first, noise=noise,
                              scatter=scatter)

    add(random_track(rng, 12, cfg, beam=(bx, by)))
    # zero slope in both projections (noiseless: fitted slopes exactly 0 -> s2 = 0)
    add(line(bx + 0.2, by - 0.1, 0.0, 0.0, 0.0, 10))
    add(line(bx - 0.3, by + 0.4, 0.0, 0.0, 0.0, 40, n=7))
    # zero slope in x only
    add(line(bx, by, 20.0, 0.0, 0.05, 20))
    add(random_track(rng, 12, cfg, beam=(bx, by)))
    # tiny slopes, a few LSB of 2^-16 (and around 2^-14, where s2 leaves 0)
    for kx, ky in ((1, 0), (2, 3), (-5, 4), (8, -8), (16, 0), (17, 17), (-24, 30)):
        add(line(bx + 0.1, by - 0.2, -50.0, kx / 65536.0, ky / 65536.0, 0, n=16))
    add(random_track(rng, 12, cfg, beam=(bx, by)))
    # closest approach beyond the z window (-149 .. +201 mm) on each side
    add(random_track(rng, 12, cfg, beam=(bx, by), slope=0.15, z0=-320.0))
    add(line(bx + 0.3, by + 0.2, -400.0, 0.12, -0.08, 5, noise=SIGMA_MM, scatter=True))
    add(line(bx - 0.2, by + 0.1, 350.0, -0.1, 0.2, 46, noise=SIGMA_MM, scatter=True))
    add(line(bx, by, 420.0, 0.05, 0.05, 2, noise=SIGMA_MM, scatter=True))
    add(random_track(rng, 12, cfg, beam=(bx, by)))

    # closest approach within 1 mm of each window edge, on both sides of it
    bands = ((cfg.ZLO - 64, cfg.ZLO - 1), (cfg.ZLO, cfg.ZLO + 63),
             (cfg.ZHI - 64, cfg.ZHI), (cfg.ZHI + 1, cfg.ZHI + 63))
    for low, high in bands:
        found = 0
        for _ in range(2000):
            hits = random_track(rng, 12, cfg, beam=(bx, by), z0=rng.uniform(low - 128, high + 128) / 64.0)
            z = unclamped_z(hits, cfg)
            if z is not None and low <= z <= high:
                add(hits)
                found += 1
                if found == 2:
                    break
        assert found == 2, (low, high)
    return beats, SLOPES_WRITES, sent


def case_seeds():
    rng = Rng(1006)
    ids = Ids(0x900)
    cfg = vm.DEFAULT_CONFIG
    beats = []
    sent = 0

    def cand(n, bad=()):
        nonlocal beats, sent
        w = hit_words(random_track(rng, n, cfg))
        for k in bad:
            w[k] = flip(w[k], *rng.sample(range(64), 2))
        beats += vm.candidate_beats(header_word(n, ids()), w)
        sent += 1

    cand(12)
    cand(12, bad=(0,))              # uncorrectable first hit: seeded at hit 1
    cand(12)
    cand(12, bad=(11,))             # uncorrectable last hit
    cand(12)
    cand(12, bad=tuple(range(12)))  # all hits uncorrectable: too few
    cand(12)
    cand(3, bad=(0, 1))             # two of three uncorrectable: too few
    cand(3, bad=(0, 2))
    cand(3, bad=(1, 2))
    cand(12)
    cand(3, bad=(1,))               # one of three: nused 2, too few
    cand(4, bad=(0,))               # nused 3: fitted
    cand(12, bad=(0, 1))            # seeded at hit 2
    cand(11, bad=(0, 10))           # first and last
    cand(12)

    # S = c00p + V at the hit after the first (and after the last) carries out of
    # bit 19 with c00p[27:20] = 0xBF, so the carry runs up to bit 26 and stops there
    for cls, dz in carry_gaps(cfg):
        hits = gap_track(rng, cls, dz, 12)
        beats += vm.candidate_beats(header_word(len(hits), ids()), hit_words(hits))
        sent += 1
    return beats, DEFAULT_WRITES, sent


def carry_gaps(cfg):
    """(class of the first hit, gap to the second in F6) for every gap of 11 to 17 mm
    at which c00p of the second hit is in 0x0BF00000 .. 0x0BFFFFFF and c00p[19:4] + VAR_X
    carries."""
    var = cfg.VX >> 4
    found = []
    for cls in range(4):
        start = vm.Proj()
        vm.seed(start, 0, 0, cfg)
        vm.update(start, 0, 0, cfg.Q[cls], cfg.VX)
        for dz in range(11 * 64, 17 * 64):
            _, c00p, _ = vm.transport(start, dz)
            if c00p >> 20 == 0x0BF and ((c00p >> 4) & 0xFFFF) + var >= 1 << 16:
                found.append((cls, dz))
    assert found
    return found


def gap_track(rng, cls, dz, nhits):
    """A track on the 12.5 mm pitch whose first and last gaps are dz (F6), the first
    and last hits of class cls."""
    zs = [0, dz] + [dz + 800 * k for k in range(1, nhits - 2)]
    zs.append(zs[-1] + dz)
    z0 = q_z(plane_z(20))
    tx = rng.uniform(-0.2, 0.2)
    ty = rng.uniform(-0.2, 0.2)
    x0 = rng.uniform(-0.5, 0.5)
    y0 = rng.uniform(-0.5, 0.5)
    hits = []
    for k, z in enumerate(zs):
        zmm = (z0 + z) / 64.0
        hits.append(vm.Hit(x=q_xy(x0 + tx * zmm + rng.gauss(0, SIGMA_MM)),
                           y=q_xy(y0 + ty * zmm + rng.gauss(0, SIGMA_MM)),
                           z=z0 + z, cls=cls if k in (0, nhits - 1) else rng.randint(0, 3)))
    return hits


CONFIG_WRITES = guarded_writes(NOISE0=100, NOISE1=2000, NOISE2=8000, NOISE3=30000,
                               VAR_X=6000, VAR_Y=12000, SEED_C00=4000, SEED_C11=8000,
                               BEAM_X=0x0040, BEAM_Y=-0x0060, ZWIN_LO=-1200, ZWIN_HI=1600)


def case_config():
    rng = Rng(1007)
    ids = Ids(0xA00)
    cfg = config_of(CONFIG_WRITES)
    beats = []
    for _ in range(24):
        n = rng.randint(3, 24)
        beats += clean_candidate(rng, ids, n, cfg, beam=(0.25, -0.375))

    # a skipped plane or two at this SEED_C11 can drive S = c00p + V negative,
    # where recip must take it as 1
    sent = 24
    for _ in range(400):
        n = rng.randint(8, 24)
        hits = random_track(rng, n, cfg, beam=(0.25, -0.375))
        gap = rng.randint(1, 2)
        k = rng.randint(1, n - 1 - gap)
        hits = hits[:k] + hits[k + gap:]
        if min(recip_inputs(hits, cfg)) < 0:
            beats += vm.candidate_beats(header_word(len(hits), ids()), hit_words(hits))
            sent += 1
            if sent == 32:
                break
    assert sent == 32
    return beats, CONFIG_WRITES, sent


# ZWIN_LO above ZWIN_HI: every track ends at ZWIN_HI and is clamped. The other
# settings are written back to their reset values, since the case follows another.
EMPTY_WINDOW_WRITES = guarded_writes(NOISE0=0, NOISE1=4096, NOISE2=16384, NOISE3=65535,
                                     VAR_X=9663, VAR_Y=9663, SEED_C00=2621, SEED_C11=1049,
                                     BEAM_X=0, BEAM_Y=0, ZWIN_LO=400, ZWIN_HI=-400)


def case_empty_window():
    rng = Rng(1010)
    ids = Ids(0xD00)
    cfg = config_of(EMPTY_WINDOW_WRITES)
    tracks = [random_track(rng, 12, cfg, z0=z0)
              for z0 in (-300.0, -120.0, -100.0, -60.0, 0.0, 60.0, 100.0, 120.0, 300.0)]
    tracks.append(random_track(rng, 5, cfg))
    tracks.append(simulate_track(rng, 12, cfg, 0.2, -0.1, 0.0, 0.0, 0.0, 10, noise=0.0, scatter=False))
    beats = []
    for hits in tracks:
        res = vm.fit_track(hit_words(hits), 0, cfg)
        assert res.clamped and res.px.z == cfg.ZHI
        beats += vm.candidate_beats(header_word(len(hits), ids()), hit_words(hits))
    return beats, EMPTY_WINDOW_WRITES, len(tracks)


# The Newton step of recip ends with one addition of its second product as a
# carry-save pair, (y0 * e17) >> 16. Of the 32,768 values of M16 only five make that
# addition carry from bit 6 through bit 7 into the mantissa's bits, with bit 6 of the
# two operands different: 0xCDA4, 0xE237, 0xEA28, 0xF415 and 0xF80E (found by running
# the lane's reciprocal over every M16). S = c00p + V at the first usable hit of each
# pass, where c00p = SC00, is 16 * (256 * SEED_C00 + VAR), so these settings give
# M16 = 0xCDA4 in both projections at the seed and at the backward reset of every
# track. The other settings are written back to their reset values.
REFINE_M16 = 0xCDA4
REFINE_WRITES = guarded_writes(NOISE0=0, NOISE1=4096, NOISE2=16384, NOISE3=65535,
                               VAR_X=9792, VAR_Y=9800, SEED_C00=3252, SEED_C11=1049,
                               BEAM_X=0, BEAM_Y=0, ZWIN_LO=-4000, ZWIN_HI=4000)


def m16_of(value):
    """M[30:15] of recip's normalization."""
    value = max(value, 1)
    return ((value << (vm.clz32(value) - 1)) >> 15) & 0xFFFF


def case_refine():
    rng = Rng(1012)
    ids = Ids(0xF00)
    cfg = config_of(REFINE_WRITES)
    assert m16_of(cfg.SC00 + cfg.VX) == REFINE_M16 and m16_of(cfg.SC00 + cfg.VY) == REFINE_M16
    beats = []
    for i in range(10):
        hits = random_track(rng, 3 + i, cfg)
        assert sum(m16_of(v) == REFINE_M16 for v in recip_inputs(hits, cfg)) >= 4
        beats += vm.candidate_beats(header_word(len(hits), ids()), hit_words(hits))
    return beats, REFINE_WRITES, 10


# Passes of three groups of four candidates, one for each lane, each group one hit
# shorter than the one before. The testbench starts the groups of a pass four rounds
# and one slot apart, so that contexts 0 to 2 of a lane can finish in consecutive
# slots of one round, and it starts every pass one slot later in the round.
RETRY_PASSES = 8
RETRY_GROUPS = 3
RETRY_LANES = 4
RETRY_HITS = 5


def case_retry():
    rng = Rng(1011)
    ids = Ids(0xE00)
    cfg = vm.DEFAULT_CONFIG
    beats = []
    for _ in range(RETRY_PASSES):
        for group in range(RETRY_GROUPS):
            for _ in range(RETRY_LANES):
                beats += clean_candidate(rng, ids, RETRY_HITS - group, cfg)
    return beats, DEFAULT_WRITES, RETRY_PASSES * RETRY_GROUPS * RETRY_LANES


# The testbench sends the fill with every lane disabled, which leaves the queue's
# write pointer at word 506, and then each turn at full rate with every lane
# enabled. The first turn's short candidate lies at the end of bank 0 and its
# followers go into bank 1. The second lies in bank 0 after the pointer has come
# round, with its followers behind it in the same bank.
QUEUE_FILL_SHORT = 83
QUEUE_FILL_LONG_HITS = 5
QUEUE_TURNS = 2
QUEUE_TURN_FOLLOWERS = 40


def case_queue_banks():
    rng = Rng(1013)
    ids = Ids(0x500)
    cfg = vm.DEFAULT_CONFIG
    beats = []
    for _ in range(QUEUE_FILL_SHORT):
        beats += clean_candidate(rng, ids, 3, cfg)
    beats += clean_candidate(rng, ids, QUEUE_FILL_LONG_HITS, cfg)
    assert 2 * len(beats) == 506
    for _ in range(QUEUE_TURNS):
        beats += clean_candidate(rng, ids, 3, cfg)
        for _ in range(QUEUE_TURN_FOLLOWERS):
            beats += clean_candidate(rng, ids, 12, cfg)
    sent = QUEUE_FILL_SHORT + 1 + QUEUE_TURNS * (1 + QUEUE_TURN_FOLLOWERS)
    return beats, DEFAULT_WRITES, sent


# Sent at full rate from the first cycle after rst_core_n with every lane enabled.
# The short candidate takes queue words 0 to 5 and its followers go into bank 0
# behind it.
def case_queue_reset():
    rng = Rng(1014)
    ids = Ids(0x700)
    cfg = vm.DEFAULT_CONFIG
    beats = clean_candidate(rng, ids, 3, cfg)
    for _ in range(QUEUE_TURN_FOLLOWERS):
        beats += clean_candidate(rng, ids, 12, cfg)
    return beats, DEFAULT_WRITES, 1 + QUEUE_TURN_FOLLOWERS


def case_framing():
    """Hit words whose payload is a valid header's payload with type 2."""
    rng = Rng(1008)
    ids = Ids(0xB00)
    beats = []
    for _ in range(16):
        n = rng.randint(3, 24)
        w = []
        for _ in range(n):
            fake = vm.pack_header(rng.randint(3, 64), rng.randint(0, 0xFFF))
            w.append(vm.secded_encode((fake & ~7) | vm.TYPE_HIT))
        beats += vm.candidate_beats(header_word(n, ids()), w)
    return beats, DEFAULT_WRITES, 16


def case_framing_after():
    return case_clean(1009, 16, lambda rng, i: 12, 0xC00)


CASE_FUNCS = {name: globals()["case_" + name] for name in CASES}


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def beat_value(b):
    data, last = b
    return (last << 128) | data


def beats_text(beats):
    lines = ["%033x" % len(beats)] + ["%033x" % beat_value(b) for b in beats]
    return "\n".join(lines) + "\n"


def cfg_text(writes):
    lines = ["%012x" % len(writes)] + ["%04x%08x" % (a, d & 0xFFFFFFFF) for a, d in writes]
    return "\n".join(lines) + "\n"


def cnt_text(counters):
    return "".join("%08x\n" % v for v in counters.as_tuple())


def generate(name):
    """-> ({suffix: text}, summary line)"""
    beats, writes, sent = CASE_FUNCS[name]()
    res = vm.run_block(beats, writes)
    c = res.counters
    files = {"cand": beats_text(beats), "fit": beats_text(res.fit_beats),
             "cfg": cfg_text(writes), "cnt": cnt_text(c)}
    summary = ("%s: %d candidates, %d beats in, %d beats out, counters in %d out %d "
               "corrected %d uncorrectable %d discarded %d voter %d"
               % ((name, sent, len(beats), len(res.fit_beats)) + c.as_tuple()))
    return files, summary


def main(argv=None):
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--out", default=DEFAULT_OUT, help="output folder (default tests/cases)")
    ap.add_argument("cases", nargs="*", metavar="CASE",
                    help="cases to write, from: %s (default all)" % ", ".join(CASES))
    args = ap.parse_args(argv)
    for name in args.cases:
        if name not in CASES:
            ap.error("unknown case %r" % name)
    os.makedirs(args.out, exist_ok=True)
    for name in args.cases or CASES:
        files, summary = generate(name)
        for suffix, text in files.items():
            with open(os.path.join(args.out, "%s.%s.hex" % (name, suffix)), "w") as f:
                f.write(text)
        print(summary)


if __name__ == "__main__":
    main()
