#!/usr/bin/env python3
# Idle power ratio from the testbench workload

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from cell_models import ensure, physical_stubs, tt_libraries
from netlist_names import separate, separate_parasitics

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMIT = 0.15
TOP = "idle_power_top"
SCOPE = "idle_power_top/bench/dut"
SRAM = "fakeram7_128x64"
CLOCK_GATE_CELL = "ICGx1_ASAP7_75t_L"
CELL_MODELS = "build/checks/cells/asap7_tt_cells.v"
MODELS = ["model/icg_model.sv", "model/fakeram7_128x64.sv"]
BENCH = ["rtl/odc_pkg.sv", "tb/mimas_odc_tb.sv", "scripts/idle_power_top.sv"]
WINDOWS = {"active": ("active_start_ns", "active_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
ANNOTATED_SHARE = 0.95


def fail(message):
    print(f"FAIL idle power: {message}")
    sys.exit(1)


def run(command, log_path, limit, cwd=ROOT):
    print(f"idle_power: {os.path.basename(command[0])} {' '.join(command[1:4])} ...")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            fail(f"{os.path.basename(command[0])} ran past {limit} s, see {log_path}")
    if result.returncode != 0:
        fail(f"{os.path.basename(command[0])} stopped with code {result.returncode}, see {log_path}")
    with open(log_path) as handle:
        return handle.read()


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


# Verilator model of the netlist under the testbench, rebuilt when an input changes
def build_simulation(netlist, work):
    for tool in ("verilator", "sta"):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")
    try:
        cells = ensure(os.path.join(ROOT, CELL_MODELS), [CLOCK_GATE_CELL])
    except RuntimeError as error:
        fail(str(error))
    stubs = physical_stubs(netlist, cells, os.path.join(work, "physical_cells.v"))
    sources = [os.path.join(ROOT, path) for path in BENCH[:1]] + [cells, stubs] \
        + [os.path.join(ROOT, path) for path in MODELS] + [netlist] \
        + [os.path.join(ROOT, path) for path in BENCH[1:]]
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    key = digest(sources + [os.path.abspath(__file__)], version)
    object_dir = os.path.join(work, "obj")
    binary = os.path.join(object_dir, f"V{TOP}")
    key_path = os.path.join(object_dir, "inputs.sha256")
    if os.path.isfile(binary) and os.path.isfile(key_path) and open(key_path).read() == key:
        print(f"idle_power: simulation model is up to date in {object_dir}")
        return binary

    # Trace the design alone, whose cell pins carry the activity. Verilator ignores the scope of
    # $dumpvars, and the power tool's reader stops on a bench's real value whose identifier
    # starts with '#'.
    shutil.rmtree(object_dir, ignore_errors=True)
    os.makedirs(object_dir)
    control = os.path.join(object_dir, "trace.vlt")
    with open(control, "w") as handle:
        handle.write("`verilator_config\n")
        handle.write(f'tracing_off -scope "{TOP}"\n')
        handle.write(f'tracing_on -scope "{SCOPE.replace("/", ".")}"\n')

    # Compile the C++ without optimization, since the run takes seconds and the build minutes.
    print("idle_power: building the gate-level simulation, a few minutes")
    run(["verilator", "--binary", "--timing", "--trace-vcd", "--trace-underscore",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", TOP, "-j", "4",
         "--Mdir", object_dir, "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", control, *sources],
        os.path.join(work, "build.log"), 1800)
    with open(key_path, "w") as handle:
        handle.write(key)
    return binary


def figures(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([-\d.]+)\s*$", text, re.M)}


def power_script(netlist, spef, sdc, vcd, report_path):
    libraries = tt_libraries() + [os.path.join(os.path.dirname(tt_libraries()[0]), f"{SRAM}.lib")]
    lines = [
        "proc step {command} {",
        "  if {[catch {uplevel 1 $command} message]} {",
        '    puts "POWER_ERROR $message"',
        "    exit 1",
        "  }",
        "}",
        "",
    ]
    lines += [f"step {{read_liberty {path}}}" for path in libraries]
    lines += [
        f"step {{read_verilog {netlist}}}",
        "step {link_design mimas_odc}",
        f"step {{read_sdc {sdc}}}",
    ]
    if spef:
        lines.append(f"step {{read_spef {spef}}}")
        lines.append("step {report_parasitic_annotation}")
    lines += [
        f"step {{read_vcd -scope {SCOPE} {vcd}}}",
        "step {report_activity_annotation}",
        f"step {{report_power -digits 5 > {report_path}}}",
        "exit 0",
    ]
    return "\n".join(lines) + "\n"


def parse_power(report_path, log):
    with open(report_path) as handle:
        report = handle.read()
    rows = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
        match = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", report, re.M)
        if not match:
            fail(f"no {name} row in {report_path}")
        rows[name] = float(match.group(4))
    annotated = re.search(r"^vcd\s+(\d+)", log, re.M)
    missing = re.search(r"^unannotated\s+(\d+)", log, re.M)
    if not annotated or not missing:
        fail("no activity annotation summary in the power log")
    rows["annotated"] = int(annotated.group(1))
    rows["unannotated"] = int(missing.group(1))

    # Count drivers whose nets the parasitics miss in whole or in part
    drivers = re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers", log, re.M)
    rows["unparasitic"] = sum(int(count) for count, _ in drivers)
    return rows


def measure_window(name, binary, netlist, spef, sdc, window, period_ns, work):
    start_ns, end_ns = window
    vcd = os.path.join(work, f"{name}.vcd")
    run([binary, "+test=workload", f"+period_ns={period_ns}", f"+dump_from_ns={start_ns}",
         f"+dump_to_ns={end_ns}", f"+dump_file={vcd}"], os.path.join(work, f"{name}_dump.log"), 900)
    if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
        fail(f"the {name} window left no activity file")
    report_path = os.path.join(work, f"{name}_power.rpt")
    script_path = os.path.join(work, f"{name}_power.tcl")
    with open(script_path, "w") as handle:
        handle.write(power_script(netlist, spef, sdc, vcd, report_path))
    log = run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", script_path],
              os.path.join(work, f"{name}_power.log"), 1800)

    # Stop on a tool error, or on a clock period unlike the constraints, which scales activity wrong.
    if spef and not re.search(r"^Found \d+ partially unannotated drivers", log, re.M):
        fail(f"{name} window: no parasitic annotation summary in the power log")
    for warning in ("POWER_ERROR", "Warning 1452", "Warning 1453", "Warning 1450"):
        if warning in log:
            line = next(line for line in log.splitlines() if warning in line)
            fail(f"{name} window: {line.strip()}")
    return parse_power(report_path, log)


# Netlist copy with every clock gate held open by its test enable
def fault_copy(netlist, work):
    fault_dir = os.path.join(work, "fault")
    os.makedirs(fault_dir, exist_ok=True)
    with open(netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"(ICGx\w+\s+\S+\s*\((?:[^;]*?))\.SE\(([^)]*)\)", re.S)
    text, count = pattern.subn(r"\1.SE(1'b1)", text)
    if count == 0:
        fail("fault: no clock gate found in the netlist")
    fault_path = os.path.join(fault_dir, "netlist_gates_open.v")
    with open(fault_path, "w") as handle:
        handle.write(text)
    print(f"idle_power: fault: {count} clock gates held open in {fault_path}")
    return fault_path, fault_dir


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/1_synth.v")
    parser.add_argument("--spef", help="parasitics of the netlist; without them wire loads are left out")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--work", default="build/checks/power")
    parser.add_argument("--fault", action="store_true", help="run on a copy with every clock gate held open")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    started = time.time()
    work = os.path.join(ROOT, arguments.work)
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(ROOT, arguments.netlist)
    sdc = os.path.join(ROOT, arguments.sdc)
    spef = os.path.join(ROOT, arguments.spef) if arguments.spef else None
    for path in [netlist, sdc] + ([spef] if spef else []):
        if not os.path.isfile(path):
            fail(f"no file {os.path.relpath(path, ROOT)}")
    if arguments.fault:
        netlist, work = fault_copy(netlist, work)
    with open(os.path.join(ROOT, "design.json")) as handle:
        period_ns = json.load(handle)["clocks"][0]["period_ns"]

    # Rename nets that share an instance's name, for the simulator and the power tool alike
    netlist, new_names = separate(netlist, os.path.join(work, "netlist_names.v"))
    if spef:
        spef = separate_parasitics(spef, new_names, os.path.join(work, "parasitics_names.spef"))

    # Run the workload to its end for the verdict and the windows
    binary = build_simulation(netlist, work)
    text = run([binary, "+test=workload", f"+period_ns={period_ns}"], os.path.join(work, "workload.log"), 900)
    if not re.search(r"^BENCH PASS\s*$", text, re.M) or "BENCH FAIL" in text:
        fail(f"the workload run on the netlist did not pass, see {os.path.join(work, 'workload.log')}")
    values = figures(text)
    windows = {}
    for name, (start, end) in WINDOWS.items():
        if start not in values or end not in values:
            fail(f"the workload run printed no FIGURE {start} or {end}")
        windows[name] = (values[start], values[end])
        cycles = (values[end] - values[start]) / period_ns
        if cycles < 1:
            fail(f"the {name} window is empty ({values[start]} to {values[end]} ns)")
        print(f"idle_power: {name} window {values[start]:.3f} to {values[end]:.3f} ns, {cycles:.0f} cycles")
    if spef:
        print(f"idle_power: parasitics from {arguments.spef}")
    else:
        print("idle_power: no parasitics given, so wire capacitance is left out and only pin loads count")

    # Measure both windows side by side
    with ThreadPoolExecutor(max_workers=2) as pool:
        futures = {name: pool.submit(measure_window, name, binary, netlist, spef, sdc, window, period_ns, work)
                   for name, window in windows.items()}
        results = {name: future.result() for name, future in futures.items()}

    # Report each window and the ratio
    print(f"idle_power: {'window':8} {'sequential':>11} {'combinational':>14} {'clock':>9} {'macro':>9} {'cells':>9}  (mW)")
    cells = {}
    for name, rows in results.items():
        pins = rows["annotated"] + rows["unannotated"]
        share = rows["annotated"] / pins if pins else 0.0
        if share < ANNOTATED_SHARE:
            fail(f"{name} window: only {rows['annotated']} of {pins} pins take their activity from the simulation "
                 f"({100 * share:.2f}%, at least {100 * ANNOTATED_SHARE:.0f}% needed)")
        if spef and rows["unparasitic"]:
            fail(f"{name} window: the parasitics miss the nets of {rows['unparasitic']} drivers in whole or in part")
        cells[name] = rows["Total"] - rows["Macro"]
        print(f"idle_power: {name:8} {rows['Sequential'] * 1e3:11.3f} {rows['Combinational'] * 1e3:14.3f} "
              f"{rows['Clock'] * 1e3:9.3f} {rows['Macro'] * 1e3:9.3f} {cells[name] * 1e3:9.3f}  "
              f"({rows['annotated']} of {pins} pins annotated, {100 * share:.2f}%)")
    if cells["active"] <= 0:
        fail("no standard-cell power in the active window")
    ratio = cells["idle"] / cells["active"]
    load = "with parasitics" if spef else "pin loads only"
    seconds = time.time() - started
    verdict = "PASS" if ratio <= LIMIT else "FAIL"
    print(f"{verdict} idle power ratio {100 * ratio:.1f}% (limit {100 * LIMIT:.0f}%), "
          f"{cells['idle'] * 1e3:.3f} of {cells['active'] * 1e3:.3f} mW at TT, {load} ({seconds:.0f} s)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
