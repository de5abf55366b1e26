#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
FILLER = re.compile(r"^sg13g2_fill_[0-9]+$")
PADDING_MIN_INPUTS = 4
WIRE_UM = 5.0
TOPMETAL2 = (134, 0)
TM2_WIDTH_UM = 6.0
TM2_LENGTH_UM = 100.0
TM2_CLOSE_UM = 3.0
TM2_LEGAL_UM = 6.0

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;")
HORIZONTAL_WIRE = re.compile(r"^\s*NEW (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) \* \)\s*$")
POINT = re.compile(r"\( (-?\d+) (-?\d+) \)")
SUPPLY_STRAP = re.compile(r"^\s*(?:\+ ROUTED|NEW) TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) -?\d+ \) \( (?:\2|\*) ")


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def read_lef(paths):
    masters = {}
    name = None
    for path in paths:
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"width": 0.0, "inputs": 0}
                    pin_input = False
                    pin_supply = False
                elif name and words[:1] == ["SIZE"]:
                    masters[name]["width"] = float(words[1])
                elif name and words[:1] == ["PIN"]:
                    pin_input = False
                    pin_supply = False
                elif name and words[:1] == ["DIRECTION"]:
                    pin_input = words[1] == "INPUT"
                elif name and words[:1] == ["USE"]:
                    pin_supply = words[1] in ("POWER", "GROUND")
                elif name and words[:1] == ["END"] and len(words) == 2 and words[1] != name:
                    if pin_input and not pin_supply:
                        masters[name]["inputs"] += 1
                    pin_input = False
    return masters


def scan_def(path, clock_port):
    found = {"components": [], "bands": [], "tracks": None, "units": None, "die": None,
             "clock_net": None, "signal_wire": None, "straps": []}
    section = None
    net_header = None
    with open(path) as lines:
        for number, line in enumerate(lines):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "BLOCKAGES", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) == 2:
                section = None
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                found["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                found["die"] = [int(value) for point in POINT.findall(line) for value in point]
            elif words[0] == "TRACKS" and words[1] == "Y" and words[-2] == "Metal5":
                found["tracks"] = (int(words[2]), int(words[4]), int(words[6]))
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    found["components"].append((number, name, master, status, int(x), int(y), line))
            elif section == "SPECIALNETS" and SUPPLY_STRAP.match(line):
                width, x = SUPPLY_STRAP.match(line).groups()
                found["straps"].append((int(x), int(width)))
            elif section == "BLOCKAGES" and words[:3] == ["-", "LAYER", "Metal5"]:
                found["bands"].append([int(value) for point in POINT.findall(line) for value in point])
            elif section == "NETS":
                if words[0] == "-":
                    net_header = (number, words[1], line)
                elif words[0] == "+" and words[1] == "ROUTED" and net_header:
                    if found["clock_net"] is None and f"( PIN {clock_port} )" in net_header[2]:
                        point = POINT.search(line)
                        found["clock_net"] = (number, net_header[1], int(point.group(1)), int(point.group(2)))
                elif found["signal_wire"] is None and net_header and "USE SIGNAL" in net_header[2]:
                    match = HORIZONTAL_WIRE.match(line)
                    if match and match.group(1) == "Metal5":
                        found["signal_wire"] = (number, net_header[1]) + tuple(int(value) for value in match.groups()[1:])
    for key in ("units", "die", "tracks", "clock_net", "signal_wire"):
        if found[key] is None:
            fail(f"no {key.replace('_', ' ')} found in {path}")
    if not found["straps"]:
        fail(f"no TopMetal1 supply straps found in {path}")
    return found


def write_copy(source, target, edits):
    with open(source) as lines, open(target, "w") as out:
        for number, line in enumerate(lines):
            if number in edits:
                kind, text = edits[number]
                if kind == "after":
                    out.write(line)
                    out.write(text)
                else:
                    out.write(text)
            else:
                out.write(line)


def padding_defect(found, masters, dbu):
    rows = {}
    for number, name, master, status, x, y, text in found["components"]:
        if master not in masters:
            continue
        width = int(round(masters[master]["width"] * dbu))
        rows.setdefault(y, []).append((x, x + width, number, name, master, status, text))

    def padded(master):
        return bool(SCAN_FLOP.match(master)) or masters[master]["inputs"] >= PADDING_MIN_INPUTS

    # A scan flop with a one-site filler at its west side and a cell
    # without padding beyond it: the flop moves west onto the filler's site
    # and the filler takes the site that the flop leaves at its east side.
    for y in sorted(rows):
        cells = sorted(rows[y])
        for index in range(2, len(cells)):
            neighbour, filler, flop = cells[index - 2], cells[index - 1], cells[index]
            if not (SCAN_FLOP.match(flop[4]) and flop[5] == "PLACED" and filler[4] == "sg13g2_fill_1"):
                continue
            if FILLER.match(neighbour[4]) or padded(neighbour[4]):
                continue
            if neighbour[1] != filler[0] or filler[1] != flop[0]:
                continue
            site = filler[1] - filler[0]
            return flop, filler, neighbour, site, y
    fail("no scan flop with a one-site filler and an unpadded neighbour at its west side")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, nargs="+", help="LEF files of the standard cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-port", default="core_clk")
    args = parser.parse_args()

    for path in [args.def_file, args.gds] + args.lef:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    os.makedirs(args.out, exist_ok=True)
    masters = read_lef(args.lef)
    found = scan_def(args.def_file, args.clock_port)
    dbu = found["units"]
    die = found["die"]
    wire = int(round(WIRE_UM * dbu))
    defects = []

    # trunk wire off Metal4 and Metal5, at the first point of the port's net
    line, net, x, y = found["clock_net"]
    step = wire if x < (die[0] + die[2]) // 2 else -wire
    rise = wire if y < (die[1] + die[3]) // 2 else -wire
    # The TopMetal1 wire's centre line keeps 5 um from the supply straps'
    # edges, so that it shorts to none of them.
    clear = 5 * dbu
    x_top = x
    while any(abs(x_top - strap) < width // 2 + clear for strap, width in found["straps"]):
        x_top += dbu if step > 0 else -dbu
    copies = {
        "trunk_metal3": ("trunk-below", f"      NEW Metal3 ( {x} {y} ) ( {x + step} * )\n",
                         f"{net}: Metal3 wire from ({x / dbu:.3f}, {y / dbu:.3f}) um, {WIRE_UM:.2f} um long"),
        "trunk_topmetal1": ("trunk-above", f"      NEW TopMetal1 ( {x_top} {y} ) ( * {y + rise} )\n",
                            f"{net}: TopMetal1 wire from ({x_top / dbu:.3f}, {y / dbu:.3f}) um, {WIRE_UM:.2f} um long"),
    }
    for name, (rule, text, description) in copies.items():
        write_copy(args.def_file, os.path.join(args.out, name + ".def"), {line: ("after", text)})
        defects.append((name + ".def", rule, f"{WIRE_UM:.2f}", description))

    # padded cell against its neighbour
    flop, filler, neighbour, site, y = padding_defect(found, masters, dbu)
    edits = {}
    for cell, x_new in ((flop, flop[0] - site), (filler, flop[1] - site)):
        edits[cell[2]] = ("replace", cell[6].replace(f"( {cell[0]} {y} )", f"( {x_new} {y} )", 1))
    write_copy(args.def_file, os.path.join(args.out, "padding.def"), edits)
    defects.append(("padding.def", "padding", "1",
                    f"{flop[3]} ({flop[4]}) moved {site / dbu:.2f} um west against {neighbour[3]} ({neighbour[4]}),"
                    f" {filler[3]} moved to its east side"))

    # Metal5 wire on a reserved track, in the group nearest a signal net's
    # Metal5 wire
    line, net, x, y, x_end = found["signal_wire"]
    bands = [band for band in found["bands"] if band[0] == die[0] and band[2] == die[2] and band[3] - band[1] < 20 * dbu]
    if not bands:
        fail("no reserved Metal5 groups among the blockages")
    band = min(bands, key=lambda band: abs((band[1] + band[3]) // 2 - y))
    start, count, pitch = found["tracks"]
    tracks = [start + index * pitch for index in range(count) if band[1] < start + index * pitch < band[3]]
    if not tracks:
        fail(f"no Metal5 track in the group {band[1] / dbu:.2f} to {band[3] / dbu:.2f} um")
    track = tracks[len(tracks) // 2]
    x0 = min(x, x_end)
    text = f"      NEW Metal5 ( {x0} {track} ) ( {x0 + wire} * )\n"
    write_copy(args.def_file, os.path.join(args.out, "reserved_track.def"), {line: ("after", text)})
    defects.append(("reserved_track.def", "reserved", "1",
                    f"{net}: Metal5 wire at y {track / dbu:.3f} um from x {x0 / dbu:.3f} um, {WIRE_UM:.2f} um long,"
                    f" in the group {band[1] / dbu:.2f} to {band[3] / dbu:.2f} um"))

    # two wide TopMetal2 lines at the centre, too close and at a legal space
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    metal = layout.layer(*TOPMETAL2)
    centre = top.dbbox().center()
    for name, space, expected in (("tm2_close", TM2_CLOSE_UM, "1"), ("tm2_spaced", TM2_LEGAL_UM, "0")):
        shapes = top.shapes(metal)
        south = db.DBox(centre.x - TM2_LENGTH_UM / 2, centre.y - space / 2 - TM2_WIDTH_UM,
                        centre.x + TM2_LENGTH_UM / 2, centre.y - space / 2)
        added = [shapes.insert(south), shapes.insert(south.moved(0, TM2_WIDTH_UM + space))]
        layout.write(os.path.join(args.out, name + ".gds"))
        for shape in added:
            shapes.erase(shape)
        defects.append((name + ".gds", "tm2-space", expected,
                        f"two TopMetal2 lines {TM2_WIDTH_UM:.1f} x {TM2_LENGTH_UM:.0f} um, {space:.1f} um apart,"
                        f" at ({south.left:.1f}, {south.bottom:.1f}) um"))

    with open(os.path.join(args.out, "defects.txt"), "w") as out:
        for defect in defects:
            out.write("\t".join(defect) + "\n")
            print("  ".join(defect))


if __name__ == "__main__":
    main()
