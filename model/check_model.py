#!/usr/bin/env python3
"""Self-check of the reference model and of the committed cases."""

import argparse
import glob
import os
import sys

import numpy as np

import cma_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_CASES = os.path.join(HERE, "..", "tests", "cases")

results = []


def check(name, condition, detail=""):
    results.append((name, bool(condition)))
    if not condition:
        print("FAIL %s %s" % (name, detail))


# Scalar references, written straight from the number formats

def scalar_sat(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def scalar_lane(segment, taps, r2, rounding):
    x_i, x_q, y_i, y_q = (part.tolist() for part in segment)
    h = taps.tolist()
    outputs = {"x": [], "y": []}
    errors = {"x": [], "y": []}
    moduli = {"x": [], "y": []}
    for n in range(model.SYMBOLS):
        for name, first, second in (("x", 0, 1), ("y", 2, 3)):
            acc_i = 0
            acc_q = 0
            for k in range(model.TAPS):
                t = 2 * n + 14 - k
                for b, s_i, s_q in ((first, x_i[t], x_q[t]), (second, y_i[t], y_q[t])):
                    acc_i += h[b][k][0] * s_i - h[b][k][1] * s_q
                    acc_q += h[b][k][0] * s_q + h[b][k][1] * s_i
            out = (scalar_sat(acc_i >> 6, 16), scalar_sat(acc_q >> 6, 16))
            d = scalar_sat((out[0] ** 2 + out[1] ** 2 - r2) >> 8, 24)
            if rounding:
                e = tuple(max(-16383, min(16383, (v * d + 2048) >> 12)) for v in out)
            else:
                e = tuple(scalar_sat((v * d) >> 12, 16) for v in out)
            outputs[name].append(out)
            errors[name].append(e)
            moduli[name].append(d)
    return outputs, errors, moduli


def scalar_gradient(segment, e_x, e_y):
    x_i, x_q, y_i, y_q = (part.tolist() for part in segment)
    words = []
    for k in range(model.TAPS):
        for e in (e_x, e_y):
            for s_i, s_q in ((x_i, x_q), (y_i, y_q)):
                total_i = 0
                total_q = 0
                for n in range(model.SYMBOLS):
                    t = 2 * n + 14 - k
                    a_i, a_q = int(e[n][0]), int(e[n][1])
                    total_i = scalar_sat(total_i + a_i * s_i[t] + a_q * s_q[t], 28)
                    total_q = scalar_sat(total_q + a_q * s_i[t] - a_i * s_q[t], 28)
                words.extend([total_i, total_q])
    return words


def scalar_correlation(y_x, y_y):
    words = []
    for lag in model.LAGS:
        total_i = 0
        total_q = 0
        for m in range(model.SYMBOLS):
            n = m if lag >= 0 else m + lag
            if n < 0 or n - lag < 0 or n > 248 or n - lag > 248:
                continue
            a_i, a_q = int(y_x[n][0]), int(y_x[n][1])
            b_i = scalar_sat(int(y_y[n - lag][0]) >> 6, 8)
            b_q = scalar_sat(int(y_y[n - lag][1]) >> 6, 8)
            total_i = scalar_sat(total_i + a_i * b_i + a_q * b_q, 28)
            total_q = scalar_sat(total_q + a_q * b_i - a_i * b_q, 28)
        words.extend([total_i, total_q])
    return words


# Checks of the rules

def check_table():
    for p, (centre, r2) in enumerate(model.CENTRE_TABLE):
        expected_c = min(8191, int(round(131072 / np.sqrt(1.5 * 2 ** p))))
        expected_r2 = int(round(expected_c ** 2 * 1.5 * 2 ** p / 4096))
        check("table p=%d" % p, (centre, r2) == (expected_c, expected_r2), "%s" % ((centre, r2),))


def check_beats(rng):
    parts = [rng.integers(-128, 128, 2 * model.BEATS) for _ in range(4)]
    beats = model.pack_beats(*parts)
    back = model.unpack_beats(beats)
    check("beat round trip", all(np.array_equal(a, b) for a, b in zip(parts, back)))
    # XI of the even sample in 7:0, YQ of the odd sample in 63:56
    single = [0x80000000000000FF] + [0] * (model.BEATS - 1)
    x_i, x_q, y_i, y_q = model.unpack_beats(single)
    check("beat layout", x_i[0] == -1 and y_q[1] == -128 and x_q[0] == 0 and y_q[0] == 0)


def check_power():
    samples = tuple(np.full(2 * model.BEATS, value, dtype=np.int64) for value in (16, 16, 0, 0))
    power = model.normalize(samples)
    check("power exponent", power["pm"] == 256 and power["p"] == 8 and power["centre"] == 6689)
    zero = tuple(np.zeros(2 * model.BEATS, dtype=np.int64) for _ in range(4))
    check("power of zero block", model.normalize(zero)["p"] == 0)


def check_lane(rng, rounding):
    segment = tuple(rng.integers(-128, 128, model.LANE_SAMPLES) for _ in range(4))
    taps = rng.integers(-8192, 8192, (4, model.TAPS, 2))
    r2 = 4193376
    lane = model.lane_filter(segment, taps, r2, rounding)
    outputs, errors, moduli = scalar_lane(segment, taps, r2, rounding)
    check("filter outputs rounding=%s" % rounding,
          np.array_equal(lane["y_x"], np.array(outputs["x"])) and np.array_equal(lane["y_y"], np.array(outputs["y"])))
    check("errors rounding=%s" % rounding,
          np.array_equal(lane["e_x"], np.array(errors["x"])) and np.array_equal(lane["e_y"], np.array(errors["y"])))
    check("random taps saturate errors rounding=%s" % rounding, lane["saturation"]["e"] > 0)

    energy = sum((dx * dx + dy * dy) >> 14 for dx, dy in zip(moduli["x"], moduli["y"]))
    px = sum((v[0] ** 2 + v[1] ** 2) >> 8 for v in outputs["x"])
    py = sum((v[0] ** 2 + v[1] ** 2) >> 8 for v in outputs["y"])
    full = (1 << 32) - 1
    check("statistics words rounding=%s" % rounding, lane["stats"] == (min(energy, full), min(px, full), min(py, full)))

    words, clamps = model.lane_gradient(segment, lane["e_x"], lane["e_y"])
    check("gradient words", words == scalar_gradient(segment, errors["x"], errors["y"]))
    check("gradient saturates on random taps", clamps > 0)

    corr, _ = model.lane_correlation(lane["y_x"], lane["y_y"])
    check("correlation words", corr == scalar_correlation(outputs["x"], outputs["y"]))


def check_update():
    taps = np.zeros((4, model.TAPS, 2), dtype=np.int64)
    taps[0, 0] = (8191, -8192)
    words = [0] * 120
    words[0] = -3
    words[1] = 5
    words[8] = -3
    words[9] = 5
    other = [0] * 120
    other[9] = 2
    lanes = [words, other, [0] * 120, [0] * 120]

    # G of hxx(1) is (-3, 7), so sh 1 gives delta (-1, 4) and sh 2 gives (-1, 2)
    candidate, clamps = model.candidate_set(taps, lanes, 1)
    check("candidate rounding sh 1", tuple(candidate[0, 1]) == (1, -4), "%s" % (candidate[0, 1],))
    check("candidate saturation", tuple(candidate[0, 0]) == (8191, -8192) and clamps == 2)
    candidate, _ = model.candidate_set(taps, lanes, 2)
    check("candidate rounding sh 2", tuple(candidate[0, 1]) == (1, -2), "%s" % (candidate[0, 1],))
    candidate, _ = model.candidate_set(taps, lanes, 0)
    check("candidate at sh 0", tuple(candidate[0, 1]) == (3, -7))

    taps[0, 3] = (100, -8192)
    taps[1, 4] = (-8192, 7)
    restarted = model.orthogonal_restart(taps)
    check("restart hyy", tuple(restarted[3, 11]) == (100, 8191) and tuple(restarted[3, 14]) == (8191, 8191))
    check("restart hyx", tuple(restarted[2, 10]) == (8191, 7))
    check("restart keeps X", np.array_equal(restarted[:2], taps[:2]))


def check_acquisition(acquisition, name):
    registers = acquisition.registers
    check("%s status" % name, acquisition.status in (model.CONVERGED, model.PASS_LIMIT, model.RESTART_LIMIT))
    check("%s pass count" % name, acquisition.pass_count == len(acquisition.passes) <= registers["PASS_LIMIT"])
    if acquisition.status == model.PASS_LIMIT:
        check("%s stopped at the limit" % name, acquisition.pass_count == registers["PASS_LIMIT"])
    if acquisition.status == model.RESTART_LIMIT:
        check("%s restart limit" % name, acquisition.restart_count == registers["RESTART_LIMIT"] + 1 and not acquisition.taps_written)
    if acquisition.status == model.CONVERGED:
        check("%s converged with taps" % name, acquisition.taps_written and acquisition.events and acquisition.events[-1]["lag"] is None)

    # Eb is the least energy judged since the last restart
    restarts = {event["after_pass"] for event in acquisition.events if "restart_taps" in event}
    best = model.ENERGY_FULL
    excluded_next = False
    previous_hv = 0
    for record in acquisition.passes:
        if excluded_next:
            check("%s pass %d excluded" % (name, record["index"]), record["decision"] == "excluded")
        if record["decision"] != "excluded":
            best = min(best, record["energy"]) if best != model.ENERGY_FULL else record["energy"]
            check("%s pass %d best energy" % (name, record["index"]), record["best_energy"] == best)
        check("%s pass %d halvings" % (name, record["index"]), record["hv"] >= previous_hv)
        excluded_next = record["decision"] == "restore"
        previous_hv = record["hv"]
        pointers = record["pointers"]
        if record["decision"] == "restore":
            check("%s pass %d restore pointer" % (name, record["index"]), pointers[0] == pointers[2])
        else:
            check("%s pass %d pointers" % (name, record["index"]), sorted(pointers) == [0, 1, 2])
        if record["index"] in restarts:
            best = model.ENERGY_FULL
            previous_hv = 0


def check_special_blocks():
    zero = model.Acquisition([0] * model.BEATS)
    check("all-zero block ends converged", zero.status == model.CONVERGED and zero.taps_written)
    check_acquisition(zero, "allzero")
    limited = model.Acquisition([0] * model.BEATS, {"PASS_LIMIT": 0})
    check("pass limit 0 writes nothing", limited.status == model.PASS_LIMIT and not limited.taps_written)


def check_case(prefix):
    name = os.path.basename(prefix)
    try:
        beats, registers, warm, expect = model.read_case(prefix)
    except (OSError, ValueError) as error:
        check("%s readable" % name, False, str(error))
        return
    with open(prefix + ".beats.hex") as handle:
        lines = handle.read().split("\n")
    check("%s beat format" % name, all(len(line) == 16 for line in lines[:-1]) and lines[-1] == "")
    acquisition = model.Acquisition(beats, registers, warm)
    words = acquisition.expect_words()
    first = next((i for i, (a, b) in enumerate(zip(words, expect)) if a != b), min(len(words), len(expect)))
    check("%s expect words" % name, words == expect, "first difference at word %d" % first)
    check("%s pass list" % name, expect[133] == len(expect) - 134 == acquisition.pass_count)
    check("%s last energy" % name, acquisition.pass_count == 0 or expect[70] == expect[-1])
    check_acquisition(acquisition, name)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Self-check of the reference model")
    parser.add_argument("--cases", default=DEFAULT_CASES, help="folder of cases to re-run")
    args = parser.parse_args(argv)

    rng = np.random.default_rng(5)
    check_table()
    check_beats(rng)
    check_power()
    check_lane(rng, False)
    check_lane(rng, True)
    check_update()
    check_special_blocks()

    prefixes = sorted(path[:-len(".beats.hex")] for path in glob.glob(os.path.join(args.cases, "*.beats.hex")))
    check("cases present in %s" % args.cases, len(prefixes) > 0)
    for prefix in prefixes:
        check_case(prefix)

    failed = sum(1 for _, ok in results if not ok)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
