import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line>//[^\n]*)
  | (?P<block>/\*.*?\*/)
  | (?P<attr>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<string>"[^"]*")
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict = field(default_factory=dict)    # pin -> connected expression, as text


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    instances: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)    # port -> (direction, msb, lsb) or (direction, None, None)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "line", "block", "attr"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield value


def _skip_to(stream, stop):
    depth = 0
    for token in stream:
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        elif token == stop and depth == 0:
            return
    raise NetlistError(f"end of file while looking for '{stop}'")


def _group(stream):
    """Text of a parenthesised group whose '(' has been read."""
    depth = 1
    parts = []
    for token in stream:
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
            if depth == 0:
                return " ".join(parts)
        parts.append(token)
    raise NetlistError("end of file inside parentheses")


DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "specify", "initial", "always", "defparam"}


def read_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            stream = tokens(handle.read())
        for token in stream:
            if token != "module":
                if token.startswith("`"):
                    continue
                continue
            name = next(stream)
            module = Module(name)
            token = next(stream)
            if token == "#":
                next(stream)
                _group(stream)
                token = next(stream)
            if token == "(":
                module.ports = [p for p in _group(stream).replace(",", " ").split()
                                if p not in ("input", "output", "inout", "wire", "reg", "logic")
                                and not p.startswith("[") and not p.endswith("]")]
                token = next(stream)
            if token != ";":
                raise NetlistError(f"{path}: module {name} header does not end with ';'")
            _read_body(stream, module, path)
            modules[name] = module
    return modules


def _read_body(stream, module, path):
    for token in stream:
        if token == "endmodule":
            return
        if token in ("input", "output", "inout"):
            _read_ports(stream, module, token)
            continue
        if token in DECLARATIONS:
            if token == "specify":
                for inner in stream:
                    if inner == "endspecify":
                        break
            else:
                _skip_to(stream, ";")
            continue
        cell = token
        token = next(stream)
        if token == "#":
            next(stream)
            _group(stream)
            token = next(stream)
        instance = Instance(cell, token)
        if next(stream) != "(":
            raise NetlistError(f"{path}: instance {token} of {cell} in {module.name} has no pin list")
        depth = 1
        pin = None
        parts = []
        for inner in stream:
            if inner == "(":
                depth += 1
                if depth == 2 and pin is not None:
                    parts = []
                    continue
            elif inner == ")":
                depth -= 1
                if depth == 1 and pin is not None:
                    instance.pins[pin] = " ".join(parts)
                    pin = None
                    continue
                if depth == 0:
                    break
            elif inner == "." and depth == 1:
                pin = next(stream)
                continue
            if depth >= 2:
                parts.append(inner)
        if next(stream) != ";":
            raise NetlistError(f"{path}: instance {instance.name} in {module.name} does not end with ';'")
        module.instances.append(instance)
    raise NetlistError(f"{path}: module {module.name} has no endmodule")


def _read_ports(stream, module, direction):
    msb = lsb = None
    words = []
    for token in stream:
        if token == ";":
            break
        words.append(token)
    text = " ".join(words)
    match = re.match(r"^(?:wire|reg|logic|signed|\s)*\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\](.*)$", text)
    if match:
        msb, lsb = int(match.group(1)), int(match.group(2))
        text = match.group(3)
    for name in text.replace(",", " ").split():
        if name in ("wire", "reg", "logic", "signed"):
            continue
        module.directions[name] = (direction, msb, lsb)


def leaf_cells(modules, top, stop=()):
    """Kit cells below top, flattened through modules that the netlist defines.

    Instances of modules named in stop, and of cells that are neither kit
    cells nor defined here (macros), are returned separately.
    """
    if top not in modules:
        raise NetlistError(f"module {top} is not in the netlist")
    cells = []
    others = []
    pending = [(top, "")]
    while pending:
        name, prefix = pending.pop()
        for instance in modules[name].instances:
            path = prefix + instance.name
            if instance.cell in stop:
                others.append((instance.cell, path))
            elif instance.cell in modules:
                pending.append((instance.cell, path + "/"))
            elif KIT_CELL.search(instance.cell):
                cells.append((instance.cell, path))
            else:
                others.append((instance.cell, path))
    return cells, others


def numbered(template, number):
    """Fill {n}, {n//K} and {n%K} in a name with a chain's number."""
    def value(match):
        op, k = match.group(1), match.group(2)
        if op is None:
            return str(number)
        return str(number // int(k) if op == "//" else number % int(k))
    return re.sub(r"\{n(?:(//|%)(\d+))?\}", value, template)
