source [file join [file dirname [info script]] measure_session.tcl]

set delay_limit $::env(GRAY_DELAY_MAX)
set spread_limit $::env(GRAY_SPREAD_MAX)

# BUSES
# Each lane's Gray write pointer into the core and its Gray read pointer back, from the source
# register's Q to the first stage of the synchronizer.
puts "Delay is the late arrival at the first stage's D less the late clock arrival at the source register."
puts "Spread is the latest late arrival at D minus the earliest early arrival at D over the bus's bits."
puts [format "%-14s %4s %10s %10s  %s" bus bits delay_ns spread_ns "slowest bit"]
foreach lane {0 1 2 3} {
    foreach {bus synchronizer} [list write_pointer$lane lane$lane/write_sync read_pointer$lane lane$lane/read_sync] {
        set endpoints [get_pins $synchronizer/stage1*/D]
        if {[llength $endpoints] != 5} {
            verdict 0 $bus "[llength $endpoints] first-stage D pins found, expected 5"
            continue
        }
        set worst_delay ""
        set slowest ""
        set late_arrivals {}
        set early_arrivals {}
        foreach endpoint $endpoints {
            set sources [get_fanin -to $endpoint -startpoints_only -flat]
            set source_clocks {}
            foreach source $sources {
                if {[get_property $source direction] eq "input" && [string match */CLK [get_full_name $source]]} {
                    lappend source_clocks $source
                }
            }
            if {[llength $source_clocks] != 1} {
                verdict 0 $bus "[get_full_name $endpoint] has [llength $source_clocks] source registers, expected 1"
                continue
            }
            set source_clock [lindex $source_clocks 0]
            set late [expr {max([get_property $endpoint arrival_max_rise], [get_property $endpoint arrival_max_fall])}]
            set early [expr {min([get_property $endpoint arrival_min_rise], [get_property $endpoint arrival_min_fall])}]
            set delay [expr {$late - [get_property $source_clock arrival_max_rise]}]
            lappend late_arrivals $late
            lappend early_arrivals $early
            if {$worst_delay eq "" || $delay > $worst_delay} {
                set worst_delay $delay
                set slowest "[get_full_name $source_clock] to [get_full_name $endpoint]"
            }
        }
        if {[llength $late_arrivals] != 5} {
            continue
        }
        set spread [expr {[tcl::mathfunc::max {*}$late_arrivals] - [tcl::mathfunc::min {*}$early_arrivals]}]
        puts [format "%-14s %4d %10.3f %10.3f  %s" $bus 5 $worst_delay $spread $slowest]
        puts [format "figure gray_delay_%s_%s_ns %.3f" $bus $corner $worst_delay]
        puts [format "figure gray_spread_%s_%s_ns %.3f" $bus $corner $spread]
        verdict [expr {$worst_delay <= $delay_limit}] "$bus delay" [format "%.3f ns at %s, limit %.2f" $worst_delay $corner $delay_limit]
        verdict [expr {$spread <= $spread_limit}] "$bus spread" [format "%.3f ns at %s, limit %.2f" $spread $corner $spread_limit]
    }
}

finish "GRAY BUS $corner"
