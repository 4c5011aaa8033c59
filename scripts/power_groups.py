#!/usr/bin/env python3
# =============================================================================
# power_groups.py : sign-off power of every instance summed by group
# =============================================================================

# Runs inside OpenROAD for its database reader:
#   openroad -python -no_splash -exit scripts/power_groups.py --database X.odb --table instances.tsv

import argparse
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_table import Checks, plain  # noqa: E402

REPEATER  = re.compile(r"(BUF|INV|HB\d|CKINV)")
GATE      = re.compile(r"ICG")
UNIT      = re.compile(r"(u_\w+)[./]")
UNIT_NAME = re.compile(r"u_\w+$")
SCAN_PINS = {"SI", "SE"}
LIMIT_MW  = 1e-6

# Output ports of the top and the unit that drives each in its RTL. The core
# reset reaches every unit, so it names no unit as the source of a cone.
LEVELS = {
    "cranefly_fec": {
        "ports": {
            "hrdata": "u_ahb_registers", "hreadyout": "u_ahb_registers", "hresp": "u_ahb_registers",
            "dec_data": "u_output_streamer", "dec_valid": "u_output_streamer", "dec_last": "u_output_streamer",
            "llr_ready": "u_llr_writer",
            "fbus_out_data": "u_framer_pipeline", "fbus_out_valid": "u_framer_pipeline",
        },
        "reset": "u_reset_sync",
        "groups": {"u_framer_pipeline": "framer stages", "u_feeder": "feeders", "u_write_back": "write-back"},
    },
}
OTHER_LEVEL = {"ports": {}, "reset": None, "groups": None}

checks = Checks("power_groups")
fail   = checks.fail
faults = checks.faults


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def unit_of_name(name):
    match = UNIT.match(name)
    return match.group(1) if match else None


# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

# A pin is (instance, pin, direction, use, net), with supply pins left out
class Design:
    def __init__(self, block):
        self.name = block.getName()
        self.cells = {}
        self.kinds = {}
        self.sources = {}
        self.pins = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.ports = {}
        for inst in block.getInsts():
            name = plain(inst.getName())
            if name in self.cells:
                fail(f"{self.name}: two instances read as {name}")
            master = inst.getMaster()
            self.cells[name] = master.getName()
            self.kinds[name] = master.getType()
            self.sources[name] = inst.getSourceType()
            self.pins[name] = []
            for term in inst.getITerms():
                mterm = term.getMTerm()
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = plain(term.getNet().getName()) if term.getNet() else None
                pin = (name, mterm.getName(), mterm.getIoType(), mterm.getSigType(), net)
                self.pins[name].append(pin)
                if net is not None:
                    (self.drivers if pin[2] == "OUTPUT" else self.loads)[net].append(pin)
        for port in block.getBTerms():
            if port.getNet():
                self.ports[plain(port.getNet().getName())] = plain(port.getName())

    def outputs(self, name):
        return [pin for pin in self.pins[name] if pin[2] == "OUTPUT" and pin[4]]

    def inputs(self, name):
        return [pin for pin in self.pins[name] if pin[2] != "OUTPUT" and pin[4]]

    def clocked(self, name):
        return any(pin[3] == "CLOCK" for pin in self.pins[name])

    def repeater(self, name):
        return REPEATER.match(self.cells[name]) is not None


def read_design(path, lefs):
    if not Path(path).is_file():
        fail(f"no database '{path}'")
        return None
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"no block in '{path}'")
        return None
    return Design(db.getChip().getBlock())


# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# Every clock pin is traced back through buffers, inverters and gates to a
# port. Buffers and inverters that hang on a clock net with no output net are
# the tree builder's dummy loads, so they belong to the tree too.
def trace_clocks(design):
    tree = {}
    for name, pins in design.pins.items():
        for pin in pins:
            net = pin[4] if pin[3] == "CLOCK" else None
            while net is not None and net not in design.ports:
                drivers = design.drivers[net]
                if len(drivers) != 1:
                    fail(f"{design.name}: clock net {net} of {name} has {len(drivers)} drivers")
                    break
                cell = drivers[0][0]
                if not (design.repeater(cell) or GATE.match(design.cells[cell])):
                    fail(f"{design.name}: clock pin {name}/{pin[1]} fed by {cell} ({design.cells[cell]})")
                    break
                if cell in tree:
                    break
                tree[cell] = None
                clock = [term for term in design.inputs(cell) if term[3] == "CLOCK" or design.repeater(cell)]
                net = clock[0][4] if clock else None

    nets = {pin[4] for cell in tree for pin in design.outputs(cell)}
    for net in nets:
        for load in design.loads[net]:
            if load[0] not in tree and design.repeater(load[0]) and not design.outputs(load[0]):
                tree[load[0]] = None

    # Each cell takes its root port and the unit of the gate above it
    for root, port in design.ports.items():
        todo = [(root, "ungated")]
        while todo:
            net, branch = todo.pop()
            for load in design.loads[net]:
                cell = load[0]
                if cell not in tree or tree[cell] is not None:
                    continue
                label = branch
                if GATE.match(design.cells[cell]):
                    if load[3] != "CLOCK":
                        continue
                    label = f"gated in {unit_of_name(cell)}"
                tree[cell] = [port, label]
                todo += [(pin[4], label) for pin in design.outputs(cell)]
    for cell, label in tree.items():
        if label is None:
            fail(f"{design.name}: clock cell {cell} reached from no port")
            tree[cell] = ["?", "?"]

    # An ungated cell is named after the sinks below it
    sinks = {}

    def below(cell):
        if cell not in sinks:
            sinks[cell] = set()
            for pin in design.outputs(cell):
                for load in design.loads[pin[4]]:
                    other = load[0]
                    if GATE.match(design.cells[other]) and other in tree:
                        sinks[cell].add("gates")
                    elif other in tree:
                        sinks[cell] |= below(other)
                    elif design.kinds[other] == "BLOCK":
                        sinks[cell].add("tiles" if design.cells[other] == "check_tile" else "memories")
                    elif load[3] == "CLOCK":
                        sinks[cell].add("registers")
        return sinks[cell]

    for cell, label in tree.items():
        if label[1] != "ungated":
            continue
        reached = below(cell)
        if not reached:
            driver = [pin[0] for term in design.inputs(cell) for pin in design.drivers[term[4]]]
            reached = below(driver[0]) if driver and driver[0] in tree else set()
        label[1] = "to " + " and ".join(sorted(reached)) if reached else "ungated"
    return {cell: " ".join(label) for cell, label in tree.items()}


# -----------------------------------------------------------------------------
# Classification
# -----------------------------------------------------------------------------

def classify(design, level):
    places = {}

    def put(cell, group, unit, rule):
        if cell in places:
            fail(f"{design.name}: {cell} placed twice ({places[cell][2]} and {rule})")
        places[cell] = (group, unit, rule)

    # Blocks, physical cells and clock trees
    for cell, master in design.cells.items():
        if design.kinds[cell] == "BLOCK":
            put(cell, "tiles" if master == "check_tile" else "memories", cell, "macro")
        elif not design.pins[cell]:
            put(cell, "the rest", "physical cells", "no signal pin")
    for cell, branch in trace_clocks(design).items():
        put(cell, "clock tree", branch, "clock tree")

    # Registers, and netlist cells that drive a named net of a unit
    units = {unit_of_name(cell) for cell in design.cells if design.kinds[cell] == "BLOCK"} - {None}
    for cell in design.cells:
        if cell in places or not design.clocked(cell):
            continue
        unit = unit_of_name(cell)
        if unit is None:
            put(cell, None, f"{design.name} top module", "top-module register")
        else:
            units.add(unit)
            put(cell, None, unit, "register")
    for cell in design.cells:
        if cell in places or design.sources[cell] != "NONE":
            continue
        named = {unit_of_name(pin[4]) for pin in design.outputs(cell)} & units
        if len(named) == 1:
            put(cell, None, named.pop(), "net name")

    # A placed pin stands for its unit; a tile pin only for its tile
    def unit_at(pin):
        if pin[0] not in places:
            return None
        group, unit, rule = places[pin[0]]
        if rule == "macro":
            return {f"tile {pin[0]}"} if group == "tiles" else {unit_of_name(pin[0])} - {None}
        if rule == "clock tree":
            return {unit_of_name(pin[0])} - {None}
        return {unit}

    # Cones are walked on a stack, since some of the tile's run deeper than
    # Python's recursion limit
    def cone(start, memo, ends, step):
        stack = [(start, False)]
        while stack:
            cell, done = stack.pop()
            if not done:
                if cell not in memo:
                    memo[cell] = None
                    stack.append((cell, True))
                    stack += [(other[0], False) for pin in ends(cell) for other in step(pin[4])
                              if unit_at(other) is None and other[0] not in memo]
                continue
            found = set()
            for pin in ends(cell):
                if pin[4] in design.ports:
                    port = bus(design.ports[pin[4]])
                    found.add(level["ports"].get(port, f"port {port}"))
                for other in step(pin[4]):
                    reached = unit_at(other)
                    found |= (memo.get(other[0]) or set()) if reached is None else reached
            memo[cell] = found
        return memo[start]

    def named(found):
        return {unit for unit in found if UNIT_NAME.match(unit) or unit.endswith(" top module")}

    ahead, behind, decided = {}, {}, []
    for cell in [cell for cell in design.cells if cell not in places]:
        forward = cone(cell, ahead, design.outputs, lambda net: design.loads[net])
        backward = cone(cell, behind, design.inputs, lambda net: design.drivers[net])
        forward_units, backward_units = named(forward), named(backward)
        if level["reset"] in backward_units and len(backward_units) > 1:
            backward_units.discard(level["reset"])
        tiles = {unit[5:] for unit in forward | backward if unit.startswith("tile ")}
        ports = {unit[5:] for unit in backward if unit.startswith("port ")}
        if len(forward_units) == 1:
            decided.append((cell, None, forward_units.pop(), "fan-out"))
        elif len(backward_units) == 1:
            decided.append((cell, None, backward_units.pop(), "fan-in"))
        elif backward_units:
            decided.append((cell, "the rest", "shared by " + " and ".join(sorted(backward_units)), "shared logic"))
        elif forward_units and ports:
            decided.append((cell, "the rest", " and ".join(sorted(ports)) + " port tree", "port tree"))
        elif not forward_units and len(tiles) == 1:
            decided.append((cell, "tiles", tiles.pop() + " port wiring", "tile port wiring"))
        else:
            decided.append((cell, None, None, f"fan-out {sorted(forward)}, fan-in {sorted(backward)}"))
    unplaced = [entry for entry in decided if entry[2] is None]
    for cell, group, unit, rule in decided:
        if unit is not None:
            put(cell, group, unit, rule)
    for cell, group, unit, rule in unplaced[:10]:
        print(f"  unplaced {cell} {design.cells[cell]}: {rule}")
    if unplaced:
        fail(f"{design.name}: cells placed by no rule: {len(unplaced)}")

    for cell, (group, unit, rule) in places.items():
        if group is None:
            group = unit if level["groups"] is None else level["groups"].get(unit, "the rest")
            places[cell] = (group, unit, rule)
    return places


# A repeater chain runs from the cell that drives it to the pins that it
# feeds; scan pins are told apart from data pins
def chain(design, cell, places):
    start, seen = cell, {cell}
    while design.repeater(start) and places[start][2] != "clock tree":
        drivers = [pin for term in design.inputs(start) for pin in design.drivers[term[4]]]
        if not drivers or drivers[0][0] in seen:
            source = "port" if any(term[4] in design.ports for term in design.inputs(start)) else "nothing"
            break
        start = drivers[0][0]
        seen.add(start)
    else:
        source = ("macro" if design.kinds[start] == "BLOCK" else "register" if design.clocked(start)
                  else "logic")

    sinks, todo, seen = set(), [cell], set()
    while todo:
        current = todo.pop()
        for pin in design.outputs(current):
            if pin[4] in design.ports:
                sinks.add("port")
            for load in design.loads[pin[4]]:
                other = load[0]
                if design.repeater(other) and other not in seen:
                    seen.add(other)
                    todo.append(other)
                elif load[1] in SCAN_PINS:
                    sinks.add("scan")
                elif GATE.match(design.cells[other]):
                    sinks.add("gate")
                elif design.clocked(other) and design.kinds[other] != "BLOCK":
                    sinks.add("register")
                elif not design.repeater(other):
                    sinks.add("macro" if design.kinds[other] == "BLOCK" else "logic")
    return f"{source} to {' and '.join(sorted(sinks)) or 'nothing'}"


# -----------------------------------------------------------------------------
# Sign-off total
# -----------------------------------------------------------------------------

# The sign-off counts each tile with its own run's power and adds what its
# limits state for each memory to the table
def signoff_total(design, table_mw, arguments):
    total_mw = checks.figure(arguments.report, "power_mw")
    tile_mw = checks.figure(arguments.tile_report, "power_mw")
    try:
        stated = tomllib.loads(Path(arguments.limits).read_text())["power"]["macro_mw"]
    except (OSError, TypeError, KeyError, tomllib.TOMLDecodeError):
        fail(f"no power.macro_mw in '{arguments.limits}'")
        return
    if total_mw is None or tile_mw is None:
        return
    tiles = [cell for cell, master in design.cells.items() if master == "check_tile"]
    memories = [master for cell, master in design.cells.items()
                if design.kinds[cell] == "BLOCK" and master != "check_tile"]
    missing = sorted(set(memories) - set(stated))
    if missing:
        fail(f"{arguments.limits}: no macro_mw for {', '.join(missing)}")
        return
    memory_mw = sum(stated[master] for master in memories)
    counted_mw = table_mw + len(tiles) * tile_mw + memory_mw
    line = (f"{design.name} total: table {table_mw:.4f} + {len(tiles)} check_tile x {tile_mw:.4f}"
            f" + {len(memories)} memories stated {memory_mw:.4f} = {counted_mw:.4f} mW, sign-off {total_mw:.4f} mW")
    if abs(counted_mw - total_mw) > LIMIT_MW:
        fail(line)
    else:
        print(f"PASS power_groups {line}")


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def kind(design, cell, rule):
    if rule == "macro":
        return "macro"
    if design.clocked(cell) and rule != "clock tree":
        return "registers"
    if design.repeater(cell):
        return "flow repeaters" if design.sources[cell] == "TIMING" else "netlist repeaters"
    return "logic"


def table(title, tally, count, total_w):
    print(f"\n{title:<84} Cells          mW  Of table")
    for key in sorted(tally):
        parts = key if isinstance(key, tuple) else (key,)
        label = " ".join(f"{part:<{width}}" for part, width in zip(parts, (16, 48, 18)))
        print(f"{label:<84} {count[key]:>6} {tally[key] * 1e3:>11.4f} {100 * tally[key] / total_w:>8.2f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--table", required=True)
    parser.add_argument("--out")
    parser.add_argument("--report")
    parser.add_argument("--tile-report")
    parser.add_argument("--limits")
    arguments = parser.parse_args()

    design = read_design(arguments.database, arguments.lef)
    rows = checks.read_table(arguments.table)
    if design is None:
        fail("nothing to classify")
    if design is None or not rows:
        return 1
    level = LEVELS.get(design.name, OTHER_LEVEL)
    table_w = sum(figures[3] for _, figures in rows.values())
    print(f"power_groups {design.name}: {len(design.cells)} instances, {len(rows)} table rows, {table_w * 1e3:.4f} mW")

    checks.match_cells(design.name, rows, design.cells, "database")

    places = classify(design, level)

    tallies = [Counter() for _ in range(4)]
    counts = [Counter() for _ in range(4)]
    for cell, (group, unit, rule) in places.items():
        watts = rows[cell][1][3] if cell in rows else 0.0
        keys = [rule, group, (group, unit, kind(design, cell, rule)), None]
        if design.repeater(cell) and rule != "clock tree":
            keys[3] = (group, chain(design, cell, places), kind(design, cell, rule))
        for tally, count, key in zip(tallies, counts, keys):
            if key is not None:
                tally[key] += watts
                count[key] += 1
    share_w = table_w or 1.0
    table("Rule", tallies[0], counts[0], share_w)
    table("Group, unit, kind", tallies[2], counts[2], share_w)
    table("Group, repeater chain, kind", tallies[3], counts[3], share_w)
    table("Group", tallies[1], counts[1], share_w)
    if "memories" in tallies[1]:
        print("memories: typical-only Liberty, so their figures are estimates")

    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write("instance\tcell\tgroup\tunit\trule\ttotal_w\n")
            for cell in sorted(places):
                group, unit, rule = places[cell]
                watts = rows[cell][1][3] if cell in rows else 0.0
                out.write(f"{cell}\t{design.cells[cell]}\t{group}\t{unit}\t{rule}\t{watts!r}\n")

    groups_w = sum(tallies[1].values())
    if len(places) != len(design.cells):
        fail(f"{design.name}: instances in no group: {len(design.cells) - len(places)}")
    if abs(groups_w - table_w) * 1e3 > LIMIT_MW:
        fail(f"{design.name}: groups sum to {groups_w * 1e3:.4f} mW, the table to {table_w * 1e3:.4f} mW")
    if arguments.report:
        signoff_total(design, table_w * 1e3, arguments)

    if faults:
        print(f"FAIL power_groups {design.name}: {len(faults)} checks failed")
        return 1
    print(f"PASS power_groups {design.name}: {len(places)} instances in {len(tallies[1])} groups, "
          f"{groups_w * 1e3:.4f} mW as in the table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
