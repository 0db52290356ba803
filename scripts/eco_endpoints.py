#!/usr/bin/env python3
# Endpoint slack of the ECO'd slice against the closed slice
import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "eco_endpoints"
MODES = ("func", "shift")
CHECKS = (("max", "SS"), ("min", "SS"), ("min", "FF"))
LOSS_LIMIT_FS = 2000
MOVE_FS = 100
LISTED = 10
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)


class CheckError(Exception):
    pass


class Log:
    def __init__(self):
        self.lines = []

    def __call__(self, text=""):
        line = f"eco_endpoints: {text}" if text else ""
        print(line, flush=True)
        self.lines.append(line)


def femtoseconds(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return round(value * 1e6)


def ps(value_fs):
    return f"{value_fs / 1000:+.3f}"


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


# Read one sign-off timing table
# The table ends with an "end" line, so a run cut short is refused.
def read_slacks(path, side):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    slacks = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        ended = ended or fields[0] == "end"
        if fields[0] != "slack":
            continue
        try:
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1") or not fields[5]:
                raise ValueError(line)
            slack = femtoseconds(fields[4])
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot parse slack line {line!r}")
        if fields[1] != side:
            continue
        key = (fields[2], fields[5])
        if key in slacks:
            raise CheckError(f"{path}:{number}: {fields[2]} endpoint {fields[5]} is listed twice")
        slacks[key] = slack
    if not ended:
        raise CheckError(f"{path} has no end line, so sign-off did not finish it")
    if not slacks:
        raise CheckError(f"{path} has no {side} slack lines")
    return slacks


def instances(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    found = {name.lstrip("\\"): cell for cell, name in INSTANCE.findall(path.read_text()) if cell != "module"}
    if not found:
        raise CheckError(f"{path} holds no cell instances")
    return found


# Find the changed cells from the two netlists
# A cell of the ECO'd netlist is changed when the closed one lacks its name
# or has another master under it. A removed cell would leave a hole in the
# cone, so it stops the check.
def changed_cells(closed, eco, log):
    before = instances(closed / "layout" / "final.v")
    after = instances(eco / "layout" / "final.v")
    removed = sorted(set(before) - set(after))
    if removed:
        raise CheckError(f"{len(removed)} cells of the closed slice are gone (first {removed[0]}), and the cone does not cover removed cells")
    added = sorted(set(after) - set(before))
    resized = sorted(name for name in before if after[name] != before[name])
    log(f"netlists: {len(before)} cells closed, {len(after)} ECO'd, {len(added)} new, {len(resized)} resized")
    if not added and not resized:
        raise CheckError("the two netlists hold the same cells, so there is no ECO to check")
    return added + resized


def trace_cone(eco, changed, out, log):
    database = eco / "layout" / "final.odb"
    if not database.is_file():
        raise CheckError(f"{database} is missing")
    listing = out / "changed_cells.txt"
    listing.write_text("".join(f"{name}\n" for name in changed))
    cone = out / "cone.txt"
    cone.unlink(missing_ok=True)
    trace_log = out / "eco_cone.log"
    env = dict(os.environ, NCS_DATABASE=str(database), NCS_CHANGED=str(listing), NCS_CONE=str(cone))
    command = ["openroad", "-no_init", "-exit", "-threads", "2", str(ROOT / "scripts" / "eco_cone.tcl")]
    log(f"tracing the cone in OpenROAD, log {trace_log}")
    try:
        with trace_log.open("w") as handle:
            status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        raise CheckError(f"cannot run openroad: {error}")
    for line in trace_log.read_text().splitlines():
        if line.startswith("eco_cone: FAIL"):
            log(line)
    if status != 0 or not cone.is_file():
        raise CheckError(f"scripts/eco_cone.tcl failed with exit status {status}, see {trace_log}")
    return cone


def read_cone(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    cone = {"changed": [], "driver": [], "register": [], "pin": set()}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] not in cone or len(fields) < 2 or not fields[1]:
            raise CheckError(f"{path}:{number}: cannot parse cone line {line!r}")
        if fields[0] == "pin":
            cone["pin"].add(fields[1])
        else:
            cone[fields[0]].append(fields[1:])
    if not cone["changed"] or not cone["pin"]:
        raise CheckError(f"{path} lists no changed cell or no pin")
    return cone


# Split one report_checks path into its rows
# A row is its leading numbers and the text after the edge mark.
def path_rows(block):
    rows = []
    for line in block.splitlines():
        tokens = line.split()
        numbers = []
        while tokens and re.fullmatch(r"-?\d+(\.\d+)?", tokens[0]):
            numbers.append(float(tokens.pop(0)))
        if tokens and tokens[0] in ("^", "v"):
            tokens.pop(0)
        if numbers:
            rows.append((numbers, " ".join(tokens)))
    return rows


def parse_path(block, report):
    start = re.search(r"^Startpoint: (\S+)", block, re.M)
    rows = path_rows(block)
    labels = [text for _, text in rows]
    if not start or "data arrival time" not in labels or "data required time" not in labels or not labels[-1].startswith("slack"):
        raise CheckError(f"{report}: a path lacks its startpoint, arrival, required time or slack")
    arrival_at = labels.index("data arrival time")
    required_at = labels.index("data required time", arrival_at)
    launch = rows[:arrival_at]

    # Find where the data path starts
    # It starts at the input delay of a port or at the startpoint's own
    # output, and the clock arrival is the time of the row before it.
    first = next((index for index, (numbers, text) in enumerate(launch)
                  if text == "input external delay" or (len(numbers) == 5 and text.startswith(start.group(1) + "/"))), None)
    if first is None:
        raise CheckError(f"{report}: no data path start for {start.group(1)}")
    path = {"start": start.group(1), "end": launch[-1][1].split(" ")[0], "launch": launch[first - 1][0][-1] if first else 0.0,
            "arrival": rows[arrival_at][0][-1], "required": rows[required_at][0][-1], "slack": rows[-1][0][-1],
            "external": 0.0, "cell": 0.0, "wire": 0.0, "wires": 0, "stages": []}
    for numbers, text in launch[first:]:
        if text == "input external delay":
            path["external"] += numbers[0]
        elif len(numbers) == 5:
            path["cell"] += numbers[3]
            path["stages"].append((numbers[3], int(numbers[0]), text))
        elif len(numbers) == 3:
            path["wire"] += numbers[1]
            path["wires"] += 1

    # Split the capture side into clock arrival and adjustments
    capture = rows[arrival_at + 1:required_at]
    clock_rows = 1
    while clock_rows < len(capture) and (len(capture[clock_rows][0]) in (3, 5) or capture[clock_rows][1].startswith("clock source")
                                         or capture[clock_rows][1].startswith("clock network")):
        clock_rows += 1
    path["edge"] = capture[0][0][-1] if capture else 0.0
    path["capture"] = capture[clock_rows - 1][0][-1] if capture else 0.0
    path["adjustments"] = [(text, numbers[0]) for numbers, text in capture[clock_rows:]]
    margin = path["arrival"] - path["required"] if "Path Type: min" in block else path["required"] - path["arrival"]
    if abs(margin - path["slack"]) > 0.0002:
        raise CheckError(f"{report}: the path to {path['end']} does not add up")
    return path


def worst_path(report, worst_fs):
    if not report.is_file():
        raise CheckError(f"{report} is missing")
    blocks = re.split(r"(?m)^(?=Startpoint: )", report.read_text())
    paths = [parse_path(block, report) for block in blocks if block.startswith("Startpoint: ")]
    if not paths:
        raise CheckError(f"{report} holds no path")
    worst = min(paths, key=lambda path: path["slack"])
    if abs(worst["slack"] * 1e6 - worst_fs) > 100:
        raise CheckError(f"{report}: worst slack {worst['slack']:.4f} ns is not the table's worst {worst_fs / 1e6:.6f} ns")
    return worst


def print_path(path, changed, log):
    def line(label, text):
        log(f"  {label:<31} {text}")

    new = [delay for delay, _, text in path["stages"] if text.split(" ")[0].rsplit("/", 1)[0] in changed]

    log("worst setup path of the ECO'd slice, func at SS:")
    line("startpoint", path["start"])
    line("endpoint", path["end"])
    line("launch clock arrival", f"{path['launch']:7.4f} ns")
    if path["external"]:
        line("input external delay", f"{path['external']:7.4f} ns")
    line("data path", f"{path['arrival'] - path['launch']:7.4f} ns from the launch clock pin")
    line("  cell delay", f"{path['cell']:7.4f} ns over {count(len(path['stages']), 'stage')}, "
         "each with the wire into it (the report lists no cell input pins)")
    line("  wire delay", f"{path['wire']:7.4f} ns into {count(path['wires'], 'listed input pin')}")
    line("  in changed cells", f"{sum(new):7.4f} ns over {count(len(new), 'stage')}")
    line("data arrival", f"{path['arrival']:7.4f} ns")
    line("capture clock arrival", f"{path['capture']:7.4f} ns (edge {path['edge']:.4f} ns, tree {path['capture'] - path['edge']:.4f} ns)")
    for text, delay in path["adjustments"]:
        line(text, f"{delay:+7.4f} ns")
    line("data required", f"{path['required']:7.4f} ns")
    line("slack", f"{path['slack']:7.4f} ns")
    for delay, fanout, text in sorted(path["stages"], reverse=True)[:3]:
        line("largest stage", f"{delay:7.4f} ns at {text}, fanout {fanout}")


# Compare every endpoint of both modes
# Setup is taken at SS and hold at SS and FF, each under its sign-off check
# name (setup, output setup, hold, output hold).
def compare(closed, eco, pins):
    rows = []
    for mode in MODES:
        for side, corner in CHECKS:
            before = read_slacks(closed / "timing" / mode / corner / "sta.tsv", side)
            after = read_slacks(eco / "timing" / mode / corner / "sta.tsv", side)
            for role, endpoint in sorted(set(before) | set(after)):
                old = before.get((role, endpoint))
                new = after.get((role, endpoint))
                delta = None if old is None or new is None else new - old
                rows.append({"mode": mode, "corner": corner, "check": role, "endpoint": endpoint,
                             "closed": old, "eco": new, "delta": delta, "inside": endpoint in pins})
    return rows


def write_table(rows, path):
    with path.open("w") as handle:
        handle.write("mode\tcorner\tcheck\tendpoint\tclosed_ns\teco_ns\tdelta_ps\tcone\n")
        for row in rows:
            values = ["-" if row[key] is None else f"{row[key] / 1e6:.6f}" for key in ("closed", "eco")]
            delta = "-" if row["delta"] is None else f"{row['delta'] / 1000:.3f}"
            handle.write(f"{row['mode']}\t{row['corner']}\t{row['check']}\t{row['endpoint']}\t"
                         f"{values[0]}\t{values[1]}\t{delta}\t{'inside' if row['inside'] else 'outside'}\n")


def where(row):
    return f"{row['endpoint']} ({row['mode']} {row['check']} at {row['corner']}, {'inside' if row['inside'] else 'outside'} the cone)"


def summarise(rows, log):
    log(f"{'mode':<6} {'check':<13} {'corner':<6} {'compared':>8} {'in cone':>8} {'moved':>6} {'nonzero':>8} "
        f"{'lost>2ps':>8} {'unmatched':>9}")
    groups = sorted({(row["mode"], row["check"], row["corner"]) for row in rows}, key=lambda group: (MODES.index(group[0]), group[2] == "FF", group[1]))
    for mode, check, corner in groups:
        group = [row for row in rows if (row["mode"], row["check"], row["corner"]) == (mode, check, corner)]
        matched = [row for row in group if row["delta"] is not None]
        log(f"{mode:<6} {check:<13} {corner:<6} {len(matched):8d} {sum(row['inside'] for row in matched):8d} "
            f"{sum(abs(row['delta']) >= MOVE_FS for row in matched):6d} {sum(row['delta'] != 0 for row in matched):8d} "
            f"{sum(not row['inside'] and row['delta'] < -LOSS_LIMIT_FS for row in matched):8d} {len(group) - len(matched):9d}")
    log("moved counts endpoints with |delta| >= 0.1 ps, nonzero those with any change of the 1 fs figure")

    matched = [row for row in rows if row["delta"] is not None]
    if not matched:
        raise CheckError("no endpoint was found in both runs")
    loss = min(matched, key=lambda row: row["delta"])
    gain = max(matched, key=lambda row: row["delta"])
    log(f"compared {len(matched)} endpoints, {sum(abs(row['delta']) >= MOVE_FS for row in matched)} moved by 0.1 ps or more, "
        f"{sum(row['delta'] != 0 for row in matched)} by any amount")
    log(f"largest loss {ps(loss['delta'])} ps at {where(loss)}")
    log(f"largest gain {ps(gain['delta'])} ps at {where(gain)}")

    unmatched = [row for row in rows if row["delta"] is None]
    for row in unmatched:
        run = "closed" if row["eco"] is None else "ECO'd"
        log(f"unmatched {row['mode']} {row['check']} endpoint {row['endpoint']} at {row['corner']}, only in the {run} slice, "
            f"{'inside' if row['inside'] else 'outside'} the cone")
    losers = sorted((row for row in matched if not row["inside"] and row["delta"] < -LOSS_LIMIT_FS), key=lambda row: row["delta"])
    log(f"{count(len(losers), 'endpoint')} outside the cone lost more than 2 ps")
    for row in losers[:LISTED]:
        log(f"  {ps(row['delta'])} ps  {row['mode']} {row['check']} at {row['corner']}  {row['endpoint']}")
    return losers, [row for row in unmatched if not row["inside"]]


def check(args):
    log = Log()
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    for name in ("endpoints.tsv", "summary.txt"):
        (out / name).unlink(missing_ok=True)
    failures = []
    try:
        log(f"closed {args.closed}")
        log(f"ECO'd  {args.eco}")
        if args.cone:
            log(f"cone given in {args.cone}")
            cone = read_cone(args.cone)
        else:
            cone = read_cone(trace_cone(args.eco, changed_cells(args.closed, args.eco, log), out, log))

        # State the cone
        # The cone holds every pin of a changed cell, every pin reached
        # forward from those pins and from the drivers of their nets, and
        # for each register whose clock pin is reached, its pins and every
        # pin reached from its outputs. Constants and disabled arcs are
        # traced through, so the cone is the same in both modes.
        clock_drivers = sum(entry[1:] == ["clock"] for entry in cone["driver"])
        log(f"cone: {count(len(cone['changed']), 'changed cell')}, {count(len(cone['driver']), 'loaded driver')} "
            f"({clock_drivers} on a clock), {count(len(cone['register']), 'register')} on a moved clock, {count(len(cone['pin']), 'pin')}")
        log("cone: the pins of the changed cells and every pin reached from them, from the drivers of their nets "
            "and from the registers clocked through that fanout")

        rows = compare(args.closed, args.eco, cone["pin"])
        for mode in MODES:
            inside = {row["endpoint"] for row in rows if row["mode"] == mode and row["inside"]}
            log(f"cone: {len(inside)} endpoints of the {mode} mode are inside")
        write_table(rows, out / "endpoints.tsv")
        log(f"wrote {len(rows)} endpoint rows to {out / 'endpoints.tsv'}")
        losers, unmatched = summarise(rows, log)
        if losers:
            failures.append(f"{count(len(losers), 'endpoint')} outside the cone lost more than 2 ps")
        if unmatched:
            failures.append(f"{count(len(unmatched), 'endpoint')} outside the cone in one run only")

        worst_fs = min(row["eco"] for row in rows if row["mode"] == "func" and row["check"].endswith("setup") and row["eco"] is not None)
        changed = {entry[0] for entry in cone["changed"]}
        print_path(worst_path(args.eco / "timing" / "func" / "SS" / "setup.rpt", worst_fs), changed, log)
    except CheckError as error:
        failures.append(f"cannot run: {error}")
    log("FAIL, " + "; ".join(failures) if failures else "PASS, no endpoint outside the cone lost more than 2 ps")
    (out / "summary.txt").write_text("\n".join(log.lines) + "\n")
    return 1 if failures else 0


# Run the committed cases
# Each case names its expected exit status and a line that the run must print.
def selftest(out):
    cases = sorted(path for path in CASES.iterdir() if (path / "expect.txt").is_file()) if CASES.is_dir() else []
    if not cases:
        print(f"eco_endpoints selftest: FAIL, no cases in {CASES}")
        return 1
    failed = 0
    for case in cases:
        status, wanted = (case / "expect.txt").read_text().splitlines()[:2]
        command = [sys.executable, str(Path(__file__).resolve()), "--closed", str(case / "closed"), "--eco", str(case / "eco"),
                   "--cone", str(case / "cone.txt"), "--out", str(out / case.name)]
        print(f"eco_endpoints selftest: case {case.name}, expecting exit {status} and '{wanted}'", flush=True)
        run = subprocess.run(command, capture_output=True, text=True)
        verdict = [line for line in run.stdout.splitlines() if "PASS" in line or "FAIL" in line]
        print(f"  exit {run.returncode}: {verdict[-1] if verdict else 'no verdict'}")
        if run.returncode != int(status) or wanted not in run.stdout or run.stderr:
            failed += 1
            print(f"  case {case.name}: FAIL")
            print(run.stdout + run.stderr)
    print(f"eco_endpoints selftest: {len(cases) - failed} of {len(cases)} cases as expected")
    print(f"eco_endpoints selftest: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Compare endpoint slack of the closed and the ECO'd slice from sign-off.")
    parser.add_argument("--closed", type=Path, help="sign-off output of the closed slice")
    parser.add_argument("--eco", type=Path, help="sign-off output of the ECO'd slice")
    parser.add_argument("--cone", type=Path, help="cone file written by scripts/eco_cone.tcl, instead of tracing it")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "own" / "eco_endpoints")
    parser.add_argument("--selftest", action="store_true", help="run the cases of tests/cases/eco_endpoints")
    args = parser.parse_args()
    if args.selftest:
        return selftest(ROOT / "build" / "own" / "eco_endpoints_selftest")
    if not args.closed or not args.eco:
        parser.error("--closed and --eco are needed")
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
