#!/usr/bin/env python3
"""Read-back check of the hand-off views of each level."""

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LEVELS = ("dmc_channel", "trowel_dmc")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
# *C_UNIT of each corner's SPEF in PF, on one extraction with capacitance 12% up at slow and down at fast
SPEF_SCALES = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
# Header keywords of a SPEF
SPEF_HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
SESSION_TIMEOUT_S = 900
SCRIPT = Path(__file__).with_name("check_handoff.tcl")
# Masters that the logic netlist leaves out and the LVS netlist must hold
SPACER_CLASSES = ("CORE SPACER", "CORE WELLTAP")
ANTENNA_CLASS = "CORE ANTENNACELL"
# GDS records: HEADER opens a stream, ENDLIB closes it
GDS_HEAD = bytes.fromhex("00060002")
GDS_TAIL = bytes.fromhex("00040400")


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, ok, name, detail):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


def expected_files(level):
    return [f"{level}.gds", f"{level}.lef", *(f"{level}_{corner}.lib" for corner in CORNERS),
            f"{level}.v", f"{level}_lvs.v", *(f"{level}_{corner}.spef" for corner in CORNERS),
            *(f"{level}.{mode}.sdc" for mode in MODES),
            "skew_schedule.rst", "skew_schedule_sinks.tsv", "NOTES.txt", "MANIFEST.tsv"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_files(results, level, folder):
    for name in expected_files(level):
        path = folder / name
        if not path.is_file():
            results.report(False, f"file {level} {name}", "missing")
        elif path.stat().st_size == 0:
            results.report(False, f"file {level} {name}", "empty")
        else:
            results.report(True, f"file {level} {name}", f"{path.stat().st_size} bytes")


def check_manifest(results, level, folder):
    path = folder / "MANIFEST.tsv"
    if not path.is_file():
        results.report(False, f"manifest {level}", "no MANIFEST.tsv")
        return
    lines = path.read_text().splitlines()
    match = re.match(r"^# \S+ hand-off views, built from commit ([0-9a-f]{40}(-dirty)?)$", lines[0]) if lines else None
    if not match or len(lines) < 2 or lines[1].split("\t") != ["file", "bytes", "sha256"]:
        results.report(False, f"manifest {level}", "no commit line or no column line")
        return
    listed = set()
    faults = 0
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[1].isdigit():
            results.report(False, f"manifest {level} line {number}", f"unparsed line: {line}")
            faults += 1
            continue
        name, size, digest = fields
        listed.add(name)
        target = folder / name
        if not target.is_file():
            results.report(False, f"manifest {level} {name}", "listed but missing")
        elif target.stat().st_size == 0:
            results.report(False, f"manifest {level} {name}", "listed but empty")
        elif target.stat().st_size != int(size) or sha256(target) != digest:
            results.report(False, f"manifest {level} {name}", "size or sha256 differs from the manifest")
        else:
            continue
        faults += 1
    for target in sorted(folder.iterdir()):
        if target.is_file() and target.name != "MANIFEST.tsv" and target.name not in listed:
            results.report(False, f"manifest {level} {target.name}", "in the folder but not listed")
            faults += 1
    if faults == 0:
        results.report(True, f"manifest {level}", f"{len(listed)} files match, commit {match.group(1)}")


def read_spef_header(path):
    """Units and comment lines of a SPEF's header, and a sha256 of the file without them."""
    units = {}
    comments = []
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for raw in data:
            line = raw.decode(errors="replace").strip()
            if line.startswith("//"):
                comments.append(line)
                continue
            match = re.match(r"^\*([CR])_UNIT\s+(\S+)\s+(\S+)$", line)
            if match:
                units[match.group(1)] = (match.group(2), match.group(3))
                continue
            digest.update(raw)
            if line and not line.startswith(SPEF_HEADER):
                break
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return units, comments, digest.hexdigest()


def check_parasitics(results, level, folder):
    headers = {}
    for corner in CORNERS:
        path = folder / f"{level}_{corner}.spef"
        if path.is_file() and path.stat().st_size > 0:
            headers[corner] = read_spef_header(path)
    typical = headers.get("typ")
    for corner in CORNERS:
        name = f"{level}_{corner}.spef"
        if corner not in headers:
            results.report(False, f"parasitics {level} {corner}", f"{name} missing or empty")
            continue
        units, comments, digest = headers[corner]
        scale = SPEF_SCALES[corner]
        faults = []
        capacitance = units.get("C")
        try:
            scaled = capacitance is not None and capacitance[1] == "PF" and abs(float(capacitance[0]) - scale) < 1e-9
        except ValueError:
            scaled = False
        if not scaled:
            faults.append(f"*C_UNIT {' '.join(capacitance) if capacitance else 'missing'}, "
                          f"the {corner} corner takes {scale:g} PF")
        if not comments:
            faults.append("no header comment on how it was made")
        if typical is None:
            faults.append("not compared with the typical SPEF, which is missing")
        else:
            if units.get("R") is None or units.get("R") != typical[0].get("R"):
                faults.append(f"*R_UNIT {' '.join(units.get('R', ('missing',)))}, "
                              f"the typical SPEF's {' '.join(typical[0].get('R', ('missing',)))}")
            if digest != typical[2]:
                faults.append("its nets differ from the typical SPEF's, so it is not the same extraction")
        results.report(not faults, f"parasitics {level} {corner}",
                       "; ".join(faults) if faults else
                       f"*C_UNIT {' '.join(capacitance)}, *R_UNIT {' '.join(units['R'])}, "
                       f"nets as in the typical SPEF, {len(comments)} comment lines")


def check_gds(results, level, folder):
    path = folder / f"{level}.gds"
    size = path.stat().st_size if path.is_file() else 0
    if size < 8:
        results.report(False, f"gds {level}", "missing or shorter than a GDS header")
        return
    with open(path, "rb") as data:
        head = data.read(4)
        data.seek(-4, os.SEEK_END)
        tail = data.read(4)
    results.report(head == GDS_HEAD and tail == GDS_TAIL, f"gds {level}",
                   f"{size} bytes, {'opens with HEADER' if head == GDS_HEAD else 'no HEADER record'}, "
                   f"{'ends with ENDLIB' if tail == GDS_TAIL else 'no ENDLIB record at the end'}")


def sdc_clock_ports(path):
    ports = []
    if path.is_file():
        for line in path.read_text().splitlines():
            match = re.match(r"^create_clock .*\[get_ports \{?([^}\]]+)\}?\]", line)
            if match:
                ports += match.group(1).split()
    return ports


def check_sdc_files(results, level, folder, sources):
    for mode in MODES:
        path = folder / f"{level}.{mode}.sdc"
        if not path.is_file() or path.stat().st_size == 0:
            results.report(False, f"sdc_file {level} {mode}", "missing or empty")
            continue
        lines = path.read_text().splitlines()
        faults = []
        first = lines[0]
        wanted = (level, sources.get(mode, f"{level}.{mode}.sdc"), "write_sdc", "commit ")
        if not first.startswith("#") or not all(word in first for word in wanted):
            faults.append("the first line does not name the source SDC, level, command and commit")
        for number, line in enumerate(lines, 1):
            if re.match(r"^\s*source\s", line):
                faults.append(f"line {number} sources a file: {line.strip()}")
            elif re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", line):
                faults.append(f"line {number} calls a sign-off procedure: {line.strip()}")
        if not any(line.startswith("create_clock") for line in lines):
            faults.append("no create_clock")
        results.report(not faults, f"sdc_file {level} {mode}",
                       "; ".join(faults[:3]) if faults else f"{len(lines)} lines, values resolved, sources nothing")


def clock_tree_insertion(path, clocks):
    """First value of each clock pin's max_clock_tree_path rise table, in ns."""
    found = {}
    pin = None
    in_arc = False
    with open(path, errors="replace") as lib:
        for line in lib:
            match = re.match(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                in_arc = False
            elif "timing_type" in line:
                in_arc = "max_clock_tree_path" in line
            elif in_arc and pin in clocks and pin not in found:
                values = re.search(r'values\s*\(\s*"([-0-9.eE]+)', line)
                if values:
                    found[pin] = float(values.group(1))
    return found


def check_insertion(results, level, folder):
    clocks = sdc_clock_ports(folder / f"{level}.func.sdc")
    if not clocks:
        results.report(False, f"insertion {level}", f"no clock port read from {level}.func.sdc")
        return
    figures = {}
    for corner in CORNERS:
        path = folder / f"{level}_{corner}.lib"
        found = clock_tree_insertion(path, clocks) if path.is_file() else {}
        missing = [clock for clock in clocks if clock not in found]
        results.report(not missing, f"insertion {level} {corner}",
                       f"no max_clock_tree_path on {missing}" if missing
                       else ", ".join(f"{clock} {found[clock]:.3f} ns" for clock in clocks))
        if not missing:
            figures[corner] = found
    # The fast view must not carry the slow delays, nor the typical ones.
    order = [corner for corner in CORNERS if corner in figures]
    wrong = [f"{clock} {a} {figures[a][clock]:.3f} <= {b} {figures[b][clock]:.3f}"
             for a, b in zip(order, order[1:]) for clock in clocks if figures[a][clock] <= figures[b][clock]]
    if len(order) < 2:
        results.report(False, f"corner_order {level}", "fewer than two readable views")
    else:
        results.report(not wrong, f"corner_order {level}",
                       "; ".join(wrong) if wrong else f"insertion falls from {' to '.join(order)}")


def lef_classes(lef_files):
    classes = {}
    master = None
    for path in lef_files:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"^MACRO\s+(\S+)", line)
            if match:
                master = match.group(1)
            match = re.match(r"^\s*CLASS\s+(.+?)\s*;", line)
            if match and master:
                classes[master] = " ".join(match.group(1).split())
    return classes


def netlist_instances(path):
    """Master and supply connections of each instance of a flat netlist."""
    text = Path(path).read_text()
    instances = []
    for statement in text.split(";"):
        match = re.match(r"^\s*(?:\(\*.*?\*\)\s*)?([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            instances.append((match.group(1), bool(re.search(r"\.\\?VDD\S*\s*\(|\.\\?VSS\S*\s*\(", statement))))
    return instances


def check_lvs_netlist(results, level, folder, classes):
    logic_path = folder / f"{level}.v"
    lvs_path = folder / f"{level}_lvs.v"
    if not logic_path.is_file() or not lvs_path.is_file():
        results.report(False, f"lvs_netlist {level}", "a netlist is missing")
        return
    logic = netlist_instances(logic_path)
    lvs = netlist_instances(lvs_path)

    def count(instances, kinds):
        return sum(classes.get(master) in kinds for master, _ in instances)

    spacers = count(lvs, SPACER_CLASSES)
    antennas = count(lvs, (ANTENNA_CLASS,))
    unpowered = sum(not powered for _, powered in lvs)
    faults = []
    if spacers == 0:
        faults.append("no fill, decap or tap cell")
    if count(logic, SPACER_CLASSES):
        faults.append(f"{count(logic, SPACER_CLASSES)} fill, decap or tap cells in the logic netlist")
    if antennas != count(logic, (ANTENNA_CLASS,)):
        faults.append(f"{antennas} antenna diodes, the logic netlist {count(logic, (ANTENNA_CLASS,))}")
    if len(lvs) != len(logic) + spacers:
        faults.append(f"{len(lvs)} instances, the logic netlist's {len(logic)} and {spacers} physical-only ones make {len(logic) + spacers}")
    if unpowered:
        faults.append(f"{unpowered} instances without a supply connection")
    results.report(not faults, f"lvs_netlist {level}",
                   "; ".join(faults) if faults
                   else f"{len(lvs)} instances with supplies: {len(logic)} as in the logic netlist, "
                        f"{antennas} of them antenna diodes, and {spacers} fill, decap and tap cells")


def check_schedule(results, level, folder):
    table = folder / "skew_schedule.rst"
    sinks = folder / "skew_schedule_sinks.tsv"
    if not table.is_file() or not sinks.is_file():
        results.report(False, f"schedule {level}", "skew_schedule.rst or skew_schedule_sinks.tsv missing")
        return
    rows = [line.split("\t") for line in sinks.read_text().splitlines() if line and not line.startswith("#")]
    faults = []
    if not rows or rows[0] != ["group", "sink", "clock", "planned_ns", "slow_ns", "fast_ns"]:
        faults.append("the sink table has no column line")
    body = rows[1:]
    groups = sorted({row[0] for row in body if len(row) == 6})
    unmeasured = [row[1] for row in body if len(row) != 6 or "none" in row[4:]]
    if not body:
        faults.append("no sink")
    if unmeasured:
        faults.append(f"{len(unmeasured)} sinks not measured at both corners {unmeasured[:3]}")
    listed = [group for group in groups if re.search(rf"^{re.escape(group)}\s", table.read_text(), re.M)]
    if len(listed) != len(groups):
        faults.append(f"groups {sorted(set(groups) - set(listed))} missing from skew_schedule.rst")
    results.report(not faults, f"schedule {level}",
                   "; ".join(faults) if faults else f"{len(body)} sinks in groups {' '.join(groups)}, slow and fast")


WARNING = re.compile(r"^(\[(WARNING|ERROR)\b|Warning\b|Error\b)")


def run_session(command, env, log):
    try:
        done = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, timeout=SESSION_TIMEOUT_S)
        output, status = done.stdout, done.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        status = f"timed out after {SESSION_TIMEOUT_S} s"
    log.write_text(output)
    return output, status


def judge_session(results, name, output, status, end_line, log):
    for line in output.splitlines():
        match = re.match(r"^(PASS|FAIL) (.*?): (.*)$", line)
        if match:
            results.report(match.group(1) == "PASS", match.group(2), match.group(3))
    messages = [line for line in output.splitlines() if WARNING.match(line)]
    results.report(not messages, f"messages {name}",
                   f"{len(messages)} warnings or errors, first: {messages[0]}" if messages else f"none, see {log}")
    finished = status == 0 and end_line in output.splitlines()
    results.report(finished, f"session {name}", f"exit {status}, {'finished' if finished else 'did not finish'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the levels' hand-off folders")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--work", required=True, help="folder for the sessions' logs")
    parser.add_argument("--openroad", required=True, help="openroad command line, without the script")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    args = parser.parse_args()

    out = Path(args.out)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    classes = lef_classes([os.environ.get("KIT_CELL_LEF", kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef")])
    sources = {"func": {"dmc_channel": os.environ.get("CHANNEL_SDC_FUNC", "constraints/dmc_channel.func.sdc"),
                        "trowel_dmc": os.environ.get("TOP_SDC_FUNC", "constraints/trowel_dmc.func.sdc")},
               "shift": {"dmc_channel": os.environ.get("CHANNEL_SDC_SHIFT", "constraints/dmc_channel.shift.sdc"),
                         "trowel_dmc": os.environ.get("TOP_SDC_SHIFT", "constraints/trowel_dmc.shift.sdc")}}
    results = Results()

    # Files
    for level in args.levels:
        folder = out / level
        check_files(results, level, folder)
        check_parasitics(results, level, folder)
        check_manifest(results, level, folder)
        check_gds(results, level, folder)
        check_sdc_files(results, level, folder, {mode: sources[mode][level] for mode in MODES})
        check_insertion(results, level, folder)
        check_lvs_netlist(results, level, folder, classes)
        check_schedule(results, level, folder)

    # Sessions: the views of each level, then its timing in each mode and corner
    sessions = []
    for level in args.levels:
        base = {"CHECK_LEVEL": level, "CHECK_DIR": str(out / level), "CHECK_CHANNEL_DIR": str(out / "dmc_channel")}
        sessions.append((f"{level} views", dict(base, CHECK_PART="views"), "views done"))
        for mode in MODES:
            for corner in CORNERS:
                sessions.append((f"{level} {mode} {corner}",
                                 dict(base, CHECK_PART="timing", CHECK_MODE=mode, CHECK_CORNER=corner), "timing done"))
    command = shlex.split(args.openroad) + [str(SCRIPT)]

    def start(session):
        name, settings, _ = session
        log = work / (name.replace(" ", "_") + ".log")
        return run_session(command, dict(os.environ, **settings), log) + (log,)

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for (name, _, end_line), (output, status, log) in zip(sessions, pool.map(start, sessions)):
            judge_session(results, name, output, status, end_line, log)

    print(f"handoff check: {results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
