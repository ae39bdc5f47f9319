set ::clock_tree_built 1
source $::env(FLOW_DIR)/session.tcl
stop_on $failures "before the link-window ECO"
set block [ord::get_db_block]
set db [ord::get_db]

source $::env(FLOW_DIR)/eco_common.tcl

# The first three link-wait registers keep their names in the netlist of either release.
set stage_names [netlist_registers {u_core\.dispatch\.u_refill\.link_wait\[[0-2]\]}]
if {[llength $stage_names] != 3} {
    error "ECO: the patched netlist has [llength $stage_names] of the link-wait registers 0 to 2, expected 3"
}

# BEFORE
set places [placements]

# Fill is taken out, so that the new cells find room beside the logic they join, and the
# router's incremental mode records what changes from here.
remove_fillers
global_route -start_incremental
set cells_before [llength [$block getInsts]]

# FABRIC LINK: ONE MORE COUNT
# fab_link_up rises when link_count reaches 4 instead of 3. Its next state is an AO21 of the
# reset's complement with a compare, an AND3 of link_count bits 0 and 1 (each through an
# inverter of the register's QN) and bit 2's QN, or'ed with the link held up. Synthesis shares
# that AO21 with link_count bit 2's next state, so it stays, and fab_link_up takes a copy of it
# whose compare is a NOR3 of the same three nets, the compare against 4.
set fabric_link [only_inst {u_core.back.fabric_request.fab_link_up$*}]
set next_state [driver_of [pin_net $fabric_link D]]
expect_master $next_state AO21x*
set compare [driver_of [pin_net $next_state A2]]
expect_master $compare AND3x*
foreach {pin bit inverted} {A 0 1 B 1 1 C 2 0} {
    set source [driver_of [pin_net $compare $pin]]
    if {$inverted} {
        expect_master $source INVx*
        set source [driver_of [pin_net $source A]]
    }
    set count_register [only_inst [format {u_core.back.fabric_request.link_count\\\[%d\\\]$*} $bit]]
    if {$source ne $count_register} {
        error "ECO: [$compare getName]/$pin is not fed by link_count\[$bit\]"
    }
}
remember [pin_net $fabric_link D]
lassign [$fabric_link getLocation] fabric_x fabric_y
set new_compare [odb::dbInst_create $block [$db findMaster NOR3x1_ASAP7_75t_R] eco_fab_link_compare]
set compare_net [odb::dbNet_create $block eco_fab_link_compare_net]
foreach pin {A B C} {
    [$new_compare findITerm $pin] connect [pin_net $compare $pin]
}
[$new_compare findITerm Y] connect $compare_net
set new_next [odb::dbInst_create $block [$next_state getMaster] eco_fab_link_next]
set next_net [odb::dbNet_create $block eco_fab_link_next_net]
[$new_next findITerm A1] connect [pin_net $next_state A1]
[$new_next findITerm A2] connect $compare_net
[$new_next findITerm B] connect [pin_net $next_state B]
[$new_next findITerm Y] connect $next_net
[$fabric_link findITerm D] disconnect
[$fabric_link findITerm D] connect $next_net
set fabric_cells [list $new_compare $new_next]
foreach inst $fabric_cells {
    $inst setLocation $fabric_x $fabric_y
    $inst setPlacementStatus PLACED
}
puts "eco fabric link: [$new_compare getName] (NOR3) and [$new_next getName] (copy of [$next_state getName]) drive [$fabric_link getName]"

# REFILL LINK: THREE MORE STAGES
# link_early took the synchronized reset's complement directly. Three registers now pass it on
# in turn, each with the reset clearing it, as rfl_link_up's own NOR2 with the reset does.
set early [only_inst {u_core.dispatch.u_refill.link_early$*}]
set link_up [only_inst {u_core.dispatch.u_refill.rfl_link_up$*}]
set up_next [driver_of [pin_net $link_up D]]
expect_master $up_next NOR2x*
if {[pin_net $up_next A] ne [pin_net $early QN]} {
    error "ECO: [$up_next getName]/A is not link_early's output"
}
set reset [pin_net $up_next B]
set reset_low [pin_net $early D]
remember $reset_low

lassign [$early getLocation] early_x early_y
set flop_master [$early getMaster]
set nor_master [$db findMaster NOR2x1_ASAP7_75t_R]
set previous_output NULL
set index 0
set stages {}
foreach name $stage_names {
    set stage [odb::dbInst_create $block $flop_master $name]
    [$stage findITerm CLK] connect [pin_net $early CLK]
    [$stage findITerm SE] connect [pin_net $early SE]
    set output [odb::dbNet_create $block eco_link_wait_${index}_net]
    [$stage findITerm QN] connect $output
    if {$previous_output eq "NULL"} {
        [$stage findITerm D] connect $reset_low
    } else {
        set gate [odb::dbInst_create $block $nor_master eco_link_wait_${index}_next]
        set next [odb::dbNet_create $block eco_link_wait_${index}_next_net]
        [$gate findITerm A] connect $previous_output
        [$gate findITerm B] connect $reset
        [$gate findITerm Y] connect $next
        [$stage findITerm D] connect $next
        $gate setLocation $early_x $early_y
        $gate setPlacementStatus PLACED
        lappend stages $gate
    }
    $stage setLocation $early_x $early_y
    $stage setPlacementStatus PLACED
    lappend stages $stage
    set previous_output $output
    incr index
}
set gate [odb::dbInst_create $block $nor_master eco_link_early_next]
set next [odb::dbNet_create $block eco_link_early_next_net]
[$gate findITerm A] connect $previous_output
[$gate findITerm B] connect $reset
[$gate findITerm Y] connect $next
[$early findITerm D] disconnect
[$early findITerm D] connect $next
$gate setLocation $early_x $early_y
$gate setPlacementStatus PLACED
lappend stages $gate
puts "eco refill link: [llength $stage_names] registers ([join $stage_names {, }]) ahead of [$early getName]"

# SCAN
set chains [insert_in_chain [read_chains $::env(CHAINS)] $early_x $early_y $stage_names]
write_chains $chains

# PLACEMENT
place_new_cells $places [concat $fabric_cells $stages]

# ROUTE THE TOUCHED NETS
route_touched eco_link $cells_before [list $fabric_link $early $link_up {*}$stages]
