#!/usr/bin/env python3
"""The models comparison on copies of one views folder, each with one change or fault."""

import argparse
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
from compare_views import CORNERS
from test_check_views import group_end

HERE = os.path.dirname(os.path.abspath(__file__))

# Case, corner edited, pin, timing type, edit, expected exit, and the lines that must appear in its output
CASE_TABLE = [
    ("unchanged", None, None, None, None, 0,
     [r"^compare_views pass: "] + [rf"^{corner} +insertion max +\d+ +\+0\.00 " for corner in CORNERS]),
    ("insertion_shifted", "typical", "clk", "max_clock_tree_path", "shift", 0,
     [r"^compare_views pass: ", r"^typical +insertion max +\d+ +\+12\.00 +clk (rise|fall) ",
      r"^slow +insertion max +\d+ +\+0\.00 "]),
    ("insertion_removed", "slow", "clk", "max_clock_tree_path", "remove", 1,
     [r"^compare_views FAIL: slow: clk insertion max fall only in the old models; "
      r"slow: clk insertion max rise only in the old models$"]),
    ("port_renamed", "typical", "disp_ready", None, "rename", 1,
     [r"^compare_views FAIL: typical: disp_ready is not a pin of the new models$"]),
    ("model_truncated", "fast", None, None, "truncate", 1,
     [r"^compare_views FAIL: fast: \S+/limmat_rop_fast\.lib: the file ends inside a group"]),
    ("corner_missing", "fast", None, None, "delete", 1,
     [r"^compare_views FAIL: fast: no model \S+/limmat_rop_fast\.lib$"]),
]
SHIFT_PS = 12.0


def edit_arcs(model, pin, timing_type, edit):
    start = re.search(rf'pin\("{re.escape(pin)}"\)\s*{{', model)
    if not start:
        sys.exit(f"test_compare_views: the model has no pin {pin}")
    end = group_end(model, start.start())
    edited = 0
    at = start.end()
    while True:
        timing = model.find("timing()", at, end)
        if timing < 0:
            break
        close = group_end(model, timing)
        group = model[timing:close]
        if re.search(rf"timing_type : {timing_type};", group):
            if edit == "remove":
                group = ""
            else:
                group = re.sub(r"values\(([^)]*)\)", lambda values: "values(" + re.sub(
                    r"-?\d+(\.\d+)?", lambda number: f"{float(number.group()) + SHIFT_PS:g}",
                    values.group(1)) + ")", group)
            model = model[:timing] + group + model[close:]
            end += len(group) - (close - timing)
            close = timing + len(group)
            edited += 1
        at = close
    if not edited:
        sys.exit(f"test_compare_views: no {timing_type} arc on {pin}")
    return model


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="views folder that the cases are copied from")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    failures = 0
    for case, corner, pin, timing_type, edit, status, patterns in CASE_TABLE:
        folder = os.path.join(args.work, case)
        os.makedirs(folder, exist_ok=True)
        for name in CORNERS:
            model = os.path.join(folder, f"{args.top}_{name}.lib")
            if os.path.lexists(model):
                os.remove(model)
            source = os.path.abspath(os.path.join(args.source, f"{args.top}_{name}.lib"))
            if name != corner:
                os.symlink(source, model)
            elif edit != "delete":
                text = open(source).read()
                if edit == "rename":
                    text = text.replace(f'pin("{pin}")', f'pin("{pin}_renamed")')
                elif edit == "truncate":
                    text = text[:len(text) // 2]
                else:
                    text = edit_arcs(text, pin, timing_type, edit)
                with open(model, "w") as output:
                    output.write(text)

        command = [sys.executable, os.path.join(HERE, "compare_views.py"), "--new", folder, "--old", args.source,
                   "--top", args.top, "--report", os.path.join(folder, "compare_views.txt")]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = result.stdout.split("\n")
        faults = [f"exit {result.returncode}, not {status}"] if result.returncode != status else []
        faults += [f"no line like '{pattern}'" for pattern in patterns
                   if not any(re.search(pattern, line) for line in lines)]
        verdict = next((line for line in lines if line.startswith("compare_views ")), "no verdict")
        if faults:
            failures += 1
            print(f"compare_views on {case}: {', '.join(faults)}")
            print(result.stdout.rstrip())
        else:
            print(f"compare_views on {case}: exit {status} as it should, {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
