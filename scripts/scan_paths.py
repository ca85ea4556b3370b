import argparse
import gzip
import itertools
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

NAME = "scan_paths"
PROPERTIES = ("liberty", "scan_enable", "tile_scan_in", "scan_sources", "lockup_loads")
SCAN_IN_PORT = "scan_in"
SCAN_OUT_PORT = "scan_out"
SCAN_ENABLE_PORT = "scan_en"
SEQUENTIAL_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable")
CLOCK_ATTRIBUTES = ("clocked_on", "clocked_on_also", "enable", "enable_also")
EDGE_SYMBOLS = ("R", "F", "~R", "~F")
STATE_FUNCTIONS = {
    "ff": ("next_state", "clocked_on", "clocked_on_also", "clear", "preset"),
    "ff_bank": ("next_state", "clocked_on", "clocked_on_also", "clear", "preset"),
    "latch": ("data_in", "enable", "enable_also", "clear", "preset"),
    "latch_bank": ("data_in", "enable", "enable_also", "clear", "preset"),
}


class CheckError(Exception):
    pass


# LIBERTY
# Only cells, pins and their state groups are kept. Timing and power groups are skipped by counting braces.
LIBERTY_TOKEN = re.compile(r'\s+|\\[ \t\r]*\n|/\*.*?\*/|"[^"\\]*(?:\\.[^"\\]*)*"|[{}();:,]|[^\s{}();:,"\\]+', re.DOTALL)
LIBERTY_SKIP = re.compile(r'/\*.*?\*/|"[^"\\]*(?:\\.[^"\\]*)*"|[{}]', re.DOTALL)
KEPT_GROUPS = {
    "library": ("cell",),
    "cell": ("pin", "bus", "bundle", "test_cell") + SEQUENTIAL_GROUPS,
    "test_cell": ("pin", "bus", "bundle") + SEQUENTIAL_GROUPS,
    "bus": ("pin",),
    "bundle": ("pin",),
}


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


class LibertyReader:
    def __init__(self, text, source):
        self.text = text
        self.source = source
        self.position = 0
        self.pending = None

    def error(self, message):
        line = self.text.count("\n", 0, self.position) + 1
        return CheckError(f"{self.source}:{line}: {message}")

    def token(self):
        if self.pending is not None:
            value, self.pending = self.pending, None
            return value
        while self.position < len(self.text):
            match = LIBERTY_TOKEN.match(self.text, self.position)
            if match is None:
                raise self.error(f"cannot read '{self.text[self.position:self.position + 20]}'")
            self.position = match.end()
            value = match.group(0)
            if value[0].isspace() or value[0] == "\\" or value.startswith("/*"):
                continue
            return value
        return None

    def expect(self, expected):
        value = self.token()
        if value != expected:
            raise self.error(f"expected '{expected}', found '{value}'")

    def arguments(self):
        values = []
        while True:
            value = self.token()
            if value == ")":
                return values
            if value is None:
                raise self.error("unexpected end of file in an argument list")
            if value != ",":
                values.append(unquote(value))

    def skip_group(self):
        depth = 1
        for match in LIBERTY_SKIP.finditer(self.text, self.position):
            value = match.group(0)
            if value == "{":
                depth += 1
            elif value == "}":
                depth -= 1
                if depth == 0:
                    self.position = match.end()
                    return
        raise self.error("unexpected end of file in a group")

    def group_body(self, group):
        kept = KEPT_GROUPS.get(group.kind, ())
        while True:
            name = self.token()
            if name is None:
                raise self.error(f"unexpected end of file in {group.kind} {group.arguments}")
            if name == "}":
                return
            if name == ";":
                continue
            following = self.token()
            if following == ":":
                value = self.token()
                if value is None or value in "{}();:,":
                    raise self.error(f"attribute {name} has no value")
                group.attributes[name] = unquote(value)
                after = self.token()
                if after != ";":
                    self.pending = after
            elif following == "(":
                arguments = self.arguments()
                after = self.token()
                if after == "{":
                    if name in kept:
                        child = Group(name, arguments)
                        self.group_body(child)
                        group.groups.append(child)
                    else:
                        self.skip_group()
                elif after != ";":
                    self.pending = after
            else:
                raise self.error(f"cannot read statement '{name} {following}'")

    def library(self):
        self.expect("library")
        self.expect("(")
        library = Group("library", self.arguments())
        self.expect("{")
        self.group_body(library)
        if self.token() is not None:
            raise self.error("text after the library group")
        return library


def unquote(value):
    if value.startswith('"'):
        return re.sub(r"\\[ \t\r]*\n", " ", value[1:-1])
    return value


class Cell:
    def __init__(self, group, source):
        self.name = group.arguments[0]
        self.source = source
        self.pins = pin_table(group)
        self.sequential = group.children(*SEQUENTIAL_GROUPS)
        tests = group.children("test_cell")
        if len(tests) > 1:
            raise CheckError(f"{source}: cell {self.name} has {len(tests)} test_cell groups")
        self.test = tests[0] if tests else None
        self.test_pins = pin_table(self.test) if self.test else {}

    def direction(self, pin):
        return self.pins[pin].get("direction") if pin in self.pins else None

    def inputs(self):
        return [pin for pin, attributes in self.pins.items() if attributes.get("direction") == "input"]

    def outputs(self):
        return [pin for pin, attributes in self.pins.items() if attributes.get("direction") in ("output", "inout")]


def pin_table(group):
    pins = {}
    for pin in group.children("pin"):
        for name in pin.arguments:
            pins[name] = dict(pin.attributes)
    for bus in group.children("bus", "bundle"):
        for name in bus.arguments:
            pins[name] = dict(bus.attributes)
    return pins


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except (OSError, EOFError) as error:
            raise CheckError(f"cannot read {path}: {error}")
        library = LibertyReader(text, path).library()
        found = library.children("cell")
        if not found:
            raise CheckError(f"{path} has no cell")
        for group in found:
            if not group.arguments:
                raise CheckError(f"{path}: a cell without a name")
            cell = Cell(group, path)
            cells.setdefault(cell.name, []).append(cell)
    return cells


# BOOLEAN FUNCTIONS
# Inversion binds tightest, then XOR, AND and OR, as Liberty defines them. A space between two operands is an AND.
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])(?![\w])|([!'()*&+|^]))")


class Expression:
    def __init__(self, text, source):
        self.text = text
        self.source = source
        self.tokens = []
        position = 0
        while position < len(text):
            if text[position:].strip() == "":
                break
            match = EXPRESSION_TOKEN.match(text, position)
            if match is None:
                raise CheckError(f"{source}: cannot read function '{text}'")
            position = match.end()
            self.tokens.append(match.group(match.lastindex))
        self.index = 0
        self.tree = self.either()
        if self.index != len(self.tokens):
            raise CheckError(f"{source}: cannot read function '{text}'")
        self.names = sorted(collect_names(self.tree))

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        value = self.peek()
        if value is None:
            raise CheckError(f"{self.source}: function '{self.text}' ends early")
        self.index += 1
        return value

    def either(self):
        terms = [self.both()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.both())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def both(self):
        factors = [self.exclusive()]
        while True:
            following = self.peek()
            if following in ("*", "&"):
                self.take()
            elif following is None or following in ("+", "|", ")", "^", "'"):
                break
            factors.append(self.exclusive())
        return ("and", factors) if len(factors) > 1 else factors[0]

    def exclusive(self):
        operands = [self.inverted()]
        while self.peek() == "^":
            self.take()
            operands.append(self.inverted())
        return ("xor", operands) if len(operands) > 1 else operands[0]

    def inverted(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.inverted())
        node = self.primary()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def primary(self):
        value = self.take()
        if value == "(":
            node = self.either()
            if self.take() != ")":
                raise CheckError(f"{self.source}: unbalanced function '{self.text}'")
            return node
        if value in ("0", "1"):
            return ("constant", int(value))
        if re.match(r"[A-Za-z_]", value):
            return ("name", value)
        raise CheckError(f"{self.source}: cannot read function '{self.text}' at '{value}'")

    def value(self, assignment):
        return evaluate(self.tree, assignment)

    def reads(self, name, fixed):
        return depends(self, name, fixed)


def collect_names(node):
    if node[0] == "name":
        return {node[1]}
    if node[0] == "constant":
        return set()
    if node[0] == "not":
        return collect_names(node[1])
    return set().union(*(collect_names(child) for child in node[1]))


def evaluate(node, assignment):
    kind = node[0]
    if kind == "name":
        return assignment[node[1]]
    if kind == "constant":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], assignment)
    values = [evaluate(child, assignment) for child in node[1]]
    if kind == "and":
        return int(all(values))
    if kind == "or":
        return int(any(values))
    return sum(values) % 2


def assignments(names, fixed):
    free = [name for name in names if name not in fixed]
    for values in itertools.product((0, 1), repeat=len(free)):
        assignment = dict(fixed)
        assignment.update(zip(free, values))
        yield assignment


def depends(expression, name, fixed):
    # Flipping the name changes the function for some values of the other inputs
    if name not in expression.names:
        return False
    for assignment in assignments(expression.names, dict(fixed, **{name: 0})):
        if expression.value(assignment) != expression.value(dict(assignment, **{name: 1})):
            return True
    return False


def known_value(expression, known):
    # A value only where every completion of the unknown inputs agrees
    results = {expression.value(assignment) for assignment in assignments(expression.names, known)}
    return results.pop() if len(results) == 1 else None


# STATE TABLES
# Inputs take levels or edges and internal nodes take levels. The next state is compared over every scan-in value.
TABLE_INPUT = {"L": "L", "H": "H", "-": "LHRF", "L/H": "LH", "H/L": "LH", "R": "R", "F": "F", "~R": "LHF", "~F": "LHR"}
TABLE_STATE = {"L": "L", "H": "H", "-": "LH", "L/H": "LH", "H/L": "LH"}


class StateTable:
    def __init__(self, group, source):
        if len(group.arguments) != 2 or "table" not in group.attributes:
            raise CheckError(f"{source}: cannot read statetable {group.arguments}")
        self.inputs = group.arguments[0].split()
        self.nodes = group.arguments[1].split()
        self.rows = []
        for row in group.attributes["table"].split(","):
            fields = [field.split() for field in row.split(":")]
            if len(fields) != 3 or len(fields[0]) != len(self.inputs) or not len(fields[1]) == len(fields[2]) == len(self.nodes):
                raise CheckError(f"{source}: cannot read statetable row '{row.strip()}'")
            for symbol in fields[0]:
                if symbol not in TABLE_INPUT:
                    raise CheckError(f"{source}: statetable input symbol {symbol}")
            for symbol in fields[1]:
                if symbol not in TABLE_STATE:
                    raise CheckError(f"{source}: statetable state symbol {symbol}")
            self.rows.append(fields)

    def next_state(self, inputs, state):
        results = set()
        for row_inputs, row_state, row_next in self.rows:
            if all(inputs[name] in TABLE_INPUT[symbol] for name, symbol in zip(self.inputs, row_inputs)) and \
                    all(state[name] in TABLE_STATE[symbol] for name, symbol in zip(self.nodes, row_state)):
                results.add(tuple(state[name] if symbol == "N" else symbol for name, symbol in zip(self.nodes, row_next)))
        if len(results) > 1:
            return ("conflict",)
        return results.pop() if results else ("unspecified",)

    def reads(self, name, fixed):
        if name not in self.inputs:
            return False
        fixed = {pin: "LH"[value] for pin, value in fixed.items()}
        free = [node for node in self.inputs if node not in fixed and node != name]
        for values in itertools.product("LHRF", repeat=len(free)):
            inputs = dict(fixed)
            inputs.update(zip(free, values))
            for state_values in itertools.product("LH", repeat=len(self.nodes)):
                state = dict(zip(self.nodes, state_values))
                outcomes = {self.next_state(dict(inputs, **{name: level}), state) for level in "LHRF"}
                if len(outcomes) > 1:
                    return True
        return False


# SCAN CELLS
# Roles come from the test_cell's signal_type where the Liberty gives one, else from the kit's pin names SI and SE,
# which are also the pins that the functional SDC's false path names
def scan_roles(cell):
    pins = cell.test_pins if cell.test else cell.pins
    scan_inputs = [pin for pin, attributes in pins.items() if attributes.get("signal_type") == "test_scan_in"]
    enables = [(pin, 1) for pin, attributes in pins.items() if attributes.get("signal_type") == "test_scan_enable"]
    enables += [(pin, 0) for pin, attributes in pins.items() if attributes.get("signal_type") == "test_scan_enable_inverted"]
    if not scan_inputs and not cell.test and cell.direction("SI") == "input":
        scan_inputs = ["SI"]
        if cell.direction("SE") == "input":
            enables = [("SE", 1)]
    return scan_inputs, enables


def is_scan_cell(definitions):
    return any(scan_roles(cell)[0] for cell in definitions)


def describe(names):
    return ", ".join(names) if names else "nothing"


def check_scan_cell(cell):
    problems = []
    scan_inputs, enables = scan_roles(cell)
    where = f"{cell.name} in {os.path.basename(cell.source)}"
    if len(enables) != 1:
        return [f"{where}: {len(enables)} scan enable pins"], None
    enable, active = enables[0]
    inactive = 1 - active
    groups = cell.test.children(*SEQUENTIAL_GROUPS) if cell.test else cell.sequential
    pins = cell.test_pins if cell.test else cell.pins
    if len(groups) != 1:
        return [f"{where}: {len(groups)} state groups"], None
    group = groups[0]
    data_inputs = [pin for pin, attributes in pins.items()
                   if attributes.get("direction") == "input" and pin != enable and pin not in scan_inputs]

    if group.kind == "statetable":
        table = StateTable(group, where)
        clock_like = {name for row in table.rows for name, symbol in zip(table.inputs, row[0]) if symbol in EDGE_SYMBOLS}
        checks = [("statetable", table)]
    else:
        checks = []
        for attribute in STATE_FUNCTIONS[group.kind]:
            if attribute in group.attributes:
                checks.append((attribute, Expression(group.attributes[attribute], where)))
        if not checks or STATE_FUNCTIONS[group.kind][0] not in group.attributes:
            return [f"{where}: {group.kind} group has no {STATE_FUNCTIONS[group.kind][0]}"], None
        clocks = [expression.names for attribute, expression in checks if attribute in CLOCK_ATTRIBUTES]
        clock_like = set().union(*clocks)

    # SCAN ENABLE INACTIVE
    for attribute, function in checks:
        for scan_input in scan_inputs:
            if function.reads(scan_input, {enable: inactive}):
                text = f" \"{function.text}\"" if attribute != "statetable" else ""
                problems.append(f"{where}: {attribute}{text} reads {scan_input} with {enable} at {inactive}")
    output_pins = {**cell.pins, **cell.test_pins}
    for pin, attributes in sorted(output_pins.items()):
        if attributes.get("direction") in ("output", "inout") and "function" in attributes:
            function = Expression(attributes["function"], where)
            for scan_input in scan_inputs:
                if function.reads(scan_input, {enable: inactive}):
                    problems.append(f"{where}: output {pin} \"{function.text}\" reads {scan_input} with {enable} at {inactive}")

    # SCAN ENABLE ACTIVE
    # The state must read the scan input alone, which shows that the pins' roles are the right way round
    state_function = checks[0][1]
    candidates = [pin for pin in scan_inputs + data_inputs if pin not in clock_like]
    shift_reads = [pin for pin in candidates if state_function.reads(pin, {enable: active})]
    capture_reads = [pin for pin in candidates if state_function.reads(pin, {enable: inactive})]
    if sorted(shift_reads) != sorted(scan_inputs):
        problems.append(f"{where}: with {enable} at {active} the state reads {describe(shift_reads)}, not the scan input alone")
    if not capture_reads:
        problems.append(f"{where}: with {enable} at {inactive} the state reads no data input")
    summary = (f"{checks[0][0]} reads {describe(capture_reads)} with {enable} at {inactive}, "
               f"{describe(shift_reads)} with {enable} at {active}")
    return problems, summary


# NETLISTS
class Design:
    def __init__(self, path, modules, cells, blocks):
        used = {cell for module in modules.values() for cell, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(modules) != 1 or len(tops) != 1:
            raise CheckError(f"{path}: expected one flat module, found {', '.join(sorted(modules)) or 'none'}")
        self.path = path
        self.module = modules[tops[0]]
        self.cells = cells
        self.blocks = blocks
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        for cell, instance, pins in self.module.instances:
            connections = {}
            for pin, bits in pins.items():
                names = self.pin_bits(cell, instance, pin, len(bits))
                direction = self.direction(cell, instance, pin)
                for name, bit in zip(names, bits):
                    connections[name] = bit
                    if direction in ("output", "inout"):
                        self.drivers.setdefault(bit, []).append((instance, name))
                    if direction in ("input", "inout"):
                        self.loads.setdefault(bit, []).append((instance, name))
            self.instances[instance] = (cell, connections)
        for index, (left, right) in enumerate(self.module.assigns):
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)}")
            for offset, (target, source) in enumerate(zip(left, right)):
                instance = f"assign {index}.{offset}"
                self.instances[instance] = ("assign", {"A": source, "Y": target})
                self.loads.setdefault(source, []).append((instance, "A"))
                self.drivers.setdefault(target, []).append((instance, "Y"))
        for direction in ("input", "output", "inout"):
            for bit in self.module.port_bits(direction):
                if direction in ("input", "inout"):
                    self.drivers.setdefault(bit, []).append(("port", bit))
                if direction in ("output", "inout"):
                    self.loads.setdefault(bit, []).append(("port", bit))

    def pin_bits(self, cell, instance, pin, width):
        if width == 0:
            return []
        if cell in self.blocks:
            names = self.blocks[cell].bits(pin)
            if len(names) != width:
                raise CheckError(f"{self.path}: {instance} pin {pin} has {width} bits, {cell} has {len(names)}")
            return names
        return [pin] if width == 1 else [f"{pin}[{width - 1 - offset}]" for offset in range(width)]

    def direction(self, cell, instance, pin):
        if cell in self.blocks:
            direction = self.blocks[cell].direction.get(pin)
        elif cell in self.cells:
            direction = self.cells[cell][0].direction(pin)
        else:
            raise CheckError(f"{self.path}: cell {cell} of {instance} is in no Liberty file and is not the tile")
        if direction is None:
            raise CheckError(f"{self.path}: {cell} has no pin {pin} ({instance})")
        return direction

    def net(self, instance, pin):
        return self.instances[instance][1].get(pin)

    def cell_of(self, instance):
        return self.instances[instance][0]


class Kinds:
    # What each cell is to a scan path, from its Liberty functions
    def __init__(self, cells, blocks):
        self.cells = cells
        self.blocks = blocks
        self.cache = {}

    def __call__(self, name):
        if name not in self.cache:
            self.cache[name] = self.classify(name)
        return self.cache[name]

    def classify(self, name):
        if name == "assign":
            return {"kind": "buffer", "input": "A", "output": "Y"}
        if name in self.blocks:
            return {"kind": "block"}
        cell = self.cells[name][0]
        outputs = cell.outputs()
        inputs = cell.inputs()
        if is_scan_cell(self.cells[name]):
            scan_inputs, enables = scan_roles(cell)
            return {"kind": "scan", "scan_inputs": scan_inputs, "enables": enables, "outputs": outputs}
        if cell.test or cell.sequential:
            latches = [group for group in cell.sequential if group.kind == "latch"]
            if len(cell.sequential) == 1 and latches and "data_in" in latches[0].attributes:
                data = Expression(latches[0].attributes["data_in"], name).names
                return {"kind": "latch", "data": data, "outputs": outputs}
            return {"kind": "sequential"}
        functions = {pin: Expression(cell.pins[pin]["function"], name) for pin in outputs if "function" in cell.pins[pin]}
        if not functions:
            return {"kind": "macro"}
        if len(outputs) == 1 and len(inputs) == 1 and outputs[0] in functions:
            function = functions[outputs[0]]
            values = [function.value({inputs[0]: value}) for value in (0, 1)] if function.names == inputs else None
            if values == [0, 1]:
                return {"kind": "buffer", "input": inputs[0], "output": outputs[0]}
            if values == [1, 0]:
                return {"kind": "inverter", "input": inputs[0], "output": outputs[0]}
        return {"kind": "logic", "functions": functions}


def scan_instances(design, kinds):
    return [(instance, kinds(cell)) for instance, (cell, _) in design.instances.items() if kinds(cell)["kind"] == "scan"]


def block_instances(design):
    return [(instance, cell) for instance, (cell, _) in design.instances.items() if cell in design.blocks]


# SCAN ENABLE AT ZERO
# Constants spread from scan_en at 0 and from tie cells through every combinational cell
def constant_nets(design, kinds):
    values = {}
    pending = []

    def assign(net, value):
        if net is not None and net not in values:
            values[net] = value
            pending.append(net)

    for net in design.loads:
        if net.startswith("'b"):
            assign(net, int(net[2:]) if net[2:] in ("0", "1") else None)
    for bit in design.module.bits(SCAN_ENABLE_PORT):
        if design.module.direction.get(SCAN_ENABLE_PORT) != "input":
            raise CheckError(f"{design.path}: no input port {SCAN_ENABLE_PORT}")
        assign(bit, 0)
    for instance, (cell, connections) in design.instances.items():
        kind = kinds(cell)
        if kind["kind"] == "logic":
            for pin, function in kind["functions"].items():
                if not function.names:
                    assign(connections.get(pin), function.value({}))

    while pending:
        net = pending.pop()
        for instance, pin in design.loads.get(net, []):
            if instance == "port":
                continue
            cell, connections = design.instances[instance]
            kind = kinds(cell)
            if kind["kind"] in ("buffer", "inverter"):
                value = values[net]
                if value is not None:
                    assign(connections.get(kind["output"]), value if kind["kind"] == "buffer" else 1 - value)
            elif kind["kind"] == "logic":
                for output, function in kind["functions"].items():
                    known = {}
                    for name in function.names:
                        value = values.get(connections.get(name))
                        if value is not None:
                            known[name] = value
                    result = known_value(function, known)
                    if result is not None:
                        assign(connections.get(output), result)
    return values


def check_scan_enable(design, kinds, label):
    values = constant_nets(design, kinds)
    problems = []
    count = 0
    for instance, kind in scan_instances(design, kinds):
        for pin, active in kind["enables"]:
            count += 1
            net = design.net(instance, pin)
            if values.get(net) != 1 - active:
                state = "open" if net is None else f"on {net}, {'unknown' if values.get(net) is None else values[net]}"
                problems.append(f"{label} {instance}/{pin} {state} with {SCAN_ENABLE_PORT} at 0")
    blocks = 0
    for instance, cell in block_instances(design):
        for bit in design.blocks[cell].bits(SCAN_ENABLE_PORT):
            blocks += 1
            net = design.net(instance, bit)
            if values.get(net) != 0:
                problems.append(f"{label} {instance}/{bit} not 0 with {SCAN_ENABLE_PORT} at 0")
    return count, blocks, problems


# TILE SCAN INPUTS
# Each scan_in port is followed through buffers, inverters and latches, and every load must be a scan input or scan_out
def check_tile_scan_inputs(design, kinds):
    problems = []
    reached = set()
    passed = {"buffer": set(), "inverter": set(), "latch": set()}
    outputs = set()
    ports = design.module.bits(SCAN_IN_PORT)
    if not ports or design.module.direction.get(SCAN_IN_PORT) != "input":
        raise CheckError(f"{design.path}: no input port {SCAN_IN_PORT}")
    for port in ports:
        pending = [port]
        seen = set()
        port_reached = 0
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in design.loads.get(net, []):
                if instance == "port":
                    if re.fullmatch(rf"{SCAN_OUT_PORT}(\[\d+\])?", pin):
                        outputs.add(pin)
                    else:
                        problems.append(f"{port} reaches output port {pin}")
                    continue
                cell, connections = design.instances[instance]
                kind = kinds(cell)
                if kind["kind"] in ("buffer", "inverter") and pin == kind["input"]:
                    passed[kind["kind"]].add(instance)
                    pending.append(connections.get(kind["output"]))
                elif kind["kind"] == "latch" and pin in kind["data"]:
                    passed["latch"].add(instance)
                    pending.extend(connections.get(output) for output in kind["outputs"])
                elif kind["kind"] == "scan" and pin in kind["scan_inputs"]:
                    reached.add((instance, pin))
                    port_reached += 1
                else:
                    problems.append(f"{port} reaches {cell} {instance}/{pin} on net {net}")
        if port_reached == 0:
            problems.append(f"{port} reaches no scan input")
    counts = (f"ports {len(ports)} reach {len(reached)} scan inputs and {len(outputs)} {SCAN_OUT_PORT} ports through "
              f"{len(passed['buffer'])} buffers, {len(passed['inverter'])} inverters and {len(passed['latch'])} latches")
    return counts, problems


# SCAN SOURCES
# Every scan input, tile scan_in pin and scan_out port is traced back through buffers, inverters and lockup latches
def trace_source(design, kinds, net, passed):
    seen = set()
    while True:
        if net in seen:
            return None, f"loop at {net}"
        seen.add(net)
        if net is None:
            return None, "open pin"
        drivers = design.drivers.get(net, [])
        if net.startswith("'b"):
            return None, f"constant {net}"
        if len(drivers) != 1:
            return None, f"net {net} has {len(drivers)} drivers"
        instance, pin = drivers[0]
        if instance == "port":
            if re.fullmatch(rf"{SCAN_IN_PORT}(\[\d+\])?", pin):
                return "scan_in ports", None
            return None, f"input port {pin}"
        cell, connections = design.instances[instance]
        kind = kinds(cell)
        if kind["kind"] in ("buffer", "inverter"):
            passed[kind["kind"]].add(instance)
            net = connections.get(kind["input"])
        elif kind["kind"] == "latch":
            if len(kind["data"]) != 1:
                return None, f"latch {instance} has {len(kind['data'])} data pins"
            passed["latch"].add(instance)
            net = connections.get(kind["data"][0])
        elif kind["kind"] == "scan":
            return "scan flop outputs", None
        elif kind["kind"] == "block" and re.fullmatch(rf"{SCAN_OUT_PORT}\[\d+\]|{SCAN_OUT_PORT}", pin):
            return "tile scan_out pins", None
        else:
            return None, f"{cell} {instance}/{pin}"


def check_scan_sources(design, kinds, label):
    targets = []
    for instance, kind in scan_instances(design, kinds):
        targets.extend((f"{instance}/{pin}", design.net(instance, pin), "scan inputs") for pin in kind["scan_inputs"])
    for instance, cell in block_instances(design):
        for bit in design.blocks[cell].bits(SCAN_IN_PORT):
            targets.append((f"{instance}/{bit}", design.net(instance, bit), "tile scan_in pins"))
    targets.extend((bit, bit, f"{SCAN_OUT_PORT} ports") for bit in design.module.bits(SCAN_OUT_PORT))
    passed = {"buffer": set(), "inverter": set(), "latch": set()}
    sinks = {}
    sources = {}
    problems = []
    for name, net, group in targets:
        sinks[group] = sinks.get(group, 0) + 1
        source, problem = trace_source(design, kinds, net, passed)
        if problem:
            problems.append(f"{label} {name} driven by {problem}")
        else:
            sources[source] = sources.get(source, 0) + 1
    counts = (f"{label} " + ", ".join(f"{count} {group}" for group, count in sinks.items()) + " from " +
              ", ".join(f"{count} {source}" for source, count in sorted(sources.items())) +
              f" through {len(passed['buffer'])} buffers, {len(passed['inverter'])} inverters, {len(passed['latch'])} lockup latches")
    return sum(sinks.values()), counts, problems


# LOCKUP LATCH LOADS
# Each latch output is followed through buffers, inverters and further latches, and every load must be a scan input,
# a tile scan_in pin or a scan_out port
def latch_instances(design, kinds):
    return [(instance, kinds(cell)) for instance, (cell, _) in design.instances.items() if kinds(cell)["kind"] == "latch"]


def check_lockup_loads(design, kinds, label):
    problems = []
    passed = {"buffer": set(), "inverter": set(), "latch": set()}
    sinks = {"scan inputs": set(), "tile scan_in pins": set(), f"{SCAN_OUT_PORT} ports": set()}
    latches = latch_instances(design, kinds)

    # A cell with a latch that the classifier does not take as one would escape the trace
    for instance, (cell, _) in design.instances.items():
        if kinds(cell)["kind"] == "sequential" and \
                any(group.kind in ("latch", "latch_bank") for group in design.cells[cell][0].sequential):
            problems.append(f"{label} {cell} {instance} holds a latch that the check cannot follow")

    for latch, kind in latches:
        pending = [design.net(latch, output) for output in kind["outputs"]]
        seen = set()
        latch_reached = 0
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in design.loads.get(net, []):
                if instance == "port":
                    if re.fullmatch(rf"{SCAN_OUT_PORT}(\[\d+\])?", pin):
                        sinks[f"{SCAN_OUT_PORT} ports"].add(pin)
                        latch_reached += 1
                    else:
                        problems.append(f"{label} latch {latch} reaches output port {pin}")
                    continue
                cell, connections = design.instances[instance]
                load = kinds(cell)
                if load["kind"] in ("buffer", "inverter") and pin == load["input"]:
                    passed[load["kind"]].add(instance)
                    pending.append(connections.get(load["output"]))
                elif load["kind"] == "latch" and pin in load["data"]:
                    passed["latch"].add(instance)
                    pending.extend(connections.get(output) for output in load["outputs"])
                elif load["kind"] == "scan" and pin in load["scan_inputs"]:
                    sinks["scan inputs"].add((instance, pin))
                    latch_reached += 1
                elif load["kind"] == "block" and re.fullmatch(rf"{SCAN_IN_PORT}(\[\d+\])?", pin):
                    sinks["tile scan_in pins"].add((instance, pin))
                    latch_reached += 1
                else:
                    problems.append(f"{label} latch {latch} reaches {cell} {instance}/{pin} on net {net}")
        if latch_reached == 0:
            problems.append(f"{label} latch {latch} reaches no scan input")
    if not latches:
        return 0, f"{label} has no latch", problems
    counts = (f"{label} {len(latches)} latches reach " + ", ".join(f"{len(reached)} {group}" for group, reached in sinks.items()) +
              f" through {len(passed['buffer'])} buffers, {len(passed['inverter'])} inverters and {len(passed['latch'])} latches")
    return len(latches), counts, problems


# REPORT
def report(name, problems, counts):
    if problems:
        shown = "; ".join(problems[:5])
        more = f"; and {len(problems) - 5} more" if len(problems) > 5 else ""
        print(f"CHECK {NAME} {name} FAIL {len(problems)} {'problem' if len(problems) == 1 else 'problems'}: {shown}{more}")
        return False
    print(f"CHECK {NAME} {name} PASS {counts}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    arguments = parser.parse_args()

    try:
        for path in arguments.liberty + [arguments.tile_netlist, arguments.top_netlist]:
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")

        # INPUTS
        cells = read_liberty(arguments.liberty)
        tile_modules = netlist.read_modules(arguments.tile_netlist)
        tile = Design(arguments.tile_netlist, tile_modules, cells, {})
        blocks = {tile.module.name: tile.module}
        top = Design(arguments.top_netlist, netlist.read_modules(arguments.top_netlist), cells, blocks)
        if not block_instances(top):
            raise CheckError(f"{arguments.top_netlist} instantiates no {', '.join(blocks)}")
        kinds = Kinds(cells, blocks)
        print(f"read {len(arguments.liberty)} Liberty files with {len(cells)} cells, tile {tile.module.name} "
              f"{len(tile.instances)} instances, top {top.module.name} {len(top.instances)} instances")
    except (CheckError, netlist.NetlistError) as error:
        print(f"CHECK {NAME} FAIL cannot check: {error}")
        sys.exit(1)

    results = []
    try:
        # SCAN CELLS
        used = sorted({cell for design in (tile, top) for cell, _ in design.instances.values() if cell in cells})
        scan_cells = [cell for cell in used if is_scan_cell(cells[cell])]
        problems = []
        definitions = 0
        for name in scan_cells:
            summaries = set()
            for cell in cells[name]:
                if not scan_roles(cell)[0]:
                    problems.append(f"{name} in {os.path.basename(cell.source)} has no scan input")
                    continue
                definitions += 1
                cell_problems, summary = check_scan_cell(cell)
                problems.extend(cell_problems)
                summaries.add(summary)
            print(f"{name}: {len(cells[name])} Liberty files, " + "; ".join(sorted(str(summary) for summary in summaries)))
        if not scan_cells:
            problems.append("the netlists use no scan cell")
        results.append(report("liberty", problems, f"scan cells {len(scan_cells)} in {definitions} Liberty definitions: "
                                                   "with the scan enable inactive no state function or output reads SI"))

        # SCAN ENABLE
        tile_count, _, tile_problems = check_scan_enable(tile, kinds, tile.module.name)
        top_count, top_blocks, top_problems = check_scan_enable(top, kinds, top.module.name)
        problems = tile_problems + top_problems
        if tile_count == 0 or top_count == 0:
            problems.append("a netlist has no scan enable pin")
        counts = (f"{tile.module.name} {tile_count} and {top.module.name} {top_count} scan enable pins "
                  f"and {top_blocks} tile {SCAN_ENABLE_PORT} pins inactive with {SCAN_ENABLE_PORT} at 0")
        results.append(report("scan_enable", problems, counts))

        # TILE SCAN INPUTS
        counts, problems = check_tile_scan_inputs(tile, kinds)
        results.append(report("tile_scan_in", problems, f"{tile.module.name} {counts}, nothing else"))

        # SCAN SOURCES
        tile_sinks, tile_counts, tile_problems = check_scan_sources(tile, kinds, tile.module.name)
        top_sinks, top_counts, top_problems = check_scan_sources(top, kinds, top.module.name)
        problems = tile_problems + top_problems
        if tile_sinks == 0 or top_sinks == 0:
            problems.append("a netlist has no scan input to trace")
        results.append(report("scan_sources", problems, f"{tile_counts}; {top_counts}"))

        # LOCKUP LATCH LOADS
        # The functional mode's false path to the D pins of the top's latches would match nothing without them
        _, tile_counts, tile_problems = check_lockup_loads(tile, kinds, tile.module.name)
        top_latches, top_counts, top_problems = check_lockup_loads(top, kinds, top.module.name)
        problems = tile_problems + top_problems
        if top_latches == 0:
            problems.append(f"{top.module.name} has no latch")
        results.append(report("lockup_loads", problems, f"{tile_counts}; {top_counts}, nothing else"))
    except (CheckError, netlist.NetlistError) as error:
        print(f"CHECK {NAME} FAIL cannot check: {error}")
        sys.exit(1)

    if len(results) != len(PROPERTIES) or not all(results):
        sys.exit(1)


main()
