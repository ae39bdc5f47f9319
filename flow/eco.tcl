set ::clock_tree_built 1
source $::env(FLOW_DIR)/session.tcl
stop_on $failures "before the ECO"
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# The routed design passes on unchanged unless a repair below replaces it. It is written ahead
# of extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/mfc.odb
write_def $::env(RESULTS_DIR)/mfc.def

# Every signal net with its pins, their cells and places, to find the nets that the repair
# touches
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set here {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend here [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $here]
    }
    return $pins
}

# ROUTED TIMING
extract_wires routed
report_stage routed
set setup [worst max $slow_scenes]
set hold [worst min [concat $slow_scenes $fast_scenes]]
set limits [limit_violations]

# Sign-off's own extraction reads hold a few picoseconds harsher than the flow's, so the
# routed design is repaired below ECO_HOLD_TARGET, not only below zero. The input ports in
# HOLD_PORT_PADS get a buffer between their port buffer and its loads (see the settings).
set port_pads $::env(HOLD_PORT_PADS)
if {$setup >= 0 && $hold >= $::env(ECO_HOLD_TARGET) && $limits == 0 && ![llength $port_pads]} {
    puts "eco: nothing to repair"
} else {
    # REPAIR
    remove_fillers
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set pins_before [net_pins]
    global_route -start_incremental
    foreach port $port_pads {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
            error "eco: $port in HOLD_PORT_PADS is no input port"
        }
        set loads [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
        if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
            error "eco: $port drives [llength $loads] cells, not one port buffer"
        }
        set port_buffer_net [[[lindex $loads 0] findITerm Y] getNet]
        set name [regsub -all {\W} $port _]
        insert_buffer -net [$port_buffer_net getName] -buffer_cell $::env(HOLD_PORT_PAD_CELL) \
            -buffer_name hold_pad_$name -net_name hold_pad_${name}_net
        puts "eco: $port padded with $::env(HOLD_PORT_PAD_CELL) after [[lindex $loads 0] getName]"
    }
    if {$limits > 0} {
        repair_design
    }
    if {$setup < 0} {
        repair_timing -setup
    }
    unset_dont_use $::env(HOLD_DELAY_CELLS)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_FLOOR)
    set_dont_use $::env(HOLD_DELAY_CELLS)
    buffer_bare_inputs

    # Cells that kept their size and place are locked, so that only new and resized cells move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [$inst getPlacementStatus] eq "PLACED"
                && [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # ROUTE THE TOUCHED NETS
    set touched 0
    dict for {name pins} [net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    puts "eco: [dict size $places] cells before, [llength [$block getInsts]] after, $touched nets routed again"
    global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    set_thread_count $::env(THREADS)
    set drc_report [open $reports/eco_drc.rpt]
    set violations [regexp -all {violation type} [read $drc_report]]
    close $drc_report
    puts "eco detailed route: $violations violations"
    if {$violations > 0} {
        lappend failures "ECO detailed route: $violations violations (see eco_drc.rpt)"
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
    report_stage eco
}

stop_on $failures "after the ECO"
puts "checks passed"
