# -----------------------------------------------------------------------------
# vt_setup.tcl  Setup on the routed top: threshold swaps, hold buffers off
# -----------------------------------------------------------------------------
# A procedure of the top's ECO session (eco_top.tcl), sourced after the
# extraction is read. The kit's LVT, RVT and SLVT cells of one function and
# size have the same outline and the same pin shapes (their abstracts differ
# only in the threshold implant layers), so a swap between them leaves every
# wire valid, and the paths it speeds up stay timed on the extraction.
#
# MS-3's ECO with sizing, buffering and pin swaps (T-ECO-2) changed 3,328
# nets, and its detailed route did not converge; with no setup repair
# (ET-8, ET-9) it left the route's -16.2 ps at slow. This step swaps the
# cells of every path that misses setup by less than $margin ps to SLVT, one
# round after another, until no path misses, no cell on a missing path can
# be swapped, or $rounds rounds have run. Clock-network cells are left: the
# clock step owns them.

proc ::eco_vt_candidates {paths} {
    set found [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            if {[sta::is_clock_src $pin] || [sta::is_clock $pin]} continue
            set db [sta::sta_to_db_pin $pin]
            if {$db eq "NULL"} continue
            set inst [$db getInst]
            if {[$inst isDoNotTouch]} continue
            set master [[$inst getMaster] getName]
            if {![regexp {_ASAP7_75t_(R|L)$} $master]} continue
            dict set found [$inst getName] $inst
        }
    }
    return [dict values $found]
}

proc ::eco_vt_setup {margin rounds} {
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        sta::find_timing
        set paths [find_timing_paths -path_delay max -slack_max $margin \
            -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
        puts [format "Threshold round %d: %d endpoints under %.1f ps, worst %.1f ps" \
            $round [llength $paths] $margin $worst]
        if {![llength $paths]} break
        set changed 0
        foreach inst [eco_vt_candidates $paths] {
            if {[eco_swap_flavour $inst L SL] || [eco_swap_flavour $inst R SL]} {
                incr changed
            }
        }
        puts "Threshold round $round: $changed cells swapped to SLVT"
        incr swapped $changed
        if {!$changed} break
    }
    puts "Threshold swaps: $swapped cells to SLVT"
    report_worst_slack -max
    report_tns
    return $swapped
}

# -----------------------------------------------------------------------------
# Hold buffers on paths that miss setup
# -----------------------------------------------------------------------------
# The global-route sessions time both corners together and put hold buffers
# where a path's setup then had room. On MS-3's route the last misses at
# slow (-16.2 ps) are all res_ready into the drain's read selects, and the
# first three cells after the port are hold buffers (about 50 ps) that the
# selects do not need: their hold slack at slow is 80 to 105 ps, while the
# drain's res_valid, buffer_full and drain_finish behind the same buffers
# have 13 to 20 ps (trial ET-10). This step takes the hold buffers off every
# path that misses setup by less than $margin ps; the hold step that follows
# puts delay back only where hold needs it and setup has room, which on
# these paths is the branch to the register that needs it.
proc ::eco_unhold {margin} {
    sta::find_timing
    set paths [find_timing_paths -path_delay max -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set found [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set db [sta::sta_to_db_pin $pin]
            if {$db eq "NULL"} continue
            set inst [$db getInst]
            if {[$inst isDoNotTouch]} continue
            if {![string match hold* [$inst getName]]} continue
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            dict set found [$inst getName] 1
        }
    }
    set names [dict keys $found]
    puts "Hold buffers on [llength $paths] paths under $margin ps of setup: [llength $names]: $names"
    # remove_buffers with no instance takes every buffer off, the clock tree's
    # too, so it is called only with names.
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    report_worst_slack -max
    report_worst_slack -min
    return [llength $names]
}
