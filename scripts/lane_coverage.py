#!/usr/bin/env python3
"""The two branches of review finding D1 in a coverage run of the sign-off command.

Reads the coverage data that `signoff run ... --only coverage` leaves in its coverage folder, annotates it with
verilator_coverage, and prints how often each run reached:

* the arbiter's not-granted branch (`grant[lane] = 1'b0` in ttdbf_lane_arbiter), where a lower lane wins the same delay
  line, and
* each lane's hold branch (the else of `if (advance)` in ttdbf_lane), where a lane keeps its request and tap because
  it lost the grant.

Fails if either branch is not found in the annotation or is reached by no run. At one lane neither can be reached.

    scripts/lane_coverage.py build/signoff/ttdbf_lanes2/coverage
"""
import glob
import os
import re
import subprocess
import sys
import tempfile

HOLD_LINE = re.compile(r"^\s*[~+%-]?\d*\s+if \(advance\)\s*$")
NOT_GRANTED_LINE = re.compile(r"^\s*[~+%-]?\d*\s+grant\[lane\] = 1'b0;\s*$")
POINT = re.compile(r"^\s*[~+%-]?(\d+)\s+point: type=(\w+) comment=(\w+) hier=(\S+)")


def fail(message):
    print(f"LANE_COVERAGE FAIL {message}")
    sys.exit(1)


def points_after(lines, pattern):
    """The coverage points listed under the first source line that matches."""
    for index, line in enumerate(lines):
        if pattern.match(line):
            found = []
            for point in lines[index + 1:]:
                match = POINT.match(point)
                if not match:
                    break
                found.append((int(match.group(1)), match.group(2), match.group(3), match.group(4)))
            return found
    return None


def annotate(data, folder):
    result = subprocess.run(["verilator_coverage", "--annotate", folder, "--annotate-points", "--annotate-all", data],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"verilator_coverage failed on {data}: {result.stderr.strip()[:200]}")
    files = {}
    for name in ("ttdbf_lane.sv", "ttdbf_lane_arbiter.sv"):
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            fail(f"no annotation of {name} from {data}")
        with open(path) as stream:
            files[name] = stream.read().splitlines()
    return files


def main():
    if len(sys.argv) != 2:
        fail("usage: lane_coverage.py COVERAGE_FOLDER")
    runs = sorted(glob.glob(os.path.join(sys.argv[1], "line0", "*.dat")))
    runs = [run for run in runs if os.path.basename(run).startswith("test=")]
    if not runs:
        fail(f"no coverage data in {sys.argv[1]}/line0")
    hold_total = 0
    not_granted_total = 0
    for run in runs:
        with tempfile.TemporaryDirectory() as folder:
            files = annotate(run, folder)
        hold = points_after(files["ttdbf_lane.sv"], HOLD_LINE)
        not_granted = points_after(files["ttdbf_lane_arbiter.sv"], NOT_GRANTED_LINE)
        if hold is None or not hold:
            fail(f"the lane's 'if (advance)' has no branch points in {run}")
        if not_granted is None or not not_granted:
            fail(f"the arbiter's not-granted line has no branch points in {run}")
        holds = {hier.split(".")[-2]: count for count, kind, comment, hier in hold
                 if kind == "branch" and comment == "else"}
        if not holds:
            fail(f"no else point under the lane's 'if (advance)' in {run}")
        refused = sum(count for count, kind, comment, hier in not_granted if kind == "branch" and comment == "if")
        name = os.path.basename(run)[:-len(".dat")]
        lanes = " ".join(f"{lane}={count}" for lane, count in sorted(holds.items()))
        print(f"LANE_COVERAGE run {name} not_granted {refused} hold {lanes}")
        hold_total += sum(holds.values())
        not_granted_total += refused
    print(f"LANE_COVERAGE total not_granted {not_granted_total} hold {hold_total} over {len(runs)} runs")
    if not_granted_total == 0:
        fail("the arbiter's not-granted branch is not reached")
    if hold_total == 0:
        fail("no lane's hold branch is reached")
    print("LANE_COVERAGE PASS")


if __name__ == "__main__":
    main()
