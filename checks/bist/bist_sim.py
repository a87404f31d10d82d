#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time

KEY = "bist_sim"


def report(path, lines, verdict, figure):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as out:
        for line in lines:
            out.write(line + "\n")
        out.write(f"{verdict} {KEY} {figure}\n")
    print(f"{verdict} {KEY} {figure}")
    sys.exit(0 if verdict == "PASS" else 1)


def figure_of(lines, name):
    return next((line.split()[2] for line in lines if line.startswith(f"FIGURE {name} ")), "?")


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
    os.makedirs(args.work, exist_ok=True)
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "bist_tb.sv")
    image = os.path.join(args.work, "bist.vvp")
    compile_log = os.path.join(args.work, "compile.log")
    run_log = os.path.join(args.work, "run.log")
    started = time.time()

    # COMPILE
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "bist_tb", "-o", image, bench, args.netlist] + args.models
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
    summary = [line for line in lines if line.startswith(("BIST_RESULT", "FIGURE", "SIM"))]
    summary.append(f"simulator: {subprocess.run(['iverilog', '-V'], capture_output=True, text=True).stdout.splitlines()[0]}")
    summary.append(f"netlist: {os.path.abspath(args.netlist)}")
    summary.append(f"compile {compiled - started:.0f} s, run {finished - compiled:.0f} s")
    passed = result.returncode == 0 and "SIM PASS" in lines and not any(line.startswith("SIM FAIL") for line in lines)
    figure = (f"{figure_of(lines, 'bist_us')} us March C- over 12 SRAMs, {figure_of(lines, 'bist_core_cycles')} core "
              f"cycles, Icarus, {finished - compiled:.0f} s")
    report(args.report, summary, "PASS" if passed else "FAIL", figure)


if __name__ == "__main__":
    main()
