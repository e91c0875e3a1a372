#!/usr/bin/env python3
"""Print the [frozen] except list of the channel ECO's sign-off configuration from eco_cells.txt."""
import argparse
import collections

parser = argparse.ArgumentParser()
parser.add_argument("cells", help="eco_cells.txt of the ECO's final layout")
args = parser.parse_args()

# removed and moved cells by reason, fillers left out since sign-off does not count them
groups = collections.OrderedDict()
with open(args.cells) as cells:
    for line in cells:
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 4 or fields[0] not in ("removed", "moved"):
            continue
        if fields[3].startswith("filler"):
            continue
        reason = fields[3]
        if reason.startswith("dead after its loads"):
            reason = "dead after its loads took the patched logic"
        groups.setdefault((fields[0], reason), []).append(fields[1])

print("# Written by eco/eco1/frozen_except.py from the ECO's eco_cells.txt")
print("except = [")
for (change, reason), names in groups.items():
    print(f"  # {change}: {reason} ({len(names)})")
    for start in range(0, len(names), 6):
        print("  " + " ".join(f'"{name}",' for name in names[start:start + 6]))
print("]")
