#!/usr/bin/env python3
"""Critical reads that meet an owed write burst, against the specification's 6 cycles."""

import argparse
import json
import sys
from pathlib import Path

# Cycles beyond DRAM timing from the partition port to the READ on the DFI (specification, Targets)
LIMIT_CYCLES = 6
# The specification's bound for such a read at the delivered queue depth of 8 (Critical-read latency)
BOUND_CYCLES = 826
FIGURE = "bench_crit_read_owed_cycles"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the channel's sign-off report.json")
    parser.add_argument("--pending", help="file for the pending row")
    args = parser.parse_args()

    path = Path(args.report)
    row = None
    if not path.is_file():
        row = f"crit_read_owed   not run: {path} does not exist"
    else:
        report = json.loads(path.read_text())
        bench = report.get("checks", {}).get("bench", {})
        figures = report.get("figures", {})
        worst = figures.get(FIGURE.replace("bench_", "bench_max_", 1), figures.get(FIGURE))
        if bench.get("status") != "pass":
            row = f"crit_read_owed   not run: the bench check of {path} is {bench.get('status', 'missing')}"
        elif worst is None:
            row = f"crit_read_owed   not run: {path} has no figure {FIGURE}"
        else:
            worst = float(worst["value"] if isinstance(worst, dict) else worst)
            detail = f"{worst:.0f} cycles beyond DRAM timing, limit {LIMIT_CYCLES}"
            if worst > LIMIT_CYCLES:
                row = (f"crit_read_owed   {detail}: a critical read that arrives while a drain owes "
                       f"its write burst waits for it, at most {BOUND_CYCLES} cycles by the specification's "
                       f"bound (design review E-1)")
            else:
                print(f"PASS crit_read_owed: {detail}")

    if row is None:
        return 0
    print("FAIL " + row.replace("   ", ": ", 1))
    if args.pending:
        Path(args.pending).parent.mkdir(parents=True, exist_ok=True)
        Path(args.pending).write_text(row + "\n")
    return 1


if __name__ == "__main__":
    sys.exit(main())
