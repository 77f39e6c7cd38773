#!/usr/bin/env python3
# Net names apart from instance names

import argparse
import os
import re
import sys

NET_DECLARATION = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", re.M)
INSTANCE = re.compile(r"^(\s*[A-Za-z]\w*\s+)(\\\S+|\w+)(\s*\()", re.M)
SUFFIX = "_net"

# Identifiers, but not pin names after their dot; an escaped one ends at white space
IDENTIFIER = re.compile(r"(?<![\w$.\\])(?:\\\S+(?=\s)|[A-Za-z_][\w$]*)")


# Name with a suffix, escaped the way the original is
def renamed(name, taken):
    base = name[1:] if name.startswith("\\") else name
    candidate = base + SUFFIX
    count = 1
    while candidate in taken or "\\" + candidate in taken:
        count += 1
        candidate = f"{base}{SUFFIX}{count}"
    return "\\" + candidate if name.startswith("\\") else candidate


# Copy of a netlist in which no inner net shares its name with an instance, and the new net names
# The clock tree of the routed netlist names some buffers after the nets they drive. Yosys, Icarus
# and Verilator refuse a second object of one name in a module, so they read a copy with those
# nets renamed. Instances and their pins keep their names, so activity dumped at the pins matches.
def separate(netlist, output):
    with open(netlist) as handle:
        text = handle.read()
    nets = set(NET_DECLARATION.findall(text))
    instances = {}
    for match in INSTANCE.finditer(text):
        instances.setdefault(match.group(2), []).append(match.start(2))
    clashes = sorted(nets & set(instances))
    if not clashes:
        print(f"netlist_names: no net shares an instance's name in {netlist}")
        return netlist, {}

    # Rename the clashing nets everywhere except in the instance headers
    taken = nets | set(instances)
    new_names = {}
    for name in clashes:
        new_names[name] = renamed(name, taken)
        taken.add(new_names[name])
    headers = {position for name in clashes for position in instances[name]}

    def replace(match):
        name = match.group(0)
        if name not in new_names or match.start() in headers:
            return name
        return new_names[name]

    text = IDENTIFIER.sub(replace, text)

    # Write through a temporary file, so that a check running alongside never reads half a file.
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    temporary = f"{output}.{os.getpid()}"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, output)
    print(f"netlist_names: {len(clashes)} nets that share an instance's name renamed with {SUFFIX} "
          f"(for example {clashes[0]}), copy in {output}")
    return output, new_names


# Copy of the parasitics with the same nets renamed
# Static timing resolves a node name:number to a pin of the instance of that name, if one exists,
# so the inner nodes of such a net are lost with a "pin not found" warning. The name map gives the
# net and the instance separate indices, and only the index of a *D_NET is renamed.
def separate_parasitics(spef, new_names, output):
    if not new_names:
        return spef

    # Find the indices of the renamed names, and which of them name a net
    indices = {}
    net_indices = set()
    with open(spef) as handle:
        for line in handle:
            if line.startswith("*D_NET "):
                index = line.split()[1]
                if index in indices:
                    net_indices.add(index)
            elif line.startswith("*") and line[1:2].isdigit():
                fields = line.split()
                if len(fields) == 2 and fields[1] in new_names:
                    indices[fields[0]] = fields[1]

    # Rename in the name map, or in the nets and their inner nodes without one
    node = re.compile(r"(?<![^\s])(" + "|".join(re.escape(name) for name in new_names) + r")(?=(?::\d+)?(?:\s|$))")
    renamed_count = 0
    temporary = f"{output}.{os.getpid()}"
    with open(spef) as source, open(temporary, "w") as copy:
        for line in source:
            if indices and line.startswith("*") and line[1:2].isdigit():
                fields = line.split()
                if len(fields) == 2 and fields[0] in net_indices:
                    line = f"{fields[0]} {new_names[fields[1]]}\n"
                    renamed_count += 1
            elif not indices and not line.startswith("*I "):
                line, count = node.subn(lambda match: new_names[match.group(1)], line)
                renamed_count += count
            copy.write(line)
    os.replace(temporary, output)
    print(f"netlist_names: {renamed_count} names of the same nets renamed in the parasitics, copy in {output}")
    return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--spef", nargs=2, metavar=("PARASITICS", "OUTPUT"), help="rename the same nets in parasitics")
    arguments = parser.parse_args()
    for path in [arguments.netlist] + ([arguments.spef[0]] if arguments.spef else []):
        if not os.path.isfile(path):
            print(f"netlist_names: no file {path}")
            return 1
    _, new_names = separate(arguments.netlist, arguments.output)
    if arguments.spef:
        separate_parasitics(arguments.spef[0], new_names, arguments.spef[1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
