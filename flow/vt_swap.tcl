set ::clock_tree_built 1
source $::env(FLOW_DIR)/session.tcl
stop_on $failures "before the swaps"
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS_DIR)

# A faster flavour's library that the flow does not read (SWAP_CELL_LEF, SLVT) joins the
# database. Without one, cells go from RVT to LVT only.
foreach lef $::env(SWAP_CELL_LEF) {
    if {[$db findLib [file rootname [file tail $lef]]] eq "NULL"} {
        read_lef -library $lef
    }
}

set target $::env(SWAP_SETUP_TARGET)
set hold_floor $::env(SWAP_HOLD_FLOOR)
set max_rounds $::env(SWAP_ROUNDS)
set at_speed_modes [lmap mode $::env(MODES) {expr {$mode eq "shift" ? [continue] : $mode}}]
set at_speed_scenes [lmap mode $at_speed_modes {string cat $mode _slow}]

# PARASITICS
# The wires do not change, so one extraction serves every round.
extract_wires swap_start

# CELLS
# The flavour is the suffix of the master's name; the faster flavour's master must have the
# same size and the same pins.
proc flavour {master_name} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
        return $vt
    }
    return ""
}
proc faster_master {master} {
    set name [$master getName]
    set next [dict get {R L L SL SL {}} [flavour $name]]
    if {$next eq ""} {
        return NULL
    }
    set faster [[ord::get_db] findMaster [regsub {_(R|L|SL)$} $name _$next]]
    if {$faster eq "NULL"} {
        return NULL
    }
    if {[$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]
            || [lsort [lmap term [$master getMTerms] {$term getName}]]
               ne [lsort [lmap term [$faster getMTerms] {$term getName}]]} {
        error "swap: [$faster getName] differs from $name in size or pins"
    }
    return $faster
}
# Clock-tree cells, latches, clock gates, registers with an asynchronous set or reset, macros, taps
# and fill are never swapped. A register is swapped as the start of a path, for its clock-to-output
# delay; its clock pin stays on the same net.
proc swappable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    if {[regexp {^(DHL|DLL|ICG|TAPCELL|FILLER|DECAP|DFFAS)} [$master getName]]} {
        return 0
    }
    if {[flavour [$master getName]] eq ""} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    foreach pin [sta_pins $inst] {
        if {[get_property $pin is_clock]} {
            return 0
        }
    }
    return 1
}

# PATHS
# The cell of a pin named INSTANCE/PIN, or NULL for a port
proc pin_inst {name} {
    if {![regexp {^(.+)/[^/]+$} $name -> inst_name]} {
        return NULL
    }
    [ord::get_db_block] findInst $inst_name
}
proc sta_pins {inst args} {
    get_pins -of_objects [sta::find_instance [$inst getName]] {*}$args
}
# The worst path to each endpoint below LIMIT in SCENES, as {slack scene endpoint startpoint
# cells}, where cells holds {instance delay_ps} for every cell on the data path after the start.
proc failing_paths {scenes limit} {
    set found {}
    foreach scene $scenes {
        foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max $limit] {
            set points [get_property $path points]
            set cells {}
            set previous_arrival ""
            set previous_inst ""
            foreach point $points {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                set inst [pin_inst [get_full_name $pin]]
                if {$inst ne "NULL" && $inst eq $previous_inst && $previous_arrival ne ""} {
                    lappend cells [list $inst [expr {$arrival - $previous_arrival}]]
                }
                set previous_inst $inst
                set previous_arrival $arrival
            }
            lappend found [list [get_property $path slack] $scene [get_full_name [get_property $path endpoint]] \
                [get_full_name [get_property $path startpoint]] $cells]
        }
    }
    return [lsort -real -index 0 $found]
}

# Unit: the register's hierarchy, three levels at most; a port path takes its register's side.
proc unit_of {name} {
    set parts [split [regsub {\$.*$} [regsub {/[^/]*$} $name {}] {}] .]
    if {[llength $parts] <= 1} {
        return top
    }
    join [lrange $parts 0 [expr {min(2, [llength $parts] - 2)}]] .
}
proc is_port {name} {
    expr {[pin_inst $name] eq "NULL"}
}
proc is_macro_pin {name} {
    set inst [pin_inst $name]
    expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}
proc kind_of {startpoint endpoint cells} {
    set from_port [is_port $startpoint]
    set to_port [is_port $endpoint]
    if {$from_port && $to_port} {
        return "input to output"
    } elseif {$from_port} {
        return input
    } elseif {$to_port} {
        return output
    } elseif {[is_macro_pin $startpoint] || [is_macro_pin $endpoint]} {
        return "through a macro"
    }
    return "register to register"
}
proc path_unit {startpoint endpoint} {
    if {![is_port $endpoint]} {
        return [unit_of $endpoint]
    } elseif {![is_port $startpoint]} {
        return [unit_of $startpoint]
    }
    return ports
}
proc flavour_counts {cells} {
    set counts [dict create R 0 L 0 SL 0]
    foreach cell $cells {
        dict incr counts [flavour [[[lindex $cell 0] getMaster] getName]]
    }
    format "R %d L %d SL %d" [dict get $counts R] [dict get $counts L] [dict get $counts SL]
}

# ENDPOINT TABLE
# Every endpoint below the target in each at-speed mode, counted by unit and by kind with the
# worst slack, then the twenty worst paths with the threshold voltages of their cells, and the
# worst hold of every mode at both corners.
proc endpoint_table {file title limit} {
    global at_speed_scenes slow_scenes fast_scenes
    set out [open $file w]
    puts $out "# $title"
    puts $out "# clk period $::env(CLK_PERIOD_PS) ps; endpoints below [format %.1f $limit] ps of setup at the slow corner"
    set paths [failing_paths $at_speed_scenes $limit]
    set groups [dict create]
    foreach path $paths {
        lassign $path slack scene endpoint startpoint cells
        set mode [regsub {_slow$} $scene {}]
        set key [list $mode [path_unit $startpoint $endpoint] [kind_of $startpoint $endpoint $cells]]
        if {[dict exists $groups $key]} {
            lassign [dict get $groups $key] count worst
            dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
        } else {
            dict set groups $key [list 1 $slack]
        }
    }
    puts $out [format "%-8s %-36s %-22s %9s %10s" mode unit kind endpoints "worst ps"]
    foreach key [lsort -index 0 [lsort -index 1 [dict keys $groups]]] {
        lassign $key mode unit kind
        lassign [dict get $groups $key] count worst
        puts $out [format "%-8s %-36s %-22s %9d %10.1f" $mode $unit $kind $count $worst]
    }
    puts $out [format "total %d endpoint paths below %.1f ps" [llength $paths] $limit]
    puts $out ""
    puts $out [format "%-8s %8s  %-22s %-16s %s" mode "slack ps" kind "cells R/L/SL" "endpoint <- startpoint"]
    foreach path [lrange $paths 0 19] {
        lassign $path slack scene endpoint startpoint cells
        puts $out [format "%-8s %8.1f  %-22s %-16s %s <- %s" [regsub {_slow$} $scene {}] $slack \
            [kind_of $startpoint $endpoint $cells] [flavour_counts $cells] $endpoint $startpoint]
    }
    puts $out ""
    puts $out [format "%-8s %12s %12s %12s" mode "setup slow" "hold slow" "hold fast"]
    foreach mode $::env(MODES) {
        puts $out [format "%-8s %12.1f %12.1f %12.1f" $mode [worst_slack -max -scene ${mode}_slow] \
            [worst_slack -min -scene ${mode}_slow] [worst_slack -min -scene ${mode}_fast]]
    }
    close $out
    return [llength $paths]
}

# Least hold slack over the cell's outputs, in every scene
proc output_hold {inst} {
    tcl::mathfunc::min {*}[lmap pin [sta_pins $inst -filter "direction == output"] {get_property $pin slack_min}]
}

proc flavour_share {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set vt [flavour [[$inst getMaster] getName]]
        if {$vt ne "" && ![regexp {^(TAPCELL|FILLER)} [[$inst getMaster] getName]]} {
            dict incr counts $vt
        }
    }
    return $counts
}

# START
set start_hold [worst min $fast_scenes]
set start_limits [limit_violations]
set start_count [endpoint_table $reports/swap_endpoints_before.txt \
    "before the swaps" $::env(TABLE_LIMIT_PS)]
puts [exec cat $reports/swap_endpoints_before.txt]
puts [format "swap start: setup %.1f ps at-speed modes, hold %.1f ps fast, %d limit violations, %d endpoint paths below %s ps" \
    [worst max $at_speed_scenes] $start_hold $start_limits $start_count $::env(TABLE_LIMIT_PS)]
if {$start_limits > 0} {
    error "swap: the start layout has $start_limits limit violations"
}

# ROUNDS
set swapped [dict create]
set refused [dict create]
set rounds_log [open $reports/swap_rounds.txt w]
puts $rounds_log [format "%-5s %-10s %-36s %6s" round swap unit cells]
for {set round 1} {$round <= $max_rounds} {incr round} {
    set paths [failing_paths $at_speed_scenes $target]
    if {![llength $paths]} {
        break
    }
    set picks [dict create]
    set short_paths 0
    foreach path $paths {
        lassign $path slack scene endpoint startpoint cells
        set candidates {}
        foreach cell $cells {
            lassign $cell inst delay
            if {![swappable $inst] || [faster_master [$inst getMaster]] eq "NULL" || [dict exists $refused $inst]} {
                continue
            }
            lappend candidates [list $inst $delay [flavour [[$inst getMaster] getName]]]
        }
        set unit [path_unit $startpoint $endpoint]
        set rvt [lsearch -all -inline -index 2 $candidates R]
        if {[llength $rvt]} {
            foreach candidate $rvt {
                dict set picks [lindex $candidate 0] [list L $unit]
            }
        } else {
            # LVT to SLVT, slowest arc first, until the estimated gain covers the shortfall
            set need [expr {$target - $slack}]
            set gain 0.0
            foreach candidate [lsort -real -decreasing -index 1 [lsearch -all -inline -index 2 $candidates L]] {
                if {$gain >= $need} {
                    break
                }
                lassign $candidate inst delay
                if {![dict exists $picks $inst]} {
                    dict set picks $inst [list SL $unit]
                }
                set gain [expr {$gain + $::env(SLVT_GAIN) * $delay}]
            }
            if {$gain < $need} {
                incr short_paths
            }
        }
    }
    if {![dict size $picks]} {
        puts "swap round $round: [llength $paths] paths below $target ps and no cell left to swap"
        break
    }
    set by_unit [dict create]
    set done 0
    set taken_back 0
    foreach inst [dict keys $picks] {
        set master [$inst getMaster]
        set faster [faster_master $master]
        if {$faster eq "NULL"} {
            continue
        }
        lassign [dict get $picks $inst] to unit
        if {[flavour [$faster getName]] ne $to} {
            continue
        }
        # A swap that leaves any path through the cell with less hold slack than the floor, at
        # either corner of any mode, is taken back, and the cell is not tried again.
        $inst swapMaster $faster
        if {[output_hold $inst] < $hold_floor} {
            $inst swapMaster $master
            dict set refused $inst 1
            incr taken_back
            continue
        }
        dict set swapped [$inst getName] [$faster getName]
        incr done
        dict incr by_unit [list [expr {$to eq "L" ? "R to L" : "L to SL"}] $unit]
    }
    foreach key [lsort [dict keys $by_unit]] {
        puts $rounds_log [format "%-5d %-10s %-36s %6d" $round [lindex $key 0] [lindex $key 1] [dict get $by_unit $key]]
    }
    flush $rounds_log
    set setup [worst max $slow_scenes]
    set hold [worst min [concat $slow_scenes $fast_scenes]]
    set fast_hold [worst min $fast_scenes]
    set limits [limit_violations]
    set counts [flavour_share]
    puts [format "swap round %d: %d paths below %.1f ps, %d cells swapped, %d taken back for hold, %d paths short of LVT to SLVT, setup %.1f ps at-speed modes, %.1f ps all modes, hold %.1f ps, %.1f ps fast, %d limit violations, R %d L %d SL %d" \
        $round [llength $paths] $target $done $taken_back $short_paths [worst max $at_speed_scenes] $setup $hold $fast_hold \
        $limits [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
    if {$hold < min($hold_floor, $start_hold) - 0.05 || $limits > $start_limits || $setup < 0} {
        close $rounds_log
        error [format "swap round %d: setup %.1f ps, hold %.1f ps (fast %.1f ps against %.1f ps at the start), %d limit violations" \
            $round $setup $hold $fast_hold $start_hold $limits]
    }
    if {!$done} {
        puts "swap round $round: no swap kept"
        break
    }
}
close $rounds_log

# RESULT
set after_count [endpoint_table $reports/swap_endpoints_after.txt \
    "after the swaps" $::env(TABLE_LIMIT_PS)]
puts [exec cat $reports/swap_endpoints_after.txt]
set counts [flavour_share]
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
puts [format "swap: %d cells swapped, setup %.1f ps at-speed modes, %d endpoint paths below %s ps, SLVT %.2f%% of %d cells" \
    [dict size $swapped] [worst max $at_speed_scenes] $after_count $::env(TABLE_LIMIT_PS) \
    [expr {100.0 * [dict get $counts SL] / $total}] $total]
set swaps [open $reports/swap_cells.txt w]
foreach name [lsort [dict keys $swapped]] {
    puts $swaps "$name [dict get $swapped $name]"
}
close $swaps
if {[worst max $at_speed_scenes] < $target} {
    puts [format "swap: setup %.1f ps stays below the %.1f ps target" [worst max $at_speed_scenes] $target]
}

write_db $::env(RESULTS_DIR)/mfc.odb
write_def $::env(RESULTS_DIR)/mfc.def
report_stage swap
stop_on $failures "after the swaps"
puts "checks passed"
