#!/usr/bin/env python3
# ----------------------------------------------------------------------
# test_model.py
# Reference model against floating-point truth
# ----------------------------------------------------------------------

import argparse
import math
import multiprocessing
import os
import random
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bonny_jta_model as model
import generate_cases as cases

# ----------------------------------------------------------------------
# Accuracy bounds
# ----------------------------------------------------------------------

CORDIC_BOUND_LSB = 5
CORDIC_FLOOR_BITS = 14
ROTATOR_BOUND_LSB = 3.5
MEASUREMENT_BOUNDS = {
    "noise-free": {"phase_deg": 9.3, "freq_hz": 122.0, "timing_samples": 0.34},
    "30 dB": {"phase_deg": 2.5, "freq_hz": 20.0, "timing_samples": 0.375},
}
TRACKED_BOUNDS = {"phase_deg": 1.0, "freq_hz": 20.0, "timing_samples": 0.375}
LONG_GAP_FREQ_BOUND_HZ = 100.0
PREDICTION_BOUND_DEG = 2.0

DR1_DELAYS = (0.0, 1.0, 1.5)
DR1_FREQ_HZ = 25e3

# every CORDIC angle is even (ten odd table entries), so timing moves in 0.25
TIMING_STEP = 0.25
STEP_GRID = 256
STEP_HALVINGS = 20
EVERY_TONE = (0, model.CARRIER_TONE)

# the phase bound stands only where the chains' sum at the carrier is strong
PHASE_SUM_FLOOR = 0.1

# stages of the array CORDIC, cut by --fault cordic-array
ARRAY_STAGES = 16

results = []
notes = []


def check(name, measured, bound, unit, passed=None):
    if passed is None:
        passed = measured <= bound
    results.append((name, measured, bound, unit, passed))


def angle_error_lsb(z, truth):
    return (z - truth + 32768) % 65536 - 32768


def wrap_degrees(turns):
    return 360 * ((turns + 0.5) % 1.0 - 0.5)


# ----------------------------------------------------------------------
# Tables, CORDIC and rotator
# ----------------------------------------------------------------------


def test_tables():
    expected = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
    check("CORDIC angle table", int(model.CORDIC_ANGLES != expected), 0, "entries")

    # a table entry near a half would make the float rounding unsafe
    margin = 1.0
    for i in range(256):
        for value, stored in ((2047 * math.cos(2 * math.pi * i / 1024), model.ROT_COS[i]),
                              (2047 * math.sin(2 * math.pi * i / 1024), model.ROT_SIN[i])):
            margin = min(margin, abs(value - math.floor(value) - 0.5))
            if abs(stored - value) > 0.5:
                margin = 0.0
    check("rotator table distance from a half (minimum)", margin, 1e-6, "", passed=margin >= 1e-6)


def test_cordic():
    worst = 0.0
    for bits in (14, 18, 22, 26, 30, 35):
        radius = (1 << bits) - 1
        for step in range(0, 65536, 5):
            angle = 2 * math.pi * (step + 0.37) / 65536
            x = round(radius * math.cos(angle))
            y = round(radius * math.sin(angle))
            truth = math.atan2(y, x) / (2 * math.pi) * 65536
            worst = max(worst, abs(angle_error_lsb(model.cordic(x, y), truth)))
    check("CORDIC angle error, six radii 2^k - 1", worst, CORDIC_BOUND_LSB, "LSB")


def cordic_array(x, y):
    magnitude = numpy.maximum(numpy.abs(x), numpy.abs(y))
    if magnitude.max() >> 22:
        bits = sum(((magnitude >> k) > 0).astype(numpy.int64) for k in range(37))
        shift = numpy.maximum(0, bits - 22)
        x, y = x >> shift, y >> shift

    negative = x < 0
    x, y = numpy.where(negative, -x, x), numpy.where(negative, -y, y)
    z = numpy.where(negative, 32768, 0).astype(numpy.int64)

    for i, angle in enumerate(model.CORDIC_ANGLES[:ARRAY_STAGES]):
        up = y >= 0
        x, y, z = (numpy.where(up, x + (y >> i), x - (y >> i)),
                   numpy.where(up, y - (x >> i), y + (x >> i)),
                   numpy.where(up, z + angle, z - angle))
    return z & 0xFFFF


def cordic_worst(x, y):
    z = cordic_array(x, y)
    error = numpy.abs(angle_error_lsb(z, numpy.arctan2(y, x) / (2 * math.pi) * 65536))
    k = int(numpy.argmax(error))

    # the array form must agree with the model at the worst input and a sample
    sample = list(range(0, len(x), max(1, len(x) // 64))) + [k]
    mismatches = sum(int(z[j]) != model.cordic(int(x[j]), int(y[j])) for j in sample)
    return float(error[k]), (int(x[k]), int(y[k])), mismatches


def annulus_column(job):
    start, stop, inner, outer = job
    columns, rows = [], []
    for x in range(start, stop):
        top = math.isqrt(outer * outer - 1 - x * x)
        if x >= inner:
            y = numpy.arange(-top, top + 1)
        else:
            bottom = math.isqrt(inner * inner - 1 - x * x) + 1
            y = numpy.concatenate((numpy.arange(-top, 1 - bottom), numpy.arange(bottom, top + 1)))
        columns.append(numpy.full(len(y), x))
        rows.append(y)
    x, y = numpy.concatenate(columns).astype(numpy.int64), numpy.concatenate(rows).astype(numpy.int64)
    return (len(x),) + cordic_worst(x, y)


def test_cordic_exhaustive(low, high, jobs):
    # inputs with X < 0 pre-rotate onto (-X, -Y) with the same error, so the
    # half plane X >= 0 holds every case below 2^22, where nothing is shifted
    for bits in range(low, high):
        inner, outer = 1 << bits, 2 << bits
        width = max(1, (1 << 22) // outer)
        work = [(x, min(x + width, outer), inner, outer) for x in range(0, outer, width)]
        with multiprocessing.Pool(jobs) as pool:
            parts = pool.map(annulus_column, work, chunksize=1)
        _, worst, where, _ = max(parts, key=lambda part: part[1])
        count = sum(part[0] for part in parts)
        mismatches = sum(part[3] for part in parts)
        label = f"CORDIC angle error, |v| in 2^{bits}..2^{bits + 1}"
        if bits >= CORDIC_FLOOR_BITS:
            check(label, worst, CORDIC_BOUND_LSB, "LSB")
        check(f"{label}, array/model mismatches", mismatches, 0, "")
        truth = math.atan2(where[1], where[0]) / (2 * math.pi) * 65536 % 65536
        notes.append(f"{label}: {count} inputs with X >= 0, worst {worst:.3f} LSB at {where}, "
                     f"{model.cordic(*where)} for {truth:.2f}")


def test_cordic_random(low, count):
    rng = numpy.random.default_rng([cases.BASE_SEED, 109])
    for bits in range(low, 36):
        radius = 2.0 ** (bits + rng.random(count))
        angle = 2 * math.pi * rng.random(count)
        x = numpy.clip(numpy.rint(radius * numpy.cos(angle)), -2 ** 35, 2 ** 35 - 1).astype(numpy.int64)
        y = numpy.clip(numpy.rint(radius * numpy.sin(angle)), -2 ** 35, 2 ** 35 - 1).astype(numpy.int64)
        worst, where, mismatches = cordic_worst(x, y)
        label = f"CORDIC angle error, {count} random in 2^{bits}..2^{bits + 1}"
        check(label, worst, CORDIC_BOUND_LSB, "LSB", passed=worst <= CORDIC_BOUND_LSB and mismatches == 0)
        notes.append(f"{label}: worst {worst:.3f} LSB at {where}, {mismatches} array/model mismatches")


def test_rotator():
    rng = random.Random(3)
    worst = 0.0
    for _ in range(20000):
        bits = rng.choice((10, 12))
        x = complex(rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1)),
                    rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1)))
        theta = rng.randrange(65536)
        re, im = model.rotate(int(x.real), int(x.imag), theta)
        angle = 2 * math.pi * (theta >> 6) / 1024
        exact = x * complex(math.cos(angle), math.sin(angle))
        worst = max(worst, abs(complex(re, im) - exact))
    check("rotator error at the 10-bit angle", worst, ROTATOR_BOUND_LSB, "LSB")

    saturated = model.rotate_saturated(2047, 2047, 0x2000)
    check("rotator 12-bit saturation", int(saturated != (0, 2047)), 0, "")


def test_rotator_exhaustive(bits):
    values = numpy.arange(-(1 << (bits - 1)), 1 << (bits - 1))
    x, y = values[None, :], values[:, None]
    worst = 0.0
    for u in range(1024):
        c, s = model.rotator_pair(u << 6)
        angle = 2 * math.pi * u / 1024
        error_re = ((x * c - y * s + 1024) >> 11) - (x * math.cos(angle) - y * math.sin(angle))
        error_im = ((x * s + y * c + 1024) >> 11) - (x * math.sin(angle) + y * math.cos(angle))
        worst = max(worst, float(numpy.hypot(error_re, error_im).max()))
    check(f"rotator error, every {bits}-bit input and angle", worst, ROTATOR_BOUND_LSB, "LSB")


def test_ingest():
    signs = [0] * 64
    signs[2] = 1 << 5
    bits = model.sign_bits(signs)
    check("sign bit of tone 69", int(bits[69] != 1 or sum(bits) != 1), 0, "")
    data = model.pack_tone([(-32768, 5), (1, -1), (0, 0), (32767, -32768)])
    corrected = model.ingest_symbol([data] * 70, bits)[69]
    check("negation of -32768", int(corrected != [(32767, -5), (-1, 1), (0, 0), (-32767, 32767)]), 0, "")


# ----------------------------------------------------------------------
# DR-1 estimator cases
# ----------------------------------------------------------------------


def measurement_errors(peer, t_meas, result):
    phase = peer.phase_at(t_meas) + peer.carrier_phase()
    return (abs(wrap_degrees(model.signed(result.z_phase, 16) / 65536 - phase)),
            abs(model.signed(result.z_freq, 16) / 65536 / cases.SYMBOL_SPACING * cases.CLOCK_HZ - peer.freq_hz),
            abs(-model.signed(result.z_timing, 16) / 8 - 4 * peer.delay))


def weak_sum(peer):
    total = sum(g * numpy.exp(2j * numpy.pi * p) for g, p in zip(peer.gains, peer.chain_phases))
    return abs(total) < PHASE_SUM_FLOOR * sum(peer.gains)


def add_errors(worst, peer, errors):
    # worst: phase, frequency, timing, weak-sum channels, phase on weak sums
    if weak_sum(peer):
        worst[3] += 1
        worst[4] = max(worst[4], errors[0])
        errors = (0.0,) + tuple(errors[1:])
    worst[:3] = [max(w, e) for w, e in zip(worst[:3], errors)]


def merge_errors(parts):
    merged = [max(part[k] for part in parts) for k in range(5)]
    merged[3] = sum(part[3] for part in parts)
    return merged


def check_errors(label, worst, bounds):
    check(f"{label} phase error", worst[0], bounds["phase_deg"], "deg")
    check(f"{label} frequency error", worst[1], bounds["freq_hz"], "Hz")
    check(f"{label} timing error", worst[2], bounds["timing_samples"], "samples")
    if worst[3]:
        notes.append(f"{label}: chain sum under {PHASE_SUM_FLOOR:g} of the gains on {worst[3]} channel(s), "
                     f"phase error up to {worst[4]:.2f} deg there, outside the bound")


def worst_errors(rng, delay, noise, trials, derotate=True):
    worst = [0.0, 0.0, 0.0, 0, 0.0]
    for _ in range(trials):
        peer = cases.random_peer(rng, delay, freq_hz=DR1_FREQ_HZ)
        signs = cases.random_signs(rng)
        t_meas = int(rng.integers(1 << 16, 1 << 40))
        symbol0, symbol1 = cases.synthesise(rng, peer, t_meas, signs, noise_rms=noise)
        result = model.estimate_sounding(symbol0, symbol1, signs, derotate=derotate)
        add_errors(worst, peer, measurement_errors(peer, t_meas, result))
    return worst


def test_dr1(trials, derotate):
    rng = numpy.random.default_rng([cases.BASE_SEED, 101])
    for level, noise in (("noise-free", 0.0), ("30 dB", cases.NOISE_RMS)):
        for delay in DR1_DELAYS:
            worst = worst_errors(rng, delay, noise, trials, derotate)
            check_errors(f"DR-1 {level}, path {delay:g}", worst, MEASUREMENT_BOUNDS[level])


def test_path_sweep(steps, trials):
    rng = numpy.random.default_rng([cases.BASE_SEED, 103])
    paths = [n / steps for n in range(3 * steps // 2 + 1)]
    for level, noise in (("noise-free", 0.0), ("30 dB", cases.NOISE_RMS)):
        worst = merge_errors([worst_errors(rng, delay, noise, trials) for delay in paths])
        check_errors(f"path sweep 1/{steps}, {level}", worst, MEASUREMENT_BOUNDS[level])


def step_channel(job):
    index, tones = job
    rng = numpy.random.default_rng([cases.BASE_SEED, 107, tones[0], index])
    peer = cases.random_peer(rng, 0.0, freq_hz=DR1_FREQ_HZ)
    signs = cases.random_signs(rng)
    t_meas = int(rng.integers(1 << 16, 1 << 40))
    worst = [0.0, 0.0, 0.0, 0, 0.0]

    def timing(path):
        peer.delay = path
        symbol0, symbol1 = cases.synthesise(rng, peer, t_meas, signs, noise_rms=0.0, tones=tones)
        result = model.estimate_sounding(symbol0, symbol1, signs)
        add_errors(worst, peer, measurement_errors(peer, t_meas, result))
        return -model.signed(result.z_timing, 16) / 8

    # bisect every step of the estimate found on the grid
    paths = [n / STEP_GRID for n in range(3 * STEP_GRID // 2 + 1)]
    estimates = [timing(path) for path in paths]
    steps, irregular = [], 0
    for below, above, low, high in zip(paths, paths[1:], estimates, estimates[1:]):
        if low == high:
            continue
        if high - low != TIMING_STEP:
            irregular += 1
        for _ in range(STEP_HALVINGS):
            middle = (below + above) / 2
            if timing(middle) == low:
                below = middle
            else:
                above = middle
        steps.append((low, below, abs(4 * below - low)))
    worst[3] = int(worst[3] > 0)
    return steps, irregular, worst


def test_step_search(channels, trials, jobs):
    rng = numpy.random.default_rng([cases.BASE_SEED, 113])
    for name, tones in (("used tones", cases.USED_TONES), ("every tone", EVERY_TONE)):
        with multiprocessing.Pool(jobs) as pool:
            found = pool.map(step_channel, [(index, tones) for index in range(channels)], chunksize=1)
        label = f"step search, {channels} channels on {name}"
        check(f"{label}, irregular steps", sum(channel[1] for channel in found), 0, "")
        check_errors(f"{label}, noise-free", merge_errors([channel[2] for channel in found]),
                     MEASUREMENT_BOUNDS["noise-free"])

        # the path just below each step, worst over the channels
        below = {}
        for steps, _, _ in found:
            for value, path, error in steps:
                if value not in below or error > below[value][1]:
                    below[value] = (path, error)
        path, error = max(below.values(), key=lambda entry: entry[1])
        notes.append(f"{label}: {len(below)} steps, largest noise-free timing error {error:.4f} "
                     f"just below path {path:.7f}")

        noisy = merge_errors([worst_errors(rng, path, cases.NOISE_RMS, trials) for path, _ in below.values()])
        check_errors(f"{label}, 30 dB below steps", noisy, MEASUREMENT_BOUNDS["30 dB"])


# ----------------------------------------------------------------------
# Noise-free worst cases
# ----------------------------------------------------------------------

# A ten-bit value less its exact tone, in each part, in ten-bit LSB: the
# 16-bit input is within half an LSB of 16 bits of the tone, and top_bits
# then adds -31/64 to +32/64
TEN_BIT_ERROR = (-0.5 + 1 / 64 - 1 / 128, 0.5 + 1 / 128)
TONE_RANGE = (0.8 * cases.AMPLITUDE / 64, 1.2 * cases.AMPLITUDE / 64)
LSB_PER_RADIAN = 65536 / (2 * math.pi)
HZ_PER_LSB = cases.CLOCK_HZ / cases.SYMBOL_SPACING / 65536
ROTATOR_STEP = 2 * math.pi / 1024
ROTATOR_GAIN = 2047 / 2048


def cordic_bound(bits):
    # Inputs with max(|X|, |Y|) of at least 2^bits: the table's rounding,
    # the angle left after the last stage, the truncation of stages 1 to 15
    # and that of the normalising shift
    table = sum(abs(stored - math.atan(2.0 ** -i) * LSB_PER_RADIAN)
                for i, stored in enumerate(model.CORDIC_ANGLES))
    residual = math.atan(2.0 ** -15) * LSB_PER_RADIAN
    truncation = (15 * math.sqrt(2) / 2 ** bits + math.sqrt(2) / 2 ** 21) * LSB_PER_RADIAN
    return table + residual + truncation


def clip_polygon(polygon, a, b, c):
    # the part of a convex polygon where a x + b y <= c
    kept = []
    for p, q in zip(polygon, polygon[1:] + polygon[:1]):
        fp, fq = a * p[0] + b * p[1] - c, a * q[0] + b * q[1] - c
        if fp <= 0:
            kept.append(p)
        if fp * fq < 0:
            t = fp / (fp - fq)
            kept.append((p[0] + t * (q[0] - p[0]), p[1] + t * (q[1] - p[1])))
    return kept


def cross_product_worst():
    # Every pair of ten-bit values (A, B) that a tone of the admitted
    # amplitudes takes in the two symbols, with B from the tone turned by
    # the 25 kHz angle. The angle of B conj(A) less the true angle is the
    # rounding error of one chain and tone. Returns the largest, with a
    # tone inside its region.
    low, high = TEN_BIT_ERROR
    turn = 2 * math.pi * DR1_FREQ_HZ * cases.SYMBOL_SPACING / cases.CLOCK_HZ
    cos_t, sin_t = math.cos(turn), math.sin(turn)
    reach = int(TONE_RANGE[1]) + 2
    worst = (0.0, None, None)
    for ax in range(-reach, reach + 1):
        for ay in range(-reach, reach + 1):
            if not TONE_RANGE[0] - 1 <= math.hypot(ax, ay) <= TONE_RANGE[1] + 1:
                continue
            # tones whose value is A: A - tone in [low, high] in each part
            cell = [(ax - high, ay - high), (ax - low, ay - high), (ax - low, ay - low), (ax - high, ay - low)]
            turned = (ax * cos_t - ay * sin_t, ax * sin_t + ay * cos_t)
            for bx in range(round(turned[0]) - 1, round(turned[0]) + 2):
                for by in range(round(turned[1]) - 1, round(turned[1]) + 2):
                    region = cell
                    region = clip_polygon(region, cos_t, -sin_t, bx - low)
                    region = clip_polygon(region, -cos_t, sin_t, high - bx)
                    region = clip_polygon(region, sin_t, cos_t, by - low)
                    region = clip_polygon(region, -sin_t, -cos_t, high - by)
                    if len(region) < 3:
                        continue
                    # the region must reach the admitted amplitudes (a
                    # superset at the upper end)
                    radii = [math.hypot(*v) for v in region]
                    if max(radii) < TONE_RANGE[0] or min(radii) > TONE_RANGE[1] + 2:
                        continue
                    product = complex(bx, by) * complex(ax, -ay) * complex(cos_t, -sin_t)
                    error = abs(math.atan2(product.imag, product.real)) * LSB_PER_RADIAN
                    if error > worst[0]:
                        inside = [v for v in region if math.hypot(*v) >= TONE_RANGE[0]]
                        if len(inside) == len(region):
                            tone = complex(sum(v[0] for v in region), sum(v[1] for v in region)) / len(region)
                        else:
                            tone = None
                        worst = (error, (ax, ay, bx, by), tone)
    return worst


def tone_sets():
    # runs of adjacent tones, tones, farthest tone, tones without a mirror
    # image about the carrier
    low, high = cases.USED_TONES
    used = (2, 2 * (high - low + 1), high, 0)
    every = (1, model.TONES, model.CARRIER_TONE, 1)
    return (("used tones", cases.USED_TONES, used), ("every tone", EVERY_TONE, every))


def derived_bounds(cross_worst):
    # Frequency: at any path, every chain and tone adds B conj(A) with an
    # angle error of at most cross_worst, so the sum does too
    radius = TONE_RANGE[0]
    freq_lsb = cross_worst + cordic_bound(21)
    freq_hz = freq_lsb * HZ_PER_LSB
    largest = math.hypot(TEN_BIT_ERROR[1], TEN_BIT_ERROR[1])
    out_rounding = math.hypot(0.5, 0.5)
    coefficient = math.hypot(0.5, 0.5) / 2048
    phase = {}
    for name, _, (runs, tones, farthest, unpaired) in tone_sets():
        # slope from symbol 0: the tangential errors of neighbouring tones
        # cancel within a run, leaving its two ends and the products of errors
        pairs = tones - runs
        im = 2 * runs * largest * radius + pairs * largest ** 2
        re = pairs * (radius ** 2 - 2 * largest * radius - largest ** 2)
        # the slope and frequency sums are shifted into 2^21..2^22
        assert 4 * re >= 2 ** 21
        slope_lsb = math.atan(im / re) * LSB_PER_RADIAN + cordic_bound(21)
        edge = slope_lsb / LSB_PER_RADIAN * farthest

        # Mirror tones pair into real multiples of one vector within one
        # rotator step (the angle is truncated); the ten-bit and output
        # rounding of each chain and tone, against the weakest admitted sum
        weight = math.cos(edge + ROTATOR_STEP / 2) * math.cos(ROTATOR_STEP)
        chain_sum = 0.1 * 4 * radius
        error = 4 * ((ROTATOR_GAIN + coefficient) * largest + out_rounding)
        spread = error / chain_sum + coefficient + unpaired / tones
        kept = ROTATOR_GAIN * weight - coefficient - unpaired / tones
        relative = spread / kept
        # the phase sum lies where the CORDIC figures hold
        assert tones * chain_sum * (kept - spread) >= 2 ** 14
        cordic_lsb = max(CORDIC_BOUND_LSB, cordic_bound(17))
        phase[name] = math.degrees(ROTATOR_STEP + math.asin(relative)) + cordic_lsb * 360 / 65536
    return freq_hz, phase


def phase_channel():
    # four chains whose ten-bit values all sit at the largest error, their
    # sum at a tenth of the gains and turned as far as those errors allow
    corner = TEN_BIT_ERROR[1] - 0.01 / 64
    errors = complex(4 * corner, 4 * corner)
    band = (TONE_RANGE[0] + 0.001, TONE_RANGE[0] + 0.5)
    values = [complex(x, y) for x in range(-110, 111) for y in range(-110, 111)
              if band[0] <= abs(complex(x - corner, y - corner)) <= band[1]]
    floor = PHASE_SUM_FLOOR * 4 * band[1]
    target, turned = None, 0.0
    for tx in range(-50, 51):
        for ty in range(-50, 51):
            total = complex(tx, ty)
            if abs(total - errors) < floor:
                continue
            angle = abs(numpy.angle(total / (total - errors)))
            if angle > turned:
                target, turned = total, angle
    pairs = {}
    for i, p in enumerate(values):
        for q in values[i:]:
            pairs.setdefault(p + q, (p, q))
    for total, first in pairs.items():
        if target - total in pairs:
            chosen = first + pairs[target - total]
            return [v - complex(corner, corner) for v in chosen]
    return None


# Two random channels at path 0 with large errors, at phase0 = 0 and time 0:
# 77.8 Hz on the used tones and 2.56 deg on every tone
FIXED_CHANNELS = (
    (cases.USED_TONES, (1.060049, 0.835879, 0.803286, 1.102052), (0.335508, 0.428262, 0.996076, 0.769736)),
    (EVERY_TONE, (0.880672, 1.189250, 0.811490, 0.832198), (0.218266, 0.836078, 0.656510, 0.380106)),
)


def channel_of(values):
    # gains and phases of ten-bit tone values, with phase0 = 0 at time 0
    return ([abs(v) * 64 / cases.AMPLITUDE for v in values],
            [float(numpy.angle(v) / (2 * math.pi)) % 1.0 for v in values])


def constructed_errors(gains, phases, tones):
    peer = cases.PeerChannel(delay=0.0, freq_hz=DR1_FREQ_HZ, phase0=0.0, gains=tuple(gains),
                             chain_phases=tuple(phases))
    rng = numpy.random.default_rng([cases.BASE_SEED, 127])
    signs = cases.random_signs(rng)
    symbol0, symbol1 = cases.synthesise(rng, peer, 0, signs, noise_rms=0.0, tones=tones)
    result = model.estimate_sounding(symbol0, symbol1, signs)
    turn = DR1_FREQ_HZ * cases.SYMBOL_SPACING / cases.CLOCK_HZ
    rounding = abs(math.atan2(result.f_sum[1], result.f_sum[0]) / (2 * math.pi) - turn) * 65536
    return measurement_errors(peer, 0, result), rounding, peer


def test_worst_case():
    bounds = MEASUREMENT_BOUNDS["noise-free"]
    cross_worst, values, tone = cross_product_worst()
    freq_hz, phase = derived_bounds(cross_worst)
    check("derived noise-free frequency bound", freq_hz, bounds["freq_hz"], "Hz")
    for name, value in phase.items():
        check(f"derived noise-free phase bound, {name}", value, bounds["phase_deg"], "deg")
    notes.append(f"largest rounding error of one chain's cross-symbol product: {cross_worst:.3f} LSB "
                 f"for ten-bit values {values[:2]} and {values[2:]}; CORDIC above 2^21 within "
                 f"{cordic_bound(21):.2f} LSB, above 2^17 within {cordic_bound(17):.2f} LSB")

    # the frequency channel: the worst pair on every chain
    channel = [tone] * 4 if tone is not None else None
    check("frequency worst case has a tone inside the amplitudes", int(channel is None), 0, "")
    for name, tones, _ in tone_sets():
        if channel is None:
            break
        errors, rounding, _ = constructed_errors(*channel_of(channel), tones)
        check(f"frequency worst case at path 0, {name}, rounding less the search's",
              abs(rounding - cross_worst), 1e-6, "LSB")
        check(f"frequency worst case at path 0, {name}", errors[1], bounds["freq_hz"], "Hz")
        notes.append(f"frequency worst case at path 0, {name}: {errors[1]:.2f} Hz, rounding {rounding:.3f} LSB")

    # at path 0 the slope sum is real and shifted into 2^21..2^22
    x = numpy.arange(1 << 21, 1 << 22, dtype=numpy.int64)
    slopes = cordic_array(x, numpy.zeros_like(x))
    check("CORDIC of (X, 0), every X of 2^21 to 2^22, nonzero", int(numpy.count_nonzero(slopes)), 0, "")

    # the phase channel
    channel = phase_channel()
    check("phase worst case found", int(channel is None), 0, "")
    for name, tones, _ in tone_sets():
        if channel is None:
            break
        errors, _, peer = constructed_errors(*channel_of(channel), tones)
        share = abs(sum(g * numpy.exp(2j * numpy.pi * p) for g, p in zip(peer.gains, peer.chain_phases))) \
            / sum(peer.gains)
        check(f"phase worst case at path 0, {name}, chain sum share", share, PHASE_SUM_FLOOR, "",
              passed=share >= PHASE_SUM_FLOOR)
        check(f"phase worst case at path 0, {name}", errors[0], bounds["phase_deg"], "deg")
        notes.append(f"phase worst case at path 0, {name}: {errors[0]:.3f} deg, chain sum {share:.4f} of the "
                     f"gains, gains {', '.join(f'{g:.6f}' for g in peer.gains)}, phases "
                     f"{', '.join(f'{p:.6f}' for p in peer.chain_phases)}")

    for tones, gains, phases in FIXED_CHANNELS:
        errors, _, _ = constructed_errors(gains, phases, tones)
        label = f"fixed channel at path 0, tones {tones[0]} to {tones[1]}"
        check(f"{label}, phase error", errors[0], bounds["phase_deg"], "deg")
        check(f"{label}, frequency error", errors[1], bounds["freq_hz"], "Hz")


# ----------------------------------------------------------------------
# Tracker and transmit prediction
# ----------------------------------------------------------------------


def state_errors(tracker, number, peer, time):
    state = tracker.peers[number]
    return (abs(wrap_degrees(state.phase / 2 ** 32 - peer.phase_at(time) - peer.carrier_phase())),
            abs(state.freq * 2.0 ** -43 * cases.CLOCK_HZ - peer.freq_hz),
            abs(state.timing / 65536 - 4 * peer.delay))


def test_tracking():
    rng = numpy.random.default_rng([cases.BASE_SEED, 102])
    config = model.Config(freq_scale=cases.FREQ_SCALE, rx_latency=cases.RX_LATENCY, tx_latency=cases.TX_LATENCY)
    tracker = model.Tracker(config=config)
    peer = cases.random_peer(rng, 2.7, freq_hz=-18e3)
    signs = cases.random_signs(rng)

    # three soundings 1 ms apart
    t_last = 1 << 20
    for _ in range(3):
        t_meas = t_last - config.rx_latency
        symbol0, symbol1 = cases.synthesise(rng, peer, t_meas, signs)
        result = model.estimate_sounding(symbol0, symbol1, signs)
        tracker.update(0, t_last, result.z_phase, result.z_freq, result.z_timing)
        t_last += 1000000
    errors = state_errors(tracker, 0, peer, t_meas)
    check("tracked phase error, third sounding", errors[0], TRACKED_BOUNDS["phase_deg"], "deg")
    check("tracked frequency error, third sounding", errors[1], TRACKED_BOUNDS["freq_hz"], "Hz")
    check("tracked timing error, third sounding", errors[2], TRACKED_BOUNDS["timing_samples"], "samples")

    # transmit 200 us after the last sounding
    now = t_meas + 150000
    prediction = tracker.predict_transmit(now, (now + 50000) & model.MASK32, finish=now + 100)
    first = prediction["T"] + (prediction["delay"] - model.DELAY_BIAS) * 25 / 16
    truth = peer.phase_at(first) + peer.carrier_phase()
    error = abs(wrap_degrees(prediction["phase"] / 2 ** 32 - truth))
    check("predicted NCO start phase error", error, PREDICTION_BOUND_DEG, "deg")
    check("predicted delay D", abs(prediction["delay"] - (128 + round(4 * peer.delay))), 0, "samples")
    step_hz = model.signed(prediction["step"], 32) / 2 ** 32 * 640e6
    check("predicted NCO step", abs(step_hz - peer.freq_hz), TRACKED_BOUNDS["freq_hz"], "Hz")

    # refusals
    tracker.peers[1].valid = False
    config.leader = 1
    refused = tracker.predict_transmit(now, now + 50000, finish=now)["refused"]
    config.leader = 0
    aged = tracker.predict_transmit(now, (now + (1 << 31) - 1000) & model.MASK32, finish=now)["refused"]
    close = tracker.predict_transmit(now, now + 700, finish=now + 20)["refused"]
    check("refusals: invalid, aged, too close", int(not (refused and aged and close)), 0, "")


def test_covariance():
    # floating-point Kalman filter in the normalised units as the reference
    config = model.Config(freq_scale=cases.FREQ_SCALE)
    tracker = model.Tracker(config=config)
    noise = numpy.diag([config.r_phase, config.r_freq, config.r_timing]).astype(float)
    process = numpy.diag([config.q_phase, config.q_freq, config.q_timing]).astype(float)
    covariance = noise.copy()
    rng = random.Random(7)
    time = 1 << 20
    tracker.update(0, time, 0, 0, 0)
    worst = 0.0
    for gap in (16384, 100000, 1000000, 16384, 500000, 3000, 250000):
        time += gap
        tracker.update(0, time, rng.randrange(65536), rng.randrange(2000), rng.randrange(65536))
        dk = gap >> 10
        transition = numpy.array([[1.0, dk, 0.0], [0.0, 1.0, 0.0], [0.0, 0.0, 1.0]])
        covariance = transition @ covariance @ transition.T + process * dk
        for i in range(3):
            gain = covariance[:, i] / (covariance[i, i] + noise[i, i])
            covariance = covariance - numpy.outer(gain, covariance[i, :])
        peer = tracker.peers[0]
        fixed = numpy.array(peer.matrix(), dtype=float)
        scale = numpy.sqrt(numpy.outer(numpy.diag(covariance), numpy.diag(covariance)))
        excess = numpy.maximum(numpy.abs(fixed - covariance) - 1.5, 0.0) / scale
        worst = max(worst, float(numpy.max(excess)))
    check("covariance against a float Kalman filter", 100 * worst, 1.0, "%")


def test_long_gaps():
    # Soundings a second apart lose the phase; the frequency must still hold.
    rng = random.Random(5)
    config = model.Config(freq_scale=cases.FREQ_SCALE)
    tracker = model.Tracker(config=config)
    freq_hz, phase0, delay = 17000.0, 0.3, 1.3
    worst = 0.0
    time = 1 << 20
    for n in range(8):
        phase = phase0 + freq_hz * time / cases.CLOCK_HZ
        z_phase = round((phase + rng.gauss(0, 0.5 / 360)) * 65536) & 0xFFFF
        z_freq = round((freq_hz + rng.gauss(0, 10)) * cases.SYMBOL_SPACING / cases.CLOCK_HZ * 65536) & 0xFFFF
        z_timing = round(-4 * delay * 8) & 0xFFFF
        tracker.update(0, time, z_phase, z_freq, z_timing)
        if n >= 2:
            worst = max(worst, abs(tracker.peers[0].freq * 2.0 ** -43 * cases.CLOCK_HZ - freq_hz))
        time += 1000000000
    check("frequency error, soundings 1 s apart", worst, LONG_GAP_FREQ_BOUND_HZ, "Hz")

    # a lost phase is measured afresh, so its variance returns to R_PHASE
    shortfall = 100 * (1 - tracker.peers[0].ppp / config.r_phase)
    check("Ppp shortfall from R_PHASE after a 1 s gap", shortfall, 1.0, "%")


# ----------------------------------------------------------------------
# Precompensator framing
# ----------------------------------------------------------------------


def test_framing():
    rng = random.Random(9)
    failures = 0
    for delay in (0, 1, 2, 3, 127, 128, 254, 255):
        for count in (1, 2, 3, 4, 7, 300):
            for shift in (0, 1):
                samples = [[(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(4)]
                           for _ in range(count)]
                words = model.dac_words(model.delay_line_words(samples, delay), shift)
                stream = []
                for word in words:
                    stream += [word[0] & 0xFFFFFF, word[0] >> 24]
                lead = 2 * (delay // 2) + shift
                expected = [0] * lead + [model.pack_sample(*beat[0]) for beat in samples]
                expected += [0] * (len(stream) - len(expected))
                if len(words) != model.dac_word_count(count, delay, shift) or stream != expected:
                    failures += 1
                if len(stream) - lead - count > 2:
                    failures += 1
    check("delay-line framing, D, N and shift corners", failures, 0, "cases")


# ----------------------------------------------------------------------
# Frame start
# ----------------------------------------------------------------------

# Stamped path window with setup and hold, and the first-sample tolerance
PATH_WINDOW_NS = (-0.1375, 0.2625)
FRAME_START_BOUND_NS = 1.015
NOMINAL_BOUND_NS = 0.8125

# The request is sent in cycle R - lead from the reference that was ready
# nine cycles before, that is four cycles of request pipeline and the
# reference registers, which load four cycles after the last stamp.
REFERENCE_AGE = 9
REQUEST_RANGES = {32: (1000, 1420, 40, 57), 5: (500, 1420, 20, 57)}


def window_stamps(rng, origin, period, k, path):
    first = 8 * k + 1
    return first, [math.ceil(origin + (first + j - 1) * period + rng.uniform(*path)) for j in range(8)]


def frame_start_case(rng, lead, ppm, path=PATH_WINDOW_NS, delay=None):
    period = 3.125 * (1 + rng.uniform(-ppm, ppm) * 1e-6)
    origin = rng.uniform(0, 3.125)
    read_time = rng.randrange(400, 2400)
    delay = rng.randrange(256) if delay is None else delay
    ready = read_time - lead - REFERENCE_AGE

    # latest window whose last stamp is ready
    k = int((ready - origin - 1) / (8 * period))
    window = window_stamps(rng, origin, period, k, path)
    while window[1][7] > ready:
        k -= 1
        window = window_stamps(rng, origin, period, k, path)
    following = window_stamps(rng, origin, period, k + 1, path)
    if following[1][7] <= ready:
        window = following

    request = model.start_request(read_time, model.clk_tx_reference(*window), delay)
    edge = window[0] + (request["q"] >> 1) + ((delay & 1) & request["r"])
    first_sample = origin + (edge - 1) * period + (2 * (delay // 2) + request["shift"]) * period / 2
    return first_sample - (read_time + delay * 1.5625), request, delay


def test_frame_start(trials):
    mismatches = sum(model.request_quotient(v) != v // 25 for v in range(4096))
    check("start request quotient, every 12-bit v", mismatches, 0, "values")

    rng = random.Random(17)
    worst = 0.0
    cases_seen = set()
    for _ in range(trials):
        error, request, delay = frame_start_case(rng, 32, 5.0)
        worst = max(worst, abs(error))
        cases_seen.add((delay % 2, request["r"]))
    check("first-sample error, request at R - 32, 5 ppm", worst, FRAME_START_BOUND_NS, "ns")
    check("D parity and r cases reached", 4 - len(cases_seen), 0, "missing")

    worst = 0.0
    for _ in range(trials):
        error, _, _ = frame_start_case(rng, 32, 0.0, path=(0.0625, 0.0625))
        worst = max(worst, abs(error))
    check("first-sample error at the nominal path", worst, NOMINAL_BOUND_NS + 1e-9, "ns")

    for lead, (delta_low, delta_high, q_low, q_high) in REQUEST_RANGES.items():
        outside = 0
        for _ in range(trials // 4):
            _, request, _ = frame_start_case(rng, lead, 5.0)
            if not (delta_low <= request["delta"] <= delta_high and q_low <= request["q"] <= q_high):
                outside += 1
        check(f"request ranges, sent at R - {lead}", outside, 0, "requests")

    largest = 0
    for _ in range(trials // 4):
        _, request, _ = frame_start_case(rng, -60, 5.0)
        largest = max(largest, request["q"])
    check("q of a request sent at R + 60", largest, 163, "samples")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trials", type=int, default=3, help="soundings per DR-1 path and noise level")
    parser.add_argument("--no-derotation", action="store_true", help="sum the phase without the slope")
    parser.add_argument("--starts", type=int, default=8000, help="frame starts in the phase sweep")
    parser.add_argument("--rotator-bits", type=int, default=0,
                        help="also rotate every input of this width by every ten-bit angle")
    parser.add_argument("--path-step", type=int, default=0,
                        help="also sweep the path from 0 to 1.5 FFT samples in steps of 1/N, --trials channels each")
    parser.add_argument("--step-search", type=int, default=0,
                        help="also bisect every step of the noise-free timing estimate for N channels on each tone set")
    parser.add_argument("--cordic-octaves", type=int, nargs=2, default=None, metavar=("LOW", "HIGH"),
                        help="also run the CORDIC on every input of magnitude 2^LOW to 2^HIGH")
    parser.add_argument("--cordic-random", type=int, default=0,
                        help="also run the CORDIC on N random inputs in each octave from 2^HIGH to 2^36")
    parser.add_argument("--jobs", type=int, default=os.cpu_count(), help="processes for the searches")
    parser.add_argument("--fault", choices=("cordic-short", "cordic-array"),
                        help="break the CORDIC (last four angles 0) or its array form (two stages short)")
    args = parser.parse_args()

    global ARRAY_STAGES
    if args.fault == "cordic-short":
        model.CORDIC_ANGLES[12:] = [0] * 4
    if args.fault == "cordic-array":
        ARRAY_STAGES = 14

    test_tables()
    test_cordic()
    if args.cordic_octaves:
        test_cordic_exhaustive(*args.cordic_octaves, args.jobs)
    if args.cordic_random:
        test_cordic_random(max(args.cordic_octaves[1] if args.cordic_octaves else 0, CORDIC_FLOOR_BITS), args.cordic_random)
    test_rotator()
    if args.rotator_bits:
        test_rotator_exhaustive(args.rotator_bits)
    test_ingest()
    test_dr1(args.trials, not args.no_derotation)
    if args.path_step:
        test_path_sweep(args.path_step, args.trials)
    if args.step_search:
        test_step_search(args.step_search, args.trials, args.jobs)
    test_worst_case()
    test_tracking()
    test_covariance()
    test_long_gaps()
    test_framing()
    test_frame_start(args.starts)

    print(f"{'check':48s} {'measured':>10s} {'bound':>10s}  unit     result")
    for name, measured, bound, unit, passed in results:
        print(f"{name:48s} {measured:10.4g} {bound:10.4g}  {unit:8s} {'pass' if passed else 'FAIL'}")
    for note in notes:
        print(note)
    failed = [r for r in results if not r[4]]
    print(f"MODEL TEST {'FAIL' if failed else 'PASS'} ({len(results) - len(failed)} of {len(results)} checks)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
