#!/usr/bin/env python3
# ============================================================================
# correlate.py    Endpoint slacks of the flow against sign-off
# ============================================================================

import argparse
import json
import sys


def read_slacks(path):
    worst = None
    ranked = []
    slacks = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                worst = float(fields[2])
            elif fields[0] in ("slack", "also") and len(fields) == 4:
                key = (fields[1], fields[2])
                slacks[key] = float(fields[3])
                if fields[0] == "slack":
                    ranked.append(key)
    if worst is None or not ranked:
        raise ValueError(f"{path}: no slacks")
    return worst, ranked, slacks


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's endpoint slacks with sign-off's.")
    parser.add_argument("--period", type=float, default=7.692, help="period of the bound, ns")
    parser.add_argument("--percent", type=float, default=2.0, help="bound, percent of the period")
    parser.add_argument("--count", type=int, default=200, help="sign-off's worst endpoints compared")
    parser.add_argument("--report", help="sign-off's report.json, whose worst slacks the reference must equal")
    parser.add_argument("--pair", nargs=5, action="append", required=True,
                        metavar=("MODE", "CORNER", "CHECK", "REFERENCE", "FLOW"),
                        help="mode, sign-off corner, setup or hold, sign-off's list, the flow's list")
    options = parser.parse_args()

    bound = options.period * options.percent / 100
    figures = {}
    if options.report:
        with open(options.report) as stream:
            figures = json.load(stream)["figures"]

    failed = False
    print(f"bound {bound:.4f} ns ({options.percent:g}% of {options.period:g} ns)")
    print("difference: the flow's slack less sign-off's, positive where the flow reads more slack")
    print(f"{'mode':6} {'check':6} {'ends':>5} {'max ns':>8} {'max %':>6} {'mean ns':>8} {'mean %':>6} "
          f"{'beyond':>6} {'worst':>9} {'flow':>9}")
    for mode, corner, check, reference_path, flow_path in options.pair:
        reference_worst, ranked, reference = read_slacks(reference_path)
        flow_worst, _, flow = read_slacks(flow_path)

        # The reference session must read sign-off's own figure
        if options.report:
            figure = figures.get(f"{check}_slack_{mode}_{corner}_ns")
            if isinstance(figure, dict):
                figure = figure.get("value")
            if figure is None:
                print(f"{mode} {check}: report has no {check}_slack_{mode}_{corner}_ns")
                failed = True
            elif abs(figure - reference_worst) > 0.0005:
                print(f"{mode} {check}: reference worst {reference_worst:.6f} ns, sign-off {figure:.6f} ns")
                failed = True

        # Sign-off's worst endpoints
        ends = ranked[:options.count]
        if len(ends) < options.count:
            print(f"{mode} {check}: {len(ends)} endpoints in {reference_path}, {options.count} asked")
            failed = True
        missing = [key for key in ends if key not in flow]
        for role, pin in missing:
            print(f"{mode} {check}: {pin} ({role}) missing from {flow_path}")
        failed |= bool(missing)

        # Differences
        differences = [(flow[key] - reference[key], key) for key in ends if key in flow]
        if not differences:
            failed = True
            continue
        largest = max((value for value, _ in differences), key=abs)
        mean = sum(value for value, _ in differences) / len(differences)
        beyond = [(value, key) for value, key in differences if abs(value) > bound]
        print(f"{mode:6} {check:6} {len(differences):5d} {largest:+8.3f} {100 * largest / options.period:+6.2f} "
              f"{mean:+8.3f} {100 * mean / options.period:+6.2f} {len(beyond):6d} {reference_worst:9.3f} "
              f"{flow_worst:9.3f}")
        for value, (role, pin) in sorted(beyond, key=lambda item: -abs(item[0]))[:5]:
            print(f"    {value:+.3f} ns  {role:13} {pin}")
        failed |= bool(beyond)

    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"correlate: {error}")
        print("FAIL")
        sys.exit(2)
