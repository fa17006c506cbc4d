import gzip
import re
from dataclasses import dataclass, field


class ReadError(Exception):
    pass


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# LEF

@dataclass
class Macro:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)    # name -> [direction, [(layer, x1, y1, x2, y2)], use]


@dataclass
class Library:
    macros: dict = field(default_factory=dict)
    sites: dict = field(default_factory=dict)    # name -> (width, height)


def read_lef(paths, library=None):
    library = Library() if library is None else library
    for path in paths:
        with open_text(path) as text:
            macro = None
            site = None
            pin = None
            layer = None
            properties = False
            for raw in text:
                words = raw.split("#", 1)[0].split()
                if not words:
                    continue
                key = words[0]
                if key == "PROPERTYDEFINITIONS" or properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if key == "SITE" and macro is None and site is None:
                    site = words[1]
                elif site is not None:
                    if key == "SIZE":
                        library.sites[site] = (float(words[1]), float(words[3]))
                    elif key == "END" and words[1:2] == [site]:
                        site = None
                elif key == "MACRO" and macro is None:
                    macro = Macro(words[1])
                elif macro is None:
                    continue
                elif key == "END" and len(words) > 1 and words[1] == macro.name and pin is None:
                    library.macros[macro.name] = macro
                    macro = None
                elif key == "CLASS" and pin is None:
                    macro.kind = " ".join(w for w in words[1:] if w != ";")
                elif key == "SIZE" and pin is None:
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    macro.pins[pin] = ["", [], "SIGNAL"]
                elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin is not None and key == "DIRECTION":
                    macro.pins[pin][0] = words[1]
                elif pin is not None and key == "USE":
                    macro.pins[pin][2] = words[1]
                elif pin is not None and key == "LAYER":
                    layer = words[1]
                elif pin is not None and key == "RECT":
                    numbers = [float(w) for w in words[1:] if re.fullmatch(r"-?[0-9.]+", w)]
                    macro.pins[pin][1].append((layer, *numbers[-4:]))
            if macro is not None:
                raise ReadError(f"{path}: MACRO {macro.name} has no END")
    return library


# DEF

@dataclass
class Component:
    name: str
    cell: str
    status: str = "UNPLACED"
    x: int = 0
    y: int = 0
    orient: str = "N"


@dataclass
class Pin:
    name: str
    net: str = ""
    direction: str = ""
    use: str = ""
    status: str = "UNPLACED"
    x: int = 0
    y: int = 0
    orient: str = "N"
    layers: list = field(default_factory=list)    # (layer, x1, y1, x2, y2) relative to the pin's place


@dataclass
class Design:
    name: str = ""
    dbu: int = 0
    die: tuple = None
    rows: list = field(default_factory=list)    # (site, x, y, count x, count y, step x, step y)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)    # name -> [(inst or "PIN", pin)]

    def um(self, value):
        return value / self.dbu

    def row_boxes(self, library):
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in self.rows:
            if site not in library.sites:
                raise ReadError(f"row site {site} is in no LEF that was read")
            width, height = (int(round(v * self.dbu)) for v in library.sites[site])
            x2 = x + (count_x - 1) * step_x + width
            y2 = y + (count_y - 1) * step_y + height
            boxes.append((x, y, x2, y2))
        return boxes

    def core(self, library):
        boxes = self.row_boxes(library)
        if not boxes:
            raise ReadError("the DEF has no ROW, so the core is unknown")
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))


def unescape(name):
    return name.replace("\\", "")


def _statements(text):
    """Yield (section, words) for each statement, ended by ';'."""
    section = None
    words = []
    for raw in text:
        if "#" in raw:
            raw = raw.split("#", 1)[0]
        for word in raw.split():
            if word == ";" or (word.endswith(";") and not word.startswith('"')):
                if word != ";":
                    words.append(word[:-1])
                while words and words[0] == "END" and len(words) > 1:
                    if words[1] == "DESIGN":
                        return
                    if words[1] == section:
                        section = None
                        words = words[2:]
                    else:
                        break
                if section is None and words and words[0] in SECTIONS:
                    section = words[0]
                elif words:
                    yield section, words
                words = []
                continue
            words.append(word)


SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "REGIONS",
            "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "SCANCHAINS", "FILLS",
            "STYLES", "PINPROPERTIES", "COMPONENTMASKSHIFT"}


def _point(words, index):
    if words[index] != "(":
        raise ReadError(f"expected a point in: {' '.join(words[:12])}")
    return int(float(words[index + 1])), int(float(words[index + 2])), index + 4


def _read_component(words, design):
    component = Component(unescape(words[1]), words[2])
    i = 3
    while i < len(words):
        if words[i] == "+" and i + 1 < len(words):
            key = words[i + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                component.status = key
                component.x, component.y, i = _point(words, i + 2)
                component.orient = words[i]
                i += 1
                continue
            if key == "UNPLACED":
                component.status = key
        i += 1
    design.components[component.name] = component


def _read_pin(words, design):
    pin = Pin(unescape(words[1]))
    i = 2
    layer = None
    while i < len(words):
        word = words[i]
        if word == "+" and i + 1 < len(words):
            key = words[i + 1]
            if key == "NET":
                pin.net = unescape(words[i + 2])
            elif key == "DIRECTION":
                pin.direction = words[i + 2]
            elif key == "USE":
                pin.use = words[i + 2]
            elif key == "LAYER":
                layer = words[i + 2]
                j = i + 3
                while words[j] != "(":
                    j += 1
                x1, y1, j = _point(words, j)
                x2, y2, j = _point(words, j)
                pin.layers.append((layer, x1, y1, x2, y2))
                i = j
                continue
            elif key in ("PLACED", "FIXED", "COVER"):
                pin.status = key
                pin.x, pin.y, j = _point(words, i + 2)
                pin.orient = words[j]
                i = j + 1
                continue
        i += 1
    design.pins[pin.name] = pin


def _read_net(words, design):
    name = unescape(words[1])
    connections = []
    i = 2
    while i < len(words) and words[i] != "+":
        if words[i] == "(":
            connections.append((unescape(words[i + 1]), words[i + 2]))
            i += 4
        else:
            i += 1
    design.nets[name] = connections


def read_def(path):
    design = Design()
    with open_text(path) as text:
        for section, words in _statements(text):
            key = words[0]
            if section is None:
                if key == "DESIGN":
                    design.name = words[1]
                elif key == "UNITS":
                    design.dbu = int(words[3])
                elif key == "DIEAREA":
                    points = []
                    i = 1
                    while i < len(words):
                        x, y, i = _point(words, i)
                        points.append((x, y))
                    xs = [p[0] for p in points]
                    ys = [p[1] for p in points]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif key == "ROW":
                    x, y = int(words[3]), int(words[4])
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x, step_y = int(words[11]), int(words[12])
                    design.rows.append((words[2], x, y, count_x, count_y, step_x, step_y))
                continue
            if key != "-":
                continue
            if section == "COMPONENTS":
                _read_component(words, design)
            elif section == "PINS":
                _read_pin(words, design)
            elif section == "NETS":
                _read_net(words, design)
    if not design.dbu or design.die is None:
        raise ReadError(f"{path}: no UNITS or DIEAREA, not a DEF that this reader knows")
    return design


# placed footprint of an instance

def footprint(component, macro, dbu):
    width = int(round(macro.width * dbu))
    height = int(round(macro.height * dbu))
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def transform_rect(rect, component, macro, dbu):
    """Rectangle of a macro pin, in DEF units, after the instance's orientation."""
    x1, y1, x2, y2 = (int(round(v * dbu)) for v in rect)
    width = int(round(macro.width * dbu))
    height = int(round(macro.height * dbu))
    orient = component.orient
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    elif orient == "W":
        box = (height - y2, x1, height - y1, x2)
    elif orient == "E":
        box = (y1, width - x2, y2, width - x1)
    elif orient == "FW":
        box = (y1, x1, y2, x2)
    else:
        box = (height - y2, width - x2, height - y1, width - x1)
    return box[0] + component.x, box[1] + component.y, box[2] + component.x, box[3] + component.y


# settings

ASSIGN = re.compile(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*?)\s*$")


def read_make_settings(path, values):
    with open(path) as text:
        joined = ""
        for raw in text:
            line = raw.split("#", 1)[0].rstrip("\n")
            if line.endswith("\\"):
                joined += line[:-1] + " "
                continue
            line = joined + line
            joined = ""
            match = ASSIGN.match(line)
            if not match:
                continue
            name, op, value = match.groups()
            if op == "?=" and name in values:
                continue
            if op == "+=" and name in values:
                values[name] = (values[name] + " " + value).strip()
            else:
                values[name] = value


def _tcl_word(text, i):
    """One Tcl word from text[i:], braces kept whole; returns the word and the next index."""
    while i < len(text) and text[i] in " \t":
        i += 1
    if i < len(text) and text[i] == "{":
        depth = 0
        for j in range(i, len(text)):
            if text[j] == "{":
                depth += 1
            elif text[j] == "}":
                depth -= 1
                if depth == 0:
                    return text[i + 1:j], j + 1
        raise ReadError("unbalanced braces in a setting")
    if i < len(text) and text[i] == '"':
        j = text.index('"', i + 1)
        return text[i + 1:j], j + 1
    j = i
    while j < len(text) and text[j] not in " \t\n;":
        j += 1
    return text[i:j], j


def read_tcl_settings(path, values):
    """Top-level 'set NAME VALUE' commands of a Tcl settings file."""
    with open(path) as handle:
        text = handle.read()
    i = 0
    depth = 0
    while i < len(text):
        line_end = text.find("\n", i)
        line_end = len(text) if line_end < 0 else line_end
        stripped = text[i:line_end].lstrip()
        if depth == 0 and stripped.startswith("set "):
            start = i + text[i:line_end].index("set ") + 4
            name, j = _tcl_word(text, start)
            value, j = _tcl_word(text, j)
            values[name] = " ".join(value.split())
            i = j
            continue
        if not stripped.startswith("#"):
            depth += stripped.count("{") - stripped.count("}")
        i = line_end + 1


def read_settings(paths):
    values = {}
    for path in paths:
        if str(path).endswith(".tcl"):
            read_tcl_settings(path, values)
        else:
            read_make_settings(path, values)
    return values
