# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(ODB)

proc read_constraints {} {
    set failures {}
    with_output_to_variable messages {read_sdc $::env(SDC_FILE)}
    puts $messages
    foreach line [split $messages \n] {
        if {[regexp {not found|does nothing|matches nothing} $line]} {
            lappend failures "constraint: $line"
        }
    }
    return $failures
}
set failures [read_constraints]

# The database does not keep layer values, so M8 and M9 get their resistance again.
source $::env(RC_FILE)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform estimates clock wires at 51 ohm/um. The tree will run on M5, at 19.
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUST)

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend failures "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
                && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            lappend failures "macro [$inst getName] overlaps [$other getName]"
        }
    }
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "power grid $net: $message"
    }
}

# Stop before placing where the constraints, macros or supplies are already wrong.
proc stop_on {failures stage} {
    if {[llength $failures]} {
        foreach failure $failures {
            puts "check failed: $failure"
        }
        error "$stage: [llength $failures] checks failed"
    }
}
stop_on $failures "before placement"

# GLOBAL PLACEMENT
# Placement is timing-driven, because the port budgets leave about 450 ps inside and both
# streams cross the macro field. It is routability-driven too, because the channels between
# the macro columns are narrow. The scan enable gets its own tree once the chains are stitched, so the placer's repair must
# leave it alone until then.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
unset_dont_touch [get_nets scan_en]

# SCAN CHAINS
# The constraints are read again once the chains are stitched, because their exceptions for
# the lockup latches match only cells that exist when they are read.
source $::env(FLOW_DIR)/scan_stitch.tcl
lappend failures {*}[read_constraints]
global_placement -incremental -density $::env(PLACE_DENSITY)

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

# TIMING CHECKS
# A register behind a clock gate held closed in this mode has no clock here, and neither has
# the scan input or output that follows it (the collars' bypass registers load in test mode
# alone). The other modes time those paths from the tree on. The reset synchronizer's first
# stage takes rst_n under a maximum delay, which the timer does not count as a constraint. Any
# other unconstrained endpoint fails.
proc closed_gate_register {pin} {
    set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
    if {![llength $clock_pin] || [llength [get_property $clock_pin clocks]]} {
        return 0
    }
    set driver [[[sta::sta_to_db_pin $clock_pin] getNet] getFirstOutput]
    expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}
}

with_output_to_variable setup_messages {check_setup -verbose -unconstrained_endpoints}
puts $setup_messages
set gated_endpoints 0
set reset_inputs 0
set unconstrained {}
foreach line [split $setup_messages \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    if {[regexp {^scan_out\[} $name]} {
        set endpoint [get_ports $name]
    } else {
        set endpoint [get_pins $name]
        if {[closed_gate_register $endpoint]} {
            incr gated_endpoints
            continue
        }
        if {![regexp {/(SI|D)$} $name]} {
            lappend unconstrained $name
            continue
        }
    }
    set starts [get_fanin -to $endpoint -startpoints_only -flat]
    if {[llength $starts] && [lsort -unique [lmap start $starts {get_full_name $start}]] eq "rst_n"} {
        incr reset_inputs
        continue
    }
    set gated_starts [lmap start $starts {expr {[get_property $start direction] eq "output" && [closed_gate_register $start]}}]
    if {![llength $starts] || 0 in $gated_starts} {
        lappend unconstrained $name
    } else {
        incr gated_endpoints
    }
}
puts "constraints: $gated_endpoints endpoints at or after registers whose clock gate is closed in this mode"
puts "constraints: $reset_inputs endpoints take rst_n alone, under its maximum delay"
if {[llength $unconstrained] || ([regexp {unconstrained endpoint} $setup_messages] && !($gated_endpoints + $reset_inputs))} {
    lappend failures "constraints: [llength $unconstrained] unconstrained endpoints (see check_setup above)"
}

# REPORTS
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded > $reports/worst_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/hold_paths.txt
report_design_area
set worst [worst_slack -max]
set total [total_negative_slack -max]
with_output_to_variable area_report report_design_area
puts "placed: worst setup slack [format %.1f $worst] ps, total negative slack [format %.1f $total] ps, $area_report"

write_db $::env(RESULTS_DIR)/mfc.odb
write_def $::env(RESULTS_DIR)/mfc.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/mfc.v

stop_on $failures "after placement"
puts "checks passed"
