#!/usr/bin/env python3
"""Writes the testbench cases into tests/cases from fixed seeds."""

import argparse
import os
import sys

import numpy as np

import cma_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_OUT = os.path.join(HERE, "..", "tests", "cases")

NOMINAL_RMS = 36.0
SYMBOLS = 1100
EDGE_LAGS = (6, 4, 0)

# Exponents that no other case reaches. The workload, amplitude_half,
# lowpower, fullscale and allzero blocks give 10, 8, 6, 12 and 0.
POWER_EXPONENTS = (1, 2, 3, 4, 5, 7, 9, 11, 13, 14, 15)


# Signal

def constellation(rng, count, order):
    if order == 4:
        levels = np.array([-1.0, 1.0])
    else:
        levels = np.array([-3.0, -1.0, 1.0, 3.0])
    symbols = rng.choice(levels, count) + 1j * rng.choice(levels, count)
    return symbols / np.sqrt(np.mean(np.abs(levels) ** 2) * 2)


def raised_cosine(rolloff, span, offset):
    """Raised-cosine pulse sampled at T/2, centred at offset samples."""
    t = (np.arange(-2 * span, 2 * span + 1) - offset) / 2.0
    pulse = np.sinc(t)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    # The removable singularity at |t| = 1/(2 rolloff) takes its limit value
    near = np.abs(denominator) < 1e-9
    limit = np.pi / 4 * np.sinc(1.0 / (2 * rolloff))
    window = np.where(near, limit, np.cos(np.pi * rolloff * t) / np.where(near, 1.0, denominator))
    return pulse * window


def shaped(symbols, pulse):
    upsampled = np.zeros(2 * len(symbols), dtype=complex)
    upsampled[::2] = symbols
    return np.convolve(upsampled, pulse, mode="same")


def line_signal(seed, order=4, rotation=0.45, phase=0.4, memory=None, snr_db=22.0,
                timing=0.35, single_pol=None):
    """Received signal and noise of both polarizations at T/2, unit signal power, kept apart for scaling"""
    rng = np.random.default_rng(seed)
    pulse = raised_cosine(0.25, 10, timing)
    sx = shaped(constellation(rng, SYMBOLS, order), pulse)
    sy = shaped(constellation(rng, SYMBOLS, order), pulse)

    if single_pol is not None:
        rx_x = sx
        rx_y = single_pol * sx
    else:
        cos_r = np.cos(rotation)
        sin_r = np.sin(rotation)
        rx_x = cos_r * sx - sin_r * np.exp(-1j * phase) * sy
        rx_y = sin_r * np.exp(1j * phase) * sx + cos_r * sy

    if memory is None:
        memory = np.array([0.04 - 0.03j, 0.12 + 0.05j, 1.0, -0.10 + 0.08j, 0.05j])
    rx_x = np.convolve(rx_x, memory, mode="same")
    rx_y = np.convolve(rx_y, memory, mode="same")

    # Drop the ramp-up and keep 2,048 samples with the symbol centres near odd samples
    start = 41
    rx_x = rx_x[start:start + 2 * model.BEATS]
    rx_y = rx_y[start:start + 2 * model.BEATS]
    scale = 1.0 / np.sqrt(np.mean(np.abs(rx_x) ** 2 + np.abs(rx_y) ** 2) / 2)
    rx_x *= scale
    rx_y *= scale

    sigma = np.sqrt(10 ** (-snr_db / 10) / 2)
    noise_x = sigma * (rng.standard_normal(len(rx_x)) + 1j * rng.standard_normal(len(rx_x)))
    noise_y = sigma * (rng.standard_normal(len(rx_y)) + 1j * rng.standard_normal(len(rx_y)))
    return (rx_x, rx_y), (noise_x, noise_y)


def quantize(signal_x, signal_y):
    rounded = [np.round(value) for value in (signal_x.real, signal_x.imag, signal_y.real, signal_y.imag)]
    clipped = sum(int(np.count_nonzero((part < -128) | (part > 127))) for part in rounded)
    parts = [np.clip(part, -128, 127).astype(np.int64) for part in rounded]
    return model.pack_beats(*parts), clipped


def block(clean, noise, signal_rms, noise_rms=None):
    # Both levels are RMS per polarization
    if noise_rms is None:
        noise_rms = signal_rms
    x = clean[0] * signal_rms + noise[0] * noise_rms
    y = clean[1] * signal_rms + noise[1] * noise_rms
    return quantize(x, y)


# Warm starts

def warm_words(taps):
    return model.taps_to_words(taps)


def singular_start(centre, lag_taps):
    taps = np.zeros((4, model.TAPS, 2), dtype=np.int64)
    taps[0, 7, 0] = centre
    taps[2, lag_taps, 0] = centre
    return taps


# Correlation at one half
#
# hxx(7 + lag) = hyx(7 - lag) = c puts the X output into the Y output at the
# given lag, and hyy(7) adds the other polarization to dilute it.

EDGE_REGISTERS = {"RESTART_LIMIT": 0, "MU_BASE": 31, "CONV_SHIFT": 0, "MAX_HALVINGS": 0}


def edge_start(centre, lag, partner):
    taps = np.zeros((4, model.TAPS, 2), dtype=np.int64)
    taps[0, 7 + lag, 0] = centre
    taps[2, 7 - lag, 0] = centre
    taps[3, 7] = partner
    return taps


def strongest_lag(samples, taps, r2):
    """Lag of the largest |C(l)|^2 with that value and the threshold 4 Px Py."""
    lanes, _, px, py = model.filter_pass(samples, taps, r2)
    words = [model.lane_correlation(lane["y_x"], lane["y_y"])[0] for lane in lanes]
    _, totals = model.singular_test(words, px, py)
    magnitudes = [totals[2 * j] ** 2 + totals[2 * j + 1] ** 2 for j in range(len(model.LAGS))]
    index = int(np.argmax(magnitudes))
    return model.LAGS[index], magnitudes[index], 4 * px * py


def edge_partners(samples, centre, r2, lag):
    """hyy(7) just on each side of the threshold: (singular, not singular)."""
    low = 0
    high = 8191
    while high - low > 1:
        middle = (low + high) // 2
        _, magnitude, threshold = strongest_lag(samples, edge_start(centre, lag, (middle, 0)), r2)
        if magnitude > threshold:
            low = middle
        else:
            high = middle

    # The imaginary part trims the margin to a few parts in a million
    found = {True: None, False: None}
    for imaginary in range(48):
        for real in (low, high):
            partner = (real, imaginary)
            strongest, magnitude, threshold = strongest_lag(samples, edge_start(centre, lag, partner), r2)
            assert strongest == lag
            singular = magnitude > threshold
            margin = abs(magnitude - threshold) / threshold
            if found[singular] is None or margin < found[singular][0]:
                found[singular] = (margin, partner)
    return found[True][1], found[False][1]


# Restart with saturated negation
#
# Identical X and Y taps lock both outputs to X. The restart negates the Q
# part of hxx(3) and the I part of hxy(11), both -8192, so both saturate.

def saturating_restart_start(centre):
    taps = np.zeros((4, model.TAPS, 2), dtype=np.int64)
    taps[0, 7, 0] = centre
    taps[0, 3, 1] = -8192
    taps[1, 11, 0] = -8192
    taps[2] = taps[0]
    taps[3] = taps[1]
    return taps


# Exact ties at the singular threshold
#
# With hxx(7) = 64 and hyy(7) = 5120 (1/64 and 1.25), y_x(n) = s_x(2n + 7) and
# y_y(n) = 80 s_y(2n + 7). Lane 0 carries one symbol with y_x = (a, b) and
# y_y = (80, 0), so y8_y = 1, and a few symbols with y_y = 0 that add only to
# Px. Every other sample is zero. Then C(0) = (a, b), Py = 25 and
# 4 Px Py = 100 Px, so |C(0)|^2 - 4 Px Py is a small integer that we choose,
# and every other lag is zero. The low bits of a and b are not all zero, so
# an error of a few units in a sum or a square, or a bias on the zero
# background, changes the result.

TIE_SYMBOL = 100
TIE_FILLERS = (120, 135, 150)


def tie_block(a, b, fillers):
    parts = [np.zeros(2 * model.BEATS, dtype=np.int64) for _ in range(4)]
    t = 2 * TIE_SYMBOL + 7
    parts[0][t] = a
    parts[1][t] = b
    parts[2][t] = 1
    for symbol, value in zip(TIE_FILLERS, fillers):
        parts[0][2 * symbol + 7] = value
    return model.pack_beats(*parts)


def tie_start():
    taps = np.zeros((4, model.TAPS, 2), dtype=np.int64)
    taps[0, 7, 0] = 64
    taps[3, 7, 0] = 5120
    return taps


# Case table

def build_cases():
    clean, noise = line_signal(seed=11)
    cases = []

    def add(name, beats, note, registers=None, warm=None, clipped=0, compare=None):
        cases.append({"name": name, "beats": beats, "note": note, "registers": registers or {},
                      "warm": warm, "clipped": clipped, "compare": compare})

    workload, clipped = block(clean, noise, NOMINAL_RMS)
    add("workload", workload, "Sustained acquisition of a QPSK block at nominal power.", clipped=clipped)
    add("passlimit_a", workload, "The workload block stopped by PASS_LIMIT 2.", {"PASS_LIMIT": 2})
    add("passlimit_b", workload, "The workload block stopped by PASS_LIMIT 4.", {"PASS_LIMIT": 4})

    beats, clipped = block(clean, noise, NOMINAL_RMS / 4, NOMINAL_RMS)
    add("lowpower", beats, "The workload signal at a quarter of the amplitude over the same absolute noise.",
        clipped=clipped)

    # At this drive Pm sits just under the top of its octave, so the starting gain is high
    beats, clipped = block(clean, noise, 90.0)
    add("fullscale", beats, "The workload block driven to full scale, with its peaks clipped at the 8-bit range.",
        clipped=clipped)

    add("allzero", [0] * model.BEATS, "Every sample zero.")

    beats, clipped = block(clean, noise, NOMINAL_RMS / 2)
    add("amplitude_half", beats, "The whole workload block, noise included, at half the amplitude.",
        clipped=clipped, compare="workload")
    beats, clipped = block(clean, noise, NOMINAL_RMS / 4)
    add("amplitude_quarter", beats, "The whole workload block, noise included, at a quarter of the amplitude.",
        clipped=clipped, compare="workload")

    single_clean, single_noise = line_signal(seed=23, single_pol=0.7 * np.exp(0.9j))
    beats, clipped = block(single_clean, single_noise, NOMINAL_RMS)
    add("singlepol", beats, "One polarization launched, the other received as 0.7 exp(0.9j) times it.",
        {"RESTART_LIMIT": 1, "CONV_SHIFT": 4}, clipped=clipped)

    centre = model.normalize(model.unpack_beats(workload))["centre"]
    add("singular0", workload, "Software warm start with hxx(7) = hyx(7) = c, so both outputs start on X.",
        {"CONV_SHIFT": 4}, warm=warm_words(singular_start(centre, 7)))
    add("singularlag", workload, "Software warm start with hxx(7) = hyx(9) = c, so y_y(n) = y_x(n-1).",
        {"CONV_SHIFT": 4}, warm=warm_words(singular_start(centre, 9)))

    reacquire_clean, reacquire_noise = line_signal(seed=31)
    beats, clipped = block(reacquire_clean, reacquire_noise, NOMINAL_RMS)
    good = model.Acquisition(workload).written
    add("warmstart", beats, "A new block on the same line, warm-started from the workload's written taps.",
        warm=warm_words(good), clipped=clipped)

    add("restore", workload, "The workload block with MU_BASE 5, so steps are eight times larger.",
        {"MU_BASE": 5})

    add("passlimit_zero", workload, "The workload block with PASS_LIMIT 0, which stops before the first pass.",
        {"PASS_LIMIT": 0})

    # Both passes run on the warm-start set (sh 30 leaves it unchanged), the
    # second settles at once, and the correlation test then decides alone
    samples = model.unpack_beats(workload)
    r2 = model.normalize(samples)["r2"]
    for lag in EDGE_LAGS:
        above, below = edge_partners(samples, centre, r2, lag)
        add("edge%d_above" % lag, workload,
            "Software warm start that puts X into Y at lag %d, diluted by hyy(7) = %d%+dj so that the correlation "
            "coefficient is just above one half. The test fires and the engine stops with RESTART_LIMIT." % (
                lag, above[0], above[1]), EDGE_REGISTERS, warm=warm_words(edge_start(centre, lag, above)))
        add("edge%d_below" % lag, workload,
            "The same start at lag %d with hyy(7) = %d%+dj, just below one half, so the warm-start set is "
            "written back as converged." % (lag, below[0], below[1]),
            EDGE_REGISTERS, warm=warm_words(edge_start(centre, lag, below)))

    # 4901 = 50^2 + 49^2 against 4 x 49 x 25 = 4900, and 2600 against 2600
    add("tie_above", tie_block(50, 49, (80, 32, 16)),
        "A sparse block in which |C(0)|^2 exceeds 4 Px Py by exactly 1, so the test fires.", EDGE_REGISTERS,
        warm=warm_words(tie_start()))
    add("tie_exact", tie_block(46, 22, (64,)),
        "A sparse block in which |C(0)|^2 equals 4 Px Py exactly. The comparison is strict, so the outputs are not "
        "singular and the warm-start set is written back.", EDGE_REGISTERS, warm=warm_words(tie_start()))

    add("restart_saturated", workload,
        "Software warm start with identical X and Y taps, holding -8192 in the Q part of hxx(3) and the I part of "
        "hxy(11). Both outputs lock to X, and the restart saturates the negation of those two parts. MU_BASE 31 keeps "
        "the taps still, and with MAX_HALVINGS 1 each half of the run restores once with sh0 + hv = 31 clamped to 30.",
        {"MU_BASE": 31, "MAX_HALVINGS": 1, "RESTART_LIMIT": 1}, warm=warm_words(saturating_restart_start(centre)))

    add("overstep", workload,
        "The workload block with MU_BASE 0 and MAX_HALVINGS 0. The first step overshoots, the candidate taps saturate "
        "both ways, and the next pass saturates outputs, errors, gradient sums and the lane energies.",
        {"MU_BASE": 0, "MAX_HALVINGS": 0})

    # One pass at each remaining exponent. The pass limit writes the default
    # warm-start set back, so its centre tap shows, and ENERGY rests on R2.
    for exponent in POWER_EXPONENTS:
        if exponent == 15:
            beats = model.pack_beats(*[np.full(2 * model.BEATS, -128, dtype=np.int64)] * 4)
            clipped = 0
            note = "Every part of every sample at -128, the only block whose Pm reaches 32,768 (p = 15)."
        else:
            beats, clipped = block(clean, noise, np.sqrt(1.5 * 2 ** exponent))
            note = "The workload signal at a mean power of about 1.5 x 2^%d, so p = %d, stopped after one pass." % (
                exponent, exponent)
        add("power%d" % exponent, beats, note, {"PASS_LIMIT": 1}, clipped=clipped)

    # At MU_BASE 30 no tap moves, so every round takes two passes and ends in
    # a singular test at lag 0, and the count passes fifteen
    beats, clipped = block(clean, noise, NOMINAL_RMS / 2)
    x_i, x_q, _, _ = model.unpack_beats(beats)
    add("restart_count_16", model.pack_beats(x_i, x_q, x_i, x_q),
        "The half-amplitude workload block with its Y samples equal to its X samples (p = 8), RESTART_LIMIT 15, "
        "PASS_LIMIT 255, MU_BASE 30 and MAX_HALVINGS 0. No tap moves, the default set is singular at lag 0 in every "
        "round, and the engine stops after the sixteenth restart with RESTART_COUNT 16.",
        {"RESTART_LIMIT": 15, "PASS_LIMIT": 255, "MU_BASE": 30, "MAX_HALVINGS": 0}, clipped=clipped)
    return cases


# Output

def relative_taps(taps):
    """Taps as complex values over the largest one, so blocks at different power compare."""
    values = taps[:, :, 0] + 1j * taps[:, :, 1]
    return values / np.max(np.abs(values))


def dispersion(acquisition):
    """CMA cost of the written set, mean((|y|^2 - R2)^2) / R2^2 over both outputs"""
    r2 = acquisition.power["r2"]
    lanes, _, _, _ = model.filter_pass(acquisition.samples, acquisition.written, r2, acquisition.rounding)
    outputs = np.concatenate([np.concatenate([lane["y_x"], lane["y_y"]]) for lane in lanes]).astype(float)
    power = outputs[:, 0] ** 2 + outputs[:, 1] ** 2
    return float(np.mean((power - r2) ** 2) / r2 ** 2)


def comparison_lines(acquisition, reference, name):
    difference = np.max(np.abs(relative_taps(acquisition.written) - relative_taps(reference.written)))
    return [
        "against %s: passes %d here and %d there, largest tap difference %.4f of the largest tap" % (
            name, len(acquisition.passes), len(reference.passes), difference),
        "",
    ]


def summary(case, acquisition, reference=None):
    lines = [case["name"], "", case["note"], ""]
    lines.extend(model.trace_lines(acquisition)[:2])
    lines.append("samples clipped at the 8-bit range: %d" % case["clipped"])
    lines.append("")
    lines.append("pass  sh  energy E      best Eb       decision                 hv  cur cand best")
    events = {event["after_pass"]: event for event in acquisition.events}
    for record in acquisition.passes:
        current, candidate, best = record["pointers"]
        lines.append("%4d  %2d  %11d  %11d  %-24s %2d   %d    %d    %d" % (
            record["index"], record["sh"], record["energy"], record["best_energy"], record["decision"],
            record["hv"], current, candidate, best))
        event = events.get(record["index"])
        if event:
            lines.append("      correlation coefficient %.3f (singular above 0.5), %s" % (event["coefficient"], event["outcome"]))
    lines.append("")

    values = acquisition.register_values()
    lines.append("status %d (%s), taps written %d" % (acquisition.status, model.STATUS_NAMES[acquisition.status], int(acquisition.taps_written)))
    for name in ("PASS_COUNT", "RESTART_COUNT", "ENERGY", "BEST_ENERGY", "POWER"):
        lines.append("%-13s 0x%08x" % (name, values[name]))
    lines.append("")

    clamps = acquisition.saturation_summary()
    lines.append("saturation over all passes: %s" % ("yes" if any(clamps.values()) else "none"))
    counts = tuple(clamps.get(key, 0) for key in ("y", "d", "e", "stats", "gradient", "taps", "correlation"))
    lines.append("  outputs y %d, modulus d %d, errors e %d, statistics %d, gradient sums %d, taps %d, correlation sums %d"
                 % counts)
    lines.append("")

    if acquisition.taps_written and acquisition.power["pm"] > 0:
        lines.append("modulus dispersion of the written set: %.4f" % dispersion(acquisition))
        lines.append("")

    if reference is not None and acquisition.taps_written and reference.taps_written:
        lines.extend(comparison_lines(acquisition, reference, case["compare"]))

    lines.append("cycle estimate at four MACs: %d (%d passes, %d correlation passes)" % (
        cycle_estimate(acquisition), len(acquisition.passes), len(acquisition.events)))
    lines.append("")

    if acquisition.taps_written:
        lines.append("taps written")
        lines.extend(model.tap_text(acquisition.written))
    else:
        lines.append("no taps written")
    return "\n".join(lines) + "\n"


def cycle_estimate(acquisition):
    """Upper estimate with every pass at its limit of 8,200 cycles."""
    load = 1024
    init = 64
    pass_cycles = 8200
    correlation = 3735 + 4 * 249 + 300
    writeback = 2 * 60 + 16
    return load + init + pass_cycles * len(acquisition.passes) + correlation * len(acquisition.events) + writeback


def write_case(out, case, acquisition, reference=None):
    prefix = os.path.join(out, case["name"])
    with open(prefix + ".beats.hex", "w") as handle:
        handle.writelines("%016x\n" % beat for beat in case["beats"])
    with open(prefix + ".expect.hex", "w") as handle:
        handle.writelines("%08x\n" % word for word in acquisition.expect_words())
    with open(prefix + ".txt", "w") as handle:
        handle.write(summary(case, acquisition, reference))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases")
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("--only", nargs="*", help="case names to write")
    parser.add_argument("--rounding", action="store_true", help="expect the rounded error of the late change")
    args = parser.parse_args(argv)

    os.makedirs(args.out, exist_ok=True)
    results = {}
    total_passes = 0
    total_cycles = 0
    for case in build_cases():
        acquisition = model.Acquisition(case["beats"], case["registers"], case["warm"], rounding=args.rounding)
        results[case["name"]] = acquisition
        if args.only and case["name"] not in args.only:
            continue
        write_case(args.out, case, acquisition, results.get(case["compare"]))
        cycles = cycle_estimate(acquisition)
        total_passes += len(acquisition.passes)
        total_cycles += cycles
        print("%-18s %-13s passes %2d  correlation %d  restarts %d  cycles %7d" % (
            case["name"], model.STATUS_NAMES[acquisition.status], len(acquisition.passes), len(acquisition.events),
            acquisition.restart_count, cycles))
    print("total passes %d, cycles %d" % (total_passes, total_cycles))
    return 0


if __name__ == "__main__":
    sys.exit(main())
