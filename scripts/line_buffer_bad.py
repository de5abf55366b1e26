#!/usr/bin/env python3
"""Bad copies of the line buffer RTL and the verdict on its testbench's runs on them."""

import argparse
import pathlib
import re
import sys

LINE_BUFFER = "rtl/dsr_line_buffer.sv"
SRAM = "rtl/dsr_sram.sv"

# name, file, RTL text, text of the bad copy, checks that must fail
COPIES = [
    ("pointer_late", LINE_BUFFER,
     "      read_west <= step_back(read_west);\n"
     "      read_east <= step_back(read_east);\n",
     "      read_west <= (read_y == 17'd0) ? read_west : step_back(read_west);\n"
     "      read_east <= (read_y == 17'd0) ? read_east : step_back(read_east);\n",
     ["write_macro", "column_words"]),
    ("third_macro", LINE_BUFFER,
     "assign selected = (held_east == 3'(k - RING));",
     "assign selected = (held_east == 3'(k - RING)) || (k == BUFFERS - 1);",
     ["write_pair"]),
    ("idle_enable", SRAM,
     "assign enable = (read || write) && !(test_mode && scan_en);",
     "assign enable = !(test_mode && scan_en);",
     ["idle_enable"]),
    ("write_disabled", SRAM,
     "assign enable = (read || write) && !(test_mode && scan_en);",
     "assign enable = read && !(test_mode && scan_en);",
     ["write_enable"]),
    ("read_nine", LINE_BUFFER,
     "      .read       (read_go),",
     "      .read       (read_go && k != 3),",
     ["read_slot"]),
    ("ring_data_split", LINE_BUFFER,
     "      assign write_data = live_word;",
     "      assign write_data = (k == 2) ? live_data : live_word;",
     ["ring_data"]),
    ("live_data_direct", LINE_BUFFER,
     "      assign write_data = live_word;",
     "      assign write_data = live_data;",
     ["ring_data_change", "write_column"]),
    ("flush_short", LINE_BUFFER,
     "{1'b0, height} + FLUSH_ROWS - 17'd1);",
     "{1'b0, height} + FLUSH_ROWS - 17'd2);",
     ["column_flags", "stripe_count"]),
    ("pad_row_one", LINE_BUFFER,
     "read_pad <= 11'b111_1111_1110;",
     "read_pad <= 11'b111_1111_1100;",
     ["column_pad"]),
    ("flush_take", LINE_BUFFER,
     "assign live_take = capture && output_live;",
     "assign live_take = capture;",
     ["handshake"]),
    ("write_first", LINE_BUFFER,
     "assign conflict = write_pending && (write_x == read_x);",
     "assign conflict = write_pending;",
     ["row_time"]),
    ("write_early", LINE_BUFFER,
     "assign write_alone = write_pending && !output_full && !held_full && (conflict || !reading);",
     "assign write_alone = write_pending && !output_full && (conflict || !reading);",
     ["write_column"]),
    ("column_late", LINE_BUFFER,
     "  assign move = held_full && !column_valid;\n",
     "  logic held_before;\n"
     "  always_ff @(posedge clk or negedge rst_n) begin\n"
     "    if (!rst_n) held_before <= 1'b0;\n"
     "    else held_before <= held_full;\n"
     "  end\n"
     "  assign move = held_full && held_before && !column_valid;\n",
     ["column_latency"]),
]

SUMMARY = re.compile(r"^line buffer check: ([a-z_]+) (\d+) failures$")


def write(out, root):
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    for name, path, old, new, checks in COPIES:
        text = (root / path).read_text()
        count = text.count(old)
        if count != 1:
            sys.exit(f"bad copy {name}: its text occurs {count} times in {path}, not once")
        copy = out / name / pathlib.Path(path).name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text.replace(old, new))
        lines.append(f"{name} {path} {' '.join(checks)}\n")
    (out / "copies.txt").write_text("".join(lines))
    print(f"line buffer bad copies: {len(COPIES)} in {out}")


def judge(out):
    every_check = set()
    failed_somewhere = set()
    good = True
    for row in (out / "copies.txt").read_text().splitlines():
        name, path, *checks = row.split()
        log = out / f"{name}.log"
        status_file = out / f"{name}.status"
        if not log.exists() or not status_file.exists():
            print(f"bad copy {name}: no run")
            good = False
            continue
        status = int(status_file.read_text().strip() or "0")
        lines = log.read_text(errors="replace").splitlines()
        verdicts = [line for line in lines if line.startswith("line buffer check: ")]
        counts = {}
        for line in verdicts:
            match = SUMMARY.match(line)
            if match:
                counts[match.group(1)] = int(match.group(2))
        every_check.update(counts)
        failing = sorted(check for check, count in counts.items() if count)
        failed_somewhere.update(failing)
        missing = [check for check in checks if counts.get(check, 0) == 0]
        first = next((line for line in lines if line.startswith("ERROR line buffer")), "no ERROR line")
        if status == 0 or not verdicts or verdicts[-1] != "line buffer check: FAIL" or missing or not counts:
            good = False
            print(f"bad copy {name} ({path}): NOT SEEN FAILING as expected, exit {status}, "
                  f"failed {', '.join(failing) or 'nothing'}, expected {', '.join(checks)}")
        else:
            print(f"bad copy {name} ({path}): failed, exit {status}, checks failed: "
                  + ", ".join(f"{check} {counts[check]}" for check in failing))
        print(f"  {first}")
    never = sorted(every_check - failed_somewhere)
    if not every_check:
        print("line buffer seen failing: no summary in any log")
        good = False
    elif never:
        print(f"line buffer seen failing: never seen failing: {', '.join(never)}")
        good = False
    print(f"line buffer seen failing: {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["write", "judge"])
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--root", default=".", type=pathlib.Path)
    args = parser.parse_args()
    if args.action == "write":
        write(args.out, args.root)
        return 0
    return judge(args.out)


if __name__ == "__main__":
    sys.exit(main())
