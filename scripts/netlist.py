"""A reader for the flat structural Verilog that the layout tools write: ports, nets, instances and assigns."""
import re

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


class NetlistError(Exception):
    pass


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.wires = set()

    def bits(self, expression):
        """Net bits of a connection, most significant first; constants come back as '1'b0' or '1'b1'."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise NetlistError(f"{self.name}: concatenation not understood: {expression[:80]}")
            found = []
            for item in split_top(expression[1:-1]):
                found.extend(self.bits(item))
            return found
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxzXZ_]+)", expression)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) == "b" else 16)
            return [f"1'b{(value >> index) & 1}" for index in reversed(range(width))]
        found = re.fullmatch(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
        if not found:
            raise NetlistError(f"{self.name}: connection not understood: {expression[:80]}")
        name, high, low = clean(found.group(1)), found.group(2), found.group(3)
        if high is not None and low is None:
            return [f"{name}[{high}]"]
        if high is None:
            if name not in self.widths:
                return [name]
            high, low = self.widths[name]
        high, low = int(high), int(low)
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def split_top(text):
    """Split on commas outside braces and parentheses."""
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def connections(text, module):
    """{pin: [bits]} of an instance's port list."""
    pins = {}
    index = 0
    while True:
        found = re.compile(r"\.\s*(" + IDENT + r")\s*\(").search(text, index)
        if not found:
            break
        depth, end = 1, found.end()
        while depth:
            if end >= len(text):
                raise NetlistError(f"{module.name}: unbalanced connection of {found.group(1)}")
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            end += 1
        pins[clean(found.group(1))] = module.bits(text[found.end():end - 1])
        index = end
    return pins


def read_netlist(path):
    """{module name: Module} of a structural netlist."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for body in re.split(r"\bendmodule\b", text):
        statements = [statement.strip() for statement in body.split(";")]
        module = None
        for statement in statements:
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] == "module":
                found = re.match(r"module\s+(" + IDENT + r")", statement)
                module = Module(clean(found.group(1)))
                modules[module.name] = module
                continue
            if module is None:
                raise NetlistError(f"{path}: statement outside a module: {statement[:80]}")
            if words[0] in ("input", "output", "inout", "wire"):
                found = re.fullmatch(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
                if not found:
                    raise NetlistError(f"{path}: declaration not understood: {statement[:80]}")
                kind, high, low, names = found.groups()
                for name in split_top(names):
                    name = clean(name.strip())
                    if high is not None:
                        module.widths[name] = (high, low)
                    if kind != "wire":
                        module.ports[name] = kind
                    else:
                        module.wires.add(name)
                continue
            if words[0] == "assign":
                found = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
                if not found:
                    raise NetlistError(f"{path}: assign not understood: {statement[:80]}")
                module.assigns.append((module.bits(found.group(1)), module.bits(found.group(2))))
                continue
            found = re.fullmatch(r"(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)", statement, re.S)
            if not found:
                raise NetlistError(f"{path}: statement not understood: {statement[:80]}")
            module.instances[clean(found.group(2))] = (clean(found.group(1)), connections(found.group(3), module))
    return modules
