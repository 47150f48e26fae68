#!/usr/bin/env python3
import pathlib
import re
import sys

# STAGE LIMITS
# Setup slack in ps from the flow's summary of each stage
LIMITS = [("place", "after placement", 70.0), ("cts", "after the clock tree", 35.0)]
SLACK_LINE = re.compile(r"^worst slack max\s+(-?\d+(?:\.\d+)?)$")


def worst_slack(report):
    if not report.is_file():
        return None, f"{report} is missing"
    lines = [line.strip() for line in report.read_text().splitlines() if line.startswith("worst slack max")]
    if len(lines) != 1:
        return None, f"{report}: {len(lines)} 'worst slack max' lines, expected one"
    match = SLACK_LINE.match(lines[0])
    if not match:
        return None, f"{report}: cannot read '{lines[0]}'"
    return float(match.group(1)), None


def main(folders):
    if not folders:
        print("usage: check_stage_margins.py LEVEL_FOLDER...")
        print("STAGE MARGINS FAIL: no level given")
        return 1
    misses = []
    rows = []
    for folder in map(pathlib.Path, folders):
        level = folder.name
        for stage, stage_name, limit in LIMITS:
            slack, problem = worst_slack(folder / stage / "summary.rpt")
            if problem:
                print(f"FAIL {level} {stage_name}: {problem}")
                misses.append(f"{level} {stage_name} unread")
                continue
            verdict = "pass" if slack >= limit else "FAIL"
            print(f"{verdict} {level} {stage_name}: {slack:+.1f} ps, limit {limit:.0f} ps")
            rows.append((level, stage_name, slack, limit))
            if slack < limit:
                misses.append(f"{level} {stage_name} {slack:+.1f} ps against {limit:.0f} ps")
    if misses:
        print("STAGE MARGINS FAIL: " + ", ".join(misses))
        return 1
    print("STAGE MARGINS PASS: " + ", ".join(f"{level} {stage} {slack:+.1f} ps" for level, stage, slack, _ in rows))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
