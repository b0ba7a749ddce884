# ----------------------------------------------------------------------------
# port_buffers.tcl : own buffers for input ports that drive logic
# ----------------------------------------------------------------------------

# Timing-driven placement can rebuffer a port net so that the port drives a
# register and a buffer at once. Each port named in PORT_BUFFERS gets one
# buffer beside its pin that drives all the old loads, kept from repair.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]

foreach name $::env(PORT_BUFFERS) {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 960 "port $name, named in PORT_BUFFERS, does not exist"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] isDoNotTouch]} continue

    set buffer [odb::dbInst_create $block $master "${name}_port_buffer"]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block "${name}_buffered"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffer setDoNotTouch 1
    puts "port buffer: $name drives [llength $loads] loads through [$buffer getName]"
}
