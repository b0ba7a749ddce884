# ----------------------------------------------------------------------------
# scan_stitch.tcl : eight scan chains stitched by location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count 8
# Clock of the scan ports, and the number of its flops that close each chain
set port_domain clk
set port_tail   8

# Port of the clock that reaches a pin, through buffers, inverters and gates
proc clock_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next "NULL"
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} { set next [$input getNet]; break }
        }
        set net $next
    }
    return ""
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Scan flops and their clock domains
set flops {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} { set clock_pin [$inst findITerm CLK_N] }
    set domain [clock_source [$clock_pin getNet]]
    if {$domain eq ""} {
        utl::error FLW 920 "no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $domain $x $y]
}
set total [llength $flops]
if {$total < $chain_count} {
    utl::error FLW 921 "$total scan flops for $chain_count chains"
}

# Synchronizer pairs: the first stage is followed by the flop that its Q feeds
set second_stage {}
foreach entry $flops {
    set inst [lindex $entry 0]
    if {![string match *first_stage* [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [string match sky130_fd_sc_hd__sdf* [[$load getMaster] getName]]} {
            dict set second_stage $inst $load
        }
    }
    if {![dict exists $second_stage $inst]} {
        utl::error FLW 922 "synchronizer stage [$inst getName] feeds no flop"
    }
}
set followers [dict values $second_stage]

# Chains are horizontal bands of equal count, each running east along its
# lower half and back west along its upper half, so both ends are at the
# west edge with the scan ports.
set flops [lsort -integer -index 3 [lsort -integer -index 2 $flops]]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last  [expr {($chain + 1) * $total / $chain_count - 1}]
    set band  [lrange $flops $first $last]
    set half  [expr {[llength $band] / 2}]
    set order [concat \
        [lsort -integer -increasing -index 2 [lrange $band 0 $half-1]] \
        [lsort -integer -decreasing -index 2 [lrange $band $half end]]]

    # The scan ports are timed against clk, so every chain starts and ends
    # on a clk flop. The flops of other domains (pclk, at the west edge) run
    # in one pass near the chain's west end, between the last clk flops of
    # the westward return, entered and left through lockup latches.
    set own {}
    set foreign {}
    foreach entry $order {
        if {[lindex $entry 1] eq $port_domain} { lappend own $entry } else { lappend foreign $entry }
    }
    if {[llength $own] < 2 * $port_tail} {
        utl::error FLW 925 "band $chain holds [llength $own] $port_domain flops, too few to start and end its chain"
    }
    set domains {}
    foreach entry $foreign {
        dict lappend domains [lindex $entry 1] [lindex $entry 2]
    }
    set ranked [lsort -real -index 1 [lmap {domain xs} $domains {
        list $domain [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    }]]
    set grouped [lrange $own 0 end-$port_tail]
    foreach pair $ranked {
        foreach entry $foreign {
            if {[lindex $entry 1] eq [lindex $pair 0]} { lappend grouped $entry }
        }
    }
    lappend grouped {*}[lrange $own end-[expr {$port_tail - 1}] end]
    lappend chains [lmap entry $grouped { lindex $entry 0 }]
}

# Second stages move to just behind their first stage, and a first stage
# never starts a chain or a domain's run, where its scan input would be a
# second foreign signal.
set domain_of {}
foreach entry $flops { dict set domain_of [lindex $entry 0] [lindex $entry 1] }
set chains [lmap chain $chains {
    lmap inst $chain { if {$inst in $followers} continue; set inst }
}]
set placed {}
set orphans {}
foreach chain $chains {
    set result {}
    set held {}
    foreach inst $chain {
        if {[dict exists $second_stage $inst]} {
            set previous [lindex $result end]
            if {$previous eq "" || [dict get $domain_of $previous] ne [dict get $domain_of $inst]} {
                lappend held $inst
                continue
            }
            lappend result $inst [dict get $second_stage $inst]
        } else {
            lappend result $inst
            if {[llength $held] && [dict get $domain_of $inst] eq [dict get $domain_of [lindex $held 0]]} {
                foreach stage $held { lappend result $stage [dict get $second_stage $stage] }
                set held {}
            }
        }
    }
    lappend orphans {*}$held
    lappend placed $result
}
set chains $placed

# A band may hold a synchronizer but no other flop of its domain. Such a
# pair goes behind the first flop of its domain in any chain instead.
foreach stage $orphans {
    set domain [dict get $domain_of $stage]
    set home -1
    for {set chain 0} {$chain < $chain_count && $home < 0} {incr chain} {
        set members [lindex $chains $chain]
        for {set index 0} {$index < [llength $members]} {incr index} {
            set inst [lindex $members $index]
            if {$inst in $followers || [dict exists $second_stage $inst]} continue
            if {[dict get $domain_of $inst] eq $domain} {
                set home $chain
                break
            }
        }
    }
    if {$home < 0} {
        utl::error FLW 923 "no flop of its domain to precede synchronizer stage [$stage getName]"
    }
    lset chains $home [linsert $members [expr {$index + 1}] $stage [dict get $second_stage $stage]]
}

# Wiring: scan input port, flop to flop, lockup latch at each domain change,
# last flop to the scan output port
set latch_master  [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
set core [$block getCoreArea]
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]

    # The scan input drove nothing until now, so it gets its port buffer here
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $port_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    $buffer setLocation [$core xMin] [[$scan_in getBBox] yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $port_net
    set source [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$buffer findITerm X] connect $source
    # Timing repair removes buffers that it finds unneeded, and this one must
    # stay as the port's buffer
    $buffer setDoNotTouch 1
    set previous ""
    foreach inst $members {
        if {$previous ne "" && [dict get $domain_of $previous] ne [dict get $domain_of $inst]} {
            # Lockup latch, open while the launching clock is low
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
            lassign [$previous getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $source
            set clock_pin [$previous findITerm CLK]
            if {$clock_pin eq "NULL"} { set clock_pin [$previous findITerm CLK_N] }
            [$latch findITerm GATE_N] connect [$clock_pin getNet]
            set source [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
            [$latch findITerm Q] connect $source
            incr latches
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $source
        set source [output_net $block $inst Q]
        set previous $inst
    }

    # The scan output was tied low; its tie's loads move to the last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    set tie ""
    foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} { set tie [$iterm getInst] }
    }
    if {$tie ne "" && [string match *buf* [[$tie getMaster] getName]]} {
        set tied [[$tie findITerm A] getNet]
        set tie ""
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} { set tie [$iterm getInst] }
        }
    }
    if {$tie eq "" || ![string match *conb* [[$tie getMaster] getName]]} {
        utl::error FLW 924 "scan_out\[$chain\] is not tied low as expected"
    }
    foreach iterm [$tied getITerms] {
        if {[$iterm isInputSignal]} { $iterm disconnect; $iterm connect $source }
    }

    # With SCAN_OUT_BUFFERS=1 a port that the tie drove directly gets its own
    # buffer, so that the last flop never drives the pin and its logic at once
    set port_net $source
    if {[llength [$tied getBTerms]] && [info exists ::env(SCAN_OUT_BUFFERS)] && $::env(SCAN_OUT_BUFFERS) eq "1"} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        $buffer setLocation [$core xMin] [[$scan_out getBBox] yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $source
        set port_net [odb::dbNet_create $block "scan_out_${chain}_buffered"]
        [$buffer findITerm X] connect $port_net
        $buffer setDoNotTouch 1
    }
    foreach bterm [$tied getBTerms] { $bterm disconnect; $bterm connect $port_net }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied

    puts [format "Scan chain %d: %d flops" $chain [llength $members]]
}
# Both ends of every chain on a flop of the scan ports' clock
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    foreach end [list [lindex $members 0] [lindex $members end]] {
        if {[dict get $domain_of $end] ne $port_domain} {
            utl::error FLW 926 "scan chain $chain ends on [$end getName], which is not clocked by $port_domain"
        }
    }
}

# Supplies of the lockup latches
global_connect

puts "Scan stitch: $total flops in $chain_count chains, $latches lockup latches"
