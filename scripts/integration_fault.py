#!/usr/bin/env python3
# ============================================================================
# integration_fault.py
# Integration check run on an abstract with a seeded fault
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))


def seed(source, target, pin, fault):
    # Copies the LEF with one pin removed or its direction flipped
    flip = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}
    found = False
    inside = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if words[:2] == ["PIN", pin]:
                inside = True
                found = True
            if inside:
                if words[:2] == ["END", pin]:
                    inside = False
                    if fault == "remove":
                        continue
                if fault == "remove":
                    continue
                if words and words[0] == "DIRECTION":
                    line = line.replace(words[1], flip[words[1]])
            writer.write(line)
    if not found:
        raise SystemExit("pin %s not found in %s" % (pin, source))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", required=True)
    parser.add_argument("--block", default="sumbel_kou")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--repo", default=os.path.dirname(SCRIPTS))
    parser.add_argument("--pin", default="m_sorted_tready")
    parser.add_argument("--fault", choices=("remove", "flip"), default="flip")
    options = parser.parse_args()

    package = os.path.join(os.path.abspath(options.out), "package")
    os.makedirs(package, exist_ok=True)
    for suffix in (".v", "_ss.lib", "_ff.lib"):
        link = os.path.join(package, options.block + suffix)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.join(os.path.abspath(options.package), options.block + suffix), link)
    seed(os.path.join(options.package, options.block + ".lef"), os.path.join(package, options.block + ".lef"),
         options.pin, options.fault)

    # Parts that read the views only; the routed block is not needed here
    command = [sys.executable, os.path.join(SCRIPTS, "integration_check.py"), "--package", package,
               "--block", options.block, "--out", os.path.join(options.out, "check"),
               "--rules", options.rules, "--repo", options.repo, "--parts", "1,2,3"]
    status = subprocess.call(command)
    report = open(os.path.join(options.out, "check", "integration_report.txt")).read()

    if options.fault == "remove":
        expected = r"LEF: %s missing" % re.escape(options.pin)
    else:
        expected = r"LEF: %s is (INPUT|OUTPUT), netlist" % re.escape(options.pin)
    named = re.search(expected, report) is not None
    print("fault %s of %s: check exit status %d, fault named in the report: %s"
          % (options.fault, options.pin, status, "yes" if named else "no"))
    if status == 1 and named:
        print("fault case PASSED: the check failed on the seeded fault")
        return 0
    print("fault case FAILED: the check did not catch the seeded fault")
    return 1


if __name__ == "__main__":
    sys.exit(main())
