#!/usr/bin/env python3
# Static drop over both levels

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
LEVELS = ("itq_slice", "itq_top")


def result(name, figure, limit, passed):
    print(f"TARGET {name} {figure} {limit} {'PASS' if passed else 'FAIL'}")
    return passed


def drops(level, path):
    """The worst drop of each supply net in percent, or the reason there is none."""
    if not path.is_file():
        return None, f"no sign-off report at {path}"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        return None, f"the report {path} cannot be read ({error})"
    if report.get("early"):
        return None, f"{path} is an early run, which has no ir check"
    check = report.get("checks", {}).get("ir")
    if check is None:
        return None, f"{path} has no ir section, so signoff ran without the ir check"
    print(f"ir: {level} report {path}, signoff ir check {check.get('status')}")

    # Read each net's drop from its item
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if match:
            found[name.removeprefix("drop/")] = float(match.group(1))
        else:
            print(f"ir: {level} {name} has no drop: {item.get('text')}")
    if not found:
        return None, f"the ir section of {path} gives no drop ({check.get('status')})"
    return found, ""


def main():
    parser = argparse.ArgumentParser(description="Add the static drop of both levels on each rail.")
    parser.add_argument("--variant", default="base")
    parser.add_argument("--slice-report", type=Path)
    parser.add_argument("--top-report", type=Path)
    parser.add_argument("--total-pct", type=float, default=3.0)
    parser.add_argument("--slice-pct", type=float, default=0.5)
    parser.add_argument("--top-pct", type=float, default=2.5)
    arguments = parser.parse_args()
    paths = {
        "itq_slice": arguments.slice_report or ROOT / f"build/signoff/itq_slice-{arguments.variant}/report.json",
        "itq_top": arguments.top_report or ROOT / f"build/signoff/itq_top-{arguments.variant}/report.json",
    }
    shares = {"itq_slice": arguments.slice_pct, "itq_top": arguments.top_pct}

    # Read both levels
    by_level = {}
    for level in LEVELS:
        found, reason = drops(level, paths[level])
        if found is None:
            print(f"ir: {reason}")
            result(f"ir_drop_total_{level}", "missing", f"<={arguments.total_pct:g}%", False)
            continue
        by_level[level] = found
        for net, value in sorted(found.items()):
            print(f"ir: {level} {net} {value:.3f}%, {value / shares[level]:.0%} of its {shares[level]:g}% share")
    if len(by_level) < len(LEVELS):
        return 1

    # Add the slice's own drop to the top's on each rail
    # The top's worst point is taken to sit at a slice, so the sum errs high.
    passed = True
    for net in sorted(set(by_level["itq_slice"]) | set(by_level["itq_top"])):
        if not all(net in by_level[level] for level in LEVELS):
            print(f"ir: {net} is analysed at one level only")
            passed &= result(f"ir_drop_total_{net}", "missing", f"<={arguments.total_pct:g}%", False)
            continue
        total = by_level["itq_slice"][net] + by_level["itq_top"][net]
        passed &= result(f"ir_drop_total_{net}", f"{total:.3f}%", f"<={arguments.total_pct:g}%", total <= arguments.total_pct)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
