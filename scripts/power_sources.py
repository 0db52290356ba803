#!/usr/bin/env python3
"""Write the top's supply feed points into signoff/ncs_top.toml.

The modem feeds each rail at bumps on a 50 um grid: VDD at (25 + 50 i,
25 + 50 j), VSS offset by 25 um in both directions. Each bump is a 16 um
pad. Its feed points are three points, 7 um apart along the strap, on every
M9 strap of its rail that lies wholly under the pad, or on the nearest one
where none does. The M9 straps follow flow/top/pdn.tcl: 1.6 um wide, VDD
and VSS alternating on an 8 um pitch per rail, VDD from x = 10.16 um and
VSS from x = 6.16 um.

Usage: scripts/power_sources.py [--check]
Rewrites the lines between the BEGIN and END markers of the file's [power]
table; with --check, fails if they differ from what it would write.
"""
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CONFIG = ROOT / "signoff" / "ncs_top.toml"
BEGIN = "# BEGIN feed points, written by scripts/power_sources.py"
END = "# END feed points"

DIE = (410.64, 206.4)
CORE_TOP = 204.0          # highest feed point, inside the core
STRAP_WIDTH = 1.6
STRAP_PITCH = 8.0
FIRST_STRAP = {"VDD": 10.16, "VSS": 6.16}
BUMP_PITCH = 50.0
FIRST_BUMP = {"VDD": 25.0, "VSS": 50.0}
PAD_HALF = 8.0
ALONG = (-7.0, 0.0, 7.0)


def straps(rail):
    x = FIRST_STRAP[rail]
    result = []
    while x + STRAP_WIDTH / 2 < DIE[0]:
        result.append(round(x, 2))
        x += STRAP_PITCH
    return result


def bumps(rail, size):
    first = FIRST_BUMP[rail]
    result = []
    value = first
    while value < size:
        result.append(value)
        value += BUMP_PITCH
    return result


def points(rail):
    lines = straps(rail)
    result = []
    for bump_y in bumps(rail, DIE[1]):
        for bump_x in bumps(rail, DIE[0]):
            under = [x for x in lines if abs(x - bump_x) <= PAD_HALF - STRAP_WIDTH / 2]
            if not under:
                under = [min(lines, key=lambda x: abs(x - bump_x))]
            for x in under:
                for dy in ALONG:
                    result.append((x, min(bump_y + dy, CORE_TOP)))
    return result


def block():
    text = [BEGIN]
    for rail in ("VDD", "VSS"):
        entries = points(rail)
        text.append(f"sources.{rail} = [")
        for start in range(0, len(entries), 3):
            row = ", ".join(f'["M9", {x:.2f}, {y:.1f}]' for x, y in entries[start:start + 3])
            text.append(f"  {row},")
        text.append("]")
    text.append(END)
    return text


def main():
    lines = CONFIG.read_text().split("\n")
    try:
        first = lines.index(BEGIN)
        last = lines.index(END)
    except ValueError:
        sys.exit(f"power_sources: {CONFIG} has no BEGIN and END markers")
    new = lines[:first] + block() + lines[last + 1:]
    if "--check" in sys.argv[1:]:
        if new != lines:
            sys.exit(f"power_sources: the feed points in {CONFIG} are not what this script writes")
        print("power_sources: feed points up to date")
        return
    CONFIG.write_text("\n".join(new))
    print(f"power_sources: {sum(len(points(r)) for r in ('VDD', 'VSS'))} feed points written")


if __name__ == "__main__":
    main()
