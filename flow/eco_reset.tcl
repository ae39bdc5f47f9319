set ::clock_tree_built 1
source $::env(FLOW_DIR)/session.tcl
stop_on $failures "before the reset-window ECO"
set block [ord::get_db_block]
set db [ord::get_db]

source $::env(FLOW_DIR)/eco_common.tcl

set wait_names [netlist_registers {u_core\.dispatch\.u_refill\.link_wait\[3\]}]
set tail_names [netlist_registers {hold_tail\[[0-9]\]}]
if {[llength $wait_names] != 1 || [llength $tail_names] != 2} {
    error "ECO: the patched netlist has [llength $wait_names] fourth link-wait and [llength $tail_names] hold-tail registers, expected 1 and 2"
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc single_load {net} {
    set loads [loads_of $net]
    if {[llength $loads] != 1} {
        error "ECO: net [$net getName] has [llength $loads] loads, expected one"
    }
    lindex $loads 0
}
proc new_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}
proc connect_pins {inst pins} {
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
}

# BEFORE
set places [placements]

remove_fillers
global_route -start_incremental
set cells_before [llength [$block getInsts]]

# FABRIC LINK: ONE MORE COUNT
# The link-window ECO's compare is a NOR3 of link_count bits 0 and 1 (each through an inverter
# of the register's QN) and bit 2's QN, so it matches 4, and it feeds only fab_link_up's
# next-state AO21. Its first input moves to bit 0's QN, so it matches 5.
set fabric_link [only_inst {u_core.back.fabric_request.fab_link_up$*}]
set next_state [driver_of [pin_net $fabric_link D]]
expect_master $next_state AO21x*
single_load [pin_net $next_state Y]
set compare [driver_of [pin_net $next_state A2]]
expect_master $compare NOR3x*
single_load [pin_net $compare Y]
foreach {pin bit inverted} {A 0 1 B 1 1 C 2 0} {
    set count_register [only_inst [format {u_core.back.fabric_request.link_count\\\[%d\\\]$*} $bit]]
    set source [driver_of [pin_net $compare $pin]]
    if {$inverted} {
        expect_master $source INVx*
        expect_net $source A [pin_net $count_register QN]
    } elseif {$source ne $count_register} {
        error "ECO: [$compare getName]/$pin is not fed by link_count\[$bit\]"
    }
}
set bit_zero [only_inst {u_core.back.fabric_request.link_count\\\[0\\\]$*}]
remember [list [pin_net $compare A] [pin_net $bit_zero QN]]
[$compare findITerm A] disconnect
[$compare findITerm A] connect [pin_net $bit_zero QN]
puts "eco fabric link: [$compare getName]/A moves to [[pin_net $bit_zero QN] getName], the compare against 5"

# REFILL LINK: A FOURTH STAGE
# link_early's NOR2 reads the third stage's QN and the reset. The fourth stage takes that
# place with a NOR2 of its own, and link_early's NOR2 reads the fourth stage.
set early [only_inst {u_core.dispatch.u_refill.link_early$*}]
set early_next [driver_of [pin_net $early D]]
expect_master $early_next NOR2x*
single_load [pin_net $early_next Y]
set third [only_inst {u_core.dispatch.u_refill.link_wait\\\[2\\\]$*}]
expect_net $early_next A [pin_net $third QN]
set reset [pin_net $early_next B]
remember [list [pin_net $third QN]]

lassign [$third getLocation] wait_x wait_y
set fourth [new_cell [[$third getMaster] getName] [lindex $wait_names 0] $wait_x $wait_y]
set wait_gate [new_cell [[$early_next getMaster] getName] eco_link_wait_3_next $wait_x $wait_y]
set wait_output [odb::dbNet_create $block eco_link_wait_3_net]
set wait_next [odb::dbNet_create $block eco_link_wait_3_next_net]
connect_pins $wait_gate [list A [pin_net $third QN] B $reset Y $wait_next]
connect_pins $fourth [list CLK [pin_net $third CLK] SE [pin_net $third SE] D $wait_next QN $wait_output]
[$early_next findITerm A] disconnect
[$early_next findITerm A] connect $wait_output
set refill_cells [list $fourth $wait_gate]
puts "eco refill link: [$fourth getName] between [$third getName] and [$early getName]"

# FUNCTIONAL RESET: TAIL AFTER THE HOLD
# The reset is built twice, each an OR3 of the bypass gate, the synchronizer's AND2 and the
# hold (an inverter of its QN). One copy feeds rst_back and rst_front through a buffer, the
# other rst_dispatch. The two tail registers load the hold and clear with the first two
# terms, and the inverter now reads an AND3 of the hold's and the tail's QN, so both copies
# stay on while any of the three is set.
set hold [only_inst {u_mbist.hold$*}]
set hold_low [pin_net $hold QN]
set inverters {}
foreach iterm [loads_of $hold_low] {
    if {[[$iterm getMTerm] getName] ne "SI"} {
        lappend inverters [$iterm getInst]
    }
}
if {[llength $inverters] != 1} {
    error "ECO: the hold's QN has [llength $inverters] functional loads, expected one inverter"
}
set inverter [lindex $inverters 0]
expect_master $inverter INVx*
set reset_terms {}
set reset_registers {}
foreach iterm [loads_of [pin_net $inverter Y]] {
    set copy [$iterm getInst]
    expect_master $copy OR3x*
    if {[[$iterm getMTerm] getName] ne "C"} {
        error "ECO: the hold reaches [$copy getName] on [[$iterm getMTerm] getName], expected C"
    }
    set terms [list [pin_net $copy A] [pin_net $copy B]]
    if {$reset_terms eq ""} {
        set reset_terms $terms
    } elseif {$terms ne $reset_terms} {
        error "ECO: [$copy getName] has other reset terms than the first copy"
    }
    set net [pin_net $copy Y]
    set loads [loads_of $net]
    while {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [pin_net [[lindex $loads 0] getInst] Y]
        set loads [loads_of $net]
    }
    foreach iterm $loads {
        expect_master [$iterm getInst] SDFH*
        lappend reset_registers [[$iterm getInst] getName]
    }
}
if {[lsort $reset_registers] ne [lsort [lmap name {back dispatch front} {
        [only_inst "u_core.rst_$name\$*"] getName}]]} {
    error "ECO: the reset copies feed [join $reset_registers {, }], expected rst_back, rst_dispatch and rst_front"
}
lassign $reset_terms bypass_term sync_term
if {[driver_of $bypass_term] ne [only_inst u_reset_sync.u_bypass_gate]} {
    error "ECO: the reset's first term is not the bypass gate"
}
set sync_gate [driver_of $sync_term]
expect_master $sync_gate AND2x*
expect_net $sync_gate B [pin_net [only_inst {u_reset_sync.u_sync.q$*}] QN]
remember [list $hold_low]

lassign [$hold getLocation] hold_x hold_y
lassign [$inverter getLocation] inverter_x inverter_y
set previous_low $hold_low
set tail_cells {}
set tail_outputs {}
foreach name $tail_names index {0 1} {
    set register [new_cell [[$hold getMaster] getName] $name $hold_x $hold_y]
    set gate [new_cell NOR3x1_ASAP7_75t_R eco_hold_tail_${index}_next $hold_x $hold_y]
    set output [odb::dbNet_create $block eco_hold_tail_${index}_net]
    set next [odb::dbNet_create $block eco_hold_tail_${index}_next_net]
    connect_pins $gate [list A $bypass_term B $sync_term C $previous_low Y $next]
    connect_pins $register [list CLK [pin_net $hold CLK] SE [pin_net $hold SE] D $next QN $output]
    lappend tail_cells $register $gate
    lappend tail_outputs $output
    set previous_low $output
}
set any_gate [new_cell AND3x1_ASAP7_75t_R eco_hold_tail_any $inverter_x $inverter_y]
set any_low [odb::dbNet_create $block eco_hold_tail_any_net]
connect_pins $any_gate [list A $hold_low B [lindex $tail_outputs 0] C [lindex $tail_outputs 1] Y $any_low]
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $any_low
lappend tail_cells $any_gate
puts "eco reset tail: [join $tail_names {, }] after [$hold getName], [$inverter getName] reads [$any_gate getName]"

# SCAN
set chains [read_chains $::env(CHAINS)]
set chains [insert_in_chain $chains $wait_x $wait_y $wait_names]
set chains [insert_in_chain $chains $hold_x $hold_y $tail_names]
write_chains $chains

# PLACEMENT
place_new_cells $places [concat $refill_cells $tail_cells]

# ROUTE THE TOUCHED NETS
route_touched eco_reset $cells_before [concat [list $fabric_link $early $inverter] \
    [lmap name {back dispatch front} {only_inst "u_core.rst_$name\$*"}] $refill_cells $tail_cells]
