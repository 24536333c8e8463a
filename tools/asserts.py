#!/usr/bin/env python3
"""Testbench runs of design.json in Poppy with the RTL's assertions on, and their verdicts."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

BENCH_LINE = re.compile(r"^(\[cycle \d+\] .*|FIGURE \S+ -?\d+|BENCH PASS|BENCH FAIL.*)$")
REPORT_LINE = re.compile(r"^(ERROR|FATAL|WARNING|INFO): (.+?):(\d+): (.*)$")
WHERE_LINE = re.compile(r"^\s+Time: (\d+)\s+Scope: (\S+)$")
COMPILE_ERROR = re.compile(r"^\S+:\d+: error: .*$")
STATUS_COUNT = re.compile(r"^(ran|stopped|refused) (\d+)$")
STATUS_END = re.compile(r"^(\w+) (\d+)$")
ASSERT_FAILED = "[ProcAssertFail]"
SHOWN_LINES = 6


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def read_design(path, root):
    design = json.loads(Path(path).read_text())
    bench = design["bench"]
    if not bench or not bench.get("plusargs"):
        raise ValueError(f"{path} has no bench runs")
    rtl = [str(Path(root) / name) for name in design["files"]]
    files = [str(Path(name)) for name in bench["files"]]
    includes = [str(Path(root) / name) for name in design.get("inc") or []]
    includes += [str(Path(name)) for name in bench.get("inc") or []]
    defines = []
    for group in (design.get("defines"), bench.get("defines")):
        if isinstance(group, dict):
            defines += [name if value is None else f"{name}={value}" for name, value in group.items()]
        elif group:
            defines += list(group)
    for name in rtl + files:
        if not Path(name).is_file():
            raise ValueError(f"missing source {name}")
    return {
        "top": bench["top"],
        "rtl": rtl,
        "files": files,
        "includes": includes,
        "defines": defines,
        "timescale": bench.get("timescale") or "1ns/1ps",
        "period": design["clocks"][0]["period_ns"],
        "runs": {run_name(words): words.split() for words in bench["plusargs"]},
    }


def command(simulator, design, models, plusargs, status):
    words = list(simulator) + ["--timescale", design["timescale"], "--top", design["top"]]
    words += ["--status", status, "--status-ended"]
    words += [f"-I{name}" for name in design["includes"]]
    words += [f"-D{define}" for define in design["defines"]]
    words += models + design["rtl"] + design["files"] + plusargs
    words.append(f"+period_ns={design['period']:g}")
    return words


def read_status(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError:
        return None, None, "no status file"
    if len(lines) != 2:
        return None, None, f"status has {len(lines)} lines, not 2"
    count = STATUS_COUNT.match(lines[0])
    end = STATUS_END.match(lines[1])
    if not count or not end:
        return None, None, f"unparsed status: {' | '.join(lines)}"
    return int(count.group(2)), end.group(1), None


def judge(log_path, status_path, exit_status):
    """Return the problems of one run; an empty list is a pass."""
    try:
        lines = Path(log_path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        return [f"log unreadable: {error}"]

    # Bench lines and simulator reports; anything else is unparsed
    bench = []
    assertions = {}
    errors = []
    unparsed = []
    reports = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if BENCH_LINE.match(line) or not line.strip():
            if line.startswith("BENCH"):
                bench.append(line)
            continue
        if COMPILE_ERROR.match(line):
            errors.append(f"compile {line}")
            continue
        report = REPORT_LINE.match(line)
        where = WHERE_LINE.match(lines[index]) if report and index < len(lines) else None
        if not where:
            unparsed.append(line)
            continue
        index += 1
        level, source, source_line, text = report.groups()
        tick, scope = where.groups()
        if level not in ("ERROR", "FATAL"):
            continue
        reports += 1
        if ASSERT_FAILED in text:
            first = assertions.setdefault(scope, [0, tick, f"{source}:{source_line}", text])
            first[0] += 1
        else:
            errors.append(f"{level} {source}:{source_line}: {text} (time {tick}, {scope})")

    # Verdict
    problems = []
    for scope, (count, tick, where, text) in sorted(assertions.items()):
        problems.append(f"assertion {scope} failed {count} times, first at time {tick} ({where}: {text})")
    problems += errors[:SHOWN_LINES]
    problems += [f"unparsed line: {line}" for line in unparsed[:SHOWN_LINES]]
    problems += [line for line in bench if line != "BENCH PASS"][:SHOWN_LINES]
    if bench.count("BENCH PASS") != 1 or bench[-1] != "BENCH PASS":
        problems.append("the bench did not close with a single BENCH PASS")

    count, end, status_problem = read_status(status_path)
    if status_problem:
        problems.append(status_problem)
    else:
        if end != "finish":
            problems.append(f"run ended by {end}, not by $finish")
        if count != reports:
            problems.append(f"simulator counted {count} errors, the log holds {reports}")
    if exit_status != 0:
        problems.append(f"simulator exit {exit_status}")
    return problems


def run(name, words, out, seconds):
    log = out / f"{name}.log"
    status = out / f"{name}.status"
    (out / f"{name}.log.cmd").write_text(f"cd {shlex.quote(os.getcwd())} && {shlex.join(words)}\n")
    status.unlink(missing_ok=True)
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            process = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT,
                                     stdin=subprocess.DEVNULL, timeout=seconds)
            problems = judge(log, status, process.returncode)
        except subprocess.TimeoutExpired:
            problems = [f"no end within {seconds} s"]
    return name, time.monotonic() - start, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--root", default=".", help="folder that the design's RTL files are read from")
    parser.add_argument("--simulator", required=True, help="simulator command and its options")
    parser.add_argument("--model", action="append", default=[], help="macro model")
    parser.add_argument("--run", action="append", default=[], help="run name, such as test=backpressure")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--seconds", type=float, default=60)
    arguments = parser.parse_args()

    # Set-up faults stop the step with exit 2
    simulator = shlex.split(arguments.simulator)
    if not simulator or not shutil.which(simulator[0]):
        print(f"asserts: simulator {arguments.simulator!r} not found")
        return 2
    try:
        design = read_design(arguments.design, arguments.root)
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        print(f"asserts: {arguments.design} unusable: {error!r}")
        return 2
    for model in arguments.model:
        if not Path(model).is_file():
            print(f"asserts: missing model {model}")
            return 2
    unknown = [name for name in arguments.run if name not in design["runs"]]
    if unknown:
        print(f"asserts: no run {', '.join(unknown)} in {arguments.design}")
        return 2
    names = arguments.run or list(design["runs"])
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Runs
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = [pool.submit(run, name, command(simulator, design, arguments.model, design["runs"][name],
                                               str(out / f"{name}.status")), out, arguments.seconds)
                for name in names]
        for job in jobs:
            name, seconds, problems = job.result()
            print(f"asserts {name} {'FAIL' if problems else 'pass'} in {seconds:.1f} s")
            for problem in problems:
                print(f"  {problem}")
            if problems:
                failed.append(name)

    print(f"asserts: {len(names) - len(failed)} of {len(names)} runs pass with assertions on; logs in {out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
