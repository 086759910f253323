#!/usr/bin/env python3
"""Design JSON of an ECO's patched copy, and the findings of its bench runs"""
import argparse
import json
import re
import sys


# Prefix the RTL paths, the bench paths, or both, with the copy's folder
def design(arguments):
    with open(arguments.source) as handle:
        moved_design = json.load(handle)
    prefix = arguments.prefix.rstrip("/")

    def moved(path):
        return f"{prefix}/{path}"

    if arguments.only in (None, "rtl"):
        moved_design["files"] = [moved(path) for path in moved_design["files"]]
        moved_design["inc"] = [moved(path) for path in moved_design["inc"]]
    if arguments.only in (None, "bench"):
        bench = moved_design["bench"]
        for key in ("files", "inc", "data"):
            bench[key] = [moved(path) for path in bench.get(key) or []]
    json.dump(moved_design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    return 0


# Judge a sign-off report: the named checks ran, every item passed but the expected
# findings, and each finding failed with its text
def findings(arguments):
    problems = []
    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"findings: cannot read {arguments.report}: {error}")
        return 1

    expected = {}
    for finding in arguments.finding:
        parts = finding.split(":", 2)
        if len(parts) != 3:
            print(f"findings: '{finding}' is not CHECK:ITEM:TEXT")
            return 1
        expected[(parts[0], parts[1])] = parts[2]

    checks = report.get("checks", {})
    for name in arguments.check:
        if name not in checks:
            problems.append(f"check {name} did not run")
            continue
        items = checks[name].get("items", [])
        if not items:
            problems.append(f"check {name} has no items")
        for item in items:
            key = (name, item.get("name"))
            text = item.get("text", "")
            if key in expected:
                if item.get("status") != "fail":
                    problems.append(f"{name}:{key[1]} is {item.get('status')}, expected the finding '{expected[key]}'")
                elif expected[key] not in text:
                    problems.append(f"{name}:{key[1]} failed otherwise: {text}")
                elif arguments.errors is not None:
                    problems.extend(error_count(name, key[1], text, arguments.errors))
            elif item.get("status") != "pass":
                problems.append(f"{name}:{key[1]} is {item.get('status')}: {text}")
        names = {item.get("name") for item in items}
        for check, item in expected:
            if check == name and item not in names:
                problems.append(f"{name}:{item} is missing from the report")
    for check, item in expected:
        if check not in arguments.check:
            problems.append(f"finding {check}:{item} names a check that is not judged")

    for problem in problems:
        print(f"findings: {problem}")
    if problems:
        print(f"findings: {len(problems)} problems in {arguments.report}")
        return 1
    print(f"findings: {len(expected)} expected findings and nothing else in {arguments.report}")
    return 0


# Count the errors that a failed run's log reports
def error_count(check, item, text, errors):
    match = re.search(r"see (\S+\.log)", text)
    if not match:
        return [f"{check}:{item} names no log"]
    try:
        with open(match.group(1)) as handle:
            log = handle.read()
    except OSError as error:
        return [f"{check}:{item}: cannot read its log: {error}"]
    summary = re.findall(r"^BENCH FAIL \S+: (\d+) errors$", log, re.MULTILINE)
    if summary != [str(errors)]:
        return [f"{check}:{item} reports {', '.join(summary) or 'no'} errors, expected {errors}"]
    return []


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    design_parser = commands.add_parser("design")
    design_parser.add_argument("source")
    design_parser.add_argument("prefix")
    design_parser.add_argument("--only", choices=["rtl", "bench"])
    design_parser.set_defaults(run=design)
    findings_parser = commands.add_parser("findings")
    findings_parser.add_argument("report")
    findings_parser.add_argument("--check", action="append", required=True)
    findings_parser.add_argument("--finding", action="append", default=[])
    findings_parser.add_argument("--errors", type=int)
    findings_parser.set_defaults(run=findings)
    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
