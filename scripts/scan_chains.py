#!/usr/bin/env python3
# ==============================================================================
#  scan_chains.py
#  Scan chain tracer and cell models for the shift simulation
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

CHAINS = 16
MACRO = "fakeregfile_128x64"

SCAN_FLOP = re.compile(r"^SDF")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")

KIT_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "empty.v",
]

FLOP_DELAY = "0.01"

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[().,;{}\[\]:=\#])
  | (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<bad>.)
""", re.X | re.S)


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
#  Netlist reader
# ------------------------------------------------------------------------------

class Instance:
    __slots__ = ("name", "cell", "pins", "start", "end")

    def __init__(self, name, cell, pins, start, end):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.start = start
        self.end = end

    @property
    def base(self):
        match = CELL_NAME.match(self.cell)
        return match.group(1) if match else self.cell


class Netlist:
    def __init__(self, text):
        self.text = text
        self.module = None
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.loads = {}
        self.ended = False
        try:
            self._parse()
        except IndexError:
            raise NetlistError("the netlist ends inside a statement") from None
        if not self.ended:
            raise NetlistError("no endmodule, the netlist is incomplete")
        self._index()

    def _tokens(self):
        tokens = []
        line = 1
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            value = match.group()
            if kind == "bad":
                raise NetlistError(f"line {line}: unexpected character {value!r}")
            if kind not in ("space", "comment"):
                tokens.append((kind, value, match.start(), line))
            line += value.count("\n")
        return tokens

    def _parse(self):
        tokens = self._tokens()
        position = 0
        count = len(tokens)

        def expect(value):
            nonlocal position
            if position >= count or tokens[position][1] != value:
                found = tokens[position][1] if position < count else "end of file"
                line = tokens[position][3] if position < count else "end"
                raise NetlistError(f"line {line}: expected {value!r}, found {found!r}")
            position += 1

        def net_reference():
            nonlocal position
            kind, value, _, line = tokens[position]
            position += 1
            if kind == "constant":
                return value
            if kind not in ("name", "escaped"):
                raise NetlistError(f"line {line}: expected a net, found {value!r}")
            if position + 2 < count and tokens[position][1] == "[" and tokens[position + 2][1] == "]":
                separator = " " if kind == "escaped" else ""
                value = f"{value}{separator}[{tokens[position + 1][1]}]"
                position += 3
            return value

        def expression():
            nonlocal position
            if tokens[position][1] == ")":
                return []
            if tokens[position][1] != "{":
                return [net_reference()]
            position += 1
            nets = []
            while True:
                nets.append(net_reference())
                if tokens[position][1] == "}":
                    position += 1
                    return nets
                expect(",")

        def skip_statement():
            nonlocal position
            while tokens[position][1] != ";":
                position += 1
            position += 1

        while position < count:
            kind, value, start, line = tokens[position]
            if value == "module":
                if self.module is not None:
                    raise NetlistError(f"line {line}: a second module, but the netlist must be flat")
                self.module = tokens[position + 1][1]
                skip_statement()
            elif value in ("input", "output", "inout"):
                direction = value
                position += 1
                width = None
                if tokens[position][1] == "[":
                    high = int(tokens[position + 1][1])
                    low = int(tokens[position + 3][1])
                    width = (high, low)
                    position += 5
                while True:
                    self.ports[tokens[position][1]] = (direction, width)
                    position += 1
                    if tokens[position][1] == ";":
                        position += 1
                        break
                    expect(",")
            elif value == "wire":
                skip_statement()
            elif value == "endmodule":
                self.ended = True
                position += 1
            elif value == "assign":
                position += 1
                target = net_reference()
                expect("=")
                source = net_reference()
                expect(";")
                self.assigns.append((target, source))
            elif kind in ("name", "escaped"):
                cell = value
                position += 1
                if tokens[position][1] == "#":
                    raise NetlistError(f"line {line}: parameterized instance of {cell}")
                name = tokens[position][1]
                position += 1
                expect("(")
                pins = {}
                while tokens[position][1] != ")":
                    expect(".")
                    pin = tokens[position][1]
                    position += 1
                    expect("(")
                    pins[pin] = expression()
                    expect(")")
                    if tokens[position][1] == ",":
                        position += 1
                expect(")")
                end = tokens[position][2] + 1
                expect(";")
                if name in self.instances:
                    raise NetlistError(f"line {line}: instance {name} defined twice")
                self.instances[name] = Instance(name, cell, pins, start, end)
            else:
                raise NetlistError(f"line {line}: unexpected {value!r}")
        if self.module is None:
            raise NetlistError("no module found")

    def _index(self):
        for instance in self.instances.values():
            for pin, nets in instance.pins.items():
                for net in nets:
                    self.loads.setdefault(net, []).append((instance, pin))

    def port_bit(self, name, index):
        if name not in self.ports:
            raise NetlistError(f"port {name} is missing")
        return f"{name}[{index}]"


# ------------------------------------------------------------------------------
#  Chain tracing
# ------------------------------------------------------------------------------

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverters = 0
        self.buffers = 0
        self.error = None

    @property
    def inverting(self):
        return (len(self.flops) + self.inverters) % 2 == 1


# Scan inputs and scan outputs reached from a net through buffers and inverters
def next_hops(netlist, aliases, net):
    found = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        current, inverters, buffers = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out["):
            found.append(("port", current, inverters, buffers))
        for target in aliases.get(current, []):
            pending.append((target, inverters, buffers))
        for instance, pin in netlist.loads.get(current, []):
            base = instance.base
            if pin == "SI" and SCAN_FLOP.match(base):
                found.append(("flop", instance, inverters, buffers))
            elif pin == "A" and (BUFFER.match(base) or INVERTER.match(base)):
                output = instance.pins.get("Y", [])
                if len(output) == 1:
                    inverting = 1 if INVERTER.match(base) else 0
                    pending.append((output[0], inverters + inverting, buffers + 1 - inverting))
    return found


def trace(netlist):
    aliases = {}
    for target, source in netlist.assigns:
        aliases.setdefault(source, []).append(target)

    flop_count = sum(1 for instance in netlist.instances.values() if SCAN_FLOP.match(instance.base))
    chains = []
    for index in range(CHAINS):
        chain = Chain(index)
        chains.append(chain)
        net = netlist.port_bit("scan_in", index)
        netlist.port_bit("scan_out", index)
        visited = set()
        while True:
            hops = next_hops(netlist, aliases, net)
            if len(hops) != 1:
                where = chain.flops[-1].name if chain.flops else f"scan_in[{index}]"
                if not hops:
                    chain.error = f"no scan input or scan_out reached from {where}"
                else:
                    targets = ", ".join(hop[1] if hop[0] == "port" else hop[1].name for hop in hops[:4])
                    chain.error = f"{where} reaches {len(hops)} scan inputs or outputs ({targets})"
                break
            kind, target, inverters, buffers = hops[0]
            chain.inverters += inverters
            chain.buffers += buffers
            if kind == "port":
                if target != f"scan_out[{index}]":
                    chain.error = f"chain ends on {target}"
                break
            if target.name in visited:
                chain.error = f"loop at {target.name}"
                break
            visited.add(target.name)
            chain.flops.append(target)
            output = target.pins.get("QN", [])
            if len(output) != 1:
                chain.error = f"{target.name} has no QN net"
                break
            net = output[0]
            if len(chain.flops) > flop_count:
                chain.error = "longer than the flop count"
                break
    return chains


# ------------------------------------------------------------------------------
#  Damaged copy
# ------------------------------------------------------------------------------

# se: the middle flop of the chain gets SE tied low, so it takes D in shift
# cut: the middle flop gets SI tied low, so the chain is open
# swap: the middle flop and the next swap their SI nets, so one flop drops out
FAULTS = ("se", "cut", "swap")


def reconnect(text, instance, pin, net):
    statement = text[instance.start:instance.end]
    pattern = re.compile(r"\.%s\s*\(\s*(\\\S+\s+|[^()\s]+\s*)\)" % pin)
    changed, count = pattern.subn(lambda _: f".{pin}({net})", statement)
    if count != 1:
        raise NetlistError(f"pin {pin} of {instance.name} not found for the fault")
    return changed


def damage(netlist, chain, fault):
    if chain.error or len(chain.flops) < 3:
        raise NetlistError(f"chain {chain.index} cannot be damaged: {chain.error or 'too short'}")
    middle = len(chain.flops) // 2
    victim = chain.flops[middle]
    edits = {}
    if fault == "se":
        edits[victim.name] = (victim, reconnect(netlist.text, victim, "SE", "1'b0"))
    elif fault == "cut":
        edits[victim.name] = (victim, reconnect(netlist.text, victim, "SI", "1'b0"))
    else:
        follower = chain.flops[middle + 1]
        victim_si = victim.pins["SI"][0]
        follower_si = follower.pins["SI"][0]
        edits[victim.name] = (victim, reconnect(netlist.text, victim, "SI", escape(follower_si)))
        edits[follower.name] = (follower, reconnect(netlist.text, follower, "SI", escape(victim_si)))
    pieces = []
    cursor = 0
    for instance, statement in sorted(edits.values(), key=lambda item: item[0].start):
        pieces.append(netlist.text[cursor:instance.start])
        pieces.append(statement)
        cursor = instance.end
    pieces.append(netlist.text[cursor:])
    return "".join(pieces), victim


def escape(net):
    return net + " " if net.startswith("\\") else net


# ------------------------------------------------------------------------------
#  Cell models
# ------------------------------------------------------------------------------

MODULE = re.compile(r"^module\s+(\w+)\s*[(;].*?^endmodule\b", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\s*\(.*?^endprimitive\b", re.M | re.S)
OUTPUT_BUFFER = re.compile(r"^(\s*)buf\s*\((QN?|Q),", re.M)


def load_kit(kit):
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        path = kit / name
        if not path.is_file():
            raise NetlistError(f"kit model {path} is missing")
        text = path.read_text()
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group())
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group())
    return modules, primitives


def model_source(cell, kit_modules):
    match = CELL_NAME.match(cell)
    source = f"{match.group(1)}_ASAP7_75t_R" if match else None
    return source if source in kit_modules else None


def cell_models(cells, kit_modules, primitives):
    lines = ["`timescale 1ns/10ps", ""]
    lines += primitives.values()
    missing = []
    for cell in sorted(cells):
        source = model_source(cell, kit_modules)
        if source is None:
            missing.append(cell)
            continue
        body = kit_modules[source].replace(source, cell, 1)
        if SEQUENTIAL.match(cell):
            # The kit's flop models switch QN in the same time step as the
            # clock edge. Clock trees of buffers and gates then deliver the
            # edge in later delta cycles, and a flop behind a deeper tree
            # takes its neighbour's new QN, so QN is delayed by 10 ps.
            body, count = OUTPUT_BUFFER.subn(rf"\1buf #({FLOP_DELAY}) (\2,", body)
            if count != 1:
                raise NetlistError(f"the output buffer of {source} was not found in the kit model")
        lines += ["`celldefine", body, "`endcelldefine", ""]
    if missing:
        raise NetlistError("no model for cells " + " ".join(missing))
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------------------
#  Shift cone
# ------------------------------------------------------------------------------

# Pins whose fan-in can change a shift. The data input of a flop and the
# enable of a clock gate are left out, because scan_en selects around them.
# Their nets float in the simulation, so a flop or gate that scan_en fails
# to steer turns unknown and its chain fails.
SHIFT_PINS = {"SDF": ("SI", "SE", "CLK"), "ICG": ("CLK", "SE")}
DECLARATION = re.compile(r"^\s*output\s+([^;\n]+);", re.M)
ANSI_OUTPUT = re.compile(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)")


def output_pins(cells, kit_modules, rtl_models):
    outputs = {}
    for cell in cells:
        source = model_source(cell, kit_modules)
        text = rtl_models.get(cell) or (kit_modules[source] if source else None)
        if text is None:
            raise NetlistError(f"no model gives the pin directions of {cell}")
        pins = set()
        for match in DECLARATION.finditer(text):
            pins.update(part.strip().split()[-1] for part in match.group(1).split(","))
        pins.update(ANSI_OUTPUT.findall(text))
        outputs[cell] = pins
    return outputs


def shift_cone(netlist, outputs, chains):
    drivers = {}
    for instance in netlist.instances.values():
        for pin in outputs.get(instance.cell, ()):
            for net in instance.pins.get(pin, []):
                drivers[net] = instance
    sources = dict(netlist.assigns)

    kept = set()
    seen = set()
    pending = [f"scan_out[{index}]" for index in chains]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in sources:
            pending.append(sources[net])
        instance = drivers.get(net)
        if instance is None or instance.name in kept:
            continue
        kept.add(instance.name)
        pins = SHIFT_PINS.get(instance.base[:3])
        for pin, nets in instance.pins.items():
            if pin in outputs[instance.cell] or (pins and pin not in pins):
                continue
            pending.extend(nets)
    return kept


def reduced_text(netlist, kept):
    pieces = []
    cursor = 0
    for instance in sorted(netlist.instances.values(), key=lambda item: item.start):
        if instance.name in kept:
            continue
        pieces.append(netlist.text[cursor:instance.start])
        cursor = instance.end
    pieces.append(netlist.text[cursor:])
    return "".join(pieces)


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a flat csu netlist")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--kit", type=Path, required=True, help="folder of the kit's cell Verilog")
    parser.add_argument("--macro-model", type=Path, required=True, help="model of the bank macro")
    parser.add_argument("--out", type=Path, help="folder for the cell models and simulation groups")
    parser.add_argument("--groups", type=int, default=4, help="simulations, each on its own chains")
    parser.add_argument("--full", action="store_true", help="simulate every instance in one group")
    parser.add_argument("--break-chain", type=int, help="chain to damage")
    parser.add_argument("--fault", choices=FAULTS, default="se")
    parser.add_argument("--damaged", type=Path, help="damaged copy to write")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist.read_text())
        chains = trace(netlist)
    except (NetlistError, OSError) as error:
        print(f"scan_chains: {arguments.netlist}: {error}")
        return 1

    if arguments.break_chain is not None:
        if not 0 <= arguments.break_chain < CHAINS or arguments.damaged is None:
            print("scan_chains: --break-chain needs a chain from 0 to 15 and --damaged")
            return 1
        try:
            text, victim = damage(netlist, chains[arguments.break_chain], arguments.fault)
        except NetlistError as error:
            print(f"scan_chains: {error}")
            return 1
        arguments.damaged.write_text(text)
        print(f"scan_chains: fault {arguments.fault} on chain {arguments.break_chain} at {victim.name}, "
              f"written to {arguments.damaged}")
        return 0

    # Trace report
    chained = {flop.name for chain in chains for flop in chain.flops}
    flops = [instance for instance in netlist.instances.values() if SEQUENTIAL.match(instance.base)]
    unchained = [flop.name for flop in flops if flop.name not in chained]
    repeated = sum(len(chain.flops) for chain in chains) - len(chained)
    for chain in chains:
        if chain.error:
            print(f"trace chain {chain.index:2d}: NOT TRACED after {len(chain.flops)} flops: {chain.error}")
        else:
            polarity = "inverted" if chain.inverting else "true"
            print(f"trace chain {chain.index:2d}: {len(chain.flops):5d} flops {chain.inverters:3d} inverters "
                  f"{chain.buffers:3d} buffers, scan_out {polarity}")
    print(f"trace: {len(netlist.instances)} instances, {len(flops)} flops, {len(chained)} on the chains")
    for name in unchained[:10]:
        print(f"trace: flop on no chain: {name}")
    if repeated:
        print(f"trace: {repeated} flops on more than one chain")

    # Simulation groups
    if arguments.out is None:
        print("scan_chains: --out is needed")
        return 1
    groups = 1 if arguments.full else arguments.groups
    try:
        rtl_models = {MACRO: arguments.macro_model.read_text()}
        kit_modules, primitives = load_kit(arguments.kit)
        connected = {instance.cell for instance in netlist.instances.values() if instance.pins}
        outputs = output_pins(connected, kit_modules, rtl_models)
        simulated = set()
        for group in range(groups):
            members = range(group * CHAINS // groups, (group + 1) * CHAINS // groups)
            folder = arguments.out / f"group{group}"
            folder.mkdir(parents=True, exist_ok=True)
            if arguments.full:
                kept = set(netlist.instances)
                (folder / "netlist.v").write_text(netlist.text)
            else:
                kept = shift_cone(netlist, outputs, members)
                (folder / "netlist.v").write_text(reduced_text(netlist, kept))
            simulated |= {netlist.instances[name].cell for name in kept}
            lines = []
            for chain in chains:
                length = -1 if chain.index not in members else 0 if chain.error else len(chain.flops)
                lines.append(f"chain_length[{chain.index}] = {length};")
                lines.append(f"chain_inverting[{chain.index}] = 1'b{int(chain.inverting)};")
                lines.append(f"chain_inverters[{chain.index}] = {chain.inverters};")
            (folder / "chains.svh").write_text("\n".join(lines) + "\n")
            print(f"group {group}: chains {members.start} to {members.stop - 1}, {len(kept)} of "
                  f"{len(netlist.instances)} instances simulated")
        (arguments.out / "cells.v").write_text(
            cell_models(simulated - {MACRO}, kit_modules, primitives))
    except (NetlistError, OSError) as error:
        print(f"scan_chains: {error}")
        return 1

    untraced = [chain for chain in chains if chain.error]
    return 2 if untraced or unchained or repeated else 0


if __name__ == "__main__":
    sys.exit(main())
