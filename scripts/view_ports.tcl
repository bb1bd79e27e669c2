# PORT GROUPS
# The port paths that the model check compares, by interface. Resets are bounded by a maximum delay
# to their synchronizers, which a timing model cannot carry, so they are left out.
set port_groups {
    lane0       input  {lane0_data* lane0_frame}
    lane1       input  {lane1_data* lane1_frame}
    lane2       input  {lane2_data* lane2_frame}
    lane3       input  {lane3_data* lane3_frame}
    trigger_in  input  {trig_in trig_pos*}
    trigger_out output {trig_armed trig_seg_done}
    readout_in  input  {ro_ready reg_req reg_write reg_addr* reg_wdata*}
    readout_out output {ro_data* ro_valid ro_last reg_ack reg_rdata*}
    scan_in     input  {scan_in*}
    scan_out    output {scan_out*}
    scan_enable input  {scan_en}
}
set port_clocks {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}

# Worst setup and hold slack of every group, one line each, and the clocks' mean arrival at the
# registers where the session has the registers. The label tells the derated figures from the
# nominal ones.
proc write_port_slacks {channel label} {
    global port_groups port_clocks
    if {[llength [info commands mean_clock_arrival]] && [llength [all_registers]]} {
        foreach clock $port_clocks {
            puts $channel [format "latency %s %s %.4f" $label $clock [mean_clock_arrival $clock]]
        }
    }
    foreach {group direction patterns} $port_groups {
        set ports [get_ports $patterns]
        if {![llength $ports]} {
            error "port slacks: no port matches $patterns"
        }
        foreach {check delay} {setup max hold min} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1000 -sort_by_slack]
            } else {
                set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 1000 -sort_by_slack]
            }
            set worst ""
            foreach end $ends {
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set from [get_full_name [get_property $end startpoint]]
                    set to [get_full_name [get_property $end endpoint]]
                }
            }
            if {$worst eq ""} {
                puts $channel [format "group %-7s %-11s %-5s none" $label $group $check]
            } else {
                puts $channel [format "group %-7s %-11s %-5s %8.4f %s %s" $label $group $check $worst $from $to]
            }
        }
    }
}
