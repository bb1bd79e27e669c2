# Hand-off views of the final database. A timing view is written in a session of its own for each
# corner, since with several corners loaded the fast view takes the slow corner's delays.
source $::env(SCRIPTS_DIR)/util.tcl
set out $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $out
read_db $::env(VIEW_DB)

if {$corner eq "none"} {

    # LAYOUT VIEWS
    write_abstract_lef -bloat_occupied_layers $out/shelf_acq.lef
    write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} \
        $out/shelf_acq.v
    foreach mode {func shift} {
        if {$mode eq "func"} {
            set ::env(SCAN_PORTS) held
        } else {
            unset -nocomplain ::env(SCAN_PORTS)
        }
        foreach lib $::env(VIEW_LIBS) {
            read_liberty $lib
        }
        read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
        write_sdc -no_timestamp $out/shelf_acq_$mode.sdc
        puts "views: shelf_acq_$mode.sdc"
    }
    exit
}

# TIMING VIEW AND PARASITICS
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(VIEW_RCX)
write_spef $out/shelf_acq_$corner.spef
set ::env(SCAN_PORTS) held
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
set_propagated_clock [all_clocks]
# The driving cell of the constraints would be counted into every arc of the view.
set_drive 0 [all_inputs]
write_timing_model -library_name shelf_acq_$corner $out/shelf_acq_$corner.lib
puts "views: shelf_acq_$corner.lib and .spef"
