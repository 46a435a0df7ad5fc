#!/usr/bin/env python3
# ============================================================================
# netlist_cones.py : next-state differences between two gate netlists
# ============================================================================

import argparse
import glob
import gzip
import os
import random
import re
import sys
import time
import traceback

LIBERTY_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
LIBERTY_FLAVOURS = ("LVT", "SLVT", "RVT")

EXHAUSTIVE_LIMIT = 20
BDD_NODE_LIMIT = 1_000_000
SIMULATION_BITS = 8192
SIMULATION_ROUNDS = 4


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Boolean expressions of Liberty functions
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])\b|(.))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if match is None or match.end() == position:
            break
        position = match.end()
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        elif match.group(3).strip():
            tokens.append(("op", match.group(3)))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        left = parse_xor()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            left = ("or", left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == ("op", "^"):
            take()
            left = ("xor", left, parse_and())
        return left

    def parse_and():
        left = parse_unary()
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
            elif not (kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!"))):
                return left
            left = ("and", left, parse_unary())

    def parse_unary():
        kind, value = peek()
        if (kind, value) == ("op", "!"):
            take()
            node = ("not", parse_unary())
        elif (kind, value) == ("op", "("):
            take()
            node = parse_or()
            if take() != ("op", ")"):
                raise NetlistError(f"unbalanced function '{text}'")
        elif kind == "name":
            take()
            node = ("var", value)
        elif kind == "const":
            take()
            node = ("const", value)
        else:
            raise NetlistError(f"cannot parse function '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    try:
        tree = parse_or()
    except IndexError:
        raise NetlistError(f"cannot parse function '{text}'") from None
    if index != len(tokens):
        raise NetlistError(f"cannot parse function '{text}'")
    return tree


def function_names(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(function_names(child) for child in tree[1:]))


def evaluate(tree, values, algebra):
    kind = tree[0]
    if kind == "var":
        if tree[1] not in values:
            raise NetlistError(f"function names unknown pin '{tree[1]}'")
        return values[tree[1]]
    if kind == "const":
        return algebra.one if tree[1] else algebra.zero
    if kind == "not":
        return algebra.negate(evaluate(tree[1], values, algebra))
    left = evaluate(tree[1], values, algebra)
    right = evaluate(tree[2], values, algebra)
    return getattr(algebra, kind + "_")(left, right)


# ----------------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([^\s(){}:;,"]+)|([(){}:;,]))', re.S)


def liberty_group(text, start):
    """Parse one group starting at 'start' into (name, args, attributes, groups)."""
    position = start

    def token():
        nonlocal position
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            raise NetlistError("unparsed Liberty text")
        position = match.end()
        if match.group(1) is not None:
            return ("string", match.group(1))
        if match.group(2) is not None:
            return ("word", match.group(2))
        return ("punct", match.group(3))

    def group_body():
        nonlocal position
        attributes = {}
        groups = []
        while True:
            kind, value = token()
            if (kind, value) == ("punct", "}"):
                return attributes, groups
            if kind == "punct":
                if value == ";":
                    continue
                raise NetlistError(f"unexpected '{value}' in Liberty group")
            name = value
            kind, value = token()
            if value == ":":
                # A simple attribute ends at a semicolon or, in some files, at the line end
                words = []
                while True:
                    line_end = text.find("\n", position)
                    before = position
                    kind, value = token()
                    if (kind, value) == ("punct", ";"):
                        break
                    if words and 0 <= line_end < position or (kind, value) == ("punct", "}"):
                        position = before
                        break
                    words.append(value)
                attributes[name] = " ".join(words)
            elif value == "(":
                arguments = []
                while True:
                    kind, value = token()
                    if (kind, value) == ("punct", ")"):
                        break
                    if kind != "punct" or value != ",":
                        arguments.append(value)
                saved = position
                kind, value = token()
                if (kind, value) == ("punct", "{"):
                    sub_attributes, sub_groups = group_body()
                    groups.append((name, arguments, sub_attributes, sub_groups))
                else:
                    position = saved
                    attributes.setdefault(name + "()", []).append(arguments)
            else:
                raise NetlistError(f"unparsed Liberty statement '{name}'")

    kind, name = token()
    if token() != ("punct", "("):
        raise NetlistError("Liberty group without arguments")
    arguments = []
    while True:
        kind, value = token()
        if (kind, value) == ("punct", ")"):
            break
        if value != ",":
            arguments.append(value)
    if token() != ("punct", "{"):
        raise NetlistError("Liberty group without body")
    attributes, groups = group_body()
    return (name, arguments, attributes, groups)


class Cell:
    """Logic of one cell type: combinational, flip-flop or clock gate."""

    def __init__(self, name, group):
        self.name = name
        self.kind = "logic"
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.enable = None
        self.clock_pin = None
        _, _, attributes, groups = group
        pins = {}
        for sub_name, arguments, sub_attributes, _ in groups:
            if sub_name == "pin":
                for pin in arguments:
                    pins[pin] = sub_attributes
            elif sub_name == "bus" or sub_name == "bundle":
                raise NetlistError(f"{name}: bus pins are not supported")
        for pin, pin_attributes in pins.items():
            direction = pin_attributes.get("direction")
            if direction == "input":
                self.inputs.append(pin)
            elif direction == "output":
                self.outputs[pin] = pin_attributes
            elif direction == "internal":
                continue
            else:
                raise NetlistError(f"{name}: pin {pin} has direction '{direction}'")
        sequential = [group for group in groups if group[0] in ("ff", "latch", "ff_bank", "latch_bank", "statetable")]
        if "clock_gating_integrated_cell" in attributes:
            self.read_clock_gate(attributes, pins, groups)
        elif any(group[0] == "ff" for group in sequential) and len(sequential) == 1:
            self.read_flop(sequential[0])
        elif sequential:
            raise NetlistError(f"{name}: sequential group {sequential[0][0]} is not supported")
        else:
            self.read_logic()

    def read_logic(self):
        functions = {}
        for pin, pin_attributes in self.outputs.items():
            if "function" not in pin_attributes:
                raise NetlistError(f"{self.name}: output {pin} has no function")
            tree = parse_function(pin_attributes["function"])
            unknown = function_names(tree) - set(self.inputs)
            if unknown:
                raise NetlistError(f"{self.name}: function of {pin} names {sorted(unknown)}")
            functions[pin] = tree
        self.outputs = functions

    def read_flop(self, group):
        _, variables, attributes, _ = group
        for key in attributes:
            if key in ("clear", "preset", "clear_preset_var1", "clear_preset_var2"):
                raise NetlistError(f"{self.name}: flip-flop with {key} is not supported")
        if len(variables) != 2 or "next_state" not in attributes or "clocked_on" not in attributes:
            raise NetlistError(f"{self.name}: flip-flop group is incomplete")
        self.kind = "flop"
        self.state = variables[0]
        state_names = {variables[0]: ("var", variables[0]), variables[1]: ("not", ("var", variables[0]))}
        self.next_state = parse_function(attributes["next_state"])
        self.clocked_on = parse_function(attributes["clocked_on"])
        for tree in (self.next_state, self.clocked_on):
            if function_names(tree) - set(self.inputs):
                raise NetlistError(f"{self.name}: flip-flop group names unknown pins")
        functions = {}
        for pin, pin_attributes in self.outputs.items():
            if "function" not in pin_attributes:
                raise NetlistError(f"{self.name}: output {pin} has no function")
            tree = parse_function(pin_attributes["function"])
            if function_names(tree) - set(state_names):
                raise NetlistError(f"{self.name}: output {pin} is not a function of the state")
            functions[pin] = substitute(tree, state_names)
        self.outputs = functions
        self.signature = (repr(self.next_state), repr(self.clocked_on), tuple(sorted((pin, repr(tree)) for pin, tree in functions.items())))

    def read_clock_gate(self, attributes, pins, groups):
        style = attributes["clock_gating_integrated_cell"]
        if style != "latch_posedge_precontrol":
            raise NetlistError(f"{self.name}: clock gate style {style} is not supported")
        self.kind = "gate"
        clock = [pin for pin in self.inputs if pins[pin].get("clock_gate_clock_pin") == "true"]
        output = [pin for pin in self.outputs if pins[pin].get("clock_gate_out_pin") == "true"]
        tables = [group for group in groups if group[0] == "statetable"]
        if len(clock) != 1 or len(output) != 1 or len(tables) != 1 or len(self.outputs) != 1:
            raise NetlistError(f"{self.name}: clock gate pins or table not understood")
        self.clock_pin = clock[0]
        self.output_pin = output[0]
        _, table_names, table_attributes, _ = tables[0]
        table_inputs = table_names[0].split()
        table_state = table_names[1].split()
        gated = parse_function(pins[self.output_pin].get("state_function", ""))
        if len(table_state) != 1 or gated != ("and", ("var", self.clock_pin), ("var", table_state[0])):
            raise NetlistError(f"{self.name}: clock gate output is not clock AND latch")
        if sorted(table_inputs) != sorted(self.inputs):
            raise NetlistError(f"{self.name}: clock gate table does not cover the inputs")

        # Latch value while the clock is low, from the state table
        others = [pin for pin in table_inputs if pin != self.clock_pin]
        rows = []
        for row in table_attributes["table"].replace("\\", " ").split(","):
            fields = [field.split() for field in row.split(":")]
            if len(fields) != 3 or len(fields[0]) != len(table_inputs):
                raise NetlistError(f"{self.name}: clock gate table row '{row.strip()}' not understood")
            rows.append((dict(zip(table_inputs, fields[0])), fields[2][0]))
        minterms = []
        for code in range(1 << len(others)):
            levels = {pin: "H" if code >> bit & 1 else "L" for bit, pin in enumerate(others)}
            levels[self.clock_pin] = "L"
            matches = [value for inputs, value in rows if all(inputs[pin] in ("-", levels[pin]) for pin in table_inputs)]
            if len(matches) != 1 or matches[0] not in ("L", "H"):
                raise NetlistError(f"{self.name}: clock gate table is not a function of its enables")
            if matches[0] == "H":
                term = ("const", 1)
                for pin in others:
                    literal = ("var", pin) if levels[pin] == "H" else ("not", ("var", pin))
                    term = ("and", term, literal)
                minterms.append(term)
        enable = ("const", 0)
        for term in minterms:
            enable = ("or", enable, term)
        self.enable = enable
        self.outputs = {}


def substitute(tree, names):
    if tree[0] == "var":
        return names.get(tree[1], tree)
    if tree[0] == "const":
        return tree
    return (tree[0],) + tuple(substitute(child, names) for child in tree[1:])


def liberty_files(directory, corner):
    files = []
    for flavour in LIBERTY_FLAVOURS:
        files += sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_*_{flavour}_{corner}_*.lib*")))
    if not files:
        raise NetlistError(f"no Liberty files for corner {corner} in {directory}")
    return files


def read_cells(files, names):
    cells = {}
    wanted = set(names)
    for path in files:
        if wanted <= set(cells):
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = Cell(name, liberty_group(text, match.start()))
    missing = wanted - set(cells)
    if missing:
        raise NetlistError(f"cell types not found in Liberty files: {' '.join(sorted(missing))}")
    return cells


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""\s*(?:
    (\\\S+)
  | (\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | ([A-Za-z_][A-Za-z0-9_$]*)
  | (\d+)
  | ([()\[\]{}:;,.=#])
  )""", re.X)


def verilog_tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    length = len(text)
    while True:
        while position < length and text[position].isspace():
            position += 1
        if position >= length:
            return tokens
        match = VERILOG_TOKEN.match(text, position)
        if match is None:
            raise NetlistError(f"unparsed Verilog near '{text[position:position + 40]}'")
        position = match.end()
        if match.group(1):
            tokens.append(("name", match.group(1)[1:]))
        elif match.group(2):
            tokens.append(("const", match.group(2)))
        elif match.group(3):
            tokens.append(("name", match.group(3)))
        elif match.group(4):
            tokens.append(("number", int(match.group(4))))
        else:
            tokens.append(("punct", match.group(5)))


def constant_bits(text):
    width, _, value = text.partition("'")
    base = value[0].lower()
    if base == "s":
        value = value[1:]
        base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if any(digit in "xz" for digit in digits):
        raise NetlistError(f"constant {text} has unknown bits")
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    width = int(width) if width else 32
    return [("const", number >> bit & 1) for bit in reversed(range(width))]


class Netlist:
    """One module: ports, cell instances and the driver of every net bit."""

    def __init__(self, path, module):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        headers = [match for match in re.finditer(r"^module\s+(\\?\S+)", text, flags=re.M)
                   if match.group(1).lstrip("\\") == module or match.group(1).lstrip("\\").startswith(module + "$")]
        if len(headers) != 1:
            raise NetlistError(f"{path}: {len(headers)} modules match '{module}'")
        start = headers[0].start()
        end = re.compile(r"^endmodule\b", re.M).search(text, start)
        if end is None:
            raise NetlistError(f"{path}: module {module} has no endmodule")
        self.module = headers[0].group(1).lstrip("\\")
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.assigns = []
        self.parse(verilog_tokens(text[start:end.end()]))

    def parse(self, tokens):
        self.tokens = tokens
        self.index = 0
        self.expect("name", "module")
        self.take()
        self.skip_to(";")
        while True:
            kind, value = self.take()
            if (kind, value) == ("name", "endmodule"):
                break
            if kind != "name":
                raise NetlistError(f"{self.path}: unexpected '{value}' in module body")
            if value in ("input", "output", "wire", "inout", "reg", "tri", "supply0", "supply1"):
                self.declaration(value)
            elif value == "assign":
                left = self.expression()
                self.expect("punct", "=")
                right = self.expression()
                self.expect("punct", ";")
                self.assigns.append((left, right))
            else:
                self.instance(value)
        del self.tokens

        # Escaped scalars such as \a[3] would share a name with bit 3 of vector a
        for name, bits in self.widths.items():
            match = re.fullmatch(r"(.*)\[(-?\d+)\]", name)
            if bits is None and match and self.widths.get(match.group(1)) is not None:
                raise NetlistError(f"{self.path}: net {name} clashes with a bit of vector {match.group(1)}")

    def take(self):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.path}: module ends early")
        self.index += 1
        return self.tokens[self.index - 1]

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def expect(self, kind, value):
        token = self.take()
        if token != (kind, value):
            raise NetlistError(f"{self.path}: expected '{value}', found '{token[1]}'")

    def skip_to(self, value):
        while self.take() != ("punct", value):
            pass

    def declaration(self, keyword):
        if keyword not in ("input", "output", "wire"):
            raise NetlistError(f"{self.path}: '{keyword}' declarations are not supported")
        if self.peek() == ("name", "signed"):
            self.take()
        bits = None
        if self.peek() == ("punct", "["):
            self.take()
            most = self.take()[1]
            self.expect("punct", ":")
            least = self.take()[1]
            self.expect("punct", "]")
            step = -1 if most >= least else 1
            bits = list(range(most, least + step, step))
        while True:
            kind, name = self.take()
            if kind != "name":
                raise NetlistError(f"{self.path}: bad declaration near '{name}'")
            previous = self.widths.get(name, bits)
            if previous != bits:
                raise NetlistError(f"{self.path}: {name} declared with two ranges")
            self.widths[name] = bits
            names = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
            if keyword == "input":
                self.inputs += names
            elif keyword == "output":
                self.outputs += names
            if self.take() == ("punct", ";"):
                break

    def expression(self):
        kind, value = self.take()
        if (kind, value) == ("punct", "{"):
            bits = []
            while True:
                bits += self.expression()
                kind, value = self.take()
                if value == "}":
                    return bits
                if value != ",":
                    raise NetlistError(f"{self.path}: bad concatenation")
        if kind == "const":
            return constant_bits(value)
        if kind != "name":
            raise NetlistError(f"{self.path}: bad expression near '{value}'")
        name = value
        if self.peek() == ("punct", "["):
            self.take()
            most = self.take()[1]
            least = most
            if self.peek() == ("punct", ":"):
                self.take()
                least = self.take()[1]
            self.expect("punct", "]")
            step = -1 if most >= least else 1
            return [("net", f"{name}[{bit}]") for bit in range(most, least + step, step)]
        if name not in self.widths:
            raise NetlistError(f"{self.path}: undeclared net {name}")
        bits = self.widths[name]
        return [("net", name)] if bits is None else [("net", f"{name}[{bit}]") for bit in bits]

    def instance(self, cell_type):
        if self.peek() == ("punct", "#"):
            raise NetlistError(f"{self.path}: parameterised instance of {cell_type}")
        kind, name = self.take()
        if kind != "name":
            raise NetlistError(f"{self.path}: instance of {cell_type} without a name")
        self.expect("punct", "(")
        pins = {}
        while self.peek() != ("punct", ")"):
            self.expect("punct", ".")
            pin = self.take()[1]
            self.expect("punct", "(")
            bits = [] if self.peek() == ("punct", ")") else self.expression()
            self.expect("punct", ")")
            if len(bits) > 1:
                raise NetlistError(f"{self.path}: {name}.{pin} connects {len(bits)} bits")
            if bits:
                pins[pin] = bits[0]
            if self.peek() == ("punct", ","):
                self.take()
        self.expect("punct", ")")
        self.expect("punct", ";")
        self.instances.append((cell_type, name, pins))

    def bind(self, cells):
        """Record the driver of every net bit and the registers."""
        self.drivers = {}
        self.registers = {}
        self.gates = {}

        def drive(bit, driver):
            if bit[0] != "net":
                raise NetlistError(f"{self.path}: a constant is driven by {driver}")
            if bit[1] in self.drivers:
                raise NetlistError(f"{self.path}: net {bit[1]} has two drivers")
            self.drivers[bit[1]] = driver

        for port in self.inputs:
            drive(("net", port), ("input", port))
        for left, right in self.assigns:
            if len(left) != len(right):
                raise NetlistError(f"{self.path}: assignment widths differ")
            for target, source in zip(left, right):
                drive(target, ("alias", source))
        for cell_type, name, pins in self.instances:
            cell = cells[cell_type]
            unknown = set(pins) - set(cell.inputs) - set(cell.outputs) - ({cell.output_pin} if cell.kind == "gate" else set())
            if unknown:
                raise NetlistError(f"{self.path}: {name} ({cell_type}) has unknown pins {sorted(unknown)}")
            if cell.kind == "flop":
                self.registers[name] = (cell, pins)
            elif cell.kind == "gate":
                self.gates[name] = (cell, pins)
                if cell.output_pin in pins:
                    drive(pins[cell.output_pin], ("gate", name))
                continue
            for pin in cell.outputs:
                if pin in pins:
                    drive(pins[pin], ("cell", name, pin, cell, pins))

    def cell_counts(self):
        counts = {}
        for cell_type, _, _ in self.instances:
            counts[cell_type] = counts.get(cell_type, 0) + 1
        return counts

    def clock(self, register):
        """Clock root, edge and the clock gates between them."""
        cell, pins = self.registers[register]
        names = function_names(cell.clocked_on)
        if len(names) != 1:
            raise NetlistError(f"{self.path}: {register} has a clock of several pins")
        pin = names.pop()
        inverted = cell.clocked_on != ("var", pin)
        if cell.clocked_on not in (("var", pin), ("not", ("var", pin))):
            raise NetlistError(f"{self.path}: {register} clock function not understood")
        bit = pins.get(pin)
        gates = []
        seen = set()
        while True:
            if bit is None or bit[0] != "net":
                raise NetlistError(f"{self.path}: {register} has a constant or open clock")
            if bit[1] in seen:
                raise NetlistError(f"{self.path}: clock of {register} runs in a loop")
            seen.add(bit[1])
            driver = self.drivers.get(bit[1])
            if driver is None:
                raise NetlistError(f"{self.path}: clock net {bit[1]} of {register} is undriven")
            if driver[0] == "input":
                return (driver[1], inverted), gates
            if driver[0] == "alias":
                bit = driver[1]
            elif driver[0] == "gate":
                if inverted:
                    raise NetlistError(f"{self.path}: {register} is a falling-edge register behind a gate")
                gates.append(driver[1])
                gate_cell, gate_pins = self.gates[driver[1]]
                bit = gate_pins.get(gate_cell.clock_pin)
            elif driver[3].kind == "flop":
                raise NetlistError(f"{self.path}: clock of {register} comes from register {driver[1]}")
            else:
                tree = driver[3].outputs[driver[2]]
                if tree[0] == "var":
                    bit = driver[4].get(tree[1])
                elif tree[0] == "not" and tree[1][0] == "var":
                    bit = driver[4].get(tree[1][1])
                    inverted = not inverted
                else:
                    raise NetlistError(f"{self.path}: clock of {register} passes through logic ({driver[1]})")


# ----------------------------------------------------------------------------
# Cone evaluation
# ----------------------------------------------------------------------------

class Cones:
    """Evaluates net bits of one netlist under an algebra and variable values."""

    def __init__(self, netlist, algebra, variables):
        self.netlist = netlist
        self.algebra = algebra
        self.variables = variables
        self.values = {}

    def bit(self, bit):
        if bit[0] == "const":
            return self.algebra.one if bit[1] else self.algebra.zero
        return self.net(bit[1])

    def net(self, name):
        if name in self.values:
            return self.values[name]
        stack = [name]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                raise NetlistError(f"{self.netlist.path}: net {current} is undriven")
            if driver[0] == "input":
                self.values[current] = self.variables("input", driver[1])
                stack.pop()
                continue
            if driver[0] == "gate":
                raise NetlistError(f"{self.netlist.path}: gated clock {current} feeds logic")
            if driver[0] == "alias":
                sources = [driver[1]]
            elif driver[3].kind == "flop":
                sources = []
            else:
                sources = [driver[4][pin] for pin in sorted(function_names(driver[3].outputs[driver[2]])) if pin in driver[4]]
            pending = [source[1] for source in sources if source[0] == "net" and source[1] not in self.values]
            if pending:
                if current in visiting:
                    raise NetlistError(f"{self.netlist.path}: combinational loop through {current}")
                visiting.add(current)
                stack += pending
                continue
            stack.pop()
            visiting.discard(current)
            self.values[current] = self.compute(driver)
        return self.values[name]

    def compute(self, driver):
        if driver[0] == "alias":
            return self.bit(driver[1])
        _, name, pin, cell, pins = driver
        if cell.kind == "flop":
            state = self.variables("register", name)
            return evaluate(cell.outputs[pin], {cell.state: state}, self.algebra)
        values = {}
        for input_pin in function_names(cell.outputs[pin]):
            if input_pin not in pins:
                raise NetlistError(f"{self.netlist.path}: {name}.{input_pin} is unconnected")
            values[input_pin] = self.bit(pins[input_pin])
        return evaluate(cell.outputs[pin], values, self.algebra)

    def pins(self, tree, pins, owner):
        values = {}
        for pin in function_names(tree):
            if pin not in pins:
                raise NetlistError(f"{self.netlist.path}: {owner}.{pin} is unconnected")
            values[pin] = self.bit(pins[pin])
        return values

    def next_state(self, register):
        cell, pins = self.netlist.registers[register]
        return evaluate(cell.next_state, self.pins(cell.next_state, pins, register), self.algebra)

    def enable(self, gates):
        value = self.algebra.one
        for gate in gates:
            cell, pins = self.netlist.gates[gate]
            value = self.algebra.and_(value, evaluate(cell.enable, self.pins(cell.enable, pins, gate), self.algebra))
        return value


class WordAlgebra:
    """Bit-parallel simulation on Python integers."""

    def __init__(self, width):
        self.zero = 0
        self.one = (1 << width) - 1

    def negate(self, value):
        return value ^ self.one

    def and_(self, left, right):
        return left & right

    def or_(self, left, right):
        return left | right

    def xor_(self, left, right):
        return left ^ right


class SupportAlgebra:
    """Structural support as sets of variable names."""

    zero = frozenset()
    one = frozenset()

    def negate(self, value):
        return value

    def and_(self, left, right):
        return left | right

    or_ = and_
    xor_ = and_


class BddLimit(Exception):
    pass


class Bdd:
    """Reduced ordered BDD without complement edges, node 0 false and 1 true."""

    def __init__(self, order, limit):
        self.level = {name: index for index, name in enumerate(order)}
        self.nodes = [(len(order), 0, 0), (len(order), 1, 1)]
        self.unique = {}
        self.cache = {}
        self.limit = limit
        self.zero = 0
        self.one = 1

    def variable(self, name):
        return self.make(self.level[name], 0, 1)

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        node = self.unique.get(key)
        if node is None:
            if len(self.nodes) >= self.limit:
                raise BddLimit()
            node = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = node
        return node

    def apply(self, operation, left, right):
        if operation == "and":
            if left == 0 or right == 0:
                return 0
            if left == 1:
                return right
            if right == 1 or left == right:
                return left
        elif operation == "or":
            if left == 1 or right == 1:
                return 1
            if left == 0:
                return right
            if right == 0 or left == right:
                return left
        else:
            if left == right:
                return 0
            if left == 0:
                return right
            if right == 0:
                return left
        if left > right:
            left, right = right, left
        key = (operation, left, right)
        if key in self.cache:
            return self.cache[key]
        left_level, left_low, left_high = self.nodes[left]
        right_level, right_low, right_high = self.nodes[right]
        level = min(left_level, right_level)
        if left_level != level:
            left_low = left_high = left
        if right_level != level:
            right_low = right_high = right
        result = self.make(level, self.apply(operation, left_low, right_low), self.apply(operation, left_high, right_high))
        self.cache[key] = result
        return result

    def negate(self, value):
        return self.apply("xor", value, 1)

    def and_(self, left, right):
        return self.apply("and", left, right)

    def or_(self, left, right):
        return self.apply("or", left, right)

    def xor_(self, left, right):
        return self.apply("xor", left, right)


# ----------------------------------------------------------------------------
# Comparison items
# ----------------------------------------------------------------------------

def variable_name(kind, name):
    return f"{kind}:{name}"


def item_value(cones, item):
    kind, name, part = item
    if kind == "port":
        return cones.net(name)
    if part == "D":
        return cones.next_state(name)
    return cones.enable(cones.netlist.clock(name)[1])


def compare_items(first, second, items, seed):
    """Returns {item: (verdict, method, support sizes)}."""
    results = {}

    # Structural supports
    supports = []
    for netlist in (first, second):
        cones = Cones(netlist, SupportAlgebra(), lambda kind, name: frozenset([variable_name(kind, name)]))
        supports.append({item: item_value(cones, item) for item in items})

    # Random simulation
    generator = random.Random(seed)
    patterns = {}

    def pattern(kind, name):
        key = variable_name(kind, name)
        if key not in patterns:
            patterns[key] = generator.getrandbits(SIMULATION_BITS)
        return patterns[key]

    differing = set()
    for _ in range(SIMULATION_ROUNDS):
        patterns.clear()
        algebra = WordAlgebra(SIMULATION_BITS)
        values = [Cones(netlist, algebra, pattern) for netlist in (first, second)]
        for item in items:
            if item not in differing and item_value(values[0], item) != item_value(values[1], item):
                differing.add(item)

    for item in items:
        sizes = (len(supports[0][item]), len(supports[1][item]))
        union = supports[0][item] | supports[1][item]
        if item in differing:
            results[item] = ("differ", "simulation", sizes, len(union))
            continue
        verdict, method = prove(first, second, item, union)
        results[item] = (verdict, method, sizes, len(union))
    return results


def prove(first, second, item, union):
    order = sorted(union)

    # Exhaustive over a small support
    if len(order) <= EXHAUSTIVE_LIMIT:
        width = 1 << len(order)
        algebra = WordAlgebra(width)
        tables = {}
        for index, name in enumerate(order):
            word = ((1 << (1 << index)) - 1) << (1 << index)
            length = 2 << index
            while length < width:
                word |= word << length
                length *= 2
            tables[name] = word
        values = [item_value(Cones(netlist, algebra, lambda kind, name: tables[variable_name(kind, name)]), item)
                  for netlist in (first, second)]
        return ("equal" if values[0] == values[1] else "differ"), "exhaustive"

    # BDDs, control variables first, then in order of appearance
    for ordering in (fanout_order(first, second, item, union), sorted(union)):
        try:
            bdd = Bdd(ordering, BDD_NODE_LIMIT)
            values = [item_value(Cones(netlist, bdd, lambda kind, name: bdd.variable(variable_name(kind, name))), item)
                      for netlist in (first, second)]
        except BddLimit:
            continue
        return ("equal" if values[0] == values[1] else "differ"), "BDD"
    return "undecided", "BDD limit"


def fanout_order(first, second, item, union):
    """Variables that reach many nets of the cones come first (selects before data)."""
    counts = dict.fromkeys(union, 0)
    for netlist in (first, second):
        cones = Cones(netlist, SupportAlgebra(), lambda kind, name: frozenset([variable_name(kind, name)]))
        item_value(cones, item)
        for support in cones.values.values():
            for name in support:
                counts[name] += 1
    return sorted(union, key=lambda name: (-counts[name], name))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def read_expected(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                names.add(line)
    return names


def main():
    parser = argparse.ArgumentParser(description="Registers and ports of one module whose next-state functions differ")
    parser.add_argument("first", help="reference netlist (Yosys, ASAP7 cells)")
    parser.add_argument("second", help="changed netlist")
    parser.add_argument("--module", default="csu_regs")
    parser.add_argument("--liberty-dir", default=LIBERTY_DIR)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect", help="file listing exactly the differing registers and ports")
    parser.add_argument("--write", help="write the differing registers and ports to this file")
    arguments = parser.parse_args()
    start = time.monotonic()

    netlists = [Netlist(path, arguments.module) for path in (arguments.first, arguments.second)]
    types = set()
    for netlist in netlists:
        types |= {cell_type for cell_type, _, _ in netlist.instances}
    cells = read_cells(liberty_files(arguments.liberty_dir, arguments.corner), types)
    for netlist in netlists:
        netlist.bind(cells)
    first, second = netlists

    # Matching
    common = sorted(set(first.registers) & set(second.registers))
    only_first = sorted(set(first.registers) - set(second.registers))
    only_second = sorted(set(second.registers) - set(first.registers))
    ports = sorted(set(first.outputs) & set(second.outputs))
    ports_only = sorted(set(first.outputs) ^ set(second.outputs))
    if set(first.inputs) != set(second.inputs):
        raise NetlistError("the modules have different input ports: " + " ".join(sorted(set(first.inputs) ^ set(second.inputs))))

    items = []
    clock_differs = set()
    for register in common:
        cell_first, _ = first.registers[register]
        cell_second, _ = second.registers[register]
        if cell_first.signature != cell_second.signature:
            raise NetlistError(f"register {register} is {cell_first.name} and {cell_second.name}, whose functions differ")
        if first.clock(register)[0] != second.clock(register)[0]:
            clock_differs.add(register)
        items.append(("register", register, "D"))
        items.append(("register", register, "enable"))
    items += [("port", port, "value") for port in ports]

    results = compare_items(first, second, items, arguments.seed)

    # Cell counts
    print(f"Module {first.module}")
    print(f"  first   {first.path}")
    print(f"  second  {second.path}")
    print()
    counts = [netlist.cell_counts() for netlist in netlists]
    print(f"  {'cell type':<28} {'first':>7} {'second':>7}")
    for cell_type in sorted(set(counts[0]) | set(counts[1])):
        print(f"  {cell_type:<28} {counts[0].get(cell_type, 0):>7} {counts[1].get(cell_type, 0):>7}")
    print(f"  {'total':<28} {sum(counts[0].values()):>7} {sum(counts[1].values()):>7}")
    print()

    # Registers and ports
    gates = [sum(1 for register in netlist.registers if netlist.clock(register)[1]) for netlist in netlists]
    print(f"  {'registers':<28} {len(first.registers):>7} {len(second.registers):>7}")
    print(f"  {'  behind clock gates':<28} {gates[0]:>7} {gates[1]:>7}")
    print(f"  {'output port bits':<28} {len(first.outputs):>7} {len(second.outputs):>7}")
    print(f"  {'input port bits':<28} {len(first.inputs):>7} {len(second.inputs):>7}")
    print()
    print("Registers only in the first netlist: " + (" ".join(only_first) or "none"))
    print("Registers only in the second netlist: " + (" ".join(only_second) or "none"))
    print("Output ports only in one netlist: " + (" ".join(ports_only) or "none"))
    print()

    # Differences
    changed = {}
    for item in items:
        verdict, _, sizes, union = results[item]
        kind, name, part = item
        if verdict == "differ":
            entry = changed.setdefault((kind, name), [[], [0, 0], 0])
            entry[0].append(part)
            entry[1] = [max(entry[1][0], sizes[0]), max(entry[1][1], sizes[1])]
            entry[2] = max(entry[2], union)
    for name in clock_differs:
        changed.setdefault(("register", name), [[], [0, 0], 0])[0].append("clock")
    print("Differing next-state functions (support: input and register bits of each cone)")
    print(f"  {'name':<36} {'kind':<9} {'part':<10} {'first':>6} {'second':>6} {'union':>6}")
    for (kind, name), (parts, sizes, union) in sorted(changed.items()):
        print(f"  {name:<36} {kind:<9} {'+'.join(parts):<10} {sizes[0]:>6} {sizes[1]:>6} {union:>6}")
    if not changed:
        print("  none")
    print()

    # Verdicts
    tally = {}
    for verdict, method, _, _ in results.values():
        tally[(verdict, method)] = tally.get((verdict, method), 0) + 1
    print(f"Functions compared: {len(items)} ({len(common)} registers, D and clock enable each, {len(ports)} output port bits)")
    for (verdict, method), count in sorted(tally.items()):
        print(f"  {verdict:<10} {method:<12} {count:>5}")
    largest = max((union for verdict, _, _, union in results.values() if verdict == "equal"), default=0)
    print(f"  largest support proved equal: {largest}")
    undecided = sorted(f"{name} {part}" for (_, name, part), result in results.items() if result[0] == "undecided")
    for name in undecided:
        print(f"UNDECIDED {name}")
    print(f"Run time {time.monotonic() - start:.1f} s")

    status = 0
    found = {name for _, name in changed} | set(only_first) | set(only_second) | set(ports_only)
    if undecided:
        print("FAIL undecided: some functions could neither be told apart nor proved equal")
        status = 2
    elif arguments.write:
        with open(arguments.write, "w") as handle:
            handle.write(f"# Written by scripts/netlist_cones.py from the syntheses {first.path} and {second.path}"
                         " (module " + arguments.module + "). Regenerate it with make revision-cones-list.\n")
            handle.writelines(name + "\n" for name in sorted(found))
        print(f"Wrote {arguments.write} ({len(found)} names)")
    if arguments.expect:
        expected = read_expected(arguments.expect)
        if found != expected:
            print(f"FAIL expect: {arguments.expect} does not match the differing set")
            for name in sorted(expected - found):
                print(f"  expected, not found: {name}")
            for name in sorted(found - expected):
                print(f"  found, not expected: {name}")
            return status or 1
        print(f"Differing set matches {arguments.expect} ({len(expected)} names)")
    return status


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        sys.exit(2)
