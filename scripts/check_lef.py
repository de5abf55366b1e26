#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

TOKEN = re.compile(r"\(|\)|[^\s()]+")
EDGE_NAMES = ("west", "east", "south", "north")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"ERROR: {message}")
    return condition


def stop(message):
    print(f"ERROR: {message}")
    print("lef check: FAIL")
    sys.exit(1)


def to_dbu(value, units):
    return round(float(value) * units)


# LEF

def read_lef_macros(path, units):
    """Size, pins and obstructions of each macro, in database units."""
    macros = {}
    macro = None
    pin = None
    layer = None
    in_obs = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"name": words[1], "pins": {}, "obs": defaultdict(list), "size": None}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == "SIZE":
                macro["size"] = (to_dbu(words[1], units), to_dbu(words[3], units))
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": defaultdict(list)}
                macro["pins"][words[1]] = pin
            elif key == "OBS":
                in_obs = True
                pin = None
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = [word for word in words[1:] if word not in (";", "MASK")]
                box = db.Box(*(to_dbu(value, units) for value in values[-4:]))
                if in_obs:
                    macro["obs"][layer].append(box)
                elif pin is not None:
                    pin["shapes"][layer].append(box)
            elif key == "POLYGON":
                stop(f"{path}: polygons are not read: {line.strip()}")
            elif key == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
                macro = None
    return macros


def read_lef_vias(paths):
    """Metal layers of each via that the technology or cell LEFs define."""
    vias = {}
    for path in paths:
        name = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if len(words) >= 2 and words[0].upper() == "VIA":
                    name = words[1]
                    vias[name] = []
                elif name and words[0:1] and words[0].upper() == "LAYER":
                    vias[name].append(words[1])
                elif name and len(words) == 2 and words[0].upper() == "END" and words[1] == name:
                    name = None
    return vias


def routing_layers(tech_lef):
    layers = []
    current = None
    with open(tech_lef) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                current = words[1]
            elif current and words[:2] == ["TYPE", "ROUTING"]:
                layers.append(current)
    return layers


# DEF

def def_statements(path):
    """Yields (section, statement text) for every statement of the DEF."""
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if section is None:
                match = re.match(r"(PINS|BLOCKAGES|SPECIALNETS|NETS|COMPONENTS|VIAS) \d+ ;", stripped)
                if match:
                    section = match.group(1)
                elif stripped.startswith(("DIEAREA", "UNITS")):
                    yield None, stripped
                continue
            if stripped == f"END {section}":
                section = None
                continue
            if stripped.startswith("- ") and statement:
                yield section, " ".join(statement)
                statement = []
            statement.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(statement)
                statement = []


def transform(orient, x, y):
    """DEF orientation about the origin, then a shift to x, y."""
    rotation, mirror = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                        "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}[orient]
    return db.Trans(rotation, mirror, x, y)


def placed_box(orient, x, y, width, height):
    """A cell's box in the DEF, whose placement is its lower left corner."""
    box = transform(orient, 0, 0) * db.Box(0, 0, width, height)
    return box.moved(x - box.left, y - box.bottom)


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.pins = {}
        self.keepout = db.Region()
        self.layer_blockages = defaultdict(db.Region)
        self.wires = defaultdict(db.Edges)
        self.points = defaultdict(list)
        self.special = defaultdict(db.Region)
        self.components = []
        self.def_vias = {}


def route_tokens(layout, tokens, vias, special):
    """Wires, vias and patches of one ROUTED, FIXED, COVER or NEW statement."""
    layer = tokens[0]
    position = 1
    width = 0
    if special and position < len(tokens) and re.fullmatch(r"-?\d+", tokens[position]):
        width = int(tokens[position])
        position += 1
    previous = None
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            point = (x, y)
            if previous is not None and point != previous:
                if not special:
                    layout.wires[layer].insert(db.Edge(previous[0], previous[1], x, y))
                elif width > 0:
                    layout.special[layer].insert(db.Path([db.Point(*previous), db.Point(x, y)], width))
            previous = point
            position = end + 1
        elif token == "RECT":
            end = tokens.index(")", position + 1)
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[position + 2:end])
            box = db.Box(previous[0] + dx0, previous[1] + dy0, previous[0] + dx1, previous[1] + dy1)
            layout.special[layer].insert(box)
            position = end + 1
        elif token in ("+", "SHAPE", "STYLE", "TAPER", "TAPERRULE", "MASK"):
            if token in ("SHAPE", "STYLE", "TAPERRULE", "MASK"):
                position += 1
            position += 1
        elif token in ("DO", "VIRTUAL", "POLYGON"):
            stop(f"routing with {token} is not read: {' '.join(tokens)[:120]}")
        else:
            layers = vias.get(token) or layout.def_vias.get(token)
            if layers is None:
                stop(f"unknown via {token}")
            for via_layer in layers:
                layout.points[via_layer].append(previous)
            position += 1


def read_def(path, vias):
    layout = Layout()
    for section, text in def_statements(path):
        if section is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
            if match:
                layout.units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if match:
                layout.die = db.Box(*(int(value) for value in match.groups()))
            continue
        tokens = TOKEN.findall(text)
        if section == "VIAS":
            if "LAYERS" in tokens:
                at = tokens.index("LAYERS")
                layout.def_vias[tokens[1]] = tokens[at + 1:at + 4]
            else:
                layout.def_vias[tokens[1]] = [tokens[index + 1] for index, token in enumerate(tokens)
                                              if token in ("RECT", "POLYGON")]
        elif section == "PINS":
            read_def_pin(layout, tokens)
        elif section == "BLOCKAGES":
            box = db.Box(*[int(token) for token in tokens if re.fullmatch(r"-?\d+", token)][-4:])
            if "PLACEMENT" in tokens:
                layout.keepout.insert(box)
            elif "LAYER" in tokens:
                layout.layer_blockages[tokens[tokens.index("LAYER") + 1]].insert(box)
        elif section == "COMPONENTS":
            if "PLACED" in tokens or "FIXED" in tokens:
                at = tokens.index("PLACED") if "PLACED" in tokens else tokens.index("FIXED")
                layout.components.append((tokens[2], int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5]))
        elif section in ("NETS", "SPECIALNETS"):
            special = section == "SPECIALNETS"
            starts = [index for index, token in enumerate(tokens)
                      if token in ("ROUTED", "FIXED", "COVER") and tokens[index - 1] == "+" or token == "NEW"]
            for number, start in enumerate(starts):
                end = starts[number + 1] if number + 1 < len(starts) else len(tokens)
                piece = tokens[start + 1:end]
                # the routing ends at the net's next attribute
                for index, token in enumerate(piece):
                    if token == ";" or token == "+" and piece[index + 1] not in ("SHAPE", "MASK", "STYLE"):
                        piece = piece[:index]
                        break
                if piece:
                    route_tokens(layout, piece, vias, special)
    if layout.units is None or layout.die is None:
        stop(f"no units or die area in {path}")
    return layout


def read_def_pin(layout, tokens):
    name = tokens[1]
    direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else None
    use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
    shapes = []
    placement = None
    index = 0
    while index < len(tokens):
        if tokens[index] == "LAYER":
            layer = tokens[index + 1]
            values = [int(token) for token in tokens[index + 2:index + 12] if re.fullmatch(r"-?\d+", token)][:4]
            shapes.append((layer, db.Box(*values)))
        elif tokens[index] in ("PLACED", "FIXED", "PORT") and index + 1 < len(tokens) and tokens[index + 1] == "(":
            placement = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
        if tokens[index] in ("PORT",) and shapes and placement:
            stop(f"pin {name}: ports with placements of their own are not read")
        index += 1
    if placement is None:
        stop(f"pin {name} is not placed")
    trans = transform(placement[2], placement[0], placement[1])
    pin = layout.pins.setdefault(name, {"direction": direction, "use": use, "shapes": defaultdict(list)})
    for layer, box in shapes:
        pin["shapes"][layer].append(trans * box)


def region_of(boxes):
    region = db.Region()
    for box in boxes:
        region.insert(box)
    return region


def box_list(boxes):
    return sorted((box.left, box.bottom, box.right, box.top) for box in boxes)


def pin_edge(box, die):
    touches = {"west": box.left <= die.left, "east": box.right >= die.right,
               "south": box.bottom <= die.bottom, "north": box.top >= die.top}
    return [edge for edge in EDGE_NAMES if touches[edge]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("def_file", help="final DEF of the block")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", default=[], help="cell and macro LEFs of the DEF")
    parser.add_argument("--top-layer", default="TopMetal1", help="highest layer that the block may use")
    args = parser.parse_args()

    for path in [args.lef, args.def_file, args.tech_lef] + args.cell_lef:
        if not os.path.isfile(path):
            stop(f"no file {path}")

    vias = read_lef_vias([args.tech_lef] + args.cell_lef)
    layout = read_def(args.def_file, vias)
    units = layout.units
    macros = read_lef_macros(args.lef, units)
    if len(macros) != 1:
        stop(f"{args.lef} holds {len(macros)} macros, not one")
    block = next(iter(macros.values()))
    masters = {}
    for path in args.cell_lef:
        masters.update(read_lef_macros(path, units))
    layers = routing_layers(args.tech_lef)
    if args.top_layer not in layers:
        stop(f"{args.top_layer} is no routing layer of {args.tech_lef}")
    allowed = layers[:layers.index(args.top_layer) + 1]
    print(f"lef check: {args.lef} against {args.def_file}")

    # outline
    die = layout.die
    check(block["size"] == (die.width(), die.height()),
          f"size {block['size']} differs from the die {die.width()} x {die.height()}")

    # pins
    lef_pins, def_pins = block["pins"], layout.pins
    for name in sorted(set(def_pins) - set(lef_pins)):
        check(False, f"pin {name} of the DEF is missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        check(False, f"pin {name} of the LEF is not in the DEF")
    summary = Counter()
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        check(lef_pin["direction"] == def_pin["direction"],
              f"pin {name}: direction {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        check(lef_pin["use"] == def_pin["use"], f"pin {name}: use {lef_pin['use']} in the LEF, {def_pin['use']} in the DEF")
        for layer in sorted(set(lef_pin["shapes"]) | set(def_pin["shapes"])):
            check(box_list(lef_pin["shapes"][layer]) == box_list(def_pin["shapes"][layer]),
                  f"pin {name}: shapes on {layer} differ ({len(lef_pin['shapes'][layer])} in the LEF, "
                  f"{len(def_pin['shapes'][layer])} in the DEF)")
        if lef_pin["use"] in ("POWER", "GROUND"):
            check(set(lef_pin["shapes"]) == {args.top_layer},
                  f"supply pin {name} is on {sorted(lef_pin['shapes'])}, not on {args.top_layer} alone")
            summary[("supply", args.top_layer)] += 1
            continue
        for layer, boxes in lef_pin["shapes"].items():
            for box in boxes:
                edges = pin_edge(box, die)
                if check(len(edges) == 1, f"pin {name}: a shape on {layer} at {box} touches {edges or 'no edge'}"):
                    summary[(edges[0], layer)] += 1
    for (edge, layer), count in sorted(summary.items()):
        print(f"  pins {edge:7s} {layer:10s} {count:4d}")

    # layers
    used = set(block["obs"]) | {layer for pin in lef_pins.values() for layer in pin["shapes"]}
    for layer in sorted(used - set(allowed)):
        check(False, f"the LEF has shapes on {layer}, above {args.top_layer}")

    covered = {}
    for layer in allowed:
        region = region_of(block["obs"].get(layer, []))
        for pin in lef_pins.values():
            region += region_of(pin["shapes"].get(layer, []))
        covered[layer] = region.merged()

    # keep-out and the room left to the chip
    keepout = layout.keepout.merged()
    check(not keepout.is_empty(), "the DEF has no placement blockage for the keep-out")
    for layer, blockage in sorted(layout.layer_blockages.items()):
        blockage = blockage.merged()
        inside = blockage & keepout
        outside = blockage - keepout
        if not inside.is_empty():
            open_area = (inside - covered.get(layer, db.Region())).area() / units**2
            check(open_area == 0, f"keep-out on {layer}: {open_area:.3f} um2 without obstruction in the LEF")
            print(f"  keep-out {layer:10s} obstructed over {inside.area() / units**2:.1f} um2")
        if not outside.is_empty():
            closed = (outside & region_of(block["obs"].get(layer, []))).area() / units**2
            check(closed == 0, f"room on {layer} outside the keep-out: {closed:.3f} um2 obstructed in the LEF")
            print(f"  room     {layer:10s} {outside.count()} areas, {outside.area() / units**2:.1f} um2, "
                  f"{'open' if closed == 0 else 'obstructed'}")

    # every shape of the block lies under an obstruction or a pin
    for layer in sorted(set(layout.wires) | set(layout.points) | set(layout.special)):
        region = covered.get(layer)
        if region is None:
            count = layout.wires[layer].count() + len(layout.points[layer]) + layout.special[layer].count()
            if layer in layers:
                check(False, f"{count} shapes of the DEF on {layer}, which the LEF may not use")
            continue
        wires = layout.wires[layer].outside_part(region)
        check(wires.is_empty(), f"{wires.count()} wire pieces on {layer} outside the LEF's obstructions and pins, "
              f"first {next(iter(wires.each()), None)}")
        # a via is taken as a stroke of two database units across its centre
        points = db.Edges()
        for x, y in layout.points[layer]:
            points.insert(db.Edge(x - 1, y, x + 1, y))
        loose = points.outside_part(region)
        check(loose.is_empty(), f"{loose.count()} vias on {layer} outside the LEF's obstructions and pins, "
              f"first {next(iter(loose.each()), None)}")
        special = layout.special[layer] - region
        check(special.is_empty(), f"special wiring on {layer} outside the LEF's obstructions and pins over "
              f"{special.area() / units**2:.3f} um2")
        print(f"  metal    {layer:10s} {layout.wires[layer].count():8d} wires {len(layout.points[layer]):8d} vias "
              f"{layout.special[layer].count():6d} special shapes, covered")

    # cells and macros
    footprints = defaultdict(db.Region)
    unknown = Counter()
    for master_name, x, y, orient in layout.components:
        master = masters.get(master_name)
        if master is None or master["size"] is None:
            unknown[master_name] += 1
            continue
        box = placed_box(orient, x, y, *master["size"])
        shape_layers = set(master["obs"]) | {layer for pin in master["pins"].values() for layer in pin["shapes"]}
        for layer in shape_layers:
            footprints[layer].insert(box)
    for name, count in sorted(unknown.items()):
        check(False, f"{count} instances of {name}, whose LEF was not given")
    for layer, region in sorted(footprints.items()):
        outside = region - covered.get(layer, db.Region())
        check(outside.is_empty(), f"cells reach {layer} outside the LEF's obstructions over {outside.area() / units**2:.3f} um2")
        print(f"  cells    {layer:10s} {region.count():8d} instances, covered")

    if failures:
        print(f"lef check: FAIL ({len(failures)} errors)")
        sys.exit(1)
    print("lef check: PASS")


if __name__ == "__main__":
    main()
