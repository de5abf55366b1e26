#!/usr/bin/env python3
import argparse
import os
import re
import sys

# rows of the rule report and of the TopMetal2 check, by the start of their names
RULE_ROWS = {
    "trunk-below": "trunk wire below",
    "trunk-above": "trunk wire above",
    "unrouted": "unrouted trunk nets",
    "padding": "padding violations",
    "reserved": "shapes on reserved tracks",
    "unreadable": "unreadable inputs",
}
TM2_ROWS = {
    "tm2-space": "TM2.bR violations",
    "tm2-shapes": "TopMetal2 shapes",
    "tm2-texts": "TopMetal2 texts",
}
RULE_ROW = re.compile(r"^  (\S.*?)\s+(-?[0-9.]+)\s+(pass|FAIL)$")
TM2_ROW = re.compile(r"^  (\S.*?)\s+(-?[0-9.]+)$")
TOLERANCE = 0.011

problems = []


def problem(message):
    problems.append(message)
    print(f"ERROR: {message}")


def read_report(directory, name, kind):
    path = os.path.join(directory, f"{name}.{kind}.txt")
    status_path = os.path.join(directory, f"{name}.{kind}.status")
    if not os.path.isfile(path) or not os.path.isfile(status_path):
        problem(f"no report {path} or no exit status {status_path}")
        return None
    with open(status_path) as text:
        status = text.read().strip()
    rows = {}
    verdict = None
    table = RULE_ROWS if kind == "rule" else TM2_ROWS
    pattern = RULE_ROW if kind == "rule" else TM2_ROW
    final = re.compile(r"^(rule report|tm2 check): (PASS|FAIL)$")
    with open(path) as text:
        for line in text:
            line = line.rstrip("\n")
            match = final.match(line)
            if match:
                verdict = match.group(2)
                continue
            match = pattern.match(line)
            if not match:
                continue
            for key, start in table.items():
                if match.group(1).startswith(start):
                    result = match.group(3) if kind == "rule" else None
                    rows[key] = (match.group(1), float(match.group(2)), result)
    missing = [key for key in table if key not in rows]
    if missing or verdict is None or not status.isdigit():
        problem(f"{path}: rows {missing}, verdict {verdict}, exit status '{status}' cannot be judged")
        return None
    if (status == "0") != (verdict == "PASS"):
        problem(f"{path}: exit status {status} with verdict {verdict}")
        return None
    return {"rows": rows, "verdict": verdict}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--open", nargs="*", default=[], choices=sorted(set(RULE_ROWS) - {"unreadable"}),
                        help="rule report rows that stand open, so the unchanged layout may fail them")
    args = parser.parse_args()

    manifest = os.path.join(args.directory, "defects.txt")
    if not os.path.isfile(manifest):
        problem(f"no list of bad copies {manifest}")
        print("seen failing: FAIL")
        sys.exit(1)
    with open(manifest) as text:
        defects = [line.rstrip("\n").split("\t") for line in text if line.strip()]

    unchanged = {"rule": read_report(args.directory, "unchanged", "rule"),
                 "tm2": read_report(args.directory, "unchanged", "tm2")}
    table = []

    # unchanged layout
    if unchanged["rule"]:
        for key, (row, figure, result) in unchanged["rule"]["rows"].items():
            if result == "pass":
                verdict = "pass"
            elif key in args.open:
                verdict = "fails, open"
            else:
                verdict = "FAILS"
                problem(f"the unchanged layout fails '{row}'")
            table.append(("unchanged", row, f"{figure:g}", "", verdict))
    if unchanged["tm2"]:
        row, figure, _ = unchanged["tm2"]["rows"]["tm2-space"]
        verdict = "pass" if unchanged["tm2"]["verdict"] == "PASS" else "FAILS"
        if verdict != "pass":
            problem("the unchanged layout fails the TopMetal2 check")
        table.append(("unchanged", row, f"{figure:g}", "", verdict))

    # bad copies
    for copy, key, expected, description in defects:
        name, suffix = os.path.splitext(copy)
        kind = "rule" if suffix == ".def" else "tm2"
        report = read_report(args.directory, name, kind)
        if report is None or unchanged[kind] is None:
            table.append((copy, key, "", "", "NOT JUDGED"))
            continue
        row, figure, result = report["rows"][key]
        base = unchanged[kind]["rows"][key][1]
        rise = figure - base
        seen = abs(rise - float(expected)) < TOLERANCE and report["verdict"] == "FAIL"
        if kind == "rule":
            seen = seen and result == "FAIL"
        others = [other for other, values in report["rows"].items()
                  if other != key and abs(values[1] - unchanged[kind]["rows"][other][1]) > TOLERANCE]
        if float(expected) == 0:
            verdict = "control" if seen else "CONTROL MOVED"
        else:
            verdict = "seen failing" if seen else "NOT SEEN"
        if not seen:
            problem(f"{copy}: '{row}' went from {base:g} to {figure:g} (expected a rise of {expected}),"
                    f" verdict {report['verdict']}")
        if others and kind == "rule":
            verdict = "MORE THAN ONE DEFECT"
            problem(f"{copy}: rows {others} differ from the unchanged layout as well")
        table.append((copy, row, f"{base:g}", f"{figure:g}", verdict))

    print(f"{'layout':<22} {'rule':<48} {'unchanged':>10} {'copy':>10}  verdict")
    for line in table:
        print(f"{line[0]:<22} {line[1]:<48} {line[2]:>10} {line[3]:>10}  {line[4]}")
    print("seen failing: FAIL" if problems else "seen failing: PASS")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
