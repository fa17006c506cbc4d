import argparse
import csv
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db


class Unreadable(Exception):
    pass


def platform_file(suffix):
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms", "asap7")
    return os.path.join(platform, "KLayout", f"asap7{suffix}")


def parse_xml(path):
    try:
        return ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"cannot read {path} ({error})")


# LAYER NAMES
# The DEF reader's layer map in the technology file names the routing, via,
# pin and label layers as the GDS merge writes them. The cells' own base
# layers appear only in the layer properties, as "19 / 0 M1 drawing".
def layer_names(lyt, lyp):
    names = {}
    for element in parse_xml(lyt).iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", element.text or ""):
            names.setdefault((int(layer), int(datatype)), (name, "lyt"))
    for element in parse_xml(lyp).iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", element.findtext("source") or "")
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", element.findtext("name") or "").strip()
        if source and label:
            names.setdefault((int(source.group(1)), int(source.group(2))), (label, "lyp"))
    return names


def read_gds(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path} ({error})")
    top = layout.cell(top_name)
    if top is None:
        raise Unreadable(f"no cell {top_name} in {path}")
    return layout, top


# SHAPE COUNTS
# A cell's shapes count once for every placement of it under the top, which
# gives the flattened count without walking the flattened shapes.
def placements(layout, top):
    count = {top.cell_index(): 1}
    for index in top.called_cells():
        count.setdefault(index, 0)
    for index in layout.each_cell_top_down():
        if index not in count or count[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            if child in count:
                count[child] += count[index] * instance.size()
    return {index: number for index, number in count.items() if number}


def shape_counts(layout, top):
    counts = {}
    used = placements(layout, top)
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        total = sum(layout.cell(index).shapes(layer_index).size() * number for index, number in used.items())
        key = (info.layer, info.datatype)
        counts[key] = counts.get(key, 0) + total
    return counts


# LABELS
# Labels carry no area, so they are compared as strings at positions. The
# cells' pin labels run into millions when flattened, so where both files
# place the same cells alike, each cell's own labels are compared instead.
def placement_tree(layout, top):
    tree = {}
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        tree[cell.name] = sorted(f"{layout.cell(instance.cell_index).name} {instance.cell_inst}"
                                 for instance in cell.each_inst())
    return tree


def own_texts(layout, top, layer_index):
    found = {}
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        found[cell.name] = {(shape.text_string, shape.text_pos.x, shape.text_pos.y)
                            for shape in cell.shapes(layer_index).each(db.Shapes.STexts)}
    return found


def flat_texts(layout, top, layer_index):
    found = set()
    iterator = top.begin_shapes_rec(layer_index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def label_changes(first, second, index_a, index_b, same_tree):
    layout_a, top_a = first
    layout_b, top_b = second
    if same_tree and index_a is not None and index_b is not None:
        texts_a = own_texts(layout_a, top_a, index_a)
        texts_b = own_texts(layout_b, top_b, index_b)
        if texts_a == texts_b:
            return 0
    texts_a = flat_texts(layout_a, top_a, index_a) if index_a is not None else set()
    texts_b = flat_texts(layout_b, top_b, index_b) if index_b is not None else set()
    return len(texts_a ^ texts_b)


def compare(first, second, names, flat, threads):
    layout_a, top_a = first
    layout_b, top_b = second
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise Unreadable(f"database units differ ({layout_a.dbu} and {layout_b.dbu} um)")
    counts_a = shape_counts(layout_a, top_a)
    counts_b = shape_counts(layout_b, top_b)
    same_tree = placement_tree(layout_a, top_a) == placement_tree(layout_b, top_b)
    store = None
    if not flat:
        store = db.DeepShapeStore()
        store.threads = threads

    rows = []
    for key in sorted(set(counts_a) | set(counts_b)):
        index_a = layout_a.find_layer(*key)
        index_b = layout_b.find_layer(*key)
        regions = []
        for layout, top, index in ((layout_a, top_a, index_a), (layout_b, top_b, index_b)):
            if index is None:
                regions.append(db.Region())
            elif flat:
                regions.append(db.Region(top.begin_shapes_rec(index)))
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        area = (regions[0] ^ regions[1]).area() * layout_a.dbu * layout_a.dbu
        labels = label_changes(first, second, index_a, index_b, same_tree)
        name, source = names.get(key, ("", ""))
        count_a, count_b = counts_a.get(key, 0), counts_b.get(key, 0)
        rows.append(dict(layer=key[0], datatype=key[1], name=name, name_source=source,
                         shapes_a=count_a, shapes_b=count_b, xor_area_um2=area,
                         texts_changed=labels, changed=int(area > 0 or count_a != count_b or labels > 0)))
    return rows


def write_csv(path, rows):
    fields = ["layer", "datatype", "name", "name_source", "shapes_a", "shapes_b", "xor_area_um2",
              "texts_changed", "changed"]
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({**row, "xor_area_um2": f"{row['xor_area_um2']:.6f}"})


def summary_lines(args, rows, seconds, method):
    changed = [row for row in rows if row["changed"]]
    lines = [f"gds layers: {args.first} (a) against {args.second} (b), top cell {args.top}",
             f"{len(rows)} layer/datatype pairs compared by {method} in {seconds:.1f} s, {len(changed)} changed"]
    for row in changed:
        name = row["name"] or "UNNAMED"
        lines.append(f"  {row['layer']}/{row['datatype']} {name}: shapes {row['shapes_a']} -> {row['shapes_b']}, "
                     f"XOR {row['xor_area_um2']:.6f} um2, {row['texts_changed']} labels changed")
    unnamed = [row for row in changed if not row["name"]]
    if unnamed:
        pairs = ", ".join(f"{row['layer']}/{row['datatype']}" for row in unnamed)
        lines.append(f"ERROR: changed layers without a name in the kit's layer map: {pairs}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("first", help="GDS file a")
    parser.add_argument("second", help="GDS file b")
    parser.add_argument("--top", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--lyt", default=platform_file(".lyt"))
    parser.add_argument("--lyp", default=platform_file(".lyp"))
    parser.add_argument("--flat", action="store_true", help="XOR the flattened top instead of its hierarchy")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    try:
        names = layer_names(args.lyt, args.lyp)
        first = read_gds(args.first, args.top)
        second = read_gds(args.second, args.top)
        rows = compare(first, second, names, args.flat, args.threads)
    except Unreadable as error:
        print(f"gds_layers: {error}", file=sys.stderr)
        return 2
    seconds = time.time() - start

    print(f"{'layer':>9} {'name':14} {'shapes a':>10} {'shapes b':>10} {'XOR um2':>12} {'labels':>6}")
    for row in rows:
        print(f"{row['layer']:>5}/{row['datatype']:<3} {row['name'] or '-':14} {row['shapes_a']:>10} "
              f"{row['shapes_b']:>10} {row['xor_area_um2']:>12.6f} {row['texts_changed']:>6}")
    method = "flattened region XOR" if args.flat else f"hierarchical region XOR ({args.threads} threads)"
    lines = summary_lines(args, rows, seconds, method)
    Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
    Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
    write_csv(args.csv, rows)
    Path(args.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if any(row["changed"] and not row["name"] for row in rows) else 0


if __name__ == "__main__":
    sys.exit(main())
