source [file join [file dirname [info script]] measure_session.tcl]

# ADDRESS AND MASK SLEW
# The view's own limit is 0.04 ns, the edge of its tables, so every figure beyond it rests on
# extrapolation and is an estimate.
set macros [get_cells -filter "ref_name =~ sky130_sram_*"]
set worst_slew 0.0
set worst_pin ""
set count 0
puts [format "%-34s %8s %8s" pin slew_ns cap_pf]
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {![regexp {^(addr0|addr1|wmask0)} $name]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        verdict 0 slew "no slew at [get_full_name $pin]"
        continue
    }
    incr count
    puts [format "%-34s %8.3f" [get_full_name $pin] $slew]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "figure sram_pin_slew_max_%s_ns %.3f" $corner $worst_slew]
verdict [expr {$count > 0 && $worst_slew <= $::env(SRAM_SLEW_MAX)}] "sram pin slew" \
    [format "%d address and mask pins, worst %.3f ns at %s, limit %.2f (estimate beyond 0.04)" \
        $count $worst_slew $worst_pin $::env(SRAM_SLEW_MAX)]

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
