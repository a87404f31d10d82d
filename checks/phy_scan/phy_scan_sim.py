#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys

KEY = "phy_scan_sim"
SOURCES = ["rtl/piombino_pkg.sv", "model/piombino_model.sv", "tb/bench_pkg.sv"]


def report(path, lines, verdict, figure):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as out:
        for line in lines:
            out.write(line + "\n")
        out.write(f"{verdict} {KEY} {figure}\n")
    print(f"{verdict} {KEY} {figure}")
    sys.exit(0 if verdict == "PASS" else 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--phy-model", default="tb/phy_model.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "phy_scan_tb.sv")
    sources = SOURCES + [args.phy_model, bench]
    for path in sources:
        if not os.path.isfile(path):
            report(args.report, [f"missing input {path}"], "FAIL", "not run")
    if shutil.which("verilator") is None:
        report(args.report, ["verilator is not installed"], "FAIL", "not run")
    os.makedirs(args.work, exist_ok=True)
    objects = os.path.join(args.work, "obj")
    compile_log = os.path.join(args.work, "compile.log")
    run_log = os.path.join(args.work, "run.log")

    # COMPILE
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--Mdir", objects, "--top-module", "phy_scan_tb", "-o", "sim", "-Irtl", "-j", "2"] + sources
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = open(compile_log).read().splitlines()[-10:]
        report(args.report, ["Verilator cannot build the bench:"] + tail, "FAIL", "not simulated")

    # RUN
    try:
        with open(run_log, "w") as log:
            result = subprocess.run([os.path.join(objects, "sim")], stdout=log, stderr=subprocess.STDOUT, timeout=600)
    except subprocess.TimeoutExpired:
        report(args.report, [f"the simulation did not finish in 600 s, see {run_log}"], "FAIL", "timed out")

    lines = open(run_log).read().splitlines()
    summary = [line for line in lines if line.startswith(("SIM FAIL", "BENCH FAIL", "phy_scan:", "FIGURE"))]
    summary.append(f"PHY model: {os.path.abspath(args.phy_model)}")
    requests = next((line.split()[2] for line in lines if line.startswith("FIGURE phy_scan_requests")), "?")
    passed = result.returncode == 0 and "SIM PASS" in lines and not any(
        line.startswith(("SIM FAIL", "BENCH FAIL")) for line in lines)
    figure = f"{requests} LREQ requests decoded from 4000 cycles of scan data in test mode"
    report(args.report, summary, "PASS" if passed else "FAIL", figure)


if __name__ == "__main__":
    main()
