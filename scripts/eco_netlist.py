"""Gate-level netlists of the block: reading, cell pin directions and cone signatures."""

import glob
import gzip
import hashlib
import re

# cells whose output is a stored value; their inputs are the ends of cones
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
# cells that pass their input through, which repair adds and removes freely
BUFFER = re.compile(r"^(BUF|HB[1-4])x")
SIZE = re.compile(r"^(.*?)x(p?\d+f?)_ASAP7_75t_\w+$")


def read_directions(liberty_files, functions=None):
    """Direction of every pin of every cell, from Liberty: {cell: {pin: direction}}. The output
    pins' functions go into the dict functions, if given: {cell: {pin: expression}}."""
    directions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*bus\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin and functions is not None:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return directions


def liberty_files(platform_dir, corner="SS"):
    files = []
    for flavor in ("LVT", "SLVT"):
        files += glob.glob(f"{platform_dir}/lib/NLDM/asap7sc7p5t_*_{flavor}_{corner}_nldm*.lib*")
    for master in ("fakeregfile_128x64", "fakeram7_64x256", "fakeram_256x64", "fakeram7_128x64"):
        files.append(f"{platform_dir}/lib/NLDM/{master}.lib")
    return sorted(files)


def function_of(master):
    """The cell's function without its size and threshold flavour."""
    match = SIZE.match(master)
    return match.group(1) if match else master


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    """A flat netlist: instances with their masters and pin connections, and the ports."""

    def __init__(self, path):
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self._statements(body):
            self._read(statement)

    @staticmethod
    def _statements(body):
        tokens = TOKEN.findall(body)
        statement = []
        for token in tokens:
            if token == ";":
                yield statement
                statement = []
            else:
                statement.append(token)

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def _bits(self, tokens):
        """Net bits of a connection: a name, a bit or part select, a constant or a concatenation."""
        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in "{},":
                index += 1
                continue
            if re.match(r"\d+'", token):
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0]]
                number = int(value[1:].replace("_", ""), base)
                bits += [f"1'b{(number >> shift) & 1}" for shift in reversed(range(int(width)))]
                index += 1
                continue
            name = self.name(token)
            if index + 1 < len(tokens) and tokens[index + 1] == "[" and not token.startswith("\\"):
                close = tokens.index("]", index)
                select = "".join(tokens[index + 2:close])
                if ":" in select:
                    high, low = (int(part) for part in select.split(":"))
                    step = -1 if high >= low else 1
                    bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    bits.append(f"{name}[{select}]")
                index = close + 1
                continue
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits.append(name)
            index += 1
        return bits

    def _read(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head in ("input", "output", "wire", "inout"):
            rest = tokens[1:]
            width = None
            if rest and rest[0] == "[":
                close = rest.index("]")
                high, low = int(rest[1]), int(rest[3])
                width = (high, low)
                rest = rest[close + 1:]
            for token in rest:
                if token == ",":
                    continue
                name = self.name(token)
                if width:
                    self.widths[name] = width
                    step = -1 if width[0] >= width[1] else 1
                    names = [f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step)]
                else:
                    names = [name]
                if head == "input":
                    self.inputs.update(names)
                elif head == "output":
                    self.outputs.update(names)
            return
        if head == "assign":
            raise ValueError(f"assign statements are not read: {' '.join(tokens[:8])}")
        master = head
        instance = self.name(tokens[1])
        pins = {}
        index = tokens.index("(", 2) + 1
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = self._bits(tokens[start:end])
                index = end + 1
            else:
                index += 1
        self.instances[instance] = (master, pins)

    def connect(self, directions):
        """Drivers and loads of every net bit."""
        self.directions = directions
        self.driver = {}
        self.loads = {}
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for instance, (master, pins) in self.instances.items():
            cell = directions.get(master)
            if cell is None:
                raise KeyError(f"{instance}: no Liberty cell {master}")
            for pin, bits in pins.items():
                base = pin
                if base not in cell:
                    raise KeyError(f"{instance}: cell {master} has no pin {pin}")
                for position, bit in enumerate(reversed(bits)):
                    key = (instance, pin if len(bits) == 1 else f"{pin}[{position}]")
                    if cell[base] == "output":
                        self.driver[bit] = key
                    else:
                        self.loads.setdefault(bit, []).append(key)
        for name in self.outputs:
            self.loads.setdefault(name, []).append(("port", name))

    def is_sequential(self, instance):
        return bool(SEQUENTIAL.match(self.instances[instance][0]))

    def inputs_of(self, instance):
        master, pins = self.instances[instance]
        cell = self.directions[master]
        found = []
        for pin, bits in sorted(pins.items()):
            if cell[pin] == "output":
                continue
            for position, bit in enumerate(reversed(bits)):
                found.append((pin if len(bits) == 1 else f"{pin}[{position}]", bit))
        return found

    def outputs_of(self, instance):
        master, pins = self.instances[instance]
        cell = self.directions[master]
        return [(pin, bits[0]) for pin, bits in sorted(pins.items()) if cell[pin] == "output" and bits]

    def signatures(self):
        """A hash of each net's logic back to ports, constants and stored values. Buffers pass
        their input's signature on, and a cell counts by its function, not its size."""
        memo = {}

        def leaf(net):
            if net.startswith("1'b"):
                return "const " + net
            source = self.driver.get(net)
            if source is None:
                return "undriven " + net
            if source[0] == "port":
                return "port " + net
            instance, pin = source
            if self.is_sequential(instance):
                return f"stored {instance}/{pin}"
            return None

        for start in list(self.driver) + [bit for bit in self.loads if bit.startswith("1'b")]:
            if start in memo:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                name = leaf(net)
                if name is not None:
                    memo[net] = hashlib.sha1(name.encode()).hexdigest()
                    stack.pop()
                    continue
                instance, pin = self.driver[net]
                master = self.instances[instance][0]
                pending = [bit for _, bit in self.inputs_of(instance) if bit not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                function = function_of(master)
                arguments = [(input_pin, memo[bit]) for input_pin, bit in self.inputs_of(instance)]
                if BUFFER.match(master) and len(arguments) == 1:
                    memo[net] = arguments[0][1]
                else:
                    text = f"{function}.{pin}(" + ",".join(f"{p}={s}" for p, s in arguments) + ")"
                    memo[net] = hashlib.sha1(text.encode()).hexdigest()
                stack.pop()
        return memo


def compile_functions(functions):
    """Liberty functions as Python callables on bit-parallel integers: {cell: {pin: (inputs, f)}}."""
    compiled = {}
    for cell, pins in functions.items():
        for pin, expression in pins.items():
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
            text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v_\1", text)
            text = re.sub(r"\b1\b", "mask", re.sub(r"\b0\b", "0", text))
            arguments = ", ".join(["mask"] + [f"v_{name}" for name in names])
            function = eval(f"lambda {arguments}: ({text}) & mask")
            compiled.setdefault(cell, {})[pin] = (names, function)
    return compiled


def simulate(netlist, compiled, leaf_value, mask):
    """Values of every net bit under the leaf values that leaf_value gives for ports and stored
    values, bit-parallel over the width of mask. Buffers and cells of known function are computed."""
    values = {"1'b0": 0, "1'b1": mask}
    order = []
    for start in netlist.driver:
        if start in values:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            source = netlist.driver.get(net)
            if source is None:
                values[net] = leaf_value(f"undriven {net}")
                stack.pop()
                continue
            if source[0] == "port":
                values[net] = leaf_value(f"port {net}")
                stack.pop()
                continue
            instance, pin = source
            master = netlist.instances[instance][0]
            if netlist.is_sequential(instance) or pin not in compiled.get(master, {}):
                values[net] = leaf_value(f"stored {instance}/{pin}")
                stack.pop()
                continue
            connections = dict(netlist.inputs_of(instance))
            names, function = compiled[master][pin]
            pending = [connections[name] for name in names if connections[name] not in values]
            if pending:
                stack.extend(pending)
                continue
            values[net] = function(mask, *[values[connections[name]] for name in names])
            stack.pop()
    return values
