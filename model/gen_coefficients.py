#!/usr/bin/env python3
# Farrow coefficient generator

# Design method
#
# Tap i of an output at fraction mu multiplies x[n-2+i]. Together the six
# taps form a piecewise-cubic interpolating kernel over six input samples.
# Each tap's cubic is fitted by least squares to the ideal band-limited
# interpolator: for a complex tone of frequency f, the output at n + mu must
# match the tone at n + mu. The squared complex error is summed over mu in
# [0, 1) and over f from 0 to 0.27 of the input rate. The input is 2x
# oversampled and its band ends at 0.25. The small guard band above it
# lowers the worst-case error at the band edge.
#
# Every cubic is pinned at both ends of its unit piece. At mu = 0 the output
# is then exactly the input sample, and the interpolated waveform is
# continuous from one input sample to the next. The cubics must also sum to
# exactly 1 for every mu (a constant input then gives 16x at every mu). The
# two remaining terms per tap are solved with these sums as equality
# constraints.
#
# A Kaiser-windowed sinc fitted piece by piece in time would need about
# -2.4 for the mu^2 term of the centre tap, outside the 16-bit format
# (value C / 2^14, below 2 in magnitude). The design in frequency stays
# below 1.7.
#
# The coefficients are quantized to 16 bits with 14 fractional bits. The
# rounding of the free terms is corrected on the taps with the largest
# rounding error, and the constraints hold exactly in integers too.

import argparse
import pathlib

import numpy

TAPS = 6
BRANCHES = 4
COEFF_BITS = 16
COEFF_FRACTION_BITS = 14
SAMPLE_BITS = 12
BRANCH_SHIFT = 8
MU_BITS = 14
BRANCH_BITS = 23
HORNER_BITS = 24

DESIGN_BAND = 0.27
MU_POINTS = 128
FREQUENCY_POINTS = 128

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
PACKAGE_PATH = REPOSITORY / "rtl" / "sct_coeff_pkg.sv"
HEX_PATH = REPOSITORY / "tests" / "cases" / "coefficients.hex"


def fit_free_terms():
    mu_grid = (numpy.arange(MU_POINTS) + 0.5) / MU_POINTS
    frequency_grid = numpy.linspace(0.0, DESIGN_BAND, FREQUENCY_POINTS)
    offsets = numpy.arange(TAPS) - 2
    rows = []
    targets = []

    # Collect the error of every tone at every mu
    for mu in mu_grid:
        for frequency in frequency_grid:
            phasors = numpy.exp(2j * numpy.pi * frequency * (offsets - mu))
            pinned = phasors[2] * (1.0 - mu) + phasors[3] * mu
            row = numpy.concatenate([mu * (1.0 - mu) * phasors, mu * mu * (1.0 - mu) * phasors])
            rows.append(row.real)
            rows.append(row.imag)
            targets.append((1.0 - pinned).real)
            targets.append((1.0 - pinned).imag)
    matrix = numpy.array(rows)
    target = numpy.array(targets)

    # Solve with both term sums held at zero
    constraints = numpy.zeros((2, 2 * TAPS))
    constraints[0, :TAPS] = 1.0
    constraints[1, TAPS:] = 1.0
    system = numpy.block([[matrix.T @ matrix, constraints.T], [constraints, numpy.zeros((2, 2))]])
    right = numpy.concatenate([matrix.T @ target, numpy.zeros(2)])
    solution = numpy.linalg.solve(system, right)
    return numpy.stack([solution[:TAPS], solution[TAPS:2 * TAPS]], axis=1)


def round_with_zero_sum(values):
    scaled = values * (1 << COEFF_FRACTION_BITS)
    rounded = numpy.round(scaled).astype(int)
    excess = int(rounded.sum())

    # Move the excess onto the taps that were rounded furthest
    error = rounded - scaled
    order = numpy.argsort(-error * numpy.sign(excess)) if excess != 0 else []
    for tap in list(order)[:abs(excess)]:
        rounded[tap] -= numpy.sign(excess)
    assert int(rounded.sum()) == 0
    return [int(value) for value in rounded]


def design():
    terms = fit_free_terms()
    alpha = round_with_zero_sum(terms[:, 0])
    beta = round_with_zero_sum(terms[:, 1])
    one = 1 << COEFF_FRACTION_BITS

    # Expand start + (end - start) mu + mu (1 - mu) (alpha + beta mu)
    coefficients = [[0] * TAPS for _ in range(BRANCHES)]
    for tap in range(TAPS):
        start = one if tap == 2 else 0
        end = one if tap == 3 else 0
        coefficients[0][tap] = start
        coefficients[1][tap] = end - start + alpha[tap]
        coefficients[2][tap] = beta[tap] - alpha[tap]
        coefficients[3][tap] = -beta[tap]
    return coefficients


def check_coefficients(coefficients):
    one = 1 << COEFF_FRACTION_BITS
    limit = 1 << (COEFF_BITS - 1)

    # Check the constraints in integers
    for k in range(BRANCHES):
        assert sum(coefficients[k]) == (one if k == 0 else 0)
        for tap in range(TAPS):
            assert -limit <= coefficients[k][tap] < limit
    for tap in range(TAPS):
        assert coefficients[0][tap] == (one if tap == 2 else 0)
        assert sum(coefficients[k][tap] for k in range(BRANCHES)) == (one if tap == 3 else 0)


def branch_bounds(coefficients):
    most_negative_sample = -(1 << (SAMPLE_BITS - 1))
    most_positive_sample = (1 << (SAMPLE_BITS - 1)) - 1
    bounds = []

    # Bound each branch sum over every full-scale input
    for k in range(BRANCHES):
        largest = sum(max(c * most_negative_sample, c * most_positive_sample) for c in coefficients[k])
        smallest = sum(min(c * most_negative_sample, c * most_positive_sample) for c in coefficients[k])
        bounds.append((smallest >> BRANCH_SHIFT, largest >> BRANCH_SHIFT))
    return bounds


def horner_bounds(coefficients):
    branch = branch_bounds(coefficients)
    mu_largest = (1 << MU_BITS) - 1

    # Widen each step by the product range, truncation included
    low, high = branch[3]
    bounds = [None, None, None, (low, high)]
    for k in (2, 1, 0):
        product_low = min(low * mu_largest, 0) >> MU_BITS
        product_high = max(high * mu_largest, 0) >> MU_BITS
        low = branch[k][0] + product_low
        high = branch[k][1] + product_high
        bounds[k] = (low, high)
    return branch, bounds


def check_widths(coefficients):
    branch, horner = horner_bounds(coefficients)
    branch_limit = 1 << (BRANCH_BITS - 1)
    horner_limit = 1 << (HORNER_BITS - 1)
    for k in range(BRANCHES):
        assert -branch_limit <= branch[k][0] and branch[k][1] < branch_limit, f"t{k} exceeds {BRANCH_BITS} bits"
        assert -horner_limit <= horner[k][0] and horner[k][1] < horner_limit, f"a{k} exceeds {HORNER_BITS} bits"
    return branch, horner


def to_hex(value):
    return format(value & ((1 << COEFF_BITS) - 1), "04x")


def package_text(coefficients):
    lines = [
        "// Farrow interpolator coefficients",
        "// Generated by model/gen_coefficients.py. Edit the generator, not this file.",
        "",
        "package sct_coeff_pkg;",
        "",
        "  // COEFF[k][i] multiplies mu^k and tap i (x[n-2+i]), value COEFF / 2^14",
        "  localparam logic signed [15:0] COEFF [0:3][0:5] = '{",
    ]
    for k in range(BRANCHES):
        literals = []
        for value in coefficients[k]:
            literal = f"16'sd{abs(value)}"
            literals.append(f"-{literal}" if value < 0 else literal)
        separator = "," if k < BRANCHES - 1 else ""
        lines.append("    '{" + ", ".join(literals) + "}" + separator)
    lines.append("  };")
    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def hex_text(coefficients):
    lines = ["// Farrow coefficients C[k][i], k-major, generated by model/gen_coefficients.py"]
    for k in range(BRANCHES):
        for tap in range(TAPS):
            lines.append(to_hex(coefficients[k][tap]))
    return "\n".join(lines) + "\n"


def table_text(coefficients):
    header = "=====  " + "  ".join(["========"] * TAPS)
    title = "k      " + "  ".join(f"{'i = ' + str(tap):>8}" for tap in range(TAPS))
    lines = [header, title, header]
    for k in range(BRANCHES):
        lines.append(f"{k:<5}  " + "  ".join(f"{value:>8}" for value in coefficients[k]))
    lines.append(header)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Design the Farrow coefficients and write the RTL package and hex file.")
    parser.add_argument("--check", action="store_true", help="compare with the committed files instead of writing them")
    arguments = parser.parse_args()

    print("gen_coefficients: fitting the cubic taps")
    coefficients = design()
    check_coefficients(coefficients)

    print("gen_coefficients: checking branch and Horner widths for full-scale input")
    branch, horner = check_widths(coefficients)
    for k in range(BRANCHES):
        print(f"  t{k} in [{branch[k][0]}, {branch[k][1]}]   a{k} in [{horner[k][0]}, {horner[k][1]}]")

    outputs = [(PACKAGE_PATH, package_text(coefficients)), (HEX_PATH, hex_text(coefficients))]
    if arguments.check:
        stale = [path for path, text in outputs if not path.exists() or path.read_text() != text]
        for path in stale:
            print(f"gen_coefficients: {path.relative_to(REPOSITORY)} differs from the generator")
        if stale:
            raise SystemExit(1)
        print("gen_coefficients: committed files match")
    else:
        for path, text in outputs:
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
            print(f"gen_coefficients: wrote {path.relative_to(REPOSITORY)}")

    print()
    print(table_text(coefficients))


if __name__ == "__main__":
    main()
