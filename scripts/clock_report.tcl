set corner_libs {slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS}
set work [file join $::env(REPORTS_DIR) clock_report]

# Edges of a sink's clock pin that its setup checks start from
proc active_edges {pin} {
    set name [[$pin liberty_port] name]
    set edges {}
    foreach arcs [sta::LibertyCell_timing_arc_sets [[$pin instance] liberty_cell]] {
        if {[sta::TimingArcSet_role $arcs] eq "setup" && [sta::LibertyPort_name [sta::TimingArcSet_from $arcs]] eq $name} {
            foreach arc [sta::TimingArcSet_timing_arcs $arcs] {
                lappend edges [sta::TimingArc_from_edge_name $arc]
            }
        }
    }
    return [lsort -unique $edges]
}

# Earliest early and latest late arrival of the active edges at a sink, in ps from the clock
# edge at the source
proc sink_arrival {pin edges sources} {
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    set arrival {}
    foreach min_max {min max} {
        set times {}
        foreach edge $edges {
            set paths [sta::Vertex_path_iterator $vertex $edge $min_max]
            while {[sta::VertexPathIterator_has_next $paths]} {
                set path [sta::VertexPathIterator_next $paths]
                set start [sta::Path_start_path $path]
                if {[get_full_name [sta::Path_pin $start]] in $sources} {
                    lappend times [expr {([sta::Path_arrival $path] - [sta::Path_arrival $start]) * 1e12}]
                }
            }
            sta::VertexPathIterator_finish $paths
        }
        if {![llength $times]} {
            return {}
        }
        lappend arrival [tcl::mathfunc::$min_max {*}$times]
    }
    return $arrival
}

# Slew limits of the SDC that reach clock paths, as {limit kind names}, kind being design,
# clocks or pins. The file is the timer's own write_sdc, so its lines have one form.
proc slew_limits {sdc} {
    set file [open $sdc]
    set lines [split [read $file] \n]
    close $file
    set limits {}
    foreach line $lines {
        if {![regexp {^set_max_transition\s+(.*)$} $line -> rest]} {
            continue
        }
        if {![regexp {^((?:-\S+\s+)*)([-0-9.eE+]+)\s+\[(\w+)\s*(.*)\]\s*$} $rest -> options limit command objects]} {
            error "clock report: cannot read the slew limit '$line'"
        }
        if {"-data_path" in $options} {
            continue
        }
        set names [string map {\{ "" \} ""} $objects]
        switch $command {
            current_design { lappend limits [list $limit design {}] }
            get_clocks { lappend limits [list $limit clocks $names] }
            get_ports - get_pins { lappend limits [list $limit pins $names] }
            default { error "clock report: cannot tell what the slew limit '$line' covers" }
        }
    }
    return $limits
}

# Earliest early arrival, latest late arrival, their spread and the pins at both ends. The spread
# is taken over the late arrivals alone, so that every sink carries the same derate.
proc figures {sinks} {
    if {![llength $sinks]} {
        return [list - - - "" ""]
    }
    set early [lsort -real -index 1 $sinks]
    set late [lsort -real -index 2 $sinks]
    set latest [lindex $late end 2]
    set spread [expr {$latest - [lindex $late 0 2]}]
    list [lindex $early 0 1] $latest $spread [lindex $late 0 0] [lindex $late end 0]
}

# One mode at one corner, with only that corner's libraries loaded. Every clock's sinks are the
# endpoints of its fanout, and its tree is the whole fanout, port included.
proc measure_scene {mode corner result} {
    global corner_libs
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
        read_lef $lef
    }
    set libs [concat $::env([dict get $corner_libs $corner]) $::env(MACRO_LIBS)]
    foreach lib $libs {
        read_liberty $lib
    }
    read_db $::env(ODB)

    set ::clock_tree_built 1
    with_output_to_variable messages {read_sdc -mode $mode [file join $::env(CONSTRAINTS_DIR) mfc_$mode.sdc]}
    puts $messages
    if {[regexp {not found|does nothing|matches nothing} $messages]} {
        error "clock report: the constraints of $mode do not apply to this design"
    }

    # The kit's extraction rules hold one process corner, so the routed SPEF serves every corner.
    read_spef -name routed $::env(SPEF)
    define_scene ${mode}_$corner -mode $mode -liberty $libs -spef routed

    set sdc [file join [file dirname $result] ${mode}_$corner.sdc]
    write_sdc -mode $mode $sdc
    set limits [slew_limits $sdc]

    set file [open $result w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
        set row [dict create clock $name mode $mode corner $corner limited [llength $limits] \
            registers {} macros {} gates {} untimed 0 other 0 slew 0 slew_pin "" over {}]

        # SLEW
        foreach pin [get_fanout -from [get_property $clock sources]] {
            set slew [get_property $pin slew_max]
            set pin_name [get_full_name $pin]
            if {$slew > [dict get $row slew]} {
                dict set row slew $slew
                dict set row slew_pin $pin_name
            }
            foreach entry $limits {
                lassign $entry limit kind names
                if {$kind eq "design" || ($kind eq "clocks" && $name in $names)
                        || ($kind eq "pins" && $pin_name in $names)} {
                    if {$slew > $limit} {
                        dict lappend row over [list $pin_name $slew $limit]
                    }
                }
            }
        }

        # SINKS
        foreach pin [get_fanout -from [get_property $clock sources] -endpoints_only] {
            if {![get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
                dict incr row other
                continue
            }
            set edges [active_edges $pin]
            set arrival [sink_arrival $pin $edges $sources]
            if {![llength $edges] || ![llength $arrival]} {
                dict incr row untimed
                continue
            }
            set master [[sta::sta_to_db_inst [get_property $pin instance]] getMaster]
            if {[$master isBlock]} {
                set kind macros
            } elseif {[string match ICG* [$master getName]]} {
                set kind gates
            } else {
                set kind registers
            }
            dict lappend row $kind [list [get_full_name $pin] {*}$arrival]
        }

        # SKEW AS THE TIMER REPORTS IT
        with_output_to_variable text {report_clock_skew -clocks $name}
        if {![regexp {(-?[0-9.]+) setup skew} $text -> timer_skew]} {
            set timer_skew -
        }
        dict set row timer_skew $timer_skew
        puts $file $row
    }
    close $file
}

if {[info exists ::env(CLOCK_SCENE)]} {
    measure_scene {*}$::env(CLOCK_SCENE)
    exit
}

# REACH
# A clock gate whose enable or test enable is held at 1 by case analysis passes no rising edge
# in the open timer that sign-off and the integration are timed with, so its registers go
# untimed there while the router's own timer still times them. Each mode is therefore also
# read in the open timer, on the final netlist, and every register, latch and macro clock pin
# is counted whose active edge no clock reaches. Only a register or a scan lockup latch behind a
# gate that the mode holds closed (enable and test enable both at 0) may be among them. A lockup
# latch takes the gated clock of the flop ahead of it in the chain, so a hop out of a collar's
# bypass registers sits behind that collar's gate.

# The clock gate, if any, on the buffered path from a sink's clock pin towards its port
proc clock_path_gate {pin} {
    while 1 {
        set driver {}
        foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
            if {[get_property $candidate direction] eq "output"} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set cell [$driver instance]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            return $cell
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            return {}
        }
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == A"]
    }
}

proc gate_pin_value {gate name} {
    sta::pin_sim_logic_value [get_pins -of_objects $gate -filter "lib_pin_name == $name"]
}

proc reach_scene {mode corner result} {
    global corner_libs
    set libs [concat $::env([dict get $corner_libs $corner]) $::env(MACRO_LIBS)]
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
    set ::clock_tree_built 1
    read_sdc [file join $::env(CONSTRAINTS_DIR) mfc_$mode.sdc]
    read_spef $::env(SPEF)
    report_worst_slack -max

    # INSERTION
    # The main mode's mean register insertion of each clock, taken by sign-off's own
    # mean_clock_arrival from the constraints' sdc.tcl. Sign-off's sessions hold a database, from
    # which sdc.tcl takes the macros that it leaves out of the mean. The open timer has none, so
    # the macros are named here from the configuration to keep them out alike.
    if {$mode eq [lindex $::env(MODES) 0]} {
        if {[info commands mean_clock_arrival] eq ""} {
            error "clock report: the constraints of $mode load no mean_clock_arrival"
        }
        if {[info commands ::ord::get_db] eq ""} {
            proc ::clock_arrival::macros {} {
                return $::env(MACRO_NAMES)
            }
        }
        set insertion [open [file rootname $result]_insertion.txt w]
        foreach clock [all_clocks] {
            set mean [mean_clock_arrival [get_name $clock]]
            puts $insertion [list [get_name $clock] [expr {$mean * [sta::time_ui_sta 1] * 1e12}]]
        }
        close $insertion
    }

    set file [open $result w]
    set sinks 0
    set gates [dict create]
    foreach pin [all_registers -clock_pins] {
        incr sinks
        set master [get_property [$pin instance] ref_name]
        if {[regexp {^fake} $master]} {
            set kind macro
        } elseif {[regexp {^(DLL|DHL)} $master]} {
            set kind latch
        } else {
            set kind register
        }
        # An open clock pin has unclocked paths from the timer's own seed, so only a path that
        # carries a clock counts.
        set reached 0
        set vertex [lindex [sta::Pin_vertices $pin] 0]
        foreach edge [active_edges $pin] {
            set paths [sta::Vertex_path_iterator $vertex $edge max]
            while {!$reached && [sta::VertexPathIterator_has_next $paths]} {
                if {[regexp {\(clock (prop|ideal)\)} [[sta::VertexPathIterator_next $paths] tag]]} {
                    set reached 1
                }
            }
            sta::VertexPathIterator_finish $paths
        }

        # The spare flops (spare_*) are unused cells for metal-only ECOs, and their clock pins
        # are tied low on purpose. A spare that a clock reaches loads the tree, and one whose
        # clock pin is open floats, so both fail.
        set instance [get_full_name [$pin instance]]
        if {[string match spare_* $instance]} {
            if {$reached} {
                set state reached
            } elseif {[$pin net] eq "NULL"} {
                set state open
            } else {
                set state tied
            }
            puts $file [list spare [get_full_name $pin] $state {}]
            continue
        }
        if {$reached} {
            continue
        }
        if {[$pin net] eq "NULL"} {
            puts $file [list $kind [get_full_name $pin] "with the clock pin open" {}]
            continue
        }
        set net [get_full_name [$pin net]]
        if {![dict exists $gates $net]} {
            dict set gates $net [clock_path_gate $pin]
        }
        set gate [dict get $gates $net]
        if {$gate eq ""} {
            set cause "with no clock gate on the clock path"
        } else {
            set enable [gate_pin_value $gate ENA]
            set test_enable [gate_pin_value $gate SE]
            if {$enable eq "0" && $test_enable eq "0"} {
                set cause closed
            } elseif {$enable eq "1" || $test_enable eq "1"} {
                set cause "behind gates held at 1 (ENA $enable, SE $test_enable)"
            } else {
                set cause "behind gates with no value held"
            }
            set gate [get_full_name $gate]
        }
        puts $file [list $kind [get_full_name $pin] $cause $gate]
    }
    puts $file [list sinks $sinks]
    close $file
}

if {[info exists ::env(CLOCK_REACH)]} {
    reach_scene {*}$::env(CLOCK_REACH)
    exit
}

# SCENES
# Each scene is timed in a session of its own, as one session holding all twelve would need some
# 16 GB. The sessions run this script again with the scene in CLOCK_SCENE.
foreach var {CLOCK_SKEW_LIMIT_PS INSERTION_TARGETS INSERTION_BAND_PS} {
    if {![info exists ::env($var)]} {
        error "clock report: $var is not set"
    }
}

# Insertion targets as {clock {corner ps}}
set targets [dict create]
if {![llength $::env(INSERTION_TARGETS)] || [llength $::env(INSERTION_TARGETS)] % 3} {
    error "clock report: INSERTION_TARGETS is not a list of clock, corner and ps"
}
foreach {name corner target} $::env(INSERTION_TARGETS) {
    if {$corner ni {slow fast} || ![string is double -strict $target]} {
        error "clock report: cannot read '$name $corner $target' in INSERTION_TARGETS"
    }
    dict set targets $name $corner $target
}
if {![string is double -strict $::env(INSERTION_BAND_PS)] || $::env(INSERTION_BAND_PS) <= 0} {
    error "clock report: INSERTION_BAND_PS is not a positive number"
}
file mkdir $work
set results [dict create]
foreach corner [dict keys $corner_libs] {
    foreach mode $::env(MODES) {
        set result [file join $work ${mode}_$corner.txt]
        set log [file join $work ${mode}_$corner.log]
        file delete -force $result
        set start [clock seconds]
        set ::env(CLOCK_SCENE) [list $mode $corner $result]
        if {[catch {exec [info nameofexecutable] -threads $::env(THREADS) -exit [info script] >& $log}]} {
            error "clock report: the session of $mode at the $corner corner failed (see $log)"
        }
        set file [open $result]
        foreach row [split [string trim [read $file]] \n] {
            dict set results [dict get $row clock] $mode $corner $row
        }
        close $file
        puts "clock report: $mode $corner timed in [expr {[clock seconds] - $start}] s"
    }
}
unset ::env(CLOCK_SCENE)

# Reach in the open timer, at the slow and the fast corner. The modes of one corner run side by
# side, each in a session of its own.
foreach var {OPEN_TIMER NETLIST} {
    if {![info exists ::env($var)]} {
        error "clock report: $var is not set"
    }
}
set reach_rows {}
set reach_allowed {}
set reach_failures {}
set insertions [dict create]
foreach corner {slow fast} {
    set sessions {}
    foreach mode $::env(MODES) {
        set result [file join $work reach_${mode}_$corner.txt]
        file delete -force $result
        lappend sessions "CLOCK_REACH='$mode $corner $result' $::env(OPEN_TIMER) -exit [info script] > [file rootname $result].log 2>&1 &"
    }
    set start [clock seconds]
    exec sh -c "[join $sessions \n]\nwait"
    puts "clock report: $corner corner read in the open timer in [expr {[clock seconds] - $start}] s"
    foreach mode $::env(MODES) {
        set result [file join $work reach_${mode}_$corner.txt]
        if {![file exists $result]} {
            error "clock report: the open timer's session of $mode at the $corner corner failed (see [file rootname $result].log)"
        }
        set file [open $result]
        set lines [split [string trim [read $file]] \n]
        close $file
        set sinks [lindex $lines end 1]
        if {[lindex $lines end 0] ne "sinks" || ![string is integer -strict $sinks] || !$sinks} {
            error "clock report: the open timer's result of $mode at the $corner corner is incomplete ($result)"
        }
        set counts [dict create register 0 latch 0 macro 0]
        set closed [dict create]
        set causes [dict create]
        set spares 0
        set wrong_spares [dict create]
        foreach line [lrange $lines 0 end-1] {
            lassign $line kind pin cause gate
            if {$kind eq "spare"} {
                if {$cause eq "tied"} {
                    incr spares
                } else {
                    dict lappend wrong_spares $cause $pin
                }
                continue
            }
            dict incr counts $kind
            if {$kind in {register latch} && $cause eq "closed"} {
                dict incr closed $gate
            } else {
                dict lappend causes $cause [list $kind $pin $gate]
            }
        }
        set allowed [tcl::mathop::+ 0 {*}[dict values $closed]]
        set failing [expr {[llength $lines] - 1 - $allowed - $spares}]
        lappend reach_rows [format "%-8s %-6s %7d %9d %7d %7d %14d %7d %8d" $mode $corner $sinks \
            [dict get $counts register] [dict get $counts latch] [dict get $counts macro] $allowed $spares $failing]
        if {$allowed} {
            lappend reach_allowed "  $mode $corner: $allowed registers and latches behind [dict size $closed] gates held closed:"
            dict for {gate count} $closed {
                lappend reach_allowed "    $gate ($count)"
            }
        }
        dict for {cause pins} $causes {
            set gates [lsort -unique [lsearch -all -inline -not -exact [lmap entry $pins {lindex $entry 2}] {}]]
            lappend reach_failures [format "%s %s: %d clock pins that no clock reaches, %s%s, first %s %s" \
                $mode $corner [llength $pins] $cause [expr {[llength $gates] ? " ([llength $gates] gates)" : ""}] \
                {*}[lrange [lindex $pins 0] 0 1]]
        }
        dict for {state pins} $wrong_spares {
            set what [dict get {reached "that a clock reaches" open "left open, not tied low"} $state]
            lappend reach_failures "$mode $corner: [llength $pins] spare flop clock pins $what, first [lindex $pins 0]"
        }
        if {$mode eq [lindex $::env(MODES) 0]} {
            set insertion_file [file rootname $result]_insertion.txt
            if {![file exists $insertion_file]} {
                error "clock report: the open timer's session of $mode at the $corner corner gave no insertion ($insertion_file)"
            }
            set file [open $insertion_file]
            foreach line [split [string trim [read $file]] \n] {
                lassign $line name mean
                if {[llength $line] != 2 || ![string is double -strict $mean]} {
                    error "clock report: cannot read '$line' in $insertion_file"
                }
                dict set insertions $name $corner $mean
            }
            close $file
        }
        puts "clock report: $mode $corner in the open timer, $sinks clock pins, $allowed behind closed gates, $spares spare flops tied low, $failing failing"
    }
}

# TABLE
set failures $reach_failures
set clocks [lsort [dict keys $results]]
if {![llength $clocks]} {
    error "clock report: no clock was found in any mode"
}
set table {}
lappend table [format "%-5s %-8s %-8s %6s %8s %8s %8s %6s %8s %8s %8s %5s %8s %8s %8s  %s" clock mode corner \
    regs "reg min" "reg max" "reg skew" macros "mac min" "mac max" "all skew" gates "gate min" "timer" slew "slew pin"]
set measured [dict create]
set over_limit {}
set limited 0
foreach corner [dict keys $corner_libs] {
    foreach mode $::env(MODES) {
        foreach name $clocks {
            if {![dict exists $results $name $mode $corner]} {
                lappend failures "$name has no section for $mode at the $corner corner"
                continue
            }
            set row [dict get $results $name $mode $corner]
            set registers [dict get $row registers]
            set macros [dict get $row macros]
            if {![llength $registers]} {
                lappend failures "$name has no register sinks in $mode at the $corner corner"
            }
            if {[dict get $row untimed] || [dict get $row other]} {
                puts "clock report: $name $mode $corner has [dict get $row untimed] sinks without arrival and [dict get $row other] other endpoints"
            }
            lassign [figures $registers] reg_min reg_max reg_skew earliest latest
            lassign [figures $macros] macro_min macro_max
            set gates [dict get $row gates]
            lassign [figures $gates] gate_min
            set all_skew [lindex [figures [concat $registers $macros]] 2]
            incr limited [dict get $row limited]
            set over [lsort -real -decreasing -index 1 [dict get $row over]]
            if {[llength $over]} {
                lassign [lindex $over 0] pin slew limit
                lappend failures [format "%s %s %s: %d pins over the slew limit, worst %.1f ps at %s (limit %.1f ps)" \
                    $name $mode $corner [llength $over] $slew $pin $limit]
                foreach entry $over {
                    lappend over_limit [format "  %s %s %s: %s %.1f ps, limit %.1f ps" $name $mode $corner {*}$entry]
                }
            }
            set values [lmap value [list $reg_min $reg_max $reg_skew $macro_min $macro_max $all_skew \
                $gate_min [dict get $row timer_skew] [dict get $row slew]] {expr {$value eq "-" ? "-" : [format %.1f $value]}}]
            lappend table [format "%-5s %-8s %-8s %6d %8s %8s %8s %6d %8s %8s %8s %5d %8s %8s %8s  %s" $name $mode $corner \
                [llength $registers] {*}[lrange $values 0 2] [llength $macros] {*}[lrange $values 3 5] \
                [llength $gates] {*}[lrange $values 6 end] [dict get $row slew_pin]]
            dict set measured $name $corner $mode [dict create reg_min $reg_min reg_max $reg_max reg_skew $reg_skew \
                macro_min $macro_min macro_max $macro_max all_skew $all_skew timer [dict get $row timer_skew] \
                slew [dict get $row slew] slew_pin [dict get $row slew_pin] earliest $earliest latest $latest]
        }
    }
}

set report [open [file join $::env(REPORTS_DIR) clock_report.txt] w]
puts $report "Clock trees on the routed parasitics, in ps. Insertion runs from the clock edge at the port to the"
puts $report "active edge of each sink, early (min) to late (max). Skew is the spread of the late arrivals,"
puts $report "over the registers and over all sinks with the SRAM macros. The timer's column is report_clock_skew"
puts $report "(setup, with uncertainty and CRPR), for comparison only. Slew is the worst at any pin of the tree."
puts $report "Gates counts the clock gates whose clock pin ends the traced fanout, because the mode holds them"
puts $report "closed (the collars' bypass gates in func and bist), with their earliest arrival. The skew leaves"
puts $report "them out. Every other gate passes the clock on, and its registers are among the registers."
puts $report ""
puts $report [join $table \n]
puts $report ""
puts $report "Earliest and latest register of each tree:"
dict for {name by_corner} $measured {
    dict for {corner by_mode} $by_corner {
        dict for {mode figures} $by_mode {
            puts $report "  $name $mode $corner: [dict get $figures earliest], [dict get $figures latest]"
        }
    }
}
puts $report ""
puts $report "Clock pins of registers, latches and macros whose active edge no clock reaches in the open timer"
puts $report "(final netlist, routed parasitics). Only registers and scan lockup latches behind a gate that the"
puts $report "mode holds closed may be among them, and the spare flops, whose clock pins are tied low. These are"
puts $report "counted apart."
puts $report ""
puts $report [format "%-8s %-6s %7s %9s %7s %7s %14s %7s %8s" mode corner sinks registers latches macros "closed gates" spares others]
puts $report [join $reach_rows \n]
if {[llength $reach_allowed]} {
    puts $report ""
    puts $report [join $reach_allowed \n]
}
if {[llength $reach_failures]} {
    puts $report ""
    puts $report "Unreached for another cause:"
    puts $report [join [lmap failure $reach_failures {string cat "  " $failure}] \n]
}
puts $report ""
puts $report "Mean register insertion in [lindex $::env(MODES) 0], as sign-off's port budgets count it (mean_clock_arrival),"
puts $report "against release 1.4's means, with a band of $::env(INSERTION_BAND_PS) ps."
puts $report ""
puts $report [format "%-5s %-6s %8s %8s %8s" clock corner mean 1.4 change]
dict for {name by_corner} $insertions {
    dict for {corner mean} $by_corner {
        if {[dict exists $targets $name $corner]} {
            set target [dict get $targets $name $corner]
            puts $report [format "%-5s %-6s %8.1f %8.1f %+8.1f" $name $corner $mean $target [expr {$mean - $target}]]
        } else {
            puts $report [format "%-5s %-6s %8.1f %8s %8s" $name $corner $mean - -]
        }
    }
}
if {[llength $over_limit]} {
    puts $report ""
    puts $report "Pins over the slew limit:"
    puts $report [join $over_limit \n]
}
close $report

# SUMMARY
dict for {name by_corner} $measured {
    dict for {corner by_mode} $by_corner {
        set modes [dict values $by_mode]
        set worst [lindex [lsort -real -decreasing -index 1 [lmap figures $modes {list $figures [dict get $figures slew]}]] 0 0]
        set numbers [lmap key {reg_min reg_max reg_skew macro_min macro_max all_skew timer} {
            set values [lsearch -all -inline -not -exact [lmap figures $modes {dict get $figures $key}] -]
            if {![llength $values]} {
                string cat -
            } elseif {$key in {reg_min macro_min}} {
                format %.1f [tcl::mathfunc::min {*}$values]
            } else {
                format %.1f [tcl::mathfunc::max {*}$values]
            }
        }]
        lassign $numbers reg_min reg_max reg_skew macro_min macro_max all_skew timer
        puts [format "clock %s %s: registers %s to %s ps, skew %s ps; macros %s to %s ps; all sinks skew %s ps (report_clock_skew %s ps); worst slew %.1f ps at %s" \
            $name $corner $reg_min $reg_max $reg_skew $macro_min $macro_max $all_skew $timer \
            [dict get $worst slew] [dict get $worst slew_pin]]
    }
}

# SRAM CLOCK PATHS
# Every SRAM clock pin must be reached from its port through buffers and inverters alone. A clock
# gate on that path would stop the macro whenever the gate's own registers hold.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_db $::env(ODB)
set block [ord::get_db_block]
set macro_clock_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set gates {}
        set net [$iterm getNet]
        set port ""
        while {$net ne "NULL" && $port eq ""} {
            foreach bterm [$net getBTerms] {
                set port [$bterm getName]
            }
            set driver [$net getFirstOutput]
            if {$port ne "" || $driver eq "NULL"} {
                break
            }
            set master [[[$driver getInst] getMaster] getName]
            if {[string match ICG* $master]} {
                lappend gates [[$driver getInst] getName]
                set net [[[$driver getInst] findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set net [[[$driver getInst] findITerm A] getNet]
            } else {
                break
            }
        }
        if {$port ni $clocks} {
            continue
        }
        incr clocked
        incr macro_clock_pins
        if {[llength $gates]} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is clocked from $port through the clock gate [join $gates {, }]"
        }
    }
    if {!$clocked} {
        lappend failures "[$inst getName] has no clock pin reached from a clock port"
    }
}
puts "clock report: $macro_clock_pins SRAM clock pins traced to their port"

# CHECKS
if {!$limited} {
    puts "clock report: the constraints set no slew limit on the clock trees, so none is checked"
}
set main_mode [lindex $::env(MODES) 0]
foreach name $clocks {
    if {![dict exists $measured $name slow $main_mode]} {
        continue
    }
    set skew [dict get $measured $name slow $main_mode reg_skew]
    if {$skew eq "-"} {
        continue
    }
    puts [format "clock report: %s register skew %.1f ps in %s at the slow corner, limit %s ps" \
        $name $skew $main_mode $::env(CLOCK_SKEW_LIMIT_PS)]
    if {$skew > $::env(CLOCK_SKEW_LIMIT_PS)} {
        lappend failures [format "%s register skew %.1f ps over %s ps" $name $skew $::env(CLOCK_SKEW_LIMIT_PS)]
    }
}

# INSERTION BAND
# Every clock at the slow and the fast corner must have a target and a mean within the band. A
# mean of 0 is what mean_clock_arrival gives for a clock that reaches no register.
set band $::env(INSERTION_BAND_PS)
foreach name [lsort -unique [concat $clocks [dict keys $targets]]] {
    foreach corner {slow fast} {
        if {![dict exists $targets $name $corner]} {
            lappend failures "$name has no insertion target at the $corner corner in INSERTION_TARGETS"
            continue
        }
        set target [dict get $targets $name $corner]
        if {![dict exists $insertions $name $corner] || [dict get $insertions $name $corner] == 0} {
            lappend failures "$name has no mean register insertion in $main_mode at the $corner corner"
            continue
        }
        set mean [dict get $insertions $name $corner]
        puts [format "clock report: %s mean register insertion %.1f ps at the %s corner, 1.4's %s ps, band %s ps" \
            $name $mean $corner $target $band]
        if {abs($mean - $target) > $band} {
            lappend failures [format "%s mean register insertion %.1f ps at the %s corner, %+.1f ps from 1.4's %s ps, outside the %s ps band" \
                $name $mean $corner [expr {$mean - $target}] $target $band]
        }
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "check failed: $failure"
    }
    error "clock report: [llength $failures] checks failed"
}
puts "clock report: checks passed"
