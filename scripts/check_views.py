"""Read a level's hand-off views back against its routed DEF and final netlist."""

import argparse
import os
import re
import sys

SHOWN = 10


def norm(name):
    return name.replace("\\", "")


def bits(name, msb, lsb):
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Problems(Exception):
    """A view that cannot be judged at all."""


# Routed DEF: outline, pins, components and supply nets

def read_def(path):
    design = {"pins": {}, "components": {}, "supplies": set()}
    section = None
    statement = []
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = tuple(numbers[:4])
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "NETS":
                continue
            if section == "SPECIALNETS":
                if words[0] == "-":
                    design["supplies"].add(norm(words[1]))
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                read_component(design, statement)
            else:
                read_pin(design, statement)
            statement = []
    for key in ("units", "die"):
        if key not in design:
            raise Problems(f"{path} has no {key.upper()}")
    return design


def read_component(design, words):
    place = None
    for status in ("PLACED", "FIXED"):
        if status in words:
            index = words.index(status)
            place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    design["components"][norm(words[1])] = (words[2], place)


def read_pin(design, words):
    pin = {"direction": None, "use": "SIGNAL", "special": "SPECIAL" in words, "shapes": []}
    layers = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT":
            layers = []
        elif word == "LAYER":
            start = words.index("(", index)
            numbers = [int(words[start + offset]) for offset in (1, 2, 5, 6)]
            layers.append((words[index + 1], numbers))
            index = start + 8
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            for layer, rect in layers:
                pin["shapes"].append((layer, place_rect(rect, x, y, orient)))
        index += 1
    design["pins"][norm(words[1])] = pin


def place_rect(rect, x, y, orient):
    x1, y1, x2, y2 = rect
    corners = [turn(px, py, orient) for px, py in ((x1, y1), (x2, y2))]
    xs = [px + x for px, _ in corners]
    ys = [py + y for _, py in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def turn(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


# LEF macros: class, size, pins with direction, use and shapes

def read_lef(path, macros):
    macro = pin = None
    layer = None
    in_obs = False
    with open(path) as channel:
        for line in channel:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS":
                in_obs = True
                continue
            if macro is None:
                if in_obs:
                    in_obs = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif key == "MACRO":
                    macro = {"name": words[1], "class": None, "size": None, "origin": (0.0, 0.0), "pins": {}}
                continue
            if in_obs:
                in_obs = key != "END"
                continue
            if pin is not None:
                if key == "END" and len(words) > 1 and norm(words[1]) == pin["name"]:
                    macro["pins"][pin["name"]] = pin
                    pin = None
                elif key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+(e-?\d+)?", word)]
                    pin["shapes"].append((layer, tuple(numbers[-4:])))
                continue
            if key == "CLASS":
                macro["class"] = words[1]
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif key == "PIN":
                pin = {"name": norm(words[1]), "direction": "INPUT", "use": "SIGNAL", "shapes": []}
            elif key == "OBS":
                in_obs = True
            elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
                macros[macro["name"]] = macro
                macro = None
    return macros


# Final netlist: ports, instances and their connections

def read_netlist(path, top):
    reference = re.compile(r"(\d*'[bBhHoOdD][0-9a-fA-FxXzZ_]+)|\\(\S+)(\s*\[\d+\])?|([A-Za-z_][\w$]*)(\s*\[\d+\])?")
    connection = re.compile(r"\.([\w$]+)\s*\(([^()]*)\)")
    netlist = {"ports": {}, "instances": {}, "found": False}
    inside = False
    with open(path) as channel:
        text = channel.read()
    for statement in text.split(";"):
        ended = re.match(r"\s*(endmodule\s*)+", statement)
        if ended:
            inside = False
            statement = statement[ended.end():]
        words = statement.split(None, 2)
        if not words:
            continue
        head = words[0]
        if head == "module":
            inside = re.match(r"\s*module\s+(\S+?)\s*\(", statement.strip() + "(").group(1) == top
            netlist["found"] |= inside
            continue
        if not inside:
            continue
        if head in ("input", "output", "inout"):
            rest = statement.split(None, 1)[1]
            width = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", rest, re.S)
            names = (width.group(3) if width else rest).replace(",", " ").split()
            for name in names:
                name = norm(name)
                members = bits(name, int(width.group(1)), int(width.group(2))) if width else [name]
                for member in members:
                    netlist["ports"][member] = head
        elif head in ("wire", "reg", "assign", "supply0", "supply1"):
            continue
        else:
            master = norm(words[0])
            name_match = re.match(r"\s*\S+\s+(\\\S+|[\w$]+)\s*\(", statement)
            if name_match is None:
                continue
            pins = []
            for pin, expression in connection.findall(statement, name_match.end()):
                nets = []
                for constant, escaped, escaped_bit, plain, plain_bit in reference.findall(expression):
                    if constant:
                        continue
                    nets.append(norm(escaped + escaped_bit.strip()) if escaped else plain + plain_bit.strip())
                pins.append((pin, nets))
            netlist["instances"][norm(name_match.group(1))] = (master, pins)
    return netlist


# Liberty: library name, nominal conditions, the cell's pins and buses

def read_liberty(path):
    group = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    attribute = re.compile(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    library = {"name": None, "nominal": {}, "types": {}, "cells": {}}
    stack = []
    cell = item = None
    with open(path) as channel:
        for line in channel:
            text = line.strip()
            opened = group.match(text)
            if opened:
                kind, name = opened.groups()
                stack.append((kind, name))
                depth = len(stack)
                if depth == 1:
                    library["name"] = name
                elif depth == 2 and kind == "type":
                    library["types"][name] = {}
                elif depth == 2 and kind == "cell":
                    cell = library["cells"].setdefault(name, {"pins": {}, "buses": {}})
                elif cell is not None and kind in ("pin", "bus") and stack[-2][0] in ("cell", "bus"):
                    item = {"kind": kind, "name": norm(name), "direction": None, "bus_type": None, "members": []}
                    if stack[-2][0] == "bus":
                        cell["buses"][stack[-2][1]]["members"].append(item)
                    else:
                        cell["pins" if kind == "pin" else "buses"][name] = item
                text = text[opened.end():]
            for _ in range(text.count("}")):
                if stack:
                    kind, name = stack.pop()
                    if kind == "cell":
                        cell = None
                    item = None if kind in ("pin", "bus") else item
            assigned = attribute.match(text)
            if not assigned or not stack:
                continue
            key, value = assigned.groups()
            depth = len(stack)
            if depth == 1 and key.startswith("nom_"):
                library["nominal"][key] = float(value)
            elif depth == 2 and stack[-1][0] == "type" and key in ("bit_from", "bit_to"):
                library["types"][stack[-1][1]][key] = int(value)
            elif item is not None and key in ("direction", "bus_type") and stack[-1][0] in ("pin", "bus"):
                item[key] = value
    return library


def nominal(path):
    values = {}
    with open(path) as channel:
        for line in channel:
            found = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)", line)
            if found:
                values[found.group(1)] = float(found.group(2))
            if len(values) == 2 or line.lstrip().startswith("cell"):
                break
    return values


# SPEF: design, ports, nets and the instances that the nets connect

def read_spef(path):
    spef = {"design": None, "ports": set(), "nets": set(), "instances": {}, "sections": set()}
    names = {}
    delimiter = ":"
    section = None

    def name(word):
        return norm(names.get(word, word))

    with open(path) as channel:
        for line in channel:
            if line[0] != "*":
                if section == "*PORTS" and line.strip():
                    spef["ports"].add(name(line.split()[0]))
                continue
            words = line.split()
            key = words[0]
            if section == "*CONN" and key == "*I":
                instance = name(words[1].rsplit(delimiter, 1)[0])
                master = words[words.index("*D") + 1] if "*D" in words else None
                spef["instances"].setdefault(instance, master)
            elif section == "*CONN" and key == "*P":
                spef["ports"].add(name(words[1]))
            elif key[1:2].isalpha():
                section = key
                spef["sections"].add("*D_NET" if key == "*R_NET" else key)
                if key == "*DESIGN":
                    spef["design"] = words[1].strip('"')
                elif key == "*DELIMITER":
                    delimiter = words[1]
                elif key in ("*D_NET", "*R_NET"):
                    spef["nets"].add(name(words[1]))
            elif section == "*NAME_MAP" and len(words) == 2:
                names[key] = words[1]
            elif section == "*PORTS":
                spef["ports"].add(name(key))
    return spef


# Checks, each returning a summary and a list of problems

def check_gds(path, args, design, macros):
    try:
        import klayout.db as db
    except ImportError:
        raise Problems("KLayout's Python module is missing")
    layout = db.Layout()
    layout.read(path)
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.level]:
        raise Problems(f"top cells {', '.join(tops) or 'none'}, not {args.level}")
    top = layout.cell(args.level)
    x0, y0, x1, y1 = design["die"]
    unit = 1.0 / design["units"]
    die = db.DBox(x0 * unit, y0 * unit, x1 * unit, y1 * unit)
    box = top.dbbox()
    if not box_equal(box, die, unit):
        problems.append(f"outline {box}, the DEF's die is {die}")
    empty = sorted(layout.cell(index).name for index in top.called_cells()
                   if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0)
    for name in empty:
        if name not in args.black_box:
            problems.append(f"{name} has no layout")
    blocks = {name for name, macro in macros.items() if macro["class"] == "BLOCK"}
    placed = {}
    for name, (master, place) in design["components"].items():
        if master in blocks and place is None:
            problems.append(f"block {name} is not placed")
        elif master in blocks:
            placed.setdefault(master, []).append(block_box(macros[master], place, unit))
    for master, boxes in sorted(placed.items()):
        cell = layout.cell(master)
        if cell is None:
            problems.append(f"no cell {master} for {len(boxes)} blocks")
            continue
        found = [instance.dbbox() for instance in top.each_inst() if instance.cell.name == master]
        if len(found) != len(boxes):
            problems.append(f"{len(found)} instances of {master}, the DEF has {len(boxes)}")
        elif master not in args.black_box:
            for expected in boxes:
                if not any(box_equal(box, expected, unit) for box in found):
                    problems.append(f"no {master} at {expected}")
    counts = ", ".join(f"{len(boxes)} {master}" for master, boxes in sorted(placed.items()))
    return f"top cell {args.level}, {die.width():.3f} x {die.height():.3f} um, {counts or 'no blocks'}", problems


def box_equal(first, second, unit):
    return all(abs(a - b) <= unit for a, b in zip(
        (first.left, first.bottom, first.right, first.top), (second.left, second.bottom, second.right, second.top)))


def block_box(macro, place, unit):
    import klayout.db as db
    width, height = macro["size"]
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x * unit, y * unit, x * unit + width, y * unit + height)


def check_lef(path, args, design):
    macros = read_lef(path, {})
    if args.level not in macros:
        raise Problems(f"no macro {args.level}")
    macro = macros[args.level]
    problems = []
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    if macro["size"] is None:
        raise Problems("no SIZE")
    size = tuple(round(value * units) for value in macro["size"])
    if size != (width, height):
        problems.append(f"outline {macro['size'][0]} x {macro['size'][1]} um, "
                        f"the DEF's die is {width / units} x {height / units} um")
    if macro["class"] != "BLOCK":
        problems.append(f"class {macro['class']}, not BLOCK")
    origin = tuple(round(value * units) for value in macro["origin"])
    lef_pins = {}
    for name, pin in macro["pins"].items():
        lef_pins[name] = {(layer, tuple(round(value * units) + origin[index % 2] for index, value in enumerate(rect)))
                          for layer, rect in pin["shapes"]}
    def_pins = {}
    for name, pin in design["pins"].items():
        def_pins[name] = {(layer, (rect[0] - x0, rect[1] - y0, rect[2] - x0, rect[3] - y0))
                          for layer, rect in pin["shapes"]}
    for name in sorted(set(def_pins) - set(lef_pins)):
        problems.append(f"pin {name} of the DEF is missing")
    for name in sorted(set(lef_pins) - set(def_pins)):
        supply = macro["pins"][name]["use"] in ("POWER", "GROUND")
        if not (supply and name in design["supplies"]):
            problems.append(f"pin {name} is not in the DEF")
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_sides, def_sides = sides(lef_pins[name], width, height), sides(def_pins[name], width, height)
        lef_layers = sorted({layer for layer, _ in lef_pins[name]})
        def_layers = sorted({layer for layer, _ in def_pins[name]})
        if lef_sides != def_sides:
            problems.append(f"pin {name} on the {edge_names(lef_sides)}, the DEF has it on the {edge_names(def_sides)}")
        elif lef_layers != def_layers:
            problems.append(f"pin {name} on {' '.join(lef_layers)}, the DEF has it on {' '.join(def_layers)}")
        elif lef_pins[name] != def_pins[name]:
            problems.append(f"pin {name} has other shapes than in the DEF")
        direction = macro["pins"][name]["direction"]
        if direction != design["pins"][name]["direction"]:
            problems.append(f"pin {name} is {direction}, the DEF has {design['pins'][name]['direction']}")
    signal = sum(1 for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    return (f"outline {macro['size'][0]} x {macro['size'][1]} um, {signal} signal pins on the DEF's edges and layers",
            problems)


def sides(shapes, width, height):
    found = set()
    for _, (x1, y1, x2, y2) in shapes:
        found |= {side for side, touches in
                  (("west", x1 <= 0), ("east", x2 >= width), ("south", y1 <= 0), ("north", y2 >= height)) if touches}
    return found


def edge_names(found):
    if not found:
        return "inside of the outline"
    return " and ".join(sorted(found)) + (" edges" if len(found) > 1 else " edge")


def check_netlist(path, args, design):
    netlist = read_netlist(path, args.level)
    if not netlist["found"]:
        raise Problems(f"no module {args.level}")
    problems = []
    def_ports = {name: (pin["direction"] or "none").lower() for name, pin in design["pins"].items() if not pin["special"]}
    for name in sorted(set(def_ports) - set(netlist["ports"])):
        problems.append(f"pin {name} of the DEF is no port")
    for name in sorted(set(netlist["ports"]) - set(def_ports)):
        problems.append(f"port {name} is no pin of the DEF")
    for name in sorted(set(def_ports) & set(netlist["ports"])):
        if def_ports[name] != netlist["ports"][name]:
            problems.append(f"port {name} is {netlist['ports'][name]}, the DEF has {def_ports[name]}")
    instances, components = netlist["instances"], design["components"]
    for name in sorted(set(components) - set(instances)):
        problems.append(f"component {name} of the DEF is missing")
    for name in sorted(set(instances) - set(components)):
        problems.append(f"instance {name} is not in the DEF")
    for name in sorted(set(instances) & set(components)):
        if instances[name][0] != components[name][0]:
            problems.append(f"instance {name} is {instances[name][0]}, the DEF has {components[name][0]}")
    return f"{len(netlist['ports'])} ports and {len(instances)} instances as in the DEF", problems, netlist


def check_liberty(path, args, netlist, corner):
    library = read_liberty(path)
    if args.level not in library["cells"]:
        raise Problems(f"no cell {args.level}")
    problems = []
    cell = library["cells"][args.level]
    if len(library["cells"]) > 1:
        problems.append(f"{len(library['cells'])} cells, not one")
    expected = nominal(args.kit_lib[corner])
    for key, value in expected.items():
        if key not in library["nominal"] or abs(library["nominal"][key] - value) > 1e-6:
            problems.append(f"{key} {library['nominal'].get(key)}, the kit's {corner} corner has {value}")
    pins = {}
    for name, pin in cell["pins"].items():
        pins[norm(name)] = pin["direction"]
    for name, bus in cell["buses"].items():
        members = {member["name"]: member["direction"] or bus["direction"] for member in bus["members"]}
        kind = library["types"].get(bus["bus_type"])
        if kind is None or "bit_from" not in kind:
            problems.append(f"bus {name} has no type")
            pins.update(members)
            continue
        for member in bits(norm(name), kind["bit_from"], kind["bit_to"]):
            pins[member] = members.get(member, bus["direction"])
    ports = netlist["ports"]
    for name in sorted(set(ports) - set(pins)):
        problems.append(f"port {name} is missing")
    for name in sorted(set(pins) - set(ports)):
        problems.append(f"pin {name} is no port of the netlist")
    for name in sorted(set(pins) & set(ports)):
        if pins[name] != ports[name]:
            problems.append(f"pin {name} is {pins[name]}, the netlist has {ports[name]}")
    return (f"library {library['name']}, {len(pins)} pins as the netlist's ports, "
            f"{expected.get('nom_voltage')} V {expected.get('nom_temperature')} C"), problems


def net_ends(netlist, macros):
    drivers, loads, nets, unknown = set(), set(), set(), set()
    for name, direction in netlist["ports"].items():
        if direction in ("input", "inout"):
            drivers.add(name)
        if direction in ("output", "inout"):
            loads.add(name)
    directions = {}
    for master, pins in netlist["instances"].values():
        if master not in directions:
            directions[master] = {re.sub(r"\[\d+\]$", "", pin): value["direction"]
                                  for pin, value in macros.get(master, {}).get("pins", {}).items()}
        for pin, names in pins:
            nets.update(names)
            direction = directions[master].get(pin)
            if direction is None:
                unknown.add(master)
            if direction in ("OUTPUT", "INOUT"):
                drivers.update(names)
            if direction in ("INPUT", "INOUT"):
                loads.update(names)
    return drivers & loads, nets, unknown


def check_spef(path, args, netlist, macros, ends):
    spef = read_spef(path)
    for section in ("*PORTS", "*D_NET", "*CONN"):
        if section not in spef["sections"]:
            raise Problems(f"no {section} section")
    problems = []
    if spef["design"] != args.level:
        problems.append(f"design {spef['design']}, not {args.level}")
    connected, nets, unknown = ends
    for master in sorted(unknown):
        problems.append(f"cell {master} has pins that no LEF gives")
    for name in sorted(connected - spef["nets"]):
        problems.append(f"net {name} has a driver and a load and no parasitics")
    for name in sorted(spef["nets"] - nets - set(netlist["ports"])):
        problems.append(f"net {name} is not in the netlist")
    instances = netlist["instances"]
    for name, master in sorted(spef["instances"].items()):
        if name not in instances:
            problems.append(f"instance {name} is not in the netlist")
        elif master is not None and master != instances[name][0]:
            problems.append(f"instance {name} is {master}, the netlist has {instances[name][0]}")
    for name in sorted(spef["ports"] - set(netlist["ports"])):
        problems.append(f"port {name} is not in the netlist")
    return (f"{len(spef['nets'])} nets, every one of the netlist's {len(connected)} driven and loaded nets, "
            f"{len(spef['instances'])} instances of the netlist"), problems


def check_sdc(path, reference):
    with open(path, "rb") as view, open(reference, "rb") as signed:
        ours, theirs = view.read().splitlines(), signed.read().splitlines()
    if ours == theirs:
        return f"the same as {reference}", []
    line = next((index for index, (a, b) in enumerate(zip(ours, theirs)) if a != b), min(len(ours), len(theirs)))
    return "", [f"differs from {reference} at line {line + 1}"]


# Verdicts

def verdict(view, run):
    try:
        if not os.path.isfile(view):
            raise Problems("missing")
        summary, problems = run()[:2]
    except Problems as fault:
        summary, problems = "", [str(fault)]
    except Exception as fault:
        summary, problems = "", [f"cannot be read: {type(fault).__name__} {fault}"]
    name = os.path.basename(view)
    if problems:
        more = f" ({len(problems)} problems)" if len(problems) > 1 else ""
        print(f"FAIL {name}: {problems[0]}{more}")
        for problem in problems[1:SHOWN]:
            print(f"    {problem}")
        if len(problems) > SHOWN:
            print(f"    and {len(problems) - SHOWN} more")
    else:
        print(f"PASS {name}: {summary}")
    sys.stdout.flush()
    return not problems


def pairs(values):
    result = {}
    for value in values:
        key, _, path = value.partition("=")
        result[key] = path
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of every cell and block in the netlist")
    parser.add_argument("--kit-lib", nargs="+", required=True, help="CORNER=FILE, a kit library of each corner")
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE, the signed-off constraints")
    parser.add_argument("--black-box", nargs="*", default=[], help="cells that may have no layout")
    args = parser.parse_args()
    args.kit_lib = pairs(args.kit_lib)
    args.sdc = pairs(args.sdc)

    def view(suffix):
        return os.path.join(args.views, f"{args.level}{suffix}")

    macros = {}
    unread = []
    for lef in args.lef:
        try:
            read_lef(lef, macros)
        except OSError as fault:
            unread.append(lef)
            print(f"FAIL {lef}: {fault}")
    try:
        design = read_def(args.def_file)
    except (OSError, Problems) as fault:
        design = None
        print(f"FAIL {args.def_file}: {fault}")

    def needs_design(check):
        def run():
            if design is None:
                raise Problems("no routed DEF to compare with")
            return check()
        return run

    results = [
        verdict(view(".gds"), needs_design(lambda: check_gds(view(".gds"), args, design, macros))),
        verdict(view(".lef"), needs_design(lambda: check_lef(view(".lef"), args, design))),
    ]
    netlist = {}

    def run_netlist():
        summary, problems, netlist["read"] = check_netlist(view(".v"), args, design)
        return summary, problems

    results.append(verdict(view(".v"), needs_design(run_netlist)))

    def needs_netlist(check):
        def run():
            if "read" not in netlist:
                raise Problems("no netlist to compare with")
            return check(netlist["read"])
        return run

    for corner in args.kit_lib:
        path = view(f"_{corner}.lib")
        results.append(verdict(path, needs_netlist(lambda read, path=path, corner=corner:
                                                   check_liberty(path, args, read, corner))))
    ends = {}
    for corner in args.kit_lib:
        path = view(f"_{corner}.spef")

        def run_spef(read, path=path):
            if "nets" not in ends:
                ends["nets"] = net_ends(read, macros)
            return check_spef(path, args, read, macros, ends["nets"])
        results.append(verdict(path, needs_netlist(run_spef)))
    for mode, reference in args.sdc.items():
        path = view(f"_{mode}.sdc")
        results.append(verdict(path, lambda path=path, reference=reference: check_sdc(path, reference)))

    failed = results.count(False) + len(unread)
    if failed:
        print(f"VIEWS FAIL {args.level}: {failed} of {len(results)} views")
        return 1
    print(f"VIEWS PASS {args.level}: {len(results)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
