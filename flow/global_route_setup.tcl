# ----------------------------------------------------------------------------
# global_route_setup.tcl : layer capacity and tie padding before routing
# ----------------------------------------------------------------------------

# Capacity cuts
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

source [file join [file dirname [info script]] tie_padding.tcl]

# Short nets stay on met1 to met3
# met4 is kept for nets that span more than 150 um (half perimeter of their
# pins), so that a later fix in met1 to met3 can tap any short net without
# touching met4, which such a fix holds as it is.
set short_span [expr {150 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set short_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < $short_span} { lappend short_nets [$net getName] }
}

# Nets into SRAM inputs too, where SRAM_NETS_OFF_MET4 is set. An SRAM input
# has a gate area of only 0.06 um2, and sign-off found 96 um of met4 on a
# write-data net of dfp100 at 2,736 times it, against 400.
if {[info exists ::env(SRAM_NETS_OFF_MET4)] && $::env(SRAM_NETS_OFF_MET4)} {
    set sram_nets 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
            if {[$net getName] in $short_nets} continue
            lappend short_nets [$net getName]
            incr sram_nets
        }
    }
    puts "Nets into SRAM inputs held to met1-met3 as well: $sram_nets"
}
set_net_routing -layers met1-met3 $short_nets
puts "Short nets held to met1-met3: [llength $short_nets]"
