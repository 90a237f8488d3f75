# Bad input for scripts/floorplan_figures: a copy of a top database with one lane moved east (4 um
# by default), which widens the channel west of it past 12 um
# usage: openroad -python -exit tests/cases/floorplan_figures_lane_moved.py TOP.odb MOVED.odb [LANE] [SHIFT_UM]
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
lane = block.findInst(sys.argv[3] if len(sys.argv) > 3 else "u_lane3")
shift = float(sys.argv[4]) if len(sys.argv) > 4 else 4.0

# a FIRM instance cannot move, so it is released and fixed again
status = lane.getPlacementStatus()
lane.setPlacementStatus("PLACED")
x, y = lane.getLocation()
lane.setLocation(x + round(shift * block.getDbUnitsPerMicron()), y)
lane.setPlacementStatus(status)
odb.write_db(database, sys.argv[2])
print(f"{lane.getName()} moved {shift:g} um east, written to {sys.argv[2]}")
