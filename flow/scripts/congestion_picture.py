import argparse
import math
import re
import sys
from pathlib import Path

import numpy as np

import klayout.db as db

from canvas import Canvas

COOL_TO_HOT = [(0.00, (0xe4, 0xee, 0xf8)), (0.25, (0x8c, 0xc4, 0xe6)), (0.50, (0x7c, 0xc8, 0x7c)),
               (0.70, (0xf2, 0xd8, 0x4a)), (0.85, (0xf0, 0x8c, 0x2c)), (1.00, (0xd4, 0x24, 0x1c))]
OVER_COLOR = 0x6a0040
NO_CAPACITY_COLOR = 0xb4b4b4
BINS = 20


def fail(message):
    sys.exit(f"congestion_picture: {message}")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# TECHNOLOGY LEF
def read_layers(path):
    text = read_text(path)
    layers = []
    for name, body in re.findall(r"^\s*LAYER (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
        if not re.search(r"^\s*TYPE ROUTING\s*;", body, re.M):
            continue
        direction = re.search(r"^\s*DIRECTION (HORIZONTAL|VERTICAL)\s*;", body, re.M)
        if not direction:
            fail(f"routing layer {name} in {path} has no DIRECTION")
        if name not in dict(layers):
            layers.append((name, direction.group(1)[0]))
    if not layers:
        fail(f"no routing layers in {path}")
    return dict(layers), [name for name, _ in layers]


# ROUTE SETTINGS
def read_settings(path, directions, order):
    text = read_text(path)
    values = {}
    for name in ("signal_layers", "layer_adjustments"):
        match = re.search(rf"^\s*set {name}\s+(\{{[^}}]*\}}|\S+)", text, re.M)
        if not match:
            fail(f"no {name} in {path}")
        values[name] = match.group(1).strip("{}").split()

    span = values["signal_layers"]
    bounds = span[0].split("-") if len(span) == 1 else []
    if len(bounds) != 2 or any(name not in directions for name in bounds):
        fail(f"signal_layers in {path} is not a range of routing layers: {' '.join(span)}")
    low, high = order.index(bounds[0]), order.index(bounds[1])
    layers = order[low:high + 1]

    pairs = values["layer_adjustments"]
    if len(pairs) % 2:
        fail(f"layer_adjustments in {path} is not a list of layer and value pairs")
    adjustments = {}
    for name, value in zip(pairs[::2], pairs[1::2]):
        if name not in directions:
            fail(f"layer_adjustments in {path} names {name}, which is no routing layer")
        try:
            adjustments[name] = float(value)
        except ValueError:
            fail(f"layer_adjustments in {path} gives {name} the value {value}")
    return layers, {name: adjustments.get(name, 0.0) for name in layers}


# BLOCK LEFS
def read_blocks(paths, units):
    blocks = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^\s*MACRO (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)\s*;", body, re.M)
            if not size:
                fail(f"macro {name} in {path} has no SIZE")
            origin = re.search(r"^\s*ORIGIN (-?[\d.]+) (-?[\d.]+)\s*;", body, re.M)
            shift = db.Vector(*(round(float(value) * units) for value in origin.groups())) if origin else db.Vector()
            outline = db.Box(0, 0, round(float(size.group(1)) * units), round(float(size.group(2)) * units))
            obstructions = {}
            section = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
            layer = None
            for statement in (section.group(1).split(";") if section else []):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer and len(words) == 5:
                    box = db.Box(*(round(float(value) * units) for value in words[1:]))
                    obstructions.setdefault(layer, db.Region()).insert(box.moved(shift))
                else:
                    fail(f"unread OBS statement in macro {name} of {path}: {' '.join(words)}")
            blocks[name] = (outline, obstructions)
    return blocks


# DEF
def read_def(path, lefs):
    text = read_text(path)
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+) (-?\d+)\s*\)\s*\(\s*(-?\d+) (-?\d+)\s*\)", text, re.M)
    if not units or not die:
        fail(f"no UNITS or DIEAREA in {path}")
    units = int(units.group(1))
    blocks = read_blocks(lefs, units)

    tracks = {}
    lines = re.findall(r"^\s*TRACKS .*$", text, re.M)
    for line in lines:
        match = re.match(r"\s*TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER ([^;]+);",
                         line)
        if not match:
            fail(f"unread line in {path}: {line.strip()}")
        axis, start, count, step, names = match.groups()
        for name in names.split():
            positions = int(start) + int(step) * np.arange(int(count), dtype=np.int64)
            tracks.setdefault((name, axis), []).append(positions)
    tracks = {key: np.unique(np.concatenate(parts)) for key, parts in tracks.items()}

    # The widest GCELLGRID line of an axis holds the regular pitch; a short
    # one may follow for the remainder at the die edge.
    grid = {}
    for line in re.findall(r"^\s*GCELLGRID .*$", text, re.M):
        match = re.match(r"\s*GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+)\s*;", line)
        if not match:
            fail(f"unread line in {path}: {line.strip()}")
        axis, start, count, step = match.group(1), *(int(value) for value in match.groups()[1:])
        if count > grid.get(axis, (0, 0, 0))[1]:
            grid[axis] = (start, count, step)

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no COMPONENTS section in {path}")
    orientations = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}
    placed = []
    masters = set()
    for item in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        words = item.split(None, 2)
        if len(words) < 2 or words[1] not in blocks:
            continue
        match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        if not match or match.group(3) not in orientations:
            fail(f"unplaced or unread block in {path}: {words[0]}")
        outline, obstructions = blocks[words[1]]
        rotation = db.Trans(orientations[match.group(3)])
        corner = db.Vector(int(match.group(1)), int(match.group(2)))
        place = db.Trans(corner - rotation.trans(outline).p1) * rotation
        placed.append((words[0], place.trans(outline),
                       {layer: region.transformed(place) for layer, region in obstructions.items()}))
        masters.add(words[1])
    if set(blocks) - masters:
        fail(f"{path} places no {', '.join(sorted(set(blocks) - masters))}")
    design = re.search(r"^\s*DESIGN (\S+)\s*;", text, re.M)
    return design.group(1) if design else Path(path).stem, units, db.Box(*(int(value) for value in die.groups())), \
        tracks, grid, placed


def short_name(instance):
    levels = re.split(r"[./]", instance.replace("\\", ""))
    name = levels[-2] if len(levels) > 1 else levels[-1]
    return name[2:] if name.startswith("u_") else name


# GUIDE
def read_guide(path, directions):
    boxes = []
    nets = 0
    net = None
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not inside and net is None and len(words) == 1 and words[0] not in ("(", ")"):
                net = words[0]
                continue
            if not inside and words == ["("] and net is not None:
                inside = True
                nets += 1
                continue
            if inside and words == [")"]:
                inside = False
                net = None
                continue
            if inside and len(words) == 5 and words[4] in directions:
                try:
                    x1, y1, x2, y2 = (int(word) for word in words[:4])
                except ValueError:
                    x1 = x2 = 0
                if x1 < x2 and y1 < y2:
                    boxes.append((nets, words[4], x1, y1, x2, y2))
                    continue
            fail(f"{path} line {number} is not understood: {line.strip()}")
    if inside:
        fail(f"{path} ends inside net {net}")
    if not boxes:
        fail(f"{path} has no guide boxes")
    return nets, boxes


# GCELL GRID
def grid_axis(low, high, starts, ends, size, label):
    count = max((high - low) // size, 1)
    edges = low + size * np.arange(count + 1, dtype=np.int64)
    edges[-1] = high
    first = (starts - low) // size
    last = np.minimum((ends - low + size - 1) // size, count) - 1
    aligned = ((starts - low) % size == 0) & (((ends - low) % size == 0) | (ends == high)) & (starts >= low) \
        & (ends <= high)
    if not aligned.all():
        index = int(np.argmin(aligned))
        fail(f"guide box {starts[index]} to {ends[index]} in {label} is off the {size} gcell grid")
    return edges, first, np.maximum(last, first)


def gcell_size(lengths):
    values, counts = np.unique(lengths, return_counts=True)
    return int(values[np.argmax(counts)])


def track_counts(positions, edges):
    lower = np.searchsorted(positions, edges[:-1], side="left")
    upper = np.searchsorted(positions, edges[1:], side="left")
    upper[-1] = np.searchsorted(positions, edges[-1], side="right")
    return (upper - lower).astype(float)


def overlap(edges, low, high):
    return np.clip(np.minimum(edges[1:], high) - np.maximum(edges[:-1], low), 0, None).astype(float)


# CAPACITY
# A block takes the tracks of its obstructed layers where it covers them, so a
# gcell at its edge keeps the share of each track that lies outside.
def capacity(layers, directions, adjustments, tracks, placed, x_edges, y_edges):
    result = {"H": np.zeros((len(y_edges) - 1, len(x_edges) - 1)),
              "V": np.zeros((len(y_edges) - 1, len(x_edges) - 1))}
    widths = np.diff(x_edges).astype(float)
    heights = np.diff(y_edges).astype(float)
    for layer in layers:
        direction = directions[layer]
        axis = "Y" if direction == "H" else "X"
        if (layer, axis) not in tracks:
            fail(f"the DEF has no {axis} tracks on {layer}")
        positions = tracks[(layer, axis)]
        if direction == "H":
            free = np.outer(track_counts(positions, y_edges), np.ones(len(widths)))
        else:
            free = np.outer(np.ones(len(heights)), track_counts(positions, x_edges))
        obstruction = db.Region()
        for _, _, obstructions in placed:
            if layer in obstructions:
                obstruction += obstructions[layer]
        for polygon in obstruction.merged().decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
            box = polygon.bbox()
            if direction == "H":
                covered = track_counts(positions[(positions >= box.bottom) & (positions <= box.top)], y_edges)
                free -= np.outer(covered, overlap(x_edges, box.left, box.right) / widths)
            else:
                covered = track_counts(positions[(positions >= box.left) & (positions <= box.right)], x_edges)
                free -= np.outer(overlap(y_edges, box.bottom, box.top) / heights, covered)
        result[direction] += np.clip(free, 0, None) * (1.0 - adjustments[layer])
    return result


# USE
# The guide repeats the end gcells of a run as boxes of their own, so a net's
# boxes on one layer count once in each gcell they share.
def usage(boxes, layers, directions, x_edges, y_edges, x_first, x_last, y_first, y_last):
    columns = len(x_edges) - 1
    rows = len(y_edges) - 1
    layer_index = {name: index for index, name in enumerate(layers)}
    counts = {}
    net = np.array([box[0] for box in boxes], dtype=np.int64)
    layer = np.array([layer_index.get(box[1], -1) for box in boxes], dtype=np.int64)
    for direction in "HV":
        chosen = np.array([index >= 0 and directions[layers[index]] == direction for index in layer])
        width = (x_last - x_first + 1)[chosen]
        height = (y_last - y_first + 1)[chosen]
        cells = width * height
        owner = np.repeat(np.arange(len(cells)), cells)
        offset = np.arange(cells.sum()) - np.repeat(np.cumsum(cells) - cells, cells)
        column = x_first[chosen][owner] + offset % width[owner]
        row = y_first[chosen][owner] + offset // width[owner]
        key = ((net[chosen][owner] * len(layers) + layer[chosen][owner]) * rows + row) * columns + column
        gcell = np.unique(key) % (rows * columns)
        counts[direction] = np.bincount(gcell, minlength=rows * columns).reshape(rows, columns).astype(float)
    return counts


def ratio(count, room):
    with np.errstate(divide="ignore", invalid="ignore"):
        use = np.where(room > 0, count / np.where(room > 0, room, 1), np.where(count > 0, np.inf, np.nan))
    return use


# SUMMARY
def read_regions(entries):
    regions = {}
    for name, *corners in entries or []:
        try:
            x1, y1, x2, y2 = (float(value) for value in corners)
        except ValueError:
            fail(f"region {name} has a corner that is no number: {' '.join(corners)}")
        regions.setdefault(name, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return regions


def region_masks(regions, x_edges, y_edges, units):
    x_centres = (x_edges[:-1] + x_edges[1:]) / 2 / units
    y_centres = (y_edges[:-1] + y_edges[1:]) / 2 / units
    masks = {}
    for name, boxes in regions.items():
        mask = np.zeros((len(y_centres), len(x_centres)), dtype=bool)
        for x1, y1, x2, y2 in boxes:
            mask |= np.outer((y_centres > y1) & (y_centres < y2), (x_centres > x1) & (x_centres < x2))
        if not mask.any():
            fail(f"region {name} holds no gcell centre")
        masks[name] = mask
    return masks


def summary(use, counts, room, x_edges, y_edges, units, regions, worst):
    columns = use["H"].shape[1]
    um = 1.0 / units
    masks = region_masks(regions, x_edges, y_edges, units)
    larger = np.nan_to_num(np.fmax(use["H"], use["V"]), nan=-1.0)
    print("worst gcells (corners in um):")
    print(f"  {'x1':>7} {'y1':>7} {'x2':>7} {'y2':>7}  dir  boxes  tracks     use  region")
    for flat in np.argsort(larger, axis=None, kind="stable")[::-1][:worst]:
        row, column = divmod(int(flat), columns)
        direction = "H" if np.nan_to_num(use["H"][row, column], nan=-1.0) >= larger[row, column] else "V"
        value = use[direction][row, column]
        places = ", ".join(name for name, mask in masks.items() if mask[row, column]) or "-"
        print(f"  {x_edges[column] * um:7.2f} {y_edges[row] * um:7.2f} {x_edges[column + 1] * um:7.2f} "
              f"{y_edges[row + 1] * um:7.2f}  {direction:>3}  {int(counts[direction][row, column]):5d}  "
              f"{room[direction][row, column]:6.1f}  {'no room' if math.isinf(value) else f'{100 * value:5.1f}%':>6}"
              f"  {places}")

    for direction, label in (("H", "horizontal"), ("V", "vertical")):
        values = use[direction]
        print(f"{label}: {int(np.sum(values >= 1.0))} gcells at or over 100% "
              f"({int(np.sum(np.isinf(values)))} of them with boxes but no tracks), "
              f"{int(np.sum(np.isnan(values)))} without tracks or boxes")

    if not masks:
        return
    print("regions (mean and 95th percentile over the gcells that have tracks in that direction):")
    print(f"  {'region':<16} {'boxes':>5} {'gcells':>7} {'H mean':>7} {'H p95':>7} {'V mean':>7} {'V p95':>7}")
    for name, mask in masks.items():
        figures = []
        for direction in "HV":
            values = use[direction][mask]
            values = values[np.isfinite(values)]
            figures += [f"{100 * values.mean():6.1f}%", f"{100 * np.percentile(values, 95):6.1f}%"] \
                if len(values) else ["      -"] * 2
        print(f"  {name:<16} {len(regions[name]):5d} {int(mask.sum()):7d} {' '.join(figures)}")


# PICTURE
def color_of(fraction):
    for (low, low_color), (high, high_color) in zip(COOL_TO_HOT, COOL_TO_HOT[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            red, green, blue = (round(a + (b - a) * weight) for a, b in zip(low_color, high_color))
            return (red << 16) | (green << 8) | blue
    return OVER_COLOR


def draw(path, height, use, x_edges, y_edges, die, units, placed, layers, directions, title):
    um = 1.0 / units
    die = db.DBox(die.left * um, die.bottom * um, die.right * um, die.top * um)
    text_px = 14
    top_px = 4.8 * text_px
    bottom_px = 3.4 * text_px
    side_px = 1.2 * text_px
    gap_px = 2.5 * text_px
    legend_px = 9.5 * text_px
    scale = (height - top_px - bottom_px) / die.height()
    px = 1.0 / scale
    text_size = text_px * px
    offset = die.width() + gap_px * px
    picture = db.DBox(die.left - side_px * px, die.bottom - bottom_px * px,
                      die.right + offset + legend_px * px, die.top + top_px * px)

    canvas = Canvas("CONGESTION", scale, text_size)
    layer = canvas.layer
    label = canvas.label

    # HEAT MAPS
    # Each row is cut into runs of one colour bin, which keeps the shape count
    # near the number of colour changes.
    bin_layers = [layer(color_of((index + 0.5) / BINS), width=0) for index in range(BINS)]
    over_layer = layer(OVER_COLOR, width=0)
    empty_layer = layer(NO_CAPACITY_COLOR, width=0)
    x_um = x_edges * um
    y_um = y_edges * um
    for panel, direction in enumerate("HV"):
        shift = panel * offset
        values = use[direction]
        bins = np.where(np.isnan(values), -1,
                        np.where(values >= 1.0, BINS, np.clip(np.nan_to_num(values) * BINS, 0, BINS - 1)))
        bins = bins.astype(int)
        for row in range(bins.shape[0]):
            line = bins[row]
            cuts = np.flatnonzero(np.diff(line)) + 1
            for start, end in zip(np.r_[0, cuts], np.r_[cuts, len(line)]):
                value = line[start]
                shapes = empty_layer if value < 0 else over_layer if value == BINS else bin_layers[value]
                shapes.insert(db.DBox(x_um[start] + shift, y_um[row], x_um[end] + shift, y_um[row + 1]))

    # BLOCKS AND DIE
    outlines = layer(0x101010, dither=1, width=2)
    names = layer(0x101010, width=2)
    for panel, direction in enumerate("HV"):
        shift = db.DVector(panel * offset, 0)
        outlines.insert(die.moved(shift))
        for instance, outline, _ in placed:
            box = db.DBox(outline.left * um, outline.bottom * um, outline.right * um, outline.top * um).moved(shift)
            outlines.insert(box)
            name = short_name(instance)
            canvas.block_label(names, name, box, name, 0.85)
        members = " ".join(name for name in layers if directions[name] == direction)
        heading = f"{'horizontal' if direction == 'H' else 'vertical'} ({members})"
        label(names, heading, db.DPoint(die.center().x + shift.x, die.top + 1.1 * text_size))
    label(names, title, db.DPoint((die.left + die.right + offset) / 2, die.top + 3.2 * text_size), size=1.1)

    # LEGEND
    legend = layer(0x101010, width=1)
    frame = layer(0x101010, dither=1, width=1)
    bar_left = die.right + offset + 1.2 * text_size
    bar_width = 1.4 * text_size
    bar_bottom = die.bottom + 0.35 * die.height()
    bar_height = 0.4 * die.height()
    step = bar_height / BINS
    for index in range(BINS):
        bin_layers[index].insert(db.DBox(bar_left, bar_bottom + index * step, bar_left + bar_width,
                                         bar_bottom + (index + 1) * step))
    frame.insert(db.DBox(bar_left, bar_bottom, bar_left + bar_width, bar_bottom + bar_height))
    for percent in (0, 25, 50, 75, 100):
        y = bar_bottom + bar_height * percent / 100
        tick = db.DPoint(bar_left + bar_width + 4 * px, y)
        legend.insert(db.DPath([db.DPoint(bar_left + bar_width, y), tick], 1.2 * px))
        label(legend, f"{percent}%", tick, halign=db.HAlign.HAlignLeft)
    label(legend, "use", db.DPoint(bar_left + bar_width / 2, bar_bottom + bar_height + 1.2 * text_size))
    for number, (shapes, words) in enumerate([(over_layer, "over\n100%"), (empty_layer, "no\ntracks")]):
        bottom = bar_bottom - (number + 1) * 3.2 * text_size
        box = db.DBox(bar_left, bottom, bar_left + bar_width, bottom + 1.4 * text_size)
        shapes.insert(box)
        frame.insert(box)
        label(legend, words, db.DPoint(box.right, box.center().y), halign=db.HAlign.HAlignLeft, size=0.9)

    # SCALE BAR
    canvas.scale_bar(legend, db.DPoint(die.left, die.bottom - 2.2 * text_size), die.width() / 3)

    # RENDER
    try:
        return canvas.save(path, picture, 0)
    except RuntimeError as error:
        fail(f"cannot write {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block whose obstructions count")
    parser.add_argument("--settings", required=True, help="route settings with signal_layers and layer_adjustments")
    parser.add_argument("--region", action="append", nargs=5, metavar=("NAME", "X1", "Y1", "X2", "Y2"),
                        help="box in um for the mean and 95th percentile; boxes of one name are joined")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--height", type=int, default=1000, help="picture height in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # A run that fails leaves no picture, so an older one is never taken for it.
    Path(args.out).unlink(missing_ok=True)

    directions, order = read_layers(args.tech_lef)
    layers, adjustments = read_settings(args.settings, directions, order)
    regions = read_regions(args.region)
    design, units, die, tracks, def_grid, placed = read_def(args.def_file, args.lef)
    nets, boxes = read_guide(args.guide, directions)

    # GCELL GRID
    # The grid starts at the die corner and its last gcell runs to the die
    # edge, as the router lays it out. The size is the commonest box side.
    starts = {axis: np.array([box[2 + index] for box in boxes], dtype=np.int64) for index, axis in enumerate("XY")}
    ends = {axis: np.array([box[4 + index] for box in boxes], dtype=np.int64) for index, axis in enumerate("XY")}
    low = {"X": die.left, "Y": die.bottom}
    high = {"X": die.right, "Y": die.top}
    sizes = {axis: gcell_size(ends[axis] - starts[axis]) for axis in "XY"}
    for axis, (origin, _, step) in def_grid.items():
        if step != sizes[axis] or (origin - low[axis]) % step:
            fail(f"GCELLGRID {axis} in {args.def_file} (start {origin}, step {step}) differs from the guide's "
                 f"{sizes[axis]} gcells")
    x_edges, x_first, x_last = grid_axis(low["X"], high["X"], starts["X"], ends["X"], sizes["X"], "x")
    y_edges, y_first, y_last = grid_axis(low["Y"], high["Y"], starts["Y"], ends["Y"], sizes["Y"], "y")

    room = capacity(layers, directions, adjustments, tracks, placed, x_edges, y_edges)
    open_room = capacity(layers, directions, adjustments, tracks, [], x_edges[:-1], y_edges[:-1])
    counts = usage(boxes, layers, directions, x_edges, y_edges, x_first, x_last, y_first, y_last)
    use = {direction: ratio(counts[direction], room[direction]) for direction in "HV"}

    um = 1.0 / units
    outside = sum(1 for box in boxes if box[1] not in layers)
    print(f"congestion_picture: {args.guide}: {nets} nets, {len(boxes)} boxes, {outside} of them on layers "
          f"outside {layers[0]}-{layers[-1]}")
    print(f"gcells {sizes['X'] * um:g} x {sizes['Y'] * um:g} um, {len(x_edges) - 1} x {len(y_edges) - 1}, "
          f"{len(placed)} blocks; tracks after adjustment in a gcell clear of blocks: horizontal "
          f"{np.median(open_room['H']):.1f}, vertical {np.median(open_room['V']):.1f}")
    summary(use, counts, room, x_edges, y_edges, units, regions, args.worst)
    title = f"{design} global route use per gcell ({Path(args.guide).name})"
    width, height = draw(args.out, args.height, use, x_edges, y_edges, die, units, placed, layers, directions, title)
    print(f"picture: {args.out} {width}x{height} px")


if __name__ == "__main__":
    main()
