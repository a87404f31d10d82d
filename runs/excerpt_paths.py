import re
import sys

timing, run, commit = sys.argv[1:4]
print(f"Run {run} (commit {commit}): the three worst paths of each mode and corner, taken from the setup.rpt and")
print("hold.rpt that signoff run wrote under its timing/MODE/CORNER folders, as slack in ns, start point and end")
print("point. Written by runs/excerpt_paths.py.")
for mode in ("func", "shift", "capture"):
    for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
        for kind in ("setup", "hold"):
            with open(f"{timing}/{mode}/{corner}/{kind}.rpt") as report:
                text = report.read()
            paths = []
            for block in text.split("Startpoint: ")[1:]:
                start = block.split()[0]
                end = re.search(r"Endpoint: (\S+)", block)
                slack = re.search(r"(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block)
                if not end or not slack:
                    sys.exit(f"unparsed path in {mode}/{corner}/{kind}.rpt")
                paths.append((float(slack.group(1)), start, end.group(1)))
            if not paths:
                sys.exit(f"no path in {mode}/{corner}/{kind}.rpt")
            paths.sort()
            print(f"\n{mode} {corner} {kind}")
            for slack, start, end in paths[:3]:
                print(f"  {slack:8.4f}  {start} -> {end}")
