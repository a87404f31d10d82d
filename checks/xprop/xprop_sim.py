#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

KEY = "xprop_sim"
DRIVING_PADS = 36                      # 25 outputs, spi_miso, phy_ctl[1:0] and phy_d[7:0]
PAD_CELL = re.compile(r"^\s*(sg13g2_IOPad(Out|TriOut|InOut)\w*)\s+(\\\S+|\S+)\s*\(")


def report(path, lines, verdict, figure):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as out:
        for line in lines:
            out.write(line + "\n")
        out.write(f"{verdict} {KEY} {figure}\n")
    print(f"{verdict} {KEY} {figure}")
    sys.exit(0 if verdict == "PASS" else 1)


def find_pads(netlist):
    pads = []
    for line in open(netlist):
        match = PAD_CELL.match(line)
        if match:
            pads.append((match.group(2), match.group(3).lstrip("\\")))
    return pads


# PAD INCLUDE
# An output pad is judged on its data pin. A tri-state or bidirectional pad is judged on its enable,
# and on its data pin while enabled, because a released pad is meant to float.
def write_include(path, pads):
    with open(path, "w") as out:
        out.write(f"localparam int OUTPUT_PADS = {len(pads)};\n\n")
        out.write("task automatic check_pads();\n")
        for kind, name in pads:
            cell = f"dut.\\{name} "
            if kind == "Out":
                out.write(f'  if (^{cell}.c2p === 1\'bx) pad_unknown("{name}", "c2p", {cell}.c2p);\n')
            else:
                out.write(f'  if (^{cell}.c2p_en === 1\'bx) pad_unknown("{name}", "c2p_en", {cell}.c2p_en);\n')
                out.write(f'  else if ({cell}.c2p_en === 1\'b1 && ^{cell}.c2p === 1\'bx) '
                          f'pad_unknown("{name}", "c2p", {cell}.c2p);\n')
        out.write("endtask\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    for path in [args.netlist] + args.models:
        if not os.path.isfile(path):
            report(args.report, [f"missing input {path}"], "FAIL", "not run")
    pads = find_pads(args.netlist)
    if len(pads) != DRIVING_PADS:
        report(args.report, [f"{len(pads)} output, tri-state and bidirectional pads in the netlist"], "FAIL",
               f"{len(pads)} driving pads found, expected {DRIVING_PADS}")
    os.makedirs(args.work, exist_ok=True)
    write_include(os.path.join(args.work, "output_pads.svh"), pads)
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "xprop_tb.sv")
    image = os.path.join(args.work, "xprop.vvp")
    compile_log = os.path.join(args.work, "compile.log")
    run_log = os.path.join(args.work, "run.log")
    started = time.time()

    # COMPILE
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-I", args.work, "-s", "xprop_tb", "-o", image, bench,
               args.netlist] + args.models
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = open(compile_log).read().splitlines()[-10:]
        report(args.report, ["Icarus cannot compile the netlist:"] + tail, "FAIL", "netlist not simulated")
    compiled = time.time()

    # RUN
    try:
        with open(run_log, "w") as log:
            result = subprocess.run(["vvp", "-n", image], stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    except subprocess.TimeoutExpired:
        report(args.report, [f"vvp did not finish in 1800 s, see {run_log}"], "FAIL", "simulation timed out")
    finished = time.time()

    lines = open(run_log).read().splitlines()
    summary = [line for line in lines if line.startswith(("xprop:", "checks ", "FIGURE", "SIM")) or " pads sampled " in line]
    summary.append(f"simulator: {subprocess.run(['iverilog', '-V'], capture_output=True, text=True).stdout.splitlines()[0]}")
    summary.append(f"netlist: {os.path.abspath(args.netlist)}")
    summary.append(f"compile {compiled - started:.0f} s, run {finished - compiled:.0f} s")
    unknown = next((line.split()[2] for line in lines if line.startswith("FIGURE xprop_unknown")), "?")
    passed = result.returncode == 0 and "SIM PASS" in lines and not any(line.startswith("SIM FAIL") for line in lines)
    figure = (f"{unknown} unknown values on {len(pads)} driving pads over 4000 core cycles from 16 after reset, "
              f"Icarus four-state, {finished - compiled:.0f} s")
    report(args.report, summary, "PASS" if passed else "FAIL", figure)


if __name__ == "__main__":
    main()
