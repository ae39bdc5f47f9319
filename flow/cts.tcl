source $::env(FLOW_DIR)/session.tcl
stop_on $failures "before the clock tree"
set block [ord::get_db_block]

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and the logic.
buffer_ports -inputs -outputs
buffer_bare_inputs
detailed_placement

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well before the
# registers. Their clock pins are taken off the clock here and joined to the register tree
# after it is built.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $clock_ports} {
                lappend macro_clocks [list $iterm [$bterm getName]]
                $iterm disconnect
            }
        }
    }
}
puts "macro clock pins taken off: [llength $macro_clocks]"

# CLOCK TREES
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    {*}$::env(CTS_OPTIONS)

# Leaf nets of each tree, found from its port through the tree's buffers. A leaf net drives
# at least one register.
proc leaf_nets {port} {
    set leaves {}
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Each SRAM clock pin joins the leaf net whose buffer stands nearest to it, so that it is
# clocked with the registers around it.
foreach entry $macro_clocks {
    lassign $entry iterm port
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach net [leaf_nets $port] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    puts [format "macro clock: %s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# TIMING REPAIR
# Port budgets count from the mean arrival of the tree, so the constraints are read again.
set ::clock_tree_built 1
lappend failures {*}[read_constraints]
estimate_parasitics -placement
report_stage tree
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_DELAY_CELLS)
buffer_bare_inputs

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

# REPORTS
estimate_parasitics -placement
report_stage cts

write_db $::env(RESULTS_DIR)/mfc.odb
write_def $::env(RESULTS_DIR)/mfc.def

stop_on $failures "after the clock tree"
puts "checks passed"
