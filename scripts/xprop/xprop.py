#!/usr/bin/env python3
# ============================================================================
# xprop.py  Four-state reset simulation of pse_top in Icarus
# ============================================================================

import argparse
import glob
import json
import os
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))


class Failure(Exception):
    pass


def run(command, log_path, timeout):
    started = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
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


def sources(root):
    design = os.path.join(root, "design.json")
    if not os.path.isfile(design):
        raise Failure(f"{design} is missing")
    files = []
    for pattern in json.load(open(design))["files"]:
        found = sorted(glob.glob(os.path.join(root, pattern)))
        if not found:
            raise Failure(f"{pattern} of {design} matches no file")
        files += found
    return files


def main():
    parser = argparse.ArgumentParser(description="Reset pse_top from unknown registers and look for unknown outputs")
    parser.add_argument("--root", default=os.environ.get("XPROP_ROOT", ROOT), help="folder holding design.json and the RTL")
    parser.add_argument("--build", default=os.environ.get("XPROP_BUILD", os.path.join(ROOT, "build", "xprop")))
    parser.add_argument("--timeout", type=int, default=int(os.environ.get("XPROP_TIMEOUT", "600")))
    arguments = parser.parse_args()

    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    binary = os.path.join(build, "xprop.vvp")
    output = os.path.join(build, "simulate.log")
    for stale in (binary, output):
        if os.path.exists(stale):
            os.remove(stale)

    try:
        rtl = sources(os.path.abspath(arguments.root))
        bench = [os.path.join(HERE, "ICGx1_ASAP7_75t_R.v"), os.path.join(HERE, "xprop_tb.sv")]
        compile_time = run(["iverilog", "-g2012", "-o", binary, "-s", "xprop_tb"] + bench[:1] + rtl + bench[1:],
                           os.path.join(build, "compile.log"), arguments.timeout)
        run_time = run(["vvp", "-n", binary], output, arguments.timeout)
    except Failure as failure:
        print(f"XPROP FAIL: {failure}")
        return 1

    lines = open(output).read().splitlines()
    for line in lines:
        if line.split()[:1] in (["PASS"], ["FAIL"], ["INFO"]):
            print(line)
    print(f"RTL from {arguments.root}, iverilog compile {compile_time:.1f} s, vvp run {run_time:.1f} s")
    verdicts = [line for line in lines if line.startswith("XPROP ")]
    failed = any(line.startswith("FAIL") for line in lines)
    if verdicts != ["XPROP PASS"] or failed:
        print(verdicts[0] if verdicts else "XPROP FAIL: the testbench gave no verdict")
        return 1
    print("XPROP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
