#!/usr/bin/env python3
# Write-path gate fault against the testbench

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODELS = ["model/icg_model.sv", "model/fakeram7_128x64.sv"]
RUNS = ["+test=tables", "+test=config"]
PERIOD_NS = 0.9259
LANE = "rtl/odc_lane.sv"

# write_pending as the RTL has it, on the lane clock
PENDING = re.compile(
    r"(  always_ff @\(posedge gated_clk\) begin\n"
    r"    if \(rst\) begin\n"
    r"      write_pending <= 1'b0;\n"
    r"    end else )(begin\n"
    r"      write_pending <= level_write_low;\n"
    r"    end\n)")


def fail(message):
    print(f"FAIL gate_fault: {message}", flush=True)
    sys.exit(1)


# Hold write_pending while level_write_low is low, as a clock gate on level_write_low would
def plant(text):
    found = PENDING.search(text)
    if not found:
        fail(f"write_pending's register not found in {LANE}")
    return text[:found.start()] + found.group(1) + "if (level_write_low) " + found.group(2) + text[found.end():]


def build(work, sources, log_path, threads):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--top-module", "mimas_odc_tb",
               "--timescale", "1ns/1ps", "-j", str(threads), "--Mdir", os.path.join(work, "obj")] + sources
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0:
        fail(f"verilator stopped with code {result.returncode}, see {log_path}")
    return os.path.join(work, "obj", "Vmimas_odc_tb")


# Run one bench run and return its verdict from its last BENCH line
def run(binary, plusarg, log_path):
    command = [binary, plusarg, f"+period_ns={PERIOD_NS}"]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=300)
        except subprocess.TimeoutExpired:
            return "hang"
    lines = open(log_path).read().splitlines()
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    passed = result.returncode == 0 and verdicts and verdicts[-1] == "BENCH PASS" \
        and not any("BENCH FAIL" in line for line in verdicts)
    return "pass" if passed else "fail"


def main():
    parser = argparse.ArgumentParser(description="gate write_pending with the TW_LO fields and require the testbench to fail")
    parser.add_argument("--work", default="build/checks/gate_fault")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    if not shutil.which("verilator"):
        fail("verilator is not installed")
    work = os.path.join(ROOT, arguments.work)
    os.makedirs(work, exist_ok=True)
    design = json.load(open(os.path.join(ROOT, "design.json")))
    bench = design["bench"]["files"]

    # Build the testbench on the RTL as it is and on the planted copy
    faulty = os.path.join(work, "rtl")
    os.makedirs(faulty, exist_ok=True)
    planted = plant(open(os.path.join(ROOT, LANE)).read())
    with open(os.path.join(faulty, os.path.basename(LANE)), "w") as handle:
        handle.write(planted)
    verdicts = {}
    for name in ("clean", "fault"):
        started = time.time()
        files = [os.path.join(faulty, os.path.basename(LANE)) if name == "fault" and path == LANE else path
                 for path in design["files"]]
        folder = os.path.join(work, name)
        os.makedirs(folder, exist_ok=True)
        binary = build(folder, MODELS + files + bench, os.path.join(folder, "build.log"), arguments.threads)
        for plusarg in RUNS:
            verdict = run(binary, plusarg, os.path.join(folder, plusarg.split("=")[1] + ".log"))
            verdicts[(name, plusarg)] = verdict
            print(f"gate_fault: {name} RTL, run {plusarg[1:]}: {verdict}", flush=True)
        print(f"gate_fault: {name} RTL built and run in {time.time() - started:.0f} s", flush=True)

    # The clean RTL must pass both runs and the fault must fail at least one
    if any(verdicts[("clean", plusarg)] != "pass" for plusarg in RUNS):
        fail("the testbench does not pass on the RTL as it is, so the fault proves nothing")
    caught = [plusarg[1:] for plusarg in RUNS if verdicts[("fault", plusarg)] != "pass"]
    if not caught:
        fail("the testbench passed with write_pending gated on level_write_low")
    print(f"PASS gate_fault: write_pending gated on level_write_low fails run {' and '.join(caught)}")


if __name__ == "__main__":
    main()
