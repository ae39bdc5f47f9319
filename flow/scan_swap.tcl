set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster $::env(SCAN_CELL)]
set mux_master [$db findMaster AO22x1_ASAP7_75t_R]
set inverter_master [$db findMaster INVx2_ASAP7_75t_R]
set scan_en [[$block findBTerm scan_en] getNet]

# CLOCK TRACE
# Follows a clock pin back through buffers, inverters and clock gates to its port, and counts
# the inversions on the way.
proc clock_source {iterm} {
    set inversions 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inversions]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            if {[regexp {^(INV|CKINV)} $master]} {
                incr inversions
            }
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return [list unknown $inversions]
}

# Follows a data pin back through buffers and inverters to the register or tie cell that
# drives it.
proc data_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match TIE* $master]} {
            return tie
        } elseif {[regexp {^(DFF|SDF)} $master]} {
            return [list register $inst]
        } else {
            return logic
        }
    }
    return none
}

# REGISTERS
set kept {}
set registers {}
set domain [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF} $master]} {
        continue
    }
    dict set domain [$inst getName] [clock_source [$inst findITerm CLK]]
    if {[regexp {^DFF(HQN|ASRHQN)} $master]} {
        lappend registers $inst
    } else {
        lappend kept "[$inst getName] ($master, not a rising-edge flop with QN)"
    }
}

# Reset and clock-crossing synchronizers: a first stage loads a constant under an
# asynchronous control, an asynchronous input or a register of the other clock. No chain may
# end there.
set first_stages {}
foreach inst $registers {
    set name [$inst getName]
    lassign [dict get $domain $name] clock
    lassign [data_source [$inst findITerm D]] kind source
    if {$kind eq "tie" && [$inst findITerm RESETN] ne "NULL"} {
        lappend first_stages $name
    } elseif {$kind eq "port" && $source in $::env(ASYNC_INPUTS)} {
        lappend first_stages $name
    } elseif {$kind eq "register"} {
        if {[lindex [dict get $domain [$source getName]] 0] ne $clock} {
            lappend first_stages $name
        }
    }
}

# SWAP
# SDFHx1 keeps D, CLK and QN, so the swap is a new cell of the same name on the same nets.
# Asynchronous-reset flops have no scan twin: on clk they get a mux in front of D, while those
# on tck are the TAP's state and instruction register, which hold test mode during shift.
set swapped 0
set muxed 0
set scan_en_n ""
foreach inst $registers {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [dict get $domain $name] clock inversions
    if {$inversions % 2} {
        lappend kept "$name ($master, falling edge)"
        continue
    }
    if {[string match DFFASRHQN* $master]} {
        if {$clock ne "clk"} {
            lappend kept "$name ($master, asynchronous reset on $clock)"
            continue
        }
        if {$scan_en_n eq ""} {
            set scan_en_n [odb::dbNet_create $block scan_en_n]
            set inverter [odb::dbInst_create $block $inverter_master scan_en_inverter]
            [$inverter findITerm A] connect $scan_en
            [$inverter findITerm Y] connect $scan_en_n
        }
        set data [[$inst findITerm D] getNet]
        set muxed_data [odb::dbNet_create $block scan_mux_${muxed}_net]
        set mux [odb::dbInst_create $block $mux_master scan_mux_$muxed]
        [$inst findITerm D] disconnect
        [$inst findITerm D] connect $muxed_data
        [$mux findITerm A1] connect $data
        [$mux findITerm A2] connect $scan_en_n
        [$mux findITerm B2] connect $scan_en
        [$mux findITerm Y] connect $muxed_data
        odb::dbStringProperty_create $inst scan_in [$mux getName]/B1
        odb::dbStringProperty_create $inst scan_clock $clock
        incr muxed
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} net $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_en
    odb::dbStringProperty_create $inst scan_in $name/SI
    odb::dbStringProperty_create $inst scan_clock $clock
    incr swapped
}

foreach name $first_stages {
    set inst [$block findInst $name]
    if {[odb::dbStringProperty_find $inst scan_in] ne "NULL"} {
        odb::dbIntProperty_create $inst sync_first 1
    }
}

# REPORT
set report [open $::env(REPORTS_DIR)/scan_swap.txt w]
puts $report "swapped to $::env(SCAN_CELL): $swapped"
puts $report "asynchronous-reset flops with a scan mux: $muxed"
puts $report "synchronizer first stages: [llength $first_stages]"
foreach name $first_stages {
    puts $report "  $name"
}
puts $report "left out of the chains: [llength $kept]"
foreach line $kept {
    puts $report "  $line"
}
close $report
puts "scan swap: $swapped swapped, $muxed muxed, [llength $kept] left out"
