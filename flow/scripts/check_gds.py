# ------------------------------------------------------------------
# check_gds.py
# GDS read back in KLayout against abstract and netlist
# ------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--netlist", required=True)
args = parser.parse_args()

# ================================================================== reference figures
with open(args.lef) as lef:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef.read(), re.M)
if not size:
    sys.exit(f"check_gds: no SIZE in {args.lef}")
width, height = float(size.group(1)), float(size.group(2))

macros = {}
with open(args.netlist) as netlist:
    for line in netlist:
        match = re.match(r"\s*(RM_IHPSG13_\w+)\s+\S+\s*\(", line)
        if match:
            macros[match.group(1)] = macros.get(match.group(1), 0) + 1
if not macros:
    sys.exit(f"check_gds: no SRAM instance in {args.netlist}")

# ================================================================== layout
layout = kdb.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["ztf_engine"]:
    sys.exit(f"check_gds: top cells {tops}, expected ztf_engine alone")

top = layout.cell("ztf_engine")
box = top.dbbox()
failures = []
if (box.left, box.bottom) != (0, 0) or abs(box.right - width) > 1e-6 or abs(box.top - height) > 1e-6:
    failures.append(f"outline {box} differs from the abstract's {width} x {height} um")

placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13_"):
        placed[name] = placed.get(name, 0) + 1
if placed != macros:
    failures.append(f"SRAMs {placed} in the GDS, {macros} in the netlist")

for failure in failures:
    print(f"check_gds: {failure}")
if failures:
    sys.exit(1)

print(f"check_gds: {args.gds} read, outline {width} x {height} um, "
      f"{sum(placed.values())} SRAMs of {len(placed)} kinds, "
      f"{top.child_cells()} child cells")
