#!/usr/bin/env python3
# ============================================================================
# release_dot.py  Release 1.0 dot product stages proven by z3
# ============================================================================

import subprocess
import sys
import time

COLUMNS = 32
GROUP_SIZE = 8
PRODUCT_BITS = 12
PARTIAL_BITS = 15
DOT_BITS = 17
WIDE = 20

# Product range of a 4-bit unsigned term and an 8-bit signed weight
PRODUCT_LOW, PRODUCT_HIGH = -15 * 128, 15 * 127


def constant(value, bits):
    return f"(_ bv{value % (1 << bits)} {bits})"


def field(word, index, bits):
    return f"((_ extract {index * bits + bits - 1} {index * bits}) {word})"


def wide(value, bits, signed=True):
    return f"((_ {'sign' if signed else 'zero'}_extend {WIDE - bits}) {value})"


def within(value, bits, low, high):
    return f"(and (bvsge {value} {constant(low, bits)}) (bvsle {value} {constant(high, bits)}))"


# ============================================================================
# Queries
# ============================================================================

# Each query holds over one transition of 1.0's tile, from state to next,
# in which every register loads its D input
def step(model):
    return [model,
            "(declare-fun state () |pse_tile_s|)",
            "(declare-fun next () |pse_tile_s|)",
            "(assert (|pse_tile_t| state next))"]


def net(name, moment):
    return f"(|pse_tile_n {name}| {moment})"


def product(channel, column, moment):
    return field(net("product_1", moment), COLUMNS * channel + column, PRODUCT_BITS)


def total(terms):
    result = terms[0]
    for term in terms[1:]:
        result = f"(bvadd {result} {term})"
    return result


def products(model):
    # The 20-bit product is exact because the factors have 4 and 8 bits
    lines = step(model)
    checks = []
    for channel in range(2):
        for column in range(COLUMNS):
            term = wide(field(net("patch_0", "state"), column, 4), 4, signed=False)
            weight = wide(field(net("weights", "state"), COLUMNS * channel + column, 8), 8)
            result = product(channel, column, "next")
            checks.append(f"(= {wide(result, PRODUCT_BITS)} (bvmul {term} {weight}))")
            checks.append(within(result, PRODUCT_BITS, PRODUCT_LOW, PRODUCT_HIGH))
    lines.append(f"(assert (not (and {' '.join(checks)})))")
    return lines


def partials(model):
    # Each group adds its eight sign-extended products modulo 2^15
    lines = step(model)
    checks = []
    for channel in range(2):
        for group in range(COLUMNS // GROUP_SIZE):
            terms = [f"((_ sign_extend {PARTIAL_BITS - PRODUCT_BITS}) "
                     f"{product(channel, GROUP_SIZE * group + index, 'state')})" for index in range(GROUP_SIZE)]
            result = field(net("partial_2", "next"), 4 * channel + group, PARTIAL_BITS)
            checks.append(f"(= {result} {total(terms)})")
    lines.append(f"(assert (not (and {' '.join(checks)})))")
    return lines


def sums(model):
    # T3 adds the four sign-extended partial sums modulo 2^17
    lines = step(model)
    checks = []
    for channel in range(2):
        terms = [f"((_ sign_extend {DOT_BITS - PARTIAL_BITS}) "
                 f"{field(net('partial_2', 'state'), 4 * channel + group, PARTIAL_BITS)})" for group in range(4)]
        checks.append(f"(= {field(net('dot_3', 'next'), channel, DOT_BITS)} {total(terms)})")
    lines.append(f"(assert (not (and {' '.join(checks)})))")
    return lines


def chain():
    # The three claims above, read as congruences of signed values, give
    # dot_3 equal to the exact sum of the products
    lines = ["(set-logic QF_LIA)"]

    def signed(name, bits, low=None, high=None):
        low = -(1 << (bits - 1)) if low is None else low
        high = (1 << (bits - 1)) - 1 if high is None else high
        return [f"(declare-const {name} Int)", f"(assert (and (<= {low} {name}) (<= {name} {high})))"]

    for column in range(COLUMNS):
        lines += signed(f"product{column}", PRODUCT_BITS, PRODUCT_LOW, PRODUCT_HIGH)
    groups = []
    for group in range(COLUMNS // GROUP_SIZE):
        lines += signed(f"partial{group}", PARTIAL_BITS) + [f"(declare-const wrap{group} Int)"]
        terms = " ".join(f"product{GROUP_SIZE * group + index}" for index in range(GROUP_SIZE))
        lines.append(f"(assert (= partial{group} (+ {terms} (* {1 << PARTIAL_BITS} wrap{group}))))")
        groups.append(f"partial{group}")
    lines += signed("dot", DOT_BITS) + ["(declare-const wrap Int)"]
    lines.append(f"(assert (= dot (+ {' '.join(groups)} (* {1 << DOT_BITS} wrap))))")
    lines.append(f"(assert (not (= dot (+ {' '.join(f'product{column}' for column in range(COLUMNS))}))))")
    return lines


# ============================================================================
# Run
# ============================================================================

def solve(lines, seconds):
    start = time.monotonic()
    result = subprocess.run(["z3", "-in", f"-T:{seconds}"], input="\n".join(lines) + "\n(check-sat)\n",
                            capture_output=True, text=True)
    answer = (result.stdout.strip().splitlines() or ["no answer"])[0]
    return answer, time.monotonic() - start


def main():
    work, seconds = sys.argv[1], int(sys.argv[2])
    with open(f"{work}/release.smt2") as handle:
        model = handle.read()

    status = 0
    for name, lines in (("products", products(model)), ("partials", partials(model)),
                        ("sums", sums(model)), ("chain", chain())):
        with open(f"{work}/release_{name}.smt2", "w") as handle:
            handle.write("\n".join(lines) + "\n(check-sat)\n")
        answer, took = solve(lines, seconds)
        if answer == "unsat":
            print(f"release {name}: proven by z3 in {took:.1f} s")
        elif answer == "sat":
            print(f"release {name}: FAILED, z3 found a counterexample in {took:.1f} s")
            status = 1
        else:
            print(f"release {name}: UNDECIDED by z3 after {took:.1f} s ({answer})")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
