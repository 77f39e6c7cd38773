#!/usr/bin/env python3
# Four-state reset check in Icarus

import argparse
import hashlib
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
SYNTH_SCRIPT = "flow/synth.tcl"
SYNTH_SETTINGS = "flow/settings.tcl"
PREFETCH_ENTRY = re.compile(r"\\u_decomp\.buffer_tag\[(\d+)\]\[\d+\]_reg\s")


def fail(message):
    print(f"FAIL xcheck: {message}")
    sys.exit(1)


def run(command, log_path, limit, environment=None):
    print("xcheck: " + " ".join(command[:3]) + " ...", flush=True)
    deadline = time.time() + limit
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=environment)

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


# Netlist of the RTL at one prefetch depth, from the flow's synthesis script
# A netlist already in the work folder is used again when the sources, the script, the depth and the
# Yosys version are those it was made from.
def synthesize(depth, work, threads):
    out_dir = os.path.join(work, "synth")
    os.makedirs(out_dir, exist_ok=True)
    sources = rtl_files()
    netlist = os.path.join(out_dir, "1_synth.v")
    key_path = os.path.join(out_dir, "1_synth.key")
    version = subprocess.run(["yosys", "-V"], capture_output=True, text=True).stdout.strip()
    digest = hashlib.sha256(f"{version} {depth} {' '.join(sources)}\n".encode())
    for path in [SYNTH_SCRIPT, SYNTH_SETTINGS] + sources:
        with open(os.path.join(ROOT, path), "rb") as handle:
            digest.update(handle.read())
    key = digest.hexdigest()
    if os.path.isfile(netlist) and os.path.isfile(key_path) and open(key_path).read().strip() == key:
        print(f"xcheck: netlist at PREFETCH_BLOCKS {depth} is up to date in {os.path.relpath(out_dir, ROOT)}")
        return netlist

    # Run the flow's script with the depth in its environment
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the kit's libraries cannot be found for synthesis")
    for path in (netlist, key_path):
        if os.path.exists(path):
            os.remove(path)
    source_list = os.path.join(out_dir, "1_synth.files")
    with open(source_list, "w") as handle:
        handle.write("\n".join(sources) + "\n")
    environment = dict(os.environ, TOP="mimas_odc", OUT_DIR=out_dir, NUM_CORES=str(threads),
                       SOURCE_LIST=source_list, PREFETCH_BLOCKS=str(depth))
    print(f"xcheck: synthesizing the RTL at PREFETCH_BLOCKS {depth} with {SYNTH_SCRIPT} into {os.path.relpath(out_dir, ROOT)}")
    started = time.time()
    run(["yosys", "-c", SYNTH_SCRIPT], os.path.join(out_dir, "1_synth.log"), 1800, environment)
    if not os.path.isfile(netlist):
        fail(f"synthesis wrote no netlist {netlist}")
    with open(key_path, "w") as handle:
        handle.write(key + "\n")
    print(f"xcheck: synthesis done in {time.time() - started:.0f} s")
    return netlist


# The prefetch buffer holds PREFETCH_BLOCKS + 1 entries, each with its own tag register
def check_depth(netlist, depth):
    with open(netlist) as handle:
        entries = {int(index) for index in PREFETCH_ENTRY.findall(handle.read())}
    if len(entries) != depth + 1:
        fail(f"the netlist holds {len(entries)} prefetch buffer entries, and PREFETCH_BLOCKS {depth} gives {depth + 1}")
    print(f"xcheck: the netlist holds {len(entries)} prefetch buffer entries, as PREFETCH_BLOCKS {depth} gives")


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
    design = parser.add_mutually_exclusive_group()
    design.add_argument("--netlist", help="gate-level netlist to check instead of the RTL")
    design.add_argument("--prefetch-blocks", type=int, metavar="N",
                        help="synthesize the RTL at PREFETCH_BLOCKS N into the work folder and check that netlist")
    parser.add_argument("--work", help="work folder, by default build/checks/xcheck, or build/checks/xcheck_prefetch_N")
    parser.add_argument("--threads", type=int, default=4, help="threads for synthesis")
    parser.add_argument("--fault", action="store_true",
                        help="check a copy of the RTL, or of the netlist when one is given, with one reset removed")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    if not shutil.which("iverilog") or not shutil.which("vvp"):
        fail("Icarus (iverilog, vvp) is not installed")
    depth = arguments.prefetch_blocks
    if depth is not None and not 4 <= depth <= 16:
        fail(f"PREFETCH_BLOCKS {depth} is outside the accepted 4 to 16")
    if depth is not None and not shutil.which("yosys"):
        fail("Yosys is not installed, so no netlist can be synthesized")
    default_work = "build/checks/xcheck" if depth is None else f"build/checks/xcheck_prefetch_{depth}"
    work = os.path.join(ROOT, arguments.work or default_work)
    os.makedirs(work, exist_ok=True)
    started = time.time()

    # Choose the design sources
    if depth is not None:
        arguments.netlist = os.path.relpath(synthesize(depth, work, arguments.threads), ROOT)
        check_depth(os.path.join(ROOT, arguments.netlist), depth)
    if arguments.netlist:
        netlist = os.path.join(ROOT, arguments.netlist)
        if not os.path.isfile(netlist):
            fail(f"no netlist {arguments.netlist}")
        netlist, _ = separate(netlist, os.path.join(work, "netlist_names.v"))
        name = "gates" if depth is None else f"gates_prefetch_{depth}"
        if arguments.fault:
            netlist = fault_netlist(netlist, work)
            name += "_fault"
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
