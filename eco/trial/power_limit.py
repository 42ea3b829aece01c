#!/usr/bin/env python3
"""Workload power of trial runs against the power limit."""

import argparse
import json
import sys
import tomllib


def power_limit(path):
    """Return the bound on power_mw among the goals of a limits file."""
    with open(path, "rb") as limits:
        goals = tomllib.load(limits).get("goal", [])
    bounds = [goal["max"] for goal in goals if goal.get("figure") == "power_mw" and "max" in goal]
    if len(bounds) != 1:
        sys.exit(f"POWER-LIMIT FAIL {path} holds {len(bounds)} bounds on power_mw, not one")
    return float(bounds[0])


def run_power(path):
    """Return the workload power of a power run in mW."""
    try:
        with open(path) as report:
            figures = json.load(report)["figures"]
        return float(figures["power_mw"])
    except (OSError, KeyError, ValueError, TypeError) as error:
        sys.exit(f"POWER-LIMIT FAIL no power figure in {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limits", required=True, help="locked limits file")
    parser.add_argument("runs", nargs="+", help="LABEL=REPORT of each power run")
    arguments = parser.parse_args()

    limit = power_limit(arguments.limits)
    over = []
    print(f"| {'Run':16} | {'Power (mW)':>10} | {'Below the limit (mW)':>20} |")
    print(f"|{'-' * 18}|{'-' * 12}|{'-' * 22}|")
    for run in arguments.runs:
        label, _, path = run.partition("=")
        if not path:
            sys.exit(f"POWER-LIMIT FAIL {run} is not LABEL=REPORT")
        power = run_power(path)
        print(f"| {label:16} | {power:10.3f} | {limit - power:+20.3f} |")
        print(f"FIGURE {label}_power_mw {power:.3f}")
        if power > limit:
            over.append(label)
    if over:
        print(f"POWER-LIMIT FAIL {', '.join(over)} over {limit} mW")
        sys.exit(1)
    print(f"POWER-LIMIT PASS {len(arguments.runs)} runs within {limit} mW")


if __name__ == "__main__":
    main()
