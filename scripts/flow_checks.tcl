# ----------------------------------------------------------------------------
# flow_checks.tcl : constraint, macro and supply checks on a stage database
# ----------------------------------------------------------------------------

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

foreach library $::env(SLOW_LIBS) { read_liberty $library }
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Every name in the constraints must match something
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::matched_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set result [::matched_COMMAND {*}$args]
        if {[llength $result] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $result
    }]
}
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::matched_$command ::$command
}
foreach query $unmatched { fail "constraint matches nothing: $query" }

# Unconstrained endpoints, unclocked registers, loops
if {![check_setup -verbose -unconstrained_endpoints]} { fail "unconstrained endpoints" }
if {![check_setup -verbose -no_clock]} { fail "registers without a clock" }
if {![check_setup -verbose -loops]} { fail "combinational loops" }
if {![check_setup -verbose -generated_clocks]} { fail "generated clocks without a master" }

# Only the asynchronous resets go without an input delay
with_output_to_variable report { check_setup -verbose -no_input_delay }
foreach line [split $report "\n"] {
    set port [string trim $line]
    if {$port eq "" || [string match "Warning:*" $port]} continue
    if {$port ni {rst_n presetn}} { fail "input $port has no input delay" }
}

# Macros: fixed, inside the core, on the grid, upright or mirrored, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MX}} { fail "macro $name has orientation [$inst getOrient]" }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] == 0} { fail "no macros found" }

# Supplies: every supply pin on a net, every grid joined
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
            if {$open_pins <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
        }
    }
}
if {$open_pins > 10} { fail "[expr {$open_pins - 10}] more supply pins are unconnected" }
# Before detailed placement the cells are off the rows, so only the grid
# itself is checked there.
set grid_options {}
if {![info exists ::env(GRID_CHECK)] || $::env(GRID_CHECK) ne "placed"} {
    set grid_options -floorplanning
}
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        fail "supply net $net is missing"
    } elseif {[catch {check_power_grid -net $net {*}$grid_options} message]} {
        fail "supply net $net: $message"
    }
}

if {[llength $failures]} {
    puts "flow checks: [llength $failures] failures"
    exit 1
}
puts "flow checks: pass ([llength $macros] macros)"
