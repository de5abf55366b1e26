#!/usr/bin/env python3
"""Power of a sign-off power run by group, by unit and at the SRAM pins.

usage: power_breakdown.py OUT_DIR [LABEL]
       power_breakdown.py --compare BEFORE_DIR AFTER_DIR BEFORE_LABEL AFTER_LABEL

OUT_DIR is the --out folder of `signoff run ... --only power` (or of a
whole run). The tables are printed as reStructuredText.
"""

import csv
import json
import re
import sys
from collections import Counter
from pathlib import Path

GROUPS = ["internal", "switching", "leakage", "clock", "sequential",
          "combinational", "macro"]

# cells that the flow adds, by the prefix of their names
FLOW_CELLS = [
    (r"clkbuf|clkload|sram[0-9]*_clock", "clock tree buffers"),
    (r"rebuffer|fanout|load_slew|max_|macro_slew", "timing and slew repair buffers"),
    (r"remap", "logic rebuilt by timing repair"),
    (r"hold", "hold buffers"),
    (r"input|output|\w+_port[0-9]+$", "port buffers"),
    (r"ANTENNA|FILLER", "antenna and filler cells"),
    (r"_[0-9]+_", "top-level glue logic"),
]

MACRO_PINS = ["A_MEN", "A_WEN", "A_REN", "A_CLK"]


def fail(message):
    print(f"power breakdown: FAIL: {message}")
    sys.exit(1)


def read_figures(out_dir):
    path = out_dir / "report.json"
    if not path.is_file():
        fail(f"no {path}")
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    missing = [g for g in ["power"] + GROUPS if f"{g}_power_mw" not in figures and g != "power"]
    if "power_mw" not in figures or missing:
        fail(f"report.json lacks power figures {missing or ['power_mw']}")
    return figures


def unit_of(instance, cell):
    top = re.split(r"[./]", instance)[0]
    if top.startswith("u_"):
        if cell.startswith("RM_IHPSG13"):
            return f"{top} (SRAM macros)"
        return top
    for pattern, name in FLOW_CELLS:
        if re.match(pattern, top):
            return name
    fail(f"instance {instance} ({cell}) belongs to no unit or flow group")


def read_units(out_dir):
    path = out_dir / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"no {path}")
    power = Counter()
    count = Counter()
    with path.open() as table:
        rows = csv.DictReader(table, delimiter="\t")
        if rows.fieldnames is None or "total_w" not in rows.fieldnames:
            fail(f"{path} has no total_w column")
        for row in rows:
            try:
                watts = float(row["total_w"])
            except ValueError:
                fail(f"unreadable power {row['total_w']!r} of {row['instance']}")
            unit = unit_of(row["instance"], row["cell"])
            power[unit] += watts * 1e3
            count[unit] += 1
    if not count:
        fail(f"{path} lists no instance")
    return power, count


def read_macro_pins(out_dir):
    path = out_dir / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"no {path}")
    pattern = re.compile(
        r'set "::so::activity\(u_line_buffer\.g_buffer\\\[(\d+)\\\]\.u_sram\.u_macro\.(\w+)\)" '
        r'\{(\S+) (\S+)\}')
    pins = {}
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(2) in MACRO_PINS:
            index, pin, rate, duty = match.groups()
            pins[(int(index), pin)] = (float(rate), float(duty))
    for index in range(10):
        for pin in MACRO_PINS:
            if (index, pin) not in pins and pin != "A_CLK":
                fail(f"no activity for macro {index} pin {pin}")
    return pins


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def compare(before_dir, after_dir, before_label, after_label):
    runs = []
    for out_dir in (before_dir, after_dir):
        figures = read_figures(out_dir)
        power, count = read_units(out_dir)
        runs.append((figures, power, count))
    header = ["", f"{before_label} (mW)", f"{after_label} (mW)", "change (mW)"]
    rows = []
    for group in GROUPS + ["total"]:
        key = "power_mw" if group == "total" else f"{group}_power_mw"
        before, after = runs[0][0][key], runs[1][0][key]
        rows.append([group, f"{before:.2f}", f"{after:.2f}", f"{after - before:+.2f}"])
    print(table(["group"] + header[1:], rows))
    print()
    units = sorted(set(runs[0][1]) | set(runs[1][1]), key=lambda unit: -runs[0][1].get(unit, 0.0))
    rows = []
    for unit in units:
        before, after = runs[0][1].get(unit, 0.0), runs[1][1].get(unit, 0.0)
        rows.append([unit, f"{before:.2f}", f"{after:.2f}", f"{after - before:+.2f}"])
    print(table(["unit"] + header[1:], rows))
    print()
    print("power breakdown: done")


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "--compare":
        compare(Path(sys.argv[2]), Path(sys.argv[3]), sys.argv[4], sys.argv[5])
        return
    if len(sys.argv) not in (2, 3):
        fail("usage: power_breakdown.py OUT_DIR [LABEL]")
    out_dir = Path(sys.argv[1])
    label = sys.argv[2] if len(sys.argv) == 3 else out_dir.name
    figures = read_figures(out_dir)
    power, count = read_units(out_dir)
    pins = read_macro_pins(out_dir)

    total = figures["power_mw"]
    summed = sum(power.values())
    if abs(summed - total) > 0.01 * total:
        fail(f"instances sum to {summed:.2f} mW against power_mw {total:.2f} mW")

    print(f"Power of {label}: {total:.2f} mW over {figures.get('workload_ns', 0) / 1e3:.1f} us")
    print()
    rows = [[group, f"{figures[f'{group}_power_mw']:.2f}"] for group in GROUPS]
    rows.append(["total", f"{total:.2f}"])
    print(table(["group", "mW"], rows))
    print()
    rows = [[unit, f"{count[unit]:,}", f"{watts:.2f}", f"{100 * watts / summed:.1f}"]
            for unit, watts in sorted(power.items(), key=lambda item: -item[1])]
    rows.append(["sum of instances", f"{sum(count.values()):,}", f"{summed:.2f}", "100.0"])
    print(table(["unit", "instances", "mW", "%"], rows))
    print()
    rows = []
    for index in range(10):
        row = [str(index)]
        for pin in ["A_MEN", "A_WEN", "A_REN"]:
            rate, duty = pins[(index, pin)]
            row.append(f"{duty:.3f}")
        rows.append(row)
    print(table(["macro", "A_MEN high", "A_WEN high", "A_REN high"], rows))
    print()
    print("power breakdown: done")


if __name__ == "__main__":
    main()
