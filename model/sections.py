#!/usr/bin/env python3
# =============================================================================
# sections.py : section table generator and check
# =============================================================================

import argparse
import ast
import random
import re
import sys
from collections import namedtuple
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

SEED          = 20_771
GROUPS        = 64
SECTIONS      = 12
VARIABLES     = 384
LANES         = 8
PAIRS         = 6
BANKS         = 3
MIN_DISTANCE  = 5

ROM_PATH      = ROOT / "rtl" / "top" / "section_rom.sv"
TABLE_PATH    = ROOT / "tests" / "cases" / "section_table.txt"
BAD_PATH      = ROOT / "tests" / "cases" / "bad_section_table.txt"
PACKAGE_PATH  = ROOT / "rtl" / "top" / "cranefly_pkg.sv"

Entry = namedtuple("Entry", "group section variable rotation half zero decision bank word")

FIELDS = Entry._fields


class TableError(Exception):
    pass


def pair_sections(pair):
    return (PAIRS + pair, PAIRS - 1 - pair)


def distance(first, second):
    gap = abs(first - second) % GROUPS
    return min(gap, GROUPS - gap)


def relative(path):
    path = Path(path).absolute()
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


# -----------------------------------------------------------------------------
# Generator
# -----------------------------------------------------------------------------

def slot_allows(slot, variable):
    # A slot is the free section of write pair (slot mod 6) in group slot div 6,
    # and its other section holds the decision edge of variable group slot.
    return (distance(slot // PAIRS, variable // PAIRS) >= MIN_DISTANCE
            and variable % BANKS != slot % BANKS)


def place_other_edges(rng):
    placement = list(range(VARIABLES))
    rng.shuffle(placement)

    while True:
        broken = [slot for slot in range(VARIABLES) if not slot_allows(slot, placement[slot])]
        if not broken:
            return placement
        for slot in broken:
            if slot_allows(slot, placement[slot]):
                continue
            candidates = list(range(VARIABLES))
            rng.shuffle(candidates)
            for other in candidates:
                if slot_allows(slot, placement[other]) and slot_allows(other, placement[slot]):
                    placement[slot], placement[other] = placement[other], placement[slot]
                    break


def generate(seed=SEED):
    rng = random.Random(seed)

    # decision edge side within each write pair
    decision_first = [rng.randrange(2) for _ in range(VARIABLES)]

    # other edges, one free slot per variable group
    placement   = place_other_edges(rng)
    other_group = [0] * VARIABLES
    for slot, variable in enumerate(placement):
        other_group[variable] = slot // PAIRS

    # rotations, distinct differences between two groups
    decision_rotation = [rng.randrange(LANES) for _ in range(VARIABLES)]
    other_rotation    = [0] * VARIABLES
    joined = {}
    for variable in range(VARIABLES):
        key = tuple(sorted((variable // PAIRS, other_group[variable])))
        joined.setdefault(key, []).append(variable)
    for key in sorted(joined):
        members     = joined[key]
        rounds      = -(-len(members) // LANES)
        differences = [value for _ in range(rounds) for value in rng.sample(range(LANES), LANES)]
        for variable, difference in zip(members, differences):
            if variable // PAIRS == key[0]:
                other_rotation[variable] = (decision_rotation[variable] - difference) % LANES
            else:
                other_rotation[variable] = (decision_rotation[variable] + difference) % LANES

    # entries in schedule order
    table = []
    for group in range(GROUPS):
        row = [None] * SECTIONS
        for pair in range(PAIRS):
            slot     = group * PAIRS + pair
            upper, lower = pair_sections(pair)
            decision_section, other_section = (upper, lower) if decision_first[slot] else (lower, upper)

            variable = slot
            row[decision_section] = make_entry(group, decision_section, variable,
                                               decision_rotation[variable], True,
                                               other_group[variable])
            variable = placement[slot]
            row[other_section] = make_entry(group, other_section, variable,
                                            other_rotation[variable], False,
                                            variable // PAIRS)
        table.extend(row)
    return table


def make_entry(group, section, variable, rotation, decision, partner_group):
    return Entry(group     = group,
                 section   = section,
                 variable  = variable,
                 rotation  = rotation,
                 half      = 0 if decision else 1,
                 zero      = int(partner_group > group),
                 decision  = int(decision),
                 bank      = variable % BANKS,
                 word      = variable // BANKS)


def partner_groups(table):
    groups = {}
    for entry in table:
        groups.setdefault(entry.variable, []).append(entry.group)
    return groups


def refresh_zero_flags(table):
    groups = partner_groups(table)
    fixed  = []
    for entry in table:
        partner = [g for g in groups[entry.variable] if g != entry.group] or [entry.group]
        fixed.append(entry._replace(zero=int(partner[0] > entry.group)))
    return fixed


def make_bad_table(table):
    # Swap two free edges so that one variable group lands within four groups
    # of its decision edge and its new pair holds two variable groups of one bank.
    table = list(table)
    free  = [index for index, entry in enumerate(table) if not entry.decision]
    for first in free:
        for second in free:
            moved  = table[first]
            target = table[second]
            mate   = table[target.group * SECTIONS + (SECTIONS - 1 - target.section)]
            if (0 < distance(moved.variable // PAIRS, target.group) < MIN_DISTANCE
                    and moved.variable % BANKS == mate.bank):
                table[second] = target._replace(variable=moved.variable, bank=moved.bank, word=moved.word)
                table[first]  = moved._replace(variable=target.variable, bank=target.bank, word=target.word)
                return refresh_zero_flags(table)
    raise TableError("no swap breaks rules 1 and 3")


# -----------------------------------------------------------------------------
# Writers and readers
# -----------------------------------------------------------------------------

def rom_value(entry):
    return (entry.variable
            | entry.rotation << 9
            | entry.half     << 12
            | entry.zero     << 13
            | entry.decision << 14
            | entry.bank     << 15
            | entry.word     << 17)


def write_rom(path, table):
    lines = [
        "// " + "=" * 77,
        "// section_rom.sv : section table of the decoding schedule",
        "// " + "=" * 77,
        "// Generated by model/sections.py, do not edit.",
        "",
        "module section_rom (",
        "    input  logic [9:0]  index,",
        "    output logic [23:0] entry",
        ");",
        "",
        "    always_comb begin",
        "        case (index)",
    ]
    for entry in table:
        index = entry.group * SECTIONS + entry.section
        lines.append(f"            10'd{index:<3d} : entry = 24'h{rom_value(entry):06x};")
    lines += [
        "            default : entry = 24'h000000;",
        "        endcase",
        "    end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def write_table(path, table, note=None):
    lines = [
        "# " + "=" * 77,
        f"# {Path(path).name} : section table of the decoding schedule",
        "# " + "=" * 77,
        "# Generated by model/sections.py, do not edit.",
    ]
    if note:
        lines.append(f"# {note}")
    lines.append("#")
    lines.append("#  g   s    v  r  h  z  decision  bank  word")
    for entry in table:
        lines.append(f"  {entry.group:2d}  {entry.section:2d}  {entry.variable:3d}  {entry.rotation}"
                     f"  {entry.half}  {entry.zero}  {entry.decision:8d}  {entry.bank:4d}  {entry.word:4d}")
    Path(path).write_text("\n".join(lines) + "\n")


def read_table(path):
    table = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if len(fields) != len(FIELDS) or not all(re.fullmatch(r"\d+", field) for field in fields):
            raise TableError(f"{path}:{number}: unparsed line '{text}'")
        table.append(Entry(*(int(field) for field in fields)))
    return table


def read_rom(path):
    entries = {}
    default = None
    inside  = False
    entry_pattern   = re.compile(r"10'd(\d+)\s*:\s*entry\s*=\s*24'h([0-9a-fA-F]{1,6})\s*;")
    default_pattern = re.compile(r"default\s*:\s*entry\s*=\s*24'h([0-9a-fA-F]{1,6})\s*;")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if text.startswith("case"):
            inside = True
            continue
        if text.startswith("endcase"):
            inside = False
            continue
        if not inside:
            continue
        match = entry_pattern.fullmatch(text)
        if match:
            index = int(match.group(1))
            if index in entries:
                raise TableError(f"{path}:{number}: index {index} given twice")
            entries[index] = int(match.group(2), 16)
            continue
        match = default_pattern.fullmatch(text)
        if match:
            default = int(match.group(1), 16)
            continue
        raise TableError(f"{path}:{number}: unparsed line '{text}'")
    if default is None:
        raise TableError(f"{path}: no default entry")
    return entries, default


# -----------------------------------------------------------------------------
# Package constants
# -----------------------------------------------------------------------------

def literal_value(text):
    text  = text.replace("_", "").strip()
    match = re.fullmatch(r"(\d+)?'[sS]?([dDhHbBoO])([0-9a-fA-F]+)", text)
    if match:
        radix = {"d": 10, "h": 16, "b": 2, "o": 8}[match.group(2).lower()]
        return int(match.group(3), radix)
    if re.fullmatch(r"\d+", text):
        return int(text)
    raise TableError(f"unparsable literal '{text}'")


def evaluate(expression, known):
    literals = {}

    def replace(match):
        key = f"_literal{len(literals)}"
        literals[key] = literal_value(match.group(0))
        return key

    text = re.sub(r"(\d+)?'[sS]?[dDhHbBoO][0-9a-fA-F_]+|\b\d[\d_]*\b", replace, expression)
    try:
        tree = ast.parse(text.strip(), mode="eval")
    except SyntaxError as error:
        raise TableError(f"unparsable expression '{expression.strip()}'") from error

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Name):
            if node.id in literals:
                return literals[node.id]
            if node.id in known:
                return known[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in (ast.Add, ast.Sub, ast.Mult):
            left, right = walk(node.left), walk(node.right)
            return {ast.Add: left + right, ast.Sub: left - right, ast.Mult: left * right}[type(node.op)]
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        raise TableError(f"unparsable expression '{expression.strip()}'")

    return walk(tree)


def read_localparams(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    values = {}
    for statement in re.findall(r"\blocalparam\b(.*?);", text, flags=re.S):
        for declaration in statement.split(","):
            match = re.fullmatch(r"\s*(?:[\w\s\[\]:]*?\s)?(\w+)\s*=\s*(.+?)\s*", declaration, flags=re.S)
            if not match:
                raise TableError(f"{path}: unparsable localparam '{declaration.strip()}'")
            name, expression = match.groups()
            if name in values:
                raise TableError(f"{path}: localparam {name} given twice")
            values[name] = evaluate(expression, values)
    return values


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def check_fields(table):
    faults = []
    if len(table) != GROUPS * SECTIONS:
        faults.append(f"{len(table)} entries, expected {GROUPS * SECTIONS}")
    seen = {(entry.group, entry.section) for entry in table}
    if seen != {(g, s) for g in range(GROUPS) for s in range(SECTIONS)}:
        faults.append("sections missing or given twice")
    groups = partner_groups(table)
    if sorted(groups) != list(range(VARIABLES)) or any(len(g) != 2 for g in groups.values()):
        faults.append("a variable group does not appear exactly twice")
    for entry in table:
        if not (0 <= entry.rotation < LANES and entry.half in (0, 1) and entry.zero in (0, 1)
                and entry.decision in (0, 1)):
            faults.append(f"entry ({entry.group}, {entry.section}) out of range")
        elif entry.bank != entry.variable % BANKS or entry.word != entry.variable // BANKS:
            faults.append(f"entry ({entry.group}, {entry.section}) has a wrong bank or word")
        elif entry.half != 1 - entry.decision:
            faults.append(f"entry ({entry.group}, {entry.section}) has a wrong half")
        elif len(groups.get(entry.variable, [])) == 2:
            partner = [g for g in groups[entry.variable] if g != entry.group] or [entry.group]
            if entry.zero != int(partner[0] > entry.group):
                faults.append(f"entry ({entry.group}, {entry.section}) has a wrong zero flag")
    return faults


def minimum_distance(table):
    return min(distance(*pair) for pair in partner_groups(table).values() if len(pair) == 2)


def check_rule_distance(table):
    faults = [f"variable group {variable} in groups {pair[0]} and {pair[1]}"
              for variable, pair in sorted(partner_groups(table).items())
              if len(pair) == 2 and distance(*pair) < MIN_DISTANCE]
    return faults


def check_rule_decision(table):
    faults = []
    lookup = {(entry.group, entry.section): entry for entry in table}
    edges  = {}
    for entry in table:
        if entry.decision:
            edges.setdefault(entry.variable, []).append(entry)
    for variable in range(VARIABLES):
        found = edges.get(variable, [])
        if len(found) != 1:
            faults.append(f"variable group {variable} has {len(found)} decision edges")
            continue
        entry = found[0]
        pair  = variable % PAIRS
        if entry.group != variable // PAIRS or entry.section not in pair_sections(pair):
            faults.append(f"variable group {variable} decided in ({entry.group}, {entry.section})")
            continue
        mate_section = sum(pair_sections(pair)) - entry.section
        mate = lookup.get((entry.group, mate_section))
        if mate is None or mate.decision:
            faults.append(f"write pair {pair} of group {entry.group} has two decision edges")
    return faults


def check_rule_banks(table):
    faults = []
    lookup = {(entry.group, entry.section): entry for entry in table}
    for group in range(GROUPS):
        for pair in range(PAIRS):
            upper, lower = (lookup.get((group, s)) for s in pair_sections(pair))
            if upper and lower and upper.variable % BANKS == lower.variable % BANKS:
                faults.append(f"write pair {pair} of group {group} in bank {upper.variable % BANKS}")
    return faults


def count_four_cycles(table):
    edges = {}
    for entry in table:
        edges.setdefault(entry.variable, []).append(entry)
    shared = {}
    for pair in edges.values():
        if len(pair) != 2:
            continue
        first, second = sorted(pair, key=lambda entry: entry.group)
        key = (first.group, second.group)
        shared.setdefault(key, []).append((first.rotation - second.rotation) % LANES)
    cycles = 0
    for differences in shared.values():
        for value in set(differences):
            repeats = differences.count(value)
            cycles += LANES * repeats * (repeats - 1) // 2
    return cycles


def check_rom(table, path):
    entries, default = read_rom(path)
    faults = []
    if default != 0:
        faults.append("default entry is not 0")
    expected = {entry.group * SECTIONS + entry.section: rom_value(entry) for entry in table}
    if set(entries) != set(expected):
        faults.append(f"{len(entries)} indices, expected {len(expected)}")
    faults += [f"index {index} holds {entries[index]:06x}, expected {value:06x}"
               for index, value in sorted(expected.items())
               if index in entries and entries[index] != value]
    return faults


def check_hazard(table, path):
    if not Path(path).is_file():
        raise TableError(f"{relative(path)} not found")
    values = read_localparams(path)
    missing = [name for name in ("FEED_CYCLES", "TILE_CYCLES", "WRITE_CYCLES") if name not in values]
    if missing:
        raise TableError(f"{relative(path)}: no localparam {', '.join(missing)}")
    feed  = values["FEED_CYCLES"]
    tile  = values["TILE_CYCLES"]
    write = values["WRITE_CYCLES"]

    # From a group's first schedule cycle to its last write.
    span  = (SECTIONS - 1) + feed + (tile - (SECTIONS - 1)) + write
    limit = SECTIONS * minimum_distance(table)
    detail = f"span {span} cycles (feed {feed}, tile {tile}, write {write}) against {limit}"
    return ([] if span < limit else [detail + ", no margin"]), detail


def run_check(table_path=None, rom_path=ROM_PATH, copy_path=TABLE_PATH, package_path=PACKAGE_PATH):
    generated = generate()
    results   = []

    def record(name, action):
        try:
            outcome = action()
        except (OSError, TableError) as error:
            results.append((name, False, [str(error)], ""))
            return
        faults, detail = outcome if isinstance(outcome, tuple) else (outcome, "")
        results.append((name, not faults, faults, detail))

    table = generated
    if table_path is not None:
        try:
            table = read_table(table_path)
        except (OSError, TableError) as error:
            results.append(("table", False, [str(error)], ""))
            table = None

    if table is not None:
        record("fields", lambda: check_fields(table))
        record("rule 1", lambda: (check_rule_distance(table),
                                  f"minimum partner distance {minimum_distance(table)}"))
        record("rule 2", lambda: check_rule_decision(table))
        record("rule 3", lambda: check_rule_banks(table))
        record("hazard", lambda: check_hazard(table, package_path))
    record("rom", lambda: (check_rom(generated, rom_path), f"{relative(rom_path)} against seed {SEED}"))
    if table_path is None:
        record("text copy", lambda: ([] if read_table(copy_path) == generated
                                     else [f"{relative(copy_path)} differs from the generator"],
                                     f"{relative(copy_path)}"))

    source = relative(table_path) if table_path else f"generator, seed {SEED}"
    print(f"section table check, table from {source}")
    for name, passed, faults, detail in results:
        print(f"  {'PASS' if passed else 'FAIL'}  {name:<10s}  {detail}".rstrip())
        for fault in faults[:8]:
            print(f"        {fault}")
        if len(faults) > 8:
            print(f"        and {len(faults) - 8} more")
    if table is not None:
        print(f"  INFO  {'rule 4':<10s}  {count_four_cycles(table)} four-cycles left")

    passed = all(result[1] for result in results)
    print("section table check " + ("passed" if passed else "FAILED"))
    return passed


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def write_all():
    table = generate()
    write_rom(ROM_PATH, table)
    write_table(TABLE_PATH, table)
    write_table(BAD_PATH, make_bad_table(table),
                note="Breaks rules 1 and 3 on purpose, the check must fail on it.")
    print(f"wrote {relative(ROM_PATH)}, {relative(TABLE_PATH)}, {relative(BAD_PATH)}")
    print(f"minimum partner distance {minimum_distance(table)}, "
          f"{count_four_cycles(table)} four-cycles left")
    return table


def main():
    parser = argparse.ArgumentParser(description="Section table generator and check.")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("generate", help="write the ROM and the table copies")
    check = commands.add_parser("check", help="check the table, the ROM and the hazard margin")
    check.add_argument("--table",   type=Path, help="check this table file in place of the generator's")
    check.add_argument("--rom",     type=Path, default=ROM_PATH)
    check.add_argument("--package", type=Path, default=PACKAGE_PATH)
    arguments = parser.parse_args()

    if arguments.command == "generate":
        write_all()
        return 0
    return 0 if run_check(arguments.table, arguments.rom, TABLE_PATH, arguments.package) else 1


if __name__ == "__main__":
    sys.exit(main())
