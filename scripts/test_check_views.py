#!/usr/bin/env python3
"""The views check on copies of the views with one fault each, from tests/cases/views_*."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CASES = os.path.join(ROOT, "tests", "cases")

# Case file, how it is applied, the checks that run, the check that must fail, and the pattern that
# every one of its faults must match
CASE_TABLE = [
    ("views_notch_obstruction.lef", "obstructions", "lef", "lef_notch",
     r"^M3 obstruction \(200 100 210 101\) lies in the notch"),
    ("views_pin_wrong_layer.lef", "pin", "lef", "lef_pins", r"^hclk is on M5, not M4$"),
    ("views_pin_wrong_edge.lef", "pin", "lef", "lef_pins", r"^axi_bready is on the west edge, not the south edge$"),
    ("views_rect_footprint.lef", "footprint", "lef", "lef_footprint", r"^the footprint is not the L"),
    ("views_shifted_arc.txt", "arc", "models", "model_slow",
     r"^disp_ready setup (rise|fall) \((ideal|driven)\) differs by -(3[89]|4[01])\.\d\d ps"),
]


def case_text(name):
    return re.sub(r"^#[^\n]*\n", "", open(os.path.join(CASES, name)).read(), flags=re.M)


def obstruction_section(text, top):
    match = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*\n(?=\s*END " + re.escape(top) + r"\s*\n)", text, re.S | re.M)
    if not match:
        sys.exit(f"test_check_views: no obstruction section in the abstract of {top}")
    return match


def add_obstructions(lef, case, top):
    body = re.search(r"OBS\s*\n(.*?)^END\s*$", case, re.S | re.M).group(1)
    section = obstruction_section(lef, top)
    return lef[:section.end(1)] + body + lef[section.end(1):]


def replace_footprint(lef, case, top):
    body = re.search(r"OBS\s*\n(.*?)^END\s*$", case, re.S | re.M).group(1)
    section = obstruction_section(lef, top)
    layers = re.split(r"(?=^\s*LAYER )", section.group(1), flags=re.M)
    kept = [layer for layer in layers if not re.match(r"\s*LAYER OVERLAP ;", layer)]
    if len(kept) == len(layers):
        sys.exit("test_check_views: the abstract has no footprint to replace")
    return lef[:section.start(1)] + body + "".join(kept) + lef[section.end(1):]


def replace_pin(lef, case, top):
    name = re.search(r"^PIN (\S+)", case, re.M).group(1)
    pin = re.search(rf"^\s*PIN {re.escape(name)}\n.*?^\s*END {re.escape(name)}\n", lef, re.S | re.M)
    if not pin:
        sys.exit(f"test_check_views: the abstract has no pin {name}")
    return lef[:pin.start()] + case + lef[pin.end():]


def group_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("test_check_views: unbalanced braces in the model")


def shift_arc(model, spec):
    pin = re.search(rf'pin\("{re.escape(spec["pin"])}"\)\s*{{', model)
    if not pin:
        sys.exit(f"test_check_views: the model has no pin {spec['pin']}")
    end = group_end(model, pin.start())
    shifted = 0
    at = pin.end()
    while True:
        timing = model.find("timing()", at, end)
        if timing < 0:
            break
        close = group_end(model, timing)
        group = model[timing:close]
        if re.search(rf'related_pin : "{re.escape(spec["related_pin"])}"', group) and \
                re.search(rf"timing_type : {spec['timing_type']};", group):
            group = re.sub(r'values\(([^)]*)\)', lambda values: "values(" + re.sub(
                r"-?\d+(\.\d+)?", lambda number: f"{float(number.group()) + float(spec['shift_ps']):g}",
                values.group(1)) + ")", group)
            model = model[:timing] + group + model[close:]
            end += len(group) - (close - timing)
            shifted += 1
            close = timing + len(group)
        at = close
    if not shifted:
        sys.exit(f"test_check_views: no {spec['timing_type']} arc from {spec['pin']} to {spec['related_pin']}")
    return model


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- and the arguments of check_views.py")
    args = parser.parse_args()
    check = args.check[1:] if args.check[:1] == ["--"] else args.check

    options = []
    corners = []
    views = top = None
    index = 0
    while index < len(check):
        word = check[index]
        if word == "--corner":
            corners.append(check[index + 1:index + 3])
            index += 3
            continue
        if word == "--views":
            views = check[index + 1]
        elif word == "--top":
            top = check[index + 1]
            options += check[index:index + 2]
        else:
            options += check[index:index + 2]
        index += 2
    if not views or not top:
        sys.exit("test_check_views: the check's arguments lack --views or --top")

    failures = 0
    for case, action, group, expected, pattern in CASE_TABLE:
        name = case.split(".")[0]
        folder = os.path.join(args.work, name)
        os.makedirs(folder, exist_ok=True)
        for view in os.listdir(views):
            link = os.path.join(folder, view)
            if os.path.lexists(link):
                os.remove(link)
            os.symlink(os.path.abspath(os.path.join(views, view)), link)

        if action == "arc":
            spec = dict(line.split(None, 1) for line in case_text(case).strip().split("\n"))
            spec = {key: value.strip() for key, value in spec.items()}
            target = f"{top}_{spec['model']}.lib"
            edited = shift_arc(open(os.path.join(views, target)).read(), spec)
            chosen = [corner for corner in corners if corner[0] == spec["model"]]
        else:
            target = f"{top}.lef"
            edit = {"obstructions": add_obstructions, "footprint": replace_footprint, "pin": replace_pin}[action]
            edited = edit(open(os.path.join(views, target)).read(), case_text(case), top)
            chosen = corners[:1]
        os.remove(os.path.join(folder, target))
        with open(os.path.join(folder, target), "w") as output:
            output.write(edited)

        command = [sys.executable, os.path.join(HERE, "check_views.py"), "--views", folder, "--only", group,
                   "--work", os.path.join(folder, "work")] + options
        for corner in chosen:
            command += ["--corner"] + corner
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = result.stdout.split("\n")
        failed = [line for line in lines if re.match(r"check \S+ FAIL", line)]
        faults = []
        if result.returncode != 1:
            faults.append(f"exit {result.returncode}")
        if [line.split()[1] for line in failed] != [expected]:
            faults.append(f"failed checks {[line.split()[1] for line in failed]}, not [{expected}]")
        else:
            reasons = failed[0].split(" FAIL: ", 1)[1].split("; ")
            wrong = [reason for reason in reasons if not re.search(pattern, reason)]
            if wrong:
                faults.append(f"other reasons: {'; '.join(wrong[:3])}")
        if faults:
            failures += 1
            print(f"check_views on tests/cases/{case}: {', '.join(faults)}")
            print("\n".join(line for line in lines if line.startswith(("check ", "note "))))
        else:
            print(f"check_views on tests/cases/{case}: {failed[0]}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
