#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

from layout import ReadError, footprint, read_def, read_lef, read_settings, transform_rect
from netlist import numbered
from spare_list import (SpareListError, held_uses, judge_use, other_fix_notes, read_spares, read_used,
                        tie_cells)

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
FEEDTHROUGH = re.compile(r"^(BUF|INV|HB)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Report:
    def __init__(self):
        self.failed = []
        self.unread = []

    def line(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failed.append(name)

    def cannot(self, name, text):
        print(f"FAIL {name}: cannot check, {text}")
        self.unread.append(name)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, p) for p in patterns)


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    if not match:
        raise ReadError(f"'{layer}' is not a routing layer name")
    return int(match.group(1))


# UTILIZATION AND ASPECT

def check_area(report, design, library, args):
    core = design.core(library)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0
    missing = set()
    unplaced = 0
    for component in design.components.values():
        macro = library.macros.get(component.cell)
        if macro is None:
            missing.add(component.cell)
            continue
        if component.cell.startswith(("FILLER", "DECAP")):
            continue
        if component.status not in ("PLACED", "FIXED", "COVER"):
            unplaced += 1
        x1, y1, x2, y2 = footprint(component, macro, design.dbu)
        used += (x2 - x1) * (y2 - y1)
    if missing:
        report.cannot("utilization", f"no LEF for {', '.join(sorted(missing)[:5])}")
        return
    util = 100.0 * used / core_area
    width = design.um(core[2] - core[0])
    height = design.um(core[3] - core[1])
    text = f"{util:.1f}% of the {width:.2f} x {height:.2f} um core (target {args.util_max:g}%)"
    if unplaced:
        report.line(False, "utilization", f"{unplaced} instances are not placed; {text}")
    else:
        report.line(util <= args.util_max, "utilization", text)

    if args.aspect is not None:
        aspect = height / width
        error = abs(aspect / args.aspect - 1.0) * 100.0
        report.line(error <= args.aspect_tol_pct, "aspect",
                    f"core height to width 1:{width / height:.3f} ({aspect:.4f}), "
                    f"{error:.1f}% from 1:{1 / args.aspect:g} (tolerance {args.aspect_tol_pct:g}%)")


# PINS

def pin_box(pin):
    boxes = []
    for layer, x1, y1, x2, y2 in pin.layers:
        boxes.append((layer, pin.x + min(x1, x2), pin.y + min(y1, y2), pin.x + max(x1, x2), pin.y + max(y1, y2)))
    return boxes


def pin_side(design, pin):
    die = design.die
    boxes = pin_box(pin)
    if not boxes or pin.status not in ("PLACED", "FIXED", "COVER"):
        return None
    _, x1, y1, x2, y2 = boxes[0]
    gaps = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] <= design.dbu // 10 else "inside"


def check_pins(report, design, args):
    rules = []
    for side, pattern in args.side:
        rules.append((side, pattern))
    if args.inputs_west:
        rules.append(("west", "INPUT"))
    if args.outputs_east:
        rules.append(("east", "OUTPUT"))
    wrong = []
    counted = 0
    top_layer = 0
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        want = None
        for side, pattern in rules:
            if pattern in ("INPUT", "OUTPUT"):
                if pin.direction == pattern:
                    want = side
                    break
            elif fnmatch.fnmatchcase(pin.name, pattern):
                want = side
                break
        for layer, *_ in pin.layers:
            top_layer = max(top_layer, layer_number(layer))
        if want is None:
            if args.every_pin_ruled:
                wrong.append(f"{pin.name} (no rule)")
            continue
        counted += 1
        side = pin_side(design, pin)
        if side != want:
            wrong.append(f"{pin.name} on {side or 'no place'}, not {want}")
    text = f"{counted} signal pins on their edges"
    if wrong:
        report.line(False, "pin_sides", f"{len(wrong)} misplaced: " + "; ".join(wrong[:8]))
    else:
        report.line(counted > 0, "pin_sides", text if counted else "no pin matched a rule")
    if args.max_layer:
        limit = layer_number(args.max_layer)
        report.line(top_layer <= limit, "pin_layers",
                    f"highest pin layer M{top_layer} (at most {args.max_layer})")


# ROUTING LAYERS AND HALOS FROM THE SETTINGS

def setting_value(text):
    """A number, a layer (M6) or the top of a layer range (M2-M6)."""
    layer = re.fullmatch(r"(?:M\d+-)?M(\d+)", text)
    if layer:
        return int(layer.group(1))
    return float(text)


def check_settings(report, settings, args):
    for name, op, want in args.setting:
        value = settings.get(name)
        label = f"setting {name}"
        if value is None:
            report.cannot(label, "the flow's settings do not set it")
            continue
        if op == "within":
            ok = set(value.split()) <= set(want.split())
        elif op == "eq" and not re.fullmatch(r"-?[0-9.]+|(M\d+-)?M\d+", want):
            ok = value == want
        else:
            have, bound = setting_value(value), setting_value(want)
            ok = {"eq": have == bound, "le": have <= bound, "ge": have >= bound}[op]
        words = {"eq": "is", "le": "at most", "ge": "at least", "within": "within"}[op]
        report.line(ok, label, f"{value} ({words} {want})")


def check_halos(report, design, library, settings, args):
    blocks = [c for c in design.components.values()
              if library.macros.get(c.cell) and library.macros[c.cell].kind.startswith("BLOCK")]
    if not blocks:
        return
    value = settings.get(args.halo_setting) if settings is not None else None
    if value is None:
        report.cannot("halos", f"the settings give no {args.halo_setting}, but the level has {len(blocks)} macros")
        return
    numbers = [float(v) for v in value.split()]
    halo_x, halo_y = numbers[0], numbers[-1]
    dx = int(round(halo_x * design.dbu))
    dy = int(round(halo_y * design.dbu))
    zones = []
    for block in blocks:
        if matches(block.cell, args.no_halo):
            continue
        x1, y1, x2, y2 = footprint(block, library.macros[block.cell], design.dbu)
        zones.append((block.name, x1 - dx, y1 - dy, x2 + dx, y2 + dy))
    intruders = []
    for component in design.components.values():
        macro = library.macros.get(component.cell)
        if macro is None or macro.kind.startswith("BLOCK") or component.status == "UNPLACED":
            continue
        if PHYSICAL.match(component.cell):
            continue
        x1, y1, x2, y2 = footprint(component, macro, design.dbu)
        for name, zx1, zy1, zx2, zy2 in zones:
            if x1 < zx2 and x2 > zx1 and y1 < zy2 and y2 > zy1:
                intruders.append(f"{component.name} by {name}")
                break
    if intruders and not legalized(design, library):
        print("note: the cells are not yet on their rows, so a global placement's cells may still leave the keep-outs")
    report.line(not intruders, "halos",
                f"{len(zones)} macros with a {halo_x:g} x {halo_y:g} um keep-out, "
                f"{len(intruders)} cells inside" + (": " + "; ".join(intruders[:5]) if intruders else ""))


def legalized(design, library):
    row_y = {y for _, _, y, *_ in design.rows}
    for component in design.components.values():
        macro = library.macros.get(component.cell)
        if macro and macro.kind.startswith("CORE") and component.status == "PLACED" and component.y not in row_y:
            return False
    return True


# MACRO ORIENTATION AND CHANNELS

def check_macro_pins(report, design, library, args):
    for pattern, side in args.macro_pins:
        found = [c for c in design.components.values() if fnmatch.fnmatchcase(c.cell, pattern)]
        if not found:
            report.line(False, f"macro_pins {pattern}", "no macro of that name is placed")
            continue
        wrong = []
        for component in found:
            macro = library.macros[component.cell]
            x1, y1, x2, y2 = footprint(component, macro, design.dbu)
            for pin, (direction, rects, use) in macro.pins.items():
                if use in ("POWER", "GROUND") or not rects:
                    continue
                px1, py1, px2, py2 = transform_rect(rects[0][1:], component, macro, design.dbu)
                gaps = {"west": px1 - x1, "east": x2 - px2, "south": py1 - y1, "north": y2 - py2}
                if min(gaps, key=gaps.get) != side:
                    wrong.append(f"{component.name} ({component.orient}, pin {pin})")
                    break
        report.line(not wrong, f"macro_pins {pattern}",
                    f"{len(found)} placed, {len(found) - len(wrong)} with pins facing {side}"
                    + (": " + ", ".join(wrong) if wrong else ""))


def check_channels(report, design, library, args):
    lanes = sorted((c for c in design.components.values() if c.cell == args.block),
                   key=lambda c: -c.y)
    if not lanes:
        report.line(False, "channels", f"no {args.block} is placed")
        return
    boxes = [footprint(c, library.macros[c.cell], design.dbu) for c in lanes]
    gaps = []
    for (upper, box_u), (lower, box_l) in zip(zip(lanes, boxes), zip(lanes[1:], boxes[1:])):
        gaps.append((design.um(box_u[1] - box_l[3]), upper.name, lower.name))
    order = [c.name for c in lanes]
    widest = max(gaps)[0] if gaps else 0.0
    narrowest = min(gaps)[0] if gaps else 0.0
    ok = gaps and widest <= args.channel_max and narrowest >= 0
    report.line(bool(ok), "channels",
                f"{len(lanes)} {args.block} north to south {', '.join(order)}; "
                f"channels {narrowest:.2f} to {widest:.2f} um (at most {args.channel_max:g})")
    if args.block_order:
        report.line(order == args.block_order, "block_order", ", ".join(order))


def facing_pairs(blocks):
    """Channels as (gap, first, relation, second) and overlaps, in DEF units."""
    spaces, overlaps = facing_spaces(blocks)
    return [(gap, first, relation, second) for gap, first, relation, second, _ in spaces], overlaps


def facing_spaces(blocks):
    """Channels as (gap, first, relation, second, space box) and overlaps, in DEF units."""
    channels = []
    overlaps = []
    for index, (name_a, a) in enumerate(blocks):
        for name_b, b in blocks[index + 1:]:
            x_low, x_high = max(a[0], b[0]), min(a[2], b[2])
            y_low, y_high = max(a[1], b[1]), min(a[3], b[3])
            if x_high > x_low and y_high > y_low:
                overlaps.append(f"{name_a} and {name_b}")
                continue
            if x_high > x_low:
                (north, upper), (south, lower) = sorted([(name_a, a), (name_b, b)], key=lambda p: -p[1][1])
                space = (x_low, lower[3], x_high, upper[1])
                gap = upper[1] - lower[3]
                pair = (north, "north of", south)
            elif y_high > y_low:
                (west, left), (east, right) = sorted([(name_a, a), (name_b, b)], key=lambda p: p[1][0])
                space = (left[2], y_low, right[0], y_high)
                gap = right[0] - left[2]
                pair = (west, "west of", east)
            else:
                continue

            # Another block anywhere in the space ends the pair's channel, even with part
            # of the facing edges still open, because a sight line through the gap between
            # two other blocks would be measured along its length instead of across it.
            hidden = any(box[0] < space[2] and box[2] > space[0] and box[1] < space[3] and box[3] > space[1]
                         for name, box in blocks if name not in (name_a, name_b))
            if not hidden:
                channels.append((gap, *pair, space))
    return channels, overlaps


def check_block_channels(report, design, library, args):
    missing = sorted({c.cell for c in design.components.values() if c.cell not in library.macros})
    if missing:
        report.cannot("block_channels", f"no LEF for {', '.join(missing[:5])}, so the hard blocks are unknown")
        return
    blocks = []
    unplaced = []
    for component in sorted(design.components.values(), key=lambda c: c.name):
        macro = library.macros[component.cell]
        if not macro.kind.startswith("BLOCK"):
            continue
        if component.status not in ("PLACED", "FIXED", "COVER"):
            unplaced.append(component.name)
            continue
        blocks.append((component.name, footprint(component, macro, design.dbu)))
    if unplaced or not blocks:
        report.line(False, "block_channels",
                    f"{len(unplaced)} blocks are not placed: {', '.join(unplaced[:5])}" if unplaced
                    else "no hard block is placed")
        return

    channels, overlaps = facing_pairs(blocks)
    limit = int(round(args.channel_max * design.dbu)) if args.channel_max is not None else None
    for gap, first, relation, second in sorted(channels, key=lambda c: (c[1], c[3])):
        over = f", over {args.channel_max:g} um" if limit is not None and gap > limit else ""
        print(f"channel {first} {relation} {second}: {design.um(gap):.2f} um{over}")
    report.line(not overlaps, "block_overlap",
                f"{'; '.join(overlaps)} overlap" if overlaps
                else f"no two of the {len(blocks)} blocks overlap")

    if limit is not None:
        wide = sorted((c for c in channels if c[0] > limit), reverse=True)
        widths = [gap for gap, *_ in channels]
        text = f"{len(channels)} channels between {len(blocks)} blocks"
        if wide:
            text = (f"{len(wide)} of the {text} are over {args.channel_max:g} um: "
                    + "; ".join(f"{first} {relation} {second} {design.um(gap):.2f}"
                                for gap, first, relation, second in wide))
        elif channels:
            text += (f", {design.um(min(widths)):.2f} to {design.um(max(widths)):.2f} um"
                     f" (at most {args.channel_max:g})")
        report.line(bool(channels) and not wide, "block_channels", text)

    neighbours = {name: [] for name, _ in blocks}
    for _, first, _, second in channels:
        neighbours[first].append(second)
        neighbours[second].append(first)
    for pattern, partner in args.channel_required:
        label = f"channel_required {pattern} to {partner}"
        found = [name for name in neighbours if fnmatch.fnmatchcase(name, pattern)]
        if not found:
            report.line(False, label, "no placed block matches the first pattern")
            continue
        faced = []
        lonely = []
        for name in found:
            partners = [other for other in neighbours[name] if fnmatch.fnmatchcase(other, partner)]
            if partners:
                faced.append(f"{name} faces {', '.join(partners)}")
            else:
                others = ", ".join(neighbours[name])
                lonely.append(f"{name} faces no {partner}" + (f", only {others}" if others else " nor any block"))
        report.line(not lonely, label, "; ".join(lonely or faced))


# SCAN CHAINS

class Connectivity:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.net_of = {}
        self.sinks = {}
        self.driver = {}
        for net, connections in design.nets.items():
            sinks = []
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    port = design.pins.get(pin)
                    if port is not None and port.direction == "INPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        sinks.append((inst, pin))
                    continue
                direction = self.direction(inst, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    sinks.append((inst, pin))
            self.sinks[net] = sinks

    def cell(self, inst):
        return self.design.components[inst].cell

    def direction(self, inst, pin):
        component = self.design.components.get(inst)
        macro = self.library.macros.get(component.cell) if component else None
        if macro is None or pin not in macro.pins:
            return ""
        return macro.pins[pin][0]

    def output(self, inst):
        macro = self.library.macros[self.cell(inst)]
        outs = [p for p, (d, _, _) in macro.pins.items() if d == "OUTPUT"]
        return outs[0] if len(outs) == 1 else None

    def forward(self, net, is_end):
        """Terminals reached from a net through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.sinks.get(current, []):
                if is_end(inst, pin):
                    found.append((inst, pin))
                elif inst != "PIN" and FEEDTHROUGH.match(self.cell(inst)):
                    out = self.output(inst)
                    next_net = self.net_of.get((inst, out)) if out else None
                    if next_net:
                        pending.append(next_net)
        return found

    def source(self, inst, pin):
        """Port or cell output that drives a pin, through buffers and inverters."""
        net = self.net_of.get((inst, pin))
        while net is not None:
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] != "PIN" and FEEDTHROUGH.match(self.cell(driver[0])):
                inputs = [p for p, (d, _, _) in self.library.macros[self.cell(driver[0])].pins.items()
                          if d == "INPUT"]
                net = self.net_of.get((driver[0], inputs[0])) if len(inputs) == 1 else None
                continue
            return driver
        return None


def pin_names(link, inst, direction):
    macro = link.library.macros[link.cell(inst)]
    return [pin for pin, (way, _, use) in macro.pins.items() if way == direction and use not in ("POWER", "GROUND")]


def check_spares(report, design, link, args):
    """The listed spares found in the design as listed, each tied and open unless a held fix uses it.

    Gives the spare flops that the scan items exclude, the used ones among
    them and the tie net of each group.
    """
    spares = args.spare_rows
    names = {name.replace("\\", ""): name for name in design.components}
    absent = [spare.instance for spare in spares if spare.instance not in names]
    found = [(spare, design.components[names[spare.instance]].cell) for spare in spares if spare.instance in names]
    changed = [f"{spare.instance} is a {cell}, listed as {spare.cell}" for spare, cell in found if cell != spare.cell]
    listed = {spare.instance for spare in spares}
    unknown = [use.instance for use in args.use_rows if use.instance not in listed]
    held, other = held_uses(args.use_rows, args.fix)
    for line in other_fix_notes(other):
        print(line)

    # tie nets and use
    ties = tie_cells(spares)
    members = {}
    for spare in spares:
        members.setdefault(spare.group, set()).add(spare.instance)
    tie_nets = {}
    problems = []
    for group in dict.fromkeys(spare.group for spare, _ in found):
        tie = ties.get(group)
        outputs = pin_names(link, names[tie], "OUTPUT") if tie in names else []
        if len(outputs) != 1:
            problems.append(f"group {group} has no tie cell in the design")
            continue
        tie_nets[group] = link.net_of.get((names[tie], outputs[0]))

    def reasons(spare):
        inst = names[spare.instance]
        tie_net = tie_nets.get(spare.group)
        why = []
        for pin in pin_names(link, inst, "INPUT"):
            net = link.net_of.get((inst, pin))
            if net is None or net != tie_net:
                why.append(f"{pin} on {net or 'no net'}")
        for pin in pin_names(link, inst, "OUTPUT"):
            net = link.net_of.get((inst, pin))
            loads = [c for c in design.nets.get(net, []) if c != (inst, pin)]
            if spare.instance == ties.get(spare.group):
                loads = [c for c in loads if c[0] not in members[spare.group]]
            if loads:
                why.append(f"{pin} drives {net}")
        return why

    by_name = {spare.instance: spare for spare, _ in found}
    unlisted, still_tied = judge_use(list(by_name), held, lambda name: reasons(by_name[name]))
    flops = {names[spare.instance] for spare, _ in found
             if spare.flop and (spare.instance in held or not reasons(spare))}
    used_flops = {names[spare.instance]: held[spare.instance] for spare, _ in found
                  if spare.flop and spare.instance in held}
    if absent:
        problems.append(f"{len(absent)} not in the design, such as {absent[0]}")
    problems += changed[:3]
    problems += [f"{name} is listed as used but is no listed spare" for name in unknown[:3]]
    problems += unlisted[:5] + still_tied[:5]
    fixes = f" by {', '.join(args.fix)}" if args.fix else ""
    used = f", {len(held)} of them used{fixes} ({len(used_flops)} flops)" if args.used else ""
    report.line(not problems, "spares",
                f"{len(spares)} spares listed in {' '.join(args.spares)}, "
                f"{len(flops)} of them flops, which the scan items exclude{used}"
                + (": " + "; ".join(problems) if problems else ""))
    return flops, used_flops, {names[s.instance]: tie_nets.get(s.group) for s, _ in found}


def holds_in_shift(link, inst):
    """Whether a flop's scan input is its own state, through buffers and inverters."""
    net = link.net_of.get((inst, "SI"))
    inversions = 0
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = link.driver.get(net)
        if driver is None or driver[0] == "PIN":
            return False
        source, pin = driver
        if source == inst:
            return inversions % 2 == (1 if pin == "QN" else 0)
        cell = link.cell(source)
        if not FEEDTHROUGH.match(cell):
            return False
        inversions += cell.startswith("INV")
        inputs = pin_names(link, source, "INPUT")
        net = link.net_of.get((source, inputs[0])) if len(inputs) == 1 else None
    return False


def check_used_flops(report, link, used_flops, tie_nets, visited, args):
    """A used spare flop is clocked, off the chains, and holds its state through a shift."""
    problems = []
    for name, use in sorted(used_flops.items()):
        faults = []
        clock = link.net_of.get((name, "CLK"))
        if clock is None or clock == tie_nets.get(name):
            faults.append(f"its clock pin is on {clock or 'no net'}, its group's tie net" if clock
                          else "its clock pin is on no net")
        elif clock not in link.driver:
            faults.append(f"its clock pin is on {clock}, which nothing drives")
        if link.source(name, "SE") != ("PIN", args.scan_enable):
            faults.append(f"its scan enable does not come from {args.scan_enable}")
        if not holds_in_shift(link, name):
            faults.append("its scan input is not its own state, so it does not hold through a shift")
        if name in visited:
            faults.append("it is on a chain")
        if faults:
            problems.append(f"used spare flop {name} (fix {use.fix}): {', '.join(faults)}")
        else:
            print(f"used spare flop {name}, clocked, off the chains (fix {use.fix})")
    report.line(not problems, "used_spare_flops",
                f"{len(used_flops)} used spare flops, each clocked, off the chains and holding through a shift"
                + (": " + "; ".join(problems[:6]) if problems else ""))


def check_scan(report, design, library, args):
    link = Connectivity(design, library)
    spare_flops, used_flops, tie_nets = check_spares(report, design, link, args) if args.spares else (set(), {}, {})
    listed_flops = {name for name in tie_nets if FLOP.match(link.cell(name))}
    flops = {name: c.cell for name, c in design.components.items() if FLOP.match(c.cell)}
    stitchable = {name for name, cell in flops.items() if SCAN_FLOP.match(cell)}
    flops = {name: cell for name, cell in flops.items() if name not in spare_flops}
    scan = stitchable - spare_flops
    plain = sorted(set(flops) - scan)
    exempt = [n for n in plain if any(part in args.nonscan_scope for part in re.split(r"[./]", n))]
    others = [n for n in plain if n not in exempt]
    report.line(not others and bool(scan), "scan_flops",
                f"{len(scan)} scan flops, {len(exempt)} plain flops in {', '.join(args.nonscan_scope)}"
                + (f", {len(others)} other plain flops: {', '.join(others[:5])}" if others else ""))

    bad_enable = []
    for name in scan:
        driver = link.source(name, "SE")
        if driver != ("PIN", args.scan_enable):
            bad_enable.append(name)
    report.line(not bad_enable, "scan_enable",
                f"{len(scan) - len(bad_enable)} of {len(scan)} scan flops shift on {args.scan_enable}"
                + (f"; not: {', '.join(sorted(bad_enable)[:5])}" if bad_enable else ""))

    def is_end(inst, pin):
        if inst == "PIN":
            return fnmatch.fnmatchcase(pin, args.scan_out)
        if inst in stitchable:
            return pin == "SI"
        return matches(link.cell(inst), [args.block]) and fnmatch.fnmatchcase(pin, args.block_scan_in)

    inputs = sorted((p for p in design.pins.values() if fnmatch.fnmatchcase(p.name, args.scan_in)),
                    key=lambda p: port_index(p.name))
    if len(inputs) != args.chains:
        report.line(False, "scan_chains", f"{len(inputs)} ports match {args.scan_in}, expected {args.chains}")
        return
    lengths = []
    visited = set()
    problems = []
    segment_ends = []
    for port in inputs:
        number = port_index(port.name)
        chain = []
        through = []
        net = link.net_of.get(("PIN", port.name))
        end = None
        while net is not None:
            found = link.forward(net, is_end)
            if len(found) != 1:
                problems.append(f"{port.name} after {chain[-1] if chain else 'the port'} reaches "
                                f"{len(found)} chain pins")
                break
            inst, pin = found[0]
            if inst not in stitchable and chain:
                segment_ends.append((port.name, chain[-1]))
            if inst == "PIN":
                end = pin
                break
            if inst in stitchable:
                if inst in visited:
                    problems.append(f"{inst} is on two chains")
                    break
                visited.add(inst)
                chain.append(inst)
                net = link.net_of.get((inst, "QN")) or link.net_of.get((inst, "Q"))
                continue
            # through a hardened block, from its scan input to the scan output of that number
            through.append(f"{inst}/{pin}")
            net = link.net_of.get((inst, pin.replace("scan_in", "scan_out")))
            if net is None:
                problems.append(f"{port.name}: {inst} has no net on its scan output")
        lengths.append(len(chain))
        if end is None:
            problems.append(f"{port.name} reaches no scan output port")
        elif port_index(end) != number:
            problems.append(f"{port.name} ends at {end}")
        if args.chain_through:
            expected = numbered(args.chain_through, number)
            if through != [expected]:
                problems.append(f"{port.name} passes {', '.join(through) or 'no block'}, not {expected}")
        print(f"chain {port.name}: {len(chain)} flops" + (f" around {', '.join(through)}" if through else "")
              + f", ends at {end}")
    missing = scan - visited
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    stitched = (spare_flops | listed_flops) & visited
    if stitched:
        problems.append(f"{len(stitched)} listed spare flops on a chain, such as {sorted(stitched)[0]}")
    excluded = f", {len(spare_flops - visited)} listed spare flops off the chains" if args.spares else ""
    if used_flops:
        excluded += f", {len(set(used_flops) - visited)} of them used"
    report.line(not problems, "scan_chains",
                f"{len(inputs)} chains of {min(lengths)} to {max(lengths)} flops{excluded}"
                + (": " + "; ".join(problems[:6]) if problems else ""))
    if args.used:
        check_used_flops(report, link, used_flops, tie_nets, visited, args)
    spread = max(lengths) - min(lengths)
    report.line(spread <= args.balance, "scan_balance",
                f"chain lengths differ by {spread} flops (at most {args.balance})")

    if args.sync_first:
        pattern = re.compile(args.sync_first)
        firsts = [n for n in flops if pattern.search(n)]
        if not firsts and args.sync_first_may_be_absent:
            report.line(True, "scan_chain_ends", f"the level has no synchronizer first stage ({args.sync_first})")
        elif not firsts:
            report.line(False, "scan_chain_ends", f"no flop matches the first-stage pattern {args.sync_first}")
        else:
            bad = [f"{port} leaves its level after {flop}" for port, flop in segment_ends if pattern.search(flop)]
            report.line(not bad, "scan_chain_ends",
                        f"no chain ends on one of {len(firsts)} synchronizer first stages"
                        if not bad else "; ".join(bad))


def port_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="*", default=None)
    parser.add_argument("--name", default=None)
    parser.add_argument("--util-max", type=float)
    parser.add_argument("--aspect", type=float, help="core height over width")
    parser.add_argument("--aspect-tol-pct", type=float, default=2.0)
    parser.add_argument("--inputs-west", action="store_true")
    parser.add_argument("--outputs-east", action="store_true")
    parser.add_argument("--side", nargs=2, action="append", default=[], metavar=("SIDE", "PATTERN"))
    parser.add_argument("--every-pin-ruled", action="store_true")
    parser.add_argument("--max-layer")
    parser.add_argument("--setting", nargs=3, action="append", default=[], metavar=("NAME", "OP", "VALUE"),
                        help="a setting of the flow held to a target: OP is eq, le, ge or within")
    parser.add_argument("--halo-setting", default="macro_halo")
    parser.add_argument("--no-halo", nargs="*", default=[])
    parser.add_argument("--macro-pins", nargs=2, action="append", default=[], metavar=("CELL", "SIDE"))
    parser.add_argument("--block", default="tic_lane")
    parser.add_argument("--block-order", nargs="*")
    parser.add_argument("--channel-max", type=float)
    parser.add_argument("--channel-required", nargs=2, action="append", default=[], metavar=("BLOCK", "PARTNER"),
                        help="every placed block matching BLOCK must face one matching PARTNER across a channel")
    parser.add_argument("--chains", type=int)
    parser.add_argument("--scan-in", default="scan_in*")
    parser.add_argument("--scan-out", default="scan_out*")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--block-scan-in", default="scan_in*")
    parser.add_argument("--chain-through", help="block scan input that chain n passes, as u_lane{n//2}/scan_in[{n%%2}]")
    parser.add_argument("--balance", type=int, default=1)
    parser.add_argument("--nonscan-scope", nargs="*", default=["u_clk_mux", "u_rst_sync"])
    parser.add_argument("--sync-first", help="pattern of the first stages of synchronizers")
    parser.add_argument("--sync-first-may-be-absent", action="store_true")
    parser.add_argument("--spares", nargs="+", help="spare lists, whose flops the scan items exclude")
    parser.add_argument("--used", nargs="+", help="lists of used spares, whose rows of a held fix are in use")
    parser.add_argument("--fix", action="append", default=[], help="a fix that the layout holds")
    args = parser.parse_args()

    report = Report()
    try:
        library = read_lef(args.lef)
        design = read_def(args.def_file)
        settings = read_settings(args.settings) if args.settings is not None else None
        args.spare_rows = read_spares(args.spares) if args.spares else []
        args.use_rows = read_used(args.used) if args.used else []
        if args.used and not args.spares:
            raise SpareListError("a list of used spares needs the spare lists")
    except (OSError, ReadError, ValueError, IndexError, SpareListError) as error:
        print(f"FAIL floorplan: cannot read the inputs ({error})")
        return 2
    name = args.name or design.name
    print(f"{design.name}: {len(design.components)} instances, {len(design.pins)} pins, "
          f"{len(design.nets)} nets, from {args.def_file}")

    steps = []
    if args.util_max is not None:
        steps.append(("utilization", lambda: check_area(report, design, library, args)))
    if args.side or args.inputs_west or args.outputs_east or args.max_layer:
        steps.append(("pin_sides", lambda: check_pins(report, design, args)))
    if args.setting:
        if settings is None:
            report.cannot("settings", "no settings file was given")
        else:
            steps.append(("settings", lambda: check_settings(report, settings, args)))
    steps.append(("halos", lambda: check_halos(report, design, library, settings, args)))
    if args.macro_pins:
        steps.append(("macro_pins", lambda: check_macro_pins(report, design, library, args)))
    if args.channel_max is not None:
        steps.append(("channels", lambda: check_channels(report, design, library, args)))
    if args.channel_max is not None or args.channel_required:
        steps.append(("block_channels", lambda: check_block_channels(report, design, library, args)))
    if args.chains is not None:
        steps.append(("scan", lambda: check_scan(report, design, library, args)))
    for step, run in steps:
        try:
            run()
        except (ReadError, KeyError, ValueError, IndexError) as error:
            report.cannot(step, f"{type(error).__name__}: {error}")

    if report.failed or report.unread:
        print(f"FAIL floorplan {name}: {len(report.failed) + len(report.unread)} items failed "
              f"({', '.join(report.failed + report.unread)})")
        return 1 if not report.unread else 2
    print(f"PASS floorplan {name}: every item met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
