# FROZEN PINS
# The chip is wired to the pins of release 1.4, so every pin goes back where the committed pin
# order puts it (centre, layer and size), and the abstract stays the same. The edges and their
# order were first set by place_pins with the west, east, south and north regions of the
# integration notes.
set table [open $::env(PIN_ORDER)]
gets $table header
if {$header ne "port,direction,edge,order,layer,x_um,y_um,width_um,height_um"} {
    error "pins: $::env(PIN_ORDER) does not start with the pin order's header"
}
set placed {}
while {[gets $table line] >= 0} {
    lassign [split $line ,] port direction edge order layer x y width height
    if {![llength [get_ports -quiet $port]]} {
        error "pins: $port of the pin order is no port of the design"
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
    lappend placed $port
}
close $table

set missing {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $placed && $name ni {VDD VSS}} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "pins: [llength $missing] ports have no place in $::env(PIN_ORDER): [lrange $missing 0 9]"
}
puts "pins: [llength $placed] placed from $::env(PIN_ORDER)"
