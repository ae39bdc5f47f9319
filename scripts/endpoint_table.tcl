# Run in the router with the flow's environment: ODB, an optional SPEF (routed) and TABLE_LIMIT_PS.
# Without SPEF the clocks stay ideal and the wires are estimated from the placement.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set ::clock_tree_built 1
}
source $::env(FLOW_DIR)/session.tcl
stop_on $failures "before the endpoint table"
if {[info exists ::clock_tree_built]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
set limit $::env(TABLE_LIMIT_PS)
set at_speed_scenes [lmap mode $::env(MODES) {expr {$mode eq "shift" ? [continue] : "${mode}_slow"}}]

# PATH KINDS
proc pin_inst {name} {
    if {![regexp {^(.+)/[^/]+$} $name -> inst_name]} {
        return NULL
    }
    [ord::get_db_block] findInst $inst_name
}
proc is_port {name} {
    expr {[pin_inst $name] eq "NULL"}
}
proc is_macro_pin {name} {
    set inst [pin_inst $name]
    expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}
proc kind_of {startpoint endpoint} {
    if {[is_port $startpoint] && [is_port $endpoint]} {
        return "input to output"
    } elseif {[is_port $startpoint]} {
        return input
    } elseif {[is_port $endpoint]} {
        return output
    } elseif {[is_macro_pin $startpoint] || [is_macro_pin $endpoint]} {
        return "through a macro"
    }
    return "register to register"
}

# A unit is the register's hierarchy, three levels at most. A port path takes its register's.
proc unit_of {name} {
    set parts [split [regsub {\$.*$} [regsub {/[^/]*$} $name {}] {}] .]
    if {[llength $parts] <= 1} {
        return top
    }
    join [lrange $parts 0 [expr {min(2, [llength $parts] - 2)}]] .
}
proc path_unit {startpoint endpoint} {
    if {![is_port $endpoint]} {
        return [unit_of $endpoint]
    } elseif {![is_port $startpoint]} {
        return [unit_of $startpoint]
    }
    return ports
}

# TABLE
set groups [dict create]
set worst_paths {}
foreach scene $at_speed_scenes {
    foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $limit] {
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        set startpoint [get_full_name [get_property $path startpoint]]
        set key [list [regsub {_slow$} $scene {}] [path_unit $startpoint $endpoint] [kind_of $startpoint $endpoint]]
        if {[dict exists $groups $key]} {
            lassign [dict get $groups $key] count worst
            dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
        } else {
            dict set groups $key [list 1 $slack]
        }
        lappend worst_paths [list $slack $scene $endpoint $startpoint]
    }
}
set out [open $::env(REPORTS_DIR)/endpoints.txt w]
puts $out "clk period $::env(CLK_PERIOD_PS) ps; endpoints below [format %.1f $limit] ps of setup at the slow corner"
puts $out [format "%-8s %-36s %-22s %9s %10s" mode unit kind endpoints "worst ps"]
foreach key [lsort -index 0 [lsort -index 1 [dict keys $groups]]] {
    lassign $key mode unit kind
    lassign [dict get $groups $key] count worst
    puts $out [format "%-8s %-36s %-22s %9d %10.1f" $mode $unit $kind $count $worst]
}
puts $out ""
foreach path [lrange [lsort -real -index 0 $worst_paths] 0 19] {
    lassign $path slack scene endpoint startpoint
    puts $out [format "%-12s %8.1f  %s <- %s" $scene $slack $endpoint $startpoint]
}
close $out
puts "endpoint table: [llength $worst_paths] endpoint paths below [format %.1f $limit] ps in [join $at_speed_scenes {, }]"
