set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set out [lindex $argv 0]
file mkdir $out

foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {

    # LIBERTY WITHOUT THE PIN TRANSITION LIMIT
    # The address and mask buses carry max_transition 0.04, which no cell meets and which stops
    # repair_design at the slow corner. The SDC sets a limit of its own on those pins instead.
    set name ${macro}_TT_1p8V_25C.lib
    set input [open $kit/lib/$name]
    set output [open $out/$name w]
    set removed 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
            incr removed
            continue
        }
        puts $output $line
    }
    close $input
    close $output
    if {$removed == 0} {
        error "$name: no 0.04 ns max_transition found"
    }
    puts "$out/$name: $removed pin limits removed"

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
