#!/usr/bin/env python3
# =============================================================================
# stamp.py : rerun a flow stage when its inputs' content changes
# =============================================================================

"""Usage: stamp.py STAMP [--input FILE]... [--value TEXT]... [--output FILE]... -- COMMAND...

The stamp file holds the hash of the stage's inputs and sits beside its
output. The command runs when the stamp is missing, differs, or an output is
missing, and the stamp is written only after it succeeds. A later stage names
this stamp among its inputs, so a change propagates down the flow.
"""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def digest(inputs, values):
    total = hashlib.sha256()
    for name in inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        total.update(name.encode() + b"\0")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    for value in values:
        total.update(b"value\0" + value.encode() + b"\0")
    return total.hexdigest()


def main():
    arguments = sys.argv[1:]
    if "--" not in arguments:
        sys.exit(__doc__)
    split = arguments.index("--")
    command = arguments[split + 1:]

    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--value", action="append", default=[])
    parser.add_argument("--output", action="append", default=[])
    options = parser.parse_args(arguments[:split])
    if not command:
        sys.exit("stamp: no command")

    stamp = Path(options.stamp)
    wanted = digest(options.input, options.value)
    outputs_present = all(Path(name).is_file() for name in options.output)
    if outputs_present and stamp.is_file() and stamp.read_text().strip() == wanted:
        print(f"{stamp.name}: inputs unchanged, stage kept")
        return 0

    stamp.unlink(missing_ok=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    missing = [name for name in options.output if not Path(name).is_file()]
    if missing:
        sys.exit(f"stamp: the stage left no {' '.join(missing)}")
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
