# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP ARRAY
# One array at BUMP_PITCH, centred on the die, with as many rows and columns as keep every
# landing pad inside it, and VDD and VSS alternating like a checkerboard. The M8 and M9 straps
# repeat every 10 um, a fifth of the bump pitch, and are set off so that every landing pad has
# two straps of each net under it, 2.5 um and 7.5 um from its centre.
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set columns [expr {int(floor(($die_x1 - $die_x0 - $pad) / $pitch)) + 1}]
set rows [expr {int(floor(($die_y1 - $die_y0 - $pad) / $pitch)) + 1}]
set bump_x0 [expr {$die_x0 + ($die_x1 - $die_x0 - ($columns - 1) * $pitch) / 2}]
set bump_y0 [expr {$die_y0 + ($die_y1 - $die_y0 - ($rows - 1) * $pitch) / 2}]
puts "bumps: $columns x $rows at $pitch um from ([format %.3f $bump_x0], [format %.3f $bump_y0])"
set mesh_pitch [expr {$pitch / 5.0}]

# The mesh straps are as wide as the deck allows (2 um). At 1.6 um the VDD drop at the west SRAM
# column was 2.47%, most of it spread over the column's region.
set mesh_width 1.96
set m9_offset [expr {fmod($bump_x0 - 2.5 - $core_x0 + 2 * $pitch, $mesh_pitch)}]
set m8_offset [expr {fmod($bump_y0 - 2.5 - $core_y0 + 2 * $pitch, $mesh_pitch)}]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at the default pitch break the via spacing rule, and V8 cuts the wire rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The SRAMs have their supply on M4 stripes: M5 straps over them reach the core grid on M6.
# Each SRAM draws its current at its supply pins, through the V4 cuts where its M4 stripes cross
# the straps, so its straps stand five times as dense as the core's. At 3.36 um the drop at a
# two-clock macro's pin was 11 mV above that of the cells beside it, and at 1.68 um 6 mV.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $::env(MACRO_HALO)
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.44 -pitch 1.12 -offset 0.28
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# The platform gives M8 and M9 no resistance, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
