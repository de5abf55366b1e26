#!/usr/bin/env python3
"""Standard-cell area of a run by origin, printed as reStructuredText.

usage: area_breakdown.py DUMP_DIR SYNTH_NETLIST FINAL_NETLIST CONGESTION_REPORT CELL_LEF [SRAM_LEF]

DUMP_DIR holds the tables of scripts/area_dump.tcl: one STAGE.tsv for
each stage database (2_floorplan, 4_placed, 5_cts, 6_routed, 6_eco,
6_recovered where the run has it, 6_final) and slack.tsv, the output pins' slacks on the final database.
SYNTH_NETLIST is the synthesized netlist (before scan), FINAL_NETLIST the
final one, CONGESTION_REPORT the first global route's report of gcells
over capacity, whose spots are read on the clock-tree database's cells. Standard cells are those of type CORE, as in the sign-off's
count (antenna cells are counted with them); fill, decap and tap cells are left
out.

Every cell of the final database gets one origin:
  synthesized   its name is in the synthesized netlist; its area is the
                synthesized master's, and the scan twin's extra area and
                later resizes are counted apart
  tie cells     tie cells that the floorplan gives the flops' unused reset
                pins, and those that placement moves or adds
  STAGE: KIND   first seen in that stage's database, by the prefix of its
                name: slew, capacitance and fanout repair (load_slew,
                fanout, max_cap, wire, macro_slew), setup repair (rebuffer, split,
                remap, clone), hold repair (hold), clock tree (clkbuf,
                clkload, sram*_clock), ports (input, output, *_port)
The script fails on a missing table, a stage without cells or a name of
the final database that it cannot place.
"""

import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGES = ["2_floorplan", "4_placed", "5_cts", "6_routed", "6_eco", "6_recovered", "6_final"]
# stages that a run may not have: the recovery stage came with release 1.4
OPTIONAL_STAGES = {"6_recovered"}
STAGE_NAMES = {
    "2_floorplan": "floorplan",
    "4_placed": "placement",
    "5_cts": "clock tree",
    "6_routed": "routing",
    "6_eco": "ECO",
    "6_recovered": "recovery",
    "6_final": "final",
}
KINDS = [
    (r"^(load_slew|fanout|max_cap|wire|max_length)[0-9]+$", "slew, capacitance, fanout"),
    # the flow's buffers between SRAM input pins over their slew limit (from run 21)
    (r"^macro_slew_(routing|eco)_[0-9]+$", "slew, capacitance, fanout"),
    (r"^(rebuffer|split|clone)[0-9]+", "setup: buffers"),
    (r"^remap[0-9]+", "setup: rebuilt logic"),
    (r"^hold[0-9]+", "hold"),
    (r"^(clkbuf|clkload|sram[0-9]+_clock)", "clock tree"),
    (r"^(input|output)[0-9]+$|_port$|_port[0-9]+$", "ports"),
    (r"^(ANTENNA|trunk_diode)", "antenna"),
]
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_[0-9]+$")
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
FANOUT_LIMIT = 8


def fail(message):
    print(f"area breakdown: FAIL: {message}")
    sys.exit(1)


def norm(name):
    return name.replace("\\", "")


def read_lef(paths):
    area = {}
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                area[macro] = float(size.group(1)) * float(size.group(2))
            pins[macro] = {}
            for pin, pbody in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pbody)
                pins[macro][pin] = direction.group(1) if direction else "INPUT"
    if not area:
        fail("no cell sizes in the LEF files")
    return area, pins


def read_stage(directory, stage):
    path = directory / f"{stage}.tsv"
    if not path.is_file():
        fail(f"no table {path}")
    cells = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) < 4:
            fail(f"unparsed line in {path}: {line!r}")
        name, master, area, kind = fields[:4]
        location = tuple(float(v) for v in fields[4:6]) if len(fields) >= 6 else None
        if kind in ("CORE", "CORE_ANTENNACELL"):
            cells[norm(name)] = (master, float(area), location)
    if not cells:
        fail(f"no standard cells in {path}")
    return cells


def read_netlist(path):
    """Instances of a flat netlist: name -> (master, {pin: net})."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                # a bus, most significant bit first
                bits = [b.strip() for b in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = norm(bit)
            else:
                connections[pin] = norm(net)
        instances[norm(name.lstrip("\\"))] = (master, connections)
    if not instances:
        fail(f"no instances in {path}")
    ports = {}
    for direction, body in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([^;]*);", text, re.M):
        for port in body.split(","):
            ports[norm(port.strip())] = direction
    return instances, ports


def kind_of(name):
    for pattern, kind in KINDS:
        if re.search(pattern, name):
            return kind
    return None


def unit_of(name):
    parts = name.split(".")
    if not parts[0].startswith("u_"):
        return "top level"
    if parts[0] != "u_tile":
        return parts[0]
    if ".u_updater." in name or ".u_updater" in name:
        return "u_tile: updaters"
    if re.search(r"\.g_row\[\d+\]\.(color_q|luma_q|raw_q|present_q)", name) or ".g_infrared.infrared_q" in name \
            or ".g_mask.mask_q" in name or ".g_filled." in name:
        return "u_tile: pixel registers"
    if "_gate." in name or "_gate" in parts[-1] and "u_cell" in name:
        return "u_tile: clock gates"
    return "u_tile: staging and window control"


def table(header, rows, widths=None):
    columns = len(header)
    cells = [header] + [[str(v) for v in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(columns)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    for row in cells[1:]:
        lines.append("  ".join(v.rjust(w) if i else v.ljust(w) for i, (v, w) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) < 6:
        print(__doc__)
        sys.exit(2)
    directory = Path(sys.argv[1])
    congestion = Path(sys.argv[4])
    if not congestion.is_file():
        fail(f"no congestion report {congestion}")
    area, lef_pins = read_lef(sys.argv[5:])
    global STAGES
    STAGES = [s for s in STAGES if s not in OPTIONAL_STAGES or (directory / f"{s}.tsv").is_file()]
    stages = {stage: read_stage(directory, stage) for stage in STAGES}
    final = stages["6_final"]
    synth, _ = read_netlist(sys.argv[2])
    synth_cells = {name: master for name, (master, _) in synth.items() if master.startswith("sg13g2_")}
    netlist, ports = read_netlist(sys.argv[3])

    slack_path = directory / "slack.tsv"
    if not slack_path.is_file():
        fail(f"no table {slack_path}")
    setup = {}
    hold = defaultdict(lambda: math.inf)
    for line in slack_path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"unparsed line in {slack_path}: {line!r}")
        mode, name, _, late, early = fields
        name = norm(name)
        if mode == "func":
            setup[name] = min(setup.get(name, math.inf), float(late))
        hold[name] = min(hold[name], float(early))

    # first stage in which each final cell appears
    first_stage = {}
    for name in final:
        for stage in STAGES:
            if name in stages[stage]:
                first_stage[name] = stage
                break

    # 1. area and count by origin
    origin_area = Counter()
    origin_count = Counter()
    unit_area = Counter()
    unit_count = Counter()
    scan_area = 0.0
    scan_count = 0
    resize_area = Counter()
    resize_count = Counter()
    for name, (master, cell_area, _) in final.items():
        if name in synth_cells:
            synth_master = synth_cells[name]
            base = area[synth_master]
            unit_area[unit_of(name)] += base
            unit_count[unit_of(name)] += 1
            origin_area["synthesized"] += base
            origin_count["synthesized"] += 1
            twin = SCAN_TWINS.get(synth_master)
            if twin:
                scan_area += area[twin] - base
                scan_count += 1
                base = area[twin]
            if abs(cell_area - base) > 1e-3:
                # the stage that last changed its master
                last = "2_floorplan"
                for previous, stage in zip(STAGES, STAGES[1:]):
                    if name in stages[previous] and name in stages[stage] \
                            and stages[previous][name][0] != stages[stage][name][0]:
                        last = stage
                resize_area[STAGE_NAMES[last]] += cell_area - base
                resize_count[STAGE_NAMES[last]] += 1
            continue
        if TIE.match(master):
            key = "tie cells"
        else:
            kind = kind_of(name)
            if kind is None:
                fail(f"cell {name} ({master}) of no known origin")
            key = f"{STAGE_NAMES[first_stage[name]]}: {kind}"
        origin_area[key] += cell_area
        origin_count[key] += 1
    removed_area = sum(area[m] for n, m in synth_cells.items() if n not in final)
    removed_count = sum(1 for n in synth_cells if n not in final)
    total = sum(a for _, a, _ in final.values())
    synth_total = sum(area[m] for m in synth_cells.values())

    print("Area by origin")
    print("--------------\n")
    rows = [["synthesized netlist", len(synth_cells), f"{synth_total:,.0f}"],
            ["  removed or rebuilt by repairs", -removed_count, f"{-removed_area:,.0f}"],
            ["  kept, at synthesized size", origin_count["synthesized"], f"{origin_area['synthesized']:,.0f}"],
            ["scan conversion (scan twin's extra area)", scan_count, f"{scan_area:,.0f}"]]
    for stage in STAGE_NAMES.values():
        if resize_count[stage]:
            rows.append([f"synthesized cells resized, last at {stage}", resize_count[stage],
                         f"{resize_area[stage]:+,.0f}"])
    rows.append(["tie cells", origin_count["tie cells"], f"{origin_area['tie cells']:,.0f}"])
    for key in sorted(k for k in origin_area if ":" in k):
        rows.append([key, origin_count[key], f"{origin_area[key]:,.0f}"])
    rows.append(["final standard cells", len(final), f"{total:,.0f}"])
    print(table(["origin", "cells", "area um2"], rows))
    print()

    print("Synthesized cells kept, by unit, at their synthesized size\n")
    rows = [[unit, unit_count[unit], f"{unit_area[unit]:,.0f}"] for unit in sorted(unit_area, key=lambda u: -unit_area[u])]
    print(table(["unit", "cells", "area um2"], rows))
    print()

    # 2. by stage, as the stage databases give it
    print("Standard cells after each stage\n")
    rows = []
    previous = None
    for stage in STAGES:
        cells = stages[stage]
        stage_total = sum(a for _, a, _ in cells.values())
        row = [STAGE_NAMES[stage], len(cells), f"{stage_total:,.0f}"]
        if previous:
            added = [n for n in cells if n not in previous]
            removed = [n for n in previous if n not in cells]
            up = sum(cells[n][1] - previous[n][1] for n in cells if n in previous and cells[n][1] > previous[n][1])
            down = sum(cells[n][1] - previous[n][1] for n in cells if n in previous and cells[n][1] < previous[n][1])
            row += [f"{len(added):,}", f"{sum(cells[n][1] for n in added):,.0f}",
                    f"{len(removed):,}", f"{sum(previous[n][1] for n in removed):,.0f}",
                    f"{up:+,.0f}", f"{down:+,.0f}",
                    f"{stage_total - sum(a for _, a, _ in previous.values()):+,.0f}"]
        else:
            row += [""] * 7
        rows.append(row)
        previous = cells
    print(table(["stage", "cells", "area um2", "added", "area", "removed", "area",
                 "resized up", "resized down", "change"], rows))
    print()

    # 3. setup repair by stage against the slack at the final stage
    bins = [0.3, 1.0, 3.0, math.inf]
    labels = ["< 0.3 ns", "0.3 to 1 ns", "1 to 3 ns", ">= 3 ns"]
    print("Cells that each stage inserted or sized up, by their worst setup slack at the final")
    print("stage (functional mode, slow corner, worst output pin)\n")
    rows = []
    for previous, stage in zip(STAGES, STAGES[1:-1]):
        before = stages[previous]
        after = stages[stage]
        binned = [0.0] * len(bins)
        counted = [0] * len(bins)
        for name, (master, cell_area, _) in after.items():
            if name not in final:
                continue
            if name in before:
                gain = final[name][1] - before[name][1] if final[name][0] == master else after[name][1] - before[name][1]
                if gain <= 0:
                    continue
            else:
                kind = kind_of(name)
                if kind not in ("setup: buffers", "setup: rebuilt logic", "slew, capacitance, fanout"):
                    continue
                gain = final[name][1]
            slack = setup.get(name, math.inf)
            index = next((i for i, b in enumerate(bins) if slack < b), len(bins) - 1)
            binned[index] += gain
            counted[index] += 1
        rows.append([STAGE_NAMES[stage]] + [f"{c:,} / {a:,.0f}" for c, a in zip(counted, binned)])
    print(table(["stage"] + [f"{l} (cells / um2)" for l in labels], rows))
    print()

    # 4. hold cells by the endpoint that they delay
    drivers = {}
    loads = defaultdict(list)
    for name, (master, connections) in netlist.items():
        for pin, net in connections.items():
            direction = lef_pins.get(master, {}).get(pin)
            if direction is None:
                fail(f"pin {master}/{pin} not in the LEF files")
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            elif direction == "INPUT":
                loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
        else:
            loads[port].append(("port", port))

    def is_hold(name):
        return name.startswith("hold")

    def out_net(name):
        master, connections = netlist[name]
        for pin, net in connections.items():
            if lef_pins[master].get(pin) == "OUTPUT":
                return net
        return None

    def clock_net(name):
        master, connections = netlist[name]
        return connections.get("CLK")

    def clock_gate(name):
        """The clock gate or port above a flop's clock pin."""
        net = clock_net(name)
        for _ in range(64):
            driver, _ = drivers.get(net, ("port", net))
            if driver == "port":
                return net
            master, connections = netlist[driver]
            if "lgcp" in master:
                return driver
            net = connections.get("A")
        fail(f"no clock gate or port above {name}")

    def source_of(name):
        """Walks back from a hold cell over buffers to the launching cell."""
        seen = 0
        while True:
            master, connections = netlist[name]
            net = connections.get("A")
            if net is None or net not in drivers:
                return None
            driver, _ = drivers[net]
            if driver == "port":
                return "port"
            if BUFFER.match(netlist[driver][0]) or netlist[driver][0].startswith("sg13g2_dlygate") or is_hold(driver):
                name = driver
                seen += 1
                if seen > 200:
                    return None
                continue
            return driver

    hold_classes = Counter()
    hold_areas = Counter()
    hold_cells = [n for n in netlist if is_hold(n)]
    for name in hold_cells:
        # the endpoints behind the cell, over further hold cells and buffers
        ends = []
        queue = [name]
        visited = set()
        while queue:
            cell = queue.pop()
            if cell in visited:
                continue
            visited.add(cell)
            net = out_net(cell)
            for load, pin in loads.get(net, []):
                if load == "port":
                    ends.append(("port", pin))
                elif is_hold(load) or (BUFFER.match(netlist[load][0]) and not load.startswith("clk")):
                    queue.append(load)
                else:
                    ends.append((load, pin))
        classes = set()
        for load, pin in ends:
            if load == "port":
                classes.add("output ports")
                continue
            master = netlist[load][0]
            if master.startswith("RM_"):
                group = re.sub(r"[\[\d\]]", "", pin)
                classes.add(f"SRAM inputs ({group})")
            elif pin == "SCD":
                source = source_of(name)
                if source is None or source == "port":
                    classes.add("scan paths from ports")
                elif clock_net(source) == clock_net(load):
                    classes.add("scan paths, same clock leaf")
                elif clock_gate(source) == clock_gate(load):
                    classes.add("scan paths, other leaf, same clock gate")
                else:
                    classes.add("scan paths, other clock gate")
            elif pin == "SCE":
                classes.add("scan enable")
            elif pin == "D" and re.search(r"^u_tile\.g_position.*\.(color_q|luma_q)", load):
                classes.add("pixel registers' D (shift and load legs)")
            elif pin in ("D",) :
                classes.add(f"other register D ({unit_of(load).split(':')[0]})")
            elif pin in ("RESET_B", "SET_B"):
                classes.add("register resets")
            else:
                classes.add(f"other ({master}/{pin})")
        if source_of(name) == "port":
            classes.add("input ports")
        key = " + ".join(sorted(classes)) if classes else "no endpoint"
        hold_classes[key] += 1
        hold_areas[key] += area[netlist[name][0]]
    print("Hold cells by the endpoints that they delay\n")
    rows = [[key, hold_classes[key], f"{hold_areas[key]:,.0f}"] for key in sorted(hold_classes, key=lambda k: -hold_areas[k])]
    rows.append(["all hold cells", len(hold_cells), f"{sum(hold_areas.values()):,.0f}"])
    print(table(["endpoints", "cells", "area um2"], rows))
    print()

    # 5. buffer trees of repair against the smallest that the fanout limit allows
    def repair_buffer(name):
        return kind_of(name) in ("slew, capacitance, fanout", "setup: buffers") and BUFFER.match(netlist[name][0])

    tree_rows = defaultdict(lambda: [0, 0, 0, 0, 0.0, 0.0])
    for net, (driver, _) in drivers.items():
        if driver != "port" and (repair_buffer(driver) or driver.startswith("clk") or is_hold(driver)):
            continue
        buffers = []
        leaves = 0
        queue = [net]
        while queue:
            current = queue.pop()
            for load, pin in loads.get(current, []):
                if load != "port" and repair_buffer(load):
                    buffers.append(load)
                    queue.append(out_net(load))
                else:
                    leaves += 1
        if not buffers:
            continue
        # an inverter pair counts as one buffer of the tree
        inverters = sum(1 for b in buffers if "_inv_" in netlist[b][0])
        stages_count = len(buffers) - inverters // 2
        least = max(0, math.ceil((leaves - FANOUT_LIMIT) / (FANOUT_LIMIT - 1)))
        if driver == "port":
            group = "input ports"
        elif re.search(r"^u_tile\.g_position.*\.luma_q", driver):
            group = "pixel registers: luma"
        elif re.search(r"^u_tile\.g_position.*\.color_q", driver):
            group = "pixel registers: colour"
        else:
            group = unit_of(driver)
        tree_area = sum(area[netlist[b][0]] for b in buffers)
        excess = max(0, stages_count - least)
        row = tree_rows[group]
        row[0] += 1
        row[1] += leaves
        row[2] += len(buffers)
        row[3] += least
        row[4] += tree_area
        row[5] += tree_area * excess / stages_count if stages_count else 0.0
    print(f"Repair buffer trees by driver, against the smallest tree that a fanout limit of {FANOUT_LIMIT} allows,")
    print(f"ceil((n - {FANOUT_LIMIT}) / {FANOUT_LIMIT - 1}) buffers for n loads (an inverter pair counts as one buffer)\n")
    rows = []
    for group in sorted(tree_rows, key=lambda g: -tree_rows[g][5]):
        nets, leaves, buffers, least, tree_area, excess_area = tree_rows[group]
        rows.append([group, nets, leaves, buffers, least, f"{tree_area:,.0f}", f"{excess_area:,.0f}"])
    sums = [sum(r[i] for r in tree_rows.values()) for i in range(6)]
    rows.append(["all", sums[0], sums[1], sums[2], sums[3], f"{sums[4]:,.0f}", f"{sums[5]:,.0f}"])
    print(table(["driver", "nets", "loads", "buffers", "least", "area um2", "above least um2"], rows))
    print()

    # 6. spots of the first global route
    cts = stages["5_cts"]
    bin_size = 14.4
    bins_area = Counter()
    bins_repair = Counter()
    for name, (master, cell_area, location) in cts.items():
        if location is None:
            fail("the clock-tree table has no locations")
        key = (int(location[0] // bin_size), int(location[1] // bin_size))
        bins_area[key] += cell_area
        if kind_of(name) in ("setup: buffers", "setup: rebuilt logic", "slew, capacitance, fanout", "hold"):
            bins_repair[key] += cell_area
    spots = re.findall(r"violation type: (\S+) congestion\s*\n\s*srcs: (.*?)\n\s*comment: capacity:(\d+) usage:(\d+).*?\n"
                       r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", congestion.read_text())
    if congestion.read_text().count("violation type") != len(spots):
        fail(f"unparsed entries in {congestion}")
    print("Spots of the first global route, on the clock-tree database: density of the 14.4 um bin")
    print("under each edge and of the 3 x 3 bins around it, the share of repair cells, and the nets")
    print("over the edge by the origin of their driver in the final netlist\n")
    rows = []
    for direction, sources, capacity, usage, x0, y0, x1, y1 in spots:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        key = (int(x // bin_size), int(y // bin_size))
        around = [(key[0] + i, key[1] + j) for i in (-1, 0, 1) for j in (-1, 0, 1)]
        bin_area = bin_size * bin_size
        density = bins_area[key] / bin_area
        density_around = sum(bins_area[k] for k in around) / bin_area / 9
        repair = bins_repair[key] / bin_area
        origins = Counter()
        for net in re.findall(r"net:(\S+)", sources):
            net = norm(net)
            driver = drivers.get(net, (None, None))[0]
            if driver is None:
                origins["net gone"] += 1
            elif driver == "port":
                origins["port"] += 1
            elif driver.startswith("clk"):
                origins["clock tree"] += 1
            else:
                kind = kind_of(driver)
                origins[kind.split(":")[0] + " repair" if kind and kind != "clock tree" else unit_of(driver)] += 1
        rows.append([f"({x:.1f}, {y:.1f})", direction.lower(), f"{usage}/{capacity}",
                     f"{100 * density:.0f} %", f"{100 * density_around:.0f} %", f"{100 * repair:.0f} %",
                     ", ".join(f"{k} {v}" for k, v in origins.most_common())])
    print(table(["edge at um", "direction", "use/capacity", "bin", "3 x 3 bins", "repair cells", "nets by driver"], rows))
    print()


if __name__ == "__main__":
    main()
