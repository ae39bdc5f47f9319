# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# OUTLINE
# The core holds the macros and the standard cells projected for the final netlist (flops as
# scan cells, clock tree, hold cells and repair) at the target utilization, with height ASPECT
# times width. The margin is added so that the die keeps the same aspect.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set core_area [expr {($macro_area + $::env(PROJECTED_CELL_AREA)) / ($::env(TARGET_UTIL) / 100.0)}]
set margin $::env(CORE_MARGIN)
set aspect $::env(ASPECT)
set core_width [expr {sqrt($core_area / $aspect)}]
set site_width 0.054
set row_height 0.27
set die_width [expr {ceil(($core_width + 2 * $margin) / (2 * $site_width)) * 2 * $site_width}]
set die_height [expr {round($aspect * $die_width / $row_height) * $row_height}]
initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(TRACKS_FILE)

set core [ord::get_core_area]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts "outline: macros [format %.0f $macro_area] um2, die [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.2f $core_width] x [format %.2f $core_height] um"

# MACROS
set halo $::env(MACRO_HALO)
set hold_cell [[ord::get_db] findMaster $::env(HOLD_CELL)]
set hold_cell_area [expr {[$hold_cell getWidth] * [$hold_cell getHeight] / double($dbu * $dbu)}]

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Snap x to the site grid and y to 2.16 um, where rows (0.27) and M4 tracks (0.048) meet, so
# that the macros' M4 pins sit on tracks in either orientation.
proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

# Each macro gets a halo, and its pin face a soft blockage that keeps room for the hold cells
# of every input pin, since the fakeram inputs need about 50 ps of hold at every corner. The
# placer keeps logic out of it, while legalization may later put the hold cells there.
proc place_one {inst x y orient} {
    global block dbu halo hold_cell_area
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [snap $x 0.054]
    set y [snap $y 2.16]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set h [expr {round($halo * $dbu)}]
    $inst setHalo $h $h $h $h 0

    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    set fill [expr {$::env(PIN_FACE_FILL) / 100.0}]
    set strip [expr {$inputs * $::env(HOLD_CELLS_PER_PIN) * $hold_cell_area / ($height * $fill)}]
    if {$orient eq "R0"} {
        set region [list [expr {$x - $halo - $strip}] $y [expr {$x - $halo}] [expr {$y + $height}]]
    } else {
        set region [list [expr {$x + $width + $halo}] $y [expr {$x + $width + $halo + $strip}] [expr {$y + $height}]]
    }
    create_blockage -region $region -soft
    puts "macro [$inst getName]: $orient at $x $y, $inputs inputs, pin face [format %.2f $strip] um"
}

set queue_macros [macros_of fakeregfile_64x64]
set list_macros [macros_of fakeregfile_128x64]
set tlb_macros [macros_of fakeram7_64x256]
set get_banks {}
set put_banks {}
foreach inst [macros_of fakeram_256x128] {
    if {[string match *put* [$inst getName]]} {
        lappend put_banks $inst
    } else {
        lappend get_banks $inst
    }
}

# West column: queue above list, pins facing the command and local-store pins. The channel
# in front is wide enough for taps in its rows.
set west_channel 16.0
set column [concat $queue_macros $list_macros]
set column_height [expr {-2 * $halo}]
foreach inst $column {
    set column_height [expr {$column_height + [[$inst getMaster] getHeight] / double($dbu) + 2 * $halo}]
}
set x [expr {$core_x0 + $west_channel}]
set y [expr {$core_y0 + ($core_height + $column_height) / 2}]
foreach inst $column {
    set y [expr {$y - [[$inst getMaster] getHeight] / double($dbu)}]
    place_one $inst $x $y R0
    set y [expr {$y - 2 * $halo}]
}
set west_edge [expr {$x + [[[lindex $column 0] getMaster] getWidth] / double($dbu)}]

# South-east: TLB tags below translations, pins facing the dispatch logic to the west
set east_channel 16.0
set south_channel 16.0
set tlb_width [expr {[[[lindex $tlb_macros 0] getMaster] getWidth] / double($dbu)}]
set x [expr {$core_x1 - $east_channel - $tlb_width}]
set y [expr {$core_y0 + $south_channel}]
foreach inst $tlb_macros {
    place_one $inst $x $y R0
    set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + 2 * $halo}]
}
set east_edge $x

# Staging: two columns back to back, midway between the west column and the TLB. Get banks
# face west towards the local store, put banks are mirrored to face east towards the fabric.
# Over the banks only M6 runs east to west, so the two banks of a column stand a channel
# apart for the wires that cross the column below M5.
set bank_width [expr {[[[lindex $get_banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $get_banks 0] getMaster] getHeight] / double($dbu)}]
set middle [expr {($west_edge + $east_edge) / 2}]
set bank_gap [expr {2 * $halo + $::env(BANK_CHANNEL)}]
set stack_height [expr {2 * $bank_height + $bank_gap}]
foreach banks [list $get_banks $put_banks] orient {R0 MY} side {-1 1} {
    set x [expr {$side < 0 ? $middle - $halo - $bank_width : $middle + $halo}]
    set y [expr {$core_y0 + ($core_height + $stack_height) / 2 - $bank_height}]
    foreach inst $banks {
        place_one $inst $x $y $orient
        set y [expr {$y - $bank_height - $bank_gap}]
    }
}

# SCAN FLOPS
source $::env(FLOW_DIR)/scan_swap.tcl

# The swap makes new flops under the old names, so the constraints are read after it.
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)

# PINS
source $::env(FLOW_DIR)/pins.tcl

# TAPS
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo \
    -halo_width_y $halo

# POWER
source $::env(FLOW_DIR)/pdn.tcl

report_design_area

write_db $::env(RESULTS_DIR)/mfc.odb
write_def $::env(RESULTS_DIR)/mfc.def
