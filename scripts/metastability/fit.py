#!/usr/bin/python3
# Fit tau and T0 to the sweep results and work out the synchronizer MTBF
import glob
import json
import math
import os

import numpy as np

import liberty
from sweep import WORK, read_raw

SECONDS_PER_YEAR = 365.25 * 24 * 3600
F_DATA = 190e6
PERIODS = {"1.0625 GHz": 941e-12, "1.25 GHz": 800e-12}
SETUP_UNCERTAINTY = 30e-12
BLOCK_FLOPS = 4
SYNC_CELL = "SDFHx1_ASAP7_75t_SL"
CLOCK_SLEW = {"ss": 30.0, "tt": 20.0}

# Offsets fitted, in s. The master range stops at 1e-17 s because DFFASRHQNx1 runs lose
# their balance below about 1e-18 s. The slave range starts at 1e-15 s so that every run
# resolves well after the CLK fall.
RANGES = {"master": (1e-17, 1e-13), "slave": (1e-18, 1e-15)}


def wave(run):
    return read_raw(os.path.join(WORK, run["raw"]))


def least_squares(design, y):
    coefficients = np.linalg.lstsq(design, y, rcond=None)[0]
    residual = y - design @ coefficients
    return coefficients, residual


def summary(design, y, coefficients, residual, column):
    r_squared = 1 - np.sum(residual ** 2) / np.sum((y - y.mean()) ** 2)
    sigma2 = np.sum(residual ** 2) / max(len(y) - design.shape[1], 1)
    error = math.sqrt(sigma2 * np.linalg.inv(design.T @ design)[column, column])
    return {"tau": float(-coefficients[column]), "tau_error": error, "r2": float(r_squared),
            "worst_residual": float(np.max(np.abs(residual))), "points": len(y)}


def log_fit(offsets, delays, sides=None):
    # delay = intercept(side) - tau * ln(offset), one intercept per side
    # A few runs resolve far earlier than their neighbours (solver noise), so points more
    # than five robust sigmas off the first fit are dropped and reported.
    sides = np.zeros(len(offsets), int) if sides is None else np.asarray(sides)
    count = sides.max() + 1
    design = np.column_stack([sides == side for side in range(count)] + [np.log(offsets)]).astype(float)
    coefficients, residual = least_squares(design, delays)
    sigma = 1.4826 * np.median(np.abs(residual - np.median(residual)))
    keep = np.abs(residual) <= max(5 * sigma, 1e-13)
    coefficients, residual = least_squares(design[keep], delays[keep])
    result = summary(design[keep], delays[keep], coefficients, residual, count)
    result["intercepts"] = [float(value) for value in coefficients[:count]]
    result["dropped"] = [(float(offset), float(delay))
                         for offset, delay in zip(offsets[~keep], delays[~keep])]
    return result


def resolution_time(waves, node, start, v_meta, vdd):
    # first time after the closest approach that the node is a quarter supply off the metastable level
    time_axis, voltage = waves["time"], waves[node]
    after = time_axis > start
    distance = np.abs(voltage - v_meta)
    closest = np.nonzero(after)[0][np.argmin(distance[after])]
    away = np.nonzero(distance[closest:] > 0.25 * vdd)[0]
    if not len(away):
        return None
    index = closest + away[0]
    fraction = (0.25 * vdd - distance[index - 1]) / (distance[index] - distance[index - 1])
    return float(time_axis[index - 1] + fraction * (time_axis[index] - time_axis[index - 1]))


def pair_gap(capture, hold, node, start):
    time_axis = np.linspace(start, capture["time"][-1], 200001)
    first, second = (np.interp(time_axis, waves["time"], waves[node]) for waves in (capture, hold))
    return time_axis, first, second


def divergence_tau(capture, hold, node, start):
    # growth rate of the difference between two runs either side of the balance point,
    # taken from 1 mV to 100 mV
    time_axis, first, second = pair_gap(capture, hold, node, start)
    gap = np.abs(first - second)
    begin = np.argmax(gap > 1e-3)
    end = np.argmax(gap > 1e-1)
    if end - begin < 10:
        return None
    return float(1.0 / np.polyfit(time_axis[begin:end], np.log(gap[begin:end]), 1)[0])


def analyse(path):
    with open(path) as handle:
        case = json.load(handle)
    vdd = case["corner"]["vdd"]
    balance, t_clk, t_fall = case["balance"], case["t_clk"], case["t_fall"]
    runs = case["runs"]
    nominal = next(run for run in runs if run["kind"] == "nominal")["t_cq"]

    # With CLK held high the master resolves and is watched at MS. With an early CLK fall
    # the slave takes over and is watched at SH, once the fall has passed.
    handover = t_fall < 5e-9
    low, high = RANGES["slave" if handover else "master"]
    node = "v(sh)" if handover else "v(ms)"
    start = t_fall + 40e-12 if handover else t_clk

    def offset(run):
        return abs(run["dt"] - balance)

    def in_range(run):
        return low <= offset(run) <= high and not run["unresolved"]

    # clock-to-QN against the data offset, capture side
    capture = [run for run in runs if run["captured"] and run["t_cq"] is not None and in_range(run)]
    qn_fit = log_fit(np.array([offset(run) for run in capture]),
                     np.array([run["t_cq"] for run in capture]))

    # pairs of runs at equal offsets either side
    pairs = {}
    for run in runs:
        if run["kind"] in ("capture", "hold") and not run["unresolved"]:
            pairs.setdefault(round(math.log10(offset(run)), 1), {})[run["kind"]] = run
    pairs = {key: value for key, value in pairs.items() if len(value) == 2
             and value["capture"]["captured"] and not value["hold"]["captured"]}

    # The metastable level is read from the deepest clean pair, where the two runs still
    # agree to 0.1 mV, whatever the fit range.
    deep = pairs[min(key for key in pairs if key >= -18)]
    time_axis, first, second = pair_gap(wave(deep["capture"]), wave(deep["hold"]), node, start)
    plateau = np.argmax(np.abs(first - second) > 1e-4)
    v_meta = float(0.5 * (first[plateau] + second[plateau]))
    divergence = [value for value in
                  (divergence_tau(wave(pair["capture"]), wave(pair["hold"]), node, start)
                   for key, pair in sorted(pairs.items())
                   if math.log10(low) <= key <= min(-16, math.log10(high))) if value]

    # latch resolution time on both sides, one tau and one intercept per side
    offsets, delays, sides, lags = [], [], [], []
    for run in runs:
        if not in_range(run):
            continue
        value = resolution_time(wave(run), node, start, v_meta, vdd)
        if value is None:
            continue
        offsets.append(offset(run))
        delays.append(value - t_clk)
        sides.append(0 if run["captured"] else 1)
        if run["captured"] and run["t_cq"] is not None and offset(run) >= high / 10:
            lags.append((offset(run), value - t_clk, run["t_cq"] - (value - t_clk)))
    latch_fit = log_fit(np.array(offsets), np.array(delays), sides)

    # The delay from the latch node to QN shrinks as the slave follows the MS plateau, so
    # the largest value, seen at the widest offsets, is taken. That errs towards a wider window.
    tau = latch_fit["tau"]
    capture_intercept, hold_intercept = latch_fit["intercepts"]
    # Runs dropped from the latch fit are left out here too. In the SLVT cell at TT, the
    # widest offset never comes near the metastable level, and its latch time is meaningless.
    dropped = set(latch_fit["dropped"])
    lag = max(value for where, delay, value in lags if (where, delay) not in dropped)
    output_intercept = capture_intercept + lag
    hold_share = math.exp((hold_intercept - capture_intercept) / tau)
    one_side = math.exp((output_intercept - nominal) / tau)

    return {
        "case": case["case"], "cell": case["cell"], "handover": handover,
        "high_time": t_fall - t_clk if handover else None, "vdd": vdd, "balance": balance,
        "bracket": case["bracket"][1] - case["bracket"][0], "runs": len(runs),
        "t_nominal": nominal, "v_meta": v_meta, "qn_fit": qn_fit, "latch_fit": latch_fit,
        "divergence": divergence, "lag": lag, "output_intercept": output_intercept,
        "hold_share": hold_share, "t0": one_side * (1 + hold_share), "tau": tau,
        "qn_t0": 2 * math.exp((qn_fit["intercepts"][0] - nominal) / qn_fit["tau"]),
        "qn_delays": [min(run["t_cq"] for run in capture), max(run["t_cq"] for run in capture)],
        "curve": sorted((offset(run), run["t_cq"]) for run in runs
                        if run["captured"] and run["t_cq"] is not None),
    }


def synchronizer_timing(corner):
    clock_slew = CLOCK_SLEW[corner]
    cell = liberty.Cell(corner, SYNC_CELL)
    load = 1.0 + cell.capacitance("D")
    clock_to_q = cell.arc("QN", "CLK", "rising_edge")
    t_cq = max(clock_to_q[kind].at(clock_slew, load) for kind in ("cell_rise", "cell_fall"))
    slew = max(clock_to_q[kind].at(clock_slew, load) for kind in ("rise_transition", "fall_transition"))
    setup = cell.arc("D", "CLK", "setup_rising")
    t_setup = max(setup[kind].at(slew, clock_slew) for kind in ("rise_constraint", "fall_constraint"))
    return t_cq * 1e-12, t_setup * 1e-12, slew * 1e-12, load


def window_held(edge, t_r):
    return edge["t0"] * math.exp(-t_r / edge["tau"])


def handover_t0(edge, slave, period):
    # The slave starts from the master state at the CLK fall, which has grown with the
    # master tau until then. The slave fit is moved from its own fall time to mid-period.
    shift = (period / 2 - slave["high_time"]) * (1 - slave["tau"] / edge["tau"])
    intercept = slave["output_intercept"] + shift
    return (1 + slave["hold_share"]) * math.exp((intercept - edge["t_nominal"]) / slave["tau"])


def window_handover(edge, slave, t_r, period):
    return handover_t0(edge, slave, period) * math.exp(-t_r / slave["tau"])


def mtbf(window, period):
    # each request transition is a rising or a falling edge in turn
    return 1.0 / (window * F_DATA / period)


def ps(value):
    return value * 1e12


def handover_check(results):
    # t_cq shift between two CLK fall times at equal offsets, against the model
    for early in (r for r in results if r["handover"]):
        for late in (r for r in results if r["handover"] and r["high_time"] > early["high_time"]):
            if late["case"].split("_high")[0] != early["case"].split("_high")[0]:
                continue
            held = next(r for r in results if r["case"] == early["case"].split("_high")[0])
            before, after = (dict((round(math.log10(offset), 1), delay) for offset, delay in r["curve"])
                             for r in (early, late))
            keys = [key for key in before if key in after and -18 <= key <= -16]
            measured = np.mean([after[key] - before[key] for key in keys])
            predicted = (late["high_time"] - early["high_time"]) * (1 - early["tau"] / held["tau"])
            print(f"  {late['case']} against {early['case']}: t_cq later by {ps(measured):.1f} ps "
                  f"over {len(keys)} offsets, model {ps(predicted):.1f} ps")


def main():
    results = [analyse(path) for path in sorted(glob.glob(os.path.join(WORK, "runs", "*.json")))]

    print("| case | latch | dt0 (ps) | t_cq nominal (ps) | tau, latch fit (ps) | R^2 | tau, divergence (ps) "
          "| tau, QN fit (ps) | R^2 | QN fitted (ps) | latch to QN (ps) | hold/capture | T0 (ps) |")
    print("|---" * 13 + "|")
    for r in results:
        latch, qn = r["latch_fit"], r["qn_fit"]
        divergence = "/".join(f"{ps(value):.2f}" for value in r["divergence"]) or "-"
        print(f"| {r['case']} | {'slave' if r['handover'] else 'master'} | {ps(r['balance']):.6f} "
              f"| {ps(r['t_nominal']):.1f} | {ps(latch['tau']):.2f} ± {ps(latch['tau_error']):.2f} "
              f"| {latch['r2']:.5f} | {divergence} "
              f"| {ps(qn['tau']):.2f} ± {ps(qn['tau_error']):.2f} | {qn['r2']:.5f} "
              f"| {ps(r['qn_delays'][0]):.0f} to {ps(r['qn_delays'][1]):.0f} | {ps(r['lag']):.1f} "
              f"| {r['hold_share']:.2f} | {ps(r['t0']):.3g} |")
        for label, fit in (("QN", qn), ("latch", latch)):
            if fit["dropped"]:
                print(f"  {r['case']} {label} fit dropped: " +
                      ", ".join(f"{offset:.2e} s at {ps(delay):.1f} ps" for offset, delay in fit["dropped"]))

    print("\nCLK fall check")
    handover_check(results)

    summary_out = {"fit_ranges": RANGES, "cases": results, "mtbf": []}
    for corner in ("ss", "tt"):
        held = {r["case"].split("_")[2]: r for r in results
                if r["cell"] == SYNC_CELL and f"_{corner}_" in r["case"] and not r["handover"]}
        slave = {}
        for r in sorted((r for r in results if r["cell"] == SYNC_CELL and f"_{corner}_" in r["case"]
                         and r["handover"]), key=lambda r: -r["high_time"]):
            slave[r["case"].split("_")[2]] = r
        if len(held) != 2:
            continue
        t_cq, t_setup, d_slew, load = synchronizer_timing(corner)
        print(f"\n{corner}: Liberty t_cq {ps(t_cq):.1f} ps and setup {ps(t_setup):.1f} ps "
              f"(CLK slew {CLOCK_SLEW[corner]:.0f} ps, QN load {load:.2f} fF, D slew {ps(d_slew):.1f} ps)")
        for label, period in PERIODS.items():
            if len(slave) == 2:
                pairs = [f"{edge} tau {ps(slave[edge]['tau']):.2f} ps, "
                         f"T0 {ps(handover_t0(held[edge], slave[edge], period)):.3g} ps" for edge in held]
                print(f"  {label}, slave after mid-period: " + "; ".join(pairs))
            for uncertainty in (0.0, SETUP_UNCERTAINTY):
                t_r = period - t_cq - t_setup - uncertainty
                row = {"corner": corner, "clock": label, "period": period, "uncertainty": uncertainty,
                       "t_r": t_r}
                row["held_years"] = mtbf(np.mean([window_held(held[edge], t_r) for edge in held]),
                                         period) / SECONDS_PER_YEAR
                row["qn_fit_years"] = mtbf(np.mean([held[edge]["qn_t0"] * math.exp(-t_r / held[edge]["qn_fit"]["tau"])
                                                    for edge in held]), period) / SECONDS_PER_YEAR
                text = (f"  {label} ({ps(period):.0f} ps), uncertainty {ps(uncertainty):.0f} ps: "
                        f"t_r {ps(t_r):.1f} ps, MTBF with CLK held {row['held_years']:.3g} years "
                        f"(QN fit alone {row['qn_fit_years']:.3g})")
                if len(slave) == 2:
                    window = np.mean([window_handover(held[edge], slave[edge], t_r, period) for edge in held])
                    row["years"] = mtbf(window, period) / SECONDS_PER_YEAR
                    row["block_years"] = row["years"] / BLOCK_FLOPS
                    text += (f", with the slave hand-off {row['years']:.3g} years, "
                             f"{BLOCK_FLOPS} flops {row['block_years']:.3g} years")
                summary_out["mtbf"].append(row)
                print(text)

    with open(os.path.join(WORK, "results.json"), "w") as handle:
        json.dump(summary_out, handle, indent=1)


if __name__ == "__main__":
    main()
