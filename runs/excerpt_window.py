import re
import sys

reports, run, commit = sys.argv[1:4]
print(f"Run {run} (commit {commit}): worst shift setup and hold at the nominal high phase of the shift clock and at")
folder = "/".join(reports.rstrip("/").split("/")[-3:])
print(f"both ends of its window, taken from the endpoint tables of make reports (...{folder}), slack in")
print("ns. Written by runs/excerpt_window.py.")
print(f"\n{'corner':7} {'high (ns)':>9}  {'setup':>7}  {'setup endpoint':40} {'hold':>7}  hold endpoint")
for corner in ("slow", "fast"):
    for phase in ("short", "nominal", "long"):
        name = "timing_shift" if phase == "nominal" else f"timing_shift_{phase}"
        with open(f"{reports}/{name}_{corner}.txt") as report:
            text = report.read()
        high = re.match(r"mode shift, corner \w+, core_clk high ([0-9.]+) ns of 20.000 ns", text)
        if not high:
            sys.exit(f"no shift waveform in the first line of {name}_{corner}.txt")
        worst = {}
        for kind, header in (("setup", "max_delay/setup group core_clk"), ("hold", "min_delay/hold group core_clk")):
            block = text.split(header, 1)
            if len(block) != 2:
                sys.exit(f"no {kind} table in {name}_{corner}.txt")
            row = re.search(r"^-+\n(\S+).*?\s(-?[0-9.]+) \((MET|VIOLATED)\)", block[1], re.M)
            if not row:
                sys.exit(f"unparsed {kind} table in {name}_{corner}.txt")
            worst[kind] = (float(row.group(2)), row.group(1))
        print(f"{corner:7} {float(high.group(1)):9.3f}  {worst['setup'][0]:7.3f}  {worst['setup'][1]:40} "
              f"{worst['hold'][0]:7.3f}  {worst['hold'][1]}")
