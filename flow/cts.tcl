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
# registers. Their clock pins are taken off the clock here and hung on the register tree after
# it is built.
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

# Clock gates between a net and its port. An SRAM hung below a gate would be clocked only
# while the gate's own registers load.
proc gates_above {net} {
    set gates {}
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend gates [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    return $gates
}

# Each SRAM gets a buffer of its own beside the leaf buffer that stands nearest to its clock
# pins, driven from the same net, so that it is clocked with the registers around it. Only leaf
# buffers with no clock gate above them are candidates. An SRAM
# clock pin loads 25 fF, and on a leaf net of its own it slowed the registers' clock edges there
# past the sign-off slew limit.
set macro_buffer [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set macro_pins [dict create]
foreach entry $macro_clocks {
    lassign $entry iterm port
    dict lappend macro_pins [[$iterm getInst] getName] $entry
}
dict for {name entries} $macro_pins {
    set port [lindex $entries 0 1]
    set xs {}
    set ys {}
    foreach entry $entries {
        lassign [[lindex $entry 0] getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    set best ""
    set best_distance 0
    foreach net [leaf_nets $port] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        if {[llength [gates_above [[[$driver getInst] findITerm A] getNet]]]} {
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "macro clock: no leaf buffer free of clock gates for $name"
    }
    set leaf_buffer [$best getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set buffer_name "macro_clock_buffer_[regsub -all {\W} $name _]"
    set buffer [odb::dbInst_create $block $macro_buffer $buffer_name]
    set clock_net [odb::dbNet_create $block ${buffer_name}_net]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $clock_net
    foreach entry $entries {
        [lindex $entry 0] connect $clock_net
    }
    lassign [$leaf_buffer getLocation] bx by
    $buffer setLocation [expr {($bx + $x) / 2}] [expr {($by + $y) / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "macro clock: %s, %d pins, buffered from %s, %.1f um from its leaf buffer" $name \
        [llength $entries] [$parent getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect

# INSERTION
# The chip balances its clock to release 1.4's mean register insertion (integration notes,
# Clocks), and the builder's trees miss it by tens of ps either way. Each clock's root buffer
# therefore gets a drive of its own (CLK_ROOT_BUFFER, TCK_ROOT_BUFFER), and where that is not
# enough a buffer between the port and the root (CLK_ROOT_DELAY, TCK_ROOT_DELAY, empty for
# none). Repair leaves them alone.
proc port_loads {port} {
    set loads {}
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}
foreach {port root_cell delay_cell} [list clk $::env(CLK_ROOT_BUFFER) $::env(CLK_ROOT_DELAY) \
                                          tck $::env(TCK_ROOT_BUFFER) $::env(TCK_ROOT_DELAY)] {
    set roots [port_loads $port]
    if {[llength $roots] != 1 || ![string match BUF* [[[lindex $roots 0] getMaster] getName]]} {
        error "insertion: $port drives [llength $roots] cells, not one root buffer"
    }
    set root [lindex $roots 0]
    $root swapMaster [[ord::get_db] findMaster $root_cell]
    set_dont_touch [get_cells [$root getName]]
    set inserted ""
    if {$delay_cell ne ""} {
        insert_buffer -net $port -buffer_cell $delay_cell -buffer_name clock_delay_$port -net_name clock_delay_${port}_net
        set delays [port_loads $port]
        if {[llength $delays] != 1 || [[[lindex $delays 0] getMaster] getName] ne $delay_cell} {
            error "insertion: $port drives [llength $delays] cells, not the one delay buffer"
        }
        set inserted [[lindex $delays 0] getName]
        set_dont_touch [get_cells $inserted]
    }
    puts "insertion: $port root [$root getName] now $root_cell[expr {$inserted eq "" ? "" : ", $inserted ($delay_cell) ahead of it"}]"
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
