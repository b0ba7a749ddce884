# ----------------------------------------------------------------------------
# write_netlist.tcl : logic netlist of a saved stage database
# ----------------------------------------------------------------------------

read_db $::env(NETLIST_INPUT)
set block [ord::get_db_block]

# Ports left out of the copy
foreach pattern $::env(NETLIST_DROP_PORTS) {
    set dropped 0
    foreach bterm [$block getBTerms] {
        if {[string match "$pattern\\\[*" [$bterm getName]] || [$bterm getName] eq $pattern} {
            odb::dbBTerm_destroy $bterm
            incr dropped
        }
    }
    if {$dropped == 0} {
        utl::error FLW 930 "no port $pattern to leave out"
    }
    puts "Dropped $dropped bits of $pattern"
}

# Cells without signal pins
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
        }
        if {$signal_pins == 0} { lappend physical [$master getName] }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUTPUT)
