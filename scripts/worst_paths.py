#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

ROW = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?([\d.]+)?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split(" (")[0].strip()
        end = next(line for line in lines if line.startswith("Endpoint: ")).split(": ", 1)[1].split(" (")[0].strip()
        group = next(line for line in lines if line.startswith("Path Group: ")).split(": ", 1)[1].strip()
        slack = None
        for line in lines:
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
        if slack is None:
            raise ValueError(f"path from {start} has no slack line")
        yield {"start": start, "end": end, "group": group, "slack": slack, "lines": lines}


def stages(lines):
    """Rows of the arrival part: clock rows up to the launch pin, then the data rows."""
    rows = []
    for line in lines:
        if "data arrival time" in line:
            break
        match = ROW.match(line)
        if match:
            rows.append((float(match.group(2)), float(match.group(3)), match.group(5), match.group(6) or ""))
    return rows


def capture_arrival(lines):
    seen_arrival = False
    for line in lines:
        if "data arrival time" in line:
            seen_arrival = True
            continue
        if not seen_arrival:
            continue
        match = ROW.match(line)
        if match and match.group(5).endswith(("/CLK", "/clk", "/wclk", "/rclk")):
            return float(match.group(3))
    return None


def excerpt(report, kind):
    worst = min(paths(report.read_text()), key=lambda path: path["slack"])
    rows = stages(worst["lines"])
    launch = None
    data = rows
    for index, row in enumerate(rows):
        if row[2].startswith(worst["start"] + "/"):
            launch = row[1]
            data = rows[index + 1:]
            break
        if row[2] == worst["start"] and row[3] == "in":
            launch = rows[index - 1][1] if index else 0.0
            data = rows[index:]
            break
    capture = capture_arrival(worst["lines"])
    heavy = sorted(data, key=lambda row: row[0], reverse=True)[:4]
    out = [f"{kind}: slack {worst['slack'] * 1000:+.1f} ps, group {worst['group']}",
           f"  start {worst['start']}" + (f", launch clock {launch * 1000:.1f} ps" if launch is not None else ""),
           f"  end   {worst['end']}" + (f", capture clock {capture * 1000:.1f} ps" if capture is not None else ""),
           f"  data path {len(data)} stages, arrival {data[-1][1] * 1000:.1f} ps" if data else "  data path empty",
           "  largest stages: " + ", ".join(f"{row[2]} ({row[3]}) {row[0] * 1000:.1f} ps" for row in heavy)]
    return worst["slack"], "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run folder, build/signoff/NAME")
    args = parser.parse_args()
    timing = pathlib.Path(args.run) / "timing"
    found = False
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        results = []
        for report in sorted(timing.glob(f"*/{corner}/{check}.rpt")):
            results.append(excerpt(report, f"{report.parent.parent.name} {corner} {check}"))
        if not results:
            print(f"FAIL no {check}.rpt at {corner} under {timing}")
            sys.exit(1)
        found = True
        print(min(results)[1])
    return 0 if found else 1


if __name__ == "__main__":
    sys.exit(main())
