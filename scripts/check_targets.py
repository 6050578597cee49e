#!/usr/bin/env python3
# ============================================================================
# check_targets.py  Targets that the sign-off command does not judge
# ============================================================================

import argparse
import json
import re
import sys

# Static drop per rail, shared out between the levels, in percent
RAIL_LIMIT_PCT = 2.0
RAILS = ("VDD", "VSS")

SLVT_LIMIT_PCT = 25.0


class Failure(Exception):
    pass


def rail_drops(report_path):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"{report_path}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None or check.get("status") != "pass":
        raise Failure(f"{report_path}: the ir check did not pass or did not run")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"([0-9.]+) %", item.get("text", ""))
        if not value:
            raise Failure(f"{report_path}: unparsed item {item}")
        drops[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise Failure(f"{report_path}: no drop for {', '.join(missing)}")
    return drops


def slvt_share(cells_path):
    try:
        with open(cells_path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"{cells_path}: {error}")
    match = re.search(r"^Flavour SL\s+\d+\s+\(([0-9.]+)%\)", text, re.MULTILINE)
    if not match:
        raise Failure(f"{cells_path}: no SLVT line")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-report", default="build/signoff/pse_tile/report.json")
    parser.add_argument("--top-report", default="build/signoff/pse_top/report.json")
    parser.add_argument("--tile-cells", default="build/pse_tile/final_cells.txt")
    parser.add_argument("--top-cells", default="build/pse_top/final_cells.txt")
    arguments = parser.parse_args()

    failed = 0
    try:
        tile = rail_drops(arguments.tile_report)
        top = rail_drops(arguments.top_report)
        for rail in RAILS:
            total = tile[rail] + top[rail]
            verdict = "pass" if total <= RAIL_LIMIT_PCT else "FAIL"
            failed += verdict == "FAIL"
            print(f"{verdict:4}  drop {rail}: tile {tile[rail]:.3f}% + top {top[rail]:.3f}% = "
                  f"{total:.3f}% (at most {RAIL_LIMIT_PCT}%)")
        for level, path in (("tile", arguments.tile_cells), ("top", arguments.top_cells)):
            share = slvt_share(path)
            verdict = "pass" if share <= SLVT_LIMIT_PCT else "FAIL"
            failed += verdict == "FAIL"
            print(f"{verdict:4}  SLVT share, {level}: {share:.1f}% (at most {SLVT_LIMIT_PCT}%)")
    except Failure as error:
        print(f"FAIL  {error}")
        return 1

    print("TARGETS FAIL" if failed else "TARGETS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
