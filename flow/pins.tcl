set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# Ports by pattern, so that a missing group stops the flow here.
proc ports {args} {
    set names {}
    foreach pattern $args {
        set found [get_ports $pattern]
        if {[llength $found] == 0} {
            error "pins: no port matches $pattern"
        }
        foreach port $found {
            lappend names [get_name $port]
        }
    }
    return $names
}

# LANES
# West edge, lane 0 at the north end, each lane in its own quarter beside its buffer.
foreach k {0 1 2 3} {
    set top [expr {$height * (4 - $k) / 4.0}]
    set bottom [expr {$height * (3 - $k) / 4.0}]
    set_io_pin_constraint -region left:[format %.2f-%.2f $bottom $top] \
        -pin_names [ports lane${k}_data* lane${k}_frame lane_clk$k lane_rst_n$k]
}

# TRIGGER
# North edge over segment_ctrl, which sits between the bank block and the display banks.
set_io_pin_constraint -region top:[format %.2f-%.2f [expr {$width * 0.55}] [expr {$width * 0.75}]] \
    -pin_names [ports trig_*]

# READOUT AND REGISTER PORT
set_io_pin_constraint -region right:* -pin_names [ports ro_* reg_*]

# CORE CLOCK AND RESET
set_io_pin_constraint -region bottom:[format %.2f-%.2f [expr {$width / 2.0 - 40.0}] [expr {$width / 2.0 + 40.0}]] \
    -pin_names [ports core_clk core_rst_n]

# SCAN
set_io_pin_constraint -region bottom:[format %.2f-%.2f [expr {$width * 0.1}] [expr {$width * 0.4}]] \
    -pin_names [ports scan_*]
