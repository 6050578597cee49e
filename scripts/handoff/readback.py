#!/usr/bin/env python3
# ============================================================================
# readback.py  Read every hand-off view back with its tool
# ============================================================================

import argparse
import concurrent.futures
import gzip
import os
import pathlib
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).parent))
import parse  # noqa: E402

HERE = pathlib.Path(__file__).parent
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
TIMEOUT = 1200


def checks(root, level, macros):
    """(view, file, command, environment) of every view of one level."""
    folder = root / level
    base = {"HANDOFF_LEVEL": level, "HANDOFF_VERILOG": str(folder / f"{level}.v")}

    def macro_libs(corner):
        return " ".join(str(root / macro / f"{macro}_{corner}.lib") for macro in macros)

    def tcl(view, path, tool, corner="SS"):
        environment = dict(base, HANDOFF_VIEW=view, HANDOFF_FILE=str(path), HANDOFF_CORNER=corner,
                           HANDOFF_MACRO_LIBS=macro_libs(corner))
        command = [tool, "-no_splash", "-exit", str(HERE / "readback.tcl")]
        if tool == "openroad":
            command[1:1] = ["-threads", "1"]
        return (view, path, command, environment)

    found = [(
        "gds", folder / f"{level}.gds",
        [os.environ.get("PYTHON_EXE", sys.executable), str(HERE / "read_gds.py"),
         str(folder / f"{level}.gds"), level, *macros], {})]
    found.append(tcl("lef", folder / f"{level}.lef", "openroad"))
    found += [tcl("lib", folder / f"{level}_{corner}.lib", "sta", corner) for corner in CORNERS]
    found.append(tcl("verilog", folder / f"{level}.v", "sta"))
    found.append(tcl("spef", folder / f"{level}.spef", "sta"))
    found += [tcl("sdc", folder / f"{level}_{mode}_{corner}.sdc", "sta", corner)
              for mode in MODES for corner in CORNERS]
    return found


def run(check):
    view, path, command, environment = check
    start = time.time()
    try:
        result = subprocess.run(command, env=dict(os.environ, **environment), capture_output=True,
                                text=True, timeout=TIMEOUT)
        output = (result.stdout + result.stderr).strip().splitlines()
        verdicts = [line for line in output if line.startswith("READBACK ")]
        if result.returncode == 0 and verdicts and verdicts[-1].startswith("READBACK PASS"):
            line = verdicts[-1]
        elif verdicts and verdicts[-1].startswith("READBACK FAIL"):
            errors = [line for line in output if line.startswith(("[ERROR", "Error"))]
            line = verdicts[-1]
            if errors and errors[-1] not in line:
                line += f" ({errors[-1]})"
        else:
            line = f"READBACK FAIL {view} {path}: exit {result.returncode}, " + (output[-1] if output else "no output")
    except subprocess.TimeoutExpired:
        line = f"READBACK FAIL {view} {path}: no answer in {TIMEOUT} s"
    return f"{line} ({time.time() - start:.0f} s)"


# The LEF's signal pins, every Liberty view's pins and the netlist's ports
# must be the same bits. The supplies are pins of the LEF and pg_pin groups
# of the Liberty views.
def same_ports(root, level):
    folder = root / level
    try:
        netlist = set(parse.verilog_ports(folder / f"{level}.v", level))
        _, pins = parse.lef_macro(folder / f"{level}.lef", level)
        supplies = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
        views = {"lef": set(pins) - supplies}
        for corner in CORNERS:
            views[f"lib {corner}"] = set(parse.liberty_cell(folder / f"{level}_{corner}.lib", level))
    except (OSError, ValueError) as error:
        return f"READBACK FAIL ports {folder}: {error}"
    for view, names in views.items():
        if names != netlist:
            apart = sorted(names ^ netlist)
            return (f"READBACK FAIL ports {folder}: {view} differs from the netlist in {len(apart)} bits, "
                    f"first {apart[0]}")
    return f"READBACK PASS ports {folder}: {len(netlist)} bits alike in netlist, LEF and {len(CORNERS)} Liberty views"


# Supply voltage that the kit's libraries of one corner map to VDD
def kit_voltage(corner):
    folder = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    found = set()
    for path in folder.glob(f"asap7sc7p5t_*_{corner}_nldm_2[12]????.lib*"):
        with (gzip.open(path, "rt") if path.suffix == ".gz" else open(path)) as stream:
            for line in stream:
                mapped = re.match(r"\s*voltage_map\s*\(\s*VDD\s*,\s*([\d.]+)\s*\)", line)
                if mapped:
                    found.add(float(mapped.group(1)))
                    break
                if re.match(r"\s*cell\s*\(", line):
                    break
    if len(found) != 1:
        raise ValueError(f"the kit's {corner} libraries map VDD to {sorted(found) or 'nothing'}")
    return found.pop()


# Every Liberty view gives the LEF's supplies as primary power and ground
# pg_pins at the kit's voltage of its corner, and relates each signal pin
# to them
def liberty_supplies(root, level):
    folder = root / level
    try:
        _, pins = parse.lef_macro(folder / f"{level}.lef", level)
        power = [name for name, pin in pins.items() if pin["use"] == "POWER"]
        ground = [name for name, pin in pins.items() if pin["use"] == "GROUND"]
        if len(power) != 1 or len(ground) != 1:
            raise ValueError(f"LEF supplies {power} and {ground}, one of each expected")
        power, ground = power[0], ground[0]
        volts = []
        for corner in CORNERS:
            path = folder / f"{level}_{corner}.lib"
            voltage = kit_voltage(corner)
            voltages, pg_pins = parse.liberty_supplies(path, level)
            wanted = {power: {"pg_type": "primary_power", "voltage_name": power},
                      ground: {"pg_type": "primary_ground", "voltage_name": ground}}
            if pg_pins != wanted:
                raise ValueError(f"{path.name}: pg_pin groups {pg_pins or 'none'}, expected {wanted}")
            if voltages.get(power) != voltage or voltages.get(ground) != 0.0:
                raise ValueError(f"{path.name}: voltage map {voltages or 'none'}, expected {power} {voltage} V and {ground} 0 V")
            for name, pin in parse.liberty_cell(path, level).items():
                if pin.get("related_power_pin") != power or pin.get("related_ground_pin") != ground:
                    raise ValueError(f"{path.name}: pin {name} is not related to {power} and {ground}")
            volts.append(f"{voltage:g}")
    except (OSError, ValueError, KeyError) as error:
        return f"READBACK FAIL supplies {folder}: {error}"
    return (f"READBACK PASS supplies {folder}: {power} and {ground} are pg pins at {', '.join(volts)} V "
            f"({', '.join(CORNERS)}), every signal pin related to them")


# The clock tree paths of every Liberty view carry the mean arrival at the
# level's registers that the view's own session measured, early and late
def clock_tree_paths(root, level):
    folder = root / level
    figures = []
    try:
        for corner in CORNERS:
            path = folder / f"{level}_{corner}.lib"
            means = {}
            for line in open(folder / "logs" / f"{level}_{corner}.arrival"):
                clock, value = line.split()
                means[clock] = float(value)
            found = {}
            for name, pin in parse.liberty_cell(path, level).items():
                for arc in pin["arcs"]:
                    if arc["type"] in ("min_clock_tree_path", "max_clock_tree_path"):
                        found.setdefault(name, {})[arc["type"]] = arc
            if set(found) != set(means):
                raise ValueError(f"{path.name}: clock tree paths on {sorted(found) or 'no pin'}, "
                                 f"mean arrivals of {sorted(means)}")
            for clock, mean in means.items():
                for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    arc = found[clock].get(kind)
                    if arc is None or "cell_fall" not in arc:
                        raise ValueError(f"{path.name}: {clock} has no {kind} with rise and fall")
                    rise = arc["cell_rise"][1]
                    if len(rise) != 1 or abs(rise[0] - mean) > 0.001:
                        raise ValueError(f"{path.name}: {clock} {kind} rise {rise}, mean arrival {mean} ps")
            figures.append(f"{corner} " + ", ".join(f"{clock} {mean:.1f}" for clock, mean in sorted(means.items())))
    except (OSError, ValueError, KeyError) as error:
        return f"READBACK FAIL clock tree paths {folder}: {error}"
    return f"READBACK PASS clock tree paths {folder}: the mean arrivals in ps, {'; '.join(figures)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff")
    parser.add_argument("--levels", nargs="+", default=["pse_tile", "pse_top"])
    parser.add_argument("--macros", nargs="*", default=["pse_top:pse_tile"],
                        help="LEVEL:MACRO, a macro whose views the level links with")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    root = pathlib.Path(arguments.handoff)

    macros = {}
    for pair in arguments.macros:
        level, macro = pair.split(":")
        macros.setdefault(level, []).append(macro)
    work = [check for level in arguments.levels for check in checks(root, level, macros.get(level, []))]
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        lines = list(pool.map(run, work))
    lines += [same_ports(root, level) for level in arguments.levels]
    lines += [liberty_supplies(root, level) for level in arguments.levels]
    lines += [clock_tree_paths(root, level) for level in arguments.levels]

    (root / "readback.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    failed = [line for line in lines if not line.startswith("READBACK PASS")]
    if failed:
        sys.exit(f"readback: {len(failed)} of {len(lines)} views failed")
    print(f"readback: all {len(lines)} views read back")


if __name__ == "__main__":
    main()
