#!/usr/bin/env python3
# ============================================================================
# virus_fill.py
# Superposed virus power and its static drop per rail
# ============================================================================

import argparse
import csv
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_compare import channel_of, draw_near, hot_spots, read_instances  # noqa: E402
from ir_map import drops_of, read_points, write_map  # noqa: E402

NETS = ("VDD", "VSS")
PARTS = ("internal_w", "switching_w", "leakage_w", "total_w")


def fail(message):
    print(f"virus_fill: FAIL, {message}")
    sys.exit(1)


def read_power(path):
    table = {}
    try:
        with open(path, newline="") as file:
            reader = csv.DictReader(file, delimiter="\t")
            if reader.fieldnames is None or any(name not in reader.fieldnames for name in ("instance", "cell", *PARTS)):
                fail(f"{path}: header is not instance, cell, {', '.join(PARTS)}")
            for number, row in enumerate(reader, start=2):
                try:
                    values = {part: float(row[part]) for part in PARTS}
                except (TypeError, ValueError):
                    fail(f"{path} line {number}: not a number")
                if values["total_w"] < 0 or values["total_w"] != values["total_w"]:
                    fail(f"{path} line {number}: power {row['total_w']}")
                table[row["instance"]] = (row["cell"], values)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not table:
        fail(f"{path} holds no instance")
    return table


def read_macro_mw(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = re.search(r"^\[power\.macro_mw\]\n(.*?)(?=^\[|\Z)", text, re.M | re.S)
    if not found:
        fail(f"{path} has no [power.macro_mw] table")
    macros = {}
    for line in found[1].splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        pair = re.fullmatch(r"(\w+)\s*=\s*([0-9.]+)", line)
        if not pair:
            fail(f"{path}: unread line in [power.macro_mw]: '{line}'")
        macros[pair[1]] = float(pair[2])
    return macros


def signoff_figure(folder, name):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as file:
            figures = json.load(file).get("figures", {})
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if name not in figures:
        fail(f"{path} has no {name} figure")
    return float(figures[name])


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# Lowest bit of each vector of the netlist. Verilator's SAIF numbers the
# bits of every vector from 0, whatever its declared range, so a port such
# as dispatch_pc[31:1] must be shifted back.
def vector_offsets(path):
    offsets = {}
    try:
        with open(path) as file:
            for line in file:
                found = re.match(r"\s*(?:input|output|inout|wire)\s*\[(\d+):(\d+)\]\s*(\\?\S+)\s*;", line)
                if found:
                    high, low, name = int(found[1]), int(found[2]), found[3].lstrip("\\")
                    if high < low:
                        fail(f"{path}: ascending range of {name}")
                    offsets[name] = low
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return offsets


# Toggle rate and high share of every net of one scope, from the SAIF that
# Verilator writes (one net a line). Escaped brackets of bus bits are taken
# back to the netlist's names.
def activity(args):
    offsets = vector_offsets(args.netlist)
    scope = args.scope.split("/")
    path = []
    seconds = None
    unit = None
    nets = {}
    in_net = False
    try:
        with open(args.saif) as file:
            for number, line in enumerate(file, start=1):
                text = line.strip()
                if text.startswith("(TIMESCALE "):
                    found = re.fullmatch(r"\(TIMESCALE (\d+)\s*(s|ms|us|ns|ps|fs)\)", text)
                    if not found:
                        fail(f"{args.saif} line {number}: '{text}'")
                    unit = int(found[1]) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[found[2]]
                elif text.startswith("(DURATION "):
                    seconds = float(text[10:-1])
                elif text.startswith("(INSTANCE "):
                    path.append(text.split()[1])
                elif text == "(NET":
                    in_net = True
                elif text == ")":
                    if in_net:
                        in_net = False
                    elif path:
                        path.pop()
                elif in_net and path == scope and text.startswith("("):
                    found = re.fullmatch(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)", text)
                    if not found:
                        fail(f"{args.saif} line {number}: '{text}'")
                    name = found[1].replace("\\", "")
                    bit = re.fullmatch(r"(.*)\[(\d+)\]", name)
                    if bit and offsets.get(bit[1]):
                        name = f"{bit[1]}[{int(bit[2]) + offsets[bit[1]]}]"
                    nets[name] = (int(found[4]), int(found[3]))
    except OSError as error:
        fail(f"cannot read {args.saif}: {error}")
    if unit is None or not seconds:
        fail(f"{args.saif} has no timescale or duration")
    if not nets:
        fail(f"{args.saif} holds no net of {args.scope}")
    with open(args.out, "w") as file:
        file.write("net\ttoggles_per_s\tduty\n")
        for name, (toggles, high) in nets.items():
            file.write(f"{name}\t{toggles / (seconds * unit):.6e}\t{min(1.0, high / seconds):.6f}\n")
    print(f"{len(nets)} nets of {args.scope} over {seconds * unit * 1e9:.0f} ns")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def read_run(name, path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if "BENCH PASS" not in lines[-20:] or "BENCH FAIL" in lines:
        fail(f"run {name} does not pass on the netlist, see {path}")
    own = [line for line in lines if line.startswith(f"{name}: ")]
    if not own:
        fail(f"{path} holds no line of run {name}")
    print("\n".join(own))
    return lines


def runs(args):
    read_run("virus", args.virus)
    lines = read_run("fill", args.fill)
    figures = [line.split() for line in lines if line.startswith("FIGURE fill_beats_per_cycle ")]
    if len(figures) != 1 or len(figures[0]) != 3:
        fail(f"{args.fill} prints no single fill_beats_per_cycle figure")
    try:
        beats = float(figures[0][2])
    except ValueError:
        fail(f"{args.fill}: fill_beats_per_cycle is '{figures[0][2]}'")
    if beats < args.beats:
        fail(f"the fill run streams {beats:g} beats a cycle, below the {args.beats:g} claimed")
    print(f"fill rate {beats:g} beats a cycle, claimed at least {args.beats:g}")


# ----------------------------------------------------------------------------
# Superposition
# ----------------------------------------------------------------------------

def superpose(args):
    virus = read_power(args.virus)
    fill = read_power(args.fill)
    if virus.keys() != fill.keys():
        only = sorted(virus.keys() ^ fill.keys())
        fail(f"the two runs name {len(only)} instances differently, first {only[0]}")
    macro_mw = read_macro_mw(args.config)

    macro_total = 0.0
    sums = {"virus": 0.0, "fill": 0.0, "superposed": 0.0}
    fill_wins = 0
    rows = []
    for name in sorted(virus):
        cell, virus_parts = virus[name]
        fill_parts = fill[name][1]
        watts = max(virus_parts["total_w"], fill_parts["total_w"])
        fill_wins += fill_parts["total_w"] > virus_parts["total_w"]
        sram = macro_mw.get(cell, 0.0) / 1e3
        macro_total += sram
        sums["virus"] += virus_parts["total_w"] + sram
        sums["fill"] += fill_parts["total_w"] + sram
        sums["superposed"] += watts + sram
        rows.append((name, cell, virus_parts["total_w"], fill_parts["total_w"], watts + sram))
    missing = [macro for macro in macro_mw if not any(row[1] == macro for row in rows)]
    if missing:
        fail(f"[power.macro_mw] names {', '.join(missing)}, which the database does not hold")

    # The virus run alone, for the drop that sign-off gives
    for path, alone in ((args.out, False), (args.virus_out, True)):
        with open(path, "w", newline="") as file:
            file.write("instance\tcell\tvirus_w\tfill_w\ttotal_w\n")
            for name, cell, virus_watts, fill_watts, total in rows:
                if alone:
                    total += virus_watts - max(virus_watts, fill_watts)
                file.write(f"{name}\t{cell}\t{virus_watts:.6e}\t{fill_watts:.6e}\t{total:.6e}\n")

    lines = [
        f"virus run        {sums['virus'] * 1e3:8.2f} mW",
        f"fill run         {sums['fill'] * 1e3:8.2f} mW",
        f"superposed       {sums['superposed'] * 1e3:8.2f} mW",
        f"SRAM power added {macro_total * 1e3:8.2f} mW in each, from [power.macro_mw]",
        f"instances        {len(rows)}, {fill_wins} of them at their fill-run power",
    ]
    if args.signoff:
        reference = signoff_figure(args.signoff, "power_mw")
        lines.append(f"sign-off virus   {reference:8.2f} mW, own virus run {100 * (sums['virus'] * 1e3 / reference - 1):+.1f}%")
    text = "\n".join(lines) + "\n"
    with open(args.summary, "w") as file:
        file.write(text)
    print(text, end="")


# ----------------------------------------------------------------------------
# Drop per rail
# ----------------------------------------------------------------------------

def judge(args):
    lines = []
    worst = {}
    for net in NETS:
        stem = os.path.join(args.folder, net)
        instances = read_instances(stem + ".instances.tsv")
        drops = drops_of(read_points(stem + ".voltage.csv"), net, args.supply)
        write_map(os.path.join(args.folder, f"ir_{net}.png"), drops, *args.die, args.supply, args.limit, 2.0, 3)
        channel = channel_of(instances)
        spots = hot_spots(drops, args.spots, 15.0)
        worst[net] = spots[0][2]
        total = sum(item["power_w"] for item in instances)
        lines.append(f"{net}: {total * 1e3:.2f} mW on {len(instances)} instances")
        for x, y, drop in spots:
            groups = draw_near(instances, channel, x, y, args.window / 2)
            causes = ", ".join(f"{group} {watts * 1e3:.2f} mW" for group, watts in groups[:3])
            lines.append(f"  ({x:6.1f}, {y:6.1f}) um  {drop * 1e3:6.2f} mV  {100 * drop / args.supply:5.2f}%   {causes}")

    lines.append("")
    lines.append(f"Worst static drop at the {args.title}, percent of {args.supply:g} V")
    failed = []
    for net in NETS:
        share = 100 * worst[net] / args.supply
        verdict = "pass" if share <= args.limit else "FAIL"
        if share > args.limit:
            failed.append(f"{net} {share:.2f}%")
        lines.append(f"{net:4} {worst[net] * 1e3:7.2f} mV {share:6.2f}%  limit {args.limit:g}%  {verdict}")
    if args.signoff:
        lines.append(f"sign-off, virus run alone: {signoff_figure(args.signoff, 'ir_drop_pct'):.2f}% on the worse rail")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.folder, "drops.txt"), "w") as file:
        file.write(text)
    print(text, end="")
    if failed and not args.report_only:
        fail(f"drop over {args.limit:g}% on {', '.join(failed)}")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("activity", help="toggle rate and duty of each net from a SAIF file")
    step.add_argument("saif")
    step.add_argument("scope", help="instance path of the design, such as ifu_tb/dut")
    step.add_argument("netlist", help="for the declared ranges of its vectors")
    step.add_argument("out")

    step = steps.add_parser("runs", help="both runs pass, and the fill run streams at its claimed rate")
    step.add_argument("virus", help="log of the virus run")
    step.add_argument("fill", help="log of the fill run")
    step.add_argument("--beats", type=float, required=True, help="claimed beats a cycle of the fill run")

    step = steps.add_parser("superpose", help="each instance at the greater of its two run powers, SRAM power on top")
    step.add_argument("virus", help="instance table of the virus run")
    step.add_argument("fill", help="instance table of the fill run")
    step.add_argument("config", help="sign-off configuration with [power.macro_mw]")
    step.add_argument("out", help="superposed instance table")
    step.add_argument("virus_out", help="instance table of the virus run alone")
    step.add_argument("summary")
    step.add_argument("--signoff", default="", help="sign-off run folder, for its virus power")

    step = steps.add_parser("judge", help="worst drop of each rail, maps and hot spots")
    step.add_argument("folder", help="holds NET.voltage.csv and NET.instances.tsv of both rails")
    step.add_argument("supply", type=float, help="V")
    step.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    step.add_argument("--limit", type=float, default=2.4, help="percent of the supply")
    step.add_argument("--spots", type=int, default=4)
    step.add_argument("--window", type=float, default=10.0, help="um, side of the window for the cause")
    step.add_argument("--title", default="superposed virus power", help="what the power is")
    step.add_argument("--signoff", default="", help="sign-off run folder, for its drop")
    step.add_argument("--report-only", action="store_true", help="print the drops without judging them")

    args = parser.parse_args()
    {"activity": activity, "runs": runs, "superpose": superpose, "judge": judge}[args.step](args)


if __name__ == "__main__":
    main()
