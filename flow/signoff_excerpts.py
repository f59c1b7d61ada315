#!/usr/bin/env python3
# ============================================================================
# signoff_excerpts.py    Excerpts of a sign-off report for runs/signoff
# ============================================================================

"""Prints the verdict of a sign-off report, each check's status, and the
items of the named checks."""

import json
import sys


def main():
    report_path, name, *checks = sys.argv[1:]
    with open(report_path) as stream:
        report = json.load(stream)
    print(f"# Written by make signoff-excerpts from the report of the full sign-off run of {name}.")
    print(f"{report['name']}: {report['verdict']}")
    for check, result in report["checks"].items():
        print(f"{result['status'].upper():5} {check}")
    for check in checks:
        for item in report["checks"].get(check, {}).get("items", []):
            print(f"  {item['status']} {check} {item['name']}: {item['text']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
