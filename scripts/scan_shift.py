#!/usr/bin/env python3
# Scan shift simulation in Icarus

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
import time

from cell_models import ensure, physical_stubs
from netlist_names import separate

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "scan_shift_top"
SRAM_MODEL = "model/fakeram7_128x64.sv"
CLOCK_GATE_MODEL = "model/icg_model.sv"
CLOCK_GATE_CELL = "ICGx1_ASAP7_75t_L"
CELL_MODELS = "build/scan/cells/asap7_tt_cells.v"
PORTS = 16

# Bits of pattern per chain, each of which passes every flop of its chain
PATTERN_BITS = 256


class Stop(Exception):
    pass


def run(command, log_path, limit, echo=None):
    print("scan_shift: " + " ".join(command[:3]) + " ...", flush=True)
    deadline = time.time() + limit
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

        # Echo progress lines as they come
        for line in process.stdout:
            log.write(line)
            if echo and line.startswith(echo):
                print(line, end="", flush=True)
            if time.time() > deadline:
                process.kill()
                raise Stop(f"{command[0]} ran past {limit} s, see {log_path}")
        process.wait()
    if process.returncode != 0:
        raise Stop(f"{command[0]} stopped with code {process.returncode}, see {log_path}")
    with open(log_path) as handle:
        return handle.read().splitlines()


# Netlist written from the stitched database
def write_netlist(database, work):
    if not shutil.which("openroad"):
        raise Stop("openroad is not installed")
    if not os.path.isfile(os.path.join(ROOT, database)):
        raise Stop(f"no database {database}")
    netlist = os.path.join(work, os.path.splitext(os.path.basename(database))[0] + ".v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    run(["openroad", "-exit", "-no_init", "-no_splash", script], os.path.join(work, "write_netlist.log"), 300)
    print(f"scan_shift: netlist {os.path.relpath(netlist, ROOT)} written from {database}")
    return netlist


# Chains as lists of instance names, in shift order, from the flow's chain table
def read_chains(path):
    if not os.path.isfile(os.path.join(ROOT, path)):
        raise Stop(f"no chain table {path}")
    chains = {}
    with open(os.path.join(ROOT, path)) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chains.setdefault(int(row["chain"]), []).append((int(row["position"]), row["instance"]))
    if sorted(chains) != list(range(PORTS)):
        raise Stop(f"{path} lists chains {sorted(chains)}, expected 0 to {PORTS - 1}")
    ordered = []
    for chain in range(PORTS):
        positions = sorted(chains[chain])
        if [position for position, _ in positions] != list(range(len(positions))):
            raise Stop(f"{path}: chain {chain} has gaps in its positions")
        ordered.append([name for _, name in positions])
    return ordered


# Pseudo-random bits of one chain, a 23-bit LFSR with a seed of its own
def pattern(chain, count):
    state = 0x2A5A5 + 7919 * (chain + 1)
    bits = []
    for _ in range(count):
        bit = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | bit) & 0x7FFFFF
        bits.append(bit)
    return bits


def write_stimulus(path, patterns, cycles):
    with open(path, "w") as handle:
        for cycle in range(cycles + 1):
            word = 0
            for chain, bits in enumerate(patterns):
                if cycle < len(bits):
                    word |= bits[cycle] << chain
            handle.write(f"{word:04x}\n")


# Verilog name of a database instance name
def verilog_name(name):
    plain = name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_]\w*", plain) else "\\" + plain + " "


def si_connection(text, name):
    match = re.search(r"^\s*\w+\s+" + re.escape(verilog_name(name)) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        raise Stop(f"fault: instance {name} is not in the netlist")
    pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
    if not pin:
        raise Stop(f"fault: instance {name} has no SI connection")
    return match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1)


# Netlist copy in which one flop of a chain is skipped: the next flop takes its SI from the flop before
def plant_fault(netlist, chains, chain, work):
    if not 0 <= chain < len(chains) or len(chains[chain]) < 3:
        raise Stop(f"fault: no chain {chain} of three flops or more")
    order = chains[chain]
    skipped = len(order) // 2
    with open(netlist) as handle:
        text = handle.read()
    _, _, bypass_net = si_connection(text, order[skipped])
    start, end, old_net = si_connection(text, order[skipped + 1])
    text = text[:start] + bypass_net + text[end:]
    fault_dir = os.path.join(work, "fault")
    os.makedirs(fault_dir, exist_ok=True)
    copy = os.path.join(fault_dir, "broken_chain.v")
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"scan_shift: fault: chain {chain} skips flop {skipped} ({order[skipped]}): "
          f"SI of {order[skipped + 1]} moved from {old_net.strip()} to {bypass_net.strip()}")
    return copy


# Length and inversion whose shifted pattern the output matches, if any
def measured_chain(outputs, bits, cycles):
    for length in range(1, cycles + 1):
        window = [(cycle, bits[cycle - length]) for cycle in range(length, min(cycles, length + len(bits) - 1) + 1)]
        if len(window) < len(bits) // 2:
            break
        for inverted in (0, 1):
            if all(outputs.get(cycle) == str(bit ^ inverted) for cycle, bit in window):
                return length, inverted
    return None


def simulate(netlist, chains, work, name):
    lengths = [len(order) for order in chains]
    cycles = max(lengths) + PATTERN_BITS
    patterns = [pattern(chain, PATTERN_BITS) for chain in range(len(lengths))]
    stimulus = os.path.join(work, f"{name}_stimulus.hex")
    write_stimulus(stimulus, patterns, cycles)

    # Compile the netlist with zero-delay cell models, the clock gate's own and the SRAM's
    try:
        models = ensure(os.path.join(ROOT, CELL_MODELS), [CLOCK_GATE_CELL])
    except RuntimeError as error:
        raise Stop(str(error))
    stubs = physical_stubs(netlist, models, os.path.join(work, "physical_cells.v"))
    image = os.path.join(work, f"{name}.vvp")
    run(["iverilog", "-g2012", "-o", image, "-s", TOP, models, stubs, CLOCK_GATE_MODEL, SRAM_MODEL, netlist,
         "scripts/scan_shift_top.sv"], os.path.join(work, f"{name}_compile.log"), 900)

    # Shift the patterns through every chain
    started = time.time()
    lines = run(["vvp", "-n", image, f"+stimulus={stimulus}", f"+cycles={cycles}"],
                os.path.join(work, f"{name}_run.log"), 1800, echo="scan_shift:")
    print(f"scan_shift: {cycles} cycles simulated in {time.time() - started:.0f} s")
    if "SHIFT DONE" not in lines:
        raise Stop(f"the simulation did not finish, see {os.path.join(work, name + '_run.log')}")
    outputs = [dict() for _ in range(PORTS)]
    for line in lines:
        match = re.fullmatch(r"OUT (\d+) ([01xXzZ]{16})", line.strip())
        if match:
            cycle = int(match.group(1))
            for chain in range(PORTS):
                outputs[chain][cycle] = match.group(2)[PORTS - 1 - chain].lower()

    # Check each scan_out: the pattern after the chain's length, inverted once per flop
    failed = []
    for chain, length in enumerate(lengths):
        inverted = length % 2
        bits = patterns[chain]
        mismatches = [cycle for cycle in range(length, length + len(bits))
                      if outputs[chain].get(cycle) != str(bits[cycle - length] ^ inverted)]
        kind = "inverting" if inverted else "non-inverting"
        if not mismatches:
            print(f"scan_shift: chain {chain:2d}: {length} flops, {kind}, {len(bits)} bits out as shifted in")
            continue
        failed.append(chain)
        first = mismatches[0]
        expected = bits[first - length] ^ inverted
        found = measured_chain(outputs[chain], bits, cycles)
        seen = (f"the output is the pattern after {found[0]} cycles, {'inverted' if found[1] else 'not inverted'}"
                if found else "the output matches the pattern at no length")
        print(f"scan_shift: chain {chain:2d}: {length} flops, {kind}, {len(mismatches)} of {len(bits)} bits wrong, "
              f"first at cycle {first} (expected {expected}, got {outputs[chain].get(first)}); {seen}")
    return lengths, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default="build/flow/3_scan.odb", help="stitched database to write the netlist from")
    parser.add_argument("--netlist", help="gate-level netlist to shift through instead")
    parser.add_argument("--chains", default="build/flow/3_scan_chains.tsv", help="chain table written by flow/scan.tcl")
    parser.add_argument("--work", default="build/scan/shift")
    parser.add_argument("--fault", type=int, metavar="CHAIN", help="skip one flop of this chain in a copy of the netlist; the run must fail on that chain alone")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    work = os.path.join(ROOT, arguments.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()
    try:
        if not shutil.which("iverilog") or not shutil.which("vvp"):
            raise Stop("Icarus (iverilog, vvp) is not installed")

        # Choose the netlist and read the chains
        if arguments.netlist:
            netlist = os.path.join(ROOT, arguments.netlist)
            if not os.path.isfile(netlist):
                raise Stop(f"no netlist {arguments.netlist}")
        else:
            netlist = write_netlist(arguments.database, work)
        netlist, _ = separate(netlist, os.path.join(work, "netlist_names.v"))
        chains = read_chains(arguments.chains)
        print(f"scan_shift: {sum(len(order) for order in chains)} flops in {len(chains)} chains from {arguments.chains}")
        name = "shift"
        if arguments.fault is not None:
            netlist = plant_fault(netlist, chains, arguments.fault, work)
            name = "fault"

        lengths, failed = simulate(netlist, chains, work, name)
    except Stop as error:
        print(f"FAIL scan_shift: {error}")
        return 1

    seconds = time.time() - started
    listed = " ".join(str(length) for length in lengths)
    if failed:
        verdict = f"FAIL scan_shift: chains {' '.join(map(str, failed))} of {len(lengths)} failed; lengths {listed}"
    else:
        verdict = f"PASS scan_shift: {len(lengths)} chains shifted; lengths {listed}"

    # Say whether the planted fault failed its own chain and no other
    if arguments.fault is not None:
        if failed == [arguments.fault]:
            print(f"scan_shift: fault: the broken chain {arguments.fault} failed, and no other")
        elif arguments.fault in failed:
            print(f"scan_shift: fault: the broken chain {arguments.fault} failed, and so did others")
        else:
            print(f"scan_shift: fault: the broken chain {arguments.fault} was not caught")
    print(f"{verdict} ({seconds:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
