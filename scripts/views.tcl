# Every timing view is written in a session of its own for one corner and mode, since with several
# corners loaded the fast view takes the slow corner's delays.
set out $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
file mkdir $out
foreach lib [expr {[info exists ::env(VIEW_LIBS)] ? $::env(VIEW_LIBS) : {}}] {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

if {$corner eq "none"} {

    # ABSTRACT
    # The chip grid joins the met5 stripes at their west and east ends, so the abstract keeps met5
    # free of obstructions and shows only the stripes there, as the VDD and VSS pins.
    write_abstract_lef -bloat_occupied_layers $out/shelf_acq_bloated.lef
    set source [open $out/shelf_acq_bloated.lef]
    set target [open $out/shelf_acq.lef w]
    set section ""
    set layer ""
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set section obs
        } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
            set section ""
        } elseif {$section eq "obs"} {
            regexp {^\s*LAYER\s+(\S+)} $line -> layer
            if {$layer eq "met5"} {
                continue
            }
        }
        puts $target $line
    }
    close $source
    close $target
    file delete $out/shelf_acq_bloated.lef
    puts "views: shelf_acq.lef"

    # NETLISTS
    set physical {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*}
    write_verilog -remove_cells $physical $out/shelf_acq.v
    # Fill cells hold no device and are left out. Decaps hold devices and taps tie the wells, so
    # both stay in the netlist with supplies, which LVS reads.
    write_verilog -include_pwr_gnd -remove_cells {sky130_fd_sc_hd__fill_*} $out/shelf_acq_pg.v
    puts "views: shelf_acq.v and shelf_acq_pg.v"
    exit
}

if {$mode eq ""} {

    # PARASITICS
    extract_parasitics -ext_model_file $::env(VIEW_RCX)
    write_spef $out/shelf_acq_$corner.spef
    puts "views: shelf_acq_$corner.spef"
    exit
}

# TIMING MODEL
read_spef $out/shelf_acq_$corner.spef

# scan_en held low in func, as the sign-off's func mode holds it
if {$mode eq "func"} {
    set ::env(SCAN_PORTS) held
}
set ::clock_tree_built 1

# write_timing_model counts an input's driving cell into every arc from that input, and the chip
# drives the ports with its own cells. The mode's SDC is therefore read from a copy without its
# set_driving_cell lines, which are applied again after the model is written.
set sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
set source [open $sdc]
set text [read $source]
close $source
set drivers {}
set filtered {}
foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        lappend drivers $line
        lappend filtered "# driving cell left out of the timing model: $line"
    } else {
        lappend filtered $line
    }
}
if {![llength $drivers]} {
    error "views: no set_driving_cell in $sdc"
}
set copy $out/shelf_acq_${mode}_${corner}_model.sdc
set target [open $copy w]
puts $target [join $filtered "\n"]
close $target
read_sdc $copy
set_propagated_clock [all_clocks]

set model $out/shelf_acq_${mode}_$corner.lib
write_timing_model -library_name shelf_acq_${mode}_$corner -cell_name shelf_acq $model
file delete $copy

# The model gives the supply ports as plain inputs. They are turned into power and ground pins
# with a voltage map, as in the cell libraries.
set source [open $model]
set text [read $source]
close $source
set voltage [lindex [regexp -inline {nom_voltage\s*:\s*([0-9.]+);} $text] 1]
set supplies {}
foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
        lappend supplies [$net getName] $type
    }
}
set map ""
foreach {supply type} $supplies {
    set level [expr {$type eq "POWER" ? $voltage : 0.0}]
    set kind [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    append map "  voltage_map (\"$supply\", $level);\n"
    set pin "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set pg "pg_pin(\"$supply\") {\n      voltage_name : \"$supply\";\n      pg_type : $kind;\n    }"
    if {![regsub $pin $text $pg text]} {
        error "views: no supply pin $supply in $model"
    }
}
if {$voltage eq "" || ![regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$map" text]} {
    error "views: no nominal voltage in $model"
}
set target [open $model w]
puts -nonewline $target $text
close $target
puts "views: shelf_acq_${mode}_$corner.lib"

# BLOCK PORT SLACKS AND SDC
foreach line $drivers {
    eval $line
}
if {[info exists ::env(VIEW_SDC)]} {
    write_sdc -no_timestamp $::env(VIEW_SDC)
    puts "views: [file tail $::env(VIEW_SDC)]"
}

# The model carries no derate, so the port slacks for the model check are written with the
# mode's derates and again without them.
if {[info exists ::env(VIEW_PORTS)]} {
    source [file join [file dirname [info script]] view_ports.tcl]
    set channel [open $::env(VIEW_PORTS) w]
    puts $channel "# block $mode $corner"
    write_port_slacks $channel derated
    unset_timing_derate
    write_port_slacks $channel nominal
    close $channel
    puts "views: [file tail $::env(VIEW_PORTS)]"
}
