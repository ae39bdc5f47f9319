# QUERIES
# Every object is found from the registers' names, which synthesis and the layout share, and
# its structure is checked before anything changes.
proc only_inst {pattern} {
    set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
    if {[llength $found] != 1} {
        error "ECO: [llength $found] cells match $pattern"
    }
    [ord::get_db_block] findInst [lindex $found 0]
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: [$inst getName]/$pin is unconnected"
    }
    return $net
}
proc driver_of {net} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
        error "ECO: net [$net getName] has no driving cell"
    }
    $iterm getInst
}
proc expect_master {inst pattern} {
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master]} {
        error "ECO: [$inst getName] is $master, expected $pattern"
    }
}
proc expect_net {inst pin net} {
    if {[pin_net $inst $pin] ne $net} {
        error "ECO: [$inst getName]/$pin is on [[pin_net $inst $pin] getName], expected [$net getName]"
    }
}

# Names of new registers as the patched RTL's synthesized netlist spells them
proc netlist_registers {pattern} {
    set netlist [open $::env(ECO_NETLIST)]
    set names [lsort -dictionary [lmap {- name} [regexp -all -inline -line \
        "^\\s*\\S+\\s+\\\\($pattern\\S*)\\s" [read $netlist]] {
        string map {[ \\[ ] \\]} $name
    }]]
    close $netlist
    return $names
}

# EDITED NETS
set edited {}
proc remember {nets} {
    global edited
    foreach net $nets {
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK SCAN}} {
            dict set edited [$net getName] 1
        }
    }
}
proc inst_nets {inst} {
    lmap iterm [$inst getITerms] {$iterm getNet}
}
proc placements {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# SCAN CHAINS
proc read_chains {path} {
    set chains {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^chain (\d+) length (\d+) (\S+) (\S+)$} $line -> number length scan_in scan_out]} {
            lappend chains [list $number $length $scan_in $scan_out {}]
        } elseif {[regexp {^  (\S+) (.+)$} $line -> name clock]} {
            set chain [lindex $chains end]
            lset chain 4 [concat [lindex $chain 4] [list [list $name $clock]]]
            lset chains end $chain
        } elseif {[string trim $line] ne ""} {
            error "ECO: unread line in $path: $line"
        }
    }
    close $file
    return $chains
}

# New registers join the chain element nearest to (x, y), on the main clock, whose successor is
# on the main clock too, so that no lockup latch is needed. They go in their functional order,
# and each one's output, which the next stage reads, is also its scan output. Hold repair may
# have put buffers into the shift path: the registers go in ahead of them, on the element's own
# clock branch, so the buffers keep the delay they were sized for.
proc insert_in_chain {chains x y names} {
    set block [ord::get_db_block]
    set best {}
    foreach chain $chains {
        set elements [lindex $chain 4]
        for {set index 0} {$index < [llength $elements] - 1} {incr index} {
            lassign [lindex $elements $index] name clock
            lassign [lindex $elements $index+1] next_name next_clock
            if {$clock ne $::env(SCAN_CLOCK) || $next_clock ne $::env(SCAN_CLOCK)} {
                continue
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "ECO: chain element $name is not in the database"
            }
            lassign [$inst getLocation] element_x element_y
            set distance [expr {abs($element_x - $x) + abs($element_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance [lindex $chain 0] $index]
            }
        }
    }
    lassign $best - host entry
    set elements [lindex $chains $host 4]
    set after [$block findInst [lindex $elements $entry 0]]
    set before [$block findInst [lindex $elements $entry+1 0]]

    set cut [$before findITerm SI]
    set net [pin_net $before SI]
    for {set steps 0} {$net ne [pin_net $after QN]} {incr steps} {
        set buffer [driver_of $net]
        if {$steps == 10 || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
            error "ECO: chain $host does not pass from [$after getName] to [$before getName] as listed"
        }
        set cut [$buffer findITerm A]
        set net [pin_net $buffer A]
    }
    remember [$cut getNet]
    set previous_output [pin_net $after QN]
    set inserted {}
    foreach name $names {
        set stage [$block findInst $name]
        [$stage findITerm SI] connect $previous_output
        set previous_output [pin_net $stage QN]
        lappend inserted [list $name $::env(SCAN_CLOCK)]
    }
    $cut disconnect
    $cut connect $previous_output
    lset chains $host 4 [linsert $elements $entry+1 {*}$inserted]
    lset chains $host 1 [expr {[lindex $chains $host 1] + [llength $names]}]
    puts "eco scan: chain $host takes [join $names {, }] after [$after getName]"
    return $chains
}

proc write_chains {chains} {
    global failures
    set lengths [lmap chain $chains {lindex $chain 1}]
    set spread [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) \
        / [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > $::env(SCAN_BALANCE_PCT)} {
        lappend failures [format "scan chains differ by %.2f%% of the shortest" $spread]
    }
    set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
    foreach chain $chains {
        lassign $chain number length scan_in scan_out elements
        puts $report "chain $number length $length $scan_in $scan_out"
        foreach element $elements {
            puts $report "  [join $element { }]"
        }
    }
    close $report
    puts [format "eco scan: chain lengths %d to %d (%.2f%%)" \
        [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $spread]
}

# PLACEMENT
# Every start cell is locked, so the new cells find the free sites nearest to where they were
# put.
proc place_new_cells {places new_cells} {
    global failures
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $new_cells {
        remember [inst_nets $inst]
    }
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name]
                && [dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            lappend moved $name
        }
    }
    if {[llength $moved]} {
        lappend failures "start cells moved: [join $moved {, }]"
    }
}

# ROUTING
# The start layout has no limit violation and no setup or hold miss, so any miss at global
# route is on a touched net. The script repairs none, and stops on one.
proc route_touched {stage cells_before endpoint_insts} {
    global edited failures slow_scenes fast_scenes
    set block [ord::get_db_block]
    set reports $::env(REPORTS_DIR)
    foreach name [dict keys $edited] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: $cells_before cells before, [llength [$block getInsts]] after, [dict size $edited] nets routed again: [join [lsort [dict keys $edited]] {, }]"
    global_route -end_incremental -congestion_report_file $reports/congestion_$stage.rpt

    estimate_parasitics -global_routing
    report_stage ${stage}_global_route
    set global_setup [worst max $slow_scenes]
    set global_hold [worst min [concat $slow_scenes $fast_scenes]]
    set global_limits [limit_violations]
    if {$global_setup < 0 || $global_hold < 0 || $global_limits > 0} {
        lappend failures [format "at global route: setup %.1f ps, hold %.1f ps, %d limit violations" \
            $global_setup $global_hold $global_limits]
    }
    stop_on $failures "after the ECO's global route"
    set endpoints {}
    foreach inst $endpoint_insts {
        if {[$inst findITerm D] ne "NULL"} {
            lappend endpoints [get_pins -quiet "[$inst getName]/D"] [get_pins -quiet "[$inst getName]/SI"]
        }
    }
    report_checks -to $endpoints -path_delay max -scenes $slow_scenes -group_path_count 20 -format end \
        > $reports/${stage}_endpoints.txt
    report_checks -to $endpoints -path_delay min -scenes [concat $slow_scenes $fast_scenes] -group_path_count 20 \
        -format end >> $reports/${stage}_endpoints.txt
    puts [exec cat $reports/${stage}_endpoints.txt]
    if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global_route"} {
        write_db $::env(RESULTS_DIR)/${stage}_global_route.odb
        puts "eco: stopped after global route"
        exit 0
    }

    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
    set_thread_count $::env(THREADS)
    set drc_report [open $reports/${stage}_drc.rpt]
    set violations [regexp -all {violation type} [read $drc_report]]
    close $drc_report
    puts "eco [string map {_ { }} [string range $stage 4 end]] detailed route: $violations violations"
    if {$violations > 0} {
        lappend failures "ECO detailed route: $violations violations (see ${stage}_drc.rpt)"
    }

    # FILL
    filler_placement $::env(FILL_CELLS)
    global_connect
    if {[catch {check_placement -verbose} message]} {
        lappend failures "placement: $message"
    }

    write_db $::env(RESULTS_DIR)/mfc.odb
    write_def $::env(RESULTS_DIR)/mfc.def

    # REPORTS
    extract_wires mfc
    report_stage $stage
    stop_on $failures "after the ECO"
    puts "checks passed"
}
