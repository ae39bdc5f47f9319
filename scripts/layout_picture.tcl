# Run with openroad -no_init. The layout comes as DEF, since the router's database does not
# load here.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(DEF)

# The picture shows the die and nothing around it, so that places can be marked on it later.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]

save_image -width 900 -area $area \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    -display_option {Layers/M7 false} \
    -display_option {Layers/M6 false} \
    -display_option {Layers/M5 false} \
    $::env(IMAGE)
