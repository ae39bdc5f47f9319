# LIBRARIES
# The slow libraries are read first, so that pins and functions come from them.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
set slow_libs [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
set fast_libs [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
foreach lib [concat $slow_libs $::env(FAST_LIBS)] {
    read_liberty $lib
}
read_db $::env(ODB)

# MODES AND CORNERS
# Every mode of sign-off is timed at the slow corner and the fast one, each in a scene of its
# own. Hold in shift mode, where the crossings between clk and tck have no exceptions, would go
# unrepaired in the functional mode alone.
# The port budgets' reference register is taken nearest the mean clock arrival over every scene
# of the session. A register behind a gate that one mode holds closed (the collars' bypass
# registers in func and bist) has no arrival in that mode's scenes, and taken as that mode's
# reference it would put every port budget at zero latency.
# Each mode's constraints are therefore read with only that mode's own scenes in view.
proc read_mode_sdc {mode file} {
    rename ::sta::scenes ::sta::session_scenes
    proc ::sta::scenes {} [format {
        set own [lmap scene [::sta::session_scenes] {
            expr {[string match %s_* [$scene name]] ? $scene : [continue]}
        }]
        expr {[llength $own] ? $own : [::sta::session_scenes]}
    } $mode]
    set status [catch {with_output_to_variable messages {read_sdc -mode $mode $file}} result]
    rename ::sta::scenes {}
    rename ::sta::session_scenes ::sta::scenes
    if {$status} {
        error $result
    }
    return $messages
}

proc read_constraints {} {
    set failures {}
    foreach mode $::env(MODES) {
        set file [file join $::env(CONSTRAINTS_DIR) mfc_$mode.sdc]
        set messages [read_mode_sdc $mode $file]
        puts $messages
        foreach line [split $messages \n] {
            if {[regexp {not found|does nothing|matches nothing} $line]} {
                lappend failures "constraint ($mode): $line"
            }
        }
    }
    return $failures
}
set failures [read_constraints]
foreach mode $::env(MODES) {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
set main_mode [lindex $::env(MODES) 0]
set slow_scenes [lmap mode $::env(MODES) {string cat $mode _slow}]
set fast_scenes [lmap mode $::env(MODES) {string cat $mode _fast}]

# WIRES
# The database does not keep layer values, so M8 and M9 get their resistance again.
source $::env(RC_FILE)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# PORT BUFFERS
# Sign-off wants a buffer between every switching input and the logic. The port buffering
# leaves out inputs that reach only asynchronous set and reset pins (trst_n), and setup repair
# can take a port buffer out again, so every stage that repairs ends with this.
proc buffer_bare_inputs {} {
    set block [ord::get_db_block]
    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
            continue
        }
        set bare 0
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set bare 1
            }
        }
        if {$bare} {
            set name [regsub -all {\W} [$bterm getName] _]
            insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
                -buffer_name port_buffer_$name -net_name port_buffer_${name}_net
            puts "port buffer: [$bterm getName]"
        }
    }
}

# REPORTS
proc stop_on {failures stage} {
    if {[llength $failures]} {
        foreach failure $failures {
            puts "check failed: $failure"
        }
        error "$stage: [llength $failures] checks failed"
    }
}

proc extract_wires {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_spef $::env(RESULTS_DIR)/$name.spef
}

# Pins over their slew, capacitance or fanout limit
proc limit_violations {} {
    with_output_to_variable report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    return [regexp -all {VIOLATED} $report]
}

# Worst slack over some scenes
proc worst {side scenes} {
    tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack -$side -scene $scene}]
}

# One line for the run record, one for each mode, and the worst paths of the stage in its own
# folder
proc report_stage {stage} {
    global main_mode slow_scenes fast_scenes
    set reports $::env(REPORTS_DIR)
    report_checks -path_delay max -scenes $slow_scenes -group_path_count 20 -sort_by_slack \
        -format full_clock_expanded > $reports/${stage}_setup.txt
    report_checks -path_delay min -scenes [concat $slow_scenes $fast_scenes] -group_path_count 20 \
        -sort_by_slack -format full_clock_expanded > $reports/${stage}_hold.txt
    report_clock_skew > $reports/${stage}_skew.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.txt
    with_output_to_variable area_report report_design_area
    regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area_report -> area utilization
    set line [format "%s: setup %.1f ps %s, %.1f ps all modes, tns %.1f ps, hold %.1f ps slow, %.1f ps fast, %d limit violations, area %.0f um2, utilization %s%%" \
        $stage [worst_slack -max -scene ${main_mode}_slow] $main_mode [worst max $slow_scenes] \
        [total_negative_slack -max -scene ${main_mode}_slow] [worst min $slow_scenes] [worst min $fast_scenes] \
        [limit_violations] $area $utilization]
    puts $line
    foreach mode $::env(MODES) {
        puts [format "  %s %s: setup %.1f ps, hold %.1f ps slow, %.1f ps fast" $stage $mode \
            [worst_slack -max -scene ${mode}_slow] [worst_slack -min -scene ${mode}_slow] \
            [worst_slack -min -scene ${mode}_fast]]
    }
    return $line
}
