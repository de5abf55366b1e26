"""Fit wire capacitance per micron and layer to an extracted layout.

Each net's extracted capacitance is taken as the sum over the routing
layers of its routed length times that layer's capacitance per micron,
and the layer figures are found by least squares over the nets.
"""

import argparse
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
SEGMENT = re.compile(r"^(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)")


def routed_lengths(def_path):
    lengths = {}
    units = None
    net = None
    in_nets = False
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                net = lengths.setdefault(stripped.split()[1].replace("\\", ""), numpy.zeros(len(LAYERS)))
                continue
            match = SEGMENT.match(stripped)
            if net is None or not match or match.group(1) not in LAYERS:
                continue
            layer = LAYERS.index(match.group(1))
            previous = None
            for x, y in POINT.findall(match.group(2)):
                if previous is None:
                    previous = (float(x), float(y))
                    continue
                point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                net[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
    if units is None or not in_nets:
        sys.exit(f"{def_path}: no units or no NETS section")
    return {name: length / units for name, length in lengths.items()}


def extracted_capacitance(spef_path):
    names = {}
    capacitance = {}
    scale = None
    with open(spef_path) as text:
        in_map = False
        for line in text:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                if unit != "PF":
                    sys.exit(f"{spef_path}: capacitance unit {unit}, not PF")
                scale = float(value)
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and not line.startswith(("*D_NET", "*PORTS")):
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                capacitance[names.get(key, key).replace("\\", "")] = float(total)
    if scale is None or not capacitance:
        sys.exit(f"{spef_path}: no capacitance unit or no nets")
    return {name: value * scale for name, value in capacitance.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True, help="nominal extraction, capacitance in pF")
    parser.add_argument("--min-length", type=float, default=20.0, help="shortest net fitted, in um")
    arguments = parser.parse_args()

    lengths = routed_lengths(arguments.def_path)
    capacitance = extracted_capacitance(arguments.spef)
    rows = []
    totals = []
    for name, value in capacitance.items():
        length = lengths.get(name)
        if length is not None and length.sum() >= arguments.min_length:
            rows.append(length)
            totals.append(value)
    if len(rows) < 1000:
        sys.exit(f"only {len(rows)} nets of the extraction are routed in the DEF")
    rows = numpy.array(rows)
    totals = numpy.array(totals)
    fitted = [index for index in range(len(LAYERS)) if rows[:, index].sum() > 1000.0]
    figures, *_ = numpy.linalg.lstsq(rows[:, fitted], totals, rcond=None)
    error = numpy.abs(rows[:, fitted] @ figures - totals) / totals

    print(f"nets fitted: {len(totals)} of {len(capacitance)}")
    print(f"net capacitance error: median {numpy.median(error):.3f}, 90th percentile {numpy.percentile(error, 90):.3f}")
    print("layer       pF/um       routed um")
    for index, figure in zip(fitted, figures):
        print(f"{LAYERS[index]:<10}  {figure:.4e}  {rows[:, index].sum():.0f}")


if __name__ == "__main__":
    main()
