read_db $::env(DAMAGE_IN)

# BANK 0 TURNED
# Bank 0 is turned from MX to R0 in place, a fault that check_floorplan.tcl must find.
set turned 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8" &&
        [regexp {bank\D{0,2}0$|bank\D{0,2}0\D} [$inst getName]]} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr turned
    }
}
if {$turned != 1} {
    error "damage_floorplan: found $turned instances of bank 0"
}
file mkdir [file dirname $::env(DAMAGE_OUT)]
write_db $::env(DAMAGE_OUT)
