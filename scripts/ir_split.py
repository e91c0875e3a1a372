#!/usr/bin/env python3
"""The static drop of a channel and of the top, which add on one rail, against the rail's limit."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

# The specification's rail limit and its split between the levels
RAIL_LIMIT_PCT = 3.0
SHARES_PCT = {"dmc_channel": 1.5, "trowel_dmc": 1.5}


def figure_value(value):
    """A figure is a number at the report's top and a record with its value inside a check."""
    return float(value["value"] if isinstance(value, dict) else value)


def level_drops(report_path):
    """Static drop of each rail in percent, and the ir check's status, from a sign-off report."""
    path = Path(report_path)
    if not path.is_file():
        raise LookupError(f"{path} does not exist")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise LookupError(f"{path} has no ir check; the run left it out")
    drops = {}
    for item in check.get("items", []):
        if item.get("name", "").startswith("drop/"):
            match = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
            if not match:
                raise LookupError(f"{path}: unparsed ir item {item.get('name')}: {item.get('text')}")
            drops[item["name"].split("/", 1)[1]] = float(match.group(1))
    if not drops:
        figure = report.get("figures", {}).get("ir_drop_pct", check.get("figures", {}).get("ir_drop_pct"))
        if figure is None:
            raise LookupError(f"{path} has no drop of any rail (ir check {check.get('status')})")
        drops["worst rail"] = figure_value(figure)
    return drops, check.get("status", "unknown")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channel-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--channel-limits", default="signoff/dmc_channel.limits.toml")
    parser.add_argument("--top-limits", default="signoff/trowel_dmc.limits.toml")
    parser.add_argument("--pending", help="file for the pending rows")
    args = parser.parse_args()

    passed = 0
    failed = 0
    rows = []

    def report(ok, name, detail, row):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            passed += 1
        else:
            failed += 1
            rows.append(row)

    # The split as the limits files configure it
    configured = {}
    for level, path in (("dmc_channel", args.channel_limits), ("trowel_dmc", args.top_limits)):
        limits = tomllib.loads(Path(path).read_text()).get("limits", {})
        configured[level] = limits.get("ir_drop_pct")
        share = SHARES_PCT[level]
        ok = configured[level] is not None and configured[level] <= share
        report(ok, f"split {level}", f"ir_drop_pct {configured[level]} in {path}, share {share}",
               f"ir_split                 {path} sets ir_drop_pct {configured[level]}, the level's share is {share}")

    # Measured drops, added rail by rail as they add on the rail
    drops = {}
    for level, path in (("dmc_channel", args.channel_report), ("trowel_dmc", args.top_report)):
        try:
            drops[level], status = level_drops(path)
            listed = ", ".join(f"{rail} {value:.3f}%" for rail, value in drops[level].items())
            print(f"{level}: {listed} from {path} (the level's own ir check: {status})")
        except LookupError as error:
            report(False, f"drop {level}", str(error), f"ir_split                 not measured: {error}")
    if len(drops) == 2:
        channel, top = drops["dmc_channel"], drops["trowel_dmc"]
        for rail in sorted(set(channel) | set(top)):
            # A rail that one level does not name is taken at that level's worst
            low = channel.get(rail, max(channel.values()))
            high = top.get(rail, max(top.values()))
            total = low + high
            report(total <= RAIL_LIMIT_PCT, f"rail {rail}",
                   f"channel {low:.3f}% plus top {high:.3f}% is {total:.3f}%, limit {RAIL_LIMIT_PCT}%",
                   f"ir_split                 {rail}: channel {low:.2f}% plus top {high:.2f}% is {total:.2f}%, limit {RAIL_LIMIT_PCT}%")

    print(f"ir split: {passed} passed, {failed} failed")
    if args.pending:
        Path(args.pending).write_text("".join(f"{row}\n" for row in rows))
    if rows:
        print("rows for the pending list:")
        print("\n".join(rows))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
