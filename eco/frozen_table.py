"""Writes the trigger holdoff ECO's [frozen] table from the cells that its edit stage removed."""
import sys

removed_list, output, run = sys.argv[1:4]

# The frozen check names cells by their hierarchical path with dots and plain brackets, and leaves
# antenna diodes out.
names = []
with open(removed_list) as listing:
    for line in listing:
        name = line.split()[0]
        if name.startswith("ANTENNA_"):
            continue
        names.append(name.replace("\\", "").replace("/", "."))

with open(output, "w") as table:
    table.write("# Written by eco/frozen_table.py from the cells that the ECO's edit stage removed (run %s).\n" % run)
    table.write("# Release 1.2's signed-off database is the start. The ECO keeps its ports, pins, outline and\n")
    table.write("# placement, and its clock tree but for the new flops and their own clock buffer.\n")
    table.write("[frozen]\n")
    table.write('start = "$base/6_final.odb"\n')
    table.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
    table.write('reason = "the holdoff ECO removes the gates of the old fan-in cones of trig_armed and '
                'bus_read_data[15:0] of segment_ctrl that drive nothing once the new logic, copied from the '
                'patched netlist up to the nets that the database already carries, is in; and adds the 32 '
                'holdoff flops, segment_ctrl.cfg_holdoff and segment_ctrl.holdoff_left, with their own clock '
                'buffer segment_ctrl.holdoff_clkbuf, a copy of a leaf buffer on a branch net of the core clock tree"\n')
    table.write("except = [\n")
    table.write('    "segment_ctrl.*holdoff*",\n')
    for name in sorted(names):
        table.write('    "%s",\n' % name)
    table.write("]\n")
print("frozen_table: %d removed cells and the new flops in %s" % (len(names), output))
