#!/usr/bin/env python3
# Power by group in the workload's active window

import argparse
import json
import os
import re
import sys
import time

import idle_power
from netlist_names import separate, separate_parasitics

ROOT = idle_power.ROOT
HOLD_BUFFER = r"^hold(_eco)?\d+$"
SUPPLY_VOLTS = 0.7

# Per-instance power, the clock network's cells and each register's pin activity
# A register whose outputs never toggle is measured a second time with its data and scan inputs held,
# so that what is left of its internal power is its clock pin's. Its clock pin's share of the leaf
# net's switching power is 1/2 C V^2 times the clock's toggle rate.
INSTANCE_SCRIPT = r"""
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set scene [sta::cmd_scene]
set out [open {%(table)s} w]
set holding {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set ref [get_property $inst ref_name]
  set kind combinational
  if {[string match {%(sram)s} $ref]} {
    set kind macro
  } else {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        set kind clock
        break
      }
    }
    if {$kind ne "clock" && [dict exists $registers $name]} {
      set kind sequential
    }
  }
  set row [list $name $ref $kind {*}[sta::instance_power $inst $scene]]
  if {$kind eq "sequential"} {
    set toggles 0.0
    set outputs 0
    set clock 0.0
    set clock_load 0.0
    foreach pin [get_pins -of_objects $inst] {
      lassign [get_property $pin activity] density duty origin
      set direction [get_property $pin direction]
      if {$direction eq "output" && $origin ne "unknown"} {
        if {$origin ne "vcd"} {
          puts "POWER_ERROR [get_full_name $pin] takes its activity from $origin, not the simulation"
          exit 1
        }
        set toggles [expr {$toggles + $density}]
        incr outputs
      }
      if {[sta::is_clock $pin] && $direction eq "input"} {
        set clock $density
        set clock_load [get_property [$pin liberty_port] capacitance]
      }
    }
    if {$outputs == 0} {
      puts "POWER_ERROR $name has no output that takes its activity from the simulation"
      exit 1
    }
    lappend row $toggles $clock $clock_load
    if {$toggles == 0.0} {
      lappend holding $inst
    }
  }
  puts $out [join $row \t]
}
close $out

# Hold the data and scan inputs of every holding register, then read its power again
# Each change of activity invalidates the propagated activities, so every duty is read first.
set held {}
foreach inst $holding {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $pin]} continue
    lassign [get_property $pin activity] density duty origin
    lappend held $pin $duty
  }
}
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0.0 $duty
}
set out [open {%(holding)s} w]
foreach inst $holding {
  puts $out [join [list [get_full_name $inst] {*}[sta::instance_power $inst $scene]] \t]
}
close $out
puts "power_groups: [llength $holding] registers hold through the window"
"""


def fail(message):
    print(f"FAIL power groups: {message}")
    sys.exit(1)


# Register group of a flop: its instance path and its register name without bit indices
def register_group(name):
    path, _, leaf = name.rpartition(".")
    leaf = re.sub(r"_reg$", "", leaf)
    leaf = re.sub(r"\[\d+\]", "", leaf)
    return f"{path}.{leaf}" if path else leaf


# Module-level name of a group: lane, bank and pixel indices dropped
def group_kind(group):
    return re.sub(r"u_lane_p[01]_[rgb]", "u_lane_*", re.sub(r"g_bank\[\d\]", "g_bank[*]", group))


def read_rows(path, columns):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < columns:
                fail(f"short line in {path}: {line.strip()}")
            rows.append(fields)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--spef", default="build/flow/final.spef")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--work", default="build/checks/power_groups")
    parser.add_argument("--hold-buffers", default=HOLD_BUFFER, help="pattern of the hold buffers' instance names")
    parser.add_argument("--minimum", type=int, default=8, help="smallest register group to list")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    started = time.time()
    work = os.path.join(ROOT, arguments.work)
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(ROOT, arguments.netlist)
    sdc = os.path.join(ROOT, arguments.sdc)
    spef = os.path.join(ROOT, arguments.spef)
    for path in (netlist, sdc, spef):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    with open(os.path.join(ROOT, "design.json")) as handle:
        period_ns = json.load(handle)["clocks"][0]["period_ns"]

    # Build and run the workload on the netlist, as the idle power check does
    netlist, new_names = separate(netlist, os.path.join(work, "netlist_names.v"))
    spef = separate_parasitics(spef, new_names, os.path.join(work, "parasitics_names.spef"))
    binary = idle_power.build_simulation(netlist, work)
    text = idle_power.run([binary, "+test=workload", f"+period_ns={period_ns}"],
                          os.path.join(work, "workload.log"), 900)
    if not re.search(r"^BENCH PASS\s*$", text, re.M) or "BENCH FAIL" in text:
        fail(f"the workload run on the netlist did not pass, see {os.path.join(work, 'workload.log')}")
    values = idle_power.figures(text)
    start, end = idle_power.WINDOWS["active"]
    if start not in values or end not in values:
        fail(f"the workload run printed no FIGURE {start} or {end}")
    window = (values[start], values[end])
    print(f"power_groups: active window {window[0]:.3f} to {window[1]:.3f} ns, "
          f"{(window[1] - window[0]) / period_ns:.0f} cycles, parasitics from {arguments.spef}")

    # Dump the window and read the power of every instance
    vcd = os.path.join(work, "active.vcd")
    idle_power.run([binary, "+test=workload", f"+period_ns={period_ns}", f"+dump_from_ns={window[0]}",
                    f"+dump_to_ns={window[1]}", f"+dump_file={vcd}"], os.path.join(work, "active_dump.log"), 900)
    report_path = os.path.join(work, "active_power.rpt")
    table_path = os.path.join(work, "instances.tsv")
    holding_path = os.path.join(work, "holding.tsv")
    script = idle_power.power_script(netlist, spef, sdc, vcd, report_path)
    script = script.replace("exit 0\n", "")
    script_path = os.path.join(work, "instances.tcl")
    with open(script_path, "w") as handle:
        handle.write(INSTANCE_SCRIPT % {"table": table_path, "holding": holding_path, "sram": idle_power.SRAM})
    script += f"step {{source {script_path}}}\nexit 0\n"
    main_path = os.path.join(work, "active_power.tcl")
    with open(main_path, "w") as handle:
        handle.write(script)
    log = idle_power.run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", main_path],
                         os.path.join(work, "active_power.log"), 1800)
    for warning in ("POWER_ERROR", "Warning 1452", "Warning 1453", "Warning 1450"):
        if warning in log:
            fail(next(line for line in log.splitlines() if warning in line).strip())
    if not re.search(r"^Found 0 unannotated drivers", log, re.M) or not re.search(r"^Found 0 partially", log, re.M):
        fail("the parasitics miss some drivers' nets, see the power log")
    rows = idle_power.parse_power(report_path, log)
    pins = rows["annotated"] + rows["unannotated"]
    if rows["annotated"] < idle_power.ANNOTATED_SHARE * pins:
        fail(f"only {rows['annotated']} of {pins} pins take their activity from the simulation")

    # Sum the instances by the power report's groups, with the hold buffers apart
    hold = re.compile(arguments.hold_buffers)
    sums = {}
    counts = {}
    flops = {}
    for fields in read_rows(table_path, 7):
        name, ref, kind = fields[:3]
        total = float(fields[6])
        sums[kind] = sums.get(kind, 0.0) + total
        group = "hold buffers" if hold.match(name) else kind
        counts[group] = counts.get(group, 0) + 1
        sums["group " + group] = sums.get("group " + group, 0.0) + total
        if kind == "sequential":
            flops[name] = {"ref": ref, "internal": float(fields[3]), "switching": float(fields[4]),
                           "leakage": float(fields[5]), "total": total, "toggles": float(fields[7]),
                           "clock": float(fields[8]), "clock_load": float(fields[9])}
    for kind, title in (("sequential", "Sequential"), ("combinational", "Combinational"), ("clock", "Clock"),
                        ("macro", "Macro")):
        if abs(sums.get(kind, 0.0) - rows[title]) > 1e-3 * rows["Total"]:
            fail(f"the instances' {kind} power {sums.get(kind, 0.0):.6e} W is not the report's {rows[title]:.6e} W")
    if not flops:
        fail("no register in the instance table")
    cells = rows["Total"] - rows["Macro"]
    print(f"power_groups: standard cells {cells * 1e3:.3f} mW at TT, macros {rows['Macro'] * 1e3:.3f} mW")
    print(f"power_groups: {'group':24} {'cells':>7} {'mW':>8} {'share':>7}")
    for group in ("clock", "sequential", "combinational", "hold buffers"):
        power = sums.get("group " + group, 0.0)
        print(f"power_groups: {group:24} {counts.get(group, 0):7d} {power * 1e3:8.3f} {100 * power / cells:6.1f}%")

    # Read the holding registers' clock pin power, with their data and scan inputs held
    for fields in read_rows(holding_path, 5):
        flops[fields[0]]["clock_pin"] = float(fields[1])
    for name, flop in flops.items():
        # Clock pin's share of the leaf net: the Liberty pin capacitance is in fF.
        flop["pin_load"] = 0.5 * flop["clock_load"] * 1e-15 * SUPPLY_VOLTS ** 2 * flop["clock"]

    # Gather the registers by group
    groups = {}
    for name, flop in flops.items():
        groups.setdefault(register_group(name), []).append(name)
    table = []
    for group, names in groups.items():
        holding = [name for name in names if flops[name]["toggles"] == 0.0]
        table.append({
            "group": group, "kind": group_kind(group), "flops": len(names), "holding": len(holding),
            "power": sum(flops[name]["total"] for name in names),
            "clock_pin": sum(flops[name].get("clock_pin", 0.0) for name in holding),
            "pin_load": sum(flops[name]["pin_load"] for name in holding),
        })
    table.sort(key=lambda row: (-row["flops"], row["group"]))
    with open(os.path.join(work, "register_groups.tsv"), "w") as handle:
        handle.write("group\tflops\tholding\tpower_uW\tclock_pin_uW\tpin_load_uW\n")
        for row in table:
            handle.write(f"{row['group']}\t{row['flops']}\t{row['holding']}\t{row['power'] * 1e6:.3f}\t"
                         f"{row['clock_pin'] * 1e6:.3f}\t{row['pin_load'] * 1e6:.3f}\n")

    # Report every group of at least the minimum size that holds through the window
    whole = [row for row in table if row["holding"] == row["flops"] and row["flops"] >= arguments.minimum]
    partial = [row for row in table if row["flops"] > row["holding"] >= arguments.minimum]
    kinds = {}
    for row in whole:
        entry = kinds.setdefault(row["kind"], {"groups": 0, "flops": 0, "power": 0.0, "clock_pin": 0.0, "pin_load": 0.0})
        entry["groups"] += 1
        for key in ("flops", "power", "clock_pin", "pin_load"):
            entry[key] += row[key]
    print(f"power_groups: register groups of at least {arguments.minimum} flops that hold through the window, by kind")
    print(f"power_groups: {'kind':44} {'groups':>6} {'flops':>6} {'mW':>7} {'clock pin mW':>12} {'pin load mW':>11}")
    for kind, entry in sorted(kinds.items(), key=lambda item: -item[1]["flops"]):
        print(f"power_groups: {kind:44} {entry['groups']:6d} {entry['flops']:6d} {entry['power'] * 1e3:7.3f} "
              f"{entry['clock_pin'] * 1e3:12.3f} {entry['pin_load'] * 1e3:11.3f}")
    held = sum(row["flops"] for row in whole)
    power = sum(row["power"] for row in whole)
    clock_pin = sum(row["clock_pin"] for row in whole)
    pin_load = sum(row["pin_load"] for row in whole)
    print(f"power_groups: {len(whole)} groups, {held} of {len(flops)} flops hold, {power * 1e3:.3f} mW "
          f"({100 * power / cells:.1f}% of the cells), {clock_pin * 1e3:.3f} mW at their clock pins, "
          f"{pin_load * 1e3:.3f} mW to switch their clock pins' capacitance")
    print(f"power_groups: {len(partial)} more groups have at least {arguments.minimum} holding flops "
          f"among toggling ones ({sum(row['holding'] for row in partial)} flops); see register_groups.tsv")
    small = [row for row in table if row["holding"] == row["flops"] < arguments.minimum]
    print(f"power_groups: {len(small)} smaller groups hold too ({sum(row['flops'] for row in small)} flops)")
    print(f"power_groups: tables in {arguments.work}, {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
