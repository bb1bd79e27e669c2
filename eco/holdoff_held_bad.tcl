# The held route's copy check (eco/holdoff_held.tcl, holdoff_copy_wire) is seen to fail on a bad
# copy: with every encoded point moved by one database unit, it must refuse the first net that a
# stage's held route routed. The stage's final round (HOLDOFF_BAD_DEF) is the source, the stage's
# result (HOLDOFF_BAD_DB) the live database.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(HOLDOFF_BAD_DB)
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/eco/holdoff_held.tcl
rename odb::dbWireEncoder_addPoint holdoff_add_point
proc odb::dbWireEncoder_addPoint {encoder x y args} {
    return [holdoff_add_point $encoder [expr {$x + 1}] $y {*}$args]
}
set scratch [odb::dbDatabase_create]
odb::read_lef $scratch $::env(TECH_LEF)
odb::read_lef $scratch $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    odb::read_lef $scratch $lef
}
set routed [[odb::read_def [$scratch getTech] $::env(HOLDOFF_BAD_DEF)] getBlock]
foreach net [$routed getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        break
    }
}
if {![catch {holdoff_copy_wire $net [$block findNet [$net getName]] [ord::get_db_tech] $block} message]} {
    error "holdoff_held_bad: the copy check passed a wire whose points were moved ([$net getName])"
}
puts "holdoff_held_bad: the copy check refused the bad copy of [$net getName]: $message"
