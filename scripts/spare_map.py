import argparse
import csv
import re
import sys

import odb

SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)")
DEF_STATUS = {"FIRM": "FIXED", "LOCKED": "FIXED", "COVER": "COVER", "PLACED": "PLACED"}

parser = argparse.ArgumentParser(description="Write the spare islands of a database, one row a cell.")
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# ISLANDS
islands = {}
for inst in block.getInsts():
    match = SPARE_NAME.fullmatch(inst.getName())
    if match:
        islands.setdefault(int(match.group(1)), []).append((match.group(2), inst))
if not islands:
    sys.exit(f"spare_map.py: {arguments.odb} holds no spare cells")


# A spare is free while every input still hangs on a tie of its own island.
def state(inst, prefix):
    for iterm in inst.getITerms():
        if not iterm.isInputSignal():
            continue
        net = iterm.getNet()
        if net is None or not net.getName().startswith(prefix + "_low_"):
            return "used"
    return "free"


# MAP
with open(arguments.out, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["island", "island_x_um", "island_y_um", "instance", "kind", "master",
                     "x_um", "y_um", "orientation", "placement", "state"])
    for number in sorted(islands):
        cells = sorted(islands[number], key=lambda cell: cell[0])
        boxes = [inst.getBBox() for _, inst in cells]
        centre_x = (min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2 / dbu
        centre_y = (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2 / dbu
        prefix = f"spare_{number:02d}"
        for kind, inst in cells:
            x, y = inst.getLocation()
            writer.writerow([prefix, f"{centre_x:.3f}", f"{centre_y:.3f}", inst.getName(), kind,
                             inst.getMaster().getName(), f"{x / dbu:.3f}", f"{y / dbu:.3f}",
                             inst.getOrient(), DEF_STATUS.get(inst.getPlacementStatus(), "UNPLACED"),
                             state(inst, prefix)])

cell_count = sum(len(cells) for cells in islands.values())
print(f"spare map: {len(islands)} islands, {cell_count} cells, written to {arguments.out}")
