#!/usr/bin/env python3
# Four-state reset check in Icarus

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

from cell_models import ensure, physical_stubs
from netlist_names import separate

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "xcheck_top"
SRAM_MODEL = "model/fakeram7_128x64.sv"
CLOCK_GATE_MODEL = "model/icg_model.sv"
CLOCK_GATE_CELL = "ICGx1_ASAP7_75t_L"
CELL_MODELS = "build/checks/cells/asap7_tt_cells.v"
FAULT_REGISTER = "pix_out_valid_reg"


def fail(message):
    print(f"FAIL xcheck: {message}")
    sys.exit(1)


def run(command, log_path, limit):
    print("xcheck: " + " ".join(command[:3]) + " ...", flush=True)
    deadline = time.time() + limit
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

        # Echo the simulation's progress lines as they come
        for line in process.stdout:
            log.write(line)
            if line.startswith("xcheck:"):
                print(line, end="", flush=True)
            if time.time() > deadline:
                process.kill()
                fail(f"{command[0]} ran past {limit} s, see {log_path}")
        process.wait()
    if process.returncode != 0:
        fail(f"{command[0]} stopped with code {process.returncode}, see {log_path}")
    with open(log_path) as handle:
        return handle.read().splitlines()


def rtl_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)["files"]


# Zero-delay cell models, except the clock gate, which has its own
def cell_models():
    try:
        return ensure(os.path.join(ROOT, CELL_MODELS), [CLOCK_GATE_CELL])
    except RuntimeError as error:
        fail(str(error))


# RTL copy without the output mark reset
def fault_copy(work):
    fault_dir = os.path.join(work, "fault")
    os.makedirs(fault_dir, exist_ok=True)
    files = []
    for path in rtl_files():
        copy = os.path.join(fault_dir, os.path.basename(path))
        shutil.copyfile(os.path.join(ROOT, path), copy)
        files.append(copy)
    target = os.path.join(fault_dir, "odc_output.sv")
    result = subprocess.run(["sed", "-i", "0,/if (rst) begin/s//if (1'b0) begin/", target])
    with open(target) as handle:
        if result.returncode != 0 or "if (1'b0) begin" not in handle.read():
            fail("fault: the reset of the output marks was not found in odc_output.sv")
    print(f"xcheck: fault: the output mark delay line in {target} no longer resets")
    return files


# Netlist copy in which the pix_out_valid register loads its own inverted output
# Reset then never reaches the register, so an unknown start value stays unknown.
def fault_netlist(netlist, work):
    fault_dir = os.path.join(work, "fault")
    os.makedirs(fault_dir, exist_ok=True)
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"^\s*\w+\s+" + FAULT_REGISTER + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        fail(f"fault: no register {FAULT_REGISTER} in the netlist")
    pins = match.group(1)
    data = re.search(r"\.D\(([^()]*)\)", pins)
    output = re.search(r"\.QN\(([^()]*)\)", pins)
    if not data or not output:
        fail(f"fault: register {FAULT_REGISTER} has no D or QN connection")
    start = match.start(1) + data.start(1)
    end = match.start(1) + data.end(1)
    text = text[:start] + output.group(1) + text[end:]
    copy = os.path.join(fault_dir, "netlist_valid_loop.v")
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"xcheck: fault: D of {FAULT_REGISTER} moved from {data.group(1).strip()} to its own QN "
          f"{output.group(1).strip()} in {copy}")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="gate-level netlist to check instead of the RTL")
    parser.add_argument("--work", default="build/checks/xcheck")
    parser.add_argument("--fault", action="store_true",
                        help="check a copy of the RTL, or of the netlist when one is given, with one reset removed")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    if not shutil.which("iverilog") or not shutil.which("vvp"):
        fail("Icarus (iverilog, vvp) is not installed")
    work = os.path.join(ROOT, arguments.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()

    # Choose the design sources
    if arguments.netlist:
        netlist = os.path.join(ROOT, arguments.netlist)
        if not os.path.isfile(netlist):
            fail(f"no netlist {arguments.netlist}")
        netlist, _ = separate(netlist, os.path.join(work, "netlist_names.v"))
        name = "gates"
        if arguments.fault:
            netlist = fault_netlist(netlist, work)
            name = "gates_fault"
        models = cell_models()
        stubs = physical_stubs(netlist, models, os.path.join(work, "physical_cells.v"))
        sources = [models, stubs, CLOCK_GATE_MODEL, SRAM_MODEL, netlist]
        print(f"xcheck: gate-level netlist {arguments.netlist} with cell models from the TT Liberty functions")
    elif arguments.fault:
        sources = fault_copy(work) + [SRAM_MODEL, CLOCK_GATE_MODEL]
        name = "fault"
    else:
        sources = rtl_files() + [SRAM_MODEL, CLOCK_GATE_MODEL]
        name = "rtl"
        print("xcheck: RTL from design.json")

    # Compile and simulate
    image = os.path.join(work, f"{name}.vvp")
    run(["iverilog", "-g2012", "-o", image, "-s", TOP, *sources, "scripts/xcheck_top.sv"],
        os.path.join(work, f"{name}_compile.log"), 900)
    log_path = os.path.join(work, f"{name}_run.log")
    lines = run(["vvp", "-n", image], log_path, 900)

    # Judge the verdict line
    seconds = time.time() - started
    verdicts = [line for line in lines if line.startswith("XCHECK ")]
    if len(verdicts) != 1:
        fail(f"the simulation printed {len(verdicts)} verdict lines, see {log_path}")
    summary = next((line for line in lines if " cycles judged " in line), "")
    judged = re.search(r"(\d+) cycles judged", summary)
    if verdicts[0] == "XCHECK PASS" and judged:
        print(f"PASS xcheck {name}: no unknown control output in {judged.group(1)} cycles after reset ({seconds:.0f} s)")
        return 0
    print(f"FAIL xcheck {name}: {verdicts[0].removeprefix('XCHECK FAIL').strip()} ({seconds:.0f} s)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
