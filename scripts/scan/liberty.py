# ============================================================================
# liberty.py : cell functions from Liberty and behavioural models
# ============================================================================
import glob
import gzip
import os
import re

VT_BY_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


TIMING_CHECKS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling",
                 "recovery_rising", "recovery_falling", "removal_rising", "removal_falling",
                 "min_pulse_width", "minimum_period", "skew_rising", "skew_falling",
                 "nochange_high_high", "nochange_high_low", "nochange_low_high",
                 "nochange_low_low", "non_seq_setup_rising", "non_seq_setup_falling",
                 "non_seq_hold_rising", "non_seq_hold_falling"}


class LibertyError(Exception):
    pass


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------
# Liberty precedence, highest first: ! and postfix ', then ^, then * or
# juxtaposition, then + or |.
class Function:
    TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        for name, constant, symbol in self.TOKEN.findall(text):
            if name or constant or symbol.strip():
                self.tokens.append(name or constant or symbol)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise LibertyError(f"cannot read function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^"):
                return node
            node = ("and", node, self.parse_xor())

    def parse_xor(self):
        node = self.parse_not()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise LibertyError(f"unbalanced function '{self.text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise LibertyError(f"cannot read function '{self.text}'")
        return ("var", token)

    def variables(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "var":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.variables(child) for child in node[1:]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    def verilog(self, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "var":
            return node[1]
        if kind == "const":
            return f"1'b{node[1]}"
        if kind == "not":
            return f"~{self.verilog(node[1])}"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({self.verilog(node[1])} {operator} {self.verilog(node[2])})"


# ----------------------------------------------------------------------------
# Group reader
# ----------------------------------------------------------------------------
# Only the top two levels of a cell are kept: its own attributes, and the
# attributes of its pin, bus, ff, latch and statetable groups, with the
# related pin and type of each timing group of a pin. Timing and power
# tables below those are skipped by brace counting.
BRACE = re.compile(r"[{}]")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;\n]+?)\s*;")
HEADER = re.compile(r"(\w+)\s*\(([^)]*)\)\s*$")


def split_groups(text):
    flat = []
    groups = []
    depth = 0
    start = 0
    header_start = 0
    for match in BRACE.finditer(text):
        if match.group() == "{":
            if depth == 0:
                flat.append(text[start:match.start()])
                header_start = match.start()
            depth += 1
            if depth == 1:
                body_start = match.end()
        else:
            depth -= 1
            if depth == 0:
                header_text = flat.pop()
                cut = max(header_text.rfind(";"), header_text.rfind("}"))
                flat.append(header_text[:cut + 1])
                header = HEADER.search(header_text[cut + 1:].strip())
                if header:
                    groups.append((header.group(1), header.group(2).strip().strip('"'),
                                   text[body_start:match.start()]))
                start = match.end()
    flat.append(text[start:])
    return "".join(flat), groups


def attributes(text):
    values = {}
    for name, value in ATTRIBUTE.findall(text):
        values[name] = value.strip().strip('"')
    return values


def block_end(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise LibertyError("unbalanced braces")


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name, body, bus_widths):
        self.name = name
        own_text, groups = split_groups(body)
        own = attributes(own_text)
        self.gating = own.get("clock_gating_integrated_cell")
        self.pins = {}
        self.functions = {}
        self.state = None
        self.memory = False
        self.arcs = []
        for kind, argument, group_body in groups:
            group_text, pin_groups = split_groups(group_body)
            values = attributes(group_text)
            if kind in ("pin", "bus"):
                direction = values.get("direction")
                if direction not in ("input", "output", "inout"):
                    continue
                width = bus_widths.get(values.get("bus_type"), 1) if kind == "bus" else 0
                self.pins[argument] = (direction, width)
                if direction == "output":
                    self.read_arcs(argument, pin_groups)
                function = values.get("function") or values.get("state_function")
                if function and direction == "output":
                    self.functions[argument] = Function(function)
                if values.get("clock_gate_clock_pin") == "true":
                    self.gating_clock = argument
                if values.get("clock_gate_enable_pin") == "true":
                    self.gating_enable = argument
                if values.get("clock_gate_test_pin") == "true":
                    self.gating_test = argument
            elif kind in ("ff", "latch"):
                variables = [part.strip() for part in argument.split(",")]
                self.state = (kind, variables, values)
            elif kind == "memory":
                self.memory = True

    # Delay arcs into an output, one per related pin. Timing checks and
    # arcs from bus pins are left out.
    def read_arcs(self, pin, pin_groups):
        for kind, _, timing_body in pin_groups:
            if kind != "timing":
                continue
            values = attributes(split_groups(timing_body)[0])
            if values.get("timing_type", "combinational") in TIMING_CHECKS:
                continue
            for related in values.get("related_pin", "").split():
                if (related, pin) not in self.arcs:
                    self.arcs.append((related, pin))

    def inputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "output"]

    def is_sequential(self):
        return self.state is not None or self.gating is not None

    def is_scan_flop(self):
        return self.state is not None and self.state[0] == "ff" and \
            "SI" in self.pins and "SE" in self.pins

    # Inversion from SI to the single output with SE held high, or None
    # when the output does not follow SI.
    def scan_inversion(self):
        _, variables, values = self.state
        next_state = Function(values["next_state"])
        output = self.outputs()
        if len(output) != 1:
            return None
        seen = []
        for bit in (0, 1):
            inputs = {pin: 0 for pin in self.inputs()}
            inputs.update(SE=1, SI=bit)
            state = next_state.evaluate(inputs)
            inputs[variables[0]] = state
            inputs[variables[1]] = 1 - state
            seen.append(self.functions[output[0]].evaluate(inputs))
        if seen == [0, 1]:
            return 0
        if seen == [1, 0]:
            return 1
        return None

    # Inversion of a one-input, one-output gate, or None for any other cell.
    def buffer_inversion(self):
        if self.is_sequential() or len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return None
        function = self.functions.get(self.outputs()[0])
        if function is None or function.variables() != {self.inputs()[0]}:
            return None
        seen = [function.evaluate({self.inputs()[0]: bit}) for bit in (0, 1)]
        return {(0, 1): 0, (1, 0): 1}.get(tuple(seen))

    def clock_input(self):
        if self.gating is not None:
            return self.gating_clock
        if self.state is not None:
            clocked = self.state[2].get("clocked_on") or self.state[2].get("enable")
            return sorted(Function(clocked).variables())[0] if clocked else None
        return None


# ----------------------------------------------------------------------------
# Library search
# ----------------------------------------------------------------------------
def library_files(directory, cell_names):
    files = set()
    for name in cell_names:
        match = re.search(r"_ASAP7_75t_(\w+)$", name)
        if match and match.group(1) in VT_BY_SUFFIX:
            vt = VT_BY_SUFFIX[match.group(1)]
            files.update(glob.glob(os.path.join(directory, f"asap7sc7p5t_*_{vt}_TT_*.lib*")))
        else:
            files.update(glob.glob(os.path.join(directory, f"{name}.lib")))
    return sorted(path for path in files if "FAKE" not in path)


def read_cells(directory, cell_names):
    wanted = set(cell_names)
    cells = {}
    for path in library_files(directory, wanted):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        bus_widths = {}
        for type_match in re.finditer(r"type\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
            width = re.search(r"bit_width\s*:\s*(\d+)", type_match.group(2))
            if width:
                bus_widths[type_match.group(1)] = int(width.group(1))
        for match in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = block_end(text, match.end() - 1)
            cells[name] = Cell(name, text[match.end():end - 1], bus_widths)
    missing = wanted - set(cells)
    if missing:
        raise LibertyError(f"no Liberty cell for {', '.join(sorted(missing))}")
    return cells


# ----------------------------------------------------------------------------
# Verilog models
# ----------------------------------------------------------------------------
def port_declarations(cell):
    lines = []
    for pin, (direction, width) in cell.pins.items():
        bus = f" [{width - 1}:0]" if width else ""
        lines.append(f"  {direction}{bus} {pin};")
    return lines


def state_declarations(cell):
    _, (state, inverse), _ = cell.state
    lines = [f"  reg {state};"]
    if any(inverse in function.variables() for function in cell.functions.values()):
        lines.append(f"  wire {inverse} = ~{state};")
    return lines


def flop_model(cell):
    _, (state, _), values = cell.state
    lines = state_declarations(cell)
    clock = Function(values["clocked_on"]).verilog()
    next_state = Function(values["next_state"]).verilog()
    lines.append(f"  wire clock_event = {clock};")
    events = ["posedge clock_event"]
    clear = Function(values["clear"]).verilog() if "clear" in values else None
    preset = Function(values["preset"]).verilog() if "preset" in values else None
    if clear:
        lines.append(f"  wire clear_event = {clear};")
        events.append("posedge clear_event")
    if preset:
        lines.append(f"  wire preset_event = {preset};")
        events.append("posedge preset_event")
    lines.append(f"  always @({' or '.join(events)})")
    both = values.get("clear_preset_var1", "L")
    if clear and preset:
        lines.append(f"    if (clear_event && preset_event) {state} <= 1'b{int(both == 'H')};")
        lines.append(f"    else if (clear_event) {state} <= 1'b0;")
        lines.append(f"    else if (preset_event) {state} <= 1'b1;")
        lines.append(f"    else {state} <= {next_state};")
    elif clear or preset:
        event, value = ("clear_event", 0) if clear else ("preset_event", 1)
        lines.append(f"    if ({event}) {state} <= 1'b{value};")
        lines.append(f"    else {state} <= {next_state};")
    else:
        lines.append(f"    {state} <= {next_state};")
    return lines


def latch_model(cell):
    _, (state, _), values = cell.state
    if "clear" in values or "preset" in values:
        raise LibertyError(f"{cell.name}: latch with clear or preset has no model")
    enable = Function(values["enable"]).verilog()
    data = Function(values["data_in"]).verilog()
    return state_declarations(cell) + ["  always_latch",
                                       f"    if ({enable}) {state} <= {data};"]


# The enable is latched while the clock is low, so a glitch on it cannot
# reach the gated clock.
def gate_model(cell):
    if cell.gating != "latch_posedge_precontrol":
        raise LibertyError(f"{cell.name}: clock gate type {cell.gating} has no model")
    output = cell.outputs()[0]
    return ["  reg enable_latch;",
            "  always_latch",
            f"    if (!{cell.gating_clock}) enable_latch <= {cell.gating_enable} | {cell.gating_test};",
            f"  assign {output} = {cell.gating_clock} & enable_latch;"]


# Zero-delay module paths, one per Liberty arc, for an SDF to annotate.
def path_block(cell):
    scalar = {pin for pin, (_, width) in cell.pins.items() if not width}
    arcs = [(source, sink) for source, sink in cell.arcs if source in scalar and sink in scalar]
    if not arcs:
        return []
    return ["  specify"] + [f"    ({source} => {sink}) = 0;" for source, sink in arcs] + ["  endspecify"]


def cell_model(cell, paths=False):
    lines = [f"module {cell.name} ({', '.join(cell.pins)});"]
    lines += port_declarations(cell)
    if cell.gating is not None:
        lines += gate_model(cell)
    else:
        if cell.state is not None:
            lines += flop_model(cell) if cell.state[0] == "ff" else latch_model(cell)
        for pin in cell.outputs():
            if pin in cell.functions:
                lines.append(f"  assign {pin} = {cell.functions[pin].verilog()};")
            elif cell.memory:
                lines.append(f"  assign {pin} = '0;")
            else:
                raise LibertyError(f"{cell.name}: output {pin} has no function")
    if paths:
        lines += path_block(cell)
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(cells, path, paths=False):
    with open(path, "w") as handle:
        if paths:
            handle.write("// Behavioural models from Liberty functions, with module paths\n")
        else:
            handle.write("// Behavioural models from Liberty functions, zero delay\n")
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(cells):
            handle.write("\n" + cell_model(cells[name], paths))
