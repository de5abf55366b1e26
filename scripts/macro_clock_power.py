#!/usr/bin/env python3
"""Share of the SRAMs' power that their A_CLK pins draw, on a power run.

usage: macro_clock_power.py OUT_DIR WORK_DIR

Writes a copy of the macro Liberty that the power run read, keeping only
the internal power of A_CLK, and times the same netlist, parasitics and
activity with it (scripts/macro_clock_power.tcl) in WORK_DIR.
"""

import re
import subprocess
import sys
from pathlib import Path

GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\{|\}")


def fail(message):
    print(f"macro clock power: FAIL: {message}")
    sys.exit(1)


def clock_only(text):
    kept = []
    stack = []
    skip = None
    position = 0
    for match in GROUP.finditer(text):
        if skip is None:
            kept.append(text[position:match.start()])
        token = match.group(0)
        if token.endswith("{"):
            stack.append((match.group(1) or "", (match.group(2) or "").strip()))
            if skip is None and stack[-1][0] == "internal_power":
                pins = [name for group, name in stack[:-1] if group in ("pin", "bus")]
                if not pins or pins[-1] != "A_CLK":
                    skip = len(stack)
            if skip is None:
                kept.append(token)
        else:
            if not stack:
                fail("unbalanced braces in the macro Liberty")
            if skip is None:
                kept.append(token)
            if skip == len(stack):
                skip = None
            stack.pop()
        position = match.end()
    kept.append(text[position:])
    if stack:
        fail("unbalanced braces in the macro Liberty")
    return "".join(kept)


def main():
    if len(sys.argv) != 3:
        fail("usage: macro_clock_power.py OUT_DIR WORK_DIR")
    out_dir = Path(sys.argv[1]).resolve()
    work = Path(sys.argv[2]).resolve()
    inputs = {
        "macro": out_dir / "power" / "macro0.lib",
        "odb": out_dir / "layout" / "final.odb",
        "spef": out_dir / "parasitics" / "typ_1p20V_25C.spef",
        "activity": out_dir / "activity" / "activity.tcl",
        "ports": out_dir / "power" / "ports.sdc",
    }
    for name, path in inputs.items():
        if not path.is_file():
            fail(f"no {name} file {path}")
    work.mkdir(parents=True, exist_ok=True)
    text = inputs["macro"].read_text()
    clock = clock_only(text)
    if clock.count("internal_power") == 0 or clock.count("internal_power") == text.count("internal_power"):
        fail("the macro Liberty has no internal power to split")
    (work / "macro_clock.lib").write_text(clock)

    script = Path(__file__).with_suffix(".tcl").resolve()
    results = {}
    for label, macro in (("all pins", inputs["macro"]), ("A_CLK only", work / "macro_clock.lib")):
        environment = {
            "MACRO_LIB": str(macro), "ODB": str(inputs["odb"]), "SPEF": str(inputs["spef"]),
            "ACTIVITY": str(inputs["activity"]), "PORTS": str(inputs["ports"]),
        }
        run = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                             capture_output=True, text=True, cwd=work,
                             env={**__import__("os").environ, **environment})
        (work / f"{label.split()[0].lower()}.log").write_text(run.stdout + run.stderr)
        found = re.findall(r"^macro power (\S+) mW over (\d+) macros$", run.stdout, re.M)
        if run.returncode != 0 or len(found) != 1 or found[0][1] != "10":
            fail(f"timing with {label} gave no macro power (exit {run.returncode})")
        results[label] = float(found[0][0])

    share = results["A_CLK only"]
    total = results["all pins"]
    print(f"macro power, all pins    {total:8.2f} mW")
    print(f"macro power, A_CLK only  {share:8.2f} mW  ({100 * share / total:.1f} %)")


if __name__ == "__main__":
    main()
