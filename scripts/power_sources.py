#!/usr/bin/env python3
# =============================================================================
# power_sources.py : feed points of the segment's supply straps
# =============================================================================

"""Writes the [power] sources of signoff/updraft_ring.toml between its
marker lines: one point at each crossing of a segment M7 strap with a chip
M8 strap of the same rail."""

import pathlib
import sys

CONFIG = pathlib.Path(__file__).resolve().parent.parent / "signoff" / "updraft_ring.toml"
BEGIN = "# power sources: begin (written by scripts/power_sources.py)"
END = "# power sources: end"

# Segment M7 straps (flow/scripts/pdn_updraft_ring.tcl), centres in um
STRAP_PITCH = 10.8
FIRST_STRAP = {"VDD": 4.104, "VSS": 3.080}
LAST_X = 620.0

# Chip M8 straps above the segment, one of each rail every ROW_PITCH um
ROW_PITCH = 10.8
FIRST_ROW = 5.4
LAST_Y = 120.0


def points(rail):
    xs = []
    x = FIRST_STRAP[rail]
    while x <= LAST_X:
        xs.append(x)
        x += STRAP_PITCH
    ys = []
    y = FIRST_ROW
    while y <= LAST_Y:
        ys.append(y)
        y += ROW_PITCH
    return [(x, y) for y in ys for x in xs]


def section():
    lines = [BEGIN]
    for rail in ("VDD", "VSS"):
        lines.append(f"sources.{rail} = [")
        row = []
        for x, y in points(rail):
            row.append(f'["M7", {x:.3f}, {y:.1f}]')
            if len(row) == 4:
                lines.append("  " + ", ".join(row) + ",")
                row = []
        if row:
            lines.append("  " + ", ".join(row) + ",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines)


def main():
    text = CONFIG.read_text()
    start = text.index(BEGIN)
    stop = text.index(END) + len(END)
    updated = text[:start] + section() + text[stop:]
    if "--check" in sys.argv:
        sys.exit(0 if updated == text else 1)
    CONFIG.write_text(updated)


if __name__ == "__main__":
    main()
