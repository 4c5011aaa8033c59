#!/usr/bin/env python3
# =============================================================================
# run_miters.py : tile mutant miters in SBY, one per survivor
# =============================================================================

import argparse
import concurrent.futures
import csv
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Setting, bounded task, proof task
SETTINGS = (
    ("legal", "legal_bmc", "legal"),
    ("free", "free_bmc", "free"),
)


def fail(message):
    print(f"FAIL miters: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Inputs from the tile's sign-off run
# -----------------------------------------------------------------------------

def read_mutants(folder):
    table = folder / "mutants.csv"
    if not table.is_file():
        fail(f"no {table}")
    with table.open() as handle:
        rows = list(csv.DictReader(handle))
    drawn = [row for row in rows if row.get("draw") == "all"]
    if not drawn:
        fail(f"{table} has no mutant of the default draw")
    for row in drawn:
        if row.get("verdict") not in ("caught", "survived"):
            fail(f"{table}: mutant {row.get('number')} has verdict '{row.get('verdict')}'")
    return {int(row["number"]): row for row in drawn}


def strip_netlist(folder, work):
    source = folder / "mutated.v"
    if not source.is_file():
        fail(f"no {source}")
    text = source.read_text()

    # The select module reads a plusarg; each miter gets a constant one
    header = re.search(r"^module signoff_select\(output \[(\d+):0\] on\);$", text, re.MULTILINE)
    if not header:
        fail(f"{source} has no select module in the expected form")
    start = header.start()
    end = text.index("endmodule", start) + len("endmodule")
    (work / "mutated.v").write_text(text[:start] + text[end:])
    return int(header.group(1))


def write_select(folder, msb, number):
    folder.mkdir(parents=True, exist_ok=True)
    lines = [
        f"module signoff_select (output [{msb}:0] on);",
        "  assign on = '0;",
        "endmodule",
    ]
    if number is not None:
        lines += [
            f"module mutant_select (output [{msb}:0] on);",
            f"  assign on = {msb + 1}'(1) << {number};",
            "endmodule",
        ]
    (folder / "select.v").write_text("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def run_task(folder, sby, task, timeout):
    name = Path(sby).stem + (f"_{task}" if task else "")
    shutil.rmtree(folder / name, ignore_errors=True)
    command = ["sby", "-f", sby] + ([task] if task else [])
    with (folder / f"{name}.log").open("w") as log:
        subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                       timeout=timeout + 600)
    status_file = folder / name / "status"
    if not status_file.is_file():
        return {"status": "ERROR", "seconds": None, "step": None, "folder": folder / name}
    status = status_file.read_text().split()[0]
    clock = re.search(r"Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)",
                      (folder / f"{name}.log").read_text())
    result = {"status": status, "seconds": int(clock.group(1)) if clock else None,
              "step": None, "folder": folder / name}
    if result["status"] == "FAIL":
        result["step"] = failing_step(folder / name)
    else:
        result["frames"] = frames_done(folder / name)
    return result


# The simulator's replay of the engine's witness names the failed assertions
def failing_step(folder):
    for summary in sorted(folder.glob("engine_*/trace.json")):
        failed = json.loads(summary.read_text()).get("assertions", [])
        if failed:
            return min(assertion["step"] for assertion in failed)
    return None


# Last frame that the engine finished without a trace: bmc3 prints a line
# for each frame once every output is unsatisfiable there, pdr one for each
# frame that it has blocked
def frames_done(folder):
    done = None
    for log in folder.glob("engine_*/logfile.txt"):
        for line in log.read_text().splitlines():
            match = re.match(r"^\s*(\d+) [+:]", line)
            if match:
                done = int(match.group(1))
    return done


def prepare(work, name, template, replacements):
    text = template.read_text()
    for key, value in replacements.items():
        text = text.replace(key, value)
    (work / name / template.name).write_text(text)


def mutant_job(work, number, template, depth, timeout, bounded_only):
    folder = work / str(number)
    sby = template.name
    outcome = {}
    for setting, bounded, proof in SETTINGS:
        result = run_task(folder, sby, bounded, timeout)
        outcome[setting] = {"bounded": result}
        if result["status"] in ("PASS", "TIMEOUT") and not bounded_only:
            outcome[setting]["proof"] = run_task(folder, sby, proof, timeout)
    return number, outcome


# -----------------------------------------------------------------------------
# Verdicts
# -----------------------------------------------------------------------------

def describe(setting, outcome, depth):
    bounded = outcome["bounded"]
    proof = outcome.get("proof")
    if bounded["status"] == "FAIL":
        if bounded["step"] is None:
            return "error in the bounded run (trace not confirmed by simulation)"
        return f"trace at step {bounded['step']} (cycle {bounded['step'] // 2})"
    if bounded["status"] == "PASS":
        bound = f"no trace within {depth // 2} cycles"
    elif bounded["status"] == "TIMEOUT" and bounded["frames"] is not None:
        bound = f"no trace within {bounded['frames'] // 2} cycles, bmc3 timed out at {bounded['seconds']} s"
    else:
        return f"error in the bounded run ({bounded['status']})"
    if proof is None:
        return f"undecided ({bound}, proof not run)"
    if proof["status"] == "PASS":
        return f"proved ({bound}, pdr closed in {proof['seconds']} s)"
    if proof["status"] == "FAIL":
        if proof["step"] is None:
            return "error in the proof (trace not confirmed by simulation)"
        return f"trace from pdr at step {proof['step']} (cycle {proof['step'] // 2})"
    if proof["status"] == "TIMEOUT":
        return f"undecided ({bound}, pdr timed out at {proof['seconds']} s)"
    return f"error in the proof ({proof['status']})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutants", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--bad", required=True, type=int)
    parser.add_argument("--depth", required=True, type=int)
    parser.add_argument("--timeout", required=True, type=int)
    parser.add_argument("--jobs", required=True, type=int)
    parser.add_argument("--only", default="")
    options = parser.parse_args()

    mutants = read_mutants(options.mutants)
    survivors = [number for number, row in mutants.items() if row["verdict"] == "survived"]
    if options.only:
        survivors = [int(number) for number in options.only.split(",")]
    if options.bad not in mutants or mutants[options.bad]["verdict"] != "caught":
        fail(f"bad case {options.bad} is no caught mutant of the default draw")

    work = options.work
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    msb = strip_netlist(options.mutants, work)
    for name in ("icg_latch.v", "mutant_miter.sv"):
        shutil.copy(HERE / name, work / name)

    # Null miter: the RTL against the netlist with no mutant chosen
    rtl = [Path(path).resolve() for path in options.rtl.split()]
    write_select(work / "null", msb, None)
    prepare(work, "null", HERE / "null_miter.sby", {
        "@RTL@": " ".join(path.name for path in rtl),
        "@RTL_FILES@": "\n".join(str(path) for path in rtl),
        "@TIMEOUT@": str(options.timeout),
    })

    for number in [options.bad] + survivors:
        write_select(work / str(number), msb, number)
        prepare(work, str(number), HERE / "mutant_miter.sby", {
            "@DEPTH@": str(options.depth),
            "@TIMEOUT@": str(options.timeout),
        })

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        null = pool.submit(run_task, work / "null", "null_miter.sby", None, options.timeout)
        jobs = [pool.submit(mutant_job, work, options.bad, HERE / "mutant_miter.sby",
                            options.depth, options.timeout, True)]
        jobs += [pool.submit(mutant_job, work, number, HERE / "mutant_miter.sby",
                             options.depth, options.timeout, False) for number in survivors]
        null = null.result()
        results = dict(job.result() for job in jobs)

    # Report
    lines = [f"null miter (RTL against the netlist with no mutant, free inputs): {null['status']}"]
    for number in [options.bad] + survivors:
        label = "bad case" if number == options.bad else "survivor"
        lines.append(f"mutant {number} ({label}): {mutants[number]['change']}")
        for setting, _, _ in SETTINGS:
            lines.append(f"  {setting}: {describe(setting, results[number][setting], options.depth)}")
    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    faults = []
    if null["status"] != "PASS":
        faults.append(f"null miter {null['status']}")
    for setting, _, _ in SETTINGS:
        if results[options.bad][setting]["bounded"]["status"] != "FAIL":
            faults.append(f"bad case {options.bad} gave no trace with {setting} inputs")
    verdicts = []
    for number in survivors:
        for setting, _, _ in SETTINGS:
            verdict = describe(setting, results[number][setting], options.depth)
            verdicts.append(verdict.split()[0])
            if verdict.startswith("error"):
                faults.append(f"mutant {number} {setting}: {verdict}")
    for fault in faults:
        print(f"FAIL miters: {fault}")
    if faults:
        sys.exit(1)
    counts = ", ".join(f"{verdicts.count(kind)} {kind}" for kind in ("trace", "proved", "undecided"))
    print(f"PASS miters: null miter proved, bad case {options.bad} traced in both settings; "
          f"{len(survivors)} survivors in two settings: {counts}")


if __name__ == "__main__":
    main()
