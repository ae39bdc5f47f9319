lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
set die_middle [expr {($die_x0 + $die_x1) / 2}]

proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# WEST
set_io_pin_constraint -region left:* -pin_names [ports_matching {cmd_* ls_*}]

# EAST
set_io_pin_constraint -region right:* -pin_names [ports_matching {fab_*}]

# SOUTH
# Refill pins sit under the TLB in the south-east.
set_io_pin_constraint -region bottom:[expr {$die_middle + 10}]-[expr {$die_x1 - 5}] \
    -pin_names [ports_matching {rfl_*}]

# NORTH
set_io_pin_constraint -region top:[expr {$die_middle - 2}]-[expr {$die_middle + 2}] \
    -pin_names [ports_matching {clk rst_n}]
set_io_pin_constraint -region top:5-[expr {$die_middle - 6}] \
    -pin_names [ports_matching {ahb_*}]
set_io_pin_constraint -region top:[expr {$die_middle + 6}]-[expr {$die_x1 - 5}] \
    -pin_names [ports_matching {tck tms tdi tdo trst_n scan_*}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
