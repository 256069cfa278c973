import re

TOKEN = re.compile(
    r"(?P<skip>\s+|/\*.*?\*/|//[^\n]*|\(\*.*?\*\))"
    r"|\\(?P<escaped>\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>.)",
    re.S,
)
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "COUT_N", "SUM", "Z", "dout0", "dout1"}
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__se?df\w*_\d+")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+)_\d+")
OUTPUT_GATE = re.compile(r"sky130_fd_sc_hd__and2_\d+")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+")

CHAINS = 8


class NetlistError(Exception):
    pass


def plain(reference):
    """Instance or net name without Verilog escaping."""
    if reference.startswith("\\"):
        base, _, select = reference[1:].partition(" ")
        return base + select
    return reference


def escape(name):
    return name if SIMPLE.fullmatch(name) else f"\\{name} "


def constant_bits(text):
    size, _, value = text.partition("'")
    if not value:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].strip().replace("_", "").lower()
    width = int(size) if size else 32
    if base == 10:
        bits = format(int(digits), f"0{width}b")
    else:
        per_digit = {2: 1, 8: 3, 16: 4}[base]
        bits = ""
        for digit in digits:
            bits += digit * per_digit if digit in "xz?" else format(int(digit, base), f"0{per_digit}b")
        bits = bits.replace("?", "z")
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return [f"1'b{bit}" for bit in bits]


class Instance:
    def __init__(self, cell, reference, pins, span):
        self.cell = cell
        self.reference = reference
        self.name = plain(reference)
        self.pins = pins  # pin -> list of net references, most significant first
        self.span = span

    def net(self, pin):
        bits = self.pins.get(pin)
        return bits[0] if bits else None


class Chain:
    def __init__(self, index):
        self.index = index
        self.members = []
        self.inverted = False
        self.error = None


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.ports = {}  # port bit -> direction
        self.widths = {}  # vector -> bit indices, most significant first
        self.instances = {}
        self.order = []
        self.parent = {}
        self._parse()
        self._connect()

    # PARSING
    def _tokens(self):
        tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "skip":
                continue
            value = match.group(kind)
            if kind == "escaped":
                value = escape(value)
                kind = "name"
            tokens.append((kind, value, match.start(), match.end()))
        return tokens

    def _parse(self):
        self.tokens = self._tokens()
        self.position = 0
        while self.position < len(self.tokens):
            kind, value, start, _ = self.tokens[self.position]
            if value in ("module", "wire", "reg", "tri", "supply0", "supply1", "input", "output", "inout"):
                self._declaration(value)
            elif value == "endmodule":
                self.position += 1
            elif value == "assign":
                self._assign()
            elif kind == "name":
                self._instance()
            else:
                raise NetlistError(f"{self.path}: unexpected '{value}' at offset {start}")
        del self.tokens

    def _next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def _peek(self):
        return self.tokens[self.position][1]

    def _expect(self, symbol):
        _, value, start, _ = self._next()
        if value != symbol:
            raise NetlistError(f"{self.path}: expected '{symbol}' at offset {start}, found '{value}'")

    def _skip_statement(self):
        while self._next()[1] != ";":
            pass

    def _range(self):
        self._expect("[")
        first = int(self._next()[1])
        indices = [first]
        if self._peek() == ":":
            self.position += 1
            last = int(self._next()[1])
            step = 1 if last >= first else -1
            indices = list(range(first, last + step, step))
        self._expect("]")
        return indices

    def _declaration(self, keyword):
        self.position += 1
        if keyword == "module":
            self._skip_statement()
            return
        direction = keyword if keyword in ("input", "output", "inout") else None
        indices = None
        while self._peek() in ("wire", "reg", "signed"):
            self.position += 1
        if self._peek() == "[":
            indices = self._range()
        while True:
            kind, name, start, _ = self._next()
            if kind != "name":
                raise NetlistError(f"{self.path}: bad declaration at offset {start}")
            if indices is not None:
                self.widths[name] = indices
            if direction:
                for bit in self._bits(name):
                    self.ports[bit] = direction
            separator = self._next()[1]
            if separator == ";":
                return
            if separator != ",":
                self._skip_statement()
                return

    def _bits(self, name):
        if name in self.widths:
            return [f"{name}[{index}]" for index in self.widths[name]]
        return [name]

    def _expression(self):
        kind, value, start, _ = self._next()
        if value == "{":
            bits = []
            while True:
                bits += self._expression()
                separator = self._next()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.path}: bad concatenation near offset {start}")
        if kind == "number":
            return constant_bits(value)
        if kind != "name":
            raise NetlistError(f"{self.path}: bad expression '{value}' at offset {start}")
        if self._peek() == "[":
            return [f"{value}[{index}]" for index in self._range()]
        return self._bits(value)

    def _assign(self):
        self.position += 1
        left = self._expression()
        self._expect("=")
        right = self._expression()
        self._expect(";")
        if len(left) != len(right):
            raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self._union(target, source)

    def _instance(self):
        _, cell, start, _ = self._next()
        if self._peek() == "#":
            self.position += 1
            depth = 0
            while True:
                value = self._next()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
                if depth == 0:
                    break
        _, reference, _, _ = self._next()
        self._expect("(")
        pins = {}
        while self._peek() != ")":
            self._expect(".")
            pin = self._next()[1]
            self._expect("(")
            pins[pin] = [] if self._peek() == ")" else self._expression()
            self._expect(")")
            if self._peek() == ",":
                self.position += 1
        self._expect(")")
        _, _, _, end = self.tokens[self.position]
        self._expect(";")
        instance = Instance(cell, reference, pins, (start, end))
        self.instances[instance.name] = instance
        self.order.append(instance)

    # CONNECTIVITY
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def _union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # A constant or a port stays the name of the net.
        if first.startswith("1'b") or first in self.ports:
            first, second = second, first
        self.parent[first] = second

    def _connect(self):
        self.loads = {}
        self.drivers = {}
        for instance in self.order:
            for pin, bits in instance.pins.items():
                table = self.drivers if pin in OUTPUT_PINS else self.loads
                for bit in bits:
                    table.setdefault(self.find(bit), []).append((instance, pin))
        self.output_ports = {}
        for bit, direction in self.ports.items():
            if direction == "output":
                self.output_ports.setdefault(self.find(bit), []).append(bit)

    def driver(self, net):
        drivers = self.drivers.get(self.find(net), [])
        return drivers[0] if len(drivers) == 1 else (None, None)

    def source_flop(self, port):
        """The flop whose Q reaches the port through buffers only."""
        net = port
        while True:
            instance, pin = self.driver(net)
            if instance is None:
                return None
            if pin == "Q" and ("RESET_B" in instance.pins or "SET_B" in instance.pins):
                return instance
            if not (BUFFER.fullmatch(instance.cell) or INVERTER.fullmatch(instance.cell)):
                return None
            net = instance.net("A")

    # SCAN CHAINS
    def _buffered_from(self, net):
        """The net that drives this one through buffers only."""
        net = self.find(net)
        while True:
            instance, _ = self.driver(net)
            if instance is None or not BUFFER.fullmatch(instance.cell):
                return net
            net = self.find(instance.net("A"))

    def _follow(self, net):
        """Scan inputs and output ports that the net reaches through buffers and inverters."""
        inputs = []
        ports = []
        stack = [(self.find(net), False)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            ports += [(port, inverted) for port in self.output_ports.get(net, [])]
            for instance, pin in self.loads.get(net, []):
                if pin == "SCD" and SCAN_FLOP.fullmatch(instance.cell):
                    inputs.append((instance, inverted))
                elif pin == "A" and BUFFER.fullmatch(instance.cell):
                    stack.append((self.find(instance.net("X")), inverted))
                elif pin == "A" and INVERTER.fullmatch(instance.cell):
                    stack.append((self.find(instance.net("Y")), not inverted))
                elif pin in ("A", "B") and OUTPUT_GATE.fullmatch(instance.cell) and \
                        self._buffered_from(instance.net("B" if pin == "A" else "A")) == self.find("test_mode"):
                    stack.append((self.find(instance.net("X")), inverted))
        return inputs, ports

    def chain(self, index):
        chain = Chain(index)
        net = f"scan_in[{index}]"
        inverted = False
        seen = set()
        while True:
            inputs, ports = self._follow(net)
            # A register may also drive a functional output.
            ports = [(port, flipped) for port, flipped in ports if port.startswith("scan_out[")]
            last = chain.members[-1] if chain.members else f"scan_in[{index}]"
            if len(inputs) == 1 and not ports:
                instance, flipped = inputs[0]
                if instance.name in seen:
                    chain.error = f"closes a loop at {instance.name}"
                    return chain
                seen.add(instance.name)
                chain.members.append(instance.name)
                inverted ^= flipped
                net = instance.net("Q")
                if net is None:
                    chain.error = f"{instance.name} has no Q net"
                    return chain
                continue
            if not inputs and [port for port, _ in ports] == [f"scan_out[{index}]"]:
                chain.inverted = inverted ^ ports[0][1]
                return chain
            if not inputs and not ports:
                chain.error = f"breaks after {last}, which reaches no scan input"
            elif inputs and ports:
                chain.error = f"{last} reaches both a scan input and {ports[0][0]}"
            elif len(inputs) > 1:
                chain.error = f"{last} reaches {len(inputs)} scan inputs"
            else:
                chain.error = f"{last} reaches {', '.join(port for port, _ in ports)}"
            return chain

    def chains(self):
        return [self.chain(index) for index in range(CHAINS)]

    def scan_flops(self):
        return [instance.name for instance in self.order if SCAN_FLOP.fullmatch(instance.cell)]

    # EDITING
    def statement(self, instance, cell=None, pins=None):
        """Text of an instance with its cell or connections replaced."""
        cell = cell or instance.cell
        pins = instance.pins if pins is None else pins
        connections = []
        for pin, bits in pins.items():
            if len(bits) == 1:
                connections.append(f".{pin}({bits[0]})")
            else:
                connections.append(f".{pin}({{{', '.join(bits)}}})")
        return f"{cell} {instance.reference} ({', '.join(connections)});"

    def edited(self, replacements):
        """The netlist text with instances replaced, given as instance -> new statement."""
        pieces = []
        position = 0
        for instance in sorted(replacements, key=lambda item: item.span[0]):
            start, end = instance.span
            pieces += [self.text[position:start], replacements[instance]]
            position = end
        pieces.append(self.text[position:])
        return "".join(pieces)
