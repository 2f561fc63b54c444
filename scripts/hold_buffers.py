#!/usr/bin/env python3
"""Hold buffers of a routed layout by group, from its DEF. At the top it fails when the west ports and the
early group's edge together hold more than the limit, at the slice when its input paths do."""

import argparse
import re
import sys
from collections import defaultdict

WEST_PORTS = ("m2s_", "bret_")
HOLD_NAME = re.compile(r"^hold\d+$")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
REGISTER = re.compile(r"^(DFF|SDF|DLL|ICG)")
GROUPS = {
    "top": ("west ports", "early edge", "scan", "elsewhere"),
    "slice": ("input paths", "scan", "elsewhere"),
}
BOUNDED = {
    "top": ("west ports", "early edge"),
    "slice": ("input paths",),
}


def read_lef(paths):
    """Pin directions and areas of every macro in the LEF files."""
    pins = {}
    areas = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins, areas, blocks


def statements(def_file, section):
    """The statements of one DEF section, each as one string."""
    inside = False
    current = []
    for line in def_file:
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            return
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []
    raise ValueError(f"DEF has no end of {section}")


def read_def(path):
    masters = {}
    nets = {}
    with open(path) as def_file:
        for text in statements(def_file, "COMPONENTS"):
            words = text.split()
            if words and words[0] == "-":
                masters[words[1]] = words[2]
        for text in statements(def_file, "NETS"):
            words = text.split()
            if not words or words[0] != "-":
                continue
            name = words[1]
            body = text.split("+")[0]
            nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    if not masters or not nets:
        raise ValueError(f"{path} has no components or no nets")
    return masters, nets


class Layout:
    def __init__(self, masters, nets, pins, blocks):
        self.masters = masters
        self.blocks = blocks
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_of = {}
        for net, terms in nets.items():
            for inst, pin in terms:
                if inst == "PIN":
                    self.net_of[("PIN", pin)] = net
                    continue
                self.net_of[(inst, pin)] = net
                direction = pins.get(masters.get(inst, ""), {}).get(pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                elif direction == "INPUT":
                    self.loads[net].append((inst, pin))
            for inst, pin in terms:
                if inst == "PIN" and net not in self.driver:
                    self.driver[net] = ("PIN", pin)
        self.pins = pins

    def kind(self, inst):
        master = self.masters.get(inst, "")
        if master in self.blocks:
            return "block"
        if REGISTER.match(master):
            return "register"
        if REPEATER.match(master):
            return "repeater"
        return "logic"

    def inputs(self, inst):
        master = self.masters[inst]
        return [(inst, pin) for pin, direction in self.pins.get(master, {}).items()
                if direction == "INPUT" and (inst, pin) in self.net_of]

    def output_net(self, inst):
        master = self.masters[inst]
        for pin, direction in self.pins.get(master, {}).items():
            if direction == "OUTPUT" and (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None

    def source(self, inst):
        """Driver behind a repeater and the repeaters before it."""
        while self.kind(inst) == "repeater":
            net = self.net_of.get(self.inputs(inst)[0]) if self.inputs(inst) else None
            if net is None or net not in self.driver:
                return None
            inst = self.driver[net][0]
            if inst == "PIN":
                return ("PIN", self.driver[net][1])
        return (inst, None)

    def ends(self, inst):
        """Pins that a repeater's output reaches through repeaters."""
        found = []
        todo = [self.output_net(inst)]
        while todo:
            net = todo.pop()
            if net is None:
                continue
            for load, pin in self.loads.get(net, []):
                if self.kind(load) == "repeater":
                    todo.append(self.output_net(load))
                else:
                    found.append((load, pin))
        return found

    def starts(self, inst, limit=20000):
        """Registers, blocks and ports that start the paths through a cell."""
        found = set()
        seen = set()
        todo = [inst]
        while todo and len(seen) < limit:
            cell = todo.pop()
            if cell in seen:
                continue
            seen.add(cell)
            for term in self.inputs(cell):
                net = self.net_of[term]
                driver = self.driver.get(net)
                if driver is None:
                    continue
                if driver[0] == "PIN":
                    found.add(("PIN", driver[1]))
                elif self.kind(driver[0]) in ("register", "block"):
                    found.add((driver[0], None))
                else:
                    todo.append(driver[0])
        return found

    def early_group(self, root_prefix):
        """Registers clocked from the early branch, found from its trunk buffers down."""
        group = set()
        todo = [inst for inst in self.masters if inst.startswith(root_prefix)]
        seen = set()
        while todo:
            inst = todo.pop()
            if inst in seen:
                continue
            seen.add(inst)
            net = self.output_net(inst)
            for load, pin in self.loads.get(net, []):
                if self.kind(load) == "repeater" or self.masters[load].startswith("ICG"):
                    todo.append(load)
                elif self.kind(load) == "register":
                    group.add(load)
        return group


def west(term):
    return term[0] == "PIN" and term[1].startswith(WEST_PORTS)


def unit(term):
    inst, pin = term
    if inst == "PIN":
        return re.sub(r"\[\d+\]$", "", pin)
    name = inst.replace("\\", "")
    return re.sub(r"\[\d+\]", "[]", name.split(".")[0])


def classify(layout, hold, early, level):
    """Group of a hold buffer, and its class: where its paths start and end."""
    group, origin, ends = (group_of if level == "top" else slice_group_of)(layout, hold, early)
    starts = ",".join(sorted({unit(term) for term in origin})) or "-"
    stops = ",".join(sorted({f"{unit(term)}/{term[1]}" for term in ends})) or "-"
    return group, f"{starts} -> {stops}"


def group_of(layout, hold, early):
    behind = layout.source(hold)
    if behind is None:
        origin = set()
    elif behind[0] == "PIN" or layout.kind(behind[0]) in ("register", "block"):
        origin = {behind}
    else:
        origin = layout.starts(behind[0])
    ends = layout.ends(hold)
    if any(west(term) for term in origin):
        return "west ports", origin, ends
    starts_early = any(inst in early for inst, _ in origin)
    starts_normal = any(inst != "PIN" and inst not in early for inst, _ in origin)
    for inst, pin in ends:
        # A slice's registers are on the normal tree, so a path from the early group into a slice leaves it.
        if layout.kind(inst) == "block" and starts_early:
            return "early edge", origin, ends
        if layout.kind(inst) != "register":
            continue
        if (inst in early and starts_normal) or (inst not in early and starts_early):
            return "early edge", origin, ends
    if any(pin == "SI" for _, pin in ends):
        return "scan", origin, ends
    return "elsewhere", origin, ends


def slice_group_of(layout, hold, early):
    """At the slice, a buffer on any path from an input port, scan input included, counts as an input path."""
    behind = layout.source(hold)
    if behind is None:
        origin = set()
    elif behind[0] == "PIN" or layout.kind(behind[0]) in ("register", "block"):
        origin = {behind}
    else:
        origin = layout.starts(behind[0])
    ends = layout.ends(hold)
    if any(inst == "PIN" for inst, _ in origin):
        return "input paths", origin, ends
    if any(pin == "SI" for _, pin in ends):
        return "scan", origin, ends
    return "elsewhere", origin, ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", choices=GROUPS, default="top")
    parser.add_argument("--limit", type=int, required=True,
                        help="most hold buffers at the west ports and the early edge together (top) or on input paths (slice)")
    parser.add_argument("--early", default="early_trunk_", help="name prefix of the early branch's trunk buffers")
    parser.add_argument("--classes", type=int, default=0, help="list this many classes of each group")
    args = parser.parse_args()

    try:
        pins, areas, blocks = read_lef(args.lef)
        masters, nets = read_def(args.def_path)
    except (OSError, ValueError) as error:
        print(f"HOLD FAIL cannot read the layout: {error}")
        return 1

    layout = Layout(masters, nets, pins, blocks)
    early = layout.early_group(args.early)
    groups = GROUPS[args.level]
    counts = dict.fromkeys(groups, 0)
    area = dict.fromkeys(groups, 0.0)
    classes = defaultdict(int)
    for inst in sorted(masters):
        if not HOLD_NAME.match(inst):
            continue
        group, kind = classify(layout, inst, early, args.level)
        counts[group] += 1
        area[group] += areas.get(masters[inst], 0.0)
        classes[(group, kind)] += 1

    print(f"layout: {args.def_path}")
    if args.level == "top":
        print(f"early group: {len(early)} registers")
    for group in groups:
        print(f"{group:<12} {counts[group]:6d} buffers {area[group]:9.2f} um2")
    for group in groups:
        ranked = sorted(((count, kind) for (other, kind), count in classes.items() if other == group), reverse=True)
        for count, kind in ranked[:args.classes]:
            print(f"  {group}: {count:5d}  {kind}")
    total = sum(counts.values())
    print(f"{'all':<12} {total:6d} buffers {sum(area.values()):9.2f} um2")
    bounded = sum(counts[group] for group in BOUNDED[args.level])
    verdict = "PASS" if bounded <= args.limit else "FAIL"
    print(f"HOLD {verdict} {' and '.join(BOUNDED[args.level])}: {bounded} buffers, at most {args.limit}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
