# =============================================================================
# power_table.py : sign-off power table and report figures
# =============================================================================

import json
from pathlib import Path

HEADER      = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS_LIMIT = 1e-6


def plain(name):
    return name.replace("\\", "")


# Failed checks are printed at once under the script's name and kept for
# its closing count
class Checks:
    def __init__(self, script):
        self.script = script
        self.faults = []

    def fail(self, text):
        self.faults.append(text)
        print(f"FAIL {self.script} {text}")

    # Each instance maps to its cell and its internal, switching, leakage
    # and total power in W
    def read_table(self, path):
        rows = {}
        if not Path(path).is_file():
            self.fail(f"no power table '{path}'")
            return rows
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != HEADER:
                self.fail(f"{path}: header {header}, expected {HEADER}")
                return rows
            for number, line in enumerate(table, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    if len(fields) != len(HEADER):
                        raise ValueError
                    figures = [float(field) for field in fields[2:]]
                except ValueError:
                    self.fail(f"{path} line {number}: unparsed '{line.strip()}'")
                    continue
                if fields[0] in rows:
                    self.fail(f"{path} line {number}: {fields[0]} listed twice")
                    continue
                if abs(sum(figures[:3]) - figures[3]) > KINDS_LIMIT * max(abs(figures[3]), 1e-12):
                    self.fail(f"{path} line {number}: kinds of {fields[0]} do not add to its total")
                rows[fields[0]] = (fields[1], figures)
        if not rows:
            self.fail(f"{path}: no rows")
        return rows

    # The instances come from a database or a layout, named by source
    def match_cells(self, name, rows, cells, source):
        ghosts = sorted(set(rows) - set(cells))
        if ghosts:
            self.fail(f"{name}: table rows naming no instance of the {source}: {len(ghosts)}, "
                      f"first {', '.join(ghosts[:3])}")
        absent = sorted(set(cells) - set(rows))
        if absent:
            self.fail(f"{name}: instances without a table row: {len(absent)}, first {', '.join(absent[:3])}")
        other = sorted(cell for cell in set(rows) & set(cells) if rows[cell][0] != cells[cell])
        if other:
            self.fail(f"{name}: table rows giving another cell than the {source}: {len(other)}, first {other[0]}")

    def figure(self, path, name):
        try:
            return float(json.loads(Path(path).read_text())["figures"][name])
        except (OSError, TypeError, ValueError, KeyError):
            self.fail(f"no figure {name} in '{path}'")
            return None
