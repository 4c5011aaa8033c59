# =============================================================================
# run.py : hand-off set of one level, its read-back and manifest
# =============================================================================

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
LIBERTY_LISTS = {"slow": "WC_NLDM_LIB_FILES", "typical": "TC_NLDM_LIB_FILES", "fast": "BC_NLDM_LIB_FILES"}
LEF_LISTS = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"]
MODES = ["func", "shift"]
TOOLS = ["openroad", "sta"]
SHOWN = 20

TOOL_MESSAGE = re.compile(r"^(\[ERROR|\[WARNING|Error|Warning)")
RECORD = re.compile(r"^READ_BACK (\S+) ?(.*)$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def fail(label, message):
    print(f"FAIL handoff {label}: {message}")
    sys.exit(1)


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


# A check that passes leaves a record: its description, notes, and the
# checksum of every file that it read, for the manifest to quote.
def write_record(path, description, notes, files):
    lines = [description] + [f"note {note}" for note in notes]
    lines += [f"{sha256(file)}  {Path(file).name}" for file in files]
    Path(path).write_text("\n".join(lines) + "\n")


def handoff_files(design):
    files = {f"{design}.gds": ("GDS", "-"), f"{design}.lef": ("LEF", "-"), f"{design}.v": ("netlist", "-")}
    for corner, name in CORNERS.items():
        files[f"{design}_{corner}.lib"] = ("Liberty", name)
    for corner, name in CORNERS.items():
        files[f"{design}_{corner}.spef"] = ("SPEF", name)
    for mode in MODES:
        files[f"{design}_{mode}.sdc"] = ("SDC", mode)
    return files


# The kit's own lists, so that the flavours follow its file names
def kit_files(label, flow_home, vt):
    platform = Path(flow_home) / "platforms" / "asap7"
    names = list(LIBERTY_LISTS.values()) + LEF_LISTS
    query = "".join(f"{name}:\n\t@echo $({name})\n" for name in names)
    result = subprocess.run(
        ["make", "--no-print-directory", "-s", "-f", str(platform / "config.mk"), "-f", "-",
         *names, f"PLATFORM_DIR={platform}", f"ASAP7_USE_VT={vt}"],
        input=query, capture_output=True, text=True, env={**os.environ, "MAKEFLAGS": ""})
    lines = result.stdout.splitlines()
    if result.returncode or len(lines) != len(names):
        fail(label, f"no file lists from {platform / 'config.mk'}: {result.stderr.strip()}")
    found = dict(zip(names, (line.split() for line in lines)))
    expected = 5 * len(vt.split())
    liberty = {}
    for corner, name in LIBERTY_LISTS.items():
        if len(found[name]) != expected:
            fail(label, f"{len(found[name])} {corner} Liberty files of the {expected} expected for {vt}")
        liberty[corner] = found[name]
    lefs = [file for name in LEF_LISTS for file in found[name]]
    return platform, liberty, lefs


def macro_files(platform, macros):
    lefs = [str(platform / "lef" / f"{name}.lef") for name in macros]
    liberty = [str(platform / "lib" / "NLDM" / f"{name}.lib") for name in macros]
    return lefs, liberty


def session(command, environment, log, timeout):
    with open(log, "w") as output:
        try:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env={**os.environ, **environment},
                                  timeout=timeout, cwd=ROOT).returncode
        except subprocess.TimeoutExpired:
            code = None
    lines = Path(log).read_text(errors="replace").splitlines()
    problems = []
    if code is None:
        problems.append(f"timed out after {timeout} s")
    elif code < 0:
        problems.append(f"crashed (signal {-code})")
    elif code:
        problems.append(f"exit {code}")
    messages = [line for line in lines if TOOL_MESSAGE.match(line)]
    problems += messages[:5]
    if len(messages) > 5:
        problems.append(f"{len(messages) - 5} more tool messages in {log}")
    return lines, problems


def block_arguments(blocks):
    found = []
    for block in blocks:
        name, _, folder = block.partition("=")
        if not folder:
            sys.exit(f"--block takes NAME=FOLDER, not {block}")
        found.append((name, Path(folder)))
    return found


# -----------------------------------------------------------------------------
# Hand-off set
# -----------------------------------------------------------------------------

def collect(arguments):
    design = arguments.design
    label = design
    views = Path(arguments.views)
    results = Path(arguments.results)
    out = Path(arguments.out)
    work = Path(arguments.work)
    blocks = block_arguments(arguments.block)
    files = handoff_files(design)
    copied = [name for name in files if not name.endswith(".sdc")]

    # Inputs
    needed = [views / "views.stamp", results / "6_final.odb", results / "6_final.v", results / "6_final.gds"]
    needed += [views / name for name in copied]
    needed += [block / f"{name}_slow.lib" for name, block in blocks]
    needed += [ROOT / "constraints" / design / f"{name}.sdc" for name in MODES + ["views"]]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        fail(label, f"missing {', '.join(missing)}")

    # The netlist and GDS among the views must be the final database's own
    for view, final in ((f"{design}.v", "6_final.v"), (f"{design}.gds", "6_final.gds")):
        if sha256(views / view) != sha256(results / final):
            fail(label, f"{views / view} differs from {results / final}, so the views come from another database")

    # write_timing_model counts a driving cell into every arc
    views_sdc = ROOT / "constraints" / design / "views.sdc"
    for number, line in enumerate(views_sdc.read_text().splitlines(), 1):
        if re.match(r"\s*set_driving_cell\b", line):
            fail(label, f"{views_sdc.relative_to(ROOT)} line {number} sets a driving cell")

    # Only this set's own files are replaced
    out.mkdir(parents=True, exist_ok=True)
    work.mkdir(parents=True, exist_ok=True)
    for name in list(files) + ["manifest.txt"]:
        (out / name).unlink(missing_ok=True)
    strangers = sorted(path.name for path in out.iterdir())
    if strangers:
        fail(label, f"{out} holds files of no hand-off set: {', '.join(strangers)}")

    for name in copied:
        shutil.copyfile(views / name, out / name)
        print(f"handoff {label}: {name} from {views}")

    # One session a mode, with SIGNOFF_MODE set as sign-off sets it. The top's
    # functional file then holds scan_en low, where the flow's (and the copy
    # among the views) times it as a ten-cycle path.
    platform, liberty, _ = kit_files(label, arguments.flow_home, arguments.vt)
    _, macro_liberty = macro_files(platform, arguments.macro)
    libraries = liberty["slow"] + macro_liberty + [str(block / f"{name}_slow.lib") for name, block in blocks]
    for mode in MODES:
        output = out / f"{design}_{mode}.sdc"
        log = work / f"{design}_sdc_{mode}.log"
        environment = {
            "SIGNOFF_MODE": mode,
            "HANDOFF_LIBERTY": " ".join(libraries),
            "HANDOFF_DB": str(results / "6_final.odb"),
            "HANDOFF_SPEF": str(views / f"{design}_slow.spef"),
            "HANDOFF_SDC": f"constraints/{design}/{mode}.sdc",
            "HANDOFF_ROOT": str(ROOT),
            "HANDOFF_OUTPUT": str(output.resolve()),
        }
        command = ["openroad", "-exit", "-no_splash", "-no_init", "-threads", "1", str(HERE / "write_sdc.tcl")]
        lines, problems = session(command, environment, log, arguments.timeout)
        if not any(line.startswith(f"HANDOFF sdc {output.name} ") for line in lines):
            problems.append("no closing line")
        if not problems:
            head = output.read_text().splitlines()[:4]
            if "# Created by write_sdc" not in head or f"current_design {design}" not in head:
                problems.append(f"{output.name} has no header of write_sdc for {design}")
        if problems:
            output.unlink(missing_ok=True)
            fail(label, f"{mode} SDC ({log}): {'; '.join(problems)}")
        print(f"handoff {label}: {output.name} from constraints/{design}/{mode}.sdc and 6_final.odb")

    print(f"PASS handoff {label}: {len(files)} files in {out}")


# -----------------------------------------------------------------------------
# Read-back
# -----------------------------------------------------------------------------

def parse(lines, tool):
    table = {"bit": {}, "bus": {}, "supply": {}, "library": None, "macro": None, "done": False}
    problems = []
    for line in lines:
        record = RECORD.match(line)
        if not record:
            continue
        kind, rest = record.groups()
        words = rest.split()
        if kind in ("bit", "bus", "supply") and len(words) == 3:
            source, name, value = words
            entries = table[kind].setdefault(source, {})
            if name in entries:
                problems.append(f"{source} lists {kind} {name} twice")
            entries[name] = int(value) if kind == "bus" else value
        elif kind == "library" and len(words) == 1:
            table["library"] = words[0]
        elif kind == "macro" and len(words) == 2:
            table["macro"] = words
        elif kind == "done" and words == [tool]:
            table["done"] = True
        elif kind == "FAIL":
            problems.append(rest)
        else:
            problems.append(f"unparsed line '{line}'")
    if not table["done"] and not problems:
        problems.append("no closing line")
    return table, problems


# A LEF has no buses, so its widths come from the bit names
def lef_buses(bits):
    widths = {}
    for name in bits:
        match = BIT.match(name)
        if match:
            widths[match.group(1)] = widths.get(match.group(1), 0) + 1
    return widths


def compare(source, netlist_bits, netlist_buses, bits, buses, supplies):
    problems = []
    for name, direction in netlist_bits.items():
        if name in supplies:
            continue
        if name not in bits:
            problems.append(f"{source} has no pin {name} ({direction} in the netlist)")
        elif bits[name] != direction:
            problems.append(f"{source} pin {name} is {bits[name]}, the netlist's port {direction}")
    for name, direction in bits.items():
        if name not in netlist_bits and name not in supplies:
            problems.append(f"{source} pin {name} ({direction}) is no port of the netlist")
    for name, width in netlist_buses.items():
        if name not in buses:
            problems.append(f"{source} has no bus {name} ({width} bits in the netlist)")
        elif buses[name] != width:
            problems.append(f"{source} bus {name} is {buses[name]} bits wide, the netlist's {width}")
    for name, width in buses.items():
        if name not in netlist_buses:
            problems.append(f"{source} bus {name} ({width} bits) is no bus of the netlist")
    return problems


def read_back(arguments):
    design = arguments.design
    label = f"{design} read-back"
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    folder = Path(arguments.folder) if arguments.folder else None
    netlist = arguments.netlist or (folder and str(folder / f"{design}.v"))
    lef = arguments.lef or (folder and str(folder / f"{design}.lef"))
    liberty = dict(entry.split("=", 1) for entry in arguments.liberty)
    corners = arguments.corners or list(CORNERS)
    for corner in corners:
        if corner not in CORNERS:
            fail(label, f"unknown corner {corner}")
        if corner not in liberty and folder:
            liberty[corner] = str(folder / f"{design}_{corner}.lib")
    if not netlist or not lef or any(corner not in liberty for corner in corners):
        fail(label, "give --folder, or --netlist, --lef and --liberty for each corner")
    blocks = block_arguments(arguments.block)
    if arguments.record:
        Path(arguments.record).unlink(missing_ok=True)

    platform, kit_liberty, kit_lefs = kit_files(label, arguments.flow_home, arguments.vt)
    macro_lefs, macro_liberty = macro_files(platform, arguments.macro)
    block_lefs = [str(block / f"{name}.lef") for name, block in blocks]

    failures = []
    notes = set()
    counted = None
    for corner in corners:
        block_liberty = [str(block / f"{name}_{corner}.lib") for name, block in blocks]
        environment = {
            "READ_BACK_DESIGN": design,
            "READ_BACK_NETLIST": netlist,
            "READ_BACK_LEFS": " ".join(kit_lefs + macro_lefs + block_lefs),
            "READ_BACK_CELL_LEF": lef,
            "READ_BACK_LIBERTY": " ".join(kit_liberty[corner] + macro_liberty + block_liberty),
            "READ_BACK_CELL_LIBERTY": liberty[corner],
        }
        tables = {}
        for tool in TOOLS:
            log = work / f"{design}_read_back_{corner}_{tool}.log"
            command = [tool, "-exit", "-no_splash", "-no_init"] + (["-threads", "1"] if tool == "openroad" else [])
            lines, problems = session(command + [str(HERE / "read_back.tcl")], environment, log, arguments.timeout)
            table, parsed = parse(lines, tool)
            problems += parsed
            tables[tool] = table
            failures += [f"{corner} {tool}: {problem}" for problem in problems]
            if not table["done"]:
                continue

            # Supplies, which the netlist doesn't carry
            lef_supplies = tables["openroad"]["supply"].get("lef", {})
            supplies = set(lef_supplies)
            checks = []
            if tool == "openroad":
                if table["macro"] != [design, "BLOCK"]:
                    checks.append(f"the LEF macro is {' '.join(table['macro'] or ['missing'])}, not {design} BLOCK")
                for use in ("POWER", "GROUND"):
                    if use not in lef_supplies.values():
                        checks.append(f"the LEF macro has no {use} pin")
            for name in table["supply"].get("liberty", {}):
                if name not in supplies:
                    checks.append(f"liberty supply pin {name} is no supply pin of the LEF")
            liberty_bits = table["bit"].get("liberty", {})
            plain = sorted(name for name in liberty_bits if name in supplies)
            if plain:
                notes.add(f"the Liberty declares the supplies {', '.join(plain)} as plain "
                          f"{'/'.join(sorted({liberty_bits[name] for name in plain}))} pins, not as pg_pin")
            if table["library"] != f"{design}_{corner}":
                checks.append(f"the Liberty's library is {table['library']}, not {design}_{corner}")

            # Ports against pins
            netlist_bits = table["bit"].get("netlist", {})
            netlist_buses = table["bus"].get("netlist", {})
            if not netlist_bits:
                checks.append("the netlist's top module has no ports")
            sources = [("liberty", liberty_bits, table["bus"].get("liberty", {}))]
            if tool == "openroad":
                lef_bits = table["bit"].get("lef", {})
                sources.append(("lef", lef_bits, lef_buses(lef_bits)))
            for source, bits, buses in sources:
                checks += compare(source, netlist_bits, netlist_buses, bits, buses, supplies)

            # Both tools must see the same netlist and Liberty
            if tool == "sta" and tables["openroad"]["done"]:
                for kind in ("bit", "bus"):
                    for source in ("netlist", "liberty"):
                        if table[kind].get(source) != tables["openroad"][kind].get(source):
                            checks.append(f"sta and openroad read the {source}'s {kind}s differently")

            failures += [f"{corner} {tool}: {check}" for check in checks]
            if not problems and not checks:
                counted = len(netlist_bits)
                print(f"PASS handoff {label} {corner} {tool}: {counted} port bits, {len(netlist_buses)} buses "
                      f"and {counted - sum(netlist_buses.values())} single ports, library {table['library']}")

    for note in sorted(notes):
        print(f"note: handoff {label}: {note}")
    for failure in failures[:SHOWN]:
        print(f"FAIL handoff {label}: {failure}")
    if len(failures) > SHOWN:
        print(f"FAIL handoff {label}: {len(failures) - SHOWN} more")
    if failures:
        print(f"FAIL handoff {label}: {len(failures)} problems, logs in {work}")
        sys.exit(1)
    description = (f"netlist, LEF and Liberty read back in {' and '.join(TOOLS)} at "
                   f"{', '.join(CORNERS[corner] for corner in corners)}, {counted} port bits alike")
    if arguments.record:
        write_record(arguments.record, description, sorted(notes), [netlist, lef] + [liberty[c] for c in corners])
    print(f"PASS handoff {label}: {description}")


# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------

def manifest(arguments):
    design = arguments.design
    label = f"{design} manifest"
    out = Path(arguments.out)
    files = handoff_files(design)
    missing = [name for name in files if not (out / name).is_file()]
    if missing:
        fail(label, f"missing {', '.join(missing)} in {out}")
    strangers = sorted(path.name for path in out.iterdir() if path.name not in files and path.name != "manifest.txt")
    if strangers:
        fail(label, f"{out} holds files of no hand-off set: {', '.join(strangers)}")

    commit = arguments.commit
    if not commit:
        result = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=ROOT, capture_output=True, text=True)
        commit = result.stdout.strip()
        if result.returncode or not commit:
            fail(label, f"git describe: {result.stderr.strip()}")
    checksums = {name: sha256(out / name) for name in files}

    # Every record must name files of this set, as they are now
    checked = []
    notes = []
    for record in arguments.checked:
        if not Path(record).is_file():
            fail(label, f"no record {record}, so its check has not passed")
        description, *entries = Path(record).read_text().splitlines()
        named = []
        for entry in entries:
            if entry.startswith("note "):
                notes.append(entry[len("note "):])
                continue
            checksum, name = entry.split(None, 1)
            if name not in files:
                continue
            if checksums[name] != checksum:
                fail(label, f"{name} has changed since the check of {record}")
            named.append(name)
        if not named:
            fail(label, f"{record} names no file of this set")
        checked.append(f"{description} ({', '.join(named)})")

    # The kit has one set of extraction rules for every corner
    spefs = [name for name in files if name.endswith(".spef")]
    if len({spef_digest(out / name) for name in spefs}) == 1:
        notes.append(f"the {len(spefs)} SPEF files are one extraction and differ only in their date line")

    lines = [
        f"# {design} hand-off set, written by scripts/handoff/run.py",
        "",
        f"design     {design}",
        f"commit     {commit}",
        f"views      {Path(arguments.views).resolve()}",
        f"database   {Path(arguments.results).resolve() / '6_final.odb'}",
    ]
    lines += [f"checked    {line}" for line in checked]
    lines += [f"needs      {need}" for need in arguments.need]
    lines += [f"note       {note}" for note in notes]
    width = max(len(name) for name in files)
    lines += ["", f"{'file':<{width}}  {'kind':<7}  {'corner/mode':<11}  {'bytes':>11}  sha256"]
    for name, (kind, corner) in files.items():
        size = (out / name).stat().st_size
        lines.append(f"{name:<{width}}  {kind:<7}  {corner:<11}  {size:>11}  {checksums[name]}")
    (out / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"PASS handoff {label}: {len(files)} files at {commit}, {out / 'manifest.txt'}")


def spef_digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as stream:
        for line in stream:
            if not line.startswith(b"*DATE "):
                total.update(line)
    return total.hexdigest()


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--vt", default="LVT RVT SLVT")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("collect")
    step.add_argument("design")
    step.add_argument("--views", required=True)
    step.add_argument("--results", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--block", action="append", default=[], help="NAME=FOLDER, a block's hand-off set")
    step.add_argument("--macro", action="append", default=[], help="a memory of the kit")

    step = steps.add_parser("read-back")
    step.add_argument("design")
    step.add_argument("--folder")
    step.add_argument("--netlist")
    step.add_argument("--lef")
    step.add_argument("--liberty", action="append", default=[], help="CORNER=FILE")
    step.add_argument("--corners", nargs="+")
    step.add_argument("--block", action="append", default=[], help="NAME=FOLDER, a block's hand-off set")
    step.add_argument("--macro", action="append", default=[], help="a memory of the kit")
    step.add_argument("--record", help="written when the check passes")

    step = steps.add_parser("manifest")
    step.add_argument("design")
    step.add_argument("--out", required=True)
    step.add_argument("--views", required=True)
    step.add_argument("--results", required=True)
    step.add_argument("--commit", help="default: git describe --always --dirty, now")
    step.add_argument("--need", action="append", default=[])
    step.add_argument("--checked", action="append", default=[], help="record of a check that passed")

    arguments = parser.parse_args()
    {"collect": collect, "read-back": read_back, "manifest": manifest}[arguments.step](arguments)


if __name__ == "__main__":
    main()
