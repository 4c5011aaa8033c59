#!/usr/bin/env python3
# =============================================================================
# check_flow.py : judge the log of check_flow.tcl
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

SECTION = re.compile(r"^==== (\S+)(?: (\S+))?")
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|no valid objects)")


def sections(lines):
    found = {}
    name = None
    for line in lines:
        match = SECTION.match(line)
        if match:
            name = match.group(1) if match.group(1) != "check_power_grid" else f"check_power_grid {match.group(2)}"
            found[name] = []
        elif name:
            found[name].append(line)
    return found


def judge(path):
    text = Path(path).read_text(errors="replace") if Path(path).is_file() else None
    if text is None:
        return [f"no log at {path}"]
    lines = text.splitlines()
    found = sections(lines)
    faults = []

    for required in ("read_sdc", "check_setup", "check_placement", "end"):
        if required not in found:
            faults.append(f"section {required} is missing")
    grids = [name for name in found if name.startswith("check_power_grid")]
    if not grids:
        faults.append("no supply net was checked")

    read_sdc = found.get("read_sdc", [])
    faults += [f"constraint matches nothing: {line.strip()}" for line in read_sdc if UNMATCHED.search(line)]
    faults += [f"error: {line.strip()}" for line in lines if "[ERROR" in line]

    setup = found.get("check_setup", [])
    for index, line in enumerate(setup):
        if line.startswith("Warning:"):
            detail = ", ".join(item.strip() for item in setup[index + 1:index + 4] if item.startswith(" "))
            faults.append(f"check_setup: {line[len('Warning: '):]} {detail}")

    for name in ["check_placement"] + grids:
        results = [line for line in found.get(name, []) if line.startswith("RESULT ")]
        if not results:
            faults.append(f"{name} gave no result")
        faults += [f"{line[len('RESULT '):]}" for line in results if " fail" in line]
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--expect-failure", action="store_true",
                        help="pass only if the log shows an unmatched constraint and an unconstrained endpoint")
    options = parser.parse_args()

    faults = judge(options.log)
    for fault in faults:
        print(f"FAIL {fault}")

    if options.expect_failure:
        unmatched = any(fault.startswith("constraint matches nothing") for fault in faults)
        unconstrained = any("unconstrained" in fault for fault in faults)
        if unmatched and unconstrained:
            print("check_flow: the bad case fails as it should")
            return 0
        print("check_flow: the bad case was not caught")
        return 1

    if faults:
        print(f"check_flow: {len(faults)} faults in {options.log}")
        return 1
    print(f"check_flow: constraints, placement and supplies are clean in {options.log}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
