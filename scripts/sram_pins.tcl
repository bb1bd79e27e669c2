source [file join [file dirname [info script]] measure_session.tcl]

# INPUT PIN SLEW
# Every address, mask, data, write enable and chip select pin of both ports has a driver of its
# own beside the pin. The view's tables end at 0.04 ns and its pin capacitance is typical, so
# the figures are estimates. The sample banks' write masks are tied high and never switch.
set macros [get_cells -filter "ref_name =~ sky130_sram_*"]
set worst_slew 0.0
set worst_pin ""
set count 0
set tied 0
puts [format "%-34s %8s  %s" pin slew_ns driver]
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {![regexp {^(addr0|addr1|wmask0|din0|csb0|csb1|web0)(\[|$)} $name]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        verdict 0 slew "no slew at [get_full_name $pin]"
        continue
    }
    incr count
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set driver_cell port
    if {[llength $driver] == 1} {
        set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
    }
    if {[string match *__conb_* $driver_cell]} {
        incr tied
    }
    puts [format "%-34s %8.3f  %s %s" [get_full_name $pin] $slew [get_full_name $driver] $driver_cell]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "figure sram_pin_slew_max_%s_ns %.3f" $corner $worst_slew]
verdict [expr {$count > 0 && $worst_slew <= $::env(SRAM_SLEW_MAX)}] "sram pin slew" \
    [format "%d input pins (%d tied), worst %.3f ns at %s, limit %.2f (estimate)" \
        $count $tied $worst_slew $worst_pin $::env(SRAM_SLEW_MAX)]

# READ DATA CAPTURE
# Setup slack of every path from a dout pin, port 0 at half a cycle and port 1 with its two-cycle
# exception. The access time comes from the typical view with its derate, so these are estimates.
foreach port {dout0 dout1} {
    set worst ""
    set worst_pin ""
    set count 0
    foreach pin [get_pins -of_objects $macros -filter "direction == output"] {
        if {![string match $port* [get_property $pin lib_pin_name]]} {
            continue
        }
        set path [find_timing_paths -through $pin -path_delay max -group_path_count 1]
        if {[llength $path] == 0} {
            continue
        }
        incr count
        set slack [get_property [lindex $path 0] slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    if {$worst eq ""} {
        verdict 0 "$port capture" "no timed path from any $port pin"
        continue
    }
    puts [format "figure sram_%s_capture_slack_%s_ns %.3f" $port $corner $worst]
    verdict [expr {$worst >= 0}] "$port capture" \
        [format "%d pins timed, worst setup slack %.3f ns from %s (estimate)" $count $worst $worst_pin]
}

finish "SRAM PINS $corner"
