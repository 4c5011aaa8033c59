# =============================================================================
# run.py : scan shift trace and simulation of one level
# =============================================================================

import argparse
import json
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import chains
import netlist

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from reset_xsim.run import FLAVOUR, KIT_MODELS, LEVELS, kit_model  # noqa: E402

SHIFT_PERIOD_NS = 10
CLOCK_TO_Q_NS   = 0.05
EXTRA_CYCLES    = 64
SCAN_FLOP       = re.compile(r"\b(SDF[HL]x\w+)_ASAP7_75t_R\b")


class Failure(Exception):
    pass


def rename(cell):
    return FLAVOUR.sub(r"\1R", cell)


# -----------------------------------------------------------------------------
# Netlist copies
# -----------------------------------------------------------------------------

def copy_netlists(paths, work, fault):
    copies = []
    changed = 0
    for number, path in enumerate(paths):
        if not Path(path).is_file():
            raise Failure(f"no netlist {path}")
        copy = work / f"netlist_{number}.v"
        shutil.copy(path, copy)
        if fault:
            before = copy.read_text()
            edited = subprocess.run(["sed", "-i", "-f", str(Path(fault).resolve()), str(copy)],
                                    capture_output=True, text=True)
            if edited.returncode != 0:
                raise Failure(f"{fault} does not apply: {edited.stderr.strip()}")
            changed += copy.read_text() != before
        copies.append(copy)
    if fault and not changed:
        raise Failure(f"{fault} changes no netlist")
    return copies


# -----------------------------------------------------------------------------
# Structural trace
# -----------------------------------------------------------------------------

def memory_models(level):
    design = json.loads((ROOT / LEVELS[level]["design"]).read_text())
    return [ROOT / f"rtl/macros/{name}.sv" for name in design["macros"]
            if (ROOT / f"rtl/macros/{name}.sv").is_file()]


def kit_files():
    try:
        return [kit_model(name) for name in KIT_MODELS]
    except SystemExit:
        raise Failure("cell models are missing") from None


def trace(level, copies):
    modules = {}
    for copy in copies:
        try:
            modules.update(netlist.read_netlist(copy))
        except netlist.NetlistError as error:
            raise Failure(str(error)) from None
    if level not in modules:
        raise Failure(f"no module {level} in {', '.join(str(copy) for copy in copies)}")

    pins = {}
    for path in kit_files() + memory_models(level):
        pins.update(netlist.model_pins(path))
    for name, module in modules.items():
        pins[name] = netlist.module_pins(module)
    library = chains.Library(pins, rename)

    # Blocks first, so the level can walk through their chains
    blocks = {}
    for name, module in modules.items():
        if name != level:
            blocks[name] = chains.trace_level(module, library)
    result = chains.trace_level(modules[level], library, blocks)
    errors = [f"{name}: {error}" for name, block in blocks.items() for error in block.errors]
    for name, block in blocks.items():
        errors += [f"{name} chain {chain.index}: {error}" for chain in block.chains.values() for error in chain.errors]
    return modules[level], result, errors + result.errors, library.physical


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def scan_cells(cells, physical):
    text = ["`timescale 1ns/1ps", ""]

    # Fill, tap and decap cells the kit has no model for
    for cell in sorted(physical):
        text += [f"module {cell};", "endmodule", ""]

    # Kit scan flip-flops behind a clock-to-Q delay
    for cell in sorted(cells):
        text += [
            f"module scan_shift_{cell} (QN, D, SE, SI, CLK);",
            "    output QN;",
            "    input  D, SE, SI, CLK;",
            "    wire   settled;",
            f"    {cell}_ASAP7_75t_R kit (.QN(settled), .D(D), .SE(SE), .SI(SI), .CLK(CLK));",
            f"    assign #{CLOCK_TO_Q_NS} QN = settled;",
            "endmodule",
            "",
        ]
    return "\n".join(text)


def testbench(module, level, cycles):
    design = json.loads((ROOT / LEVELS[level]["design"]).read_text())
    clocks = [clock["port"] for clock in design["clocks"] if clock["port"] in module.ports]
    held = {chains.SCAN_ENABLE: "1'b1"}
    for reset in [design["reset"]] + design.get("more_resets", []):
        held[reset["port"]] = "1'b1" if reset["active"] == "low" else "1'b0"
    width = len(module.port_bits(chains.SCAN_IN))
    half = SHIFT_PERIOD_NS // 2

    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in clocks or port in (chains.SCAN_IN, chains.SCAN_OUT):
            value = port
        elif port in held:
            value = held[port]
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"        .{port}({value})")

    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"    localparam integer CYCLES = {cycles};",
        "",
        *[f"    reg {clock} = 1'b0;" for clock in clocks],
        f"    reg  [{width - 1}:0] scan_in = '0;",
        f"    wire [{width - 1}:0] scan_out;",
        f"    reg  [{width - 1}:0] stimulus [0:CYCLES-1];",
        "    integer cycle, record;",
        "",
        f"    {module.name} dut (",
        ",\n".join(connections),
        "    );",
        "",
        *[f"    always #{half} {clock} = ~{clock};" for clock in clocks],
        "",
        "    // Inputs change on the falling edge and outputs are read just before the rising edge",
        "    initial begin",
        "        $readmemb(\"stimulus.txt\", stimulus);",
        "        record = $fopen(\"scan_out.txt\", \"w\");",
        "        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "            scan_in = stimulus[cycle];",
        f"            #{half - 1} $fdisplay(record, \"%b\", scan_out);",
        f"            #{half + 1};",
        "        end",
        "        $fclose(record);",
        "        $display(\"DONE scan_shift %0d cycles\", CYCLES);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines), clocks


def simulate(level, module, copies, physical, work, cycles, seed, timeout):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Failure(f"no simulator ({tool} is not on the path)")

    # The kit models have no delay, so a flip-flop whose clock passes more
    # buffers than its neighbour's would take the neighbour's new value. The
    # scan flip-flops get a clock-to-Q delay through a wrapper to avoid this.
    mapped, used = [], set()
    for copy in copies:
        text = FLAVOUR.sub(r"\1R", copy.read_text())
        used |= set(SCAN_FLOP.findall(text))
        text = SCAN_FLOP.sub(r"scan_shift_\1", text)
        path = copy.with_name(copy.stem + "_sim.v")
        path.write_text(text)
        mapped.append(path)
    (work / "scan_cells.v").write_text(scan_cells(used, physical))

    bench, clocks = testbench(module, level, cycles)
    (work / "scan_shift_tb.sv").write_text(bench)

    width = len(module.port_bits(chains.SCAN_IN))
    generator = random.Random(seed)
    stimulus = ["".join(generator.choice("01") for _ in range(width)) for _ in range(cycles)]
    (work / "stimulus.txt").write_text("\n".join(stimulus) + "\n")
    (work / "scan_out.txt").unlink(missing_ok=True)

    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()[0]
    files = [work / "scan_shift_tb.sv", work / "scan_cells.v"] + mapped + memory_models(level) + kit_files()
    started = time.time()
    try:
        compiled = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(work / "sim.vvp")]
                                  + [str(path) for path in files],
                                  capture_output=True, text=True, timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        raise Failure(f"iverilog did not finish in {timeout} s") from None
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        raise Failure(f"the simulation does not compile, see {work / 'compile.log'}")

    # Before version 13, Icarus leaves the kit's delayed clock and data undriven
    if "will not be driven" in compiled.stdout + compiled.stderr:
        raise Failure(f"{version} cannot run the kit's flip-flop models, see {work / 'compile.log'}")
    compile_seconds = time.time() - started

    started = time.time()
    try:
        ran = subprocess.run(["vvp", "-n", str(work / "sim.vvp")], capture_output=True, text=True,
                             timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        raise Failure(f"the simulation did not finish in {timeout} s") from None
    (work / "sim.log").write_text(ran.stdout + ran.stderr)
    if ran.returncode != 0 or f"DONE scan_shift {cycles} cycles" not in ran.stdout:
        raise Failure(f"the simulation did not finish, exit {ran.returncode}, see {work / 'sim.log'}")
    print(f"simulation: {version}, clocks {', '.join(clocks)}, {cycles} cycles, "
          f"compile {compile_seconds:.0f} s, run {time.time() - started:.0f} s")

    recorded = (work / "scan_out.txt").read_text().split()
    if len(recorded) != cycles or any(len(line) != width for line in recorded):
        raise Failure(f"{work / 'scan_out.txt'} does not hold {cycles} lines of {width} bits")

    # Bit i of a vector is the last character but i
    inputs = [[line[width - 1 - index] for line in stimulus] for index in range(width)]
    outputs = [[line[width - 1 - index].lower() for line in recorded] for index in range(width)]
    return inputs, outputs


def compare(sent, seen, delay, inverted):
    """First cycle at which seen is not sent delayed and maybe inverted, or None"""
    for cycle in range(delay, len(seen)):
        expected = sent[cycle - delay]
        if inverted:
            expected = "1" if expected == "0" else "0"
        if seen[cycle] != expected:
            return cycle
    return None


def behaviour(sent, seen):
    for delay in range(0, len(seen) - EXTRA_CYCLES + 1):
        for inverted in (False, True):
            if compare(sent, seen, delay, inverted) is None:
                return f"the output follows scan_in after {delay} cycles{', inverted' if inverted else ''}"
    return "the output does not follow scan_in at any delay"


# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then its blocks'")
    parser.add_argument("--fault", help="sed script applied to copies of the netlists")
    parser.add_argument("--name", default="final")
    parser.add_argument("--work", default="build/scripts/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each of compile and run")
    args = parser.parse_args()

    work = (ROOT / args.work / f"{args.level}_{args.name}").resolve()
    work.mkdir(parents=True, exist_ok=True)
    label = f"scan_shift {args.level}"

    try:
        started = time.time()
        copies = copy_netlists(args.netlist, work, args.fault)
        module, level, errors, physical = trace(args.level, copies)
        print(f"trace: {len(level.chains)} chains, {level.flop_count} scan flip-flops, {time.time() - started:.0f} s")
        if not level.chains or not level.flop_count:
            raise Failure("the trace finds no chains" if not level.chains else "the trace finds no scan flip-flops")
        lengths = [len(chain.flops) for chain in level.chains.values() if not chain.errors]
        cycles = max(lengths + [level.flop_count // len(level.chains)]) + EXTRA_CYCLES
        inputs, outputs = simulate(args.level, module, copies, physical, work, cycles, args.seed, args.timeout)
    except Failure as failure:
        print(f"FAIL {label}: {failure}")
        sys.exit(1)

    failed = 0
    print(f"{'chain':<6} {'clock':<6} {'length':>6} {'inversions':>10}  result")
    for index in sorted(level.chains):
        chain = level.chains[index]
        length = len(chain.flops)
        problems = list(chain.errors)
        if not problems:
            seen = outputs[index]
            unknown = [cycle for cycle in range(length, cycles) if seen[cycle] not in "01"]
            wrong = compare(inputs[index], seen, length, chain.inversions % 2 == 1)
            if unknown:
                problems.append(f"scan_out is {seen[unknown[0]]} at cycle {unknown[0]}")
            elif wrong is not None:
                problems.append(f"scan_out differs at cycle {wrong}")
        if problems:
            problems.append(behaviour(inputs[index], outputs[index]))
        through = f"  ({', '.join(chain.blocks)})" if chain.blocks else ""
        result = f"FAIL {'; '.join(problems)}" if problems else "PASS"
        print(f"{index:<6} {chain.clock():<6} {length:>6} {chain.inversions:>10}  {result}{through}")
        failed += bool(problems)

    for error in errors:
        print(f"fault: {error}")
    if failed or errors:
        print(f"FAIL {label}: {failed} of {len(level.chains)} chains fail, "
              f"{len(errors)} other fault{'' if len(errors) == 1 else 's'}")
        sys.exit(1)
    print(f"PASS {label}: {len(level.chains)} chains, {level.flop_count} flip-flops")


if __name__ == "__main__":
    main()
