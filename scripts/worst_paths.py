# Worst paths per clock from the sign-off timing reports
import re
import sys
from pathlib import Path


def paths(report):
    text = Path(report).read_text()
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (.+)", block).group(1).strip()
        slack = re.search(r"(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block)
        if slack is None:
            sys.exit(f"worst_paths: no slack for {start} -> {end} in {report}")
        lines = block.split("data arrival time")[0].splitlines()

        # Find the data path, after the launching clock pin or the external delay
        first = 0
        for index, line in enumerate(lines):
            if "input external delay" in line or re.search(r"/CLK \(|/clk \(|/rclk \(|/wclk \(", line):
                first = index
        cells = []
        for line in lines[first + 1:]:
            found = re.match(r"\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+([\d.]+)\s+[\d.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)", line)
            if found and found.group(3) not in ("in", "out"):
                cells.append((float(found.group(1)) * 1000, found.group(2), found.group(3)))
        if not cells:
            sys.exit(f"worst_paths: no data path for {start} -> {end} in {report}")
        yield group, float(slack.group(1)) * 1000, start, end, cells


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: worst_paths.py SIGNOFF_RUN_FOLDER")
    run = Path(sys.argv[1])
    for mode in ("func", "shift"):
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            report = run / "timing" / mode / corner / f"{check}.rpt"
            if not report.exists():
                sys.exit(f"worst_paths: no report {report}")
            print(f"{mode} {check} at {corner}")
            seen = set()
            for group, slack, start, end, cells in paths(report):
                if group in seen:
                    continue
                seen.add(group)
                delay, pin, cell = max(cells)
                print(f"  {group:<12} {slack:8.1f} ps  {start} -> {end}")
                print(f"  {'':<12} {len(cells)} cells, largest {delay:.1f} ps at {pin} ({cell})")


main()
