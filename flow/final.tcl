set ::clock_tree_built 1
source $::env(FLOW_DIR)/session.tcl
stop_on $failures "before writing the layout"

# Taps and fill have no logic, so the netlist leaves them out.
write_def $::env(RESULTS_DIR)/mfc.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(RESULTS_DIR)/mfc.v

# REPORTS
extract_wires mfc
report_stage final
