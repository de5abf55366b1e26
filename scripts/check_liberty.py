#!/usr/bin/env python3
import argparse
import math
import bisect
import os
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!*/]+|[(){}:;,]')

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"ERROR: {message}")
    return condition


def stop(message):
    print(f"ERROR: {message}")
    print("liberty check: FAIL")
    sys.exit(1)


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def parse_group(kind, args):
        nonlocal position
        group = Group(kind, args)
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if tokens[position] == ";":
                    position += 1
                group.attributes[name] = value.strip('"')
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                values = [value.strip('"') for value in tokens[position + 1:end] if value != ","]
                position = end + 1
                if tokens[position] == "{":
                    position += 1
                    group.groups.append(parse_group(name, values))
                else:
                    if tokens[position] == ";":
                        position += 1
                    group.attributes[name] = values
            else:
                stop(f"{path}: cannot read near '{' '.join(tokens[position - 1:position + 5])}'")
        return group

    while position < len(tokens) and tokens[position] != "library":
        position += 1
    if position + 1 >= len(tokens):
        stop(f"{path}: no library group")
    end = tokens.index(")", position)
    position = end + 2
    return parse_group("library", [])


def table(group, templates):
    """Index lists and values of a lookup table."""
    template = templates.get(group.args[0]) if group.args else None
    values = [[float(value) for value in row.split(",")] for row in group.attributes.get("values", [])]
    indices = []
    for name in ("index_1", "index_2"):
        source = group.attributes.get(name) or (template.attributes.get(name) if template else None)
        if source:
            indices.append([float(value) for value in source[0].split(",")])
    variables = [template.attributes.get(f"variable_{number}") for number in (1, 2)] if template else []
    return indices, values, variables


def interpolate(axis, values, at):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, at) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (at - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def lookup(group, templates, point):
    """Value of a table at point, a dict of its variables."""
    indices, values, variables = table(group, templates)
    if len(indices) == 1:
        return interpolate(indices[0], values[0], point[variables[0]])
    row = [interpolate(indices[1], line, point[variables[1]]) for line in values]
    return interpolate(indices[0], row, point[variables[0]])


def liberty_pins(cell):
    pins = {}
    for group in cell.find("pin"):
        pins[group.args[0]] = group
    for bus in cell.find("bus"):
        for group in bus.find("pin"):
            pins[group.args[0]] = group
    return pins


# netlist and constraints

def netlist_ports(path, module):
    text = open(path).read()
    match = re.search(rf"\bmodule\s+{re.escape(module)}\b(.*?);(.*?)\bendmodule", text, re.S)
    if not match:
        stop(f"no module {module} in {path}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", re.M)
    for direction, width, names in declaration.findall(match.group(2)):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def sdc_clock_ports(paths):
    ports = set()
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*create_clock\b.*\[get_ports \{?([^}\]]+)\}?\]", line)
            if match:
                ports.update(match.group(1).split())
    return ports


def read_port_timing(path):
    """Figures of port_timing.tcl by derate setting, and by port and clock."""
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) < 4:
            continue
        derate, direction, port, clock = words[:4]
        values = dict(zip(words[4::2], words[5::2])) if direction == "input" else None
        if direction == "input":
            entry = {"clock": clock, "period": float(values["period"]),
                     "setup_slack": float(values["setup_slack"]), "hold_slack": float(values["hold_slack"])}
        elif direction == "output" and len(words) == 12:
            entry = {"clock": clock, "period": float(words[5]), "late": (float(words[7]), float(words[8])),
                     "early": (float(words[10]), float(words[11]))}
        else:
            stop(f"{path}: unread line: {line.strip()}")
        figures.setdefault(derate, {})[(port, clock)] = entry
    if set(figures) != {"constraints", "none"}:
        stop(f"{path}: expected figures with and without derates, found {sorted(figures)}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", action="append", default=[], required=True, help="constraints that create the clocks")
    parser.add_argument("--cell", default="dsr")
    parser.add_argument("--port-timing", help="the timer's figures of the same corner, from port_timing.tcl")
    parser.add_argument("--load-pf", type=float, default=0.010, help="output load of the constraints")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    args = parser.parse_args()

    for path in [args.liberty, args.netlist] + args.sdc + ([args.port_timing] if args.port_timing else []):
        if not os.path.isfile(path):
            stop(f"no file {path}")
    library = parse_liberty(args.liberty)
    cells = [cell for cell in library.find("cell") if cell.args == [args.cell]]
    if len(cells) != 1:
        stop(f"{args.liberty} has no single cell {args.cell}")
    cell = cells[0]
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    pins = liberty_pins(cell)
    print(f"liberty check: {args.liberty} ({library.attributes.get('nom_voltage')} V, "
          f"{library.attributes.get('nom_temperature')} C) against {args.netlist}")

    # ports
    ports = netlist_ports(args.netlist, args.cell)
    for name in sorted(set(ports) - set(pins)):
        check(False, f"port {name} of the netlist is missing from the Liberty")
    for name in sorted(set(pins) - set(ports)):
        check(False, f"pin {name} of the Liberty is not a port of the netlist")
    for name in sorted(set(pins) & set(ports)):
        check(pins[name].attributes.get("direction") == ports[name],
              f"pin {name}: {pins[name].attributes.get('direction')} in the Liberty, {ports[name]} in the netlist")
    print(f"  ports: {len(pins)} in the Liberty, {len(ports)} in the netlist")

    # clocks
    clocks = {name for name, pin in pins.items() if pin.attributes.get("clock") == "true"}
    created = sdc_clock_ports(args.sdc)
    check(bool(created), "the constraints create no clock")
    check(clocks == created, f"clock pins {sorted(clocks)} in the Liberty, clock ports {sorted(created)} in the constraints")
    related = set()
    for pin in pins.values():
        for timing in pin.find("timing"):
            if "related_pin" in timing.attributes:
                related.add(timing.attributes["related_pin"])
    check(related <= clocks, f"arcs relate to {sorted(related - clocks)}, which are no clock pins")
    for name in sorted(clocks):
        kinds = {timing.attributes.get("timing_type") for timing in pins[name].find("timing")}
        check({"min_clock_tree_path", "max_clock_tree_path"} <= kinds, f"clock pin {name} has no clock tree delay")
        check(ports.get(name) == "input", f"clock pin {name} is no input of the netlist")
    print(f"  clocks: {', '.join(sorted(clocks))}")

    if not args.port_timing:
        finish()
    figures = read_port_timing(args.port_timing)
    tolerance = args.tolerance_ps / 1000
    compared = 0
    worst = {}
    pathless = []
    for (port, clock), entry in sorted(figures["constraints"].items()):
        pin = pins.get(port)
        if not check(pin is not None, f"the timer times port {port}, which the Liberty lacks"):
            continue
        arcs = {}
        for timing in pin.find("timing"):
            if timing.attributes.get("related_pin") != entry["clock"]:
                continue
            kind = timing.attributes.get("timing_type")
            if "sdf_cond" in timing.attributes:
                kind = f"{kind} early"
            arcs[kind] = timing
        # An input whose paths all end at a cell held by case analysis has
        # a port delay but no timed path, and must have no check arc.
        if "setup_slack" in entry and math.isinf(entry["setup_slack"]) and math.isinf(entry["hold_slack"]):
            if check(not {"setup_rising", "hold_rising"} & set(arcs),
                     f"port {port}: the timer has no path from it, but the Liberty has a check arc to {entry['clock']}"):
                pathless.append(port)
            continue
        if "setup_slack" in entry:
            # checks carry the constraints' derates, like the model
            rows = [("setup_rising", entry["period"] - entry["setup_slack"], max),
                    ("hold_rising", -entry["hold_slack"], max)]
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
            groups = ("rise_constraint", "fall_constraint")
        else:
            # delays are underated in the model, for the chip to derate
            late = figures["none"][(port, clock)]["late"]
            early = figures["none"][(port, clock)]["early"]
            rows = [("rising_edge", max(late), max), ("rising_edge early", min(early), min)]
            # the model's load axis counts the port's own capacitance
            own = float(pin.attributes.get("rise_capacitance", pin.attributes.get("capacitance", 0)))
            point = {"input_net_transition": 0.0, "related_pin_transition": 0.0,
                     "total_output_net_capacitance": args.load_pf + own}
            groups = ("cell_rise", "cell_fall")
        for kind, timer, pick in rows:
            arc = arcs.get(kind)
            if not check(arc is not None, f"port {port}: no {kind} arc to {entry['clock']} in the Liberty"):
                continue
            values = [lookup(group, templates, point) for name in groups for group in arc.find(name)]
            if not check(values, f"port {port}: the {kind} arc has no table"):
                continue
            model = pick(values)
            difference = model - timer
            check(abs(difference) <= tolerance, f"port {port} {kind}: {model:.4f} ns in the Liberty, "
                  f"{timer:.4f} ns in the timer ({difference * 1000:+.1f} ps)")
            if kind not in worst or abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, port, model, timer)
            compared += 1
    for kind, (difference, port, model, timer) in sorted(worst.items()):
        print(f"  {kind:18s} largest difference {difference * 1000:+7.2f} ps at {port} "
              f"({model:.4f} ns in the Liberty, {timer:.4f} ns in the timer)")
    derated = [max(figures["constraints"][key]["late"]) - max(figures["none"][key]["late"])
               for key in figures["constraints"] if "late" in figures["constraints"][key]]
    if derated:
        print(f"  clock to output: the constraints' derates add {min(derated) * 1000:.1f} to "
              f"{max(derated) * 1000:.1f} ps in the timer, which the Liberty leaves to the chip")
    if pathless:
        print(f"  ports with a port delay but no timed path, and no check arc: {', '.join(pathless)}")
    timed = {port for port, clock in figures["constraints"]}
    untimed = sorted(set(pins) - timed)
    print(f"  arcs compared: {compared}, on {len(timed)} ports and {len(figures['constraints'])} port clocks; "
          f"ports without a port delay, not compared: {', '.join(untimed)}")
    finish()


def finish():
    if failures:
        print(f"liberty check: FAIL ({len(failures)} errors)")
        sys.exit(1)
    print("liberty check: PASS")
    sys.exit(0)


if __name__ == "__main__":
    main()
