#!/usr/bin/env python3
# Lookup latency of every lane on a netlist

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict, deque

from cell_models import tt_libraries
from netlist_names import separate

LIMIT = 5
DESIGNED = 4
LANES = [f"u_lane_p{pixel}_{channel}" for pixel in (0, 1) for channel in "rgb"]
BANKS = range(4)
SRAM = "fakeram7_128x64"
REGISTER_TYPES = re.compile(r"^(DFF|SDF|DHL|DLL)|^" + SRAM + "$")
CLOCK_GATE_TYPES = re.compile(r"^ICG")

# Clock and scan pins carry no lookup data: a scan chain links registers in any order.
IGNORED_INPUTS = {"CLK", "clk", "SE", "SI"}


def fail(message):
    print(f"FAIL lookup latency: {message}")
    sys.exit(1)


def liberty_files():
    try:
        libraries = tt_libraries()
    except RuntimeError as error:
        fail(str(error))
    return libraries + [os.path.join(os.path.dirname(libraries[0]), f"{SRAM}.lib")]


def read_netlist(netlist, top, work):
    os.makedirs(work, exist_ok=True)
    json_path = os.path.join(work, "netlist.json")
    script = "".join(f"read_liberty -lib -overwrite {path}\n" for path in liberty_files())

    # Declare the physical cells, which have no Liberty view
    with open(netlist) as handle:
        physical = sorted(set(re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(\s*\)\s*;", handle.read(), re.M)))
    if physical:
        stub_path = os.path.join(work, "physical_cells.v")
        with open(stub_path, "w") as handle:
            handle.write("".join(f"module {name} ();\nendmodule\n" for name in physical))
        script += f"read_verilog -lib {stub_path}\n"
        print(f"lookup_latency: physical cells without pins: {', '.join(physical)}")
    script += f"read_verilog {netlist}\nhierarchy -check -top {top}\nwrite_json {json_path}\n"
    script_path = os.path.join(work, "read_netlist.ys")
    with open(script_path, "w") as handle:
        handle.write(script)
    log_path = os.path.join(work, "read_netlist.log")
    print(f"lookup_latency: reading {netlist} with Yosys, log in {log_path}")
    with open(log_path, "w") as log:
        result = subprocess.run(["yosys", "-q", "-s", script_path], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"Yosys could not read the netlist, see {log_path}")
    with open(json_path) as handle:
        modules = json.load(handle)["modules"]
    if top not in modules:
        fail(f"no module {top} in the netlist")
    return modules[top]


class Graph:
    def __init__(self, module):
        self.cells = module["cells"]
        self.loads = defaultdict(list)
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if port not in directions:
                    fail(f"cell {name} of type {cell['type']} has no direction for pin {port}")
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions[port] == "output":
                        self.driver[bit] = name
                    elif port not in IGNORED_INPUTS:
                        self.loads[bit].append(name)
        self.successors = {}

    def is_register(self, name):
        return bool(REGISTER_TYPES.search(self.cells[name]["type"]))

    def output_bits(self, name):
        cell = self.cells[name]
        return [bit for port, bits in cell["connections"].items()
                if cell["port_directions"][port] == "output" for bit in bits if isinstance(bit, int)]

    # Registers whose data inputs this register reaches through logic
    def next_registers(self, register):
        if register in self.successors:
            return self.successors[register]
        found = set()
        seen = set()
        queue = deque(self.output_bits(register))
        while queue:
            bit = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            for load in self.loads.get(bit, []):
                load_type = self.cells[load]["type"]
                if self.is_register(load):
                    found.add(load)
                elif not CLOCK_GATE_TYPES.search(load_type):
                    queue.extend(self.output_bits(load))
        self.successors[register] = found
        return found


def clean(name):
    return name.replace("\\", "")


def lane_latency(graph, lane):
    prefix = re.escape(lane) + r"[./]"
    source_pattern = re.compile("^" + prefix + r"level_(prev|cur|plane)\[\d+\]")
    target_pattern = re.compile("^" + prefix + r"corner_(00|10|01|11)\[\d+\]")
    bank_pattern = re.compile("^" + prefix + r"g_bank\[(\d)\][./]u_bank[./]u_ram$")

    registers = [name for name in graph.cells if graph.is_register(name)]
    sources = {name for name in registers if source_pattern.search(clean(name))}
    targets = {name for name in registers if target_pattern.search(clean(name))}
    banks = {}
    for name in registers:
        match = bank_pattern.search(clean(name))
        if match:
            banks[int(match.group(1))] = name
    if not sources:
        fail(f"{lane}: no level registers found")
    if not targets:
        fail(f"{lane}: no corner registers found")
    if sorted(banks) != list(BANKS):
        fail(f"{lane}: banks found {sorted(banks)}, expected {list(BANKS)}")

    # Walk forward from the level registers to the corner registers
    reached = set(sources)
    queue = deque(sources)
    while queue:
        register = queue.popleft()
        if register in targets:
            continue
        for successor in graph.next_registers(register):
            if successor not in reached:
                reached.add(successor)
                queue.append(successor)

    # Keep registers that lead to a corner
    predecessors = defaultdict(set)
    for register in reached:
        if register in targets:
            continue
        for successor in graph.next_registers(register):
            if successor in reached:
                predecessors[successor].add(register)
    on_path = set()
    queue = deque(target for target in targets if target in reached)
    while queue:
        register = queue.popleft()
        if register in on_path:
            continue
        on_path.add(register)
        queue.extend(predecessors[register])
    if not on_path & sources:
        fail(f"{lane}: no path from a level register to a corner register")

    # Order the registers on these paths
    edges = {register: {successor for successor in graph.next_registers(register)
                        if successor in on_path and successor != register}
             for register in on_path if register not in targets}
    incoming = defaultdict(int)
    for register, successors in edges.items():
        for successor in successors:
            incoming[successor] += 1
    order = []
    queue = deque(register for register in on_path if incoming[register] == 0)
    while queue:
        register = queue.popleft()
        order.append(register)
        for successor in edges.get(register, ()):
            incoming[successor] -= 1
            if incoming[successor] == 0:
                queue.append(successor)
    # A loop among them would have no bounded latency.
    if len(order) != len(on_path):
        fail(f"{lane}: a loop among the registers between level and corner registers")

    # Count registers from a start set
    def longest_from(start_set):
        depth = {register: 0 for register in start_set if register in on_path}
        shortest = dict(depth)
        parent = {}
        for register in order:
            if register not in depth:
                continue
            for successor in edges.get(register, ()):
                if depth[register] + 1 > depth.get(successor, -1):
                    depth[successor] = depth[register] + 1
                    parent[successor] = register
                shortest[successor] = min(shortest.get(successor, 1 << 30), shortest[register] + 1)
        return depth, shortest, parent

    depth, shortest, parent = longest_from(sources)
    reached_targets = [target for target in targets if target in depth]
    if len(reached_targets) != len(targets):
        missing = sorted(clean(target) for target in targets if target not in depth)
        fail(f"{lane}: corner registers with no path from a level register: {', '.join(missing[:4])}")
    longest = max(depth[target] for target in reached_targets)
    shortest_count = min(shortest[target] for target in reached_targets)

    print(f"lookup_latency: {lane}: {shortest_count} to {longest} registers from level to corner registers")

    # Trace a longest path back to its start
    def chain_to(end, parents):
        chain = [end]
        while chain[-1] in parents:
            chain.append(parents[chain[-1]])
        return list(reversed(chain))

    # Count each bank's paths
    bank_counts = {}
    for bank, sram in sorted(banks.items()):
        if sram not in depth:
            fail(f"{lane}: bank {bank} ({clean(sram)}) is on no path from a level register to a corner register")
        after, _, after_parent = longest_from({sram})
        ends = [target for target in targets if target in after]
        if not ends:
            fail(f"{lane}: bank {bank} reaches no corner register")
        end = max(ends, key=lambda target: after[target])
        bank_counts[bank] = depth[sram] + after[end]
        print(f"lookup_latency: {lane} bank {bank}: {depth[sram]} registers to the macro, "
              f"{after[end]} after it, {bank_counts[bank]} in all")

        # Show one path through bank 0
        if bank == 0:
            chain = chain_to(sram, parent) + chain_to(end, after_parent)[1:]
            print("lookup_latency:   " + " -> ".join(clean(name) for name in chain))
    return longest, bank_counts


# Netlist copy with two flip-flops added before one corner register
def write_fault(netlist, work):
    fault_dir = os.path.join(work, "fault")
    os.makedirs(fault_dir, exist_ok=True)
    fault_path = os.path.join(fault_dir, "netlist_extra_stages.v")
    with open(netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"(\\u_lane_p1_b\.corner_11\[5\]_reg\s*\(.*?\.D\()([^)]*)(\))", re.S)
    match = pattern.search(text)
    if not match:
        fail("fault: the corner register corner_11[5] of lane p1_b is not in the netlist")
    data_net = match.group(2)
    text = text[:match.start(2)] + "fault_stage_2" + text[match.end(2):]
    extra = ("  wire fault_stage_1;\n  wire fault_stage_2;\n"
             f"  DFFHQNx1_ASAP7_75t_L fault_register_1 (.CLK(clk), .D({data_net}), .QN(fault_stage_1));\n"
             "  DFFHQNx1_ASAP7_75t_L fault_register_2 (.CLK(clk), .D(fault_stage_1), .QN(fault_stage_2));\n"
             "endmodule")
    position = text.rfind("endmodule")
    text = text[:position] + extra + text[position + len("endmodule"):]
    with open(fault_path, "w") as handle:
        handle.write(text)
    print(f"lookup_latency: fault: two flip-flops added before u_lane_p1_b.corner_11[5] in {fault_path}")
    return fault_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/flow/1_synth.v")
    parser.add_argument("--top", default="mimas_odc")
    parser.add_argument("--work", default="build/checks/latency")
    parser.add_argument("--fault", action="store_true", help="run on a copy with two stages added to one bank path")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    if not os.path.isfile(arguments.netlist):
        fail(f"no netlist {arguments.netlist}")
    netlist, _ = separate(arguments.netlist, os.path.join(arguments.work, "netlist_names.v"))
    if arguments.fault:
        netlist = write_fault(netlist, arguments.work)
    work = os.path.join(arguments.work, "fault") if arguments.fault else arguments.work
    module = read_netlist(netlist, arguments.top, work)
    graph = Graph(module)
    print(f"lookup_latency: {len(graph.cells)} cells, "
          f"{sum(1 for name in graph.cells if graph.is_register(name))} registers and macros")

    # Measure every lane
    worst = 0
    worst_lane = None
    for lane in LANES:
        longest, bank_counts = lane_latency(graph, lane)
        if longest > worst:
            worst = longest
            worst_lane = lane

    if worst > LIMIT:
        print(f"FAIL lookup latency {worst} cycles in {worst_lane}, over the limit of {LIMIT} (designed {DESIGNED})")
        return 1
    print(f"PASS lookup latency {worst} cycles (limit {LIMIT}, designed {DESIGNED}), every lane and bank")
    return 0


if __name__ == "__main__":
    sys.exit(main())
