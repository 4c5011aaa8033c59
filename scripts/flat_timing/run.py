# =============================================================================
# run.py : flat timing runs, two sessions at a time
# =============================================================================

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"
MEMORIES = ["fakeram7_256x32", "fakeram7_128x64", "fakeregfile_128x64"]
CORNER_LISTS = {"slow": "WC_NLDM_LIB_FILES", "fast": "BC_NLDM_LIB_FILES"}
CHECKS = {"slow": "setup", "fast": "hold"}
SUMMARY = re.compile(
    r"^flat_timing (\w+) (\w+): worst (setup|hold) (-?\d+\.\d) ps, boundary (-?\d+\.\d) ps"
    r"( \(development, top without SPEF\))?$")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--name", default="final")
    parser.add_argument("--runs", nargs="+", default=["func:slow", "func:fast", "shift:slow", "shift:fast"])
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--develop", action="store_true")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef-slow", required=True)
    parser.add_argument("--tile-spef-fast", required=True)
    parser.add_argument("--sdc-dir", default="constraints/cranefly_fec")
    parser.add_argument("--extra-sdc", default="")
    parser.add_argument("--vt", default="LVT RVT SLVT")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4, help="threads of all sessions together")
    parser.add_argument("--timeout", type=int, default=2400)
    return parser.parse_args()


def fail(message):
    print(f"FAIL flat_timing: {message}")
    sys.exit(1)


# The platform's own lists, so that the flavours follow its file names
def platform_libraries(flow_home, vt):
    platform = Path(flow_home) / "platforms" / "asap7"
    query = "".join(f"{name}:\n\t@echo $({name})\n" for name in CORNER_LISTS.values())
    result = subprocess.run(
        ["make", "--no-print-directory", "-s", "-f", str(platform / "config.mk"), "-f", "-",
         *CORNER_LISTS.values(), f"PLATFORM_DIR={platform}", f"ASAP7_USE_VT={vt}"],
        input=query, capture_output=True, text=True, env={**os.environ, "MAKEFLAGS": ""})
    lines = result.stdout.splitlines()
    if result.returncode or len(lines) != len(CORNER_LISTS):
        fail(f"no Liberty lists from {platform / 'config.mk'}: {result.stderr.strip()}")
    memories = [str(platform / "lib" / "NLDM" / f"{name}.lib") for name in MEMORIES]
    expected = 5 * len(vt.split())
    libraries = {}
    for corner, line in zip(CORNER_LISTS, lines):
        files = line.split()
        if len(files) != expected:
            fail(f"{len(files)} {corner} Liberty files of the {expected} expected for {vt}")
        libraries[corner] = files + memories
    return libraries


def run_session(arguments, libraries, threads, mode, corner):
    log = arguments.work / arguments.name / f"{mode}_{corner}.log"
    sdc = Path(arguments.sdc_dir) / f"{mode}.sdc"
    tile_spef = arguments.tile_spef_slow if corner == "slow" else arguments.tile_spef_fast
    environment = {
        **os.environ,
        "SIGNOFF_MODE": mode,
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_DEVELOP": "1" if arguments.develop else "0",
        "FLAT_LIBERTY": " ".join(libraries[corner]),
        "FLAT_TOP_NETLIST": arguments.top_netlist,
        "FLAT_TOP_SPEF": arguments.top_spef,
        "FLAT_TILE_NETLIST": arguments.tile_netlist,
        "FLAT_TILE_SPEF": tile_spef,
        "FLAT_SDC": str(sdc),
        "FLAT_EXTRA_SDC": arguments.extra_sdc,
    }
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(SCRIPT)]
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                  timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    return mode, corner, log, code, time.monotonic() - start


def judge(mode, corner, log, code, develop):
    lines = log.read_text(errors="replace").splitlines()
    label = f"flat_timing {mode} {corner}"
    failures = [line for line in lines if line.startswith(f"FAIL {label}:")]
    summaries = [SUMMARY.match(line) for line in lines if line.startswith(f"{label}: worst ")]
    summaries = [match for match in summaries if match]
    if code is None:
        return None, f"{mode} {corner} timed out"
    if code < 0:
        return None, f"{mode} {corner} crashed (signal {-code})"
    if failures:
        return (summaries[0] if summaries else None), failures[0][len("FAIL flat_timing "):]
    if code != 0:
        errors = [line for line in lines if line.startswith("Error")]
        return None, f"{mode} {corner} exit {code}" + (f", {errors[0]}" if errors else "")
    if len(summaries) != 1 or f"PASS {label}" not in lines:
        return None, f"{mode} {corner} report has no summary line"
    summary = summaries[0]
    if (summary.group(1), summary.group(2), summary.group(3)) != (mode, corner, CHECKS[corner]):
        return None, f"{mode} {corner} summary names another run"
    if bool(summary.group(6)) != develop:
        return None, f"{mode} {corner} summary disagrees on the development option"
    if float(summary.group(4)) < 0 or float(summary.group(5)) < 0:
        return summary, f"{mode} {corner} passed with negative slack"
    return summary, ""


def main():
    arguments = parse_arguments()
    runs = [tuple(run.split(":")) for run in arguments.runs]
    for mode, corner in runs:
        if mode not in ("func", "shift") or corner not in CORNER_LISTS:
            fail(f"unknown run {mode}:{corner}")

    # Inputs
    for tool in ("sta", "make"):
        if not shutil.which(tool):
            fail(f"no {tool} on the path")
    if not arguments.top_spef and not arguments.develop:
        fail("no SPEF for the top; only a development run may go without")
    if arguments.top_spef and arguments.develop:
        fail("a development run takes no top SPEF")
    corners = {corner for _, corner in runs}
    files = [arguments.top_netlist, arguments.tile_netlist]
    files += [arguments.top_spef] if arguments.top_spef else []
    files += [getattr(arguments, f"tile_spef_{corner}") for corner in sorted(corners)]
    files += [str(Path(arguments.sdc_dir) / f"{mode}.sdc") for mode, _ in runs]
    files += [arguments.extra_sdc] if arguments.extra_sdc else []
    libraries = platform_libraries(arguments.flow_home, arguments.vt)
    files += [file for corner in corners for file in libraries[corner]]
    missing = sorted({file for file in files if not Path(file).is_file()})
    if missing:
        fail("missing " + ", ".join(missing))

    (arguments.work / arguments.name).mkdir(parents=True, exist_ok=True)
    if arguments.develop:
        print("flat_timing: development run, the top's nets carry their pin loads alone")

    # Sessions, one corner each
    jobs = min(arguments.jobs, len(runs))
    threads = max(1, arguments.threads // jobs)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_session, arguments, libraries, threads, mode, corner) for mode, corner in runs]
        for future in concurrent.futures.as_completed(futures):
            mode, corner, log, code, seconds = future.result()
            results[mode, corner] = (log, code, seconds)
            print(f"flat_timing: {mode} {corner} done in {seconds:.0f} s, {log}", flush=True)

    # Reports and verdict
    problems = []
    summaries = []
    for mode, corner in runs:
        log, code, seconds = results[mode, corner]
        print(f"\n{'=' * 77}\n{mode} {corner}: {log}\n{'=' * 77}")
        print(log.read_text(errors="replace"), end="")
        summary, problem = judge(mode, corner, log, code, arguments.develop)
        if summary:
            summaries.append(summary.group(0))
        if problem:
            problems.append(problem)

    print()
    for line in summaries:
        print(line)
    if problems:
        print("FAIL flat_timing: " + "; ".join(problems))
        sys.exit(1)
    print("PASS flat_timing" + (" (development, top without SPEF)" if arguments.develop else ""))


if __name__ == "__main__":
    main()
