#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import numpy as np

# Transmit spectral mask of a 320 MHz PPDU, IEEE Std 802.11be-2024, clause 36
# (EHT PHY specification), subclause "Transmit spectral mask". Offsets in MHz
# from the channel centre against dBr, linear in dB between the corners and
# -40 dBr beyond the last one.
MASK_CORNERS = [(0.0, 0.0), (159.5, 0.0), (160.5, -20.0), (320.0, -28.0), (480.0, -40.0)]

# FILTER
INPUT_RATE = 640.0               # MSps
FACTOR = 5
OUTPUT_RATE = INPUT_RATE * FACTOR
TAPS = 30
DISTINCT = TAPS // 2
COEF_WIDTH = 14
COEF_FRACTION = 12               # Q2.12
BRANCH_SUM = 1 << COEF_FRACTION  # unity gain in every polyphase branch

# FIT
PASSBAND_EDGE = 160.0
STOPBAND_EDGE = INPUT_RATE - PASSBAND_EDGE
PASSBAND_WEIGHT = 1.0
STOPBAND_WEIGHT = 2.0

# LIMITS
MIN_MARGIN_DB = 3.0
MAX_RIPPLE_DB = 0.1              # peak to peak over the passband

REPO = Path(__file__).resolve().parent.parent
PACKAGE = REPO / "rtl" / "txdfe_interp_pkg.sv"


def mask_dbr(frequency):
    offsets, levels = zip(*MASK_CORNERS)
    return np.interp(np.abs(frequency), offsets, levels, right=MASK_CORNERS[-1][1])


def cosine_basis(frequency):
    # Amplitude of a symmetric 30-tap filter, h[j] = h[29-j], about its centre at 14.5.
    offset = np.arange(DISTINCT) - (TAPS - 1) / 2
    return 2.0 * np.cos(2 * np.pi * np.outer(frequency, offset) / OUTPUT_RATE)


def branch_matrix():
    # Row b sums polyphase branch b of the full response (b = 0, 1, 2; 3 and 4 mirror 1 and 0).
    matrix = np.zeros((3, DISTINCT))
    for j in range(DISTINCT):
        for k in (j, TAPS - 1 - j):
            branch = k % FACTOR
            if branch <= 2:
                matrix[branch, j] += 1
    return matrix


def full_taps(taps):
    taps = np.asarray(taps)
    return np.concatenate([taps, taps[::-1]])


def fit_grid():
    passband = np.linspace(0.0, PASSBAND_EDGE, 321)
    stopband = np.linspace(STOPBAND_EDGE, OUTPUT_RATE / 2, 2241)
    frequency = np.concatenate([passband, stopband])
    desired = np.concatenate([np.full(passband.size, float(FACTOR)), np.zeros(stopband.size)])
    weight = np.concatenate([np.full(passband.size, PASSBAND_WEIGHT), np.full(stopband.size, STOPBAND_WEIGHT)])
    return frequency, desired, weight


def fit_float(iterations=400):
    # Weighted minimax by Lawson's iteratively reweighted least squares, with the
    # three branch gains held exactly at one through the KKT system.
    frequency, desired, weight = fit_grid()
    basis = cosine_basis(frequency)
    constraint = branch_matrix()
    target = np.ones(3)
    envelope = np.full(frequency.size, 1.0 / frequency.size)
    for _ in range(iterations):
        scale = weight * np.sqrt(envelope)
        scaled_basis = basis * scale[:, None]
        system = np.block([[scaled_basis.T @ scaled_basis, constraint.T],
                           [constraint, np.zeros((3, 3))]])
        rhs = np.concatenate([scaled_basis.T @ (desired * scale), target])
        taps = np.linalg.solve(system, rhs)[:DISTINCT]
        error = weight * np.abs(basis @ taps - desired)
        envelope = envelope * error
        envelope /= envelope.sum()
    return taps


def weighted_error(basis, desired, weight, codes):
    response = basis @ (np.asarray(codes, dtype=float) / BRANCH_SUM)
    return np.max(weight * np.abs(response - desired))


def quantise(taps):
    codes = np.round(taps * BRANCH_SUM).astype(int)
    constraint = branch_matrix().astype(int)
    residual = taps * BRANCH_SUM - codes

    # Restore the branch sums by moving the taps with the largest rounding residual.
    for row in range(3):
        members = np.flatnonzero(constraint[row])
        step = constraint[row, members[0]]
        deficit = BRANCH_SUM - constraint[row] @ codes
        while deficit != 0:
            direction = 1 if deficit > 0 else -1
            pick = members[np.argmax(direction * residual[members])]
            codes[pick] += direction
            residual[pick] -= direction
            deficit -= direction * step
    return codes


def refine(codes):
    # Pairwise integer moves inside one branch group keep every branch sum; take
    # the best move while it lowers the weighted minimax error.
    frequency, desired, weight = fit_grid()
    basis = cosine_basis(frequency)
    constraint = branch_matrix()
    groups = [np.flatnonzero(constraint[row]) for row in range(3)]
    codes = np.array(codes)
    best = weighted_error(basis, desired, weight, codes)
    while True:
        best_move = None
        for group in groups:
            for up in group:
                for down in group:
                    if up == down:
                        continue
                    for step in (1, 2, 3):
                        trial = codes.copy()
                        trial[up] += step
                        trial[down] -= step
                        error = weighted_error(basis, desired, weight, trial)
                        if error < best - 1e-12:
                            best = error
                            best_move = trial
        if best_move is None:
            return codes
        codes = best_move


def evaluate(codes):
    codes = np.asarray(codes)
    frequency = np.linspace(0.0, OUTPUT_RATE / 2, 64001)
    response = cosine_basis(frequency) @ (codes / BRANCH_SUM) / FACTOR
    level = 20 * np.log10(np.maximum(np.abs(response), 1e-12))

    passband = frequency <= PASSBAND_EDGE
    ripple = level[passband].max() - level[passband].min()

    # Above 320 MHz every output component is an image of the 640 MSps input at
    # its alias in -320..320 MHz. That input is taken at the mask itself, which
    # puts the 320 MHz signal's images at 640k +- 160 MHz at 0 dBr.
    image = frequency >= INPUT_RATE / 2
    alias = (frequency + INPUT_RATE / 2) % INPUT_RATE - INPUT_RATE / 2
    margin = mask_dbr(frequency) - (level + mask_dbr(alias))
    worst = np.argmin(np.where(image, margin, np.inf))

    stopband = frequency >= STOPBAND_EDGE
    return {
        "ripple_db": ripple,
        "margin_db": margin[worst],
        "margin_at_mhz": frequency[worst],
        "stopband_dbr": level[stopband].max(),
        "branch_sums": [int(round(value)) for value in branch_matrix() @ codes],
    }


def check(codes):
    faults = []
    if len(codes) != DISTINCT:
        return [f"{len(codes)} taps given, {DISTINCT} expected"]
    low, high = -(1 << (COEF_WIDTH - 1)), (1 << (COEF_WIDTH - 1)) - 1
    for index, code in enumerate(codes):
        if not low <= code <= high:
            faults.append(f"TAP[{index}] = {code} is outside {COEF_WIDTH}-bit signed range")
    result = evaluate(codes)
    for branch, total in enumerate(result["branch_sums"]):
        if total != BRANCH_SUM:
            faults.append(f"branch {branch} gain {total / BRANCH_SUM:.6f}, not unity")
    if result["margin_db"] < MIN_MARGIN_DB:
        faults.append(f"mask margin {result['margin_db']:.2f} dB at {result['margin_at_mhz']:.1f} MHz "
                      f"is below the {MIN_MARGIN_DB:.1f} dB minimum")
    if result["ripple_db"] > MAX_RIPPLE_DB:
        faults.append(f"passband ripple {result['ripple_db']:.3f} dB exceeds {MAX_RIPPLE_DB} dB peak to peak")
    return faults


def report(codes):
    result = evaluate(codes)
    print("taps (Q2.12): " + " ".join(str(code) for code in codes))
    print(f"passband ripple 0 to {PASSBAND_EDGE:.0f} MHz: {result['ripple_db']:.4f} dB peak to peak")
    print(f"stopband {STOPBAND_EDGE:.0f} to {OUTPUT_RATE / 2:.0f} MHz: {result['stopband_dbr']:.2f} dBr at most")
    print(f"mask margin: {result['margin_db']:.2f} dB at {result['margin_at_mhz']:.1f} MHz")


def read_taps(path):
    text = Path(path).read_text()
    if path.endswith(".sv"):
        body = re.search(r"TAP\s*\[0:14\]\s*=\s*'\{(.*?)\}", text, re.S)
        if body is None:
            raise ValueError(f"{path}: no TAP [0:14] array found")
        items = re.findall(r"(-?)\s*\d+'sd(\d+)", body.group(1))
        return [int(sign + digits) for sign, digits in items]
    lines = [line.split("#")[0] for line in text.splitlines()]
    return [int(token) for line in lines for token in line.split()]


def write_package(codes, path):
    entries = ",\n".join(f"    {'-' if code < 0 else ' '}{COEF_WIDTH}'sd{abs(code)}" for code in codes)
    path.write_text(
        "// Interpolator taps, generated by model/fit_interp.py; do not edit.\n"
        "package txdfe_interp_pkg;\n"
        "\n"
        f"  localparam logic signed [{COEF_WIDTH - 1}:0] TAP [0:{DISTINCT - 1}] = '{{\n"
        f"{entries}\n"
        "  };\n"
        "\n"
        "endpackage\n")


def main():
    parser = argparse.ArgumentParser(description="Fit, quantise and check the 30-tap interpolator.")
    parser.add_argument("--check", metavar="FILE", help="check a tap set (.sv package or text list) and exit")
    parser.add_argument("--out", default=str(PACKAGE), help="package to write")
    args = parser.parse_args()

    if args.check:
        codes = read_taps(args.check)
        if len(codes) == DISTINCT:
            report(codes)
        faults = check(codes)
        for fault in faults:
            print(f"FAIL {args.check}: {fault}")
        if faults:
            return 1
        print(f"PASS {args.check}")
        return 0

    rounded = quantise(fit_float())
    codes = refine(rounded)
    print("rounded float fit:")
    report(rounded)
    print("after integer search:")
    report(codes)
    faults = check(codes)
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        return 1
    write_package(codes, Path(args.out))
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
