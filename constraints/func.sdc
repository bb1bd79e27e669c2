set period 12.8
set lanes {0 1 2 3}

# CLOCKS
create_clock -name core_clk -period $period [get_ports core_clk]
foreach k $lanes {
    create_clock -name lane_clk$k -period $period [get_ports lane_clk$k]
}
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# SCAN HELD LOW
# Sign-off and the ECO (SCAN_PORTS=held) hold scan_mode and scan_en low; scan_en is timed in the
# shift mode. The flow leaves scan_en free under the shift budget below, so that repair sees its
# paths to every SCE pin. The flow leaves scan_mode free too, with no budget: held constant, its
# net was skipped by port buffering and by repair, and run R11 signed off 3.59 ns of slew on it at
# the reset bypass gates. Free and unconstrained, it has no timed path in the flow, and its net is
# buffered and repaired for slew and capacitance like any other.
set scan_held [expr {[info exists ::env(SCAN_PORTS)] && $::env(SCAN_PORTS) eq "held"}]
if {$scan_held} {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# Every SRAM input is held to its own, tighter limit in the flow's run-time view of each macro,
# since set_max_transition takes no pins.
set_max_transition 1.5 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays are derated by 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Lanes
foreach k $lanes {
    set outside [at_mean_arrival lane_clk$k]
    set inputs [get_ports [list lane${k}_data* lane${k}_frame]]
    set_input_delay {*}$outside -max 4.6 $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
}

set outside [at_mean_arrival core_clk]

# Trigger
set inputs [get_ports {trig_in trig_pos*}]
set outputs [get_ports {trig_armed trig_seg_done}]
set_input_delay {*}$outside -max 8.3 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 8.3 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Readout and register port
set inputs [get_ports {ro_ready reg_req reg_write reg_addr* reg_wdata*}]
set outputs [get_ports {ro_data* ro_valid ro_last reg_ack reg_rdata*}]
set_input_delay {*}$outside -max 5.1 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 5.1 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Scan ports
set inputs [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$outside -max 5.1 $inputs
set_input_delay {*}$outside -min 0.0 $inputs

# Scan enable in the flow
# scan_en is static in functional use and switches only at the 50 ns shift clock. The flow gives it
# the shift mode's port budget, so that repair buffers it no further than the shift needs and still
# fixes its hold.
if {!$scan_held} {
    set enable [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival core_clk] -max 20.0 $enable
    set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $enable
    foreach k $lanes {
        set_input_delay {*}[at_mean_arrival lane_clk$k] -max 20.0 -add_delay $enable
        set_input_delay {*}[at_mean_arrival lane_clk$k] -min 0.0 -add_delay $enable
    }
    # Setup is checked against the 50 ns shift cycle. This is the port budget of the shift protocol
    # and relaxes no path between registers.
    set_max_delay 50.0 -from $enable
    foreach launch [all_clocks] {
        set others [lsearch -all -inline -not -exact [all_clocks] $launch]
        # Hold from another domain's clock is not checked, because the receiving domain's own budget
        # already bounds the same edge on scan_en. Setup stays timed at the shift period.
        set_false_path -hold -from $launch -through $enable -to $others
    }
}

# Chains 0 to 3 are lane flops, so their scan ports are timed to their lane clocks.
foreach k $lanes {
    set_input_delay {*}[at_mean_arrival lane_clk$k] -max 5.1 [get_ports scan_in\[$k\]]
    set_input_delay {*}[at_mean_arrival lane_clk$k] -min 0.0 [get_ports scan_in\[$k\]]
    set_output_delay {*}[at_mean_arrival lane_clk$k] -max 5.1 [get_ports scan_out\[$k\]]
    set_output_delay {*}[at_mean_arrival lane_clk$k] -min 0.0 [get_ports scan_out\[$k\]]
}
set outputs [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$outside -max 5.1 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# RESETS
# Each reset pin is asserted asynchronously and released through a reset_sync in every domain
# that it clears, core_rst_n into the core and lane_rst_n{k} into lane k and into the core's lane
# status. Its path into those synchronizers is bounded rather than timed to a clock. The
# assertion that runs on through them is held for eight cycles and is not timed.
set resets [get_ports {core_rst_n lane_rst_n*}]
set reset_syncs [get_pins {core_reset/stage*/RESET_B lane*/lane_reset/stage*/RESET_B lane*/lane_status/stage*/RESET_B}]
set_max_delay 6.4 -ignore_clock_latency -from $resets -to $reset_syncs
# The release is synchronized, so a hold check at the reset_sync has no meaning.
set_false_path -hold -from $resets -to $reset_syncs

# LANE CROSSINGS
# Lane and core clocks are asynchronous. Every crossing is bounded by a set_max_delay without
# clock latency and has no hold check. No clock groups are set, so a crossing that is not listed
# here stays timed to the period and shows in the reports.
foreach k $lanes {
    set lane lane$k

    # Gray write pointer into the core, over a two-flop synchronizer. Synthesis shares the top bit
    # with the binary pointer, so the bound is set on the data pins of the receiving flops, which
    # also keeps scan_mode's path to their reset pins out of it.
    set_max_delay 6.4 -ignore_clock_latency -from [get_clocks lane_clk$k] -to [get_pins $lane/write_sync/stage1*/D]
    # Synchronizer input, no hold check
    set_false_path -hold -from [get_clocks lane_clk$k] -to [get_pins $lane/write_sync/stage1*/D]

    # Gray read pointer back to the lane, over a two-flop synchronizer
    set_max_delay 6.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins $lane/read_sync/stage1*/D]
    # Synchronizer input, no hold check
    set_false_path -hold -from [get_clocks core_clk] -to [get_pins $lane/read_sync/stage1*/D]

    # 33-bit read mux from the entry registers into the core. An entry is read only two core
    # cycles or more after the synchronized write pointer showed its write, so it is stable.
    set_max_delay 6.4 -ignore_clock_latency -from [get_cells $lane/slot*.word*] -to [get_clocks core_clk]
    # Held data, no hold check
    set_false_path -hold -from [get_cells $lane/slot*.word*] -to [get_clocks core_clk]

    # Overflow flag into the core, over a two-flop synchronizer
    set_max_delay 6.4 -ignore_clock_latency -from [get_clocks lane_clk$k] -to [get_pins $lane/overflow_sync/stage1*/D]
    # Synchronizer input, no hold check
    set_false_path -hold -from [get_clocks lane_clk$k] -to [get_pins $lane/overflow_sync/stage1*/D]

    # Reader-running bit into the lane, over a two-flop synchronizer
    set_max_delay 6.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins $lane/running_sync/stage1*/D]
    # Synchronizer input, no hold check
    set_false_path -hold -from [get_clocks core_clk] -to [get_pins $lane/running_sync/stage1*/D]
}

# SEARCH READ
# Port 1 of each bank group has its own gated clock that rises only for a read, and no group is
# read in two cycles in a row (assertion port1_read_spacing in search_fetch, checked in every
# testbench run). dout1 therefore holds until at least two cycles after the read edge, and the
# capture registers take it two cycles after that edge.
set banks [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *bank*]
set search_dout [get_pins -of_objects $banks -filter "lib_pin_name =~ dout1*"]
set search_capture [get_cells search_fetch/group*.capture_word*]
set_multicycle_path -setup 2 -through $search_dout -to $search_capture
# Hold stays at the launch edge of the same two-cycle path
set_multicycle_path -hold 1 -through $search_dout -to $search_capture
