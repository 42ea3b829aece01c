#!/usr/bin/env python3
"""Verdict of the reset timing simulations from Poppy's logs and violation reports."""

import argparse
import re
import sys

# A register counts as held by its reset from this long before the reset
# synchronizer's output falls, which covers the reset tree's spread.
RESET_LEAD_PS = 1000
DATA_CHECKS = {"$setup", "$hold", "$setuphold"}
RECOVERY_CHECKS = {"$recovery", "$removal", "$recrem"}


def read_table(path, columns):
    rows = []
    with open(path) as table:
        for line in table:
            if line.strip() and not line.startswith("#"):
                rows.append(line.rstrip("\n").split("\t")[:columns])
    return rows


def judge(name, log_path, report_path, exclusions, groups, limit):
    problems = []
    try:
        log = open(log_path).read().splitlines()
    except OSError:
        return [f"no simulation log {log_path}"], {}

    # The simulator must have ended normally
    try:
        status = open(log_path + ".status").read().strip()
    except OSError:
        status = "missing"
    if status != "0":
        problems.append(f"the simulator ended with status {status}")

    # The delays must be annotated in full
    annotation = [line for line in log if line.startswith("[sdf] ")]
    if len(annotation) != 1:
        problems.append("no delay annotation reported")
    else:
        line = annotation[0]
        cells = re.search(r"cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)", line)
        checks = re.search(r"TIMINGCHECK (\d+) \((\d+) applied\)", line)
        errors = re.search(r"parse errors (\d+)", line)
        if not (cells and checks and errors):
            problems.append(f"annotation line not understood: {line[:120]}")
        else:
            if cells.group(1) != cells.group(2) or cells.group(3) != "0" or cells.group(4) != "0":
                problems.append(f"cells annotated {cells.group(1)} of {cells.group(2)}")
            if int(checks.group(1)) == 0 or checks.group(1) != checks.group(2):
                problems.append(f"timing checks applied {checks.group(2)} of {checks.group(1)}")
            if errors.group(1) != "0":
                problems.append(f"{errors.group(1)} parse errors in the delays")

    # The testbench must have run to its end
    verdicts = [line for line in log if line.startswith("RESET-TIMING-BENCH ")]
    if len(verdicts) != 1:
        problems.append("the testbench did not finish")
    bench_errors = [line for line in log if line.startswith("ERROR ")]

    # Iteration windows and reset intervals
    iterations = []
    for line in log:
        match = re.match(r"ITERATION \S+ (\d+|end) (?:calibrate|offset (-?\d+) ps) ?from (\d+) ps", line)
        if match:
            iterations.append((int(match.group(3)), match.group(1), match.group(2)))
    resets = {}
    for line in log:
        match = re.match(r"RESET (\S+) (low|high) at (\d+) ps", line)
        if match:
            intervals = resets.setdefault(match.group(1), [])
            if match.group(2) == "low":
                if not intervals or intervals[-1][1] is not None:
                    intervals.append([int(match.group(3)), None])
            elif intervals and intervals[-1][1] is None:
                intervals[-1][1] = int(match.group(3))
    if not iterations or not resets:
        problems.append("no iterations or resets found in the log")

    # Every violation that the simulator counted must be in its report
    summary = [line for line in log if line.startswith("[tchk] ")]
    counted = None
    if len(summary) != 1:
        problems.append("no timing check summary in the log")
    else:
        match = re.search(r"(\d+) violation\(s\)", summary[0])
        counted = int(match.group(1)) if match else None
        if counted is None:
            problems.append(f"timing check summary not understood: {summary[0]}")
    rows = []
    try:
        with open(report_path) as report:
            header = report.readline().rstrip("\n").split("\t")
            if header[:6] != ["t", "instance", "cell", "check", "t_ref", "t_event"]:
                problems.append(f"violation report header not understood: {header}")
            for line in report:
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 6:
                    problems.append(f"violation row not understood: {line.strip()}")
                    continue
                rows.append(fields)
    except OSError:
        problems.append(f"no violation report {report_path}")
    if counted is not None and counted != len(rows):
        problems.append(f"{counted} violations counted, {len(rows)} in the report")

    def iteration_of(time):
        found = None
        for start, index, offset in iterations:
            if start <= time:
                found = (index, offset)
        return found

    def group_of(instance):
        best = None
        for prefix, group in groups:
            if instance.startswith(prefix) and (best is None or len(prefix) > len(best[0])):
                best = (prefix, group)
        return best[1] if best else None

    def in_reset(group, time):
        for low, high in resets.get(group, []):
            if low - RESET_LEAD_PS <= time and (high is None or time <= high):
                return True
        return False

    # Sort the violations
    figures = {"excluded": 0, "held": 0, "counted": 0, "errors": len(bench_errors)}
    if annotation:
        match = re.search(r"INTERCONNECT/PORT \d+ \(\d+ applied, (\d+) unresolved\)", annotation[0])
        figures["unresolved wire delays"] = int(match.group(1)) if match else "unknown"
    hits = {}
    for fields in rows:
        instance = re.sub(r"^reset_timing_tb\.dut\.", "", fields[1])
        check = fields[3]
        reference = int(fields[4])
        # The scan data checks were taken out of the delays, and the report
        # names no pin, so only whole instances and reset checks are matched
        if any(prefix != "*" and instance.startswith(prefix) and
               (kind == "all" or (kind == "recovery" and check in RECOVERY_CHECKS))
               for prefix, kind in exclusions):
            figures["excluded"] += 1
            continue
        if check in DATA_CHECKS and in_reset(group_of(instance), reference):
            figures["held"] += 1
            continue
        figures["counted"] += 1
        where = iteration_of(reference)
        key = where if where else ("before", None)
        hits.setdefault(key, []).append(f"{check} at {instance} at {reference} ps")

    # Report the counted violations and the testbench's errors
    for (index, offset), found in list(hits.items())[:limit]:
        place = "calibration" if offset is None else f"offset {int(offset) / 1000:.3f} ns"
        print(f"  {name} iteration {index} ({place}): {len(found)} violations, first {found[0]}")
    for line in bench_errors[:limit]:
        print(f"  {name} {line}")
    if figures["counted"]:
        problems.append(f"{figures['counted']} timing violations in {len(hits)} iterations")
    if bench_errors:
        problems.append(f"{len(bench_errors)} testbench errors")
    if verdicts and verdicts[0].startswith("RESET-TIMING-BENCH FAIL") and not bench_errors:
        problems.append(verdicts[0])
    return problems, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--exclusions", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--case", nargs=3, action="append", metavar=("NAME", "LOG", "REPORT"), required=True)
    parser.add_argument("--limit", type=int, default=8)
    arguments = parser.parse_args()
    exclusions = [(prefix, kind) for prefix, kind, _ in read_table(arguments.exclusions, 3)]
    groups = [(prefix, group) for prefix, group in read_table(arguments.groups, 2)]

    failed = []
    for name, log_path, report_path in arguments.case:
        problems, figures = judge(name, log_path, report_path, exclusions, groups, arguments.limit)
        detail = ", ".join(f"{count} {kind}" for kind, count in figures.items())
        if problems:
            failed.append(name)
            print(f"RESET-TIMING FAIL case {name}: {'; '.join(problems)} ({detail})")
        else:
            print(f"RESET-TIMING PASS case {name} ({detail})")
    if failed:
        print(f"RESET-TIMING FAIL {' '.join(failed)}")
        sys.exit(1)
    print("RESET-TIMING PASS")


if __name__ == "__main__":
    main()
