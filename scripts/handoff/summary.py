#!/usr/bin/env python3
# ============================================================================
# summary.py  Pin sides and port timing of the hand-off views
# ============================================================================

import argparse
import collections
import fnmatch
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).parent))
import parse  # noqa: E402

EDGES = ["west", "east", "south", "north", "inside"]
PORT_GROUPS = ["cand_*", "tok_*", "h*"]
LOAD_FF = 5.0


def pin_sides(lef, level):
    size, pins = parse.lef_macro(lef, level)
    lines = [f"{level}: {size[0]:.3f} x {size[1]:.3f} um ({lef})", "",
             f"  {'Edge':<8}{'Pins':>6}  {'Span (um)':<18}Layers"]
    layers = collections.defaultdict(collections.Counter)
    places = collections.defaultdict(list)
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = parse.edge_of(pin["shapes"], size)
        _, x1, y1, x2, y2 = pin["shapes"][0]
        layers[edge].update({shape[0] for shape in pin["shapes"]})
        places[edge].append((x1 + x2) / 2 if edge in ("south", "north") else (y1 + y2) / 2)
    for edge in EDGES:
        if edge not in places:
            continue
        axis = "x" if edge in ("south", "north") else "y"
        span = f"{axis} {min(places[edge]):.2f}-{max(places[edge]):.2f}"
        text = ", ".join(f"{layer} ({number})" for layer, number in sorted(layers[edge].items()))
        lines.append(f"  {edge:<8}{len(places[edge]):>6}  {span:<18}{text}")
    lines += ["", f"  {'Supply':<8}{'Shapes':>6}  Layers"]
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        counts = collections.Counter(shape[0] for shape in pin["shapes"])
        text = ", ".join(f"{layer} ({number})" for layer, number in sorted(counts.items()))
        lines.append(f"  {name:<8}{len(pin['shapes']):>6}  {text}")
    return lines


# Clock periods and port delays of the handed-off SDC, in ps
def port_delays(sdc):
    periods, delays = {}, {}
    for line in open(sdc):
        clock = re.match(r"create_clock -name (\S+) -period (\S+)", line)
        if clock:
            periods[clock.group(1)] = float(clock.group(2)) * 1000
        delay = re.match(r"set_(?:input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]", line)
        if delay:
            value, clock, side, port = delay.groups()
            delays.setdefault(port, {"clock": clock})[side] = float(value) * 1000
    return periods, delays


def port_timing(lib, sdc, arrival_file, level):
    pins = parse.liberty_cell(lib, level)
    periods, delays = port_delays(sdc)
    means = {}
    for line in open(arrival_file):
        clock, value = line.split()
        means[clock] = float(value)

    lines = [f"{level} port timing at SS ({lib}; budgets from {sdc})", "",
             "Mean clock arrival at the registers in the SS view: "
             + ", ".join(f"{clock} {value:.1f} ps" for clock, value in sorted(means.items())),
             "Budget: the time outside the block, from the SDC's -max less its -min.",
             "Allowed: setup = period - mean - budget, hold = mean + the -min budget (0),",
             f"clock-to-output at {LOAD_FF:g} fF = period + mean - budget. Liberty values are",
             "write_timing_model's: no on-chip-variation derates, no clock uncertainty.", "",
             f"  {'Ports':<8}{'Dir':<5}{'Clock':<10}{'Budget':>7}  {'Check':<7}{'Liberty':>9}{'Allowed':>9}{'Margin':>9}  Worst pin"]
    missing = []
    for group in PORT_GROUPS:
        for direction in ("input", "output"):
            rows = collections.defaultdict(list)
            budgets = set()
            clocks = set()
            for name, pin in pins.items():
                if pin["direction"] != direction or not fnmatch.fnmatch(name, group):
                    continue
                if name not in delays:
                    missing.append(name)
                    continue
                delay = delays[name]
                clock = delay["clock"]
                budget = delay["max"] - delay["min"]
                clocks.add(clock)
                budgets.add(round(budget, 1))
                period, mean = periods[clock], means[clock]
                for arc in pin["arcs"]:
                    if arc["related"] != clock:
                        continue
                    if arc["type"] == "setup_rising":
                        value = max(arc["rise_constraint"][1] + arc["fall_constraint"][1])
                        rows["setup"].append((period - mean - budget - value, value, period - mean - budget, name))
                    elif arc["type"] == "hold_rising":
                        value = max(arc["rise_constraint"][1] + arc["fall_constraint"][1])
                        rows["hold"].append((mean - value, value, mean, name))
                    elif arc["type"] == "rising_edge":
                        value = max(parse.table_at(arc["cell_rise"], LOAD_FF), parse.table_at(arc["cell_fall"], LOAD_FF))
                        rows["c2q"].append((period + mean - budget - value, value, period + mean - budget, name))
            for check in ("setup", "hold", "c2q"):
                if not rows[check]:
                    continue
                margin, value, allowed, name = min(rows[check])
                budget = "/".join(f"{value:g}" for value in sorted(budgets))
                lines.append(f"  {group:<8}{direction.replace('put', ''):<5}{'/'.join(sorted(clocks)):<10}{budget:>7}  "
                             f"{check:<7}{value:>9.1f}{allowed:>9.1f}{margin:>+9.1f}  {name}")
    if missing:
        raise SystemExit(f"summary: no port delay in {sdc} for {', '.join(missing[:5])}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff")
    parser.add_argument("--levels", nargs="+", default=["pse_tile", "pse_top"])
    parser.add_argument("--timing", default="pse_top")
    arguments = parser.parse_args()
    root = pathlib.Path(arguments.handoff)

    lines = ["Pins per die edge, from the abstract LEF", ""]
    for level in arguments.levels:
        lines += pin_sides(root / level / f"{level}.lef", level) + [""]
    level = arguments.timing
    lines += port_timing(root / level / f"{level}_SS.lib", root / level / f"{level}_func_SS.sdc",
                         root / level / "logs" / f"{level}_SS.arrival", level)
    (root / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
