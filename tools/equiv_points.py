#!/usr/bin/env python3
"""Verdict and differing points of an equivalence run, against the points that a change should move."""
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of the run")
    parser.add_argument("--expect", action="append", default=[],
                        help="a point that must differ; with none, the run must prove the designs equal")
    arguments = parser.parse_args()

    path = Path(arguments.report)
    try:
        report = json.loads(path.read_text())
        verdict = report["verdict"]
        comparison = report["comparison"]
        comparable = comparison["compare_points_comparable"]
        compared = comparison["compare_points_compared"]
        truncated = comparison["differences_truncated"]
        found = sorted({item["golden"] for item in comparison.get("differences") or []})
        undecided = report["diagnosis"]["undecided"] if report.get("diagnosis") else 0
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"equiv points: {path} unreadable: {error!r}")
        return 1

    print(f"equiv points: {verdict}, {compared} of {comparable} points compared, {len(found)} differ")
    for point in found:
        print(f"  differs {point}")
    expected = sorted(set(arguments.expect))
    problems = []
    if compared != comparable:
        problems.append(f"{comparable - compared} points not compared")
    if truncated:
        problems.append("the list of differences is cut short")
    if undecided:
        problems.append(f"{undecided} points undecided")
    if expected:
        if verdict != "NOT-EQUIVALENT":
            problems.append(f"verdict {verdict}, where {len(expected)} points should differ")
        missing = [point for point in expected if point not in found]
        extra = [point for point in found if point not in expected]
        if missing:
            problems.append(f"expected to differ but equal: {', '.join(missing)}")
        if extra:
            problems.append(f"differ beyond the change: {', '.join(extra)}")
    elif verdict != "EQUIVALENT":
        problems.append(f"verdict {verdict}, where the designs should be equal")
    if problems:
        print("equiv points FAIL: " + "; ".join(problems))
        return 1
    print("equiv points pass" + (f": exactly the {len(expected)} expected points differ" if expected else ": equal"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
