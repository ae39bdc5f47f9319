# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures {}

# KEEP-OUTS
# Every macro with its halo, and the channel between the two banks of each staging column,
# which carries the wires that cross the column below M5
set keep_outs {}
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[$master getName] eq "fakeram_256x128"} {
        lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $banks] < 2} {
    error "spares: no staging banks found"
}
set middle [expr {([tcl::mathfunc::min {*}[lmap bank $banks {lindex $bank 1}]] \
    + [tcl::mathfunc::max {*}[lmap bank $banks {lindex $bank 1}]]) / 2}]
set lower [tcl::mathfunc::max {*}[lmap bank $banks {expr {[lindex $bank 1] < $middle ? [lindex $bank 3] : [continue]}}]]
set upper [tcl::mathfunc::min {*}[lmap bank $banks {expr {[lindex $bank 1] >= $middle ? [lindex $bank 1] : [continue]}}]]
if {$upper <= $lower} {
    error "spares: the staging banks stand in no two stacks with a channel between them"
}
set channel [list [tcl::mathfunc::min {*}[lmap bank $banks {lindex $bank 0}]] $lower \
    [tcl::mathfunc::max {*}[lmap bank $banks {lindex $bank 2}]] $upper]
lappend keep_outs $channel
puts [format "spares: staging channel %.2f to %.2f um high, %.2f to %.2f um wide" \
    [expr {$lower / double($dbu)}] [expr {$upper / double($dbu)}] \
    [expr {[lindex $channel 0] / double($dbu)}] [expr {[lindex $channel 2] / double($dbu)}]]

proc inside {x y box margin} {
    lassign $box x0 y0 x1 y1
    expr {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin}
}

# GROUP
set group_masters {}
foreach name $::env(SPARE_GROUP) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no cell $name"
    }
    lappend group_masters $master
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
    error "spares: no cell $::env(SPARE_TIE)"
}
set group_width 0
foreach master [concat $group_masters [list $tie_master]] {
    incr group_width [$master getWidth]
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# GRID
# One point in the middle of each grid cell over the core. A point is used when the group, laid
# out in two rows around it, stays clear of every keep-out.
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]
set margin [expr {max($group_width / 4, 2 * $row_height)}]
set points {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
        set clear 1
        foreach box $keep_outs {
            if {[inside $x $y $box $margin]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend points [list $column $row $x $y]
        }
    }
}
puts [format "spares: grid of %d columns by %d rows at %.2f x %.2f um, %d points clear of the macros, halos and channel" \
    $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [llength $points]]

# The placed design is locked, so that legalization moves only the spares, each to the nearest
# free legal site.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# SPARE GROUPS
# Every input of a group, the flops' clock pins included, is tied low by the group's own tie
# cell, so the spares load no clock tree, switch never and stay off the scan chains.
set spares {}
set spare_area 0
foreach point $points {
    lassign $point column row x y
    set prefix spare_${column}_${row}
    set tie [odb::dbInst_create $block $tie_master ${prefix}_[lindex [split [$tie_master getName] _] 0]_0]
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]
    set count [dict create]
    foreach master $group_masters {
        set short [lindex [split [$master getName] _] 0]
        dict incr count $short
        set inst [odb::dbInst_create $block $master ${prefix}_${short}_[expr {[dict get $count $short] - 1}]]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }
        lappend cells $inst
    }

    # Two rows of cells around the grid point, left to right
    set half [expr {($group_width / 2 + 1)}]
    set offset 0
    set line 0
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$line == 0 && $offset + $width > $half} {
            set line 1
            set offset 0
        }
        $inst setLocation [expr {$x - $half / 2 + $offset}] [expr {$y + $line * $row_height}]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + $width}]
        set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    }
    lappend spares [list $column $row $x $y $cells]
}

# Repair and the tree builder leave the spare gates and the tie nets alone. The flops stay free,
# since a dont_touch flop stops the tree builder.
foreach group $spares {
    foreach inst [lindex $group 4] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}
foreach group $spares {
    [[[lindex $group 4 0] findITerm L] getNet] setDoNotTouch 1
}
global_connect

# LEGALIZATION
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

# CHECKS
# Each cell must end near its grid point and outside every keep-out.
set reach [expr {round(10.0 * $dbu)}]
set farthest 0
foreach group $spares {
    lassign $group column row x y cells
    foreach inst $cells {
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $reach} {
            lappend failures [format "%s stands %.1f um from its grid point" [$inst getName] [expr {$distance / double($dbu)}]]
        }
        foreach keep_out $keep_outs {
            if {[inside $cx $cy $keep_out 0]} {
                lappend failures "[$inst getName] stands in a macro halo or the staging channel"
            }
        }
    }
}

# REPORTS
set table [open $::env(REPORTS_DIR)/spares.txt w]
puts $table "group x_um y_um cells"
foreach group $spares {
    lassign $group column row x y cells
    puts $table [format "spare_%d_%d %.3f %.3f %s" $column $row [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [join [lmap inst $cells {[$inst getMaster] getName}] ,]]
}
close $table
with_output_to_variable area_report report_design_area
puts [format "spares: %d groups of %d cells, %.1f um2, farthest cell %.1f um from its grid point" \
    [llength $spares] [llength [lindex $spares 0 4]] [expr {$spare_area / double($dbu) / $dbu}] \
    [expr {$farthest / double($dbu)}]]
puts "spares: $area_report"

write_db $::env(RESULTS_DIR)/mfc.odb
write_def $::env(RESULTS_DIR)/mfc.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/mfc.v

if {[llength $failures]} {
    foreach failure $failures {
        puts "check failed: $failure"
    }
    error "spares: [llength $failures] checks failed"
}
puts "checks passed"
