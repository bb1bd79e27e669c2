read_db $::env(LATENCY_DB)
set block [ord::get_db_block]

proc iterm_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "fixed_latency_damage: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# EXTRA REGISTER BEFORE BANK 5 DIN0[7]
# The flop takes the clock of the bank input register that drives the pin, found back through
# any buffers, so the word of bit 39 reaches bank 5 one cycle late.
set bank [$block findInst bank5/macro]
if {$bank eq "NULL"} {
    error "fixed_latency_damage: no bank5/macro"
}
set pin [iterm_of $bank {din0[7]}]
set data_net [$pin getNet]
set net $data_net
set clock_net NULL
for {set step 0} {$step < 8 && $clock_net eq "NULL"} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        break
    }
    set clock [$driver findITerm CLK]
    if {$clock ne "NULL"} {
        set clock_net [$clock getNet]
    } else {
        set net [[iterm_of $driver A] getNet]
    }
}
if {$clock_net eq "NULL"} {
    error "fixed_latency_damage: no register found behind bank5/macro din0\[7\]"
}
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_1]
set extra [odb::dbInst_create $block $master fixed_latency_extra]
set delayed [odb::dbNet_create $block fixed_latency_extra_q]
# The flow marks every SRAM input pin net dont_touch, so the damage clears the mark first.
$data_net setDoNotTouch 0
$pin disconnect
[iterm_of $extra D] connect $data_net
[iterm_of $extra CLK] connect $clock_net
[iterm_of $extra Q] connect $delayed
$pin connect $delayed
puts "fixed_latency_damage: fixed_latency_extra inserted before bank5/macro din0\[7\] on [$clock_net getName]"

# TRIGGER POSITION BIT 2 BYPASSED
# Every load of the input register's Q moves to its D net, so trig_pos[2] reaches the table one
# cycle early.
set register NULL
foreach inst [$block getInsts] {
    if {[regexp {^segment_ctrl/position_sampled\\?\[2\\?\]} [$inst getName]]} {
        set register $inst
    }
}
if {$register eq "NULL"} {
    error "fixed_latency_damage: no segment_ctrl/position_sampled\[2\] register"
}
set input_net [[iterm_of $register D] getNet]
set moved 0
foreach output {Q Q_N} {
    set iterm [$register findITerm $output]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    if {$output eq "Q_N" && [llength [[$iterm getNet] getITerms]] > 1} {
        error "fixed_latency_damage: [$register getName] drives loads from Q_N"
    }
    foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
            $load disconnect
            $load connect $input_net
            incr moved
        }
    }
}
if {$moved == 0} {
    error "fixed_latency_damage: [$register getName] has no loads"
}
puts "fixed_latency_damage: [$register getName] bypassed, $moved loads moved to [$input_net getName]"

file mkdir [file dirname $::env(LATENCY_DAMAGED)]
write_db $::env(LATENCY_DAMAGED)
