#!/usr/bin/env python3
"""Clock insertion, skew and the skew schedule, judged from clock_arrivals.tcl's tables."""

import argparse
import re
import statistics
import sys
from pathlib import Path

# Targets of the specification
CHANNEL_INSERTION_NS = 3.0
TOP_INSERTION_NS = 5.1
UNSCHEDULED_SKEW_NS = 0.7
PLAN_TOLERANCE_NS = 0.15
OFFSET_LIMIT_NS = 1.5
INSERTION_CLOCK = "ctl_clk"
FUNCTIONAL_CLOCKS = ("ctl_clk", "fab_clk", "ring_clk")
LEVEL_WORDS = {"channel": "dmc_channel", "top": "trowel_dmc"}
CHANNEL_PATTERN = re.compile(r"^(u_ch\d+)/(.*)$")
SOURCES = {}


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.pending = []

    def report(self, ok, name, detail, pending=None):
        if ok:
            self.passed += 1
            print(f"PASS {name}: {detail}")
        else:
            self.failed += 1
            print(f"FAIL {name}: {detail}")
            if pending:
                self.pending.append(pending)


def read_schedule(spec_path):
    """Rows of the Skew schedule table: group, level, offset and reason."""
    lines = Path(spec_path).read_text().splitlines()
    start = None
    for index, line in enumerate(lines[:-1]):
        if line.strip() == "Skew schedule" and re.fullmatch(r"~+", lines[index + 1].strip()):
            start = index + 2
            break
    if start is None:
        raise SystemExit(f"ERROR: no Skew schedule section in {spec_path}")
    border = re.compile(r"^=+( +=+)+\s*$")
    borders = [i for i in range(start, len(lines)) if border.match(lines[i])]
    if len(borders) < 3:
        raise SystemExit(f"ERROR: the Skew schedule table in {spec_path} is not a simple table")
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
    header = [lines[borders[0] + 1][a:b if n < len(spans) - 1 else None].strip()
              for n, (a, b) in enumerate(spans)]
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        cells = [line[a:spans[n + 1][0] if n < len(spans) - 1 else None].strip()
                 for n, (a, _) in enumerate(spans)]
        if cells[0]:
            rows.append(cells)
        elif rows:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
        else:
            raise SystemExit(f"ERROR: unparsed line in the Skew schedule table: {line}")
    wanted = ["Group", "Level", "Sinks", "Offset", "Reason"]
    if header != wanted:
        raise SystemExit(f"ERROR: Skew schedule columns are {header}, expected {wanted}")
    schedule = []
    for group, level, sinks, offset, reason in rows:
        if level not in LEVEL_WORDS:
            raise SystemExit(f"ERROR: level '{level}' of group {group} is neither channel nor top")
        try:
            planned = float(offset)
        except ValueError:
            raise SystemExit(f"ERROR: offset '{offset}' of group {group} is not a number")
        schedule.append({"group": group, "level": LEVEL_WORDS[level], "sinks": sinks,
                         "offset": planned, "reason": reason})
    return schedule


def read_patterns(path):
    patterns = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2:
            raise SystemExit(f"ERROR: {path}:{number}: expected a group and a pattern")
        regex = re.escape(fields[1]).replace(r"\*", ".*")
        patterns.setdefault(fields[0], []).append(re.compile(f"^{regex}$"))
    return patterns


def read_arrivals(path):
    roots = {}
    sinks = []
    lines = Path(path).read_text().splitlines()
    if len(lines) < 2 or lines[1].split("\t") != ["kind", "pin", "clock", "arrival_ns"]:
        raise SystemExit(f"ERROR: {path} is not a table of clock arrivals")
    SOURCES[path] = lines[0].lstrip("# ")
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != 4:
            raise SystemExit(f"ERROR: {path}:{number}: unparsed line")
        kind, pin, clock, arrival = fields
        arrival = float(arrival)
        if kind == "root":
            roots[clock] = arrival
        elif kind == "sink":
            if "," in clock:
                raise SystemExit(f"ERROR: {path}:{number}: {pin} is reached by several clocks")
            match = CHANNEL_PATTERN.match(pin)
            instance, local = (match.group(1), match.group(2)) if match else ("top", pin)
            sinks.append({"pin": pin, "local": local, "instance": instance,
                          "clock": clock, "arrival": arrival})
        else:
            raise SystemExit(f"ERROR: {path}:{number}: unknown kind {kind}")
    if not sinks:
        raise SystemExit(f"ERROR: {path} has no sinks")
    return roots, sinks


def classify(sinks, schedule, patterns, level):
    """Sets each sink's group, or None for an unscheduled sink."""
    levels = {row["group"]: row["level"] for row in schedule}
    for group in levels:
        if group not in patterns:
            raise SystemExit(f"ERROR: group {group} of the schedule has no sink pattern")
    for sink in sinks:
        sink_level = "dmc_channel" if sink["instance"] != "top" or level == "dmc_channel" else "trowel_dmc"
        sink["group"] = None
        for group, regexes in patterns.items():
            if levels.get(group) == sink_level and any(r.match(sink["local"]) for r in regexes):
                sink["group"] = group
                break


def offsets(sinks):
    """Offset of each sink from the mean of the unscheduled sinks of its instance and clock."""
    references = {}
    for sink in sinks:
        if sink["group"] is None:
            references.setdefault((sink["instance"], sink["clock"]), []).append(sink["arrival"])
    means = {key: statistics.fmean(values) for key, values in references.items()}
    for sink in sinks:
        key = (sink["instance"], sink["clock"])
        sink["offset"] = sink["arrival"] - means[key] if key in means else None
    return means


def fast_scales(corners):
    """Fast over slow mean insertion of the unscheduled sinks, by instance and clock.

    A key maps to its ratio, or to the reason that it has none."""
    scales = {}
    slow_roots, slow_means = corners["slow"][0], corners["slow"][2]
    fast_roots, fast_means = corners["fast"][0], corners["fast"][2]
    for key in sorted(set(slow_means) | set(fast_means)):
        instance, clock = key
        if key not in slow_means or key not in fast_means:
            missing = "slow" if key not in slow_means else "fast"
            scales[key] = f"no unscheduled {clock} sinks in {instance} at {missing}"
        elif clock not in slow_roots or clock not in fast_roots:
            scales[key] = f"no root of {clock}"
        else:
            slow = slow_means[key] - slow_roots[clock]
            fast = fast_means[key] - fast_roots[clock]
            if slow <= 0:
                scales[key] = f"the unscheduled {clock} sinks of {instance} have no insertion at slow"
            else:
                scales[key] = (fast / slow, slow, fast)
    return scales


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["dmc_channel", "trowel_dmc"])
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--spec", default="doc/spec.rst")
    parser.add_argument("--sinks", default="scripts/skew_sinks.txt")
    parser.add_argument("--table", help="schedule table to write (reStructuredText)")
    parser.add_argument("--details", help="every scheduled sink's offsets, tab-separated")
    parser.add_argument("--pending", help="rows for the pending list, written while a target is unmet")
    args = parser.parse_args()

    schedule = read_schedule(args.spec)
    patterns = read_patterns(args.sinks)
    results = Results()
    corners = {}
    for corner, path in (("slow", args.slow), ("fast", args.fast)):
        roots, sinks = read_arrivals(path)
        classify(sinks, schedule, patterns, args.level)
        means = offsets(sinks)
        corners[corner] = (roots, sinks, means)
        print(f"{corner}: {len(sinks)} sinks, {sum(s['group'] is not None for s in sinks)} scheduled, from {path}")

    # Insertion from the level's own root
    limit = CHANNEL_INSERTION_NS if args.level == "dmc_channel" else TOP_INSERTION_NS
    key = "clock_insertion_channel" if args.level == "dmc_channel" else "clock_insertion_top"
    for corner, (roots, sinks, _) in corners.items():
        if INSERTION_CLOCK not in roots:
            results.report(False, f"insertion {corner}", f"no root of {INSERTION_CLOCK}",
                           f"{key}   not measured, no {INSERTION_CLOCK} root at {corner}")
            continue
        late = max((s for s in sinks if s["clock"] == INSERTION_CLOCK), key=lambda s: s["arrival"])
        insertion = late["arrival"] - roots[INSERTION_CLOCK]
        results.report(insertion <= limit, f"insertion {corner}",
                       f"{INSERTION_CLOCK} {insertion:.3f} ns to {late['pin']}, limit {limit}",
                       f"{key}   {INSERTION_CLOCK} insertion {insertion:.2f} ns at {corner}, limit {limit} ns")
    if args.level == "trowel_dmc":
        print("note: each channel's own insertion is judged by the channel's run, "
              "since a flat run has no arrival at a hierarchical pin")

    # Skew among unscheduled sinks, flat over the levels
    for corner, (roots, sinks, _) in corners.items():
        for clock in FUNCTIONAL_CLOCKS:
            arrivals = [s["arrival"] for s in sinks if s["group"] is None and s["clock"] == clock]
            if not arrivals:
                continue
            skew = max(arrivals) - min(arrivals)
            name = f"skew {clock} {corner}"
            detail = f"{skew:.3f} ns over {len(arrivals)} unscheduled sinks ({min(arrivals):.3f} to {max(arrivals):.3f}), limit {UNSCHEDULED_SKEW_NS}"
            if args.level == "dmc_channel":
                print(f"INFO {name}: {detail}; judged flat at the top")
            else:
                results.report(skew <= UNSCHEDULED_SKEW_NS, name, detail,
                               f"clock_skew   {clock} skew {skew:.2f} ns among unscheduled sinks flat at {corner}, limit {UNSCHEDULED_SKEW_NS} ns")

    # Fast plan: the slow plan scaled as the reference's insertion scales
    scales = fast_scales(corners)
    used = sorted({(s["instance"], s["clock"]) for s in corners["fast"][1] if s["group"] is not None})
    for key in used:
        if key in scales and not isinstance(scales[key], str):
            ratio, slow, fast = scales[key]
            print(f"INFO fast scale {key[1]} {key[0]}: unscheduled sinks' mean insertion "
                  f"{slow:.3f} ns at slow, {fast:.3f} ns at fast, ratio {ratio:.3f}")

    # Scheduled sinks against their plan
    table = []
    detail_rows = []
    for row in schedule:
        group = row["group"]
        if args.level == "dmc_channel" and row["level"] != "dmc_channel":
            print(f"NOT JUDGED schedule {group}: a {row['level']} group, judged at the top")
            continue
        achieved = {}
        for corner, (roots, sinks, _) in corners.items():
            members = [s for s in sinks if s["group"] == group]
            if not members:
                results.report(False, f"schedule {group} {corner}", "no sink matches the group's patterns",
                               f"skew_schedule   no sink of {group} found at {corner}")
                continue
            unreferenced = [s["pin"] for s in members if s["offset"] is None]
            if unreferenced:
                results.report(False, f"schedule {group} {corner}",
                               f"{len(unreferenced)} sinks have no unscheduled sinks of their clock to count from {unreferenced[:3]}",
                               f"skew_schedule   {group} has no reference at {corner}")
                continue
            values = [s["offset"] for s in members]
            achieved[corner] = (min(values), max(values), len(values))
            for s in members:
                detail_rows.append((group, corner, s["pin"], s["clock"], s["arrival"], s["offset"]))
            if corner == "slow":
                worst = max(members, key=lambda s: abs(s["offset"] - row["offset"]))
                miss = abs(worst["offset"] - row["offset"])
                results.report(miss <= PLAN_TOLERANCE_NS, f"schedule {group} slow",
                               f"{len(values)} sinks at {min(values):+.3f} to {max(values):+.3f} ns, plan {row['offset']:+.2f}, "
                               f"worst {miss * 1000:.0f} ps from plan at {worst['pin']}, tolerance {PLAN_TOLERANCE_NS * 1000:.0f} ps",
                               f"skew_schedule   achieved offset of {group} {miss * 1000:.0f} ps from plan at slow")
            else:
                plan_fast(results, row, members, scales, achieved)
            largest = max(abs(v) for v in values)
            results.report(largest <= OFFSET_LIMIT_NS, f"offset_limit {group} {corner}",
                           f"largest offset {largest:.3f} ns, limit {OFFSET_LIMIT_NS}",
                           f"skew_schedule   offset of {group} {largest:.2f} ns at {corner}, beyond {OFFSET_LIMIT_NS} ns")
        table.append((row, achieved))

    if args.details:
        write_details(args.details, detail_rows, schedule, args)

    if args.table:
        write_table(args.table, table, args)

    print(f"clocks: {results.passed} passed, {results.failed} failed")
    if args.pending:
        Path(args.pending).write_text("".join(f"{row}\n" for row in results.pending))
    if results.pending:
        print("rows for the pending list:")
        for row in results.pending:
            print(row)
    return 1 if results.failed else 0


def plan_fast(results, row, members, scales, achieved):
    """The group's plan at fast, sink by sink, and its deviation from it."""
    group = row["group"]
    unplanned = {}
    for sink in members:
        key = (sink["instance"], sink["clock"])
        scale = scales.get(key, f"no reference for {sink['clock']} in {sink['instance']}")
        if isinstance(scale, str):
            unplanned.setdefault(scale, []).append(sink["pin"])
        else:
            sink["scale"] = scale[0]
    if unplanned:
        reasons = "; ".join(f"{reason} ({len(pins)} sinks, {pins[0]})" for reason, pins in unplanned.items())
        results.report(False, f"plan_fast {group}", f"no fast plan, {reasons}",
                       f"skew_schedule   no fast plan for {group}, {next(iter(unplanned))}")
        return
    ratios = [s["scale"] for s in members]
    plans = [row["offset"] * ratio for ratio in ratios]
    misses = [s["offset"] - plan for s, plan in zip(members, plans)]
    worst = max(range(len(members)), key=lambda n: abs(misses[n]))
    values = [s["offset"] for s in members]
    achieved["fast plan"] = (min(plans), max(plans), len(plans))

    def spread(numbers, form):
        low, high = format(min(numbers), form), format(max(numbers), form)
        return low if low == high else f"{low} to {high}"

    # The specification gives its tolerance at slow only, so the deviation is printed and not judged.
    print(f"NOT JUDGED schedule {group} fast: {len(values)} sinks at {min(values):+.3f} to {max(values):+.3f} ns, "
          f"plan {spread(plans, '+.3f')} (slow plan times {spread(ratios, '.3f')}), "
          f"worst {misses[worst] * 1000:+.0f} ps from plan at {members[worst]['pin']}, no tolerance at fast")


def write_details(path, detail_rows, schedule, args):
    """Every scheduled sink with its planned offset and its achieved offsets at both corners."""
    planned = {row["group"]: row["offset"] for row in schedule}
    sinks = {}
    for group, corner, pin, clock, arrival, offset in detail_rows:
        sinks.setdefault((group, pin, clock), {})[corner] = offset
    with open(path, "w") as out:
        out.write("# Generated by scripts/clock_targets.py; do not edit.\n")
        for source in (args.slow, args.fast):
            out.write(f"# {SOURCES[source]}\n")
        out.write("group\tsink\tclock\tplanned_ns\tslow_ns\tfast_ns\n")
        for (group, pin, clock), offsets in sinks.items():
            values = [f"{offsets[c]:+.3f}" if c in offsets else "none" for c in ("slow", "fast")]
            out.write(f"{group}\t{pin}\t{clock}\t{planned[group]:+.2f}\t" + "\t".join(values) + "\n")
    print(f"every scheduled sink written to {path}")


def write_table(path, table, args):
    def span(achieved, corner):
        if corner not in achieved:
            return "not measured"
        low, high, _ = achieved[corner]
        return f"{low:+.2f}" if abs(high - low) < 0.005 else f"{low:+.2f} to {high:+.2f}"

    header = ["Group", "Level", "Sinks", "Planned slow ns", "Slow ns", "Planned fast ns", "Fast ns", "Reason"]
    words = {value: key for key, value in LEVEL_WORDS.items()}
    rows = []
    for row, achieved in table:
        count = achieved.get("slow", achieved.get("fast", (0, 0, 0)))[2]
        planned_fast = span(achieved, "fast plan") if "fast plan" in achieved else "not derived"
        rows.append([row["group"], words[row["level"]], str(count), f"{row['offset']:+.2f}",
                     span(achieved, "slow"), planned_fast, span(achieved, "fast"), row["reason"]])
    widths = [max(len(header[n]), *(len(r[n]) for r in rows)) for n in range(len(header))]
    border = "  ".join("=" * w for w in widths)
    lines = [".. Generated by scripts/clock_targets.py; do not edit.",
             *(f".. {SOURCES[source]}" for source in (args.slow, args.fast)),
             "",
             "Skew schedule as built",
             "======================",
             "",
             "Achieved offsets are measured flat from each sink's clock arrival, against the mean"
             " arrival of the unscheduled sinks of the same clock in the same level instance,"
             " at the slow and fast corners. A range covers every sink of the group in every"
             " channel copy, and the table of every sink beside this file lists them one by one.",
             "",
             "The planned offsets are the specification's, which hold at slow. The plan at fast is the"
             " slow plan scaled by the ratio of the unscheduled sinks' mean insertion from the clock root"
             " at fast to that at slow, taken for each sink's own clock and level instance. The"
             f" specification's tolerance of {PLAN_TOLERANCE_NS * 1000:.0f} ps is judged at slow only.",
             "",
             border,
             "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(),
             border]
    for r in rows:
        lines.append("  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip())
    lines.append(border)
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"schedule table written to {path}")


if __name__ == "__main__":
    sys.exit(main())
