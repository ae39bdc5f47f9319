set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set lockup_master [$db findMaster $::env(LOCKUP_CELL)]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set tree_master [$db findMaster BUFx4_ASAP7_75t_R]
set chain_count $::env(SCAN_CHAINS)

# SCAN ELEMENTS
set elements {}
foreach inst [$block getInsts] {
    set scan_in [odb::dbStringProperty_find $inst scan_in]
    if {$scan_in eq "NULL"} {
        continue
    }
    set clock [[odb::dbStringProperty_find $inst scan_clock] getValue]
    lassign [$inst getLocation] x y
    lappend elements [list $inst $clock $x $y [$scan_in getValue]]
}

# ORDER BY LOCATION
# A serpentine over horizontal bands keeps each chain in one patch of the die.
set core_bottom [[$block getCoreArea] yMin]
set band [expr {round(10.0 * $dbu)}]
proc serpentine {items band base} {
    set keyed {}
    foreach item $items {
        lassign $item x y
        set row [expr {($y - $base) / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}
proc by_location {elements band base} {
    set located [lmap element $elements {list {*}[lrange $element 2 3] $element}]
    lmap entry [serpentine $located $band $base] {lindex $entry 2}
}
set main_clock $::env(SCAN_CLOCK)
set main {}
set other {}
foreach element $elements {
    if {[lindex $element 1] eq $main_clock} {
        lappend main $element
    } else {
        lappend other $element
    }
}
set main [by_location $main $band $core_bottom]
set other [by_location $other $band $core_bottom]

# BALANCE
# Every chain starts and ends on the main clock. The elements of the other clock (the TAP's
# registers on tck) go as one segment into the middle of the chain that passes nearest to
# them, and that chain takes as many fewer main elements.
set total [llength $elements]
set base_length [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$base_length + ($chain < $longer ? 1 : 0)}]
}

proc distance {element x y} {
    expr {abs([lindex $element 2] - $x) + abs([lindex $element 3] - $y)}
}
set host -1
if {[llength $other]} {
    lassign [lrange [lindex $other 0] 2 3] other_x other_y
    set nearest 0
    for {set index 1} {$index < [llength $main]} {incr index} {
        if {[distance [lindex $main $index] $other_x $other_y]
                < [distance [lindex $main $nearest] $other_x $other_y]} {
            set nearest $index
        }
    }
    set host [expr {min($nearest / $base_length, $chain_count - 1)}]
    lset lengths $host [expr {[lindex $lengths $host] - [llength $other]}]
    if {[lindex $lengths $host] < 2} {
        error "scan: [llength $other] elements off $main_clock do not fit inside one chain"
    }
}

set chains {}
set start 0
foreach length $lengths {
    lappend chains [lrange $main $start [expr {$start + $length - 1}]]
    incr start $length
}

# No chain may end on a synchronizer's first stage: crossing checks fail on a scan output
# driven there. Such an element swaps places with the nearest one before it.
proc ends_on_first_stage {chain} {
    set inst [lindex $chain end 0]
    expr {[odb::dbIntProperty_find $inst sync_first] ne "NULL"}
}
set reordered {}
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    for {set other_index [expr {$last - 1}]} {$other_index >= 0 && [ends_on_first_stage $chain]} {incr other_index -1} {
        set candidate [lindex $chain $other_index]
        if {[odb::dbIntProperty_find [lindex $candidate 0] sync_first] eq "NULL"} {
            set chain [lreplace $chain $other_index $other_index [lindex $chain $last]]
            set chain [lreplace $chain $last $last $candidate]
        }
    }
    lappend reordered $chain
}
set chains $reordered

# OTHER CLOCK SEGMENT
# The segment enters after the host's element nearest to its first one, and at least one
# main element stays on either side of it.
if {$host >= 0} {
    set chain [lindex $chains $host]
    set entry 0
    for {set index 1} {$index < [llength $chain] - 1} {incr index} {
        if {[distance [lindex $chain $index] $other_x $other_y]
                < [distance [lindex $chain $entry] $other_x $other_y]} {
            set entry $index
        }
    }
    lset chains $host [linsert $chain [expr {$entry + 1}] {*}$other]
}

# STITCH
proc pin_of {reference} {
    set split [string last / $reference]
    set inst [[ord::get_db_block] findInst [string range $reference 0 [expr {$split - 1}]]]
    $inst findITerm [string range $reference [expr {$split + 1}] end]
}
proc output_net {inst name} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}
proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set elements [lindex $chains $chain]
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$head eq "NULL"} {
        set head [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $head
    }
    [pin_of [lindex $elements 0 4]] connect $head
    set names [list "[[lindex $elements 0 0] getName] [lindex $elements 0 1]"]
    set crossings 0

    for {set index 1} {$index < [llength $elements]} {incr index} {
        lassign [lindex $elements [expr {$index - 1}]] previous previous_clock px py
        lassign [lindex $elements $index] inst clock x y scan_in
        set net [output_net $previous scan_${chain}_$index]
        if {$clock ne $previous_clock} {
            set lockup [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$crossings]
            set latched [odb::dbNet_create $block scan_lockup_${chain}_${crossings}_net]
            [$lockup findITerm D] connect $net
            [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$lockup findITerm Q] connect $latched
            place_near $lockup [expr {($px + $x) / 2}] [expr {($py + $y) / 2}]
            set net $latched
            lappend names "[$lockup getName] (lockup $previous_clock to $clock)"
            incr crossings
            incr lockups
        }
        [pin_of $scan_in] connect $net
        lappend names "[$inst getName] $clock"
    }

    # The scan output was tied low in the netlist. Its driver goes, and a buffer from the
    # last element takes its place.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL"} {
        set old [$driver getInst]
        $driver disconnect
        if {[regexp {^(BUF|TIE)} [[$old getMaster] getName]]} {
            odb::dbInst_destroy $old
        }
    }
    lassign [lindex $elements end] last
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect [output_net $last scan_${chain}_tail]
    [$buffer findITerm Y] connect $port_net
    lassign [$last getLocation] x y
    place_near $buffer $x $y

    puts $report "chain $chain length [llength $elements] scan_in\[$chain\] scan_out\[$chain\]"
    foreach name $names {
        puts $report "  $name"
    }
}
close $report

set lengths [lmap chain $chains {llength $chain}]
puts "scan chains: [llength $chains], lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches, [llength $other] elements off $main_clock in chain $host"

# SCAN ENABLE TREE
# The enable reaches every scan cell and mux. Loads are grouped in chain order, which is also
# order by location, and each group gets a buffer at its centre, level by level up to the port.
set scan_en [[$block findBTerm scan_en] getNet]
set located [lmap iterm [$scan_en getITerms] {list {*}[[$iterm getInst] getLocation] $iterm}]
set loads [lmap entry [serpentine $located $band $core_bottom] {lindex $entry 2}]
set level 0
set group_size $::env(SCAN_EN_GROUP)
while {[llength $loads] > $group_size} {
    set drivers {}
    for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
        set group [lrange $loads $first [expr {$first + $group_size - 1}]]
        set name scan_en_tree_${level}_[llength $drivers]
        set buffer [odb::dbInst_create $block $tree_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $scan_en
        place_near $buffer [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        lappend drivers [$buffer findITerm A]
    }
    set loads $drivers
    incr level
}
puts "scan enable tree: $level levels"
