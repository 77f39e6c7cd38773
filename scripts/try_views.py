#!/usr/bin/env python3
"""Integrator trial of the hand-off timing models against the block's flat timing.

For each mode and corner, one openroad session times every signal port of the routed design with
its SPEF and one times a top that reads the views (the abstract, and the early and late models with
read_liberty -min and -max), both through flow/port_timing.tcl, at the characterization point (the
SDC's driving cell and loads) and at a further point (a stronger driver and twice the loads). An
arc is optimistic where the top's slack is larger than the flat design's, and the trial fails on
any optimistic arc, on any arc more pessimistic than the tolerance, on a port timed on one side
only, and on a session that fails or gives no figures.

With --fault, the top reads the uncorrected write_timing_model output for early and late timing
instead, and takes the flat figures of the run before it from the same folder: the trial must fail.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "mimas_odc"
POINTS = ("characterization", "further")
TOLERANCE = 10.0
# Resolution of the figures files, 4 decimals of a ps on each side
RESOLUTION = 0.001
# Arcs whose figure times hold at the top: a larger model figure is the optimistic one
EARLY = ("early", "comb_early", "tree_early")
ORDER = ("setup", "hold", "late", "early", "comb_late", "comb_early", "tree_late", "tree_early")
LABELS = {
    "setup": "input setup",
    "hold": "input hold",
    "late": "clock to output, late",
    "early": "clock to output, early",
    "comb_late": "input to output, late",
    "comb_early": "input to output, early",
    "tree_late": "clock tree path, late",
    "tree_early": "clock tree path, early",
}


def run_session(part, mode, corner, args, work, liberty=None):
    """Run one openroad session of scripts/try_views.tcl and return its log."""
    environment = dict(os.environ, TOP=TOP, MODE=mode, CORNER=corner, PART=part, WORK=work,
                       OUT_DIR=args.out_dir, VIEWS_DIR=args.handoff, QT_QPA_PLATFORM="offscreen",
                       FURTHER_DRIVER=args.further_driver, FURTHER_LOADS=str(args.further_loads))
    if liberty:
        environment["LIBERTY"] = liberty
    os.makedirs(work, exist_ok=True)
    log = os.path.join(work, f"{part}.log")
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.call(["openroad", "-exit", "-no_init", "-no_splash", "scripts/try_views.tcl"],
                                 cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    text = open(log).read()
    if status != 0 or re.search(r"^Error", text, re.M):
        print(text[-3000:])
        raise RuntimeError(f"the {part} session of {mode} {corner} failed, see {log}")
    lines = [f"{mode} {corner} {line}" for line in re.findall(r"^try_views: .*$", text, re.M)]
    print("\n".join(lines + [f"try_views: {mode} {corner} {part} session done in {time.time() - start:.0f} s"]), flush=True)
    return text


def read_figures(path):
    """Figures of one session at one point: {(port, arc, rf): ps}."""
    if not os.path.exists(path):
        fail(f"no figures in {path}")
    figures = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        try:
            port, arc, rf, value = fields
            figures[(port, arc, rf)] = float(value)
        except ValueError:
            fail(f"unparsed line {number} of {path}: {line.strip()}")
    if not figures:
        fail(f"no figures in {path}")
    return figures


def fail(message):
    print(f"FAIL try_views: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--handoff", default="build/handoff", help="folder of the hand-off views")
    parser.add_argument("--out-dir", default="build/flow", help="folder of the final database and SPEF")
    parser.add_argument("--work", default="build/checks_final/views", help="folder of the sessions and figures")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--further-driver", default="BUFx12f_ASAP7_75t_L")
    parser.add_argument("--further-loads", type=float, default=2.0)
    parser.add_argument("--worst", type=int, default=12, help="rows in the table of the worst ports")
    parser.add_argument("--reuse-flat", action="store_true",
                        help="take the flat figures of the run before from --work instead of timing the flat design again")
    parser.add_argument("--fault", action="store_true",
                        help="read the uncorrected models and the flat figures of the run before: must fail")
    args = parser.parse_args()

    # The sessions, four at a time with two threads each: the flat ones first, then the tops
    cases = [(mode, corner) for mode in args.modes.split(",") for corner in args.corners.split(",")]
    folders = {case: os.path.join(args.work, "_".join(case)) for case in cases}
    if args.fault:
        model_folders = {case: os.path.join(folders[case], "fault") for case in cases}
        liberties = {case: os.path.join(args.handoff, "work", f"{TOP}_{case[0]}_{case[1]}_uncorrected.lib") for case in cases}
        for liberty in liberties.values():
            if not os.path.exists(liberty):
                fail(f"no uncorrected model {liberty}")
    else:
        model_folders = folders
        liberties = {case: None for case in cases}
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
            if not (args.fault or args.reuse_flat):
                list(pool.map(lambda case: run_session("flat", *case, args, folders[case]), cases))
            texts = dict(zip(cases, pool.map(lambda case: run_session("model", *case, args, model_folders[case], liberties[case]), cases)))
    except RuntimeError as error:
        fail(str(error))

    rows = []
    missing = []
    demonstrations = []
    for mode, corner in cases:
        work = folders[(mode, corner)]
        demonstrations += [f"{mode} {corner}: {line}" for line in re.findall(r"^try_views: (?:min|max) path .*$", texts[(mode, corner)], re.M)]
        for point in POINTS:
            flat = read_figures(os.path.join(work, f"flat_{point}.txt"))
            model = read_figures(os.path.join(model_folders[(mode, corner)], f"model_{point}.txt"))
            for key in sorted(set(flat) | set(model)):
                if key not in flat or key not in model:
                    missing.append(f"{mode} {corner} {point} {' '.join(key)} ({'model' if key in model else 'flat'} only)")
                    continue
                port, arc, rf = key
                kind, _, start = arc.partition(":")
                difference = model[key] - flat[key]
                optimism = difference if kind in EARLY else -difference
                rows.append({"mode": mode, "corner": corner, "point": point, "port": port, "kind": kind,
                             "from": start, "rf": rf, "model": model[key], "flat": flat[key],
                             "optimism": optimism})

    if not rows:
        fail("no arc was compared")

    # Summary by mode, corner, point and arc: the range of pessimism (model slack below flat slack)
    print()
    print("Pessimism of the models against flat timing, ps (negative is optimistic)")
    header = ("mode", "corner", "point", "arc", "arcs", "least", "most")
    table = [header]
    for mode in args.modes.split(","):
        for corner in args.corners.split(","):
            for point in POINTS:
                for kind in ORDER:
                    chosen = [row for row in rows if (row["mode"], row["corner"], row["point"], row["kind"]) == (mode, corner, point, kind)]
                    if chosen:
                        values = [-row["optimism"] for row in chosen]
                        table.append((mode, corner, point, LABELS[kind], str(len(chosen)), f"{min(values):+.2f}", f"{max(values):+.2f}"))
    show(table)

    # The worst ports: the least pessimistic, then the most
    def describe(row):
        port = row["port"] + (f" from {row['from']}" if row["from"] else "")
        return (row["mode"], row["corner"], row["point"], port, LABELS[row["kind"]], row["rf"],
                f"{row['model']:.2f}", f"{row['flat']:.2f}", f"{-row['optimism']:+.2f}")
    header = ("mode", "corner", "point", "port", "arc", "edge", "model", "flat", "pessimism")
    print()
    print(f"The {args.worst} least pessimistic arcs")
    show([header] + [describe(row) for row in sorted(rows, key=lambda row: -row["optimism"])[:args.worst]])
    print()
    print(f"The {args.worst} most pessimistic arcs")
    show([header] + [describe(row) for row in sorted(rows, key=lambda row: row["optimism"])[:args.worst]])
    print()
    for line in demonstrations:
        print(f"try_views: {line}")

    # One verdict
    worst = max(rows, key=lambda row: row["optimism"])
    most = min(rows, key=lambda row: row["optimism"])
    where = lambda row: f"{row['mode']} {row['corner']} {row['point']} {row['port']} {LABELS[row['kind']]} {row['rf']}"
    optimistic = [row for row in rows if row["optimism"] > RESOLUTION]
    over = [row for row in rows if -row["optimism"] > TOLERANCE]
    figures = f"{len(rows)} arcs compared; least pessimism {-worst['optimism']:+.2f} ps at {where(worst)}; most {-most['optimism']:+.2f} ps at {where(most)}"
    if missing:
        for line in missing[:20]:
            print(f"try_views: timed on one side only: {line}")
        fail(f"{len(missing)} arcs timed on one side only; {figures}")
    if optimistic or over:
        fail(f"{len(optimistic)} arcs optimistic, {len(over)} more than {TOLERANCE:.0f} ps pessimistic; {figures}")
    print(f"PASS try_views: no arc optimistic and none more than {TOLERANCE:.0f} ps pessimistic; {figures}")


def show(table):
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    for row in table:
        print("  ".join(cell.rjust(width) if cell[:1] in "+-" or cell.replace(".", "").isdigit() else cell.ljust(width)
                        for cell, width in zip(row, widths)).rstrip())


if __name__ == "__main__":
    main()
