# =============================================================================
# run.py : four-state reset simulation of one level
# =============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCHES = Path(__file__).resolve().parent

LEVELS = {
    "check_tile":   {"design": "designs/check_tile.json", "scenarios": ["core"]},
    "cranefly_fec": {"design": "design.json",             "scenarios": ["core", "fabric", "both"]},
}

# Cell models for a netlist; empty.v holds the taps, fill and decap
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020", "asap7sc7p5t_INVBUF_RVT_TT_201020",
              "asap7sc7p5t_OA_RVT_TT_201020", "asap7sc7p5t_SEQ_RVT_TT_220101",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020", "empty"]

# The kit ships Verilog for RVT alone, and the flavours share ports and function
FLAVOUR = re.compile(r"\b(\w+_ASAP7_75t_)(?:L|SL)\b")


def fail(message):
    print(f"FAIL reset_x: {message}")
    sys.exit(1)


def kit_model(name):
    path = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell" / f"{name}.v"
    if not path.is_file():
        fail(f"no kit model {path}")
    return path


def sources(level, work, netlists, patch):
    design = json.loads((ROOT / LEVELS[level]["design"]).read_text())
    memories = [f"rtl/macros/{name}.sv" for name in design["macros"] if (ROOT / f"rtl/macros/{name}.sv").is_file()]

    if netlists:
        files = []
        # Both levels' netlists can share a file name, so each copy is numbered
        for index, netlist in enumerate(netlists):
            mapped = work / f"{index}_{Path(netlist).stem}_rvt.v"
            text, count = FLAVOUR.subn(r"\1R", Path(netlist).read_text())
            mapped.write_text(text)
            print(f"{netlist}: {count} cell names mapped to RVT")
            files.append(mapped)
        return files + [ROOT / name for name in memories] + [kit_model(name) for name in KIT_MODELS]

    names = design["files"] + memories
    if not patch:
        return [ROOT / name for name in names] + [kit_model("asap7sc7p5t_SEQ_RVT_TT_220101")]

    # A patch works on a copy of the sources, never on the tree
    copy = work / "src"
    shutil.rmtree(copy, ignore_errors=True)
    for name in names:
        (copy / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, copy / name)
    applied = subprocess.run(["patch", "-p1", "-d", str(copy), "-i", str(Path(patch).resolve())],
                             capture_output=True, text=True)
    print(applied.stdout.strip())
    if applied.returncode != 0:
        fail(f"{patch} does not apply: {applied.stderr.strip()}")
    return [copy / name for name in names] + [kit_model("asap7sc7p5t_SEQ_RVT_TT_220101")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--netlist", nargs="+", default=[], help="netlists in place of the RTL")
    parser.add_argument("--patch", help="patch for the RTL, applied to a copy")
    parser.add_argument("--name", default="rtl")
    parser.add_argument("--work", default="build/scripts/reset_xsim")
    parser.add_argument("--expect-failure", metavar="TEXT",
                        help="pass only if a scenario fails with TEXT in its message")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    work = (ROOT / args.work / f"{args.level}_{args.name}").resolve()
    work.mkdir(parents=True, exist_ok=True)
    bench = f"{args.level}_reset_tb"
    for netlist in args.netlist:
        if not Path(netlist).is_file():
            fail(f"no netlist {netlist}")

    files = [BENCHES / f"{bench}.sv"] + sources(args.level, work, args.netlist, args.patch)
    simulation = work / "sim.vvp"
    compiled = subprocess.run(["iverilog", "-g2012", "-s", bench, "-o", str(simulation)] + [str(f) for f in files],
                              capture_output=True, text=True)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        fail(f"{args.level} {args.name} does not compile, see {work / 'compile.log'}")

    failures = []
    for scenario in LEVELS[args.level]["scenarios"]:
        try:
            ran = subprocess.run(["vvp", "-n", str(simulation), f"+scenario={scenario}"],
                                 capture_output=True, text=True, timeout=args.timeout)
            output = ran.stdout + ran.stderr
            code = ran.returncode
        except subprocess.TimeoutExpired:
            output, code = f"FAIL {scenario}: no end after {args.timeout} s\n", -1
        (work / f"{scenario}.log").write_text(output)

        lines = output.splitlines()
        passed = [line for line in lines if line.startswith(f"PASS {scenario}:")]
        failed = [line for line in lines if line.startswith("FAIL ")]
        broken = [line for line in lines if re.search(r"\b(ERROR|Error|error)\b", line)]
        for line in passed + failed + broken:
            print(f"{args.level} {args.name} {line}")
        if code != 0 or len(passed) != 1 or failed or broken:
            failures.append((scenario, failed))
            if not failed and not broken:
                print(f"{args.level} {args.name} FAIL {scenario}: no verdict, exit {code}, see {work / scenario}.log")

    if args.expect_failure:
        caught = [s for s, lines in failures if any(args.expect_failure in line for line in lines)]
        if caught:
            print(f"PASS reset_x: {args.level} {args.name} fails as expected in {', '.join(caught)}")
            return
        fail(f"{args.level} {args.name} was expected to fail with '{args.expect_failure}'")

    if failures:
        fail(f"{args.level} {args.name}: {len(failures)} of {len(LEVELS[args.level]['scenarios'])} scenarios fail")
    print(f"PASS reset_x: {args.level} {args.name}, scenarios {', '.join(LEVELS[args.level]['scenarios'])}")


if __name__ == "__main__":
    main()
