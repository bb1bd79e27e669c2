source [file join [file dirname [info script]] measure_session.tcl]

# LIMITS
# The specification's, unless a tighter one is passed for a check of the check.
set limits [dict create \
    core_clk [list $::env(CORE_INSERTION_MAX) $::env(CORE_SKEW_MAX)] \
    lane_clk [list $::env(LANE_INSERTION_MAX) $::env(LANE_SKEW_MAX)]]

# SINKS
# The clock pins of each clock's flops, and for core_clk the SRAMs' clk0 and clk1 as well.
# Clock gates are part of the tree, not its sinks.
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*"] -filter "lib_pin_name =~ clk*"]

puts "Insertion is the largest late arrival of a rising edge at the clock's sinks (the mean is shown too)."
puts "Skew is the largest minus the smallest of those arrivals."
puts "Slew is the largest transition at those sinks' clock pins; its limit is judged at the typical corner."
puts [format "%-10s %6s %9s %9s %9s %9s %8s %5s  %s" clock sinks min_ns mean_ns max_ns skew_ns slew_ps over "latest sink"]
set slew_limit $::env(CLOCK_PIN_SLEW_MAX)
foreach clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
    set pins [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered]
    if {$clock eq "core_clk"} {
        # all_registers may already hold the SRAMs' clock pins: each pin is counted once.
        set named [dict create]
        foreach pin [concat $pins $macro_clock_pins] {
            dict set named [get_full_name $pin] $pin
        }
        set pins [dict values $named]
    }
    set arrivals {}
    set latest ""
    set latest_time ""
    set slew_high 0.0
    set slew_pin ""
    set slew_over 0
    foreach pin $pins {
        set slew [expr {1000.0 * [get_property $pin slew_max]}]
        if {$slew > $slew_high} {
            set slew_high $slew
            set slew_pin [get_full_name $pin]
        }
        if {$slew > $slew_limit} {
            incr slew_over
        }
        set time [get_property $pin arrival_max_rise]
        if {![string is double -strict $time] || abs($time) > 1e6} {
            verdict 0 $clock "no arrival of $clock at [get_full_name $pin]"
            continue
        }
        lappend arrivals $time
        if {$latest_time eq "" || $time > $latest_time} {
            set latest_time $time
            set latest [get_full_name $pin]
        }
    }
    if {[llength $arrivals] < 2} {
        verdict 0 $clock "only [llength $arrivals] sinks found"
        continue
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set total 0.0
    foreach time $arrivals {
        set total [expr {$total + $time}]
    }
    set mean [expr {$total / [llength $arrivals]}]
    set skew [expr {$high - $low}]
    puts [format "%-10s %6d %9.3f %9.3f %9.3f %9.3f %8.1f %5d  %s" $clock [llength $arrivals] $low $mean $high $skew \
        $slew_high $slew_over $latest]
    puts [format "figure clock_pin_slew_%s_%s_ps %.1f" $clock $corner $slew_high]
    puts [format "figure clock_pins_over_%s_%s %d" $clock $corner $slew_over]
    puts [format "figure clock_insertion_%s_%s_ns %.3f" $clock $corner $high]
    puts [format "figure clock_insertion_mean_%s_%s_ns %.3f" $clock $corner $mean]
    puts [format "figure clock_skew_%s_%s_ns %.3f" $clock $corner $skew]

    lassign [dict get $limits [expr {$clock eq "core_clk" ? "core_clk" : "lane_clk"}]] insertion_limit skew_limit
    verdict [expr {$high <= $insertion_limit}] "$clock insertion" [format "%.3f ns at %s, limit %.2f" $high $corner $insertion_limit]
    verdict [expr {$skew <= $skew_limit}] "$clock skew" [format "%.3f ns at %s, limit %.2f" $skew $corner $skew_limit]
    if {$corner eq "typical"} {
        verdict [expr {$slew_over == 0}] "$clock clock pin slew" [format "%.1f ps at %s on %s, %d of %d pins over, limit %.0f" \
            $slew_high $corner $slew_pin $slew_over [llength $pins] $slew_limit]
    }
}

finish "CLOCK TREE $corner"
