set corner $::env(CORNER)
set corner_libs {ss SLOW_LIBS tt TYPICAL_LIBS ff FAST_LIBS}
if {![dict exists $corner_libs $corner]} {
    error "handoff: unknown corner $corner, not one of [dict keys $corner_libs]"
}
set mode $::env(MODE)
if {$mode ni [concat $::env(MODES) common]} {
    error "handoff: unknown mode $mode, not one of $::env(MODES) or common"
}
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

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

# PARASITICS
# The kit's extraction rules hold one process corner, so the final SPEF serves every corner.
# Each mode's scene has the wires before its constraints are read, because the port budgets
# take their reference register from the clock arrivals, as sign-off does.
read_spef -name routed $::env(SPEF)

proc read_mode {mode file} {
    with_output_to_variable messages {read_sdc -mode $mode $file}
    puts $messages
    if {[regexp {not found|does nothing|matches nothing} $messages]} {
        error "handoff: the constraints $file do not apply to this design"
    }
}

proc port_names {direction} {
    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set names {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[get_property $port direction] eq $direction && $name ni $clock_ports} {
            lappend names $name
        }
    }
    return $names
}

set ::clock_tree_built 1
set views {}

if {$mode ne "common"} {
    # MODEL CONSTRAINTS
    # The model is timed from copies of the constraints without set_driving_cell. The driving
    # cells name the slow library, and the model of another corner must not take in their delay.
    set model_dir [file join $reports model_constraints_${mode}_$corner]
    file mkdir $model_dir
    foreach file [glob -directory $::env(CONSTRAINTS_DIR) *.sdc] {
        set input [open $file]
        set lines [split [read $input] \n]
        close $input
        set output [open [file join $model_dir [file tail $file]] w]
        puts -nonewline $output [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
        close $output
    }
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty $libs -spef routed
    read_mode $mode [file join $model_dir mfc_$mode.sdc]

    set model_sdc [file join $model_dir model.sdc]
    write_sdc -mode $mode $model_sdc
    set input [open $model_sdc]
    set model_text [read $input]
    close $input
    set driven [regexp -all -line {^set_driving_cell\s} $model_text]
    if {$driven} {
        error "handoff: $driven driving cells are left in the model's constraints"
    }

    # EXCEPTIONS LEFT OUT OF THE MODEL
    # The model writer drops every exception given with -through or -to, so each of them must
    # cover internal paths alone: no input port may reach its -to or -through pins, and none of
    # its -from or -through objects may reach an output port. A -from or -to that names a clock
    # or a port is taken to reach the ports.
    set inputs [port_names input]
    set outputs [port_names output]
    set exceptions 0
    set covered {}
    foreach command [split [regsub -all {\\\n\s*} $model_text " "] \n] {
        if {![regexp {^set_(false_path|multicycle_path|max_delay|min_delay)\s} $command]
            || ![regexp {\s-(rise_|fall_)?(to|through)\s} $command]} {
            continue
        }
        incr exceptions
        set parts {-from {} -through {} -to {}}
        foreach token [regexp -all -inline {\s-\w+|get_\w+ \{[^\}]*\}} $command] {
            if {[regexp {^get_(\w+) \{(.*)\}$} $token -> kind name]} {
                dict lappend parts $option [list $kind $name]
            } else {
                set option [regsub {^-(rise_|fall_)} [string trim $token] -]
            }
        }

        set sources {}
        set targets {}
        set from_ports [expr {![llength [dict get $parts -from]]}]
        set to_ports [expr {![llength [dict get $parts -to]]}]
        foreach {option objects} $parts {
            foreach object $objects {
                lassign $object kind name
                switch $kind {
                    clocks {
                        if {$option eq "-from"} { set from_ports 1 }
                        if {$option eq "-to"} { set to_ports 1 }
                    }
                    ports {
                        if {$name in $inputs} { set from_ports 1 ; lappend sources [get_ports $name] }
                        if {$name in $outputs} { set to_ports 1 ; lappend covered "$name (named)" }
                    }
                    pins {
                        if {$option ne "-to"} { lappend sources {*}[get_pins $name] }
                        if {$option ne "-from"} { lappend targets {*}[get_pins $name] }
                    }
                    cells {
                        if {$option ne "-to"} {
                            lappend sources {*}[get_pins -of_objects [get_cells $name] -filter "direction == output"]
                        }
                        if {$option ne "-from"} {
                            lappend targets {*}[get_pins -of_objects [get_cells $name] -filter "direction == input"]
                        }
                    }
                }
            }
        }
        if {$from_ports && [llength $targets]} {
            foreach start [get_fanin -to $targets -startpoints_only] {
                if {[get_full_name $start] in $inputs} { lappend covered [get_full_name $start] }
            }
        } elseif {$from_ports} {
            lappend covered "all inputs (no pin to trace from)"
        }
        if {$to_ports && [llength $sources]} {
            foreach end [get_fanout -from $sources -endpoints_only] {
                if {[get_full_name $end] in $outputs} { lappend covered [get_full_name $end] }
            }
        } elseif {$to_ports} {
            lappend covered "all outputs (no pin to trace to)"
        }
    }
    if {[llength $covered]} {
        error "handoff: exceptions that the model leaves out cover port paths of [lsort -unique $covered]"
    }
    puts "handoff $mode $corner: $exceptions exceptions with -through or -to, none on a port path"

    # TIMING MODEL
    set library mfc_${mode}_$corner
    write_timing_model -scene ${mode}_$corner -library_name $library -cell_name mfc [file join $results $library.lib]
    lappend views $library.lib

    # ARCS THROUGH THE SRAMS
    # The macros have typical views only, so a model arc that a path through a macro sets is an
    # estimate at every corner. A port's arcs pass a macro where the port reaches a macro's data
    # pins or a macro's outputs reach the port, and the mode times that path. A clock's
    # minimum_period is set through a macro where the worst path from or to a macro needs it.
    set macros {}
    foreach master $::env(MACRO_NAMES) {
        foreach macro [get_cells -quiet -filter "ref_name == $master"] {
            lappend macros [list [get_full_name $macro] $macro]
        }
    }
    if {![llength $macros]} {
        error "handoff: no instance of $::env(MACRO_NAMES)"
    }
    set macros [lsort -index 0 $macros]
    set macro_names [lmap macro $macros {lindex $macro 0}]
    set macro_cells [lmap macro $macros {lindex $macro 1}]
    set scene ${mode}_$corner
    set rows {}
    foreach name $macro_names macro $macro_cells {
        set data_pins [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
        set output_pins [get_pins -of_objects $macro -filter "direction == output"]
        foreach start [get_fanin -to $data_pins -startpoints_only] {
            set port [get_full_name $start]
            if {$port in $inputs && [llength [find_timing_paths -from [get_ports $port] -to $data_pins \
                    -scenes $scene -path_delay min_max]]} {
                lappend rows [list $port setup_hold - - $name yes]
            }
        }
        foreach end [get_fanout -from $output_pins -endpoints_only] {
            set port [get_full_name $end]
            if {$port in $outputs && [llength [find_timing_paths -from $macro -to [get_ports $port] \
                    -scenes $scene -path_delay min_max]]} {
                lappend rows [list $port clock_to_output - - $name yes]
            }
        }
    }

    set input [open [file join $results $library.lib]]
    set model [read $input]
    close $input
    set macro_data_pins [get_pins -of_objects $macro_cells -filter "direction == input && is_clock == 0"]
    foreach clock [all_clocks] {
        set clock_name [get_property $clock name]
        set pin_at [string first "pin(\"$clock_name\")" $model]
        set next_at [string first "\n    pin(" $model $pin_at+1]
        set group [string range $model $pin_at [expr {$next_at < 0 ? [string length $model] : $next_at}]]
        if {$pin_at < 0 || ![regexp {timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)} \
                $group -> model_period]} {
            error "handoff: the model gives $clock_name no minimum_period"
        }
        set needed -
        set through -
        foreach path [concat \
                [find_timing_paths -from $macro_cells -to $clock -scenes $scene -group_path_count 1] \
                [find_timing_paths -from $clock -to $macro_data_pins -scenes $scene -group_path_count 1]] {
            set period [expr {[get_property $clock period] - [get_property $path slack]}]
            if {$needed eq "-" || $period > $needed} {
                set needed $period
                set start [regsub {/[^/]*$} [get_full_name [get_property $path startpoint]] ""]
                set end [regsub {/[^/]*$} [get_full_name [get_property $path endpoint]] ""]
                set through [expr {$start in $macro_names ? $start : $end}]
            }
        }
        set estimate [expr {$needed ne "-" && $needed >= $model_period - 0.5 ? "yes" : "no"}]
        if {$needed ne "-"} {
            set needed [format %.1f $needed]
        }
        lappend rows [list $clock_name minimum_period [format %.1f $model_period] $needed $through $estimate]
    }
    set output [open [file join $reports sram_arcs_$library.txt] w]
    foreach row $rows {
        puts $output [join [concat $mode $corner $row] " "]
    }
    close $output
    puts "handoff $mode $corner: [llength [lsearch -all -index 5 $rows yes]] model arcs set through a macro"
} else {
    # CONSTRAINTS OF EVERY MODE AT EVERY GRADE
    # HANDOFF_GRADES lists NAME=PERIOD_PS pairs; each mode's constraints are read with that clk
    # period and written as mfc_MODE_NAME.sdc, so that the two grades' files cannot be taken one
    # for the other.
    foreach grade $::env(HANDOFF_GRADES) {
        if {![regexp {^(\w+)=([0-9.]+)$} $grade -> grade_name period]} {
            error "handoff: grade $grade is not NAME=PERIOD_PS"
        }
        set ::env(CLK_PERIOD_PS) $period
        foreach mode $::env(MODES) {
            set_mode ${mode}_$grade_name
            define_scene ${mode}_${grade_name}_$corner -mode ${mode}_$grade_name -liberty $libs -spef routed
            read_mode ${mode}_$grade_name [file join $::env(CONSTRAINTS_DIR) mfc_$mode.sdc]
            set file [file join $results mfc_${mode}_$grade_name.sdc]
            write_sdc -mode ${mode}_$grade_name $file
            set input [open $file]
            set written [read $input]
            close $input
            # Every bound is the grade's period, shift's included, and so is clk's period
            # outside shift.
            set bounds [lmap line [split [string map [list "\\\n" " "] $written] \n] {
                expr {[string match "set_max_delay *" $line] && [regexp {\s([-0-9.]+)\s*$} $line -> bound]
                    ? $bound : [continue]}
            }]
            if {![llength $bounds] || [llength [lmap bound $bounds {
                    expr {abs($bound - $period) > 0.01 ? $bound : [continue]}}]]} {
                error "handoff: $file bounds its paths by [lsort -unique $bounds], not $period ps"
            }
            if {$mode ne "shift" && (![regexp -line {^create_clock -name clk -period (\S+)} $written -> clk_period]
                    || abs($clk_period - $period) > 0.01)} {
                error "handoff: $file does not set clk to $period ps"
            }
            lappend views mfc_${mode}_$grade_name.sdc
        }
    }

    # ABSTRACT
    # Comment lines are dropped, so that the committed copy does not change with the writer's
    # version stamp. The abstract is written twice and must come out the same.
    # Obstructions on layers that are neither routing nor cut layers (the threshold-voltage
    # implants) are dropped too: they say nothing to a router, and they would tie the abstract
    # to the flavours of the cells inside, which a threshold-voltage swap changes.
    set base_layers {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] ni {ROUTING CUT}} {
            lappend base_layers [$layer getName]
        }
    }
    foreach file [list [file join $results mfc.lef] [file join $reports mfc_again.lef]] {
        write_abstract_lef -bloat_occupied_layers $file
        set input [open $file]
        set lines {}
        set dropping 0
        foreach line [split [read $input] \n] {
            if {[regexp {^\s*#} $line]} {
                continue
            }
            if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
                set dropping [expr {$layer_name in $base_layers}]
            } elseif {[regexp {^\s*END\M} $line]} {
                set dropping 0
            }
            if {!$dropping} {
                lappend lines $line
            }
        }
        close $input
        set output [open $file w]
        puts -nonewline $output [join $lines \n]
        close $output
        lappend abstracts [join $lines \n]
    }
    if {[lindex $abstracts 0] ne [lindex $abstracts 1]} {
        error "handoff: two abstracts of the same database differ"
    }
    set stamps [list $::env(RESULTS_DIR) [file dirname $::env(FLOW_DIR)] [file dirname $::env(ODB)] \
        [file normalize [file dirname $::env(ODB)]]]
    if {[info exists ::env(USER)]} {
        lappend stamps $::env(USER)
    }
    foreach stamp $stamps {
        if {[string first $stamp [lindex $abstracts 0]] >= 0} {
            error "handoff: the abstract holds $stamp"
        }
    }
    if {[regexp {\m(19|20)\d\d-\d\d-\d\d\M|\m\d\d:\d\d:\d\d\M} [lindex $abstracts 0] date]} {
        error "handoff: the abstract holds a date or time ($date)"
    }
    lappend views mfc.lef

    # NETLISTS
    # Every master without a signal pin (taps, fill, decaps) is physical only. The netlist for
    # timing and simulation leaves these out, and the one for LVS keeps them with their supplies.
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {!$signals} {
                lappend physical_only [$master getName]
            }
        }
    }
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $physical_only} {
            dict incr counts $master
        }
    }
    dict for {master count} $counts {
        puts "handoff netlist: $count $master left out"
    }
    write_verilog -remove_cells $physical_only [file join $results mfc.v]
    write_verilog -include_pwr_gnd [file join $results mfc_physical.v]
    lappend views mfc.v mfc_physical.v
}

# CHECK
foreach view $views {
    set path [file join $results $view]
    if {![file exists $path] || [file size $path] == 0} {
        error "handoff: $view was not written"
    }
    puts [format "handoff %s %s: %s, %.0f kB" $::env(MODE) $corner $view [expr {[file size $path] / 1024.0}]]
}
