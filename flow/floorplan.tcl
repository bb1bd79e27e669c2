set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# MACROS BY QUERY
# Banks are told apart by the number after "bank" in the instance name, display banks by
# "display0" and "display1".
set banks [dict create]
set displays [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        if {![regexp {bank\D{0,2}([0-7])} $name -> number] || [dict exists $banks $number]} {
            error "floorplan: no unique bank number in $name"
        }
        dict set banks $number $inst
    } elseif {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        if {![regexp {display\D{0,2}([01])} $name -> number] || [dict exists $displays $number]} {
            error "floorplan: no unique display number in $name"
        }
        dict set displays $number $inst
    }
}
if {[dict size $banks] != 8 || [dict size $displays] != 2} {
    error "floorplan: found [dict size $banks] banks and [dict size $displays] display banks, expected 8 and 2"
}

set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set display_master [[dict get $displays 0] getMaster]
set display_width [expr {[$display_master getWidth] / double($dbu)}]
set display_height [expr {[$display_master getHeight] / double($dbu)}]

# The global router's cells are 6.9 um square from the die origin. A cell that holds part of a
# macro's top edge loses its vertical capacity, so pins on that edge could only leave sideways, and
# with the edge 0.8 to 1.7 um into a cell the routes overflowed there. Every macro's top edge is
# therefore put on a cell boundary. Bottom edges showed no such loss at any offset.
proc snap_macro {bottom height} {
    set top [expr {round(($bottom + $height) / 6.9) * 6.9}]
    return [expr {round(($top - $height) * 200) / 200.0}]
}

proc snap_site {x origin} {
    return [expr {$origin + round(($x - $origin) / 0.46) * 0.46}]
}

# BANK BLOCK
# Two columns of four rows east of the lane strip. Rows 1 and 2 face each other with the port-0
# edge (row 1 MX, row 2 R0), as do rows 3 and 4, so each facing channel holds one slice's bank
# pair. The five gaps (south strip, three channels, north strip) share the height left over.
set west_strip 200.0
set column_channel 80.0
set rows_height [expr {4 * $bank_height}]
set gap [expr {($core_top - $core_bottom - $rows_height) / 5.0}]
if {$gap < 60.0} {
    error "floorplan: core height [expr {$core_top - $core_bottom}] leaves $gap um between bank rows"
}
set column_left [snap_site [expr {$core_left + $west_strip}] $core_left]
set column_right [snap_site [expr {$column_left + $bank_width + $column_channel}] $core_left]

# Row r (1 to 4, south to north) holds banks of one slice in each column: rows 1 and 2 the
# slice-0 and slice-2 pairs, rows 3 and 4 the slice-1 and slice-3 pairs, banks i and i+4 facing.
set row_banks {
    1 {0 2}
    2 {4 6}
    3 {1 3}
    4 {5 7}
}
set row_orient {1 MX 2 R0 3 MX 4 R0}
set row_bottom [dict create]
dict for {row pair} $row_banks {
    set bottom [snap_macro [expr {$core_bottom + $row * $gap + ($row - 1) * $bank_height}] $bank_height]
    dict set row_bottom $row $bottom
    foreach number $pair x [list $column_left $column_right] {
        set inst [dict get $banks $number]
        place_macro -macro_name [$inst getName] -location [list $x $bottom] \
            -orientation [dict get $row_orient $row] -exact
        $inst setPlacementStatus FIRM
    }
}

# DISPLAY BANKS
# East region, beyond the pattern-match array, with port-0 edges facing across a channel at mid
# height (display 0 above in R0, display 1 below in MX). The readout queue and reg_block keep a
# strip along the east edge.
set east_strip 260.0
set display_channel 80.0
set display_x [snap_site [expr {$core_right - $east_strip - $display_width}] $core_left]
set middle [expr {($core_bottom + $core_top) / 2.0}]
set upper [snap_macro [expr {$middle + $display_channel / 2.0}] $display_height]
set lower [snap_macro [expr {$middle - $display_channel / 2.0 - $display_height}] $display_height]
place_macro -macro_name [[dict get $displays 0] getName] -location [list $display_x $upper] -orientation R0 -exact
place_macro -macro_name [[dict get $displays 1] getName] -location [list $display_x $lower] -orientation MX -exact
foreach number {0 1} {
    [dict get $displays $number] setPlacementStatus FIRM
}

# CHANNEL BLOCKAGES
# The placer fills channels between SRAMs with unrelated logic, and global routing then overflows
# at their mouths. Soft blockages at half density over the channels between macros leave room for
# the registers and drivers that belong there.
proc soft_blockage {block x1 y1 x2 y2} {
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
    $blockage setMaxDensity 50
}

set bank_block_bottom [dict get $row_bottom 1]
set bank_block_top [expr {[dict get $row_bottom 4] + $bank_height}]
soft_blockage $block [expr {$column_left + $bank_width}] $bank_block_bottom $column_right $bank_block_top
foreach row {1 2 3} {
    set low [expr {[dict get $row_bottom $row] + $bank_height}]
    set high [dict get $row_bottom [expr {$row + 1}]]
    soft_blockage $block $column_left $low [expr {$column_right + $bank_width}] $high
}
soft_blockage $block $display_x [expr {$lower + $display_height}] [expr {$display_x + $display_width}] $upper
