import argparse
import csv
import re
import sys

import klayout.db as db

from canvas import CHAR_WIDTH, Canvas

PALETTE = [0x1f5fa8, 0x2e8b3a, 0xc06000, 0x7a3fa0, 0x008b8b, 0x8b5a2b,
           0xb8860b, 0x4b6b8a, 0x2f7f5f, 0x9c4f8f, 0x5a5a5a, 0x3c8dbc]
MARKS = [0xd01010, 0xd0108c]
MACRO_FILLS = [0xdce8f5, 0xfbe3c8, 0xd8efd3, 0xeadcf2]
SPARE_COLOR = 0x0a7d2c
SPARE_COLUMNS = ["instance", "cell", "group", "region", "x_um", "y_um", "orient"]
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}


def fail(message):
    sys.exit(f"floorplan_picture: {message}")


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"no {name} section in {path}")
    items = re.split(r"^\s*- ", match.group(2), flags=re.M)[1:]
    if len(items) != int(match.group(1)):
        fail(f"{path} declares {match.group(1)} {name} but {len(items)} were read")
    return items


# LEF MACROS
def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([^;]+);", body)
            if not size or not kind:
                fail(f"macro {name} in {path} has no SIZE or CLASS")
            macros[name] = (float(size.group(1)), float(size.group(2)), " ".join(kind.group(1).split()))
        for name, width, height in re.findall(r"^SITE (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sites[name] = (float(width), float(height))
    return macros, sites


# DEF PLACEMENT
def read_def(path, macros, sites):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+) (-?\d+) \)\s*\(\s*(-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"no UNITS or DIEAREA in {path}")
    scale = 1.0 / int(units.group(1))
    die_box = db.DBox(*(int(value) * scale for value in die.groups()))

    core = db.DBox()
    for site, x, y, _, columns, rows, step_x, step_y in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        if site not in sites:
            fail(f"no LEF for site {site}")
        width, height = sites[site]
        origin = db.DPoint(int(x) * scale, int(y) * scale)
        extent = db.DVector(max(int(step_x) * scale * (int(columns) - 1), 0) + width,
                            max(int(step_y) * scale * (int(rows) - 1), 0) + height)
        core += db.DBox(origin, origin + extent)
    if core.empty():
        fail(f"no rows in {path}")

    components = []
    for item in section(text, "COMPONENTS", path):
        match = re.match(r"(\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item, re.S)
        if not match:
            fail(f"unplaced or unread component in {path}: {item.split(';')[0].strip()}")
        name, master, x, y, orient = match.groups()
        if master not in macros:
            fail(f"no LEF for {master} ({name})")
        width, height, kind = macros[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        corner = db.DPoint(int(x) * scale, int(y) * scale)
        components.append((name, master, kind, db.DBox(corner, corner + db.DVector(width, height))))

    pins = []
    for item in section(text, "PINS", path):
        if re.search(r"\+ USE (POWER|GROUND)", item):
            continue
        match = re.match(r"(\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item, re.S)
        if not match:
            fail(f"unplaced or unread pin in {path}: {item.split()[0]}")
        pins.append((match.group(1), db.DPoint(int(match.group(2)) * scale, int(match.group(3)) * scale)))
    return die_box, core, components, pins


# SPARE LIST
def read_spares(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != SPARE_COLUMNS:
        fail(f"{path} does not start with the header {','.join(SPARE_COLUMNS)}")
    groups = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(SPARE_COLUMNS):
            fail(f"{path}:{number}: {len(row)} fields")
        groups.setdefault(row[2], []).append(row[0])
    if not groups:
        fail(f"no spare cells in {path}")
    return groups


def pin_side(point, die):
    distances = {"W": point.x - die.left, "E": die.right - point.x,
                 "S": point.y - die.bottom, "N": die.top - point.y}
    return min(distances, key=distances.get)


# LABEL SPREADING
def spread(anchors, sizes, low, high):
    order = sorted(range(len(anchors)), key=lambda index: anchors[index])
    place = {}
    previous = None
    for index in order:
        position = max(anchors[index], low + sizes[index] / 2)
        if previous is not None:
            position = max(position, place[previous] + (sizes[previous] + sizes[index]) / 2)
        place[index] = position
        previous = index
    following = None
    for index in reversed(order):
        limit = high - sizes[index] / 2
        if following is not None:
            limit = min(limit, place[following] - (sizes[following] + sizes[index]) / 2)
        place[index] = min(place[index], limit)
        following = index
    return [place[index] for index in range(len(anchors))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--group", action="append", default=[], metavar="LABEL=REGEX",
                        help="pin group, first match wins")
    parser.add_argument("--mark", action="append", default=[], metavar="INSTANCE",
                        help="hierarchical instance whose cells are drawn and outlined")
    parser.add_argument("--alias", action="append", default=[], metavar="INSTANCE=TEXT",
                        help="short label of a block whose name does not fit beside its neighbours")
    parser.add_argument("--spares", metavar="CSV", help="spare list, whose groups are outlined and named")
    parser.add_argument("--size", type=int, default=1400, help="long side in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros, sites = read_lefs(args.lef)
    die, core, components, pins = read_def(args.def_file, macros, sites)

    groups = []
    for entry in args.group:
        label, separator, pattern = entry.partition("=")
        if not separator or not pattern:
            fail(f"group {entry} is not LABEL=REGEX")
        groups.append((label, re.compile(pattern)))
    aliases = {}
    for entry in args.alias:
        instance, separator, text = entry.partition("=")
        if not separator or not text:
            fail(f"alias {entry} is not INSTANCE=TEXT")
        aliases[instance] = text
    group_pins = [[] for _ in groups]
    for name, point in pins:
        index = next((index for index, (_, pattern) in enumerate(groups) if pattern.search(name)), None)
        if index is None:
            fail(f"pin {name} is in no group")
        group_pins[index].append(point)

    # PICTURE SCALE
    # Label sizes are fixed in pixels, so the side margins are known before
    # the scale. The scale then fits die and margins into the long side.
    text_px = 15
    tick_px = 7
    bracket_px = tick_px + 4
    leader_px = 22
    side_text = {"W": [], "E": [], "N": [], "S": []}
    for index, points in enumerate(group_pins):
        for side in {pin_side(point, die) for point in points}:
            side_text[side].append((len(groups[index][0]) + 1) * CHAR_WIDTH * text_px)
    margin_px = {side: bracket_px + leader_px + max(widths, default=0) + 12 for side, widths in side_text.items()}
    for side in "NS":
        margin_px[side] = bracket_px + leader_px + 2 * text_px if side_text[side] else 1.5 * text_px
    margin_px["S"] += 2 * text_px                           # scale bar
    width_px = margin_px["W"] + margin_px["E"]
    height_px = margin_px["N"] + margin_px["S"]
    if die.width() >= die.height():
        scale = (args.size - width_px) / die.width()
    else:
        scale = (args.size - height_px) / die.height()
    if scale <= 0:
        fail("labels do not fit the picture size")
    px = 1.0 / scale
    text_size = text_px * px
    picture = db.DBox(die.left - margin_px["W"] * px, die.bottom - margin_px["S"] * px,
                      die.right + margin_px["E"] * px, die.top + margin_px["N"] * px)

    canvas = Canvas("FLOORPLAN", scale, text_size)
    layer = canvas.layer
    label = canvas.label

    def line(shapes, points, width_pixels=1.5):
        shapes.insert(db.DPath(points, width_pixels * px))

    # PLACED CELLS
    # Logic cells are merged into one faint area. Fill, decap and tap cells
    # are left out, so the placement density shows.
    cells = db.Region()
    for name, master, kind, box in components:
        if kind.startswith("CORE") and kind not in PHYSICAL_CLASSES:
            cells.insert(box.to_itype(canvas.layout.dbu))
    layer(0xc4ccd6, dither=0, width=0).insert(cells.merged())

    # DIE AND CORE
    core_shapes = layer(0x8090a0, dither=1, width=1, line_style=2)
    core_shapes.insert(core)
    die_shapes = layer(0x202020, dither=1, width=2)
    die_shapes.insert(die)

    # MACROS
    masters = sorted({master for _, master, kind, _ in components if kind.startswith("BLOCK")})
    macro_layers = {master: layer(0x34495e, fill=MACRO_FILLS[index % len(MACRO_FILLS)], dither=0, width=2)
                    for index, master in enumerate(masters)}
    names = layer(0x101010, width=2)
    for name, master, kind, box in components:
        if master not in macro_layers:
            continue
        macro_layers[master].insert(box)
        if name in aliases:
            canvas.block_label(names, aliases[name], box, aliases[name], 0.8)
            continue
        lines = "\n".join(re.findall(r"[^.]+\.?", name))            # one hierarchy level a line
        canvas.block_label(names, name, box, lines, 0.8)

    # MARKED INSTANCES
    for offset, instance in enumerate(args.mark):
        color = MARKS[offset % len(MARKS)]
        boxes = [box for name, _, _, box in components if name.startswith(instance + ".")]
        if not boxes:
            fail(f"no cells under {instance}")
        shapes = layer(color, dither=0, width=2)
        outline = db.DBox()
        for box in boxes:
            shapes.insert(box)
            outline += box
        outline = outline.enlarged(4 * px, 4 * px)
        layer(color, dither=1, width=2).insert(outline)
        if outline.right + len(instance) * CHAR_WIDTH * text_size < core.right:
            label(shapes, instance, db.DPoint(outline.right, outline.center().y), halign=db.HAlign.HAlignLeft)
        else:
            label(shapes, instance, db.DPoint(outline.left, outline.center().y), halign=db.HAlign.HAlignRight)

    # SPARE GROUPS
    # Each group gets an outline around its cells and its name nearby. A name
    # takes the nearest place beside its outline that is inside the die and
    # clear of every outline and name drawn before, and is joined to its
    # outline by a leader where it had to move away.
    if args.spares:
        places = {name: box for name, _, _, box in components}
        outline_shapes = layer(SPARE_COLOR, dither=1, width=2)
        spare_cells = layer(SPARE_COLOR, dither=0, width=1)
        spare_names = layer(SPARE_COLOR, width=2)
        outlines = {}
        for group, instances in sorted(read_spares(args.spares).items()):
            outline = db.DBox()
            for instance in instances:
                if instance not in places:
                    fail(f"spare cell {instance} of group {group} is not in {args.def_file}")
                spare_cells.insert(places[instance])
                outline += places[instance]
            outlines[group] = outline.enlarged(3 * px, 3 * px)
            outline_shapes.insert(outlines[group])
        # Names may lie over a block, but not over the block's own name.
        taken = list(outlines.values())
        for name, master, _, box in components:
            if master not in macro_layers:
                continue
            text = aliases.get(name, name)
            length = (len(text) + 1) * CHAR_WIDTH * text_size
            centre = box.center()
            if length < box.width():
                taken.append(db.DBox(centre.x - length / 2, centre.y - text_size / 2,
                                     centre.x + length / 2, centre.y + text_size / 2))
            elif length < box.height():
                taken.append(db.DBox(centre.x - text_size / 2, centre.y - length / 2,
                                     centre.x + text_size / 2, centre.y + length / 2))
            else:
                short = 0.8 * (len(text) + 1) * CHAR_WIDTH * text_size
                taken.append(db.DBox(centre.x - short / 2, box.bottom - text_size, centre.x + short / 2, box.bottom))
        size = 0.75
        height = 1.3 * size * text_size
        gap = 2 * px
        for group, outline in outlines.items():
            width = (len(group) + 1) * CHAR_WIDTH * size * text_size
            middle = outline.center()
            choices = []
            for column in range(-8, 9):
                for row in range(-8, 9):
                    centre = middle + db.DVector(column * width / 4, row * height / 2)
                    box = db.DBox(centre - db.DVector(width / 2, height / 2), centre + db.DVector(width / 2, height / 2))
                    if not box.enlarged(gap, gap).overlaps(outline):
                        choices.append(box)
            choices.sort(key=lambda box: box.center().distance(middle))
            free = [box for box in choices if die.contains(box.p1) and die.contains(box.p2)
                    and not any(box.overlaps(other) for other in taken)]
            box = free[0] if free else choices[0]
            taken.append(box)
            label(spare_names, group, box.center(), size=size)
            if not box.enlarged(2 * gap, 2 * gap).overlaps(outline):
                nearest = db.DPoint(min(max(box.center().x, outline.left), outline.right),
                                    min(max(box.center().y, outline.bottom), outline.top))
                end = db.DPoint(min(max(nearest.x, box.left), box.right), min(max(nearest.y, box.bottom), box.top))
                line(spare_names, [nearest, end], 1)

    # PIN GROUPS
    # Pins are drawn as ticks outside the die, with one bracket and label per
    # group and side. Labels are moved apart along the side where groups sit
    # close or nest, and a bent leader joins each to its bracket.
    outward = {"W": db.DVector(-1, 0), "E": db.DVector(1, 0), "S": db.DVector(0, -1), "N": db.DVector(0, 1)}
    for side in "WENS":
        along = (lambda point: point.y) if side in "WE" else (lambda point: point.x)
        edge = {"W": die.left, "E": die.right, "S": die.bottom, "N": die.top}[side]
        direction = outward[side]

        def at(position, distance):
            offset_point = direction * distance
            if side in "WE":
                return db.DPoint(edge + offset_point.x, position)
            return db.DPoint(position, edge + offset_point.y)

        entries = []
        for index, points in enumerate(group_pins):
            here = sorted(along(point) for point in points if pin_side(point, die) == side)
            if here:
                entries.append((index, here))
        if not entries:
            continue
        anchors = [(here[0] + here[-1]) / 2 for _, here in entries]
        if side in "WE":
            sizes = [1.5 * text_size] * len(entries)
            low, high = die.bottom, die.top
        else:
            sizes = [(len(groups[index][0]) + 2) * CHAR_WIDTH * text_size for index, _ in entries]
            low, high = picture.left, picture.right
        places = spread(anchors, sizes, low, high)
        for (index, here), anchor, place in zip(entries, anchors, places):
            shapes = layer(PALETTE[index % len(PALETTE)], dither=0, width=2)
            for position in here:
                line(shapes, [at(position, 0), at(position, tick_px * px)], 1.2)
            if here[-1] > here[0]:
                line(shapes, [at(here[0], bracket_px * px), at(here[-1], bracket_px * px)], 2)
            bend = (bracket_px + leader_px / 2) * px
            end = (bracket_px + leader_px) * px
            line(shapes, [at(anchor, bracket_px * px), at(anchor, bend), at(place, bend + 4 * px), at(place, end)])
            text_point = at(place, end)
            halign = {"W": db.HAlign.HAlignRight, "E": db.HAlign.HAlignLeft}.get(side, db.HAlign.HAlignCenter)
            valign = {"S": db.VAlign.VAlignTop, "N": db.VAlign.VAlignBottom}.get(side, db.VAlign.VAlignCenter)
            label(shapes, groups[index][0], text_point, halign=halign, valign=valign)

    # SCALE BAR
    bar = layer(0x202020, dither=0, width=2)
    canvas.scale_bar(bar, db.DPoint(picture.left + 12 * px, picture.bottom + 12 * px), die.width() / 4)

    # RENDER
    width, height = canvas.save(args.out, picture, 3)
    print(f"floorplan_picture: {args.out} {width}x{height} px, {scale:.2f} px/um, "
          f"{len(components)} components, {len(pins)} signal pins")


if __name__ == "__main__":
    main()
