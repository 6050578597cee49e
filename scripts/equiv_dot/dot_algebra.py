#!/usr/bin/env python3
# ============================================================================
# dot_algebra.py  Adder identities of pse_tile_dot proven by z3
# ============================================================================

import json
import random
import subprocess
import sys
import time

COLUMNS = 32
TERM_BITS = 4
WEIGHT_BITS = 8
WIDTH = 17
MODULE = "pse_tile_dot"
SIMULATION_VECTORS = 200

# Stage registers and their widths in bits
REGISTERS = {"stage_rows_1": 8 * WIDTH, "pair_2": 2 * WIDTH, "dot": WIDTH}

# Two-input gates as (invert A, invert B, function of the literals)
GATES = {
    "$_AND_":    (False, False, "and"),
    "$_NAND_":   (False, False, "nand"),
    "$_OR_":     (False, False, "or"),
    "$_NOR_":    (False, False, "nor"),
    "$_XOR_":    (False, False, "xor"),
    "$_XNOR_":   (False, False, "xnor"),
    "$_ANDNOT_": (False, True, "and"),
    "$_ORNOT_":  (False, True, "or"),
}


class Unexplained(Exception):
    pass


def load(path):
    with open(path) as handle:
        return json.load(handle)["modules"][MODULE]


def number(text):
    return int(str(text), 2)


# ============================================================================
# Stage registers
# ============================================================================

def check_registers(module):
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, set()).add(name)

    clock = module["ports"]["clk"]["bits"]
    found = {}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind != "$dff":
            if "ff" in kind or "latch" in kind or "mem" in kind:
                raise Unexplained(f"{kind} {cell_name} is not a plain register")
            continue
        if cell["connections"]["CLK"] != clock or number(cell["parameters"]["CLK_POLARITY"]) != 1:
            raise Unexplained(f"register {cell_name} is not on the rising edge of clk")
        for bit in cell["connections"]["Q"]:
            known = names.get(bit, set()) & set(REGISTERS)
            name = known.pop() if len(known) == 1 else cell_name
            found[name] = found.get(name, 0) + 1
    if found != REGISTERS:
        raise Unexplained(f"registers {found}, expected {REGISTERS}")
    return sum(found.values())


# ============================================================================
# Linear forms
# ============================================================================

# A form maps a variable name, or "1" for the constant, to its coefficient

def form(*pairs):
    result = {}
    for scale, part in pairs:
        for name, weight in part.items():
            result[name] = result.get(name, 0) + scale * weight
            if result[name] == 0:
                del result[name]
    return result


ONE = {"1": 1}


def coefficient(term_bit, weight_bit):
    """Weight of one partial product in the exact sum."""
    scale = 1 << (term_bit + weight_bit)
    return -scale if weight_bit == WEIGHT_BITS - 1 else scale


def text(linear):
    parts = []
    for name, weight in sorted(linear.items()):
        factor = str(weight) if weight >= 0 else f"(- {-weight})"
        parts.append(factor if name == "1" else f"(* {factor} {name})")
    return "(+ 0 " + " ".join(parts) + ")"


# ============================================================================
# Netlist
# ============================================================================

def port_bits(module, name, width):
    bits = module["ports"][name]["bits"]
    if len(bits) != width:
        raise Unexplained(f"port {name} has {len(bits)} bits, expected {width}")
    return bits


def build(module):
    term = port_bits(module, "term", COLUMNS * TERM_BITS)
    weight = port_bits(module, "weight", COLUMNS * WEIGHT_BITS)
    dot = port_bits(module, "dot", WIDTH)
    term_of = {bit: (index // TERM_BITS, index % TERM_BITS) for index, bit in enumerate(term)}
    weight_of = {bit: (index // WEIGHT_BITS, index % WEIGHT_BITS) for index, bit in enumerate(weight)}

    cells = module["cells"]
    driver = {}
    for cell_name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "output":
                continue
            for bit in bits:
                if not isinstance(bit, int) or bit in driver or bit in term_of or bit in weight_of:
                    raise Unexplained(f"net {bit} has more than one driver")
                driver[bit] = cell_name

    def literal(bit):
        """Source net and inversion of a bit seen through inverters."""
        inverted = False
        while isinstance(bit, int) and bit in driver and cells[driver[bit]]["type"] == "$_NOT_":
            bit = cells[driver[bit]]["connections"]["A"][0]
            inverted = not inverted
        if bit in ("0", "1"):
            return str(int(bit) ^ inverted), False
        if not isinstance(bit, int):
            raise Unexplained(f"undefined constant {bit!r}")
        if bit not in driver and bit not in term_of and bit not in weight_of:
            raise Unexplained(f"net {bit} has no driver")
        return bit, inverted

    def variable(bit):
        return {"1": 1} if bit == "1" else {} if bit == "0" else {f"n{bit}": 1}

    def value(source, inverted):
        return form((1, ONE), (-1, variable(source))) if inverted else variable(source)

    pairs = {}

    def product(first, second):
        """Form of the product of two literals, with one variable per pair."""
        (a, a_inverted), (b, b_inverted) = first, second
        if a in ("0", "1") or b in ("0", "1"):
            constant, other = (a, second) if a in ("0", "1") else (b, first)
            return value(*other) if constant == "1" else {}
        if a == b:
            return value(a, a_inverted) if a_inverted == b_inverted else {}
        key = (min(a, b), max(a, b))
        both = {pairs.setdefault(key, f"t{key[0]}_{key[1]}"): 1}
        if a_inverted and b_inverted:
            return form((1, ONE), (-1, variable(a)), (-1, variable(b)), (1, both))
        if a_inverted:
            return form((1, variable(b)), (-1, both))
        if b_inverted:
            return form((1, variable(a)), (-1, both))
        return both

    def gate(function, first, second):
        a, b = value(*first), value(*second)
        both = product(first, second)
        return {
            "and":  both,
            "nand": form((1, ONE), (-1, both)),
            "or":   form((1, a), (1, b), (-1, both)),
            "nor":  form((1, ONE), (-1, a), (-1, b), (1, both)),
            "xor":  form((1, a), (1, b), (-2, both)),
            "xnor": form((1, ONE), (-1, a), (-1, b), (2, both)),
        }[function]

    definitions = {}
    words = []
    carries = []
    counts = {"adder": 0, "half adder": 0, "inverter": 0, "gate": 0, "partial product": 0, "word adder": 0}
    products = {}

    for cell_name, cell in sorted(cells.items()):
        kind = cell["type"]
        pins = cell["connections"]

        if kind == "$_NOT_":
            counts["inverter"] += 1
            definitions[f"n{pins['Y'][0]}"] = value(*literal(pins["Y"][0]))
            continue

        if kind in GATES:
            invert_a, invert_b, function = GATES[kind]
            first, second = literal(pins["A"][0]), literal(pins["B"][0])
            first, second = (first[0], first[1] ^ invert_a), (second[0], second[1] ^ invert_b)
            output = f"n{pins['Y'][0]}"
            sources = {first[0], second[0]}
            if kind == "$_AND_" and not first[1] and not second[1] and len(sources & set(term_of)) == 1 \
                    and len(sources & set(weight_of)) == 1:
                a = first[0] if first[0] in term_of else second[0]
                b = second[0] if a == first[0] else first[0]
                if term_of[a][0] != weight_of[b][0]:
                    raise Unexplained(f"AND {cell_name} mixes two columns")
                key = (term_of[a][0], term_of[a][1], weight_of[b][1])
                if key in products:
                    raise Unexplained(f"partial product {key} is formed twice")
                products[key] = output
                counts["partial product"] += 1
            else:
                counts["gate"] += 1
            definitions[output] = gate(function, first, second)
            continue

        if kind == "$fa":
            for a, b, c, x, y in zip(pins["A"], pins["B"], pins["C"], pins["X"], pins["Y"]):
                inputs = [literal(bit) for bit in (a, b, c)]
                constants = [source for source, inverted in inputs if source in ("0", "1")]
                varying = [item for item in inputs if item[0] not in ("0", "1")]
                if not constants:
                    counts["adder"] += 1
                    definitions[f"n{y}"] = form(*[(1, value(*item)) for item in inputs], (-2, {f"n{x}": 1}))
                    continue
                counts["half adder"] += 1
                if len(varying) != 2:
                    raise Unexplained(f"adder {cell_name} has {len(varying)} varying inputs")
                if constants == ["0"]:
                    definitions[f"n{y}"] = gate("xor", *varying)
                    definitions[f"n{x}"] = gate("and", *varying)
                else:
                    definitions[f"n{y}"] = gate("xnor", *varying)
                    definitions[f"n{x}"] = gate("or", *varying)
            continue

        if kind == "$add":
            counts["word adder"] += 1
            size = number(cell["parameters"]["Y_WIDTH"])
            if any(number(cell["parameters"][f"{port}_WIDTH"]) != size for port in ("A", "B")):
                raise Unexplained(f"$add {cell_name} has operands narrower than its sum")
            carry = f"carry{len(carries)}"
            carries.append(carry)

            def word(bits):
                return form(*[(1 << k, value(*literal(bit))) for k, bit in enumerate(bits)])

            words.append(([f"n{bit}" for bit in pins["Y"]],
                          form((1, word(pins["A"])), (1, word(pins["B"])), (-(1 << size), {carry: 1}))))
            continue

        raise Unexplained(f"{kind} {cell_name} has no identity")

    if counts["word adder"] != 1:
        raise Unexplained(f"{counts['word adder']} word adders, expected 1")
    missing = [(j, b, i) for j in range(COLUMNS) for b in range(TERM_BITS) for i in range(WEIGHT_BITS)
               if (j, b, i) not in products]
    if missing:
        raise Unexplained(f"{len(missing)} partial products missing, first {missing[0]}")

    # Every product of the specification is the pair variable of its AND
    spec = {}
    for (column, term_bit, weight_bit), output in products.items():
        spec = form((1, spec), (coefficient(term_bit, weight_bit), definitions[output]))

    return {
        "definitions": definitions,
        "words": words,
        "variables": sorted({f"n{bit}" for bit in driver} | {f"n{bit}" for bit in term_of}
                            | {f"n{bit}" for bit in weight_of} | set(pairs.values()) | set(carries)),
        "spec": spec,
        "dot": form(*[(1 << k, value(*literal(bit))) for k, bit in enumerate(dot)]),
        "top": value(*literal(dot[-1])),
        "counts": counts,
    }


# ============================================================================
# Simulation
# ============================================================================

def simulate(module, vectors):
    """First vector whose dot differs from the exact sum, and the net
    values of the last vector."""
    cells = module["cells"]
    driver = {}
    for cell_name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                for bit in bits:
                    driver[bit] = cell_name
    term = module["ports"]["term"]["bits"]
    weight = module["ports"]["weight"]["bits"]
    dot = module["ports"]["dot"]["bits"]

    def evaluate(values, cell_name):
        cell = cells[cell_name]
        pins = {port: [bit_value(values, bit) for bit in bits]
                for port, bits in cell["connections"].items() if cell["port_directions"][port] == "input"}
        kind = cell["type"]
        if kind == "$add":
            size = len(cell["connections"]["Y"])
            total = (sum(bit << k for k, bit in enumerate(pins["A"]))
                     + sum(bit << k for k, bit in enumerate(pins["B"]))) % (1 << size)
            return {("Y", k): (total >> k) & 1 for k in range(size)}
        if kind == "$fa":
            result = {}
            for k, (a, b, c) in enumerate(zip(pins["A"], pins["B"], pins["C"])):
                result[("Y", k)] = a ^ b ^ c
                result[("X", k)] = int(a + b + c >= 2)
            return result
        if kind == "$_NOT_":
            return {("Y", 0): 1 - pins["A"][0]}
        invert_a, invert_b, function = GATES[kind]
        a, b = pins["A"][0] ^ invert_a, pins["B"][0] ^ invert_b
        return {("Y", 0): {"and": a & b, "nand": 1 - (a & b), "or": a | b, "nor": 1 - (a | b),
                           "xor": a ^ b, "xnor": 1 - (a ^ b)}[function]}

    def bit_value(values, bit):
        if bit in ("0", "1"):
            return int(bit)
        stack = [bit]
        while bit not in values:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            cell_name = driver[top]
            waiting = [other for port, bits in cells[cell_name]["connections"].items()
                       if cells[cell_name]["port_directions"][port] == "input"
                       for other in bits if isinstance(other, int) and other not in values]
            if waiting:
                stack.extend(waiting)
                continue
            for (port, k), result in evaluate(values, cell_name).items():
                values[cells[cell_name]["connections"][port][k]] = result
            stack.pop()
        return values[bit]

    for terms, weights in vectors:
        values = {}
        for column in range(COLUMNS):
            for k in range(TERM_BITS):
                values[term[TERM_BITS * column + k]] = (terms[column] >> k) & 1
            for k in range(WEIGHT_BITS):
                values[weight[WEIGHT_BITS * column + k]] = (weights[column] >> k) & 1
        word = sum(bit_value(values, bit) << k for k, bit in enumerate(dot))
        signed = word - (1 << WIDTH) * (word >> (WIDTH - 1))
        exact = sum(t * w for t, w in zip(terms, weights))
        if signed != exact:
            return (terms, weights, signed, exact), values
    return None, values


def vectors(count):
    generator = random.Random(1)
    fixed = [([0] * COLUMNS, [0] * COLUMNS), ([15] * COLUMNS, [-128] * COLUMNS),
             ([15] * COLUMNS, [127] * COLUMNS), ([15] * COLUMNS, [-1] * COLUMNS)]
    return fixed + [([generator.randrange(16) for _ in range(COLUMNS)],
                     [generator.randrange(-128, 128) for _ in range(COLUMNS)]) for _ in range(count)]


# ============================================================================
# SMT-LIB problems
# ============================================================================

def problems(model, witness):
    modulus = 1 << WIDTH
    limit = 1 << (WIDTH - 1)
    common = ["(set-logic QF_LIA)"]
    for name in model["variables"]:
        common.append(f"(declare-const {name} Int)")
        common.append(f"(assert (and (<= 0 {name}) (<= {name} 1)))")
    common.append(f"(define-fun spec () Int {text(model['spec'])})")
    netlist = [f"(assert (= {name} {text(linear)}))" for name, linear in model["definitions"].items()]

    for bits, linear in model["words"]:
        total = form(*[(1 << k, {bit: 1}) for k, bit in enumerate(bits)])
        netlist.append(f"(assert (= {text(total)} {text(linear)}))")
    dot = text(model["dot"])
    queries = {}

    # The identities must hold for simulated net values, or every proof
    # below is void
    queries["identities"] = common + netlist + [
        f"(assert (= n{bit} {value}))" for bit, value in sorted(witness.items())]

    # The dot word read as unsigned agrees with the exact sum modulo 2^17
    queries["residue"] = common + netlist + [
        f"(define-fun residue () Int (mod (- {dot} spec) {modulus}))",
        "(assert (not (= residue 0)))"]

    # The exact sum fits the 17-bit two's complement range
    queries["range"] = common + [f"(assert (or (< spec (- {limit})) (> spec {limit - 1})))"]

    # Both facts make the dot word, read as signed, equal to the exact sum
    queries["signed"] = common + [
        "(declare-const quotient Int)",
        f"(assert (= (- {dot} spec) (* {modulus} quotient)))",
        f"(assert (not (= (- {dot} (* {modulus} {text(model['top'])})) spec)))"]

    # The products' weights in spec give term times weight for one column
    column = ["(set-logic QF_NIA)"]
    products = []
    for bit in range(TERM_BITS):
        column += [f"(declare-const term{bit} Int)", f"(assert (and (<= 0 term{bit}) (<= term{bit} 1)))"]
    for bit in range(WEIGHT_BITS):
        column += [f"(declare-const weight{bit} Int)", f"(assert (and (<= 0 weight{bit}) (<= weight{bit} 1)))"]
    for term_bit in range(TERM_BITS):
        for weight_bit in range(WEIGHT_BITS):
            products.append(f"(* {text({'1': coefficient(term_bit, weight_bit)})} term{term_bit} weight{weight_bit})")
    term = text({f"term{bit}": 1 << bit for bit in range(TERM_BITS)})
    weight = text({f"weight{bit}": coefficient(0, bit) for bit in range(WEIGHT_BITS)})
    column.append(f"(assert (not (= (+ {' '.join(products)}) (* {term} {weight}))))")
    queries["column"] = column
    return queries


def solve(lines, seconds, query):
    process = subprocess.Popen(["z3", "-in", f"-T:{seconds}"], stdin=subprocess.PIPE,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    process.stdin.write("\n".join(lines) + "\n(check-sat)\n")
    process.stdin.flush()
    answer = process.stdout.readline().strip()
    detail = ""
    if answer == "sat" and query:
        process.stdin.write(f"(get-value ({query}))\n")
        process.stdin.flush()
        detail = process.stdout.readline().strip()
    process.stdin.close()
    process.wait()
    return answer, detail


# ============================================================================
# Run
# ============================================================================

def main():
    registers_json, adders_json, work, seconds = sys.argv[1:5]
    seconds = int(seconds)
    try:
        bits = check_registers(load(registers_json))
        model = build(load(adders_json))
    except (Unexplained, KeyError, ValueError) as error:
        print(f"netlist: FAILED, {error}")
        return 1

    counts = model["counts"]
    print(f"netlist: {bits} register bits joined, " + ", ".join(f"{count} {name}s" for name, count in counts.items()))

    # A random search first, which finds most errors faster than z3
    tests = vectors(SIMULATION_VECTORS)
    failure, witness = simulate(load(adders_json), tests)
    if failure is not None:
        terms, weights, signed, exact = failure
        packed_terms = sum((value % 16) << (TERM_BITS * column) for column, value in enumerate(terms))
        packed_weights = sum((value % 256) << (WEIGHT_BITS * column) for column, value in enumerate(weights))
        print(f"simulation: FAILED, dot {signed} against {exact} for term 'h{packed_terms:x}"
              f" and weight 'h{packed_weights:x}")
    else:
        print(f"simulation: {len(tests)} vectors agree")

    status = 0 if failure is None else 1
    for name, lines in problems(model, witness).items():
        with open(f"{work}/{name}.smt2", "w") as handle:
            handle.write("\n".join(lines) + "\n(check-sat)\n")
        if failure is not None and name == "residue":
            print(f"residue: not run after the simulation failed, problem in {work}/residue.smt2")
            continue
        start = time.monotonic()
        answer, detail = solve(lines, seconds, {"residue": "residue", "range": "spec"}.get(name))
        took = time.monotonic() - start
        if name == "identities":
            if answer == "sat":
                print(f"identities: consistent, z3 found a solution in {took:.1f} s")
            else:
                print(f"identities: FAILED, z3 answered {answer or 'nothing'} after {took:.1f} s")
                status = 1
        elif answer == "unsat":
            print(f"{name}: proven by z3 in {took:.1f} s")
        elif answer == "sat":
            print(f"{name}: FAILED, z3 found {detail} in {took:.1f} s")
            status = 1
        else:
            print(f"{name}: UNDECIDED by z3 after {took:.1f} s ({answer or 'no answer'})")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
