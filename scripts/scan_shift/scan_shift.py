#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Gate-level shift test of every scan chain
# ============================================================================

import argparse
import glob
import os
import re
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))

# Bits shifted beyond the chain length in each pattern
MARGIN = 16

# Shift clock of both domains, ns
PERIOD = 10


class Failure(Exception):
    pass


def run(command, log_path, timeout, env=None):
    started = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=env,
                                       cwd=os.path.dirname(log_path), start_new_session=True)
        except FileNotFoundError:
            raise Failure(f"{command[0]} is not installed")
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"{command[0]} timed out after {timeout} s, see {log_path}")
    if returncode:
        raise Failure(f"{command[0]} exited with {returncode}, see {log_path}")
    return time.time() - started


# ============================================================================
# Chains from the database
# ============================================================================

def read_chains(database, name, build, timeout):
    if not os.path.isfile(database):
        raise Failure(f"database {database} is missing")
    netlist = os.path.join(build, f"{name}.v")
    table = os.path.join(build, f"{name}_chains.txt")
    env = dict(os.environ, SCAN_ODB=os.path.abspath(database), SCAN_NETLIST=netlist, SCAN_TABLE=table)
    for stale in (netlist, table):
        if os.path.exists(stale):
            os.remove(stale)
    run(["openroad", "-exit", "-no_splash", os.path.join(HERE, "chains.tcl")],
        os.path.join(build, f"{name}_chains.log"), timeout, env)

    level = {"chains": {}, "outputs": set(), "blocks": {}, "netlist": netlist}
    for line in open(table):
        words = line.split()
        if words[0] == "design":
            level["design"] = words[1]
        elif words[0] == "chain":
            index, status = int(words[1]), words[2]
            if status != "ok":
                raise Failure(f"{level['design']} chain {index}: {' '.join(words[3:])}")
            end, flops, inverters = words[3], int(words[4]), int(words[5])
            blocks = [tuple(words[position:position + 3]) for position in range(6, len(words), 3)]
            level["chains"][index] = {"end": end, "flops": flops, "inverters": inverters,
                                      "blocks": [(inst, master, int(pin)) for inst, master, pin in blocks]}
        elif words[0] == "output":
            level["outputs"].add(int(words[1]))
        elif words[0] == "block":
            level["blocks"][words[1]] = words[2]
        elif words[0] == "scan_flops":
            level["scan_flops"], level["on_chains"] = int(words[1]), int(words[2])
        else:
            raise Failure(f"unparsed line in {table}: {line.strip()}")
    if "scan_flops" not in level:
        raise Failure(f"{table} is incomplete")
    return level


def configured_chains(design):
    for config in glob.glob(os.path.join(ROOT, "flow", "*", "config.mk")):
        text = open(config).read()
        if re.search(rf"^export\s+DESIGN_NAME\s*=\s*{design}\s*$", text, re.M):
            match = re.search(r"^export\s+SCAN_CHAINS\s*=\s*(.*)$", text, re.M)
            if not match:
                raise Failure(f"{config} sets no SCAN_CHAINS")
            words = match.group(1).split()
            return sum(int(count) for count in words[2::3])
    raise Failure(f"no flow configuration names {design}")


def check_structure(level):
    design = level["design"]
    chains = level["chains"]
    problems = []

    for index, chain in sorted(chains.items()):
        if chain["end"] != f"scan_out[{index}]":
            problems.append(f"chain {index} ends on {chain['end']}")
    for index in sorted(level["outputs"] - set(chains)):
        problems.append(f"scan_out[{index}] has no chain")
    if level["on_chains"] != level["scan_flops"]:
        problems.append(f"{level['on_chains']} of {level['scan_flops']} scan flip-flops on chains")

    # Chains 4 + 2t and 5 + 2t pass through tile t
    own = configured_chains(design)
    expected = own + 2 * len(level["blocks"])
    if sorted(chains) != list(range(expected)):
        problems.append(f"chains {sorted(chains)}, expected 0 to {expected - 1}")
    used = set()
    for index, chain in sorted(chains.items()):
        if index < own:
            if chain["blocks"]:
                problems.append(f"chain {index} passes through {chain['blocks'][0][0]}")
            continue
        tile, pin = divmod(index - own, 2)
        if len(chain["blocks"]) != 1:
            problems.append(f"chain {index} passes through {len(chain['blocks'])} blocks")
            continue
        inst, _, block_pin = chain["blocks"][0]
        number = re.search(r"(\d+)\D*$", inst)
        if not number or int(number.group(1)) != tile or block_pin != pin:
            problems.append(f"chain {index} passes through {inst} scan_in[{block_pin}], expected tile {tile} scan_in[{pin}]")
        if (inst, block_pin) in used:
            problems.append(f"{inst} scan_in[{block_pin}] is on two chains")
        used.add((inst, block_pin))

    if problems:
        raise Failure(f"{design}: " + "; ".join(problems))


def expected_chains(level, block_levels):
    result = {}
    for index, chain in sorted(level["chains"].items()):
        length = chain["flops"]
        inversions = chain["flops"] + chain["inverters"]
        for _, master, pin in chain["blocks"]:
            if master not in block_levels:
                raise Failure(f"chain {index} passes through {master}, which has no database")
            inner = block_levels[master]["chains"][pin]
            length += inner["flops"]
            inversions += inner["flops"] + inner["inverters"]
        if length == 0:
            raise Failure(f"chain {index} holds no scan flip-flop")
        result[index] = {"length": length, "inverted": inversions % 2}
    return result


# ============================================================================
# Simulation sources
# ============================================================================

def cell_models(netlists, build, timeout):
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    libraries = []
    for flavour in ("L", "R", "SL"):
        libraries += sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_*_{flavour}VT_SS_nldm_2*.lib*")))
    if not libraries:
        raise Failure(f"no ASAP7 Liberty files under {platform}")
    models = os.path.join(build, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {models}"], os.path.join(build, "cells.log"), timeout)

    # Liberty gives the clock gates as a state table, which read_liberty
    # leaves out. Each gets a latch that is open while CLK is low.
    gates = set()
    for netlist in netlists:
        gates |= set(re.findall(r"^\s*(ICG\w+)\s", open(netlist).read(), re.M))
    with open(models, "a") as out:
        for gate in sorted(gates):
            out.write(f"""
module {gate} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
""")
    return models


def top_ports(netlist, design):
    text = open(netlist).read()
    header = re.search(rf"^module\s+{design}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not header:
        raise Failure(f"{netlist} has no module {design}")
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);", header.group(2), re.M):
        ports.append((direction, name))
    return ports


# The one of each chain sits at the chain's index, so that two chains of
# equal length that are swapped do not pass
def patterns(length, index):
    position = index % (length + MARGIN)
    walking_one = [0] * position + [1] + [0] * (length + MARGIN - 1 - position)
    alternating = [(position + 1) % 2 for position in range(length + MARGIN)]
    return walking_one + alternating


def write_bench(build, design, ports, chains, cycles):
    count = len(chains)
    with open(os.path.join(build, "stimulus.txt"), "w") as stimulus:
        streams = {index: patterns(chain["length"], index) for index, chain in chains.items()}
        for cycle in range(cycles):
            stimulus.write("".join(str(streams[index][cycle]) if cycle < len(streams[index]) else "0"
                                   for index in reversed(range(count))) + "\n")

    connections = []
    for direction, name in ports:
        if direction == "output":
            value = "scan_out" if name == "scan_out" else ""
        elif name.startswith("clk"):
            value = "clk"
        elif name in ("scan_en", "test_mode") or re.match(r"rst\w*_n$", name):
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        else:
            value = "'0"
        connections.append(f"    .{name} ({value})")

    port_list = ",\n".join(connections)
    bench = os.path.join(build, "scan_shift_tb.sv")
    with open(bench, "w") as out:
        out.write(f"""`timescale 1ns/1ps

module scan_shift_tb;

  reg              clk = 1'b0;
  reg  [{count - 1}:0]    scan_in;
  wire [{count - 1}:0]    scan_out;
  reg  [{count - 1}:0]    stimulus [0:{cycles - 1}];
  integer          samples;
  integer          cycle;

  {design} dut (
{port_list}
  );

  always #{PERIOD / 2} clk = !clk;

  initial begin
    $readmemb("stimulus.txt", stimulus);
    samples = $fopen("samples.txt", "w");
    scan_in = stimulus[0];
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      $fdisplay(samples, "%b", scan_out);
      if (cycle + 1 < {cycles})
        scan_in = stimulus[cycle + 1];
    end
    $fdisplay(samples, "end");
    $fclose(samples);
    $finish;
  end

endmodule
""")
    return bench


def simulate(simulator, sources, blocks, build, threads, timeout):
    timings = {}
    if simulator == "icarus":
        binary = os.path.join(build, "scan_shift.vvp")
        timings["compile"] = run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb"] + sources,
                                 os.path.join(build, "compile.log"), timeout)
        timings["run"] = run(["vvp", "-n", binary], os.path.join(build, "simulate.log"), timeout)
    else:
        # Each block netlist is compiled once for all its instances, which
        # halves the top's compile time
        hierarchy = []
        if blocks:
            config = os.path.join(build, "blocks.vlt")
            with open(config, "w") as out:
                out.write("`verilator_config\n" + "".join(f'hier_block -module "{block}"\n' for block in blocks))
            hierarchy = ["--hierarchical", config]

        # Verilator has two states, so flip-flops start from random values
        # and a broken chain shows as wrong bits rather than unknown ones
        timings["compile"] = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                                  "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb",
                                  "-j", str(threads), "--Mdir", os.path.join(build, "obj"), "-o", "scan_shift"]
                                 + hierarchy + sources, os.path.join(build, "compile.log"), timeout)
        timings["run"] = run([os.path.join(build, "obj", "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                             os.path.join(build, "simulate.log"), timeout)
    return timings


# ============================================================================
# Comparison
# ============================================================================

def compare(build, chains, cycles):
    lines = open(os.path.join(build, "samples.txt")).read().split()
    if not lines or lines[-1] != "end" or len(lines) != cycles + 1:
        raise Failure(f"simulation stopped after {max(0, len(lines) - 1)} of {cycles} cycles")
    count = len(chains)
    failures = 0
    for index, chain in sorted(chains.items()):
        outputs = [line[count - 1 - index] for line in lines[:-1]]
        stream = patterns(chain["length"], index)
        expected = [str(bit ^ chain["inverted"]) for bit in stream]

        # The bit shifted in before edge k leaves the last flip-flop after
        # edge k + length - 1
        observed = outputs[chain["length"] - 1:chain["length"] - 1 + len(stream)]
        unknown = sum(bit not in "01" for bit in observed)
        wrong = sum(seen != want for seen, want in zip(observed, expected))
        verdict = "PASS" if wrong == 0 and unknown == 0 and len(observed) == len(stream) else "FAIL"
        detail = f"{chain['length']:6d} flip-flops  {'inverted' if chain['inverted'] else 'true':8s}"
        if verdict == "FAIL":
            failures += 1
            detail += f"  {wrong} of {len(stream)} bits wrong, {unknown} unknown, {diagnose(outputs, stream)}"
        print(f"{verdict}  chain {index:2d}  {detail}")
    return failures


def diagnose(outputs, stream):
    for delay in range(len(outputs)):
        for inverted in (0, 1):
            window = outputs[delay:delay + len(stream)]
            if len(window) == len(stream) and all(bit == str(want ^ inverted) for bit, want in zip(window, stream)):
                return f"pattern returns after {delay + 1} flip-flops, {'inverted' if inverted else 'true'}"
    return "pattern never returns"


# ============================================================================
# Main
# ============================================================================

def default_build(database):
    match = re.search(r"(\w+)/results/\w+/(\w+)\.odb$", os.path.abspath(database))
    name = f"{match.group(1)}_{match.group(2)}" if match else os.path.basename(database).removesuffix(".odb")
    return os.path.join(ROOT, "build", "scan_shift", name)


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a placed or routed database")
    parser.add_argument("database", nargs="?", default=os.environ.get("SCAN_ODB"))
    parser.add_argument("tile_database", nargs="?", default=os.environ.get("SCAN_TILE_ODB"))
    parser.add_argument("--build", default=os.environ.get("SCAN_BUILD"))
    parser.add_argument("--netlist", default=os.environ.get("SCAN_NETLIST"),
                        help="simulate this netlist in place of the database's own")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default=os.environ.get("SCAN_SIMULATOR", "verilator"))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("SCAN_THREADS", "2")))
    parser.add_argument("--timeout", type=int, default=int(os.environ.get("SCAN_TIMEOUT", "3600")))
    arguments = parser.parse_args()

    started = time.time()
    try:
        if not arguments.database:
            raise Failure("no database given (argument or SCAN_ODB)")
        build = os.path.abspath(arguments.build or default_build(arguments.database))
        os.makedirs(build, exist_ok=True)
        for stale in ("samples.txt", "stimulus.txt"):
            if os.path.exists(os.path.join(build, stale)):
                os.remove(os.path.join(build, stale))

        level = read_chains(arguments.database, "level", build, arguments.timeout)
        check_structure(level)
        block_levels = {}
        netlists = [level["netlist"]]
        if level["blocks"]:
            if not arguments.tile_database:
                raise Failure(f"{level['design']} holds blocks, and no tile database is given (argument or SCAN_TILE_ODB)")
            tile = read_chains(arguments.tile_database, "tile", build, arguments.timeout)
            check_structure(tile)
            block_levels[tile["design"]] = tile
            netlists.append(tile["netlist"])
        chains = expected_chains(level, block_levels)

        if arguments.netlist:
            if not os.path.isfile(arguments.netlist):
                raise Failure(f"netlist {arguments.netlist} is missing")
            netlists[0] = os.path.abspath(arguments.netlist)

        cycles = max(len(patterns(chain["length"], index)) + chain["length"] for index, chain in chains.items())
        models = cell_models(netlists, build, arguments.timeout)
        bench = write_bench(build, level["design"], top_ports(netlists[0], level["design"]), chains, cycles)
        timings = simulate(arguments.simulator, [bench, models] + netlists, sorted(block_levels), build,
                           arguments.threads, arguments.timeout)

        print(f"Design {level['design']} from {arguments.database}"
              + (f", tiles from {arguments.tile_database}" if level["blocks"] else ""))
        if arguments.netlist:
            print(f"Netlist {arguments.netlist}")
        print(f"{len(chains)} chains, {cycles} shift cycles, {arguments.simulator} compile "
              f"{timings['compile']:.0f} s, run {timings['run']:.0f} s")
        failures = compare(build, chains, cycles)
    except Failure as failure:
        print(f"SCAN SHIFT FAIL: {failure}")
        return 1

    print(f"{len(chains) - failures} passed, {failures} failed")
    print(f"SCAN SHIFT {'FAIL' if failures else 'PASS'} in {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
