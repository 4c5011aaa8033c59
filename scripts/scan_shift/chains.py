# =============================================================================
# chains.py : structural trace of scan chains and their clocks
# =============================================================================

import re
from dataclasses import dataclass, field

BUFFER   = re.compile(r"(BUFx|HB\d)")
INVERTER = re.compile(r"(INVx|CKINVDCx)")
SCAN     = re.compile(r"SDF([HL])x")
GATE     = re.compile(r"ICGx")

CELL_PINS = {
    "buffer":   {"A", "Y"},
    "inverter": {"A", "Y"},
    "scan":     {"CLK", "D", "SE", "SI", "QN"},
    "gate":     {"CLK", "ENA", "SE", "GCLK"},
}

SCAN_IN, SCAN_OUT, SCAN_ENABLE = "scan_in", "scan_out", "scan_en"


# -----------------------------------------------------------------------------
# Cell library
# -----------------------------------------------------------------------------

class Library:
    def __init__(self, pins, rename):
        self.pins = pins
        self.rename = rename
        self.kinds = {}
        self.physical = set()

    def cell_pins(self, cell):
        return self.pins.get(self.rename(cell))

    def kind(self, cell):
        if cell not in self.kinds:
            name = self.rename(cell)
            kind = "other"
            for candidate, pattern in (("scan", SCAN), ("gate", GATE), ("buffer", BUFFER), ("inverter", INVERTER)):
                if pattern.match(name):
                    kind = candidate
                    break
            if kind != "other" and set(self.pins.get(name, {})) != CELL_PINS[kind]:
                kind = "other"
            self.kinds[cell] = kind
        return self.kinds[cell]

    def falling(self, cell):
        match = SCAN.match(self.rename(cell))
        return bool(match) and match.group(1) == "L"


# -----------------------------------------------------------------------------
# Connectivity of one module
# -----------------------------------------------------------------------------

@dataclass
class Trace:
    end: tuple
    inversions: int = 0
    gates: tuple = ()


class Connectivity:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.drivers = {}
        self.nets = {}
        self.cells = {}
        self.problems = []
        self.cache = {}

        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.port_bits(port):
                    self.drivers.setdefault(bit, []).append(("port", bit))

        for target, value in module.assigns:
            for bit, source in zip(target, value):
                self.drivers.setdefault(bit, []).append(("assign", source))

        for instance in module.instances:
            self.cells[instance.name] = instance
            pins = library.cell_pins(instance.cell)
            if pins is None and not any(instance.pins.values()):
                library.physical.add(library.rename(instance.cell))
                continue
            if pins is None:
                self.problems.append(f"no model for cell {instance.cell} ({instance.name})")
                continue
            nets = {}
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                if pin not in pins:
                    self.problems.append(f"{instance.name} connects pin {pin}, which {instance.cell} does not have")
                    continue
                direction, span = pins[pin]
                if span is None:
                    names = [pin]
                else:
                    step = -1 if span[0] >= span[1] else 1
                    names = [f"{pin}[{index}]" for index in range(span[0], span[1] + step, step)]
                if len(names) != len(bits):
                    self.problems.append(f"{instance.name} pin {pin} has {len(names)} bits and {len(bits)} nets")
                    continue
                for name, bit in zip(names, bits):
                    nets[name] = bit
                    if direction != "input":
                        self.drivers.setdefault(bit, []).append(("pin", instance.name, name))
            self.nets[instance.name] = nets

    def describe(self, end):
        if end[0] == "pin":
            return f"{end[1]}/{end[2]} ({self.cells[end[1]].cell})"
        if end[0] == "port":
            return f"port {end[1]}"
        if end[0] == "constant":
            return "an unconnected pin" if end[1] == "'z" else f"constant {end[1][1:]}"
        return end[1]

    def trace(self, net, through_gates=False):
        """Follow a net back through buffers and inverters (and clock gates) to its source"""
        key = (net, through_gates)
        if key in self.cache:
            return self.cache[key]
        inversions, gates, seen = 0, [], set()
        while True:
            if net in seen:
                end = ("error", f"loop of buffers at {net}")
                break
            seen.add(net)
            if net.startswith("'"):
                end = ("constant", net)
                break
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                end = ("error", f"net {net} has {len(drivers)} drivers")
                break
            driver = drivers[0]
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "port":
                end = driver
                break
            instance, pin = self.cells[driver[1]], driver[2]
            kind = self.library.kind(instance.cell)
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = self.nets[instance.name].get("A", "'z")
                continue
            if kind == "gate" and through_gates and pin == "GCLK":
                gates.append(instance.name)
                net = self.nets[instance.name].get("CLK", "'z")
                continue
            end = driver
            break
        result = Trace(end, inversions, tuple(gates))
        self.cache[key] = result
        return result


# -----------------------------------------------------------------------------
# Chains of one level
# -----------------------------------------------------------------------------

@dataclass
class Flop:
    name: str
    clock: tuple
    enables: list


@dataclass
class Chain:
    index: int
    flops: list = field(default_factory=list)
    inversions: int = 0
    end: str = ""
    blocks: list = field(default_factory=list)
    errors: list = field(default_factory=list)

    def clock(self):
        clocks = {flop.clock[:3] for flop in self.flops}
        if len(clocks) != 1:
            return "?"
        clock = clocks.pop()
        if clock[0] != "port":
            return "?"
        return clock[1] if clock[2] % 2 == 0 else f"~{clock[1]}"


@dataclass
class Level:
    module: str
    chains: dict = field(default_factory=dict)
    flop_count: int = 0
    errors: list = field(default_factory=list)


def enabled(enable):
    return enable[0] == "port" and enable[1] == SCAN_ENABLE and enable[2] % 2 == 0


def bit_index(bit, port):
    match = re.fullmatch(re.escape(port) + r"\[(\d+)\]", bit)
    return int(match.group(1)) if match else None


def resolve(connectivity, end, instance, through_gates):
    """Carry a port-ended trace of a block up through its instance, with the clock gates passed"""
    if end[0] != "port":
        return end, ()
    net = connectivity.nets[instance].get(end[1])
    if net is None:
        return ("error", f"{instance}/{end[1]} is unconnected"), ()
    upper = connectivity.trace(net, through_gates)
    if upper.end[0] == "port":
        return ("port", upper.end[1], end[2] + upper.inversions, end[3] + upper.gates), upper.gates
    return ("error", f"{instance}/{end[1]} is driven by {connectivity.describe(upper.end)}"), ()


def trace_level(module, library, blocks=None):
    """Trace every chain of a module; blocks maps a child module name to its Level"""
    blocks = blocks or {}
    connectivity = Connectivity(module, library)
    level = Level(module.name, errors=list(connectivity.problems))

    # Clock and scan enable of every flop, as (port, bit, parity, gates)
    def source(net, through_gates):
        traced = connectivity.trace(net, through_gates)
        if traced.end[0] == "port":
            return ("port", traced.end[1], traced.inversions, traced.gates)
        return ("error", connectivity.describe(traced.end))

    flops = {}
    for instance in module.instances:
        if library.kind(instance.cell) != "scan":
            continue
        nets = connectivity.nets[instance.name]
        clock = source(nets.get("CLK", "'z"), True)
        if clock[0] == "port" and library.falling(instance.cell):
            clock = ("port", clock[1], clock[2] + 1, clock[3])
        flops[instance.name] = Flop(instance.name, clock, [source(nets.get("SE", "'z"), False)])

    gate_enables = {}

    def gate_enable(gate):
        if gate not in gate_enables:
            gate_enables[gate] = source(connectivity.nets[gate].get("SE", "'z"), False)
        return gate_enables[gate]

    for flop in flops.values():
        for gate in flop.clock[3] if flop.clock[0] == "port" else ():
            flop.enables.append(gate_enable(gate))

    # Child blocks and their chains
    children = {}
    for instance in module.instances:
        if instance.cell in blocks:
            children[instance.name] = blocks[instance.cell]

    # Every scan input (flop SI, child scan_in, own scan_out) back to its source
    sinks = []
    for name in flops:
        sinks.append((("flop", name), connectivity.nets[name].get("SI", "'z")))
    for name, child in children.items():
        for bit, net in connectivity.nets[name].items():
            if bit_index(bit, SCAN_IN) is not None:
                sinks.append((("child", name, bit), net))
    if SCAN_OUT in module.ports:
        for bit in module.port_bits(SCAN_OUT):
            sinks.append((("out", bit), bit))

    feeds = {}
    broken = {}
    for sink, net in sinks:
        traced = connectivity.trace(net)
        end = traced.end
        valid = (end[0] == "port" and bit_index(end[1], SCAN_IN) is not None) \
            or (end[0] == "pin" and end[1] in flops and end[2] == "QN") \
            or (end[0] == "pin" and end[1] in children and bit_index(end[2], SCAN_OUT) is not None)
        if valid:
            feeds.setdefault(end, []).append((sink, traced.inversions))
        else:
            broken[sink] = connectivity.describe(end)

    def sink_name(sink):
        if sink[0] == "flop":
            return f"{sink[1]}/SI"
        if sink[0] == "child":
            return f"{sink[1]}/{sink[2]}"
        return f"port {sink[1]}"

    # Walk each chain from its scan_in bit
    visited = set()
    used_children = set()
    limit = len(flops) + sum(child.flop_count for child in children.values()) + 2
    inputs = module.port_bits(SCAN_IN) if SCAN_IN in module.ports else []
    for bit in inputs:
        index = bit_index(bit, SCAN_IN)
        chain = Chain(index)
        level.chains[index] = chain
        position = ("port", bit)
        for _ in range(limit):
            consumers = feeds.get(position, [])
            where = connectivity.describe(position)
            if not consumers:
                chain.errors.append(f"stops at {where}, which feeds no scan input")
                break
            if len(consumers) > 1:
                names = ", ".join(sink_name(sink) for sink, _ in consumers[:4])
                chain.errors.append(f"{where} feeds {len(consumers)} scan inputs ({names})")
                break
            sink, inversions = consumers[0]
            chain.inversions += inversions
            if sink[0] == "out":
                chain.end = sink[1]
                if bit_index(sink[1], SCAN_OUT) != index:
                    chain.errors.append(f"ends at {sink[1]}")
                break
            if sink[0] == "flop":
                if sink[1] in visited:
                    chain.errors.append(f"meets {sink[1]} a second time")
                    break
                visited.add(sink[1])
                chain.flops.append(flops[sink[1]])
                chain.inversions += 1
                position = ("pin", sink[1], "QN")
                continue

            # A child's chain, with its clocks and enables carried up
            name, child_bit = sink[1], sink[2]
            if (name, child_bit) in used_children:
                chain.errors.append(f"meets {name}/{child_bit} a second time")
                break
            used_children.add((name, child_bit))
            inner = blocks[connectivity.cells[name].cell].chains.get(bit_index(child_bit, SCAN_IN))
            if inner is None or inner.errors:
                chain.errors.append(f"{name}/{child_bit} starts a broken chain of {connectivity.cells[name].cell}")
                break
            chain.blocks.append(f"{name}/{inner.index}")
            chain.inversions += inner.inversions
            for flop in inner.flops:
                clock, gates = resolve(connectivity, flop.clock, name, True)
                enables = [resolve(connectivity, enable, name, False)[0] for enable in flop.enables]
                chain.flops.append(Flop(f"{name}/{flop.name}", clock, enables + [gate_enable(gate) for gate in gates]))
            position = ("pin", name, inner.end)
        else:
            chain.errors.append("does not end")

    # Clock and enable of every flop on the chain
    for chain in level.chains.values():
        unclocked = [flop for flop in chain.flops if flop.clock[0] != "port"]
        if unclocked:
            chain.errors.append(f"{len(unclocked)} flops without a clock port, "
                                f"first {unclocked[0].name} from {unclocked[0].clock[1]}")
        clocks = {}
        for flop in chain.flops:
            if flop.clock[0] == "port":
                clocks.setdefault(flop.clock[1:3], []).append(flop.name)
        if len(clocks) > 1:
            counts = ", ".join(f"{len(names)} on {'~' * (key[1] % 2)}{key[0]}" for key, names in clocks.items())
            chain.errors.append(f"flops on more than one clock ({counts})")
        unenabled = [flop.name for flop in chain.flops if not all(enabled(enable) for enable in flop.enables)]
        if unenabled:
            chain.errors.append(f"{len(unenabled)} flops whose SE or clock gate SE is not on {SCAN_ENABLE}, "
                                f"first {unenabled[0]}")

    # Coverage of own flops and of child chains
    missing = [name for name in flops if name not in visited]
    if missing:
        level.errors.append(f"{len(missing)} scan flip-flops on no chain, e.g. {', '.join(missing[:3])}")
    for name, child in children.items():
        for index in child.chains:
            if (name, f"{SCAN_IN}[{index}]") not in used_children:
                level.errors.append(f"chain {index} of {name} is on no chain")
    for sink, reason in broken.items():
        level.errors.append(f"{sink_name(sink)} is driven by {reason}")

    if not inputs:
        level.errors.append(f"module {module.name} has no {SCAN_IN} port")
    elif not flops and not children:
        level.errors.append(f"module {module.name} has no scan flip-flops")
    level.flop_count = len(flops) + sum(child.flop_count for child in children.values())
    return level
