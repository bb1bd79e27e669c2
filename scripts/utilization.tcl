read_db $::env(MEASURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(UTILIZATION_MAX)

# AREA
# Placed standard cells, taps included, and macros over the core. Fill cells are left out.
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "measure: %s, core %.0f um2, cells %d (%.0f um2), macros %.0f um2" \
    [file tail $::env(MEASURE_DB)] $core_area $cells $cell_area $macro_area]
puts [format "figure utilization_pct %.2f" $utilization]
puts [format "figure cell_area_um2 %.0f" $cell_area]
puts [format "figure placed_cells %d" $cells]

set failures 0
if {$unplaced > 0} {
    puts "FAIL placement: $unplaced instances are not placed"
    incr failures
} else {
    puts "PASS placement: every instance is placed"
}
if {$utilization <= $limit} {
    puts [format "PASS utilization: %.2f%%, limit %.1f%%" $utilization $limit]
} else {
    puts [format "FAIL utilization: %.2f%%, limit %.1f%%" $utilization $limit]
    incr failures
}
if {$failures > 0} {
    puts "UTILIZATION FAIL ($failures)"
    exit 1
}
puts "UTILIZATION PASS"
