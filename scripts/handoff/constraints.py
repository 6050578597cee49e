#!/usr/bin/env python3
# ============================================================================
# constraints.py  One mode's constraints as sign-off reads them
# ============================================================================

import argparse
import hashlib
import json
import os
import pathlib
import subprocess
import sys

ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
UNITS = "times in ns, capacitances in fF"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# A sign-off run qualifies when it timed exactly this database with exactly
# this SDC file and wrote what it read; the latest of them is taken
def signoff_copy(level, odb, source, mode, corner):
    wanted = {odb: digest(odb), source: digest(source)}
    found = []
    for report in pathlib.Path("build/signoff").glob("*/report.json"):
        try:
            record = json.loads(report.read_text())
        except (OSError, ValueError):
            continue
        inputs = record.get("inputs", {})
        if record.get("top") != level or "timing" in record.get("not_run", []):
            continue
        if any(inputs.get(path) != value for path, value in wanted.items()):
            continue
        copy = report.parent / "timing" / mode / corner / "effective.sdc"
        if copy.is_file() and copy.stat().st_size > 0:
            found.append((report.stat().st_mtime, copy))
    return max(found)[1] if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("view", help="MODE_CORNER, such as func_SS")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro-libs", default="", help="macro Liberty of the corner")
    parser.add_argument("--session", action="store_true",
                        help="write it in a session of its own even where sign-off has")
    arguments = parser.parse_args()

    level = arguments.level
    mode, corner = arguments.view.rsplit("_", 1)
    source = f"constraints/{level}_{mode}.sdc"
    out = pathlib.Path(arguments.out)
    copy = None if arguments.session else signoff_copy(level, arguments.odb, source, mode, corner)

    # Sign-off's own copy
    if copy:
        header = f"# {level}, mode {mode}, corner {corner}: the constraints as sign-off read them\n# ({copy}), {UNITS}\n"
        out.write_text(header + copy.read_text())
        print(f"{out}: copied from {copy}")
        return

    # A session that reads the SDC as sign-off does
    environment = dict(os.environ, HANDOFF_LEVEL=level, HANDOFF_ODB=arguments.odb, HANDOFF_SPEF=arguments.spef,
                       HANDOFF_MACRO_LIBS=arguments.macro_libs, HANDOFF_OUT=str(out),
                       SIGNOFF_MODE=mode, SIGNOFF_CORNER=corner, SIGNOFF_ROLE=ROLES[corner])
    log = out.parent / "logs" / f"{out.stem}.log"
    log.parent.mkdir(exist_ok=True)
    out.unlink(missing_ok=True)
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-threads", "1", "-exit", "-no_splash", "scripts/handoff/constraints.tcl"],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not out.is_file() or out.stat().st_size == 0:
        out.unlink(missing_ok=True)
        sys.exit(f"{out}: the session failed, see {log}")
    header = (f"# {level}, mode {mode}, corner {corner}: {source} as sign-off reads it, written by\n"
              f"# scripts/handoff/constraints.tcl (no sign-off run of this database and SDC), {UNITS}\n")
    out.write_text(header + out.read_text())
    print(f"{out}: written in a session, no sign-off run of this database and {source}")


if __name__ == "__main__":
    main()
