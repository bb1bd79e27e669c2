# SESSION
# One corner a session, so that no figure mixes the corners' clock latencies.
set corner $::env(MEASURE_CORNER)
set corner_libs {slow sky130_fd_sc_hd__ss_100C_1v60.lib typical sky130_fd_sc_hd__tt_025C_1v80.lib
    fast sky130_fd_sc_hd__ff_n40C_1v95.lib}
if {![dict exists $corner_libs $corner]} {
    error "measure: MEASURE_CORNER must be slow, typical or fast, not $corner"
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $corner_libs $corner]
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $::env(SRAM_VIEW_DIR)/${macro}_TT_1p8V_25C.lib
}
read_db $::env(MEASURE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The corner's extracted SPEF of the hand-off views on the final database (max RC at slow, nominal
# at typical, min RC at fast), else the estimate of the stage.
set parasitics [string map [list %CORNER% [dict get {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} $corner]] \
    $::env(MEASURE_PARASITICS)]
if {$parasitics eq "placement" || $parasitics eq "global_routing"} {
    estimate_parasitics -$parasitics
} elseif {[file exists $parasitics]} {
    read_spef $parasitics
} else {
    error "measure: no parasitics $parasitics"
}

set ::clock_tree_built 1
source $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
puts "measure: [file tail $::env(MEASURE_DB)] at the $corner corner, parasitics from [file tail $parasitics]"

set failures 0
proc verdict {ok name text} {
    global failures
    if {$ok} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr failures
    }
}

proc finish {title} {
    global failures
    if {$failures > 0} {
        puts "$title FAIL ($failures)"
        exit 1
    }
    puts "$title PASS"
    exit 0
}
