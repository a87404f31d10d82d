#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift_sim  # noqa: E402

KEY = "scan_shift_sdf"
SEPARATOR = "__"
MARKER = "sdf_end_marker"
MARKER_DELAYS = (1.234, 2.345)


class InputError(Exception):
    pass


def report(path, lines, verdict, figure):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as out:
        for line in lines:
            out.write(line + "\n")
        out.write(f"{verdict} {KEY} {figure}\n")
    print(f"{verdict} {KEY} {figure}")
    sys.exit(0 if verdict == "PASS" else 1)


def flat_name(name):
    return name.replace(".", SEPARATOR)


# KIT MODELS
# Icarus stops on an ifnone condition of an edge-sensitive path, so the condition is dropped and
# the path stays unconditional. The kit's 10 ps precision would round every annotated delay, so the
# copies run at 1 ps. The tristate pad models have no path from the enable to the pad, which the
# Liberty times, so one is added for the SDF to set.
def copy_model(source, target):
    text = open(source).read()
    text, ifnone = re.subn(r"^(\s*)ifnone\s*$", r"\1", text, flags=re.M)
    text = re.sub(r"`timescale\s+1ns\s*/\s*10ps", "`timescale 1ns/1ps", text)
    text, enables = re.subn(r"^(\s*)(if \(c2p_en == 1'b1\)\s*\n\s*\(c2p => pad\) = 0;)$", r"\1\2\n\1(c2p_en => pad) = 0;",
                            text, flags=re.M)
    with open(target, "w") as out:
        out.write(text)
    return ifnone, enables


# NETLIST
# Escaped names keep the dots of the hierarchy (u_pads.scan_in_q[0]_reg), and Icarus splits SDF
# instance names at every dot, so the dots become a double underscore in the copies of the netlist,
# the SDF and the chain list.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    return TOKEN.findall(text)


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def emit(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Netlist:
    def __init__(self, path):
        self.head = []
        self.instances = []       # [celltype, name, [[pin, [element, ...]], ...]]
        self.tail = []
        self.names = set()
        self.parse(path)
        self.pins = {}            # (instance, pin, bit) -> (instance index, connection index, element index)
        self.net_pins = collections.defaultdict(list)
        for index, (_, name, connections) in enumerate(self.instances):
            for number, (pin, elements) in enumerate(connections):
                width = len(elements)
                for position, element in enumerate(elements):
                    bit = width - 1 - position if width > 1 else None
                    self.pins[(name, pin, bit)] = (index, number, position)
                    self.net_pins[element].append((name, pin, bit))

    def parse(self, path):
        statement = []
        header = True
        for line in open(path):
            stripped = line.strip()
            if header:
                self.head.append(line)
                header = not stripped.endswith(");")
                continue
            if statement or re.match(r"^[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\(", stripped):
                statement.append(line)
                if stripped.endswith(");"):
                    self.instances.append(self.parse_instance("".join(statement)))
                    statement = []
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;", stripped)
            if declaration:
                self.names.add(identifier(declaration.group(3)))
                self.head.append(line)
            elif stripped.startswith("endmodule"):
                self.tail.append(line)
            elif stripped == "":
                self.head.append(line)
            else:
                raise InputError(f"netlist line not understood: {stripped[:120]}")
        if not self.instances:
            raise InputError("no cell instances found")

    def parse_instance(self, text):
        words = tokens(text)
        celltype, name = words[0], identifier(words[1])
        self.names.add(name)
        if words[2] != "(" or words[-2:] != [")", ";"]:
            raise InputError(f"instance {name}: statement not understood")
        connections = []
        index = 3
        while index < len(words) - 2:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                raise InputError(f"instance {name}: connection not understood near {' '.join(words[index:index + 4])}")
            pin = words[index + 1]
            depth = 1
            cursor = index + 3
            body = []
            while depth:
                word = words[cursor]
                if word == "(":
                    depth += 1
                elif word == ")":
                    depth -= 1
                if depth:
                    body.append(word)
                cursor += 1
            connections.append([pin, self.parse_elements(name, pin, body)])
            index = cursor
        return [celltype, name, connections]

    @staticmethod
    def parse_elements(name, pin, body):
        if not body:
            return []
        if body[0] == "{":
            if body[-1] != "}":
                raise InputError(f"instance {name} pin {pin}: concatenation not understood")
            body = body[1:-1]
        elements = []
        current = []
        for word in body + [","]:
            if word == ",":
                if current:
                    elements.append(net_text(current))
                current = []
            else:
                current.append(word)
        return elements


def net_text(words):
    name = identifier(words[0])
    if len(words) == 1:
        return (name, None)
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return (name, int(words[2]))
    raise InputError(f"net expression not understood: {' '.join(words)}")


def net_emit(net):
    name, bit = net
    if re.fullmatch(r"\d+'.*", name):
        return name
    return emit(flat_name(name)) + (f"[{bit}]" if bit is not None else "")


# SDF
def sdf_name(text):
    return text.replace("\\", "")


def split_pin(text):
    text = sdf_name(text)
    owner, _, pin = text.rpartition("/")
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    bit = int(match.group(2)) if match else None
    pin = match.group(1) if match else pin
    return owner, pin, bit


def pick(triple, choose):
    fields = triple.split(":")
    if len(fields) == 1:
        fields = fields * 3
    if len(fields) != 3:
        raise InputError(f"delay ({triple}) not understood")
    value = fields[2] if choose == "max" else fields[0]
    if value == "":
        raise InputError(f"delay ({triple}) has no {choose} value")
    return float(value)


def read_sdf(path):
    header = []
    cells = []
    interconnects = []
    text = open(path).read()
    body = text.split("\n (CELL\n")
    header = body[0]
    for number, block in enumerate(body[1:]):
        if number == len(body) - 2:
            block = block.rstrip()
            if not block.endswith(")"):
                raise InputError("the SDF does not end with its closing parenthesis")
            block = block[:-1]
        celltype = re.search(r'\(CELLTYPE "([^"]+)"\)', block)
        instance = re.search(r"\(INSTANCE ?([^)]*)\)", block)
        if not celltype or not instance:
            raise InputError(f"CELL entry {number + 1} without CELLTYPE or INSTANCE")
        if instance.group(1) == "":
            for line in block.splitlines():
                line = line.strip()
                if line.startswith("(INTERCONNECT"):
                    match = re.fullmatch(r"\(INTERCONNECT (\S+) (\S+) ((?:\([^()]*\)\s*)+)\)", line)
                    if not match:
                        raise InputError(f"INTERCONNECT entry not understood: {line}")
                    interconnects.append((match.group(1), match.group(2), re.findall(r"\(([^()]*)\)", match.group(3))))
                elif line and not re.fullmatch(r"\(CELLTYPE .*\)|\(INSTANCE\)|\(DELAY|\(ABSOLUTE|\)+", line):
                    raise InputError(f"entry of the top cell not understood: {line}")
        else:
            cells.append((celltype.group(1), instance.group(1), " (CELL\n" + block.rstrip() + "\n"))
    return header, cells, interconnects


# WIRE DELAYS
# Icarus looks up both pins of each INTERCONNECT entry by name in the flat top scope, about 10 ms a
# lookup. The same driver to load delays go into the netlist copy instead: each load pin moves to a
# wire of its own, driven from the net through a continuous assignment with the entry's rise and
# fall delays. Where the load is an output port, the driving pad pin moves instead, which the net's
# other pins must allow.
def place_wire_delays(netlist, interconnects, choose):
    counts = collections.Counter()
    unexplained = []
    assigns = []
    moved = set()
    for source, target, triples in interconnects:
        source_owner, source_pin, source_bit = split_pin(source)
        target_owner, target_pin, target_bit = split_pin(target)
        if source_owner.startswith("IO_BOND_") or target_owner.startswith("IO_BOND_"):
            counts["to a bond pad, which has no model"] += 1
            continue
        try:
            delays = [pick(triple, choose) for triple in triples]
        except InputError as error:
            unexplained.append(f"{source} {target}: {error}")
            continue
        if len(delays) not in (1, 2) or min(delays) < 0.0:
            unexplained.append(f"{source} {target}: delays {triples} not usable")
            continue
        if len(delays) == 1:
            delays = delays * 2
        source_net = pin_net(netlist, source_owner, source_pin, source_bit)
        target_net = pin_net(netlist, target_owner, target_pin, target_bit)
        if source_net is None or target_net is None or source_net != target_net:
            unexplained.append(f"{source} {target}: pins not on one net of the netlist")
            continue
        if max(delays) == 0.0:
            counts["zero delay, pins left on their net"] += 1
            continue
        if target_owner:
            key = (target_owner, target_pin, target_bit)
            moved_name = (f"sdf_wire{SEPARATOR}{len(assigns)}", None)
            place = netlist.pins[key]
            if key in moved:
                unexplained.append(f"{source} {target}: a second entry into one load pin")
                continue
            moved.add(key)
            netlist.instances[place[0]][2][place[1]][1][place[2]] = moved_name
            assigns.append((moved_name, source_net, delays, target_owner))
            counts["between cell pins or from a port, written into the netlist"] += 1
        else:
            others = [pin for pin in netlist.net_pins[source_net] if pin != (source_owner, source_pin, source_bit)]
            if others:
                unexplained.append(f"{source} {target}: the port's net has other pins {others[:3]}")
                continue
            key = (source_owner, source_pin, source_bit)
            moved_name = (f"sdf_wire{SEPARATOR}{len(assigns)}", None)
            place = netlist.pins[key]
            netlist.instances[place[0]][2][place[1]][1][place[2]] = moved_name
            assigns.append((target_net, moved_name, delays, None))
            counts["to an output port, written into the netlist"] += 1
    return assigns, counts, unexplained


def pin_net(netlist, owner, pin, bit):
    if not owner:
        return (pin, bit)
    key = (owner, pin, bit)
    if key not in netlist.pins:
        return None
    index, number, position = netlist.pins[key]
    return netlist.instances[index][2][number][1][position]


# CELL SCOPES
# Icarus finds each SDF instance by a linear search of its parent scope, so the annotation time grows
# with the square of the cells in one scope (24 min for the flat netlist). The netlist copy keeps every
# cell and connection but places the cells in order into modules of BUCKET_CELLS each, with a port
# for every net that leaves the module. The wire delay of a load pin sits in the load's module.
BUCKET_CELLS = 256


def read_directions(paths):
    directions = collections.defaultdict(dict)
    module = None
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([^;]*);", line)
            if match and module:
                for name in match.group(2).split(","):
                    directions[module][name.strip()] = match.group(1)
            if re.match(r"\s*endmodule", line):
                module = None
    return directions


def inner_name(net):
    name, bit = net
    return emit(flat_name(name) + (f"[{bit}]" if bit is not None else ""))


def write_netlist(netlist, assigns, path, directions):
    places = {}
    buckets = collections.defaultdict(lambda: {"cells": [], "assigns": []})
    for index, (celltype, name, _) in enumerate(netlist.instances):
        if celltype not in directions:
            raise InputError(f"no model gives the pins of {celltype}")
        bucket = f"sdf_bucket_{index // BUCKET_CELLS}"
        places[name] = bucket
        buckets[bucket]["cells"].append(index)
    top_assigns = []
    for entry in assigns:
        if entry[3] is None:
            top_assigns.append(entry)
        else:
            buckets[places[entry[3]]]["assigns"].append(entry)

    # nets by the scopes that use and drive them
    users = collections.defaultdict(set)
    drivers = collections.defaultdict(set)
    ports = {}
    for line in netlist.head:
        match = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", line)
        if match:
            name = identifier(match.group(4))
            bits = [None] if match.group(2) is None else range(int(match.group(3)), int(match.group(2)) + 1)
            for bit in bits:
                ports[(name, bit)] = match.group(1)
                users[(name, bit)].add("top")
                if match.group(1) != "output":
                    drivers[(name, bit)].add("top")
    for bucket, content in buckets.items():
        for index in content["cells"]:
            celltype, _, connections = netlist.instances[index]
            for pin, elements in connections:
                direction = directions[celltype].get(pin)
                if direction is None:
                    raise InputError(f"{celltype} has no pin {pin} in its model")
                for element in elements:
                    users[element].add(bucket)
                    if direction != "input":
                        drivers[element].add(bucket)
        for target, source, _, _ in content["assigns"]:
            users[target].add(bucket)
            users[source].add(bucket)
            drivers[target].add(bucket)
    for target, source, _, _ in top_assigns:
        users[target].add("top")
        users[source].add("top")
        drivers[target].add("top")

    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for bucket, content in buckets.items():
            nets = sorted({net for net in users if bucket in users[net]}, key=lambda net: (net[0], net[1] or 0))
            crossing = [net for net in nets if users[net] != {bucket}]
            out.write(f"\nmodule {bucket} ({', '.join(inner_name(net) for net in crossing)});\n")
            for net in nets:
                if net not in crossing:
                    out.write(f" wire {inner_name(net)};\n")
                elif bucket in drivers[net] and drivers[net] - {bucket}:
                    out.write(f" inout {inner_name(net)};\n")
                elif bucket in drivers[net]:
                    out.write(f" output {inner_name(net)};\n")
                else:
                    out.write(f" input {inner_name(net)};\n")
            for index in content["cells"]:
                celltype, name, connections = netlist.instances[index]
                parts = []
                for pin, elements in connections:
                    texts = [inner_name(element) for element in elements]
                    if not texts:
                        parts.append(f".{pin}()")
                    elif len(texts) == 1 and not pin_is_bus(netlist, name, pin):
                        parts.append(f".{pin}({texts[0]})")
                    else:
                        parts.append(f".{pin}({{{', '.join(texts)}}})")
                out.write(f" {celltype} {emit(flat_name(name))} ({', '.join(parts)});\n")
            for target, source, (rise, fall), _ in content["assigns"]:
                out.write(f" assign #({rise:.4f}, {fall:.4f}) {inner_name(target)} = {inner_name(source)};\n")
            out.write("endmodule\n")
            content["ports"] = crossing

        # top
        out.write("\n")
        for line in netlist.head:
            if re.match(r"^\s*wire\s", line):
                continue
            out.write(re.sub(r"\\(\S+)", lambda match: "\\" + flat_name(match.group(1)), line))
        for net in sorted(users, key=lambda net: (net[0], net[1] or 0)):
            if net not in ports and len(users[net]) > 1:
                out.write(f" wire {net_emit(net)};\n")
        for bucket, content in buckets.items():
            out.write(f" {bucket} {bucket} ({', '.join(net_emit(net) for net in content['ports'])});\n")
        for target, source, (rise, fall), _ in top_assigns:
            out.write(f" assign #({rise:.4f}, {fall:.4f}) {net_emit(target)} = {net_emit(source)};\n")
        for line in netlist.tail:
            out.write(line)
    return places


def pin_is_bus(netlist, name, pin):
    return (name, pin, None) not in netlist.pins


# The top cell's entries are all INTERCONNECT. Every cell is reached from the bench's scope, and the
# bench's marker cell comes last. Icarus evaluates no timing check and its parser stops on the
# SRAMs' conditional ones, so the TIMINGCHECK blocks are left out. Nor does it parse a bus bit in an
# IOPATH, so the SRAMs' clock to output entries become one entry for the bus, at the corner's end
# of the bits' delays. The SRAMs are not read in shift.
BUS_PATH = re.compile(r"^\s*\(IOPATH (\S+) (\w+)\[(\d+)\] ((?:\([^()]*\)\s*)+)\)\n", re.M)


def merge_bus_paths(block, choose):
    paths = collections.defaultdict(list)
    for match in BUS_PATH.finditer(block):
        paths[(match.group(1), match.group(2))].append(re.findall(r"\(([^()]*)\)", match.group(4)))
    if not paths:
        return block, 0
    block = BUS_PATH.sub("", block)
    entries = []
    for (source, bus), delays in paths.items():
        ends = []
        for column in zip(*delays):
            values = [pick(triple, choose) for triple in column]
            end = max(values) if choose == "max" else min(values)
            ends.append(f"({end:.4f}::{end:.4f})")
        entries.append(f"    (IOPATH {source} {bus} {' '.join(ends)})\n")
    block = block.replace("   (ABSOLUTE\n", "   (ABSOLUTE\n" + "".join(entries), 1)
    return block, sum(len(delays) for delays in paths.values())


def write_sdf(header, cells, path, choose, places):
    count = collections.Counter()
    with open(path, "w") as out:
        out.write(header.replace('(DESIGN "piombino")', '(DESIGN "scan_shift_sdf_tb")').rstrip() + "\n")
        for celltype, instance, block in cells:
            name = f"dut/{places[sdf_name(instance)]}/" + instance.replace("\\.", SEPARATOR)
            block = block.replace(f"(INSTANCE {instance})", f"(INSTANCE {name})")
            block, checks = re.subn(r"\n  \(TIMINGCHECK\n.*?\n  \)(?=\n)", "", block, flags=re.S)
            count["TIMINGCHECK blocks left out"] += checks
            block, bits = merge_bus_paths(block, choose)
            count["bus bit IOPATH entries merged into one for their bus"] += bits
            block, conditions = re.subn(r"(?<=[^&])&(?=[^&])", "&&", block)
            count["conditions rewritten from & to &&"] += conditions
            count["IOPATH"] += block.count("(IOPATH")
            count["COND"] += block.count("(COND")
            out.write(block)
        rise, fall = MARKER_DELAYS
        out.write(f' (CELL\n  (CELLTYPE "sg13g2_buf_1")\n  (INSTANCE {MARKER})\n  (DELAY\n   (ABSOLUTE\n'
                  f"    (IOPATH A X ({rise:.4f}::{rise:.4f}) ({fall:.4f}::{fall:.4f}))\n   )\n  )\n )\n)\n")
    return count


# CHAIN INCLUDE
def write_include(directory, chains, groups, sdf, highs, places):
    buckets = {flat_name(name): bucket for name, bucket in places.items()}

    def cell(name):
        return f"dut.{buckets[name]}.{emit(name)}"

    offsets = []
    total = 0
    for chain in range(8):
        offsets.append(total)
        total += len(chains[chain])
    with open(os.path.join(directory, "scan_chains.svh"), "w") as out:
        out.write(f'`define SDF_FILE "{sdf}"\n\n')
        out.write(f"localparam int PASSES = {len(highs)};\n\n")
        out.write("function automatic real high_phase(input int pass);\n  case (pass)\n")
        for index, high in enumerate(highs):
            out.write(f"    {index}: return {high:.3f};\n")
        out.write("    default: return 10.0;\n  endcase\nendfunction\n\n")
        out.write(f"localparam int CHAIN_TOTAL = {total};\n")
        out.write(f"localparam int CHAIN_MAX = {max(len(cells) for cells in chains.values())};\n\n")
        for function, values in (("chain_cells", [len(chains[c]) for c in range(8)]), ("chain_offset", offsets)):
            out.write(f"function automatic int {function}(input int chain);\n  case (chain)\n")
            for chain in range(8):
                out.write(f"    {chain}: return {values[chain]};\n")
            out.write("    default: return 0;\n  endcase\nendfunction\n\n")
        out.write(f"byte cell_groups [{total}];\n\ninitial begin\n")
        index = 0
        for chain in range(8):
            for position in range(len(chains[chain])):
                out.write(f"  cell_groups[{index}] = {groups[chain][position]};\n")
                index += 1
        out.write("end\n\n")
        out.write("function automatic int cell_group(input int chain, input int position);\n")
        out.write("  return cell_groups[chain_offset(chain) + position];\nendfunction\n\n")
        out.write(f"task automatic read_group_state(input int group, output logic [{total - 1}:0] state);\n")
        out.write("  state = 'x;\n  case (group)\n")
        for group in range(4):
            out.write(f"    {group}: begin\n")
            index = 0
            for chain in range(8):
                for position, name in enumerate(chains[chain]):
                    if groups[chain][position] == group:
                        out.write(f"      state[{index}] = {cell(name)}.Q;\n")
                    index += 1
            out.write("    end\n")
        out.write("  endcase\nendtask\n\n")
        out.write("task automatic count_enable_low(output int count);\n  count = 0;\n")
        for chain in range(8):
            for name in chains[chain]:
                out.write(f"  if ({cell(name)}.SCE !== 1'b1) count++;\n")
        out.write("endtask\n")
        out.write("\nwire [3:0] group_clock = {" + ", ".join(
            f"{cell(f'u_clk{SEPARATOR}u_stagger_{group}{SEPARATOR}u_cell')}.X" for group in (3, 2, 1, 0)) + "};\n")
        out.write(f"wire fall_latch_q = {cell(f'u_clk{SEPARATOR}u_fall_latch')}.Q;\n\n")
    with open(os.path.join(directory, "scan_cells.svh"), "w") as out:
        for chain in range(8):
            for position, name in enumerate(chains[chain]):
                out.write(f"always @({cell(name)}.SCE) enable_changed({chain}, {position});\n")
        firsts = {}
        for chain in range(8):
            for position, name in enumerate(chains[chain]):
                firsts.setdefault((chain, groups[chain][position]), name)
        for (chain, group), name in sorted(firsts.items()):
            out.write(f"initial begin\n  wait (first_edge >= 0.0);\n  @(posedge {cell(name)}.CLK);\n")
            out.write(f"  arrival({group});\nend\n\n")


def read_groups(path):
    groups = collections.defaultdict(list)
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and not line.startswith("#"):
            groups[int(fields[0])].append(int(fields[3]))
    return groups


# MESSAGES OF THE RUN
def sdf_messages(lines):
    messages = collections.Counter()
    for line in lines:
        match = re.match(r"SDF (ERROR|WARNING): [^:]*:(?:\d+:)? ?(.*)", line)
        if not match:
            match = re.match(r"(?:VPI )?(ERROR|[Ee]rror|WARNING|[Ww]arning): (.*)", line)
        if match:
            kind, text = match.groups()
            messages[(kind.upper(), re.sub(r"\d+", "N", text)[:160])] += 1
    return messages


# Both corners' reports in one, judged on their last lines.
def join(paths, target):
    lines = []
    verdicts = []
    for path in paths:
        text = open(path).read().splitlines() if os.path.isfile(path) else [f"missing report {path}"]
        last = text[-1] if text else ""
        match = re.fullmatch(rf"(PASS|FAIL) {KEY} (.+)", last)
        verdicts.append((match.group(1), match.group(2)) if match else ("FAIL", f"no verdict in {path}"))
        lines += text[:-1] if match else text
    verdict = "PASS" if all(verdict == "PASS" for verdict, _ in verdicts) else "FAIL"
    report(target, lines, verdict, "; ".join(figure for _, figure in verdicts))


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--join":
        join(sys.argv[2:-1], sys.argv[-1])
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=["slow", "fast"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--high", nargs="+", type=float, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--annotation-timeout", type=int, default=2 * 3600)
    parser.add_argument("--timeout", type=int, default=5 * 3600)
    args = parser.parse_args()
    corner = args.corner
    passes = ", ".join(f"{high:.2f}" for high in args.high)

    for path in [args.netlist, args.chains, args.sdf] + args.models:
        if not os.path.isfile(path):
            report(args.report, [f"missing input {path}"], "FAIL", f"{corner}, not run")
    try:
        chains = scan_shift_sim.read_chains(args.chains)
    except ValueError as error:
        report(args.report, [f"chain list {args.chains}: {error}"], "FAIL", f"{corner}, chain list unreadable")
    groups = read_groups(args.chains)
    choose = "max" if corner == "slow" else "min"
    summary = [f"corner {corner}, {choose} of each SDF triple, high phases {passes} ns"]
    started = time.time()

    # COPIES
    os.makedirs(args.work, exist_ok=True)
    models = []
    for source in args.models:
        target = os.path.join(args.work, os.path.basename(source))
        ifnone, enables = copy_model(source, target)
        models.append(target)
        if ifnone:
            summary.append(f"model {os.path.basename(source)}: {ifnone} ifnone conditions dropped")
        if enables:
            summary.append(f"model {os.path.basename(source)}: enable to pad path added in {enables} tristate pads")
    netlist_copy = os.path.join(args.work, "piombino.v")
    sdf_copy = os.path.abspath(os.path.join(args.work, "piombino.sdf"))
    try:
        netlist = Netlist(args.netlist)
        flat = {flat_name(name) for name in netlist.names}
        if len(flat) != len(netlist.names):
            raise InputError(f"{len(netlist.names) - len(flat)} names collide once their dots are replaced")
        header, cells, interconnects = read_sdf(args.sdf)
        instances = {name for _, name, _ in netlist.instances}
        unexplained = [f"CELL {sdf_name(instance)} ({celltype}) not in the netlist" for celltype, instance, _ in cells
                       if sdf_name(instance) not in instances and not sdf_name(instance).startswith("IO_BOND_")]
        cells = [cell for cell in cells if sdf_name(cell[1]) in instances]
        assigns, wires, wrong = place_wire_delays(netlist, interconnects, choose)
        unexplained += wrong
    except InputError as error:
        report(args.report, summary + [f"input not understood: {error}"], "FAIL", f"{corner}, not run")
    summary.append(f"SDF {os.path.abspath(args.sdf)}: {len(cells)} cells, {len(interconnects)} INTERCONNECT entries")
    summary += [f"INTERCONNECT {reason}: {count}" for reason, count in sorted(wires.items())]
    if unexplained:
        summary += [f"SDF entry not explained: {line}" for line in unexplained[:20]]
        report(args.report, summary, "FAIL", f"{corner}, {len(unexplained)} SDF entries not explained")
    try:
        places = write_netlist(netlist, assigns, netlist_copy, read_directions(args.models))
    except InputError as error:
        report(args.report, summary + [f"input not understood: {error}"], "FAIL", f"{corner}, not run")
    entries = write_sdf(header, cells, sdf_copy, choose, places)
    summary += [f"SDF copy {name}: {count}" for name, count in sorted(entries.items())]
    flat_chains = {chain: [flat_name(name) for name in cells] for chain, cells in chains.items()}
    write_include(args.work, flat_chains, groups, sdf_copy, args.high, places)
    prepared = time.time()

    # COMPILE
    # -Tmax and -Tmin pick the slow corner's late delays and the fast corner's early ones, because
    # the typical of each triple is empty. FUNCTIONAL is left undefined, because it takes the SRAMs'
    # specify blocks out.
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_sdf_tb.sv")
    image = os.path.join(args.work, "scan_shift_sdf.vvp")
    compile_log = os.path.join(args.work, "compile.log")
    run_log = os.path.join(args.work, "run.log")
    command = ["iverilog", "-Tmax" if corner == "slow" else "-Tmin", "-g2012", "-gspecify", "-ginterconnect",
               "-I", args.work, "-s", "scan_shift_sdf_tb", "-o", image, bench, netlist_copy] + models
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = open(compile_log).read().splitlines()[-10:]
        report(args.report, summary + ["Icarus cannot compile the netlist:"] + tail, "FAIL", f"{corner}, not simulated")
    compiled = time.time()

    # RUN
    # Every line is stamped with the wall time, which gives the annotation's share of the run.
    command = ["vvp", "-n", image, f"+seed={args.seed}"]
    annotated = None
    lines = []
    with open(run_log, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        stopped = []

        def watch():
            while process.poll() is None:
                elapsed = time.time() - compiled
                if elapsed > args.timeout or (annotated is None and elapsed > args.annotation_timeout):
                    stopped.append(elapsed)
                    process.kill()
                    return
                time.sleep(5)

        watcher = threading.Thread(target=watch, daemon=True)
        watcher.start()
        for line in process.stdout:
            line = line.rstrip("\n")
            lines.append(line)
            log.write(f"{time.time() - compiled:8.1f} {line}\n")
            log.flush()
            if line.startswith("SDF annotation returned"):
                annotated = time.time()
        returncode = process.wait()
        timed_out = bool(stopped)
    finished = time.time()

    # RESULTS
    messages = sdf_messages(lines)
    errors = sum(count for (kind, _), count in messages.items() if kind == "ERROR")
    summary += [f"{kind.lower()} x{count}: {text}" for (kind, text), count in sorted(messages.items())]
    marker = next((line for line in lines if line.startswith("FIGURE sdf_end_marker")), None)
    marker_ok = False
    if marker:
        rise, fall = (float(value) for value in marker.split()[3::2])
        marker_ok = abs(rise - MARKER_DELAYS[0]) < 0.0015 and abs(fall - MARKER_DELAYS[1]) < 0.0015
        summary.append(f"last SDF entry (marker cell) annotated: rise {rise:.3f} ns, fall {fall:.3f} ns"
                       + ("" if marker_ok else f", expected {MARKER_DELAYS[0]} and {MARKER_DELAYS[1]}"))
    else:
        summary.append("the marker cell of the last SDF entry was never measured")
    for line in lines:
        if not line.startswith(("scan shift:", "pass ", "chain ", "SIM")):
            continue
        match = re.search(r"chain (\d+): cell (\d+) holds", line)
        if match:
            line += f" ({chains[int(match.group(1))][int(match.group(2))]})"
        summary.append(line)
    arrivals = {}
    for line in lines:
        match = re.match(r"FIGURE group_clock (\d) ([-0-9.e+]+) ([-0-9.e+]+)", line)
        if match:
            arrivals[int(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    for group, (low, high) in sorted(arrivals.items()):
        summary.append(f"group {group}: first-cell clock pins at {low:.3f} to {high:.3f} ns after the pad edge, "
                       f"at a 10 ns high phase")
    summary.append(f"simulator: {subprocess.run(['iverilog', '-V'], capture_output=True, text=True).stdout.splitlines()[0]}")
    summary.append(f"netlist: {os.path.abspath(args.netlist)}")
    summary.append(f"chain list: {os.path.abspath(args.chains)}")
    annotation = f"{annotated - compiled:.0f} s" if annotated else "not finished"
    simulation = f"{finished - annotated:.0f} s" if annotated else "-"
    summary.append(f"copies {prepared - started:.0f} s, compile {compiled - prepared:.0f} s, "
                   f"annotation {annotation}, simulation {simulation}")

    counts = [re.search(r"(\d+) bits compared at the pads, (\d+) mismatches, (\d+) changes in the strobe window, "
                        r"(\d+) wrong", line) for line in lines]
    counts = [[int(number) for number in match.groups()] for match in counts if match]
    compared, mismatches, unstable, wrong = (sum(column) for column in zip(*counts)) if len(counts) == 8 else ("?",) * 4
    cells_compared = next((line.split()[2] for line in lines if line.startswith("FIGURE cells_compared")), "?")
    passed = (not timed_out and returncode == 0 and "SIM PASS" in lines
              and not any(line.startswith("SIM FAIL") for line in lines) and errors == 0 and marker_ok
              and len(arrivals) == 4)
    if timed_out:
        summary.append(f"vvp stopped after {stopped[0]:.0f} s, " + ("in the annotation, last message: " + lines[-1]
                       if annotated is None and lines else "in the simulation"))
    if errors:
        summary.append(f"{errors} SDF errors, so some delays are missing")
    figure = (f"{corner}, {mismatches} mismatches and {unstable} unheld bits in {compared} bits at the pads, "
              f"{wrong} wrong in {cells_compared} cell values, high phases {passes} ns, {errors} SDF errors, "
              f"annotation {annotation}, simulation {simulation}")
    report(args.report, summary, "PASS" if passed else "FAIL", figure)


if __name__ == "__main__":
    main()
