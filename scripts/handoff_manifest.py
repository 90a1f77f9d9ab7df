#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py
# Manifest of the hand-off package
# ============================================================================

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

CONTENTS = {
    "sumbel_kou.gds": "layout, standard cells merged, SRAM macros as abstracts",
    "sumbel_kou.lef": "abstract: outline, pins, supply pins, obstructions, reserved tracks open",
    "sumbel_kou.def": "placed and routed layout, the rule check's input",
    "sumbel_kou.v": "gate netlist after scan insertion",
    "sumbel_kou_ss.lib": "timing model, func mode, SS corner",
    "sumbel_kou_ff.lib": "timing model, func mode, FF corner",
    "sumbel_kou_shift_ss.lib": "timing model, scan shift mode, SS corner",
    "sumbel_kou_shift_ff.lib": "timing model, scan shift mode, FF corner",
    "sumbel_kou_ss.spef": "parasitics for the SS corner",
    "sumbel_kou_ff.spef": "parasitics for the FF corner",
    "sumbel_kou_func.sdc": "constraints, func mode",
    "sumbel_kou_shift.sdc": "constraints, scan shift mode",
    "rules/mfg_rules.py": "generator of the manufacturability rules",
    "rules/mfg_rules.tcl": "manufacturability rules, written by mfg_rules.py",
    "rules/check_rules.tcl": "rule check script",
    "rules/def_routing.tcl": "routing read-back and clock trace, sourced by check_rules.tcl",
    "rules/check_report.txt": "rule check of this package's DEF and LEF",
}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        sys.exit("handoff_manifest: FAIL no git commit: " + head.stderr.strip())
    state = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True, check=True)
    dirty = " (working tree modified)" if state.stdout.strip() else ""
    return head.stdout.strip() + dirty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", required=True, type=Path)
    parser.add_argument("--run", required=True)
    parser.add_argument("--note", action="append", default=[])
    args = parser.parse_args()

    missing = [name for name in CONTENTS if not (args.package / name).is_file()]
    if missing:
        sys.exit("handoff_manifest: FAIL missing from the package: " + ", ".join(missing))
    extra = sorted(str(path.relative_to(args.package)) for path in args.package.rglob("*")
                   if path.is_file() and str(path.relative_to(args.package)) not in CONTENTS
                   and path.name != "manifest.txt")

    lines = ["Sumbel-KOU hand-off package", "",
             f"commit  {commit()}", f"run     {args.run}", ""]
    lines += [f"note    {note}" for note in args.note]
    if args.note:
        lines.append("")
    width = max(len(name) for name in CONTENTS)
    for name, what in CONTENTS.items():
        path = args.package / name
        lines.append(f"{name:<{width}}  {path.stat().st_size:>11}  {digest(path)}  {what}")
    for name in extra:
        path = args.package / name
        lines.append(f"{name:<{width}}  {path.stat().st_size:>11}  {digest(path)}  supporting file")
    (args.package / "manifest.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
