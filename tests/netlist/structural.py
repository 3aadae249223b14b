import collections
import re


class NetlistError(Exception):
    pass


def output_pins(paths):
    """Output pins of each cell and macro model, for pin directions."""
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for name, body in re.findall(r"^\s*module\s+(\w+)\s*(.*?)^\s*endmodule", text, re.M | re.S):
            pins = set()
            declarations = re.findall(r"\boutput\b(.*?)(?=;|\)|\binput\b|\binout\b|\boutput\b)", body, re.S)
            for declaration in declarations:
                for item in re.split(r"[,\s]+", re.sub(r"\[[^\]]*\]", " ", declaration)):
                    if re.fullmatch(r"[A-Za-z_]\w*", item) and item not in ("reg", "wire", "logic"):
                        pins.add(item)
            outputs[name] = pins
    if not outputs:
        raise NetlistError("no cell models given for pin directions")
    return outputs


# structural netlists, as write_verilog gives them
token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=]")

Module = collections.namedtuple("Module", "name ports ranges instances assigns")


def read_netlist(path, modules):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    tokens = token_pattern.findall(re.sub(r"//[^\n]*", " ", text))
    position = 0

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    while position < len(tokens):
        if tokens[position] != "module":
            raise NetlistError(f"{path}: unexpected '{tokens[position]}' outside a module")
        name = statement()[1]
        module = Module(name, {}, {}, [], [])
        while tokens[position] != "endmodule":
            words = statement()
            kind = words[0]
            if kind in ("input", "output", "inout", "wire"):
                rest = words[1:]
                width = None
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for item in rest:
                    if item == ",":
                        continue
                    module.ranges[item] = width
                    if kind != "wire":
                        module.ports[item] = kind
            elif kind == "assign":
                equal = words.index("=")
                module.assigns.append((words[1:equal], words[equal + 1:]))
            else:
                connections = {}
                index = 3
                while index < len(words) - 1:
                    if words[index] == ".":
                        pin = words[index + 1]
                        depth = 0
                        start = index + 3
                        index = start
                        while not (depth == 0 and words[index] == ")"):
                            depth += {"(": 1, ")": -1}.get(words[index], 0)
                            index += 1
                        connections[pin] = words[start:index]
                    index += 1
                module.instances.append((words[0], words[1].lstrip("\\"), connections))
        position += 1
        modules[name] = module
    return modules


def bits(module, words):
    """The nets of a connection, most significant first."""
    result = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
            continue
        if "'" in word:
            size, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            result += [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
            index += 1
            continue
        name = word.lstrip("\\")
        if index + 1 < len(words) and words[index + 1] == "[":
            if words[index + 3] == ":":
                high, low = int(words[index + 2]), int(words[index + 4])
                step = -1 if high >= low else 1
                result += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                index += 6
            else:
                result.append(f"{name}[{words[index + 2]}]")
                index += 4
            continue
        width = module.ranges.get(word)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            result += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        else:
            result.append(name)
        index += 1
    return result


class Design:
    """A flat design: nets joined through ports and assigns, with every cell pin on them."""

    def __init__(self, modules, top, outputs):
        self.modules = modules
        self.top = modules[top]
        self.outputs = outputs
        self.parent = {}
        self.pins = []
        self.flatten(self.top, "")
        self.loads = collections.defaultdict(list)
        self.output_net = {}
        self.cell_of = {}
        for instance, cell, pin, net, is_output in self.pins:
            self.cell_of[instance] = cell
            if is_output:
                self.output_net[(instance, pin)] = self.find(net)
            else:
                self.loads[self.find(net)].append((instance, pin))
        self.input_net = {}
        for instance, cell, pin, net, is_output in self.pins:
            if not is_output:
                self.input_net[(instance, pin)] = self.find(net)

    def find(self, net):
        parent = self.parent
        while parent.setdefault(net, net) != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def flatten(self, module, prefix):
        def net(name):
            return name if name.startswith("1'b") else prefix + name

        for left, right in module.assigns:
            for a, b in zip(bits(module, left), bits(module, right)):
                self.join(net(a), net(b))
        for cell, instance, connections in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                for pin, words in connections.items():
                    for a, b in zip(bits(child, [pin]), bits(module, words)):
                        self.join(f"{prefix}{instance}.{a}", net(b))
                self.flatten(child, f"{prefix}{instance}.")
                continue
            if cell not in self.outputs:
                raise NetlistError(f"no model of cell {cell} ({prefix}{instance})")
            for pin, words in connections.items():
                nets = bits(module, words)
                for position, name in enumerate(nets):
                    label = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                    self.pins.append((prefix + instance, cell, label, net(name), pin in self.outputs[cell]))
