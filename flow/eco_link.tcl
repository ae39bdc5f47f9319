set ::clock_tree_built 1
source $::env(FLOW_DIR)/session.tcl
stop_on $failures "before the link-window ECO"
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS_DIR)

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

# The new registers take their names from the patched RTL's synthesized netlist.
set netlist [open $::env(ECO_NETLIST)]
set stage_names [lsort -dictionary [lmap {- name} [regexp -all -inline -line \
    {^\s*\S+\s+\\(u_core\.dispatch\.u_refill\.link_wait\[[0-9]\]\S*)\s} [read $netlist]] {
    string map {[ \\[ ] \\]} $name
}]]
close $netlist
if {[llength $stage_names] != 3} {
    error "ECO: the patched netlist has [llength $stage_names] link-wait registers, expected 3"
}

# BEFORE
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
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
# The three registers join the chain element nearest to them, on the main clock, whose
# successor is on the main clock too, so that no lockup latch is needed. They go in their
# functional order, and each one's output, which the next stage reads, is also its scan output.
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
set chains [read_chains $::env(CHAINS)]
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
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $early_x) + abs($y - $early_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [lindex $chain 0] $index]
        }
    }
}
lassign $best - host entry
set elements [lindex $chains $host 4]
set after [$block findInst [lindex $elements $entry 0]]
set before [$block findInst [lindex $elements $entry+1 0]]

# Hold repair may have put buffers into the shift path. The registers go in ahead of them, on
# the element's own clock branch, so the buffers keep the delay they were sized for.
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
foreach name $stage_names {
    set stage [$block findInst $name]
    [$stage findITerm SI] connect $previous_output
    set previous_output [pin_net $stage QN]
    lappend inserted [list $name $::env(SCAN_CLOCK)]
}
$cut disconnect
$cut connect $previous_output
lset chains $host 4 [linsert $elements $entry+1 {*}$inserted]
lset chains $host 1 [llength [lindex $chains $host 4]]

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
puts [format "eco scan: chain %d takes the registers after %s, lengths %d to %d (%.2f%%)" $host \
    [$after getName] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $spread]

# PLACEMENT
# Every start cell is locked, so the new cells find the free sites nearest to where they were
# put.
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
foreach inst [concat $fabric_cells $stages] {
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

# ROUTE THE TOUCHED NETS
foreach name [dict keys $edited] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $cells_before cells before, [llength [$block getInsts]] after, [dict size $edited] nets routed again: [join [lsort [dict keys $edited]] {, }]"
global_route -end_incremental -congestion_report_file $reports/congestion_eco_link.rpt

# GLOBAL ROUTE TIMING
# The 1.1 layout has no limit violation and no setup or hold miss, so any miss here is on a
# touched net. The script repairs none, and stops on one.
estimate_parasitics -global_routing
report_stage eco_link_global_route
set global_setup [worst max $slow_scenes]
set global_hold [worst min [concat $slow_scenes $fast_scenes]]
set global_limits [limit_violations]
if {$global_setup < 0 || $global_hold < 0 || $global_limits > 0} {
    lappend failures [format "at global route: setup %.1f ps, hold %.1f ps, %d limit violations" \
        $global_setup $global_hold $global_limits]
}
stop_on $failures "after the ECO's global route"
set endpoints {}
foreach inst [list $fabric_link $early $link_up $before {*}$stages] {
    if {[$inst findITerm D] ne "NULL"} {
        lappend endpoints [get_pins -quiet "[$inst getName]/D"] [get_pins -quiet "[$inst getName]/SI"]
    }
}
report_checks -to $endpoints -path_delay max -scenes $slow_scenes -group_path_count 20 -format end \
    > $reports/eco_link_endpoints.txt
report_checks -to $endpoints -path_delay min -scenes [concat $slow_scenes $fast_scenes] -group_path_count 20 \
    -format end >> $reports/eco_link_endpoints.txt
puts [exec cat $reports/eco_link_endpoints.txt]
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global_route"} {
    write_db $::env(RESULTS_DIR)/eco_link_global_route.odb
    puts "eco: stopped after global route"
    exit 0
}

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/eco_link_drc.rpt -verbose 1
set_thread_count $::env(THREADS)
set drc_report [open $reports/eco_link_drc.rpt]
set violations [regexp -all {violation type} [read $drc_report]]
close $drc_report
puts "eco link detailed route: $violations violations"
if {$violations > 0} {
    lappend failures "ECO detailed route: $violations violations (see eco_link_drc.rpt)"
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
report_stage eco_link
stop_on $failures "after the link-window ECO"
puts "checks passed"
