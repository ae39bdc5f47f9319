# LIBRARIES
# RVT comes first, so it sets the time unit and gives the flops. Macros come last, since their
# Liberty is in ns and pF.
set libs {}
foreach vt {RVT LVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libs {*}[glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro $::env(MACRO_NAMES) {
    lappend libs $::env(LIB_DIR)/$macro.lib
}
foreach lib $libs {
    read_liberty $lib
}

# DONT USE
# Flops must come out as DFFHQN, which the floorplan swaps to SDFHx1. DFFHQx4 and DFFLQx4 have
# no scan twin, and scan or clock-gate cells are left to the layout.
set_dont_use $::env(DONT_USE)

# DESIGN
set_thread_count $::env(THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
link_design $::env(TOP)
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# SYNTHESIS
file mkdir $::env(STAGES_DIR)
synthesize -stages $::env(STAGES_DIR)
write_netlist -flat $::env(NETLIST)

# REPORTS
report_results
report_cell_usage -flat
report_checks -path_count 20
