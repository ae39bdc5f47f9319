foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# REGISTERS
# Every register keeps its RTL name and stays, equal and constant ones too, so that the two
# releases pair one to one. Only registers that nothing reads go.
set_thread_count $::env(THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# Arrays are read as plain registers and every x gets its value as the text is read. A slot
# table is written by index in 1.0 and entry by entry behind its gates in 1.1, and only this
# reading gives a read past its end the same value in both.
read_rtl -top $::env(TOP) -arrays registers -undefined fixed -ignore_assertions {*}$::env(RTL_FILES)
link_design $::env(TOP)

# SYNTHESIS
file mkdir $::env(STAGES_DIR)
synthesize -provable -stages $::env(STAGES_DIR) -removed $::env(REMOVED)
write_netlist -flat $::env(NETLIST)
