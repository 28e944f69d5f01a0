# ============================================================================
# netlist.py : structural Verilog reader and scan chain tracer
# ============================================================================
import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", " ", text)
    return [match.group() for match in TOKEN.finditer(text)]


# ----------------------------------------------------------------------------
# Modules
# ----------------------------------------------------------------------------
class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port, port_direction in self.ports.items()
                if port_direction == direction for bit in self.bits(port)]

    # Nets joined by assign statements share one name.
    def net(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected '{expected}' but found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = self.expression(module)
            while self.peek() == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        if token == ")":
            return []
        self.take()
        constant = re.match(r"(\d+)'[bB]([01xXzZ_]+)$", token)
        if constant:
            digits = constant.group(2).replace("_", "")
            width = int(constant.group(1))
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return module.bits(token)

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.skip_to(";")
        while self.peek() != "endmodule":
            keyword = self.take()
            if keyword in ("input", "output", "inout", "wire"):
                bus = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if bus:
                        module.ranges[name] = bus
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of unequal widths")
                for target, source in zip(left, right):
                    target, source = module.net(target), module.net(source)
                    if target != source:
                        module.aliases[target] = source
            else:
                instance = Instance(keyword, self.take())
                if self.peek() == "#":
                    raise NetlistError(f"{module.name}: parameters on {instance.name}")
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances[instance.name] = instance
        self.take("endmodule")
        return module


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = Parser(tokens_of(handle.read()))
        while parser.peek() is not None:
            module = parser.module()
            modules[module.name] = module
    return modules


def cell_names(modules):
    return {instance.cell for module in modules.values()
            for instance in module.instances.values() if instance.cell not in modules}


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
# Pin bits are numbered from the widths that the cell or module declares,
# most significant first, as Verilog connects a concatenation.
class Design:
    def __init__(self, modules, cells, top):
        if top not in modules:
            raise NetlistError(f"module {top} is not in the netlists")
        self.modules = modules
        self.cells = cells
        self.top = top
        self.drivers = {}
        self.inputs = {}
        self.chains = {}
        self.roots = {}
        for module in modules.values():
            self.connect(module)

    def pin_bits(self, instance):
        if instance.cell in self.modules:
            sub = self.modules[instance.cell]
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                directions = sub.ports.get(pin)
                names = sub.bits(pin)
                if directions is None or len(names) != len(bits):
                    raise NetlistError(f"{instance.name}: pin {pin} does not match {sub.name}")
                for name, bit in zip(names, bits):
                    yield name, directions, bit
            return
        cell = self.cells[instance.cell]
        for pin, bits in instance.pins.items():
            if not bits:
                continue
            if pin not in cell.pins:
                raise NetlistError(f"{instance.name}: {instance.cell} has no pin {pin}")
            direction, width = cell.pins[pin]
            if len(bits) != max(width, 1):
                raise NetlistError(f"{instance.name}: pin {pin} has {len(bits)} bits")
            for index, bit in enumerate(bits):
                name = f"{pin}[{width - 1 - index}]" if width else pin
                yield name, direction, bit

    def connect(self, module):
        drivers = {}
        inputs = {}
        for bit in module.port_bits("input"):
            drivers.setdefault(module.net(bit), []).append(("port", bit))
        for instance in module.instances.values():
            pins = {}
            for name, direction, bit in self.pin_bits(instance):
                net = module.net(bit)
                pins[name] = net
                if direction == "output" and not net.startswith("1'b"):
                    drivers.setdefault(net, []).append((instance, name))
            inputs[instance.name] = pins
        self.drivers[module.name] = drivers
        self.inputs[module.name] = inputs

    def pin_net(self, module, instance, pin):
        return self.inputs[module.name][instance.name].get(pin)

    def driver(self, module, net):
        if net is None:
            raise NetlistError(f"{module.name}: unconnected pin")
        if net.startswith("1'b"):
            raise NetlistError(f"{module.name}: tied to {net}")
        found = self.drivers[module.name].get(net, [])
        if len(found) != 1:
            names = [f"port {source}" if kind == "port" else f"{kind.cell} {kind.name}/{source}"
                     for kind, source in found]
            raise NetlistError(f"{module.name}: net {net} has {len(found)} drivers "
                               f"({', '.join(names) or 'none'})")
        return found[0]

    # ------------------------------------------------------------------------
    # Chain trace
    # ------------------------------------------------------------------------
    # Walk back from an output port bit through buffers, inverters and scan
    # flops (SI to QN) to an input port bit. Returns that port bit, the flops
    # from scan_out towards scan_in, and the inversion parity of the path.
    def trace(self, module_name, output_bit):
        key = (module_name, output_bit)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        flops = []
        parity = 0
        visited = set()
        net = module.net(output_bit)
        while True:
            if net in visited:
                raise NetlistError(f"{module.name}: loop at net {net}")
            visited.add(net)
            kind, pin = self.driver(module, net)
            if kind == "port":
                result = (pin, flops, parity)
                self.chains[key] = result
                return result
            instance = kind
            if instance.cell in self.modules:
                start, inner, inversion = self.trace(instance.cell, pin)
                flops += [f"{instance.name}/{flop}" for flop in inner]
                parity ^= inversion
                net = self.pin_net(module, instance, start)
                continue
            cell = self.cells[instance.cell]
            if cell.is_scan_flop() and pin == cell.outputs()[0]:
                inversion = cell.scan_inversion()
                if inversion is None:
                    raise NetlistError(f"{instance.name}: {cell.name} output does not follow SI")
                flops.append(instance.name)
                parity ^= inversion
                net = self.pin_net(module, instance, "SI")
                continue
            inversion = cell.buffer_inversion()
            if inversion is None:
                raise NetlistError(f"{module.name}: chain stops at {cell.name} {instance.name}")
            parity ^= inversion
            net = self.pin_net(module, instance, cell.inputs()[0])

    # ------------------------------------------------------------------------
    # Clock roots
    # ------------------------------------------------------------------------
    # The input port bit that clocks a pin, through buffers, inverters and
    # clock gates.
    def clock_root(self, module_name, net):
        key = (module_name, net)
        if key in self.roots:
            return self.roots[key]
        module = self.modules[module_name]
        start = net
        visited = set()
        while True:
            if net in visited:
                raise NetlistError(f"{module.name}: clock loop at net {net}")
            visited.add(net)
            kind, pin = self.driver(module, net)
            if kind == "port":
                self.roots[(module_name, start)] = pin
                return pin
            instance = kind
            if instance.cell in self.modules:
                raise NetlistError(f"{module.name}: clock {start} comes out of {instance.name}")
            cell = self.cells[instance.cell]
            if cell.gating is not None:
                net = self.pin_net(module, instance, cell.gating_clock)
            elif cell.buffer_inversion() is not None:
                net = self.pin_net(module, instance, cell.inputs()[0])
            else:
                raise NetlistError(f"{module.name}: clock {start} stops at {cell.name} {instance.name}")

    def flop_clock(self, path):
        parts = path.split("/")
        module = self.modules[self.top]
        chain = []
        for name in parts[:-1]:
            instance = module.instances[name]
            chain.append((module, instance))
            module = self.modules[instance.cell]
        instance = module.instances[parts[-1]]
        cell = self.cells[instance.cell]
        root = self.clock_root(module.name, self.pin_net(module, instance, cell.clock_input()))
        for parent, holder in reversed(chain):
            root = self.clock_root(parent.name, self.pin_net(parent, holder, root))
        return root

    # ------------------------------------------------------------------------
    # Scan flops
    # ------------------------------------------------------------------------
    def flops(self, module_name=None, prefix=""):
        module = self.modules[module_name or self.top]
        scan = []
        other = []
        for instance in module.instances.values():
            if instance.cell in self.modules:
                inner_scan, inner_other = self.flops(instance.cell, f"{prefix}{instance.name}/")
                scan += inner_scan
                other += inner_other
            elif self.cells[instance.cell].is_scan_flop():
                scan.append(prefix + instance.name)
            elif self.cells[instance.cell].state is not None:
                other.append(prefix + instance.name)
        return scan, other
