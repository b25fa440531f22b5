#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_power.py
# Clock network power of a sign-off run, by class, with the registers'
# clock activity in its workload
# ------------------------------------------------------------------
#
# Reads three files that the sign-off command leaves in its run folder:
#   power/instances.tsv    power of every instance (workload, typical corner)
#   activity/activity.tcl  toggle rate and duty of every pin in the workload
#   report.json            the run's power figures
# and writes a report: the clock network's cells by class and size with
# their power, and the flip-flops by the share of clock edges that reach
# them (1.0 free running, less behind a clock gate), with the gates'
# enable duty. It judges nothing; it fails when a file or a figure is
# missing or a line cannot be read.

import argparse
import collections
import json
import re
import sys

# The flow's names of clock network cells (flow/scripts/cts.tcl and the
# tree builder), checked in this order.
CLOCK_CLASSES = [
    ("clock trunk, taps, splits", re.compile(r"^(clk_root|clk_trunk_|clk_hub_|clk_tap_|clk_split_)")),
    ("clock balance chains", re.compile(r"^clk_delay_")),
    ("clock tree buffers", re.compile(r"^clkbuf_")),
    ("clock dummy loads", re.compile(r"^clkload")),
]
GATE_MASTER = "sg13g2_slgcp_1"
FLOP = re.compile(r"^sg13g2_(sdf|df|dll|sdl)")


def fail(message):
    print(f"clock_power: {message}", file=sys.stderr)
    sys.exit(1)


def read_power(path):
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            name = fields[0].replace("\\", "")
            instances[name] = (fields[1], float(fields[5]))
    return instances


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            # The file ends in the loop that applies the table.
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            pins[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        else:
            fail(f"{path}: no closing loop; the file may be cut short")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="a sign-off run folder, build/signoff/NAME")
    parser.add_argument("--clock-pin", default="clk", help="the free-running clock port")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances = read_power(f"{args.run}/power/instances.tsv")
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    with open(f"{args.run}/report.json") as handle:
        figures = json.load(handle)["checks"]["power"]["figures"]
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw"):
        if key not in figures:
            fail(f"report.json: no power figure {key}")
    if args.clock_pin not in activity:
        fail(f"no activity for the clock port {args.clock_pin}")
    clock_rate = activity[args.clock_pin][0]
    if clock_rate <= 0:
        fail(f"the clock port {args.clock_pin} does not toggle")

    classes = collections.OrderedDict()
    for name, (master, power) in instances.items():
        cls = None
        for label, pattern in CLOCK_CLASSES:
            if pattern.match(name):
                cls = label
                break
        if cls is None and master == GATE_MASTER:
            cls = "clock gates and clones"
        if cls is None:
            continue
        entry = classes.setdefault(cls, collections.Counter())
        entry[("count", master)] += 1
        entry[("power", master)] += power

    # Flip-flops and their clock: the share of the free clock's edges at
    # their clock pin. A flip-flop without activity is counted apart.
    bins = [(0.95, "free running (>= 0.95)"), (0.5, "0.5 to 0.95"), (0.2, "0.2 to 0.5"),
            (0.05, "0.05 to 0.2"), (0.0, "below 0.05")]
    flops = collections.Counter()
    flop_power = collections.Counter()
    unannotated = 0
    weighted = 0.0
    annotated = 0
    for name, (master, power) in instances.items():
        if not FLOP.match(master):
            continue
        pin = activity.get(f"{name}.CLK")
        if pin is None:
            unannotated += 1
            continue
        share = pin[0] / clock_rate
        annotated += 1
        weighted += share
        for low, label in bins:
            if share >= low:
                flops[label] += 1
                flop_power[label] += power
                break

    gates = []
    for name, (master, power) in instances.items():
        if master != GATE_MASTER:
            continue
        enable = activity.get(f"{name}.GATE")
        gclk = activity.get(f"{name}.GCLK")
        if enable is None or gclk is None:
            unannotated += 1
            continue
        gates.append((name, enable[1], gclk[0] / clock_rate))

    out = []
    out.append(f"# clock_power.py on {args.run}")
    out.append(f"total power            {figures['power_mw']['value']:8.2f} mW (workload, sign-off's power check)")
    out.append(f"clock network          {figures['clock_power_mw']['value']:8.2f} mW")
    out.append(f"sequential             {figures['sequential_power_mw']['value']:8.2f} mW")
    out.append("")
    out.append(f"{'clock network cells':32s} {'master':18s} {'count':>6s} {'power mW':>9s}")
    total_listed = 0.0
    for cls, entry in classes.items():
        masters = sorted({key[1] for key in entry})
        for master in masters:
            count = entry[("count", master)]
            power = entry[("power", master)] * 1e3
            total_listed += power
            out.append(f"{cls:32s} {master:18s} {count:6d} {power:9.3f}")
    out.append(f"{'listed cells':32s} {'':18s} {'':6s} {total_listed:9.3f}")
    out.append("")
    out.append(f"{'flip-flops by clock edges reached':40s} {'count':>6s} {'power mW':>9s}")
    for _, label in bins:
        out.append(f"{label:40s} {flops[label]:6d} {flop_power[label] * 1e3:9.3f}")
    if annotated:
        out.append(f"{'mean share of clock edges':40s} {weighted / annotated:6.3f}")
    out.append(f"{'flip-flops or gates without activity':40s} {unannotated:6d}")
    out.append("")
    out.append(f"{'clock gates and clones':64s} {'enable':>7s} {'edges':>7s}")
    for name, duty, share in sorted(gates, key=lambda item: -item[2]):
        out.append(f"{name[:64]:64s} {duty:7.3f} {share:7.3f}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out[:30]))


if __name__ == "__main__":
    main()
