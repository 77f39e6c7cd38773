#!/usr/bin/env python3
# Integrator trial of the hand-off views

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PORTS = "pix_in_valid,prev_tdata[2],rst_n,cur_tready,pix_out_valid,cur_tdata[0],scan_out[0]"
ARCS = {
    "setup": "setup",
    "hold": "hold",
    "output_late": "clock to output, late",
    "output_early": "clock to output, early",
}


def run_part(part, args, views=None):
    """Run one openroad session of scripts/try_views.tcl and return its figures."""
    environment = dict(os.environ, TOP="mimas_odc", CORNER=args.corner, PART=part, PORTS=args.ports,
                       HANDOFF_DIR=args.handoff, OUT_DIR=args.out_dir, QT_QPA_PLATFORM="offscreen",
                       VIEWS_DIR=views or args.handoff)
    log = os.path.join(args.handoff, "work", f"try_views_{part}_{args.corner}.log")
    os.makedirs(os.path.dirname(log), exist_ok=True)
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.call(
            ["bash", "-c", "echo 1000 > /proc/self/oom_score_adj; exec openroad -exit -no_init -no_splash scripts/try_views.tcl"],
            cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    text = open(log).read()
    if status != 0:
        print(text[-3000:])
        sys.exit(f"try_views: the {part} session failed, see {log}")
    figures = {}
    for source, port, arc, value in re.findall(r"^try_views: figure (\S+) (\S+) (\S+) (\S+)", text, re.M):
        figures[(source, port, arc)] = None if value == "none" else float(value)
    for line in re.findall(r"^try_views: (?!figure).*$", text, re.M):
        print(line)
    print(f"try_views: {part} session done in {time.time() - start:.0f} s")
    return figures


def group_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise ValueError("unbalanced braces")


def damaged_views(args, port):
    """Copy the views with every timing arc of one port taken out of the model."""
    folder = os.path.join(args.handoff, "work", "fault_views")
    os.makedirs(folder, exist_ok=True)
    shutil.copy(os.path.join(args.handoff, "mimas_odc.lef"), folder)
    text = open(os.path.join(args.handoff, f"mimas_odc_{args.corner}.lib")).read()
    start = text.index(f'pin("{port}")')
    end = group_end(text, start)
    body = text[start:end]
    while "timing()" in body:
        arc = body.index("timing()")
        body = body[:arc] + body[group_end(body, arc):]
    with open(os.path.join(folder, f"mimas_odc_{args.corner}.lib"), "w") as handle:
        handle.write(text[:start] + body + text[end:])
    print(f"try_views: fault, the arcs of {port} taken out of a copy of the {args.corner} model in {folder}")
    return folder


def show(value):
    return "none" if value is None else f"{value:.1f}"


def difference(model, flat):
    return "" if model is None or flat is None else f"{model - flat:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", default="SS", choices=["SS", "FF"])
    parser.add_argument("--handoff", default="build/handoff", help="folder of the hand-off views")
    parser.add_argument("--out-dir", default="build/flow", help="folder of the final database and SPEF")
    parser.add_argument("--ports", default=PORTS, help="ports, separated by commas")
    parser.add_argument("--fault", action="store_true",
                        help="take the first port's arcs out of a copy of the model: the trial must fail")
    args = parser.parse_args()

    # Time the flat design first, then the block's views in a top
    print(f"try_views: {args.corner}, views from {args.handoff}, flat design from {args.out_dir}")
    figures = run_part("flat", args)
    views = damaged_views(args, args.ports.split(",")[0]) if args.fault else None
    figures.update(run_part("model", args, views))

    # Print model against flat, with and without the derates
    rows = [("port", "arc", "model ps", "flat ps", "difference", "flat, no OCV", "difference")]
    missing = []
    largest = (0.0, "")
    for port in args.ports.split(","):
        for arc, label in ARCS.items():
            keys = [(source, port, arc) for source in ("model", "flat", "nominal")]
            if not any(key in figures for key in keys):
                continue
            model, flat, nominal = (figures.get(key) for key in keys)
            if (model is None) != (flat is None) or (flat is None) != (nominal is None):
                missing.append(f"{port} {label}")
            rows.append((port, label, show(model), show(flat), difference(model, flat),
                         show(nominal), difference(model, nominal)))
            if model is not None and flat is not None and abs(model - flat) > abs(largest[0]):
                largest = (model - flat, f"{port} {label}")
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  ".join(cell.ljust(width) if column < 2 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))

    # Fail where one side times a path that the other does not
    if missing:
        print(f"try_views: FAIL at {args.corner}, timed on one side only: {', '.join(missing)}")
        sys.exit(1)
    print(f"try_views: {args.corner} done, largest difference of model from flat {largest[0]:+.1f} ps ({largest[1]})")


if __name__ == "__main__":
    main()
