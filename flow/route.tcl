set ::clock_tree_built 1
source $::env(FLOW_DIR)/session.tcl
stop_on $failures "before routing"
set reports $::env(REPORTS_DIR)

# Total overflow in tracks, from the final congestion table of a global route
proc overflow_of {messages} {
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $messages -> overflow]} {
        error "global route: no congestion report found"
    }
    return $overflow
}

# GLOBAL ROUTE
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
}
with_output_to_variable messages {
    global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
}
puts $messages
set overflow [overflow_of $messages]
estimate_parasitics -global_routing
report_stage global_route
puts "global route: overflow $overflow"

# Detailed routing starts only from a global route without overflow.
if {$overflow > 0} {
    write_db $::env(RESULTS_DIR)/global_route.odb
    stop_on [list "global route: overflow of $overflow tracks (see congestion.rpt)"] "global route"
}

# REPAIR ON GLOBAL ROUTES
# The design is routed again in full after the repair, because an incremental route reports no
# congestion table. It takes seconds.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_FLOOR)
set_dont_use $::env(HOLD_DELAY_CELLS)
buffer_bare_inputs
detailed_placement
with_output_to_variable messages {
    global_route -allow_congestion -congestion_report_file $reports/congestion_repair.rpt -verbose
}
puts $messages
set overflow [overflow_of $messages]
estimate_parasitics -global_routing
report_stage repaired_global_route
puts "repaired global route: overflow $overflow"

# Overflow counts against the adjusted capacity, which holds tracks back for pin access. A few
# tracks over after the repair go on to detailed routing, whose violations fail the stage below.
if {$overflow > $::env(REPAIR_OVERFLOW_TRACKS)} {
    write_db $::env(RESULTS_DIR)/global_route.odb
    stop_on [list "global route after repair: overflow of $overflow tracks"] "global route"
}

# ANTENNAS
# The kit has no diode cell, so a repair can only use jumpers.
if {[check_antennas] > 0} {
    repair_antennas -jumper_only
}

# DETAILED ROUTE
# Violations that the router leaves are mostly at a macro pin next to a supply pin. Their signal
# nets lose their wires and are routed again on their old guides, at most twice.
proc route_violations {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set nets {}
    foreach {match net} [regexp -all -inline {net:(\S+)} $text] {
        if {$net ni {VDD VSS} && $net ni $nets} {
            lappend nets $net
        }
    }
    return [list [regexp -all {violation type} $text] $nets]
}

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
lassign [route_violations $reports/route_drc.rpt] violations nets
for {set round 1} {$violations > 0 && $round <= 2} {incr round} {
    puts "detailed route: $violations violations, round $round reroutes [llength $nets] nets: $nets"
    foreach name $nets {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
    lassign [route_violations $reports/route_drc.rpt] violations nets
}
set_thread_count $::env(THREADS)
puts "detailed route: $violations violations"
if {$violations > 0} {
    lappend failures "detailed route: $violations violations (see route_drc.rpt)"
}
set antennas [check_antennas -report_file $reports/antennas.rpt]
if {$antennas > 0} {
    lappend failures "antennas: $antennas violations"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/mfc.odb
write_def $::env(RESULTS_DIR)/mfc.def

# REPORTS
extract_wires mfc
report_stage route

stop_on $failures "after routing"
puts "checks passed"
