#!/usr/bin/env python3
# =============================================================================
# tile_power.py : check tile power by unit, kind and clock part
# =============================================================================

# Runs inside OpenROAD for its database and timer:
#   openroad -python -no_splash -exit scripts/tile_power.py --database final.odb --table instances.tsv ...

import argparse
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

import openroad
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_table import Checks, plain  # noqa: E402

KINDS       = ["internal", "switching", "leakage"]
UNITS       = ["u_forward", "u_backward", "u_extrinsic_a", "u_extrinsic_b", "u_message_file", "u_metric_file"]
ROWS        = UNITS + ["control", "clock tree"]
PARTS       = UNITS + ["u_control", "top module"]
REPEATER    = re.compile(r"(BUF|INV|HB\d|CKINV)")
GATE        = re.compile(r"ICG")
FIGURE      = re.compile(r"[-+0-9.,%]*")
SUM_LIMIT   = 1e-4
MATCH_LIMIT = 1e-3
SHOWN       = 4

# The output stage's clock gate wrapper is the top module's own
TOP_PARTS = {"u_output_gate"}

# Power of every leaf instance, as sign-off's power table writes it
POWERS = r'''join [lmap inst [sta::network_leaf_instances] {
    join [list [string map {\\ {}} [get_full_name $inst]] {*}[sta::instance_power $inst [sta::cmd_scene]]] "\t"
}] "\n"'''

# Zero activity on every pin of the registers but the clock
SILENCE = r'''foreach inst [sta::network_leaf_instances] {
    if {[get_property $inst ref_name] ni $tile_power_registers} continue
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_property $pin is_clock]} continue
        sta::set_power_pin_activity $pin 0 0
    }
}'''

ACTIVITIES = r'''join [lmap {key value} [array get ::so::activity] {join [list $key {*}$value] "\t"}] "\n"'''

CLOCKS = r'''join [lmap clock [all_clocks] {join [lmap source [$clock sources] {get_full_name $source}] " "}] " "'''

checks = Checks("tile_power")
fail   = checks.fail
faults = checks.faults


def mw(watts):
    return f"{watts * 1e3:.4f}"


# -----------------------------------------------------------------------------
# Timer session
# -----------------------------------------------------------------------------

# The Tech is kept beside the Design, because the session crashes once the
# Tech that a Design was made from is freed
class Session:
    def __init__(self):
        self.tech = Tech()
        self.design = Design(self.tech)

    # A Tcl error comes back as if it were the result, so every command runs
    # inside catch and returns its status with its result
    def run(self, command, what):
        result = self.design.evalTclString(
            "if {[catch {" + command + "} tile_power_result]} "
            "{string cat ERROR\\t $tile_power_result} else {string cat OK\\t $tile_power_result}")
        status, _, text = result.partition("\t")
        if status != "OK":
            fail(f"{what}: {text.strip() or 'Tcl error'}")
            return None
        return text

    def read(self, path, command, what):
        if not Path(path).is_file():
            fail(f"no {what} '{path}'")
            return False
        return self.run(f"{command} {{{path}}}", f"{what} '{path}'") is not None


def open_session(arguments):
    session = Session()
    session.run("suppress_message STA 1212", "messages")

    if not arguments.liberty:
        fail("no Liberty given")
        return None
    for lib in arguments.liberty:
        if not session.read(lib, "read_liberty", "Liberty"):
            return None

    if arguments.database.endswith(".def"):
        for lef in arguments.lef:
            if not session.read(lef, "read_lef", "LEF"):
                return None
        if not session.read(arguments.database, "read_def", "layout"):
            return None
    elif not session.read(arguments.database, "read_db", "database"):
        return None

    # SPEF names take the file's own divider, as in the sign-off session
    if arguments.spef:
        if not Path(arguments.spef).is_file():
            fail(f"no parasitics '{arguments.spef}'")
            return None
        try:
            with open(arguments.spef) as spef:
                divider = next((line.split()[1] for line, _ in zip(spef, range(100))
                                if line.startswith("*DIVIDER")), None)
        except (OSError, IndexError):
            divider = None
        if divider is None:
            fail(f"no *DIVIDER in parasitics '{arguments.spef}'")
            return None
        session.run(f"sta::set_path_divider {{{divider}}}", "divider")
        if not session.read(arguments.spef, "read_spef", "parasitics"):
            return None
        session.run("sta::set_path_divider /", "divider")

    session.run("set_cmd_units -time ns -capacitance pF -resistance kOhm", "units")
    if not session.read(arguments.sdc, "source", "constraints"):
        return None
    session.run("namespace eval ::so {}", "namespace")
    if not session.read(arguments.activity, "source", "activity"):
        return None
    return session


def read_powers(session, what):
    text = session.run(POWERS, what)
    powers = {}
    for line in (text or "").splitlines():
        fields = line.split("\t")
        try:
            if len(fields) != 5:
                raise ValueError
            powers[fields[0]] = [float(field) for field in fields[1:]]
        except ValueError:
            fail(f"{what}: unparsed '{line}'")
    if not powers:
        fail(f"{what}: no instance")
    return powers


def read_activities(session):
    activities = {}
    for line in (session.run(ACTIVITIES, "activity entries") or "").splitlines():
        fields = line.split("\t")
        try:
            activities[fields[0]] = (float(fields[1]), float(fields[2]))
        except (IndexError, ValueError):
            fail(f"activity entry unparsed '{line}'")
    if not activities:
        fail("the activity file sets no ::so::activity entry")
    return activities


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

class Layout:
    def __init__(self, block):
        self.name = block.getName()
        self.cells = {}
        self.pins = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for inst in block.getInsts():
            name = plain(inst.getName())
            self.cells[name] = inst.getMaster().getName()
            self.pins[name] = {}
            for term in inst.getITerms():
                mterm = term.getMTerm()
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = plain(term.getNet().getName()) if term.getNet() else None
                self.pins[name][mterm.getName()] = (mterm.getIoType(), mterm.getSigType(), net)
                if net is not None:
                    (self.drivers if mterm.getIoType() == "OUTPUT" else self.loads)[net].append((name, mterm.getName()))
        for port in block.getBTerms():
            if port.getNet() and port.getSigType() not in ("POWER", "GROUND") and port.getIoType() == "INPUT":
                self.drivers[plain(port.getNet().getName())].append((None, plain(port.getName())))

    def gate(self, cell):
        return GATE.match(self.cells[cell]) is not None

    def repeater(self, cell):
        return REPEATER.match(self.cells[cell]) is not None

    def clock_pin(self, cell):
        return next((pin for pin, (_, use, _) in self.pins[cell].items() if use == "CLOCK"), None)

    def register(self, cell):
        return self.clock_pin(cell) is not None and not self.gate(cell)

    def outputs(self, cell):
        return [net for direction, _, net in self.pins[cell].values() if direction == "OUTPUT" and net]

    def feed(self, cell):
        if self.gate(cell):
            pin = self.clock_pin(cell)
            return self.pins[cell][pin][2] if pin else None
        nets = [net for direction, _, net in self.pins[cell].values() if direction != "OUTPUT"]
        return nets[0] if len(nets) == 1 else None


def unit_of(name):
    head = name.split("/")[0]
    if head in UNITS or head == "u_control":
        return head
    if head in TOP_PARTS or not head.startswith("u_"):
        return "top module"
    return None


def row_of(name):
    unit = unit_of(name)
    return "control" if unit in ("u_control", "top module") else unit


# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Every clock pin is followed up through buffers, inverters and gates to a
# clock source of the constraints. A net takes the gate nearest above it.
class ClockTree:
    def __init__(self, layout, sources):
        self.layout = layout
        self.sources = sources
        self.reason = {}
        self.above = {}
        self.cells = {}

    def climb(self, net):
        chain, seen, reason = [], set(), None
        while net not in self.reason:
            chain.append(net)
            seen.add(net)
            drivers = self.layout.drivers.get(net, [])
            if len(drivers) != 1:
                reason = f"net {net} has {len(drivers)} drivers" if drivers else f"undriven net {net}"
                break
            cell, pin = drivers[0]
            if cell is None:
                reason = None if pin in self.sources else f"port {pin}, which is no clock"
                break
            if not (self.layout.repeater(cell) or self.layout.gate(cell)):
                reason = f"fed by {cell} ({self.layout.cells[cell]})"
                break
            self.cells.setdefault(cell, None)
            upper = self.layout.feed(cell)
            if upper is None or upper in seen:
                reason = f"{cell} has no single clock input" if upper is None else f"loop through {cell}"
                break
            net = upper
        else:
            reason = self.reason[net]
        for step in chain:
            self.reason[step] = reason
        return reason

    def gate_of(self, net):
        chain, found = [], None
        while net not in self.above and net not in chain:
            chain.append(net)
            drivers = self.layout.drivers.get(net, [])
            cell = drivers[0][0] if len(drivers) == 1 else None
            if cell is None or not (self.layout.repeater(cell) or self.layout.gate(cell)):
                break
            if self.layout.gate(cell):
                found = cell
                break
            net = self.layout.feed(cell)
        else:
            found = self.above.get(net)
        for step in chain:
            self.above[step] = found
        return found

    # Buffers and inverters hung on a clock net with no output net are the
    # tree builder's dummy loads
    def dummies(self):
        nets = {net for net, reason in self.reason.items() if reason is None}
        found = {}
        for net in nets:
            for cell, _ in self.layout.loads[net]:
                if cell not in self.cells and self.layout.repeater(cell) and not self.layout.outputs(cell):
                    found[cell] = net
        return found


def trace(layout, sources):
    tree = ClockTree(layout, sources)
    registers, stranded = {}, []
    for cell in sorted(layout.cells):
        pin = layout.clock_pin(cell)
        if pin is None:
            continue
        net = layout.pins[cell][pin][2]
        reason = tree.climb(net) if net else "clock pin unconnected"
        if reason is not None:
            stranded.append(f"{cell}/{pin} reaches no clock ({reason})")
        elif layout.register(cell):
            registers[cell] = tree.gate_of(net)
    for line in stranded[:10]:
        fail(f"{layout.name}: {line}")
    if len(stranded) > 10:
        fail(f"{layout.name}: clock pins that reach no clock: {len(stranded)}")

    parts = {}
    for cell in tree.cells:
        if layout.gate(cell):
            parts[cell] = ("gate", cell)
        else:
            above = tree.gate_of(layout.feed(cell))
            parts[cell] = ("gated buffer" if above else "trunk buffer", above)
    for cell, net in tree.dummies().items():
        parts[cell] = ("dummy load", tree.gate_of(net))
    nested = [cell for cell in parts if parts[cell][0] == "gate" and tree.gate_of(layout.feed(cell))]
    return registers, parts, nested


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []

    def say(self, text=""):
        print(text)
        self.lines.append(text)

    def paragraph(self, text):
        self.say()
        for line in textwrap.wrap(text, 100, break_on_hyphens=False):
            self.say(line)

    # Figures are aligned right and names left
    def table(self, title, columns, rows):
        texts = [[str(value) for value in row] for row in [columns] + rows]
        widths = [max(len(row[index]) for row in texts) for index in range(len(columns))]
        right = [all(FIGURE.fullmatch(row[index]) for row in texts[1:]) for index in range(len(columns))]
        self.say()
        self.say(title)
        for row in texts:
            cells = [f"{value:>{width}}" if align else f"{value:<{width}}"
                     for value, width, align in zip(row, widths, right)]
            self.say("  ".join(cells).rstrip())


def added(cells, figures):
    return [sum(figures[cell][index] for cell in cells) for index in range(4)]


def power_row(label, count, values, total):
    return [label, count] + [mw(value) for value in values] + [f"{100 * values[3] / total:.2f}%"]


def write_report(arguments, layout, measured):
    figures, rows, parts, registers = measured["figures"], measured["rows"], measured["parts"], measured["registers"]
    clock_pins, gates, enables = measured["clock_pins"], measured["gates"], measured["enables"]
    total = measured["table_w"] or 1.0
    physical = measured["physical"]

    def counted(cells):
        return sum(1 for cell in cells if layout.pins[cell])

    power_columns = ["Cells"] + [f"{kind} mW" for kind in KINDS] + ["total mW", "Share"]
    report = Report()

    # Units and kinds
    report.say(f"Power of {layout.name} at TT, {mw(total)} mW, from {arguments.table}, "
               f"against power_mw {measured['total_mw']:.4f} mW in {arguments.report}")
    report.paragraph("Units go by instance name. The clock tree holds every buffer, inverter and gate between "
                     "a clock source and a clock pin, with the tree's dummy loads. Control holds u_control and "
                     f"the top module's own cells, among them {len(physical)} physical cells (fillers, taps) at "
                     f"{mw(added(physical, figures)[3])} mW, which the cell counts leave out.")
    every = [cell for row in ROWS for cell in rows[row]]
    report.table("Power by unit and kind", ["Unit"] + power_columns,
                 [power_row(row, counted(rows[row]), added(rows[row], figures), total) for row in ROWS]
                 + [power_row("total", counted(every), added(every, figures), total)])
    report.say("Kinds: " + ", ".join(f"{kind} {100 * value / total:.2f}%"
                                     for kind, value in zip(KINDS, added(every, figures))))

    control_rows = []
    for label, test in [("u_control", lambda cell: unit_of(cell) == "u_control"),
                        ("top module, registers", lambda cell: unit_of(cell) == "top module" and cell in registers),
                        ("top module, other cells", lambda cell: unit_of(cell) == "top module" and cell not in registers)]:
        members = [cell for cell in rows["control"] if test(cell)]
        control_rows.append(power_row(label, counted(members), added(members, figures), total))
    report.table("Control by part", ["Part"] + power_columns, control_rows)

    # Clock tree by part
    report.paragraph(f"Flip-flop clock pins come from a timer session of its own on {arguments.database}, "
                     f"{arguments.spef or 'no parasitics'}, {arguments.sdc} and {arguments.activity}, with "
                     f"{len(arguments.liberty)} TT Liberty files. Its per-instance power sums to "
                     f"{mw(measured['session_w'])} mW, {100 * measured['deviation']:.4f}% from the table "
                     f"(limit {100 * MATCH_LIMIT:.1f}%). Every register pin but the clock (data, scan in, scan "
                     "enable, outputs) was then set to zero activity and each register read again. That "
                     "remainder less its leakage is the register's clock-pin power. It is internal power of "
                     "the register and lies in the unit rows above, while the switching of the clock-pin "
                     "capacitance is charged to the tree cell that drives it.")
    labels = {"trunk buffer": "Buffers and inverters above the gates", "gated buffer": "Buffers and inverters below gates",
              "dummy load": "Dummy loads", "gate": "Clock gates (ICG)"}
    tree_rows = [power_row(label, len(members), added(members, figures), total)
                 for part, label in labels.items() for members in [[cell for cell in parts if parts[cell][0] == part]]]
    tree = added(list(parts), figures)
    pins_w = sum(clock_pins.values())
    tree_rows.append(power_row("Clock tree", len(parts), tree, total))
    tree_rows.append(power_row("Flip-flop clock pins, in the unit rows", len(clock_pins), [pins_w, 0.0, 0.0, pins_w], total))
    tree_rows.append(power_row("Clock tree and flip-flop clock pins", len(parts) + len(clock_pins),
                               [tree[0] + pins_w, tree[1], tree[2], tree[3] + pins_w], total))
    report.table("Clock tree by part", ["Part"] + power_columns, tree_rows)

    cells = defaultdict(list)
    for cell, (part, _) in parts.items():
        cells[(part, layout.cells[cell])].append(cell)
    report.table("Clock tree by cell", ["Part", "Cell", "Cells", "total mW"],
                 [[part, master, len(members), mw(added(members, figures)[3])]
                  for (part, master), members in sorted(cells.items())])

    branch_rows = []
    for unit in PARTS:
        own = [gate for gate in gates if unit_of(gate) == unit]
        below = [cell for cell, (part, above) in parts.items() if part != "gate" and above and unit_of(above) == unit]
        gated = [cell for cell, above in registers.items() if above and unit_of(above) == unit]
        free = [cell for cell, above in registers.items() if not above and unit_of(cell) == unit]
        branch_rows.append([unit, len(own), mw(added(own, figures)[3]), mw(added(below, figures)[3]),
                            len(gated), mw(sum(clock_pins[cell] for cell in gated)),
                            len(free), mw(sum(clock_pins[cell] for cell in free))])
    trunk = [cell for cell, (part, above) in parts.items() if part != "gate" and not above]
    branch_rows.append(["above every gate", "", "", mw(added(trunk, figures)[3]), "", "", "", ""])
    report.table("Clock power by unit", ["Unit", "Gates", "gates mW", "below gates mW", "Gated registers", "pins mW",
                                         "Ungated registers", "pins mW"], branch_rows)
    if measured["nested"]:
        report.say(f"Gates below another gate: {len(measured['nested'])}, first {measured['nested'][0]}")

    # Gates and the registers without one
    report.paragraph("The enable duty is the ENA pin's duty in the activity file. The enable changes only at "
                     "clock edges, so it is the fraction of cycles with the enable high. GCLK toggles per ns "
                     "come from the same file, where the clock source reads "
                     f"{measured['clock_rate'] * 1e-9:.4f}.")
    gate_rows = []
    for gate in gates:
        below = [cell for cell, (part, above) in parts.items() if part != "gate" and above == gate]
        clocked = [cell for cell, above in registers.items() if above == gate]
        duty, rate = enables[gate]
        gate_rows.append([gate, unit_of(gate), len(clocked), f"{duty:.4f}", f"{rate * 1e-9:.4f}",
                          mw(figures[gate][3]), len(below), mw(added(below, figures)[3]),
                          mw(sum(clock_pins[cell] for cell in clocked))])
    report.table("Clock gates", ["Gate", "Unit", "Registers", "ENA duty", "GCLK toggles/ns", "gate mW",
                                 "Cells below", "below mW", "pins mW"], gate_rows)

    free = defaultdict(list)
    for cell, above in sorted(registers.items()):
        if not above:
            free[unit_of(cell)].append(cell)
    report.table("Registers no gate covers", ["Unit", "Registers", "pins mW", "First names"],
                 [[unit, len(free[unit]), mw(sum(clock_pins[cell] for cell in free[unit])),
                   ", ".join(free[unit][:SHOWN])] for unit in PARTS if free[unit]]
                 or [["none", 0, mw(0.0), ""]])

    if arguments.out:
        Path(arguments.out).write_text("\n".join(report.lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--spef")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    session = open_session(arguments)
    block = openroad.get_db_block() if session else None
    if session and block is None:
        fail(f"no layout read from '{arguments.database}'")
    if block is None:
        print(f"FAIL tile_power: {len(faults)} checks failed")
        return 1
    layout = Layout(block)
    name = layout.name
    table = checks.read_table(arguments.table)
    total_mw = checks.figure(arguments.report, "power_mw")
    clock_mw = checks.figure(arguments.report, "clock_power_mw")
    if not table:
        print(f"FAIL tile_power {name}: {len(faults)} checks failed")
        return 1
    table_w = sum(values[3] for _, values in table.values())
    print(f"tile_power {name}: {len(layout.cells)} instances, {len(table)} table rows, {mw(table_w)} mW")

    # Table against layout
    checks.match_cells(name, table, layout.cells, "layout")

    # Own session against the table
    before = read_powers(session, "session power")
    session_w = sum(values[3] for values in before.values())
    deviation = abs(session_w - table_w) / table_w if table_w else 1.0
    worst = max(((abs(before[cell][3] - table[cell][1][3]), cell) for cell in before if cell in table),
                default=(0.0, None))
    unlisted = sorted(set(table) - set(before))
    if unlisted:
        fail(f"{name}: table rows the session does not list: {len(unlisted)}, first {unlisted[0]}")
    match = (f"{name}: session {mw(session_w)} mW against the table's {mw(table_w)} mW "
             f"({100 * deviation:.4f}%), worst instance {worst[1]} off by {worst[0] * 1e6:.4f} uW")
    if deviation > MATCH_LIMIT:
        fail(match)
    else:
        print(f"PASS tile_power {match}")

    # Registers with every pin but the clock silenced
    masters = sorted({layout.cells[cell] for cell in layout.cells if layout.register(cell)})
    silenced = {}
    if session.run(f"set tile_power_registers {{{' '.join(masters)}}}", "register cells") is not None \
            and session.run(SILENCE, "zero activity on register pins") is not None:
        silenced = read_powers(session, "session power with registers silenced")

    # Clock tree, from the clocks of the mode's constraints. The sign-off
    # power session defines no clock, so they are read only after every
    # power figure has been taken.
    sources = set()
    if session.read(arguments.clocks, "source", "clock constraints"):
        sources = set((session.run(CLOCKS, "clock sources") or "").split())
        if not sources:
            fail(f"{name}: '{arguments.clocks}' defines no clock on a port")
    registers, parts, nested = trace(layout, sources)
    gates = sorted(cell for cell in layout.cells if layout.gate(cell))
    if not registers:
        fail(f"{name}: no register reaches a clock")

    # Units and kinds
    figures = {cell: table[cell][1] if cell in table else [0.0] * 4 for cell in layout.cells}
    rows = {row: [] for row in ROWS}
    for cell in layout.cells:
        row = "clock tree" if cell in parts else row_of(cell)
        if row is None:
            fail(f"{name}: {cell} belongs to no unit of the table")
        else:
            rows[row].append(cell)
    physical = [cell for cell in layout.cells if not layout.pins[cell]]
    rows_w = sum(added(rows[row], figures)[3] for row in ROWS)
    if total_mw is not None and abs(rows_w * 1e3 - total_mw) > SUM_LIMIT * total_mw:
        fail(f"{name}: units sum to {mw(rows_w)} mW, the report's power_mw is {total_mw:.4f} mW")
    tree_w = added(list(parts), figures)[3]
    if clock_mw is not None and abs(tree_w * 1e3 - clock_mw) > SUM_LIMIT * max(clock_mw, 1e-9):
        fail(f"{name}: clock tree sums to {mw(tree_w)} mW, the report's clock_power_mw is {clock_mw:.4f} mW")

    # Enables and gated clocks
    activities = read_activities(session)
    for source in sorted(sources - set(activities)):
        fail(f"{name}: clock source {source} has no activity entry")
    clock_rate = max((activities.get(source, (0.0, 0.0))[0] for source in sources), default=0.0)
    enables = {}
    for gate in gates:
        key = gate.replace("/", ".")
        lacking = [pin for pin in ("ENA", "GCLK") if f"{key}.{pin}" not in activities]
        for pin in lacking:
            fail(f"{name}: {gate} {pin} has no activity entry")
        if not lacking:
            enables[gate] = (activities[f"{key}.ENA"][1], activities[f"{key}.GCLK"][0])

    clock_pins = {}
    for cell in registers:
        if cell in silenced:
            clock_pins[cell] = silenced[cell][3] - silenced[cell][2]
        else:
            fail(f"{name}: register {cell} not in the session")

    if faults:
        print(f"FAIL tile_power {name}: {len(faults)} checks failed")
        return 1
    write_report(arguments, layout, {
        "figures": figures, "rows": rows, "parts": parts, "registers": registers, "clock_pins": clock_pins,
        "gates": gates, "enables": enables, "nested": nested, "table_w": table_w, "total_mw": total_mw,
        "physical": physical, "session_w": session_w, "deviation": deviation,
        "clock_rate": clock_rate})
    print(f"PASS tile_power {name}: {len(layout.cells)} instances in {len(ROWS)} rows, {mw(rows_w)} mW as in the report, "
          f"clock tree {mw(tree_w)} mW, flip-flop clock pins {mw(sum(clock_pins.values()))} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
