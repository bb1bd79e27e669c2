set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set out [lindex $argv 0]
set pin_slew [lindex $argv 1]
if {![string is double -strict $pin_slew] || $pin_slew <= 0} {
    error "sram_views: usage: sram_views.tcl OUTPUT_DIR PIN_SLEW_NS"
}
file mkdir $out

foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {

    # LIBERTY WITH THE SRAM PIN SLEW LIMIT
    # The address and mask buses carry max_transition 0.04, the edge of the view's own tables, which
    # no cell meets and which stops repair_design at the slow corner. Every address, mask, data,
    # write enable and chip select input is held instead to what its own driver beside the pin
    # gives. An SDC cannot set this, since set_max_transition takes no pins.
    set name ${macro}_TT_1p8V_25C.lib
    set input [open $kit/lib/$name]
    set output [open $out/$name w]
    set removed 0
    set limited 0
    set pending 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
            incr removed
            continue
        }
        puts $output $line
        if {[regexp {^\s*(bus|pin)\((addr0|addr1|wmask0|din0|csb0|csb1|web0)\)\s*\{} $line]} {
            set pending 1
        } elseif {$pending && [regexp {^\s*capacitance\s*:} $line]} {
            puts $output "        max_transition : $pin_slew ;"
            incr limited
            set pending 0
        }
    }
    close $input
    close $output
    if {$removed != 3 || $limited != 7} {
        error "$name: $removed limits of 0.04 ns removed and $limited inputs limited, expected 3 and 7"
    }
    puts "$out/$name: $limited inputs limited to $pin_slew ns"

    # LEF WITH ANTENNA GATE AREA ON INPUTS
    # The kit's LEF has no antenna values, so the router would see no gate behind an input pin.
    set name $macro.lef
    set input [open $kit/lef/$name]
    set output [open $out/$name w]
    set added 0
    while {[gets $input line] >= 0} {
        puts $output $line
        if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
            puts $output "      ANTENNAGATEAREA 0.06 ;"
            incr added
        }
    }
    close $input
    close $output
    if {$added == 0} {
        error "$name: no input pin found"
    }
    puts "$out/$name: $added input pins given a gate area"
}
