#!/usr/bin/env python3
# ============================================================================
# mutant_probe.py
# Mutants drawn in an ECO's new logic, over several draws
# ============================================================================
"""Read the mutation records of sign-off runs with other seeds and list the
mutants that fall in the lines an RTL patch adds or name a register that it
adds. Fails when no such mutant was drawn or one of them survived, or when a
run's records are missing."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path


def added_lines(patch_path):
    """{file name: set of line numbers in the patched file} of added lines"""
    added = {}
    current = None
    line = 0
    for text in Path(patch_path).read_text().splitlines():
        if text.startswith("+++ "):
            current = Path(text[4:].split("\t")[0]).name
            added.setdefault(current, set())
            continue
        hunk = re.match(r"@@ -\d+(?:,\d+)? \+(\d+)(?:,\d+)? @@", text)
        if hunk:
            line = int(hunk.group(1))
            continue
        if current is None or text.startswith("--- "):
            continue
        if text.startswith("+"):
            added[current].add(line)
            line += 1
        elif text.startswith("-"):
            continue
        else:
            line += 1
    return added


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True, help="the RTL patch")
    parser.add_argument("--register", action="append", required=True, help="a name that the patch adds")
    parser.add_argument("runs", nargs="+", help="out folders of signoff runs with --only mutants")
    args = parser.parse_args()

    added = added_lines(args.patch)
    if not any(added.values()):
        print(f"mutant_probe: {args.patch} adds no line")
        return 1
    names = re.compile("|".join(re.escape(name) for name in args.register))

    failed = False
    drawn = 0
    caught = 0
    print(f"{'run':<28} {'mutant':>6}  {'verdict':<9} change")
    for run in args.runs:
        records = Path(run) / "mutants" / "mutants.csv"
        report = Path(run) / "report.json"
        if not records.is_file() or not report.is_file():
            print(f"mutant_probe: {run}: no mutation records")
            failed = True
            continue
        bars = json.loads(report.read_text())["checks"].get("mutants", {})
        for row in csv.DictReader(records.open()):
            place = re.match(r"(?:.*/)?([^/:]+):(\d+):", row["change"])
            new_line = bool(place) and int(place.group(2)) in added.get(place.group(1), set())
            if not new_line and not names.search(row["change"]):
                continue
            drawn += 1
            if row["verdict"] == "caught":
                caught += 1
            elif row["verdict"] not in ("proved", "set aside"):
                failed = True
            change = re.sub(r"^(?:\.\./)*(?:[^ :]*/)?", "", row["change"])
            print(f"{Path(run).name:<28} {row['number']:>6}  {row['verdict']:<9} {change}")
        items = "; ".join(f"{item['name']} {item['status']}: {item['text']}" for item in bars.get("items", []))
        print(f"{Path(run).name:<28} bars   {bars.get('status', 'missing')}  {items}")
    if drawn == 0:
        print("mutant_probe: no mutant drawn in the new logic")
        failed = True
    print(f"mutant_probe: {drawn} mutants in the new logic, {caught} caught")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
