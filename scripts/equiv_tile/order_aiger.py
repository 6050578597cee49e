#!/usr/bin/env python3
# ============================================================================
# order_aiger.py  Both sides of a proof in one port order
# ============================================================================

"""Usage: order_aiger.py GOLD.map GOLD.aag GATE.map GATE.aag GOLD.aig GATE.aig

ABC pairs the inputs and outputs of two circuits by position, and yosys
writes them in an order of its own. Both ASCII AIGERs are renumbered into
binary ones with the ports sorted by name and bit number, and the input
names are listed in GOLD.aig.inputs. The miter's gold_ and gate_
prefixes are dropped from output names first."""

import re
import sys


class Side:
    def __init__(self, map_path, aiger_path):
        self.ports = {"input": {}, "output": {}}
        with open(map_path) as handle:
            for line in handle:
                kind, index, bit, name = line.split(maxsplit=3)
                name = name.strip()
                if kind == "output" and name[:5] in ("gold_", "gate_"):
                    name = name[5:]
                if kind in self.ports:
                    self.ports[kind][(name, int(bit))] = int(index)

        with open(aiger_path) as handle:
            lines = handle.read().split("\n")
        header = lines[0].split()
        if header[0] != "aag" or header[3] != "0":
            sys.exit(f"order_aiger: {aiger_path} is no combinational ASCII AIGER")
        self.inputs, self.outputs, self.gates = int(header[2]), int(header[4]), int(header[5])
        self.input_literals = [int(value) for value in lines[1:1 + self.inputs]]
        first = 1 + self.inputs
        self.output_literals = [int(value) for value in lines[first:first + self.outputs]]
        first += self.outputs
        self.fanins = {}
        for line in lines[first:first + self.gates]:
            lhs, rhs0, rhs1 = (int(value) for value in line.split())
            self.fanins[lhs // 2] = (rhs0, rhs1)

        # Yosys leaves constant outputs out of the map
        mapped = set(self.ports["output"].values())
        self.constants = [self.output_literals[index] for index in range(self.outputs)
                          if index not in mapped]

    def write(self, path, input_order, output_order):
        variable = {0: 0}
        for index, key in enumerate(input_order):
            variable[self.input_literals[self.ports["input"][key]] // 2] = index + 1

        # Gates in dependency order, so that every fanin is numbered first
        ordered = []
        for root in self.fanins:
            stack = [root]
            while stack:
                node = stack[-1]
                if node in variable:
                    stack.pop()
                    continue
                pending = [value // 2 for value in self.fanins[node] if value // 2 not in variable]
                if pending:
                    stack.extend(pending)
                else:
                    variable[node] = len(input_order) + len(ordered) + 1
                    ordered.append(node)
                    stack.pop()

        def literal(value):
            return 2 * variable[value // 2] + (value & 1)

        outputs = [self.output_literals[self.ports["output"][key]] for key in output_order]
        outputs += self.constants
        with open(path, "wb") as handle:
            handle.write(f"aig {len(input_order) + len(ordered)} {len(input_order)} 0 "
                         f"{len(outputs)} {len(ordered)}\n".encode())
            for value in outputs:
                handle.write(f"{literal(value)}\n".encode())
            for node in ordered:
                left, right = sorted((literal(value) for value in self.fanins[node]), reverse=True)
                handle.write(encode(2 * variable[node] - left) + encode(left - right))


# Bit numbers sort as numbers, so that every word reads from its LSB up
def natural(key):
    name, bit = key
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)], bit


def encode(value):
    data = bytearray()
    while value >= 0x80:
        data.append(value & 0x7F | 0x80)
        value >>= 7
    data.append(value)
    return bytes(data)


def main(gold_map, gold_aiger, gate_map, gate_aiger, gold_out, gate_out):
    gold = Side(gold_map, gold_aiger)
    gate = Side(gate_map, gate_aiger)

    for kind in ("input", "output"):
        if set(gold.ports[kind]) != set(gate.ports[kind]):
            differing = sorted(set(gold.ports[kind]) ^ set(gate.ports[kind]))
            sys.exit(f"order_aiger: {kind} ports differ, as {differing[:4]}")

    # Unnamed constant outputs can be paired only if they are all alike
    if len(gold.constants) != len(gate.constants) or len(set(gold.constants + gate.constants)) > 1:
        sys.exit(f"order_aiger: unnamed constant outputs differ: "
                 f"{gold.constants} and {gate.constants}")

    input_order = sorted(gold.ports["input"], key=natural)
    output_order = sorted(gold.ports["output"], key=natural)
    gold.write(gold_out, input_order, output_order)
    gate.write(gate_out, input_order, output_order)

    # Input names by position, for reading counterexamples
    with open(gold_out + ".inputs", "w") as handle:
        for name, bit in input_order:
            handle.write(f"{name}[{bit}]\n" if bit else f"{name}\n")


if __name__ == "__main__":
    if len(sys.argv) != 7:
        sys.exit(__doc__.split("\n")[0])
    main(*sys.argv[1:])
