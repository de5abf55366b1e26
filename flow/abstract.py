import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"abstract: {message}", file=sys.stderr)
    sys.exit(1)


def def_blockages(path):
    units = None
    keepout = db.Region()
    layers = {}
    with open(path) as lines:
        for line in lines:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("END BLOCKAGES"):
                break
            match = re.match(r"\s*- (PLACEMENT|LAYER (\S+)) .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if not match:
                continue
            box = db.Box(*(int(value) for value in match.groups()[2:]))
            if match.group(2) is None:
                keepout.insert(box)
            else:
                layers.setdefault(match.group(2), db.Region()).insert(box)
        else:
            fail(f"no BLOCKAGES section in {path}")
    if units is None:
        fail(f"no distance units in {path}")
    return units, keepout, layers


def microns(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    units, keepout, blocked = def_blockages(args.def_file)
    if keepout.is_empty():
        fail("no placement blockage for the keep-out in the DEF")

    # blockages outside the keep-out are room left to the chip
    room = {}
    for layer, region in blocked.items():
        free = region.merged() - keepout
        if not free.is_empty():
            room[layer] = free

    # the writer's name and version stay out of the hand-off
    text = re.sub(r"\A# generated-by: [^\n]*\n", "", open(args.lef).read())
    start = text.find("\n  OBS\n")
    if start < 0:
        fail(f"no OBS section in {args.lef}")
    end = text.find("\n  END\n", start)
    head, body, tail = text[:start + 7], text[start + 7:end + 1], text[end + 1:]

    sections = []
    for line in body.splitlines():
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            sections.append((match.group(1), []))
            continue
        match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if not match or not sections:
            fail(f"unread line in the OBS section: {line.strip()}")
        sections[-1][1].append(db.Box(*(round(float(value) * units) for value in match.groups())))

    missing = sorted(set(room) - {layer for layer, _ in sections})
    if missing:
        fail(f"no obstruction on {', '.join(missing)} to open")

    lines = []
    for layer, boxes in sections:
        lines.append(f"    LAYER {layer} ;")
        region = db.Region(boxes)
        if layer in room:
            region = region - room[layer]
            boxes = [polygon.bbox() for polygon in region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each()]
            opened = room[layer].area() / units**2
            print(f"abstract: {layer} opened over {opened:.1f} um2 in {room[layer].count()} areas")
        for box in boxes:
            coordinates = " ".join(microns(value, units) for value in (box.left, box.bottom, box.right, box.top))
            lines.append(f"     RECT  {coordinates} ;")

    with open(args.out, "w") as out:
        out.write(head + "\n".join(lines) + "\n" + tail)


if __name__ == "__main__":
    main()
