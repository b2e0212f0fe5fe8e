"""Failing points of a not-equivalent eqcheck report, held to a pattern of register names.

Usage: eqcheck_differs.py EQCHECK_JSON PATTERN

Exits 0 only when the verdict is NOT-EQUIVALENT, no point is undecided, and
every failing point's candidate register matches PATTERN (fnmatch, with the
netlist's escapes removed).
"""

import fnmatch
import json
import sys


def main():
    path, pattern = sys.argv[1:3]
    report = json.load(open(path))
    diagnosis = report.get("diagnosis") or {}
    failing = diagnosis.get("failing")
    problems = []
    if report.get("verdict") != "NOT-EQUIVALENT":
        problems.append(f"verdict {report.get('verdict')}, not NOT-EQUIVALENT")
    if failing is None:
        problems.append("the report lists no failing points")
        failing = []
    if diagnosis.get("undecided"):
        problems.append(f"{diagnosis['undecided']} undecided points")
    for point in failing:
        register = point.get("candidate", "").split(":")[0].replace("\\", "")
        matched = fnmatch.fnmatchcase(register, pattern)
        print(f"differs: {point.get('candidate')} (golden {point.get('golden')}, values {point.get('values')})"
              f"{'' if matched else ' outside ' + pattern}")
        if not matched:
            problems.append(f"{register} is outside {pattern}")
    if not failing:
        problems.append("no failing point")
    for problem in problems:
        print(f"differs: FAIL: {problem}")
    print(f"differs: {len(failing)} failing points, {'PASS' if not problems else 'FAIL'}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
