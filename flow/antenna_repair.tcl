# ANTENNA REPAIR ON KEPT NETS
# Every SRAM input pin net is marked dont_touch so that repair never buffers it (sram_drivers.tcl).
# The antenna repair may still need a diode on such a net, and connecting one to a marked net stops
# the run (ODB-0373 at display1/sram_drive_addr0_2_15700, global route of run R13). A diode adds
# only a load to the pin net and moves neither its driver nor its pin, so the marks are lifted for
# the antenna repair alone and set again on the same nets afterwards.
proc repair_antennas_on_kept_nets {args} {
    set kept {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend kept $net
        }
    }
    set result [repair_antennas {*}$args]
    foreach net $kept {
        $net setDoNotTouch 1
    }
    puts "antenna_repair: dont_touch lifted and set again on [llength $kept] nets"
    return $result
}
