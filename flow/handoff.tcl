set corner $::env(CORNER)
set corner_libs {slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS}
if {![dict exists $corner_libs $corner]} {
    error "handoff: unknown corner $corner, not one of [dict keys $corner_libs]"
}
set results $::env(RESULTS_DIR)

# LIBRARIES
# Only this corner's libraries are loaded. With the slow corner in the same session, the fast
# model took the slow minimum period of clk (980 ps against 606 ps).
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
set libs [concat $::env([dict get $corner_libs $corner]) $::env(MACRO_LIBS)]
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(ODB)

# CONSTRAINTS
proc read_mode {mode file} {
    with_output_to_variable messages {read_sdc -mode $mode $file}
    puts $messages
    if {[regexp {not found|does nothing|matches nothing} $messages]} {
        error "handoff: the constraints $file do not apply to this design"
    }
}

set ::clock_tree_built 1
set main_mode [lindex $::env(MODES) 0]

# The model is timed from copies of the constraints without set_driving_cell. The driving cells
# name the slow library, and the model of another corner must not take in their delay.
set model_dir [file join $::env(REPORTS_DIR) model_constraints_$corner]
file mkdir $model_dir
foreach file [glob -directory $::env(CONSTRAINTS_DIR) *.sdc] {
    set input [open $file]
    set lines [split [read $input] \n]
    close $input
    set output [open [file join $model_dir [file tail $file]] w]
    puts -nonewline $output [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
    close $output
}
read_mode model [file join $model_dir mfc_$main_mode.sdc]

set model_sdc [file join $model_dir model.sdc]
write_sdc -mode model $model_sdc
set input [open $model_sdc]
set driven [regexp -all -line {^set_driving_cell\s} [read $input]]
close $input
if {$driven} {
    error "handoff: $driven driving cells are left in the model's constraints"
}

# The views that do not change with the corner are written by the slow session alone.
set common [expr {$corner eq "slow"}]
if {$common} {
    foreach mode $::env(MODES) {
        read_mode $mode [file join $::env(CONSTRAINTS_DIR) mfc_$mode.sdc]
    }
}

# PARASITICS
# The kit's extraction rules hold one process corner, so the final SPEF serves every corner.
read_spef -name routed $::env(SPEF)
define_scene $corner -mode model -liberty $libs -spef routed

# TIMING MODEL
set views [list mfc_$corner.lib]
write_timing_model -scene $corner -library_name mfc_$corner -cell_name mfc [file join $results mfc_$corner.lib]

# VIEWS OF EVERY CORNER
if {$common} {
    write_abstract_lef -bloat_occupied_layers [file join $results mfc.lef]
    write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] [file join $results mfc.v]
    file copy -force $::env(SPEF) [file join $results mfc.spef]
    lappend views mfc.lef mfc.v mfc.spef
    foreach mode $::env(MODES) {
        write_sdc -mode $mode [file join $results mfc_$mode.sdc]
        lappend views mfc_$mode.sdc
    }
}

# CHECK
foreach view $views {
    set path [file join $results $view]
    if {![file exists $path] || [file size $path] == 0} {
        error "handoff: $view was not written"
    }
    puts [format "handoff %s: %s, %.0f kB" $corner $view [expr {[file size $path] / 1024.0}]]
}
