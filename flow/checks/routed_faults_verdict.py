#!/usr/bin/env python3
"""Verdict of the bench's fault run on the routed netlists, from one log a start state."""

import argparse
import os
import re
import sys

FIGURE = re.compile(r"^FIGURE replay_extra_cycles (\d+)\s*$")
QUIET = re.compile(r"faults: replay latency: worst (\d+) cycles over the quiet (\d+)")
EXIT = re.compile(r"^run exit (\d+) after (\d+) s\s*$")
TIMED_OUT = 124


def read_run(path):
    run = {"path": path, "exit": None, "seconds": None, "figure": None, "quiet": None,
           "passed": False, "failures": [], "summary": None, "errors": []}
    if not os.path.exists(path):
        return run
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            match = FIGURE.match(line)
            if match:
                run["figure"] = int(match.group(1))
            match = QUIET.search(line)
            if match:
                run["quiet"] = int(match.group(2))
            match = EXIT.match(line)
            if match:
                run["exit"] = int(match.group(1))
                run["seconds"] = int(match.group(2))
            if line == "BENCH PASS":
                run["passed"] = True
            elif line.startswith("BENCH FAIL cycle"):
                run["failures"].append(line[len("BENCH FAIL "):])
            elif line.startswith("BENCH FAIL "):
                run["summary"] = line[len("BENCH FAIL "):]
            elif re.search(r"\berror\b", line, re.IGNORECASE):
                run["errors"].append(line)
    return run


# The first fault of a run, in the order a reader would look for it.
def run_fault(run):
    if run["exit"] is None:
        return "no record of the run"
    if run["exit"] == TIMED_OUT:
        return f"timed out after {run['seconds']} s"
    if run["failures"] or run["summary"]:
        count = len(run["failures"])
        first = run["failures"][0] if run["failures"] else run["summary"]
        return f"bench failed ({count} failures, first at {first})"
    if not run["passed"]:
        last = run["errors"][0] if run["errors"] else "no bench result in the log"
        return f"simulator stopped with exit {run['exit']} ({last})"
    if run["exit"] != 0:
        return f"simulator exit {run['exit']} after the bench passed"
    if run["figure"] is None:
        return "no replay_extra_cycles figure"
    if run["quiet"] is None:
        return "no quiet span in the replay latency note"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--netlists", required=True)
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    faults = []
    missing = [path for path in arguments.netlists.split() if not os.path.exists(path)]
    for path in missing:
        faults.append(f"no netlist {path}")

    print(f"netlists: {arguments.netlists}")
    runs = [read_run(path) for path in arguments.logs]
    for run in runs:
        start = re.sub(r"^.*\.start(\w+)\.log$", r"\1", run["path"])
        fault = run_fault(run)
        print(f"start {start}: {run['path']}")
        print(f"  exit {run['exit']}, {run['seconds']} s, figure {run['figure']}, quiet span {run['quiet']}, "
              f"{'bench passed' if run['passed'] else 'no bench pass'}")
        for failure in run["failures"][:5]:
            print(f"  {failure}")
        if fault:
            faults.append(f"start {start}: {fault}")

    figures = [run["figure"] for run in runs if run["figure"] is not None]
    quiets = sorted({run["quiet"] for run in runs if run["quiet"] is not None})
    worst = max(figures) if figures else None
    quiet = "/".join(str(span) for span in quiets) if quiets else "unknown"

    if len(quiets) > 1:
        faults.append(f"quiet spans differ between start states ({quiet})")

    # A late replay is the fault that this check is for, so the figure leads the verdict.
    figure = f"replay_extra_cycles {worst if worst is not None else 'missing'} over the quiet {quiet}"
    late = worst is not None and worst > arguments.limit
    figure += f" exceeds the limit of {arguments.limit}" if late else f" (limit {arguments.limit})"
    if faults or late:
        print(f"ROUTED FAULTS FAIL {arguments.level}: {', '.join([figure] + faults)}")
        return 1
    seconds = max(run["seconds"] for run in runs)
    print(f"ROUTED FAULTS PASS {arguments.level}: {figure}, bench passed from {len(runs)} start states, "
          f"longest run {seconds} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
