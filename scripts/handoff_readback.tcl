# ----------------------------------------------------------------------------
# handoff_readback.tcl : read the hand-off views of one database back
# ----------------------------------------------------------------------------
# Reads the abstract, the timing views, the netlist, its parasitics and the
# constraints of one hand-off folder as an integrator's tools would, and
# fails when one does not load or when their ports disagree: the LEF
# macro's signal pins, the Liberty cell's pins and the netlist's ports must
# be the same set, and the LEF macro must have the die's size.
#
# Environment: HANDOFF_DIR, TECH_LEF, CELL_LEF, CELL_LIBS (cells and SRAM,
# slow corner), SRAM_LEF_FILE, DIE_WIDTH and DIE_HEIGHT (um), HANDOFF_PERIOD,
# READBACK_LEF (the abstract to read, dfp.lef of the folder by default).

proc fail {message} {
    puts "READBACK FAIL: $message"
    exit 1
}

set dir $::env(HANDOFF_DIR)
set lef [expr {[info exists ::env(READBACK_LEF)] ? $::env(READBACK_LEF) : "$dir/dfp.lef"}]
foreach file [list $lef $dir/dfp.v $dir/dfp_slow.lib $dir/dfp_fast.lib $dir/dfp_slow.spef \
                  $dir/dfp_fast.spef $dir/dfp_func.sdc $dir/dfp_shift.sdc $dir/dfp.gds] {
    if {![file exists $file] || [file size $file] == 0} { fail "$file is missing or empty" }
}

# Abstract
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF_FILE)
read_lef $lef
set master [[ord::get_db] findMaster dfp]
if {$master eq "NULL"} { fail "the LEF holds no macro dfp" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {abs($width - $::env(DIE_WIDTH)) > 0.005 || abs($height - $::env(DIE_HEIGHT)) > 0.005} {
    fail [format "LEF macro is %.2f x %.2f um, the die %.2f x %.2f" $width $height $::env(DIE_WIDTH) $::env(DIE_HEIGHT)]
}
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
        set layers {}
        set shapes 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName]; incr shapes }
        }
        lappend supplies "[$mterm getName] ($type, $shapes shapes on [lsort -unique $layers])"
    } else {
        lappend lef_pins [$mterm getName]
    }
}
set lef_pins [lsort $lef_pins]
puts [format "LEF: macro dfp %.2f x %.2f um, %d signal pins, supplies %s" $width $height [llength $lef_pins] [join $supplies ", "]]

# Timing views: each corner's cell and its pins
foreach corner {slow fast} {
    set library [read_liberty $dir/dfp_$corner.lib]
    set cell [lindex [get_lib_cells -quiet dfp_$corner/dfp] 0]
    if {$cell eq ""} { fail "dfp_$corner.lib holds no cell dfp" }
    set lib_pins {}
    foreach port [get_lib_pins -of_objects $cell] { lappend lib_pins [get_name $port] }
    set lib_pins [lsort -unique $lib_pins]
    set bits {}
    foreach pin $lef_pins { lappend bits [regsub {\[[0-9]+\]$} $pin {}] }
    set buses [lsort -unique $bits]
    set flat [lsort -unique [concat $lib_pins]]
    # Liberty lists buses by name, and their bits as name[i]; compare both
    set missing {}
    foreach pin $lef_pins {
        if {$pin ni $flat && [regsub {\[[0-9]+\]$} $pin {}] ni $flat} { lappend missing $pin }
    }
    set extra {}
    foreach pin $flat {
        if {$pin ni $lef_pins && $pin ni $buses} { lappend extra $pin }
    }
    if {[llength $missing] || [llength $extra]} {
        fail "dfp_$corner.lib and the LEF differ: LEF only [lrange $missing 0 9], Liberty only [lrange $extra 0 9]"
    }
    puts "Liberty $corner: cell dfp, pins agree with the LEF"
}

# Netlist, linked against the cell views, with its parasitics and modes
foreach library $::env(CELL_LIBS) { read_liberty $library }
read_verilog $dir/dfp.v
link_design dfp
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set netlist_signals [lsearch -all -inline -not -regexp $ports {^(VDD|VSS|VPWR|VGND|vccd1|vssd1)$}]
if {$netlist_signals ne $lef_pins} {
    set only_netlist [lmap port $netlist_signals { if {$port in $lef_pins} continue; set port }]
    set only_lef [lmap pin $lef_pins { if {$pin in $netlist_signals} continue; set pin }]
    fail "netlist ports and LEF pins differ: netlist only [lrange $only_netlist 0 9], LEF only [lrange $only_lef 0 9]"
}
puts "Netlist: [llength [get_cells *]] instances, [llength $netlist_signals] signal ports, agree with the LEF"
read_spef $dir/dfp_slow.spef
set ::env(CLK_PERIOD) $::env(HANDOFF_PERIOD)
read_sdc $dir/dfp_func.sdc
set worst [sta::worst_slack_cmd max]
puts [format "Netlist with dfp_slow.spef and dfp_func.sdc at the slow corner: worst setup slack %+.3f ns" [expr {$worst * 1e9}]]
puts "READBACK PASS: $dir"
