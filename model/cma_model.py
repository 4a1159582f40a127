#!/usr/bin/env python3
"""Bit-exact reference model of the acquisition engine."""

import argparse
import os
import sys

import numpy as np

TAPS = 15
LANES = 4
SYMBOLS = 249
LANE_SAMPLES = 512
BEATS = 1024
BRANCHES = ("hxx", "hxy", "hyx", "hyy")
LAGS = tuple(range(-7, 8))

ENERGY_FULL = (1 << 34) - 1

CONVERGED = 1
PASS_LIMIT = 2
RESTART_LIMIT = 3
STATUS_NAMES = {0: "NONE", 1: "CONVERGED", 2: "PASS_LIMIT", 3: "RESTART_LIMIT", 4: "READBACK"}

REGISTER_BITS = {"PASS_LIMIT": 8, "RESTART_LIMIT": 4, "MU_BASE": 5, "CONV_SHIFT": 5, "MAX_HALVINGS": 4}

DEFAULT_REGISTERS = {
    "PASS_LIMIT": 64,
    "RESTART_LIMIT": 2,
    "MU_BASE": 8,
    "CONV_SHIFT": 6,
    "MAX_HALVINGS": 4,
}

# Centre tap c and radius R2 by power exponent p
CENTRE_TABLE = (
    (8191, 24570), (8191, 49140), (8191, 98280), (8191, 196560),
    (8191, 393120), (8191, 786240), (8191, 1572480), (8191, 3144960),
    (6689, 4194630), (4730, 4194919), (3344, 4193376), (2365, 4194919),
    (1672, 4193376), (1182, 4191372), (836, 4193376), (591, 4191372),
)


# Integer arithmetic

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def sat_int(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def fits(array, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return bool(np.all(array >= low) and np.all(array <= high))


def saturating_sum(terms, bits):
    """Sums terms along axis 0 in order, clamping to signed bits after each add.

    Returns the sums and, per column, whether a clamp happened.  Where no
    prefix sum leaves the range the clamped sum equals the exact one, so only
    the columns that leave it are walked one term at a time.
    """
    terms = np.asarray(terms, dtype=np.int64)
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    prefix = np.cumsum(terms, axis=0)
    outside = np.any((prefix < low) | (prefix > high), axis=0)
    result = prefix[-1].copy() if len(terms) else np.zeros(terms.shape[1:], dtype=np.int64)
    flat_terms = terms.reshape(len(terms), -1)
    flat_result = result.reshape(-1)
    for column in np.flatnonzero(outside.reshape(-1)):
        total = 0
        for term in flat_terms[:, column].tolist():
            total = max(low, min(high, total + term))
        flat_result[column] = total
    return flat_result.reshape(result.shape), outside


def unsigned_saturating_sum(terms, bits):
    # Terms are never negative, so clamping once at the end is the same as after every add
    total = int(np.sum(np.asarray(terms, dtype=np.int64)))
    full = (1 << bits) - 1
    return min(total, full), total > full


# Tap words

def tap_word(i_part, q_part):
    assert -8192 <= i_part <= 8191 and -8192 <= q_part <= 8191
    return ((int(q_part) & 0x3FFF) << 14) | (int(i_part) & 0x3FFF)


def tap_parts(word):
    assert 0 <= word < (1 << 28)
    i_part = word & 0x3FFF
    q_part = (word >> 14) & 0x3FFF
    if i_part >= 8192:
        i_part -= 16384
    if q_part >= 8192:
        q_part -= 16384
    return i_part, q_part


def taps_to_words(taps):
    """Tap set as 60 words in write-back order (k, then branch)."""
    return [tap_word(taps[b, k, 0], taps[b, k, 1]) for k in range(TAPS) for b in range(4)]


def words_to_taps(words):
    assert len(words) == 4 * TAPS
    taps = np.zeros((4, TAPS, 2), dtype=np.int64)
    for index, word in enumerate(words):
        k, b = divmod(index, 4)
        taps[b, k] = tap_parts(word)
    return taps


def default_taps(centre):
    taps = np.zeros((4, TAPS, 2), dtype=np.int64)
    taps[0, 7, 0] = centre
    taps[3, 7, 0] = centre
    return taps


def orthogonal_restart(taps):
    """Y taps rewritten as the orthogonal image of the X taps, negation saturated."""
    new = taps.copy()
    for k in range(TAPS):
        hxx_i, hxx_q = taps[0, 14 - k]
        hxy_i, hxy_q = taps[1, 14 - k]
        new[3, k] = (hxx_i, sat_int(-hxx_q, 14))
        new[2, k] = (sat_int(-hxy_i, 14), hxy_q)
    return new


# Block and segments

def unpack_beats(beats):
    """Beats to sample arrays (x_i, x_q, y_i, y_q), 2,048 each, in time order."""
    assert len(beats) == BEATS
    raw = np.array(beats, dtype=np.uint64)
    halves = np.stack([raw & np.uint64(0xFFFFFFFF), raw >> np.uint64(32)], axis=1).reshape(-1)
    fields = []
    for shift in (0, 8, 16, 24):
        byte = ((halves >> np.uint64(shift)) & np.uint64(0xFF)).astype(np.int64)
        fields.append(np.where(byte >= 128, byte - 256, byte))
    return tuple(fields)


def pack_beats(x_i, x_q, y_i, y_q):
    samples = np.stack([x_i, x_q, y_i, y_q], axis=1).astype(np.int64)
    assert samples.shape == (2 * BEATS, 4)
    assert np.all(samples >= -128) and np.all(samples <= 127)
    bytes_ = (samples & 0xFF).astype(np.uint64)
    words = bytes_[:, 0] | (bytes_[:, 1] << np.uint64(8)) | (bytes_[:, 2] << np.uint64(16)) | (bytes_[:, 3] << np.uint64(24))
    words = words.reshape(BEATS, 2)
    return [int(even) | (int(odd) << 32) for even, odd in words]


def lane_segment(samples, lane):
    start = lane * LANE_SAMPLES
    return tuple(part[start:start + LANE_SAMPLES] for part in samples)


# Power normalization

def normalize(samples):
    x_i, x_q, y_i, y_q = samples
    psum = int(np.sum(x_i * x_i + x_q * x_q + y_i * y_i + y_q * y_q))
    assert 0 <= psum < (1 << 28)
    pm = psum >> 12
    p = max(pm.bit_length() - 1, 0)
    centre, r2 = CENTRE_TABLE[p]
    return {"psum": psum, "pm": pm, "p": p, "centre": centre, "r2": r2}


# Lane filter

def window_index():
    n = np.arange(SYMBOLS)[:, None]
    k = np.arange(TAPS)[None, :]
    return 2 * n + 14 - k


WINDOW = window_index()


def filter_outputs(segment, taps):
    """Filter outputs y_x, y_y of one lane as (249, 2) arrays, with the accumulators."""
    x_i, x_q, y_i, y_q = (part[WINDOW] for part in segment)

    def branch(b, s_i, s_q):
        h_i = taps[b, :, 0][None, :]
        h_q = taps[b, :, 1][None, :]
        return (h_i * s_i - h_q * s_q).sum(axis=1), (h_i * s_q + h_q * s_i).sum(axis=1)

    acc = []
    for first, second in ((0, 1), (2, 3)):
        a_i, a_q = branch(first, x_i, x_q)
        b_i, b_q = branch(second, y_i, y_q)
        acc.append(np.stack([a_i + b_i, a_q + b_q], axis=1))
    for part in acc:
        assert fits(part, 28)
    outputs = [sat(part >> 6, 16) for part in acc]
    saturated = sum(int(np.count_nonzero(o != (a >> 6))) for o, a in zip(outputs, acc))
    return outputs[0], outputs[1], acc, saturated


def error_terms(output, r2, rounding=False):
    """Modulus term d and error e of one output, with their saturation counts."""
    power = output[:, 0] * output[:, 0] + output[:, 1] * output[:, 1]
    d_raw = (power - r2) >> 8
    d = sat(d_raw, 24)
    product = output * d[:, None]
    if rounding:
        e_raw = (product + 2048) >> 12
        e = np.clip(e_raw, -16383, 16383)
    else:
        e_raw = product >> 12
        e = sat(e_raw, 16)
    return d, e, int(np.count_nonzero(d != d_raw)), int(np.count_nonzero(e != e_raw))


def lane_filter(segment, taps, r2, rounding=False):
    """Filter phase of one lane: outputs, errors and the three statistics words."""
    y_x, y_y, acc, y_saturated = filter_outputs(segment, taps)
    d_x, e_x, d_clamps_x, e_clamps_x = error_terms(y_x, r2, rounding)
    d_y, e_y, d_clamps_y, e_clamps_y = error_terms(y_y, r2, rounding)
    energy_terms = (d_x * d_x + d_y * d_y) >> 14
    energy, energy_full = unsigned_saturating_sum(energy_terms, 32)
    px, px_full = unsigned_saturating_sum((y_x[:, 0] ** 2 + y_x[:, 1] ** 2) >> 8, 32)
    py, py_full = unsigned_saturating_sum((y_y[:, 0] ** 2 + y_y[:, 1] ** 2) >> 8, 32)
    return {
        "y_x": y_x, "y_y": y_y, "acc_x": acc[0], "acc_y": acc[1],
        "d_x": d_x, "d_y": d_y, "e_x": e_x, "e_y": e_y,
        "stats": (energy, px, py),
        "saturation": {
            "y": y_saturated, "d": d_clamps_x + d_clamps_y, "e": e_clamps_x + e_clamps_y,
            "stats": int(energy_full) + int(px_full) + int(py_full),
        },
    }


# Lane gradient

def lane_gradient(segment, e_x, e_y):
    """The 120 gradient words of one lane (signed 28-bit values) and the clamp count."""
    x_i, x_q, y_i, y_q = (part[WINDOW] for part in segment)
    terms = []
    for e in (e_x, e_y):
        e_i = e[:, 0][:, None]
        e_q = e[:, 1][:, None]
        for s_i, s_q in ((x_i, x_q), (y_i, y_q)):
            terms.append(e_i * s_i + e_q * s_q)
            terms.append(e_q * s_i - e_i * s_q)
    # terms[j] has shape (symbols, taps); j runs Gxx I, Gxx Q, Gxy I, ... Gyy Q
    sums, outside = saturating_sum(np.stack(terms, axis=2), 28)
    words = sums.reshape(-1).tolist()
    assert len(words) == 8 * TAPS
    return words, int(np.count_nonzero(outside))


def gradient_words_to_sums(words):
    """Per-lane word list to an array G[branch, k, part]."""
    grid = np.array(words, dtype=np.int64).reshape(TAPS, 4, 2)
    return grid.transpose(1, 0, 2)


def candidate_set(taps, lane_words, sh):
    """Candidate taps from the current taps, the four lanes' gradient words and the step shift."""
    total = sum(gradient_words_to_sums(words) for words in lane_words)
    assert fits(total, 30)
    if sh == 0:
        delta = total
    else:
        delta = (total + (1 << (sh - 1))) >> sh
    raw = taps - delta
    candidate = sat(raw, 14)
    return candidate, int(np.count_nonzero(candidate != raw))


# Lane correlation

def lane_correlation(y_x, y_y):
    """The 30 correlation words of one lane, C(l) I then Q for l = -7..7."""
    y8 = sat(y_y >> 6, 8)
    words = []
    clamps = 0
    for lag in LAGS:
        first = max(0, lag)
        last = min(SYMBOLS - 1, SYMBOLS - 1 + lag)
        a = y_x[first:last + 1]
        b = y8[first - lag:last - lag + 1]
        c_i = a[:, 0] * b[:, 0] + a[:, 1] * b[:, 1]
        c_q = a[:, 1] * b[:, 0] - a[:, 0] * b[:, 1]
        sums, outside = saturating_sum(np.stack([c_i, c_q], axis=1), 28)
        words.extend(int(v) for v in sums)
        clamps += int(np.count_nonzero(outside))
    return words, clamps


def singular_test(lane_words, px, py):
    """Lag of the strongest correlation above the threshold, or None."""
    totals = [sum(words[j] for words in lane_words) for j in range(2 * len(LAGS))]
    threshold = 4 * px * py
    found = None
    strongest = -1
    for index, lag in enumerate(LAGS):
        c_i = totals[2 * index]
        c_q = totals[2 * index + 1]
        assert -(1 << 29) <= c_i < (1 << 29) and -(1 << 29) <= c_q < (1 << 29)
        magnitude = c_i * c_i + c_q * c_q
        if magnitude > threshold and magnitude > strongest:
            found = lag
            strongest = magnitude
    return found, totals


# Whole passes

def filter_pass(samples, taps, r2, rounding=False):
    lanes = [lane_filter(lane_segment(samples, lane), taps, r2, rounding) for lane in range(LANES)]
    energy = sum(lane["stats"][0] for lane in lanes)
    px = sum(lane["stats"][1] for lane in lanes)
    py = sum(lane["stats"][2] for lane in lanes)
    assert energy <= ENERGY_FULL and px <= ENERGY_FULL and py <= ENERGY_FULL
    return lanes, energy, px, py


def saturation_totals(lanes):
    totals = {}
    for lane in lanes:
        for key, value in lane["saturation"].items():
            totals[key] = totals.get(key, 0) + value
    return totals


class Acquisition:
    """One acquisition: its settings, its per-pass record and the register values at the end."""

    def __init__(self, beats, registers=None, warm_words=None, rounding=False):
        self.registers = dict(DEFAULT_REGISTERS)
        if registers:
            self.registers.update(registers)
        for name, bits in REGISTER_BITS.items():
            assert 0 <= self.registers[name] < (1 << bits), name
        self.samples = unpack_beats(beats)
        self.warm_words = warm_words
        self.rounding = rounding
        self.passes = []
        self.events = []
        self.run()

    def run(self):
        registers = self.registers
        self.power = normalize(self.samples)
        r2 = self.power["r2"]
        sh0 = min(30, registers["MU_BASE"] + self.power["p"])
        self.sh0 = sh0

        # Warm start into region 0
        if self.warm_words is None:
            start = default_taps(self.power["centre"])
        else:
            start = words_to_taps(self.warm_words)
        regions = {0: start.copy(), 1: None, 2: None}
        current, candidate_region, best = 0, 1, 2
        best_valid = False
        best_energy = ENERGY_FULL
        halvings = 0
        exclude = False
        pass_count = 0
        restart_count = 0
        status = None
        self.last_energy = None

        while status is None:
            if pass_count == registers["PASS_LIMIT"]:
                status = PASS_LIMIT
                break

            # Filter and gradient phases
            taps = regions[current]
            sh = min(30, sh0 + halvings)
            lanes, energy, px, py = filter_pass(self.samples, taps, r2, self.rounding)
            gradient = []
            gradient_clamps = 0
            for lane in range(LANES):
                words, clamps = lane_gradient(lane_segment(self.samples, lane), lanes[lane]["e_x"], lanes[lane]["e_y"])
                gradient.append(words)
                gradient_clamps += clamps
            candidate, tap_clamps = candidate_set(taps, gradient, sh)
            regions[candidate_region] = candidate
            pass_count += 1
            self.last_energy = energy

            record = {
                "index": pass_count, "sh": sh, "energy": energy, "px": px, "py": py,
                "lane_stats": [lane["stats"] for lane in lanes],
                "taps": taps.copy(), "candidate": candidate.copy(),
                "saturation": dict(saturation_totals(lanes), gradient=gradient_clamps, taps=tap_clamps),
            }

            # Decision rules
            settled = False
            if exclude:
                decision = "excluded"
                exclude = False
                free = ({0, 1, 2} - {candidate_region, best}).pop()
                current, candidate_region = candidate_region, free
            elif (not best_valid) or energy < best_energy:
                settled = best_valid and (best_energy - energy < (best_energy >> registers["CONV_SHIFT"]))
                decision = "improved, settled" if settled else "improved"
                old_best = best
                best = current
                best_energy = energy
                best_valid = True
                if settled:
                    current = old_best
                else:
                    current, candidate_region = candidate_region, old_best
            elif halvings == registers["MAX_HALVINGS"]:
                settled = True
                decision = "settled at halving limit"
            else:
                decision = "restore"
                current = best
                halvings += 1
                exclude = True

            record.update(decision=decision, best_energy=best_energy, hv=halvings,
                          pointers=(current, candidate_region, best))
            self.passes.append(record)

            if not settled:
                continue

            # Correlation pass on the best set
            best_taps = regions[best]
            correlation_lanes, correlation_energy, correlation_px, correlation_py = filter_pass(
                self.samples, best_taps, r2, self.rounding)
            correlation_words = []
            correlation_clamps = 0
            for lane in correlation_lanes:
                words, clamps = lane_correlation(lane["y_x"], lane["y_y"])
                correlation_words.append(words)
                correlation_clamps += clamps
            lag, totals = singular_test(correlation_words, correlation_px, correlation_py)
            event = {
                "after_pass": pass_count, "px": correlation_px, "py": correlation_py, "energy": correlation_energy,
                "lane_stats": [lane["stats"] for lane in correlation_lanes], "words": correlation_words,
                "totals": totals, "lag": lag, "clamps": correlation_clamps,
                "coefficient": correlation_coefficient(totals, correlation_px, correlation_py),
            }
            self.events.append(event)
            if lag is None:
                status = CONVERGED
                event["outcome"] = "not singular"
                break
            # The update partition restarts on every singular test; the
            # sequencer then stops when the count is over the limit.
            restart_count += 1
            regions[best] = orthogonal_restart(regions[best])
            event["restart_taps"] = regions[best].copy()
            free = ({0, 1, 2} - {best, candidate_region}).pop()
            current, best = best, free
            best_valid = False
            best_energy = ENERGY_FULL
            halvings = 0
            exclude = False
            if restart_count > registers["RESTART_LIMIT"]:
                status = RESTART_LIMIT
                event["outcome"] = "singular at lag %d, restart limit" % lag
                break
            event["outcome"] = "singular at lag %d, restart %d" % (lag, restart_count)

        # Write-back and registers
        self.status = status
        self.taps_written = status == CONVERGED or (status == PASS_LIMIT and best_valid)
        self.written = regions[best].copy() if self.taps_written else None
        self.pass_count = pass_count
        self.restart_count = restart_count
        self.best_energy = best_energy
        self.best_valid = best_valid
        self.start_taps = start

    def register_values(self):
        energy = self.last_energy if self.last_energy is not None else 0
        return {
            "PASS_COUNT": self.pass_count & 0xFF,
            "RESTART_COUNT": self.restart_count,
            "ENERGY": energy >> 2,
            "BEST_ENERGY": self.best_energy >> 2,
            "POWER": (self.power["p"] << 16) | self.power["pm"],
        }

    def expect_words(self):
        registers = self.registers
        words = [registers[name] for name in ("PASS_LIMIT", "RESTART_LIMIT", "MU_BASE", "CONV_SHIFT", "MAX_HALVINGS")]
        words.append(0 if self.warm_words is None else 1)
        words.extend(self.warm_words if self.warm_words is not None else [0] * 60)
        values = self.register_values()
        words.append(self.status)
        words.append(1 if self.taps_written else 0)
        words.extend(values[name] for name in ("PASS_COUNT", "RESTART_COUNT", "ENERGY", "BEST_ENERGY", "POWER"))
        words.extend(taps_to_words(self.written) if self.taps_written else [0] * 60)
        words.append(len(self.passes))
        words.extend(record["energy"] >> 2 for record in self.passes)
        for word in words:
            assert 0 <= word < (1 << 32)
        return words

    def saturation_summary(self):
        totals = {}
        for record in self.passes:
            for key, value in record["saturation"].items():
                totals[key] = totals.get(key, 0) + value
        totals["correlation"] = sum(event["clamps"] for event in self.events)
        return totals


def correlation_coefficient(totals, px, py):
    # y8 carries y / 64 and P carries |y|^2 / 256, so the coefficient is |C| / (4 sqrt(Px Py))
    if px == 0 or py == 0:
        return 0.0
    largest = max(totals[2 * j] ** 2 + totals[2 * j + 1] ** 2 for j in range(len(LAGS)))
    return float(np.sqrt(largest / (16.0 * px * py)))


# Case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_case(prefix):
    """Beats, registers and warm-start words of a case from its two hex files."""
    beats = read_hex(prefix + ".beats.hex")
    expect = read_hex(prefix + ".expect.hex")
    if len(beats) != BEATS:
        raise ValueError("%s.beats.hex has %d beats, not %d" % (prefix, len(beats), BEATS))
    if len(expect) < 134:
        raise ValueError("%s.expect.hex is too short" % prefix)
    names = ("PASS_LIMIT", "RESTART_LIMIT", "MU_BASE", "CONV_SHIFT", "MAX_HALVINGS")
    registers = dict(zip(names, expect[0:5]))
    warm = expect[6:66] if expect[5] else None
    return beats, registers, warm, expect


def tap_text(taps):
    lines = []
    for b, name in enumerate(BRANCHES):
        cells = " ".join("%11s" % ("%d%+dj" % (taps[b, k, 0], taps[b, k, 1])) for k in range(TAPS))
        lines.append("    %s %s" % (name, cells))
    return lines


def trace_lines(acquisition):
    registers = acquisition.registers
    power = acquisition.power
    lines = [
        "registers  PASS_LIMIT %d  RESTART_LIMIT %d  MU_BASE %d  CONV_SHIFT %d  MAX_HALVINGS %d" % (
            registers["PASS_LIMIT"], registers["RESTART_LIMIT"], registers["MU_BASE"], registers["CONV_SHIFT"], registers["MAX_HALVINGS"]),
        "power      Psum %d  Pm %d  p %d  c %d  R2 %d  sh0 %d  warm start %s  error %s" % (
            power["psum"], power["pm"], power["p"], power["centre"], power["r2"], acquisition.sh0,
            "software" if acquisition.warm_words is not None else "default",
            "rounded" if acquisition.rounding else "truncated"),
    ]
    events = {event["after_pass"]: event for event in acquisition.events}
    for record in acquisition.passes:
        current, candidate, best = record["pointers"]
        lines.append("pass %2d  sh %2d  E %11d  Eb %11d  %-24s hv %d  cur %d cand %d best %d" % (
            record["index"], record["sh"], record["energy"], record["best_energy"],
            record["decision"], record["hv"], current, candidate, best))
        for lane, (energy, px, py) in enumerate(record["lane_stats"]):
            lines.append("    lane %d  energy %08x  Px %08x  Py %08x" % (lane, energy, px, py))
        clamps = record["saturation"]
        lines.append("    clamps  y %d  d %d  e %d  gradient %d  taps %d" % (
            clamps["y"], clamps["d"], clamps["e"], clamps["gradient"], clamps["taps"]))
        lines.append("    candidate")
        lines.extend(tap_text(record["candidate"]))
        event = events.get(record["index"])
        if event:
            lines.append("    correlation  Px %d  Py %d  coefficient %.3f  %s" % (
                event["px"], event["py"], event["coefficient"], event["outcome"]))
            for lane, words in enumerate(event["words"]):
                lines.append("    lane %d  " % lane + " ".join("%07x" % (w & 0xFFFFFFF) for w in words))
            if "restart_taps" in event:
                lines.append("    restarted set")
                lines.extend(tap_text(event["restart_taps"]))
    lines.append("status %s  taps written %d  PASS_COUNT %d  RESTART_COUNT %d" % (
        STATUS_NAMES[acquisition.status], int(acquisition.taps_written), acquisition.pass_count, acquisition.restart_count))
    return lines


def packed(values, width):
    """Signed values packed low first into one word, each width bits."""
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & ((1 << width) - 1)) << (index * width)
    return word


def write_vectors(acquisition, pass_index, out):
    """Per-lane and update vectors of one pass, as hex files for the unit benches."""
    record = acquisition.passes[pass_index - 1]
    taps = record["taps"]
    r2 = acquisition.power["r2"]
    os.makedirs(out, exist_ok=True)

    def dump(name, words, digits):
        with open(os.path.join(out, name), "w") as handle:
            handle.writelines("%0*x\n" % (digits, word & ((1 << (4 * digits)) - 1)) for word in words)

    tap_bus = [sum(tap_word(taps[b, k, 0], taps[b, k, 1]) << (28 * b) for b in range(4)) for k in range(TAPS)]
    dump("tap_data.hex", tap_bus, 28)
    dump("current.hex", taps_to_words(taps), 7)
    dump("candidate.hex", taps_to_words(record["candidate"]), 7)
    dump("settings.hex", [r2, record["sh"]], 8)

    for lane in range(LANES):
        segment = lane_segment(acquisition.samples, lane)
        result = lane_filter(segment, taps, r2, acquisition.rounding)
        gradient, _ = lane_gradient(segment, result["e_x"], result["e_y"])
        correlation, _ = lane_correlation(result["y_x"], result["y_y"])
        outputs = [packed(list(x) + list(y), 16) for x, y in zip(result["y_x"], result["y_y"])]
        errors = [packed(list(x) + list(y), 16) for x, y in zip(result["e_x"], result["e_y"])]
        prefix = "lane%d." % lane
        dump(prefix + "outputs.hex", outputs, 16)
        dump(prefix + "errors.hex", errors, 16)
        dump(prefix + "stats.hex", result["stats"], 8)
        dump(prefix + "gradient.hex", gradient, 8)
        dump(prefix + "correlation.hex", correlation, 8)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Acquisition engine reference model")
    sub = parser.add_subparsers(dest="command", required=True)
    trace = sub.add_parser("trace", help="per-pass trace of one case")
    trace.add_argument("case", help="case path without suffix, for example tests/cases/workload")
    trace.add_argument("--rounding", action="store_true", help="error rounded and clamped as in the late change")
    vectors = sub.add_parser("vectors", help="lane and update vectors of one pass")
    vectors.add_argument("case", help="case path without suffix")
    vectors.add_argument("--pass", dest="pass_index", type=int, default=1, help="pass number, from 1")
    vectors.add_argument("--out", required=True, help="folder for the hex files")
    vectors.add_argument("--rounding", action="store_true")
    args = parser.parse_args(argv)

    beats, registers, warm, _ = read_case(args.case)
    acquisition = Acquisition(beats, registers, warm, rounding=args.rounding)
    if args.command == "trace":
        print("\n".join(trace_lines(acquisition)))
    else:
        if not 1 <= args.pass_index <= len(acquisition.passes):
            parser.error("the case has passes 1 to %d" % len(acquisition.passes))
        write_vectors(acquisition, args.pass_index, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
