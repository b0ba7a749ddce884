# ----------------------------------------------------------------------------
# clock_trim.tcl : leaf arrivals evened out at global route
# ----------------------------------------------------------------------------

# The tree is balanced at placement, where every clock wire is estimated at
# met3's capacitance. Global route sees the real layers and lengths, and the
# leaves then spread by about 0.2 ns more. Each leaf driver (a leaf buffer or
# a clock gate copy) whose registers' mean arrival lies off the mean of all
# sinks by more than the tolerance is resized, with the delay cell in front
# of it if it has one, towards that mean.
set ::clock_tree_procedures_only 1
source [file join [file dirname [info script]] clock_tree.tcl]

namespace eval clock_tree {

proc trim {tolerance} {
    variable leaf_slew
    set block [ord::get_db_block]
    set db [ord::get_db]
    set_dont_use $::env(DONT_USE_CELLS)
    set_propagated_clock [all_clocks]

    # Leaf drivers and their sinks
    set drivers {}
    set all_pins {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![string match clk_leaf_* $name] && ![string match *dlclkp* $master]} continue
        set output {}
        set input {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output $iterm }
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match clk* [[$iterm getNet] getName]]} {
                set input $iterm
            }
        }
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        set sinks [lmap iterm [[$output getNet] getITerms] { if {$iterm eq $output} continue; set iterm }]
        if {[llength $sinks] == 0} continue
        set pins [sink_pins $sinks]
        set delay {}
        if {$input ne ""} {
            set feed [[$input getNet] getFirstOutput]
            if {$feed ne "NULL" && [string match clk_delay_* [[$feed getInst] getName]]} { set delay [$feed getInst] }
        }
        lappend drivers [list $inst $delay $pins]
        set all_pins [concat $all_pins $pins]
    }
    set target [mean_arrival $all_pins]

    # Each driver off the target: the delay cell first, then the driver, each
    # to the stand-in that brings it nearest, with its sinks' edges in bounds
    set changed 0
    set before_low 1e30
    set before_high 0.0
    foreach driver $drivers {
        lassign $driver inst delay pins
        set arrival [mean_arrival $pins]
        set before_low [expr {min($before_low, $arrival)}]
        set before_high [expr {max($before_high, $arrival)}]
        if {abs($arrival - $target) <= $tolerance} continue
        set sink_cap [expr {max($leaf_slew, [slowest_edge $pins])}]
        foreach cell [concat [list $delay] [list $inst]] {
            if {$cell eq ""} continue
            # The tree's cells are kept from repair, and the kept flag also
            # bars a change of master, so it is lifted for the trial
            set kept [$cell isDoNotTouch]
            $cell setDoNotTouch 0
            set start [[$cell getMaster] getName]
            set best $start
            set gap [expr {abs([mean_arrival $pins] - $target)}]
            foreach size [stand_ins $start] {
                $cell swapMaster [$db findMaster $size]
                set off [expr {abs([mean_arrival $pins] - $target)}]
                if {$off < $gap - 0.005 && [slowest_edge $pins] <= $sink_cap} {
                    set gap $off
                    set best $size
                }
            }
            $cell swapMaster [$db findMaster $best]
            $cell setDoNotTouch $kept
            if {$best ne $start} { incr changed }
        }
    }
    set after_low 1e30
    set after_high 0.0
    foreach driver $drivers {
        set arrival [mean_arrival [lindex $driver 2]]
        set after_low [expr {min($after_low, $arrival)}]
        set after_high [expr {max($after_high, $arrival)}]
    }
    puts [format "clock trim: %d leaf drivers, target %.3f ns, leaf means %.3f to %.3f ns before and %.3f to %.3f ns after, %d cells resized" \
        [llength $drivers] $target $before_low $before_high $after_low $after_high $changed]
}

}

clock_tree::trim $::env(CLOCK_TRIM)
