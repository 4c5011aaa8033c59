# =============================================================================
# gds_check.py : a block's layout inside the top's GDS
# =============================================================================

# Run as: klayout -zz -r gds_check.py -rd top_gds=TOP.gds -rd block_gds=BLOCK.gds
#   -rd allow_empty="NAME ..." -rd record=FILE
# The record, written when the check passes, holds its notes and checksums.

import fnmatch
import hashlib
import os
import sys
from collections import Counter

import pya


def fail(message):
    print(f"FAIL handoff gds: {message}")
    sys.exit(1)


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} can't be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def shapes(layout, cell):
    found = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            found[(info.layer, info.datatype, str(shape))] += 1
    return found


def instances(cell):
    found = Counter()
    for instance in cell.each_inst():
        array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
        found[(instance.cell.name, str(instance.cplx_trans), array)] += 1
    return found


record = globals().get("record", "")
if record and os.path.exists(record):
    os.remove(record)

block_layout, block = read(block_gds)
top_layout, top = read(top_gds)
if block_layout.dbu != top_layout.dbu:
    fail(f"database units differ, {top_layout.dbu} um in the top, {block_layout.dbu} um in {block.name}")

merged = top_layout.cell(block.name)
if merged is None:
    fail(f"{top.name} holds no cell {block.name}")
placed = sum(1 for instance in top.each_inst() if instance.cell.name == block.name)
if placed == 0:
    fail(f"{top.name} places no {block.name}")

# -----------------------------------------------------------------------------
# The block and every cell below it
# -----------------------------------------------------------------------------

problems = []
if shapes(top_layout, merged) != shapes(block_layout, block):
    problems.append(f"{block.name}'s own shapes differ from {block_gds}")
if instances(merged) != instances(block):
    problems.append(f"{block.name}'s instances differ from {block_gds}")

# The flow's merge puts a cell that both levels use in the GDS once, with the
# shapes of both copies, so an equal cell may come out with every shape twice.
doubled = []
below = [block_layout.cell(index) for index in block.called_cells()]
for cell in below:
    other = top_layout.cell(cell.name)
    if other is None:
        problems.append(f"{top.name} has no cell {cell.name}")
        continue
    own = shapes(block_layout, cell)
    found = shapes(top_layout, other)
    if instances(other) != instances(cell):
        problems.append(f"{cell.name}'s instances differ between the two files")
    if found == own:
        continue
    if found == Counter({key: 2 * count for key, count in own.items()}):
        doubled.append(cell.name)
    else:
        problems.append(f"{cell.name}'s shapes differ between the two files")

# -----------------------------------------------------------------------------
# Empty cells
# -----------------------------------------------------------------------------

allowed = allow_empty.split() if "allow_empty" in globals() else []
empty = sorted(top_layout.cell(index).name for index in top.called_cells()
               if top_layout.cell(index).is_empty())
for name in empty:
    if not any(fnmatch.fnmatchcase(name, pattern) for pattern in allowed):
        problems.append(f"{name} is an empty cell in {top.name}")

for problem in problems[:20]:
    print(f"FAIL handoff gds: {problem}")
if problems:
    fail(f"{len(problems)} problems in {top_gds}")

notes = []
if doubled:
    notes.append(f"{len(doubled)} of the {len(below)} cells below {block.name} have every shape twice "
                 f"in {top.name}, as both levels use them")
if empty:
    notes.append(f"{', '.join(empty)} are empty cells in {top.name}")
for note in notes:
    print(f"note: handoff gds: {note}")
summary = (f"{top.name} places {placed} {block.name}, whose cell and the {len(below)} cells below it "
           f"match {os.path.basename(block_gds)}")

if record:
    lines = [summary] + [f"note {note}" for note in notes]
    for path in (top_gds, block_gds):
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 20), b""):
                digest.update(chunk)
        lines.append(f"{digest.hexdigest()}  {os.path.basename(path)}")
    with open(record, "w") as stream:
        stream.write("\n".join(lines) + "\n")
print(f"PASS handoff gds: {summary}")
