#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

KEY = "scan_shift_sim"


def report(path, lines, verdict, figure):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as out:
        for line in lines:
            out.write(line + "\n")
        out.write(f"{verdict} {KEY} {figure}\n")
    print(f"{verdict} {KEY} {figure}")
    sys.exit(0 if verdict == "PASS" else 1)


def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            raise ValueError(f"line {number}: expected chain position instance group domain")
        chain, position = int(fields[0]), int(fields[1])
        cells = chains.setdefault(chain, [])
        if position != len(cells):
            raise ValueError(f"line {number}: chain {chain} position {position} follows {len(cells) - 1}")
        cells.append(fields[2])
    if sorted(chains) != list(range(8)):
        raise ValueError(f"chains {sorted(chains)} listed, expected 0 to 7")
    for chain, cells in chains.items():
        if cells[0] != f"u_pads.scan_in_q[{chain}]_reg" or cells[-1] != f"u_pads.scan_out_q[{chain}]_reg":
            raise ValueError(f"chain {chain} runs from {cells[0]} to {cells[-1]}, not between its port registers")
    return chains


def cell(name):
    return f"dut.\\{name} "


def read_gates(path):
    text = open(path).read()
    return re.findall(r"^\s*sg13g2_slgcp_1\s+(\S+)\s*\(", text, re.M)


# CHAIN INCLUDE
# Flat netlists keep the escaped register names, so every cell is reached as an escaped identifier.
def write_include(path, chains, gates):
    offsets = []
    total = 0
    for chain in range(8):
        offsets.append(total)
        total += len(chains[chain])
    with open(path, "w") as out:
        out.write(f"localparam int CHAIN_TOTAL = {total};\n")
        out.write(f"localparam int CHAIN_MAX = {max(len(cells) for cells in chains.values())};\n\n")
        for function, values in (("chain_cells", [len(chains[c]) for c in range(8)]), ("chain_offset", offsets)):
            out.write(f"function automatic int {function}(input int chain);\n  case (chain)\n")
            for chain in range(8):
                out.write(f"    {chain}: return {values[chain]};\n")
            out.write("    default: return 0;\n  endcase\nendfunction\n\n")
        out.write(f"task automatic read_chain_state(output logic [{total - 1}:0] state);\n")
        index = 0
        for chain in range(8):
            for name in chains[chain]:
                out.write(f"  state[{index}] = {cell(name)}.Q;\n")
                index += 1
        out.write("endtask\n\n")
        out.write("task automatic count_enable_low(output int count);\n  count = 0;\n")
        for chain in range(8):
            for name in chains[chain]:
                out.write(f"  if ({cell(name)}.SCE !== 1'b1) count++;\n")
        out.write("endtask\n\n")
        for chain in range(8):
            for position, name in enumerate(chains[chain]):
                out.write(f"always @({cell(name)}.SCE) enable_changed({chain}, {position});\n")

        # Clock gates must be held open by their test enable through the shift, since the shift SDC
        # drops the checks on their GATE pins.
        out.write(f"\nlocalparam int GATE_TOTAL = {len(gates)};\n\n")
        out.write("task automatic count_gate_enable_low(output int count);\n  count = 0;\n")
        for name in gates:
            out.write(f"  if ({cell(name)}.SCE !== 1'b1) count++;\n")
        out.write("endtask\n\n")
        for index, name in enumerate(gates):
            out.write(f"always @({cell(name)}.SCE) gate_enable_changed({index});\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--vcd")
    parser.add_argument("--window", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in [args.netlist, args.chains] + args.models:
        if not os.path.isfile(path):
            report(args.report, [f"missing input {path}"], "FAIL", "not run")
    try:
        chains = read_chains(args.chains)
    except ValueError as error:
        report(args.report, [f"chain list {args.chains}: {error}"], "FAIL", "chain list unreadable")

    gates = read_gates(args.netlist)
    if not gates:
        report(args.report, [f"no clock gate (sg13g2_slgcp_1) found in {args.netlist}"], "FAIL", "netlist unreadable")

    os.makedirs(args.work, exist_ok=True)
    write_include(os.path.join(args.work, "scan_chains.svh"), chains, gates)
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
    image = os.path.join(args.work, "scan_shift.vvp")
    compile_log = os.path.join(args.work, "compile.log")
    run_log = os.path.join(args.work, "run.log")
    started = time.time()

    # COMPILE
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-I", args.work, "-s", "scan_shift_tb", "-o", image, bench,
               args.netlist] + args.models
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = open(compile_log).read().splitlines()[-10:]
        report(args.report, ["Icarus cannot compile the netlist:"] + tail, "FAIL", "netlist not simulated")
    compiled = time.time()

    # RUN
    command = ["vvp", "-n", image, f"+seed={args.seed}", f"+window={args.window}"]
    if args.vcd:
        os.makedirs(os.path.dirname(os.path.abspath(args.vcd)), exist_ok=True)
        command.append(f"+vcd={os.path.abspath(args.vcd)}")
    try:
        with open(run_log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    except subprocess.TimeoutExpired:
        report(args.report, [f"vvp did not finish in 1800 s, see {run_log}"], "FAIL", "simulation timed out")
    finished = time.time()

    lines = open(run_log).read().splitlines()
    summary = []
    for line in lines:
        if not line.startswith(("scan shift:", "chain ", "other outputs", "FIGURE", "SIM")):
            continue
        match = re.search(r"chain (\d+): cell (\d+) holds", line)
        if match:
            line += f" ({chains[int(match.group(1))][int(match.group(2))]})"
        summary.append(line)
    summary.append(f"simulator: {subprocess.run(['iverilog', '-V'], capture_output=True, text=True).stdout.splitlines()[0]}")
    summary.append(f"netlist: {os.path.abspath(args.netlist)}")
    summary.append(f"chain list: {os.path.abspath(args.chains)}")
    summary.append(f"clock gates whose test enable is checked: {len(gates)}")
    summary.append(f"compile {compiled - started:.0f} s, run {finished - compiled:.0f} s")
    cycles = next((line.split()[2] for line in lines if line.startswith("FIGURE shift_cycles")), "?")
    passed = result.returncode == 0 and "SIM PASS" in lines and not any(line.startswith("SIM FAIL") for line in lines)
    if args.vcd:
        window = next((line for line in lines if line.startswith("FIGURE shift_window")), None)
        if window is None or not os.path.isfile(args.vcd):
            summary.append(f"no activity dump written to {args.vcd}")
            passed = False
        else:
            summary.append(f"activity: {os.path.abspath(args.vcd)}, {window[len('FIGURE shift_window '):]}")
    counts = [re.search(r"(\d+) bits compared at the pads, (\d+) mismatches, (\d+) wrong", line) for line in lines]
    counts = [[int(number) for number in match.groups()] for match in counts if match]
    compared, mismatches, wrong = (sum(column) for column in zip(*counts)) if len(counts) == 8 else ("?", "?", "?")
    lengths = " ".join(str(len(chains[chain])) for chain in range(8))
    figure = (f"{mismatches} mismatches in {compared} bits at the pads and {wrong} wrong cell values, 8 chains of "
              f"{lengths} cells, {cycles} shift cycles at 20 ns, Icarus, {finished - compiled:.0f} s")
    report(args.report, summary, "PASS" if passed else "FAIL", figure)


if __name__ == "__main__":
    main()
