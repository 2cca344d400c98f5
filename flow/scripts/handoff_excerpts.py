#!/usr/bin/env python3
"""Short excerpts of one level's hand-off reports, for runs/handoff.

Usage: handoff_excerpts.py DIR REVISION LEVEL RUN OUTDIR

DIR holds the reports of flow/scripts/handoff_views.tcl and flow/scripts/handoff_histogram.tcl
(build/handoff/REVISION/LEVEL). Writes OUTDIR/REVISION_LEVEL_clock_pins.txt (the slice and SRAM clock
pins at every corner, joined by pin), REVISION_LEVEL_ports.txt (the first bit of every port bus at
every corner) and REVISION_LEVEL_histogram.txt (the sink histogram). Fails on a missing report or a
line that it cannot read.
"""
import os
import re
import sys

CORNERS = ("ss", "tt", "ff")


def read_rows(path, fields):
    if not os.path.exists(path):
        sys.exit(f"handoff_excerpts: {path} is missing")
    rows = []
    with open(path) as handle:
        header = handle.readline().split()
        if header[: len(fields)] != list(fields):
            sys.exit(f"handoff_excerpts: {path} starts with {header}, not {list(fields)}")
        for line in handle:
            if not line.strip():
                continue
            rows.append(line.rstrip("\n"))
    return rows


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    folder, revision, level, run, outdir = sys.argv[1:]
    target = f"make handoff-{revision}-{level}"
    source = f"build/handoff/{revision}/{level}"
    name = f"{revision}_{level}"

    # Clock pins of slices and SRAMs, joined by pin.
    arrivals = {}
    kinds = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"insertion_clock_pins_{corner}.rpt")
        for row in read_rows(path, ("early_ps", "late_ps", "clock", "kind", "pin")):
            parts = row.split()
            if len(parts) == 5 and re.fullmatch(r"-?[\d.]+", parts[0]):
                early, late, _clock, kind, pin = parts
                if kind in ("block", "sram"):
                    arrivals.setdefault(pin, {})[corner] = (float(early), float(late))
                    kinds[pin] = kind
            elif not re.match(r"\S+ \S+ \S+: ", row):
                sys.exit(f"handoff_excerpts: {path}: cannot read '{row}'")
    with open(os.path.join(outdir, f"{name}_clock_pins.txt"), "w") as out:
        out.write(f"Rows of {source}/insertion_clock_pins_{{ss,tt,ff}}.rpt, written by flow/scripts/handoff_views.tcl\n"
                  f"({target}) on run {run}'s final database, joined by pin by flow/scripts/handoff_excerpts.py.\n"
                  "Early and late clock arrival in ps from the block's clock pin, 5% derates included.\n\n")
        out.write("ss_early ss_late  tt_early tt_late  ff_early ff_late  kind   pin\n")
        for pin in sorted(arrivals, key=lambda p: (kinds[p], p)):
            values = arrivals[pin]
            if set(values) != set(CORNERS):
                sys.exit(f"handoff_excerpts: {pin} is missing at a corner")
            cells = "  ".join(f"{values[c][0]:<8.1f} {values[c][1]:<8.1f}" for c in CORNERS)
            out.write(f"{cells} {kinds[pin]:<6} {pin}\n")

    # Ports: the first bit of each bus and every single-bit port.
    with open(os.path.join(outdir, f"{name}_ports.txt"), "w") as out:
        out.write(f"Rows of {source}/insertion_ports_{{ss,tt,ff}}.rpt, written by flow/scripts/handoff_views.tcl\n"
                  f"({target}) on run {run}'s final database, in func; the first bit of each bus, chosen by\n"
                  "flow/scripts/handoff_excerpts.py. For each data port, the number of clock pins that capture or\n"
                  "launch it, their earliest early and latest late arrival (ps from the block's clock pin), and the\n"
                  "latest of them.\n")
        for corner in CORNERS:
            path = os.path.join(folder, f"insertion_ports_{corner}.rpt")
            rows = read_rows(path, ("port", "dir", "clock", "pins", "early_ps", "late_ps", "latest"))
            out.write(f"\n{corner}\n")
            out.write(f"{'port':<24} {'dir':<6} {'clock':<9} {'pins':>6} {'early_ps':<9} {'late_ps':<9} latest\n")
            for row in rows:
                port = row.split()[0]
                index = re.search(r"\[(\d+)\]$", port)
                if index is None or index.group(1) == "0":
                    out.write(row + "\n")

    # Histogram.
    path = os.path.join(folder, "insertion_histogram.rpt")
    if not os.path.exists(path):
        sys.exit(f"handoff_excerpts: {path} is missing")
    with open(path) as handle, open(os.path.join(outdir, f"{name}_histogram.txt"), "w") as out:
        out.write(f"Written by flow/scripts/handoff_histogram.tcl ({target}) as\n"
                  f"{source}/insertion_histogram.rpt, from the sink reports of flow/scripts/handoff_views.tcl on\n"
                  f"run {run}'s final database, copied by flow/scripts/handoff_excerpts.py. Late clock arrival in\n"
                  "10 ps bins (ps from the block's clock pin, lower bin edge), sink counts at SS, TT and FF, then the\n"
                  "summary lines of the sink reports.\n\n")
        out.write(handle.read())


if __name__ == "__main__":
    main()
