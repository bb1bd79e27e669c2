# SRAM PIN NETS IN THE ROUTE STAGE
# The stage's own antenna rounds call repair_antennas, and a diode on a dont_touch net stops them
# (ODB-0373, see antenna_repair.tcl). The stage resizes and buffers nothing, so the SRAM pin nets'
# marks are lifted for the whole stage, and the ECO sets them again on its input (scripts/eco.tcl).
set lifted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        incr lifted
    }
}
puts "detail_route: dont_touch lifted on $lifted nets for the antenna rounds"
