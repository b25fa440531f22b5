#!/usr/bin/env python3
# ===========================================================================
# eco_count.py
# Cells an ECO round added, resized and moved
# ===========================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--frozen", required=True, help="cell list of the frozen database")
parser.add_argument("--rounds", nargs="+", required=True, help="cell lists of the rounds, in order")
parser.add_argument("--names", nargs="+", required=True, help="a name for each round")
parser.add_argument("--limit", type=float, default=4.0, help="added and moved cells, in percent")
arguments = parser.parse_args()
if len(arguments.names) != len(arguments.rounds):
    sys.exit("eco_count: one name is needed for each round")

# Fill and antenna diodes are placed again by every round's router steps,
# so the count leaves them out. The kit has no tap cells.
def counted(master):
    return not (master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap")
                or master == "sg13g2_antennanp" or master.startswith("RM_IHPSG13"))


def read(path):
    cells = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            sys.exit("eco_count: %s line %d is not name, master, x, y, orientation" % (path, number))
        name, master, x, y, orient = fields
        if counted(master):
            cells[name] = (master, int(x), int(y), orient)
    if not cells:
        sys.exit("eco_count: no cells in " + path)
    return cells


frozen = read(arguments.frozen)
base = len(frozen)
print("%-10s %8s %8s %8s %8s %10s %8s" % ("round", "added", "removed", "resized", "moved", "total", "percent"))
total_changed = set()
previous = frozen
status = 0
for name, path in zip(arguments.names, arguments.rounds):
    cells = read(path)
    added = [cell for cell in cells if cell not in previous]
    removed = [cell for cell in previous if cell not in cells]
    resized = [cell for cell in cells if cell in previous and cells[cell][0] != previous[cell][0]]
    moved = [cell for cell in cells if cell in previous and cells[cell][1:] != previous[cell][1:]]
    # A resized cell that stays in place counts as resized only; one that
    # legalization shifts counts as moved. The total runs over all rounds.
    total_changed.update(cell for cell in added if cell not in frozen)
    total_changed.update(moved)
    percent = 100.0 * len(total_changed) / base
    print("%-10s %8d %8d %8d %8d %10d %7.2f%%" % (name, len(added), len(removed), len(resized), len(moved),
                                                 len(total_changed), percent))
    if percent > arguments.limit:
        status = 1
    previous = cells

print("frozen database: %d standard cells counted (fill, decap and antenna diodes left out)" % base)
print("eco_count: %s, %.2f%% of %.1f%%" % ("PASS" if status == 0 else "FAIL", percent, arguments.limit))
sys.exit(status)
