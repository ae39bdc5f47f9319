# Fault case of the clock report: the first SRAM's clock pin is moved onto the gated clock of
# the first clock gate, and the database is written to FAULT_ODB.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_db $::env(ODB)
set block [ord::get_db_block]

set gate ""
foreach inst [$block getInsts] {
    if {$gate eq "" && [string match ICG* [[$inst getMaster] getName]]} {
        set gate $inst
    }
}
set gated_net [[$gate findITerm GCLK] getNet]

set moved ""
foreach inst [$block getInsts] {
    if {$moved ne "" || ![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$moved eq "" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            $iterm disconnect
            $iterm connect $gated_net
            set moved "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {$moved eq ""} {
    error "fault case: no SRAM clock pin found"
}
puts "fault case: $moved now hangs on [$gated_net getName] behind [$gate getName]"
write_db $::env(FAULT_ODB)
