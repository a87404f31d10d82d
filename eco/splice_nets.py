"""Puts the routed ECO nets of the route session's DEF into the ECO's DEF, in place of their unrouted entries."""

import sys


def net_entries(lines):
    entries = {}
    inside = False
    name = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["NETS"]:
            inside = True
            continue
        if words[:2] == ["END", "NETS"]:
            return entries
        if not inside:
            continue
        if name is None and words[:1] == ["-"]:
            name = words[1]
            start = number
        if name is not None and line.rstrip().endswith(";"):
            entries[name] = (start, number + 1)
            name = None
    raise SystemExit("no end of the NETS section")


eco_def, routed_def, routed_file, branch_file, out_file = sys.argv[1:6]
routed = open(routed_file).read().split()
branches = [line.split()[0] for line in open(branch_file) if line.strip()]
eco_lines = open(eco_def).read().splitlines(keepends=True)
routed_lines = open(routed_def).read().splitlines(keepends=True)
eco_entries = net_entries(eco_lines)
routed_entries = net_entries(routed_lines)


def statement(line):
    text = line.strip().rstrip(";").strip()
    for lead in ("+ ROUTED ", "NEW "):
        if text.startswith(lead):
            return text[len(lead):]
    return None


def routing(lines, name):
    if not any("+ ROUTED" in line for line in lines):
        raise SystemExit(f"net {name} has no routing in {routed_def}")
    return lines


# A net routed anew takes its entry from the route. A branch's wires are added to its net's own,
# as further paths of the net's routing.
replacements = {}
for name in routed:
    if name not in eco_entries or name not in routed_entries:
        raise SystemExit(f"net {name} is missing from a DEF")
    start, end = routed_entries[name]
    replacements[eco_entries[name][0]] = (eco_entries[name][1], routing(routed_lines[start:end], name))
for name in branches:
    branch = f"{name}_branch"
    if name not in eco_entries or branch not in routed_entries:
        raise SystemExit(f"net {name} or its branch is missing from a DEF")
    start, end = eco_entries[name]
    own = eco_lines[start:end]
    if not any("+ ROUTED" in line for line in own):
        raise SystemExit(f"net {name} has lost its wires in {eco_def}")
    branch_start, branch_end = routed_entries[branch]
    added = routing(routed_lines[branch_start:branch_end], branch)
    first = next(index for index, line in enumerate(added) if "+ ROUTED" in line)
    added = added[first:]
    added[0] = added[0].replace("+ ROUTED", "NEW", 1)
    # A via or wire that the branch repeats from its net (the driver pin's via, as a rule) would be a
    # loop of zero length, and the database then leaves the branch unconnected to the driver.
    existing = {statement(line) for line in own} - {None}
    added = [line for line in added if statement(line) is None or statement(line) not in existing]
    if not added:
        raise SystemExit(f"the branch of {name} adds no wire")
    added[-1] = added[-1].rstrip().rstrip(";").rstrip() + " ;\n"
    joined = own[:-1] + [own[-1].rstrip().rstrip(";").rstrip() + "\n"] + added
    replacements[start] = (end, joined)

with open(out_file, "w") as out:
    number = 0
    while number < len(eco_lines):
        if number in replacements:
            end, block = replacements[number]
            out.writelines(block)
            number = end
        else:
            out.write(eco_lines[number])
            number += 1
print(f"splice: {len(routed)} nets routed anew and {len(branches)} branches into {out_file}")
