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

proc finish {} {
    global failures
    if {$failures > 0} {
        puts "FIXED LATENCY FAIL ($failures)"
        exit 1
    }
    puts "FIXED LATENCY PASS"
    exit 0
}

foreach name {LATENCY_DB ACQUISITION_LATENCY ACQUISITION_LATENCY_MAX TRIGGER_LATENCY TRIGGER_LATENCY_MAX} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        verdict 0 setup "$name is not set"
    }
}
if {$failures > 0} {
    finish
}
set acquisition_expected $::env(ACQUISITION_LATENCY)
set acquisition_limit $::env(ACQUISITION_LATENCY_MAX)
set trigger_expected $::env(TRIGGER_LATENCY)
set trigger_limit $::env(TRIGGER_LATENCY_MAX)

if {![file exists $::env(LATENCY_DB)]} {
    verdict 0 database "$::env(LATENCY_DB) not found"
    finish
}
read_db $::env(LATENCY_DB)
set block [ord::get_db_block]
set start_time [clock milliseconds]
puts "fixed_latency: [file tail $::env(LATENCY_DB)], [llength [$block getInsts]] instances"

# CELL CLASSES
# A cell with a CLK or CLK_N pin is a register, whose D and DE pins are the only ones that carry
# data into the next stage. Scan, reset and clock pins are not followed, so the stitched chains
# and the clock gates add no stage. A cell of any other kind that the walk meets is a failure.
set register_data_pins {D DE}
set register_other_pins {CLK CLK_N SCD SCE RESET_B SET_B}
set master_class [dict create]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set inputs {}
        set outputs {}
        set class logic
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            switch [$mterm getIoType] {
                INPUT {lappend inputs [$mterm getName]}
                OUTPUT {lappend outputs [$mterm getName]}
                default {set class unknown}
            }
        }
        if {[$master isBlock]} {
            set class macro
        } elseif {"GCLK" in $outputs} {
            set class clock_gate
        } elseif {"CLK" in $inputs || "CLK_N" in $inputs} {
            set class register
            foreach pin $inputs {
                if {$pin ni $register_data_pins && $pin ni $register_other_pins} {
                    set class unknown
                }
            }
        } elseif {"GATE" in $inputs || "GATE_N" in $inputs} {
            set class latch
        }
        dict set master_class [$master getName] $class
    }
}

# Breadth-first walk from the nets of one start point. Depth counts the registers crossed after
# the start. The walk stops when every target (a register name or a macro pin as inst/pin) has
# been reached, or past depth_limit registers. Returns target -> depth.
proc trace {start_name nets targets depth_limit} {
    global master_class register_data_pins problems
    set wanted [dict create]
    foreach target $targets {
        dict set wanted $target 1
    }
    set found [dict create]
    set seen [dict create]
    set depth 0
    set frontier $nets
    while {[llength $frontier] > 0 && $depth <= $depth_limit && [dict size $found] < [dict size $wanted]} {
        set next {}
        set queue $frontier
        for {set index 0} {$index < [llength $queue]} {incr index} {
            set net [lindex $queue $index]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[dict exists $seen $inst]} {
                    continue
                }
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                switch [dict get $master_class [$master getName]] {
                    logic {
                        dict set seen $inst 1
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend queue [$output getNet]
                            }
                        }
                    }
                    register {
                        if {$pin in $register_data_pins} {
                            dict set seen $inst 1
                            set name [$inst getName]
                            if {[dict exists $wanted $name] && ![dict exists $found $name]} {
                                dict set found $name [expr {$depth + 1}]
                            }
                            foreach output [$inst getITerms] {
                                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                    lappend next [$output getNet]
                                }
                            }
                        }
                    }
                    macro {
                        set key "[$inst getName]/$pin"
                        if {[dict exists $wanted $key] && ![dict exists $found $key]} {
                            dict set found $key $depth
                        }
                    }
                    clock_gate {}
                    default {
                        dict set problems "[$inst getName] ([$master getName])" $start_name
                    }
                }
            }
        }
        incr depth
        set frontier $next
    }
    return $found
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Walks every start of a group and gives one path per target: group, start, end and the
# registers crossed, or "none" where the walk did not reach the end.
proc walk {group starts depth_limit} {
    set paths {}
    foreach {name nets targets} $starts {
        set found [trace $name $nets $targets $depth_limit]
        foreach target $targets {
            set registers [expr {[dict exists $found $target] ? [dict get $found $target] : "none"}]
            lappend paths [list $group $name $target $registers]
        }
    }
    return $paths
}

# Cycles are the registers of a path plus one. The verdict compares every path with the
# expected cycles and lists the paths that differ.
proc judge {title paths expected limit depth_limit} {
    set counts [dict create]
    set group_starts [dict create]
    set group_registers [dict create]
    set others {}
    set missing 0
    foreach path $paths {
        lassign $path group start end registers
        dict set group_starts $group $start 1
        dict lappend group_registers $group $registers
        if {$registers eq "none"} {
            incr missing
            lappend others "  $start to $end: not reached within $depth_limit registers"
            continue
        }
        set cycles [expr {$registers + 1}]
        dict incr counts $cycles
        if {$cycles != $expected} {
            lappend others "  $start to $end: $cycles cycles"
        }
    }
    puts [format "%-16s %6s %6s %14s %14s" $title starts paths "registers min" "registers max"]
    dict for {group registers} $group_registers {
        set found [lsort -integer [lsearch -all -inline -not -exact $registers none]]
        set low [expr {[llength $found] ? [lindex $found 0] : "-"}]
        set high [expr {[llength $found] ? [lindex $found end] : "-"}]
        puts [format "%-16s %6d %6d %14s %14s" $group [dict size [dict get $group_starts $group]] \
            [llength $registers] $low $high]
    }
    set total [llength $paths]
    verdict [expr {$missing == 0}] "$title paths" "[expr {$total - $missing}] of $total found"
    if {[dict size $counts] == 0} {
        verdict 0 "$title latency" "no path found"
    } elseif {[dict keys $counts] eq [list $expected] && $missing == 0} {
        verdict [expr {$expected <= $limit}] "$title latency" "$expected cycles on all $total paths (limit $limit)"
    } else {
        set text {}
        foreach cycles [lsort -integer [dict keys $counts]] {
            lappend text "$cycles cycles on [dict get $counts $cycles]"
        }
        if {$missing > 0} {
            lappend text "none on $missing"
        }
        verdict 0 "$title latency" "[join $text {, }] of $total paths, expected $expected (limit $limit)"
    }
    foreach line [lrange $others 0 19] {
        puts $line
    }
    if {[llength $others] > 20} {
        puts "  and [expr {[llength $others] - 20}] more"
    }
}

set problems [dict create]

# BANKS
# Port 0 of every bank, by bus and bit. Bank b holds slice b mod 4 of the word.
set banks [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^bank(\d+)/macro$} [$inst getName] -> number] && [[$inst getMaster] isBlock]} {
        dict set banks $number $inst
    }
}
set bank_numbers [lsort -integer [dict keys $banks]]
verdict [expr {$bank_numbers eq {0 1 2 3 4 5 6 7}}] banks "[llength $bank_numbers] bank macros found, bank0/macro to bank7/macro expected"
if {$failures > 0} {
    finish
}
set slices 4

set port_pins [dict create]
set widths [dict create]
foreach number $bank_numbers {
    set inst [dict get $banks $number]
    set count [dict create din0 0 addr0 0 wmask0 0 csb0 0 web0 0]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(din0|addr0|wmask0)\[(\d+)\]$} $pin -> bus bit] || [regexp {^(csb0|web0)$} $pin -> bus]} {
            if {$bus in {csb0 web0}} {
                set bit 0
            }
            dict lappend port_pins $number [list $bus $bit "[$inst getName]/$pin" $iterm]
            dict incr count $bus
        }
    }
    dict set widths $number $count
}
set data_width [dict get $widths 0 din0]
set address_width [dict get $widths 0 addr0]
set mask_width [dict get $widths 0 wmask0]
set ok [expr {$data_width > 0 && $address_width > 0 && [dict get $widths 0 csb0] == 1 && [dict get $widths 0 web0] == 1}]
foreach number $bank_numbers {
    if {[dict get $widths $number] ne [dict get $widths 0]} {
        set ok 0
    }
}
verdict $ok "end points" "port 0 of every bank has $data_width din0, $address_width addr0, $mask_width wmask0, csb0 and web0 pins"

# ACQUISITION START POINTS
# The word and its valid bit leave the deskew output registers. The word address of the same
# cycle comes from segment_ctrl's address register through logic only, so it is held to the same
# count. Brackets are escaped in the instance names (deskew/out_word\[5\]$_DFFE_PP_).
set word_bits [dict create]
set valid_registers {}
set address_bits [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^deskew/out_word\\?\[(\d+)\\?\](\$|$)} $name -> bit]} {
        dict lappend word_bits $bit $inst
    } elseif {[regexp {^deskew/(out_valid|aligned)(\$|$)} $name]} {
        lappend valid_registers $inst
    } elseif {[regexp {^segment_ctrl/address\\?\[(\d+)\\?\](\$|$)} $name -> bit]} {
        dict lappend address_bits $bit $inst
    }
}

proc complete {bits width} {
    if {[dict size $bits] != $width} {
        return 0
    }
    for {set bit 0} {$bit < $width} {incr bit} {
        if {![dict exists $bits $bit] || [llength [dict get $bits $bit]] != 1} {
            return 0
        }
    }
    return 1
}
set word_width [expr {$slices * $data_width}]
verdict [complete $word_bits $word_width] "start points" \
    "deskew/out_word has [dict size $word_bits] registers, $word_width expected"
verdict [expr {[llength $valid_registers] == 1}] "start points" \
    "[llength $valid_registers] deskew/out_valid or deskew/aligned register found, 1 expected"
verdict [complete $address_bits [expr {$address_width + 1}]] "start points" \
    "segment_ctrl/address has [dict size $address_bits] registers, [expr {$address_width + 1}] expected"
if {$failures > 0} {
    finish
}

# ACQUISITION PATHS
# Bit i of slice s goes to din0[i] of banks s and s+4. The valid bit reaches every data, address
# and strobe pin through the write enable. Address bit j+1 goes to addr0[j] of every bank, and
# bit 0 selects the group through csb0 and web0.
set ends_word [dict create]
set ends_valid {}
set ends_address [dict create]
set tied 0
foreach number $bank_numbers {
    foreach pin [dict get $port_pins $number] {
        lassign $pin bus bit key iterm
        switch $bus {
            din0 {
                dict lappend ends_word [expr {($number % $slices) * $data_width + $bit}] $key
                lappend ends_valid $key
            }
            addr0 {
                dict lappend ends_address [expr {$bit + 1}] $key
                lappend ends_valid $key
            }
            csb0 - web0 {
                dict lappend ends_address 0 $key
                lappend ends_valid $key
            }
            wmask0 {
                # A mask pin on a tie-high output has no stage to count. Any other mask pin must
                # follow the valid bit like the rest of the port.
                set net [$iterm getNet]
                set high 0
                if {$net ne "NULL"} {
                    foreach driver [$net getITerms] {
                        if {[$driver isOutputSignal] && [[$driver getMTerm] getName] eq "HI" &&
                            [string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
                            set high 1
                        }
                    }
                }
                if {$high} {
                    incr tied
                } else {
                    lappend ends_valid $key
                }
            }
        }
    }
}

# Registers are counted after the launch register. The bank takes its inputs at the edge that
# ends the bank input register's cycle, which is the one cycle more.
set acquisition_starts {}
dict for {bit insts} $word_bits {
    set inst [lindex $insts 0]
    lappend acquisition_starts [$inst getName] [output_nets $inst] [dict get $ends_word $bit]
}
set paths [walk "deskew word" $acquisition_starts $acquisition_limit]
set inst [lindex $valid_registers 0]
set acquisition_starts [list [$inst getName] [output_nets $inst] $ends_valid]
lappend paths {*}[walk "deskew valid" $acquisition_starts $acquisition_limit]
set acquisition_starts {}
dict for {bit insts} $address_bits {
    set inst [lindex $insts 0]
    lappend acquisition_starts [$inst getName] [output_nets $inst] [dict get $ends_address $bit]
}
lappend paths {*}[walk "write address" $acquisition_starts $acquisition_limit]
judge acquisition $paths $acquisition_expected $acquisition_limit $acquisition_limit
set mask_total [expr {[llength $bank_numbers] * $mask_width}]
puts "acquisition: $tied of $mask_total wmask0 pins tied high, [expr {$mask_total - $tied}] walked as paths of the valid bit"

# TRIGGER END POINTS
# The fields that the trigger decision writes into a table entry: first address, trigger
# address, trigger position and timestamp. The position has one bit per trig_pos port.
set trigger_ports [dict create]
set position_width 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {($port eq "trig_in" || [regexp {^trig_pos\[\d+\]$} $port]) && [$bterm getNet] ne "NULL"} {
        dict set trigger_ports $port [$bterm getNet]
        if {$port ne "trig_in"} {
            incr position_width
        }
    }
}
set ok [expr {[dict exists $trigger_ports trig_in] && $position_width > 0}]
for {set bit 0} {$bit < $position_width} {incr bit} {
    if {![dict exists $trigger_ports "trig_pos\[$bit\]"]} {
        set ok 0
    }
}
verdict $ok "start points" "ports [join [lsort -dictionary [dict keys $trigger_ports]] {, }] found"

set trigger_fields {first trigger position stamp}
set field_bits [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^segment_ctrl/entry\\?\[(\d+)\\?\]\.(first|trigger|position|stamp)\\?\[(\d+)\\?\]} \
            [$inst getName] -> entry field bit]} {
        dict lappend field_bits $entry $field $bit [$inst getName]
    }
}
set entry_numbers [lsort -integer [dict keys $field_bits]]
if {[llength $entry_numbers] == 0 || [lindex $entry_numbers end] != [llength $entry_numbers] - 1} {
    set ok 0
}
set layouts [dict create]
foreach entry $entry_numbers {
    set layout {}
    foreach field $trigger_fields {
        set count 0
        foreach {name bit register} [dict get $field_bits $entry] {
            if {$name eq $field} {
                incr count
            }
        }
        lappend layout "$field $count"
        if {$count == 0 || ($field eq "position" && $count != $position_width)} {
            set ok 0
        }
    }
    dict set layouts [join $layout {, }] 1
}
if {[dict size $layouts] != 1} {
    set ok 0
}
verdict $ok "end points" "[llength $entry_numbers] record table entries found, bits per entry:\
    [join [dict keys $layouts] {; }]"
if {!$ok} {
    finish
}

# TRIGGER PATHS
# trig_in decides every field of the entry, trig_pos[k] goes to bit k of the trigger position.
set ends_trigger {}
set ends_position [dict create]
foreach entry $entry_numbers {
    foreach {field bit register} [dict get $field_bits $entry] {
        lappend ends_trigger $register
        if {$field eq "position"} {
            dict lappend ends_position $bit $register
        }
    }
}
set trigger_starts [list trig_in [list [dict get $trigger_ports trig_in]] $ends_trigger]
set position_starts {}
for {set bit 0} {$bit < $position_width} {incr bit} {
    set port "trig_pos\[$bit\]"
    lappend position_starts $port [list [dict get $trigger_ports $port]] [dict get $ends_position $bit]
}

# Registers are counted from the port, the table register included. The record is read in the
# cycle after the edge that writes it, which is the one cycle more.
set paths [walk trig_in $trigger_starts $trigger_limit]
lappend paths {*}[walk trig_pos $position_starts $trigger_limit]
judge trigger $paths $trigger_expected $trigger_limit [expr {$trigger_limit + 1}]

# CELLS OUTSIDE THE CLASSES
dict for {cell start} $problems {
    verdict 0 "cell class" "$cell on a path from $start is neither logic, register, clock gate nor macro"
}

puts "fixed_latency: paths walked in [expr {([clock milliseconds] - $start_time) / 1000.0}] s"
finish
