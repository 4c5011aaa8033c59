# =============================================================================
# run.py : hand-off set of one level, its read-back and manifest
# =============================================================================

import argparse
import gzip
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
LISTED = 5

# LEF use of a supply pin, as OpenSTA's direction and as Liberty's pg_type
SUPPLIES = {"POWER": ("power", "primary_power"), "GROUND": ("ground", "primary_ground")}

TOOL_MESSAGE = re.compile(r"^(\[ERROR|\[WARNING|Error|Warning)")
RECORD = re.compile(r"^READ_BACK (\S+) ?(.*)$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
NOM_VOLTAGE = re.compile(r"^\s*nom_voltage\s*:\s*([-+0-9.eE]+)\s*;")
CELL_GROUP = re.compile(r"^\s*cell\s*\(")
LIBERTY_TOKEN = re.compile(r'[ \t\r]*(?:(/\*.*?\*/)|"([^"\n]*)"|([\w.+-]+)|([(){}:;,])|(\\\r?\n)|(\n)|(\Z))', re.S)


def fail(label, message):
    print(f"FAIL handoff {label}: {message}")
    sys.exit(1)


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


# A check that passes leaves a record: its description and the checksum of
# every file that it read, for the manifest to quote.
def write_record(path, description, files):
    lines = [description] + [f"{sha256(file)}  {Path(file).name}" for file in files]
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
# Liberty supplies
# -----------------------------------------------------------------------------

# OpenSTA keeps no pg_type, voltage_map or related supply pin where Tcl can
# reach it, so these come from a reading of the groups as text. The reader
# knows only simple and complex attributes and groups, and stops at anything
# else.
class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.groups = []

    def value(self, name):
        values = self.attributes.get(name, [])
        if len(values) > 1:
            raise LibertyError(f"{self.kind} {' '.join(self.names)} (line {self.line}) gives {name} "
                               f"{len(values)} times")
        return values[0][0] if values and values[0] else None


def liberty_tokens(text):
    tokens = []
    line = 1
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"line {line}: cannot read '{text[position:].lstrip()[:30].splitlines()[0]}'")
        comment, string, word, mark, continued, newline, end = match.groups()
        if end is not None:
            return tokens
        if string is not None:
            tokens.append(("word", string, line))
        elif word is not None:
            tokens.append(("word", word, line))
        elif mark is not None:
            tokens.append((mark, mark, line))
        elif newline is not None:
            tokens.append(("newline", "", line))
        line += match.group(0).count("\n")
        position = match.end()


# A statement ends at a semicolon, at the end of its line or at a brace
def liberty_body(tokens, position, group):
    while True:
        while position < len(tokens) and tokens[position][0] in ("newline", ";"):
            position += 1
        if position == len(tokens):
            if group.kind != "file":
                raise LibertyError(f"{group.kind} of line {group.line} is not closed")
            return position
        kind, name, line = tokens[position]
        if kind == "}":
            if group.kind == "file":
                raise LibertyError(f"line {line}: a brace closes no group")
            return position + 1
        if kind != "word" or position + 1 == len(tokens):
            raise LibertyError(f"line {line}: '{name}' where a name was expected")
        mark = tokens[position + 1][0]
        position += 2

        if mark == ":":
            if position == len(tokens) or tokens[position][0] != "word":
                raise LibertyError(f"line {line}: {name} has no value")
            group.attributes.setdefault(name, []).append([tokens[position][1]])
            position += 1
        elif mark == "(":
            names = []
            while position < len(tokens) and tokens[position][0] != ")":
                kind, value, _ = tokens[position]
                if kind == "word":
                    names.append(value)
                elif kind not in (",", "newline"):
                    raise LibertyError(f"line {line}: '{value}' in the arguments of {name}")
                position += 1
            if position == len(tokens):
                raise LibertyError(f"line {line}: the arguments of {name} are not closed")
            position += 1
            following = position
            while following < len(tokens) and tokens[following][0] == "newline":
                following += 1
            if following < len(tokens) and tokens[following][0] == "{":
                child = Group(name, names, line)
                position = liberty_body(tokens, following + 1, child)
                group.groups.append(child)
                continue
            group.attributes.setdefault(name, []).append(names)
        else:
            raise LibertyError(f"line {line}: {name} is followed by '{tokens[position - 1][1]}', not ':' or '('")

        if position < len(tokens) and tokens[position][0] not in (";", "newline", "}"):
            raise LibertyError(f"line {tokens[position][2]}: '{tokens[position][1]}' after {name}")


def liberty_groups(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise LibertyError(str(error))
    top = Group("file", [], 0)
    liberty_body(liberty_tokens(text), 0, top)
    return top


# The kit's nominal voltage of a corner, from the header of each of its files
def kit_voltage(label, files):
    found = {}
    for file in files:
        match = None
        opener = gzip.open if file.endswith(".gz") else open
        with opener(file, "rt") as stream:
            for line in stream:
                match = NOM_VOLTAGE.match(line)
                if match or CELL_GROUP.match(line):
                    break
        if not match:
            fail(label, f"{file} gives no nom_voltage before its first cell")
        found.setdefault(float(match.group(1)), []).append(Path(file).name)
    if len(found) != 1:
        fail(label, f"the kit's files disagree on nom_voltage: {found}")
    return next(iter(found))


def plural(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def listed(names):
    shown = ", ".join(names[:LISTED])
    return shown + (f" and {len(names) - LISTED} more" if len(names) > LISTED else "")


# Signal pins with the attributes that they inherit from their bus
def signal_pins(cell):
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append((group, None))
        elif group.kind in ("bus", "bundle"):
            members = [member for member in group.groups if member.kind == "pin"]
            pins += [(member, group) for member in members] or [(group, None)]
    return pins


# pg_pin types, voltage_map and the related supply pins of every signal pin.
# A missing pg_pin or a supply declared as a signal pin is left to the
# tools' reading.
def supply_checks(path, design, lef_supplies, nominal):
    top = liberty_groups(path)
    libraries = [group for group in top.groups if group.kind == "library"]
    if len(libraries) != 1 or top.attributes:
        raise LibertyError(f"{len(libraries)} library groups and {len(top.attributes)} attributes outside them")
    library = libraries[0]
    cells = [group for group in library.groups if group.kind == "cell" and group.names == [design]]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells {design}")
    cell = cells[0]
    checks = []

    # Library voltages
    voltages = {}
    for values in library.attributes.get("voltage_map", []):
        try:
            name, voltage = values[0], float(values[1])
        except (IndexError, ValueError):
            voltage = None
        if voltage is None or len(values) != 2:
            checks.append(f"voltage_map ({', '.join(values)}) is no name and voltage")
        elif name in voltages:
            checks.append(f"voltage_map names {name} twice")
        else:
            voltages[name] = voltage
    declared = library.value("nom_voltage")
    try:
        if abs(float(declared) - nominal) > 1e-6:
            checks.append(f"nom_voltage is {declared} V, the kit's {nominal:g} V")
    except (TypeError, ValueError):
        checks.append(f"nom_voltage is {declared}, no voltage")

    # Supply pins
    pg_pins = {}
    for group in cell.groups:
        if group.kind == "pg_pin":
            if len(group.names) != 1 or group.names[0] in pg_pins:
                raise LibertyError(f"pg_pin ({', '.join(group.names)}) of line {group.line}")
            pg_pins[group.names[0]] = group
    for name, use in sorted(lef_supplies.items()):
        group = pg_pins.get(name)
        if group is None or use not in SUPPLIES:
            continue
        wanted = SUPPLIES[use][1]
        if group.value("pg_type") != wanted:
            checks.append(f"pg_pin {name} has pg_type {group.value('pg_type')}, the LEF's {use} pin wants {wanted}")
        voltage_name = group.value("voltage_name")
        voltage = nominal if use == "POWER" else 0.0
        if voltage_name is None:
            checks.append(f"pg_pin {name} names no voltage_name")
        elif voltage_name not in voltages:
            checks.append(f"pg_pin {name}'s voltage {voltage_name} has no voltage_map")
        elif abs(voltages[voltage_name] - voltage) > 1e-6:
            checks.append(f"voltage_map {voltage_name} of pg_pin {name} is {voltages[voltage_name]:g} V, "
                          f"not {voltage:g} V")

    # Related supply pins
    related = {"related_power_pin": sorted(name for name, use in lef_supplies.items() if use == "POWER"),
               "related_ground_pin": sorted(name for name, use in lef_supplies.items() if use == "GROUND")}
    missing = {}
    wrong = {}
    count = 0
    for pin, bus in signal_pins(cell):
        name = pin.names[0] if len(pin.names) == 1 else " ".join(pin.names)
        if name in lef_supplies:
            continue
        count += 1
        for attribute, wanted in related.items():
            value = pin.value(attribute) or (bus and bus.value(attribute))
            if value is None:
                missing.setdefault(attribute, []).append(name)
            elif value not in wanted:
                wrong.setdefault((attribute, value), []).append(name)
    for attribute, names in missing.items():
        checks.append(f"no {attribute} in {plural(len(names), 'signal pin')} ({listed(names)})")
    for (attribute, value), names in wrong.items():
        checks.append(f"{attribute} {value}, not {' or '.join(related[attribute]) or 'a LEF supply'}, "
                      f"in {plural(len(names), 'signal pin')} ({listed(names)})")
    return checks, set(pg_pins), count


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
    counted = None
    voltages = {}
    supplies = {}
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

            # Supplies, which the netlist doesn't carry. Each of the LEF's must
            # be a pg_pin of the same kind in the Liberty.
            lef_supplies = tables["openroad"]["supply"].get("lef", {})
            liberty_supplies = table["supply"].get("liberty", {})
            liberty_bits = table["bit"].get("liberty", {})
            checks = []
            if tool == "openroad":
                if table["macro"] != [design, "BLOCK"]:
                    checks.append(f"the LEF macro is {' '.join(table['macro'] or ['missing'])}, not {design} BLOCK")
                for use in ("POWER", "GROUND"):
                    if use not in lef_supplies.values():
                        checks.append(f"the LEF macro has no {use} pin")
            for name, use in sorted(lef_supplies.items()):
                if name in liberty_bits:
                    checks.append(f"liberty declares the LEF's {use} pin {name} as a signal pin "
                                  f"({liberty_bits[name]}), not as a pg_pin")
                elif name not in liberty_supplies:
                    checks.append(f"liberty has no pg_pin {name} for the LEF's {use} pin")
                elif liberty_supplies[name] != SUPPLIES[use][0]:
                    checks.append(f"liberty pg_pin {name} is {liberty_supplies[name]}, where the LEF has it as {use}")
            for name in liberty_supplies:
                if name not in lef_supplies:
                    checks.append(f"liberty pg_pin {name} is no supply pin of the LEF")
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
                checks += compare(source, netlist_bits, netlist_buses, bits, buses, set(lef_supplies))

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

        # Supply groups as text, against the LEF's supply pins as openroad read them
        supplies = tables["openroad"]["supply"].get("lef", {})
        voltages[corner] = kit_voltage(label, kit_liberty[corner])
        if not Path(liberty[corner]).is_file():
            failures.append(f"{corner} text: missing {liberty[corner]}")
            continue
        try:
            if not tables["openroad"]["done"]:
                liberty_groups(liberty[corner])
                failures.append(f"{corner} text: supplies not checked, since openroad read no LEF")
                continue
            checks, pg_pins, signals = supply_checks(liberty[corner], design, supplies, voltages[corner])
        except LibertyError as error:
            failures.append(f"{corner} text: {liberty[corner]} {error}")
            continue
        for tool in TOOLS:
            found = set(tables[tool]["supply"].get("liberty", {}))
            if tables[tool]["done"] and found != pg_pins:
                checks.append(f"pg_pins {', '.join(sorted(pg_pins)) or 'none'}, where {tool} reads "
                              f"{', '.join(sorted(found)) or 'none'}")
        failures += [f"{corner} text: {check}" for check in checks]
        if not checks:
            print(f"PASS handoff {label} {corner} text: pg_pins {' and '.join(sorted(pg_pins))} at "
                  f"{voltages[corner]:g} V and 0 V, named by each of {signals} signal pins")

    for failure in failures[:SHOWN]:
        print(f"FAIL handoff {label}: {failure}")
    if len(failures) > SHOWN:
        print(f"FAIL handoff {label}: {len(failures) - SHOWN} more")
    if failures:
        print(f"FAIL handoff {label}: {len(failures)} problems, logs in {work}")
        sys.exit(1)
    power = " and ".join(sorted(name for name, use in supplies.items() if use == "POWER"))
    ground = " and ".join(sorted(name for name, use in supplies.items() if use == "GROUND"))
    description = (f"netlist, LEF and Liberty read back in {' and '.join(TOOLS)} at "
                   f"{', '.join(CORNERS[corner] for corner in corners)}, {counted} port bits alike, "
                   f"{power} ({', '.join(f'{voltages[corner]:g}' for corner in corners)} V) and {ground} (0 V) "
                   f"pg_pins related to every signal pin")
    if arguments.record:
        write_record(arguments.record, description, [netlist, lef] + [liberty[c] for c in corners])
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
