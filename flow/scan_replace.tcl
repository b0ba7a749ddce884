# ----------------------------------------------------------------------------
# scan_replace.tcl : every flip-flop becomes its mux-D scan twin
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# Flop kinds and their scan twins
set twins {
    dfxtp sdfxtp  dfxbp sdfxbp  dfrtp sdfrtp  dfrbp sdfrbp  dfstp sdfstp
    dfsbp sdfsbp  dfbbp sdfbbp  dfbbn sdfbbn  dfrtn sdfrtn
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 910 "scan_en drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__([a-z]+)_(\d+)$} $master_name -> kind size]} continue
    if {![dict exists $twins $kind]} continue

    set twin [$db findMaster "sky130_fd_sc_hd__[dict get $twins $kind]_$size"]
    if {$twin eq "NULL"} {
        set twin [$db findMaster "sky130_fd_sc_hd__[dict get $twins $kind]_1"]
    }
    if {$twin eq "NULL"} {
        utl::error FLW 911 "no scan twin for $master_name"
    }

    # Keep the name and every connection, then add the scan enable
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set attributes [list [$inst getOrient] [$inst getLocation] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}

puts "Scan replace: $swapped flip-flops swapped for scan flip-flops"
