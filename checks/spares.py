#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

from floorplan import FLOP, facing_spaces
from layout import ReadError, footprint, read_def, read_lef
from spare_list import SpareListError, held_uses, judge_use, other_fix_notes
from spare_list import read_used as read_use_rows

LIST_HEADER = ["instance", "cell", "group", "region", "x_um", "y_um", "orient"]
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TABLE_HEADER = ["group", "region", "units", "cells", "x_um", "y_um", "near_own", "reach_um", "result"]


# PLAN AND LISTS

@dataclass
class Group:
    name: str
    region: str
    units: list
    box: tuple = None    # x0 y0 x1 y1 in um


@dataclass
class Plan:
    roles: dict = field(default_factory=dict)    # role -> master
    groups: dict = field(default_factory=dict)

    def instance(self, group, role):
        return f"spare_{group}_{role}"

    def cells(self):
        """(instance, group, role, master) of every planned spare cell."""
        return [(self.instance(group, role), group, role, master)
                for group in self.groups for role, master in self.roles.items()]


def read_plan(path):
    plan = Plan()
    with open(path) as text:
        for number, raw in enumerate(text, 1):
            words = raw.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path} line {number}"
            if words[0] == "cell" and len(words) == 3:
                if words[1] in plan.roles:
                    raise ReadError(f"{where}: role {words[1]} is given twice")
                plan.roles[words[1]] = words[2]
            elif words[0] == "group" and len(words) in (4, 8):
                name, region, units = words[1:4]
                if name in plan.groups:
                    raise ReadError(f"{where}: group {name} is given twice")
                unit_list = [u for u in units.split(",") if u]
                if not unit_list:
                    raise ReadError(f"{where}: group {name} serves no unit")
                box = None
                if len(words) == 8:
                    try:
                        box = tuple(float(w) for w in words[4:])
                    except ValueError:
                        raise ReadError(f"{where}: the box of group {name} is not four numbers") from None
                    if box[0] >= box[2] or box[1] >= box[3]:
                        raise ReadError(f"{where}: the box of group {name} is empty")
                plan.groups[name] = Group(name, region, unit_list, box)
            else:
                raise ReadError(f"{where}: not understood: {raw.strip()}")
    if not plan.groups:
        raise ReadError(f"{path}: the plan has no group")
    if not plan.roles:
        raise ReadError(f"{path}: the plan has no cell line")
    if "tie" not in plan.roles:
        raise ReadError(f"{path}: the plan has no tie cell (role tie)")
    return plan


def read_rows(path, header):
    with open(path, newline="") as text:
        rows = list(csv.reader(text))
    if not rows or [w.strip() for w in rows[0]] != header:
        raise ReadError(f"{path}: the first line must be {','.join(header)}")
    body = []
    for number, row in enumerate(rows[1:], 2):
        if not any(w.strip() for w in row):
            continue
        if len(row) != len(header):
            raise ReadError(f"{path} line {number}: {len(row)} fields, expected {len(header)}")
        body.append((number, [w.strip() for w in row]))
    return body


@dataclass
class Inserted:
    cell: str
    group: str
    region: str
    x: int
    y: int
    orient: str


def read_inserted(path, dbu):
    listed = {}
    for number, (instance, cell, group, region, x_um, y_um, orient) in read_rows(path, LIST_HEADER):
        try:
            x, y = (int(round(float(v) * dbu)) for v in (x_um, y_um))
        except ValueError:
            raise ReadError(f"{path} line {number}: the place {x_um} {y_um} is not two numbers") from None
        if orient not in ORIENTS:
            raise ReadError(f"{path} line {number}: '{orient}' is not an orientation")
        if instance in listed:
            raise ReadError(f"{path} line {number}: {instance} is listed twice")
        listed[instance] = Inserted(cell, group, region, x, y, orient)
    return listed


def read_used(path, plan):
    planned = {instance for instance, *_ in plan.cells()}
    uses = read_use_rows([path])
    for use in uses:
        if use.instance not in planned:
            raise ReadError(f"{use.source}: {use.instance} is no spare cell of the plan")
    return uses


# LAYOUT

def belongs(name, units):
    """A register belongs to a unit when its name starts with the unit's name as a whole word."""
    for unit in units:
        if name.startswith(unit) and (len(name) == len(unit) or not re.match(r"\w", name[len(unit)])):
            return True
    return False


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


class Layout:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        missing = sorted({c.cell for c in design.components.values() if c.cell not in library.macros})
        if missing:
            raise ReadError(f"no LEF for {', '.join(missing[:5])}")
        self.net_of = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net

    def box(self, name):
        component = self.design.components[name]
        return footprint(component, self.library.macros[component.cell], self.design.dbu)

    def pins(self, name, direction):
        macro = self.library.macros[self.design.components[name].cell]
        return [pin for pin, (way, _, use) in macro.pins.items()
                if way == direction and use not in ("POWER", "GROUND")]

    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.design.pins.get(pin)
            return "OUTPUT" if port is not None and port.direction == "INPUT" else "INPUT"
        component = self.design.components.get(inst)
        macro = self.library.macros.get(component.cell) if component else None
        return macro.pins[pin][0] if macro and pin in macro.pins else ""

    def blocks(self):
        return [(c.name, self.box(c.name)) for c in sorted(self.design.components.values(), key=lambda c: c.name)
                if self.library.macros[c.cell].kind.startswith("BLOCK")]


# CHECKS

class Report:
    def __init__(self):
        self.failed = []

    def line(self, ok, name, text, problems=()):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}" + (": " + "; ".join(problems[:8]) if problems else ""))
        if len(problems) > 8:
            print(f"  and {len(problems) - 8} more")
        if not ok:
            self.failed.append(name)


def short(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


class SpareCheck:
    def __init__(self, plan, design, layout, listed, used, nearest):
        self.plan = plan
        self.design = design
        self.layout = layout
        self.listed = listed
        self.used = used
        self.nearest = nearest
        self.dbu = design.dbu
        self.components = design.components
        self.report = Report()
        self.notes = {group: [] for group in plan.groups}    # faults by group, for the table
        self.planned = {instance for instance, *_ in plan.cells()}
        self.own = {}
        self.reach = {}

        # group outlines and the design's own registers
        self.places = {}
        for group in plan.groups:
            boxes = [layout.box(instance) for _, instance in self.members(group)]
            if boxes:
                self.places[group] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                      max(b[2] for b in boxes), max(b[3] for b in boxes))
        spares = self.planned | {n for n in self.components if n.startswith("spare_")}
        self.registers = [(name, centre(layout.box(name))) for name, c in self.components.items()
                          if FLOP.match(c.cell) and name not in spares]

    def members(self, group):
        """(role, instance) of the group's cells that the layout holds."""
        return [(role, self.plan.instance(group, role)) for role in self.plan.roles
                if self.plan.instance(group, role) in self.components]

    def note(self, group, text):
        if group in self.notes:
            self.notes[group].append(text)

    def run(self):
        self.spare_list()
        self.complete()
        self.unchanged()
        self.connections()
        self.used_list()
        self.wire_channels()
        self.inside_logic()
        self.boxes()
        return self.report

    # spare list against the plan
    def spare_list(self):
        plan = self.plan
        problems = []
        unlisted = [g for g in plan.groups if not any(plan.instance(g, role) in self.listed for role in plan.roles)]
        problems += [f"group {group} is not in the spare list" for group in unlisted]
        for instance, group, role, master in plan.cells():
            entry = self.listed.get(instance)
            if group in unlisted:
                continue
            if entry is None:
                problems.append(f"{instance} is not in the spare list")
            elif (entry.cell, entry.group, entry.region) != (master, group, plan.groups[group].region):
                problems.append(f"{instance} is listed as {short(entry.cell)} of {entry.group} in {entry.region}, "
                                f"planned as {short(master)} of {group} in {plan.groups[group].region}")
        problems += [f"{instance} is listed but not planned" for instance in sorted(set(self.listed) - self.planned)]
        self.report.line(not problems, "spare_list",
                         f"{len(self.planned)} planned cells against {len(self.listed)} listed", problems)

    # every group complete
    def complete(self):
        plan = self.plan
        problems = []
        for group in plan.groups:
            if not self.members(group):
                problems.append(f"group {group} is missing")
                self.note(group, "missing")
                continue
            for role, master in plan.roles.items():
                instance = plan.instance(group, role)
                if instance not in self.components:
                    problems.append(f"group {group} is incomplete, {instance} is absent")
                    self.note(group, f"no {role}")
                elif self.components[instance].cell != master:
                    cell = short(self.components[instance].cell)
                    problems.append(f"group {group} is incomplete, {instance} is {cell} "
                                    f"where the plan has {short(master)}")
                    self.note(group, f"{role} is {cell}")
        unplanned = sorted(n for n in self.components if n.startswith("spare_") and n not in self.planned)
        problems += [f"{name} is a spare cell of no planned group" for name in unplanned]
        self.report.line(not problems, "groups_complete",
                         f"{len(plan.groups)} groups of {len(plan.roles)} cells against the plan's masters",
                         problems)

    # unchanged since insertion
    def unchanged(self):
        dbu = self.dbu
        problems = []
        gone = {entry.group for entry in self.listed.values()}
        gone -= {entry.group for instance, entry in self.listed.items() if instance in self.components}
        problems += [f"every cell of group {group} was removed" for group in sorted(gone)]
        faults = {}
        for instance, entry in sorted(self.listed.items()):
            component = self.components.get(instance)
            if entry.group in gone:
                continue
            if component is None:
                problems.append(f"{instance} was removed")
                fault = "removed"
            elif component.cell != entry.cell:
                problems.append(f"{instance} was resized from {short(entry.cell)} to {short(component.cell)}")
                fault = "resized"
            elif (component.x, component.y, component.orient) != (entry.x, entry.y, entry.orient):
                problems.append(f"{instance} was moved from ({entry.x / dbu:.3f}, {entry.y / dbu:.3f}) "
                                f"{entry.orient} to ({component.x / dbu:.3f}, {component.y / dbu:.3f}) "
                                f"{component.orient}")
                fault = "moved"
            else:
                continue
            faults.setdefault((entry.group, fault), []).append(instance[len(f"spare_{entry.group}_"):])
        for (group, fault), roles in faults.items():
            self.note(group, f"{len(roles)} cells {fault}" if len(roles) > 2 else f"{' and '.join(roles)} {fault}")
        self.report.line(not problems, "unchanged",
                         f"{len(self.listed)} listed spare cells against their master, place and orientation "
                         f"at insertion", problems)

    # tie nets and open outputs
    def connections(self):
        layout = self.layout
        tie_problems = []
        open_problems = []
        tied = 0
        for group in self.plan.groups:
            net = f"spare_{group}_low"
            tie = self.plan.instance(group, "tie")
            names = {self.plan.instance(group, role) for role in self.plan.roles}
            connections = self.design.nets.get(net, [])
            if tie not in self.components:
                tie_problems.append(f"group {group} has no tie cell")
                self.note(group, "no tie cell")
            elif tie not in self.used and [layout.net_of.get((tie, p)) for p in layout.pins(tie, "OUTPUT")] != [net]:
                tie_problems.append(f"{tie} does not drive {net}")
                self.note(group, "tie cell off its net")
            drivers = [f"{inst}/{pin}" for inst, pin in connections
                       if layout.direction(inst, pin) in ("OUTPUT", "INOUT") and inst != tie]
            if drivers:
                tie_problems.append(f"{net} has another driver {', '.join(drivers[:3])}")
                self.note(group, "tie net driven elsewhere")

            # A used tie cell may feed a fix.
            outside = [f"{inst}/{pin}" for inst, pin in connections if inst not in names]
            if outside and tie not in self.used:
                tie_problems.append(f"{net} has loads outside its group: {', '.join(outside[:3])}")
                self.note(group, "tie net loaded elsewhere")

            for role, instance in self.members(group):
                if instance == tie or instance in self.used:
                    continue
                for pin in layout.pins(instance, "INPUT"):
                    where = layout.net_of.get((instance, pin))
                    if where == net:
                        tied += 1
                        continue
                    tie_problems.append(f"{instance}/{pin} is on {where or 'no net'}")
                    self.note(group, f"{role}/{pin} not tied")
                for pin in layout.pins(instance, "OUTPUT"):
                    where = layout.net_of.get((instance, pin))
                    others = [f"{inst}/{other}" for inst, other in self.design.nets.get(where, [])
                              if (inst, other) != (instance, pin)]
                    if others:
                        open_problems.append(f"{instance}/{pin} drives {where} to {', '.join(others[:3])}")
                        self.note(group, f"{role}/{pin} connected")
        self.report.line(not tie_problems, "inputs_tied",
                         f"{tied} spare inputs on their group's tie net", tie_problems)
        self.report.line(not open_problems, "outputs_open",
                         "outputs of unused spare cells connected" if open_problems
                         else "no output of an unused spare cell is connected", open_problems)

    # used spares against the list
    def in_use(self, instance, group, role):
        """Why a spare cell is in use: an input off its group's tie net, or an output that drives a net."""
        layout = self.layout
        net = f"spare_{group}_low"
        names = {self.plan.instance(group, other) for other in self.plan.roles}
        why = []
        for pin in layout.pins(instance, "INPUT"):
            where = layout.net_of.get((instance, pin))
            if where != net:
                why.append(f"{pin} on {where or 'no net'}")
        for pin in layout.pins(instance, "OUTPUT"):
            where = layout.net_of.get((instance, pin))
            others = [(inst, other) for inst, other in self.design.nets.get(where, [])
                      if (inst, other) != (instance, pin)]
            if role == "tie" and where == net:
                others = [(inst, other) for inst, other in others if inst not in names]
            if others:
                why.append(f"{pin} drives {where}")
        return why

    def used_list(self):
        cells = {instance: (group, role) for instance, group, role, _ in self.plan.cells()
                 if instance in self.components}
        reasons = {instance: self.in_use(instance, *place) for instance, place in cells.items()}
        _, problems = judge_use(list(cells), self.used, reasons.get)
        for instance, (group, role) in cells.items():
            if not reasons[instance] and instance in self.used:
                self.note(group, f"{role} listed as used but still tied")
        for instance, use in sorted(self.used.items()):
            if instance not in cells:
                continue
            group, role = cells[instance]
            master = short(self.components[instance].cell)
            if not FLOP.match(master):
                print(f"used spare {instance}, a {master} (fix {use.fix})")
                continue
            clock = self.layout.net_of.get((instance, "CLK"))
            driven = any(self.layout.direction(inst, pin) in ("OUTPUT", "INOUT")
                         for inst, pin in self.design.nets.get(clock, []))
            if clock is None or clock == f"spare_{group}_low" or not driven:
                problems.append(f"used spare flop {instance} (fix {use.fix}) has its clock pin on "
                                f"{clock or 'no net'}, which no clock drives")
                self.note(group, f"{role} unclocked")
            else:
                print(f"used spare flop {instance}, clocked by {clock} (fix {use.fix})")
        self.report.line(not problems, "used_list",
                         f"{len(self.used)} spare cells listed as used by the fixes that the layout holds, "
                         f"each in use", problems)

    # wire-only channels
    def wire_channels(self):
        print("rule: a channel carries only wires when it lies between two facing hard blocks and holds no "
              "register, and no spare cell may overlap one")
        blocks = self.layout.blocks()
        if not blocks:
            self.report.line(True, "wire_channels", "the level has no hard block, so no channel carries only wires")
            return
        spaces, _ = facing_spaces(blocks)
        problems = []
        wire_only = 0
        for gap, first, relation, second, space in sorted(spaces, key=lambda s: (s[1], s[3])):
            held = sum(space[0] < x < space[2] and space[1] < y < space[3] for _, (x, y) in self.registers)
            inside = [group for group in self.places
                      if any(overlaps(self.layout.box(instance), space) for _, instance in self.members(group))]
            print(f"channel {first} {relation} {second}: {self.design.um(gap):.2f} um, {held} registers"
                  + (f", groups {', '.join(inside)}" if inside else ""))
            if held:
                continue
            wire_only += 1
            for group in inside:
                problems.append(f"group {group} stands in the wire-only channel {first} {relation} {second}")
                self.note(group, "in a wire-only channel")
        self.report.line(not problems, "wire_channels",
                         f"{wire_only} of the {len(spaces)} channels between {len(blocks)} hard blocks "
                         f"hold no register", problems)

    # inside the logic served
    def inside_logic(self):
        count = self.nearest
        print(f"rule: a group is inside its logic when more than half of the {count} registers nearest its "
              f"centre, spare flops excluded, belong to its units (near_own counts them, reach_um is the distance "
              f"to the farthest)")
        problems = []
        if len(self.registers) < count:
            problems.append(f"the layout has {len(self.registers)} registers, fewer than {count}")
        for group, box in self.places.items() if not problems else ():
            units = self.plan.groups[group].units
            x, y = centre(box)
            nearest = sorted(self.registers, key=lambda r: (r[1][0] - x) ** 2 + (r[1][1] - y) ** 2)[:count]
            own = sum(belongs(name, units) for name, _ in nearest)
            self.own[group] = own
            far_x, far_y = nearest[-1][1]
            self.reach[group] = ((far_x - x) ** 2 + (far_y - y) ** 2) ** 0.5 / self.dbu
            if 2 * own <= count:
                others = sorted({name.split(".", 1)[0] for name, _ in nearest if not belongs(name, units)})
                problems.append(f"group {group} has {own} of its {count} nearest registers in "
                                f"{','.join(units)}, the rest in {', '.join(others)}")
                self.note(group, "away from its logic")
        self.report.line(not problems, "inside_logic", f"{len(self.own)} placed groups judged", problems)

    # planned boxes
    def boxes(self):
        boxed = [g for g in self.plan.groups.values() if g.box]
        if not boxed:
            return
        dbu = self.dbu
        problems = []
        for group in boxed:
            if group.name not in self.places:
                continue
            x0, y0, x1, y1 = (int(round(v * dbu)) for v in group.box)
            box = self.places[group.name]
            if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1:
                problems.append(f"group {group.name} spans ({box[0] / dbu:.3f}, {box[1] / dbu:.3f}) to "
                                f"({box[2] / dbu:.3f}, {box[3] / dbu:.3f}), outside its box "
                                f"{' '.join(f'{v:g}' for v in group.box)}")
                self.note(group.name, "outside its box")
        self.report.line(not problems, "boxes", f"{len(boxed)} of {len(self.plan.groups)} groups have a planned box",
                         problems)

    def regions(self, regions):
        groups = self.plan.groups.values()
        problems = [f"group {g.name} serves {g.region}, which is no region of the level"
                    for g in groups if g.region not in regions]
        problems += [f"no group serves {region}" for region in regions if not any(g.region == region for g in groups)]
        self.report.line(not problems, "regions",
                         ", ".join(f"{region} {sum(g.region == region for g in groups)}" for region in regions),
                         problems)

    def table(self):
        rows = []
        for group, plan_group in self.plan.groups.items():
            counts = {}
            for _, instance in self.members(group):
                master = short(self.components[instance].cell)
                counts[master] = counts.get(master, 0) + 1
            cells = ", ".join(f"{n} {m}" if n > 1 else m for m, n in counts.items()) or "-"
            x, y = ((f"{v / self.dbu:.3f}" for v in centre(self.places[group])) if group in self.places
                    else ("-", "-"))
            near = f"{self.own[group]}/{self.nearest}" if group in self.own else "-"
            reach = f"{self.reach[group]:.2f}" if group in self.reach else "-"
            result = "; ".join(dict.fromkeys(self.notes[group])) or "ok"
            rows.append([group, plan_group.region, ",".join(plan_group.units), cells, x, y, near, reach, result])
        return rows


def check(args):
    plan = read_plan(args.plan)
    library = read_lef(args.lef)
    design = read_def(args.def_file)
    layout = Layout(design, library)
    listed = read_inserted(args.inserted, design.dbu)
    uses = read_used(args.used, plan)
    used, other = held_uses(uses, args.fix)
    print(f"{design.name}: {len(plan.groups)} spare groups of {len(plan.roles)} cells planned, "
          f"{len(listed)} spare cells listed at insertion, {len(uses)} listed as used, final layout {args.def_file}")
    print(f"fixes that the layout holds: {', '.join(args.fix) if args.fix else 'none'}")
    for line in other_fix_notes(other):
        print(line)
    if Path(args.def_file).stat().st_mtime + 1 < Path(args.inserted).stat().st_mtime:
        print(f"note: {args.def_file} is older than {args.inserted}, so it may come from an earlier insertion")

    spares = SpareCheck(plan, design, layout, listed, used, args.nearest)
    report = spares.run()
    if args.regions:
        spares.regions(args.regions)

    # table and its copy
    rows = spares.table()
    widths = [max(len(str(r[i])) for r in [TABLE_HEADER, *rows]) for i in range(len(TABLE_HEADER))]
    print()
    for row in [TABLE_HEADER, *rows]:
        print("  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip())
    print()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "spare_groups.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(TABLE_HEADER)
        writer.writerows(rows)
    print(f"table written to {out / 'spare_groups.csv'}")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--inserted", required=True, help="the spare list written at insertion")
    parser.add_argument("--used", required=True, help="the committed list of spares that a fix has used")
    parser.add_argument("--fix", action="append", default=[], help="a fix that the layout holds")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--regions", nargs="*", default=[])
    parser.add_argument("--nearest", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        report = check(args)
    except (OSError, ReadError, SpareListError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL spares {args.level}: cannot check ({type(error).__name__}: {error})")
        return 2
    if report.failed:
        print(f"FAIL spares {args.level}: {len(report.failed)} items failed ({', '.join(report.failed)})")
        return 1
    print(f"PASS spares {args.level}: every item met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
