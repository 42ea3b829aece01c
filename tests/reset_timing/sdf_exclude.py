#!/usr/bin/env python3
"""Timing checks of an SDF file without the excluded ones."""

import argparse
import re
import sys

KINDS = {
    "all": lambda check: True,
    "recovery": lambda check: re.match(r"\((RECOVERY|REMOVAL|RECREM)\b", check) is not None,
    "scan": lambda check: re.match(r"\((SETUP|HOLD|SETUPHOLD)\s+\((pos|neg)edge\s+SCD\)", check) is not None,
}


def read_rules(path):
    rules = []
    with open(path) as listing:
        for line in listing:
            if not line.strip() or line.startswith("#"):
                continue
            prefix, kind, reason = line.rstrip("\n").split("\t", 2)
            if kind not in KINDS or not reason.strip():
                sys.exit(f"{path}: bad line: {line.rstrip()}")
            rules.append({"prefix": prefix, "kind": kind, "instances": 0, "checks": 0})
    return rules


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("exclusions")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    rules = read_rules(arguments.exclusions)

    # Copy the file, leaving out the excluded check entries
    instance = None
    in_checks = False
    held = []
    entry = ""
    kept_checks = 0
    with open(arguments.sdf) as source, open(arguments.output, "w") as output:
        for line in source:
            stripped = line.strip()
            match = re.match(r"\(INSTANCE\s*(.*?)\)$", stripped)
            if match:
                instance = unescape(match.group(1))
                touched = set()
            if stripped == "(TIMINGCHECK":
                in_checks = True
                held = []
                continue
            if not in_checks:
                output.write(line)
                continue
            if stripped == ")" and not entry:
                in_checks = False
                if held:
                    output.write("  (TIMINGCHECK\n")
                    output.writelines(held)
                    output.write("  )\n")
                continue
            entry += line
            if entry.count("(") != entry.count(")"):
                continue
            check = entry.strip()
            dropped = False
            for rule in rules:
                applies = rule["prefix"] == "*" or instance.startswith(rule["prefix"])
                if applies and KINDS[rule["kind"]](check):
                    rule["checks"] += 1
                    if id(rule) not in touched:
                        touched.add(id(rule))
                        rule["instances"] += 1
                    dropped = True
                    break
            if not dropped:
                held.append(entry)
                kept_checks += 1
            entry = ""

    # Every rule must still find its instances
    missing = 0
    for rule in rules:
        print(f"excluded {rule['checks']} {rule['kind']} checks on {rule['instances']} instances of {rule['prefix']}")
        if rule["checks"] == 0:
            print(f"no check matches the exclusion {rule['prefix']} ({rule['kind']})")
            missing += 1
    print(f"kept {kept_checks} checks")
    if missing or kept_checks == 0:
        sys.exit(1)


if __name__ == "__main__":
    main()
