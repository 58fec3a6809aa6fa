# -----------------------------------------------------------------------------
# tap_balance.tcl  The TAP's clock branch delayed to the core's under tck
# -----------------------------------------------------------------------------
# Sourced by clock_balance.tcl, whose procedures and variables it uses: the
# multiplexer $root and the core registers' mean arrival $reference.
#
# In shift the multiplexer passes tck to the core, whose registers then take
# tck through the core tree and its delay buffers, while the TAP's registers
# take it straight from the port. Sign-off read 694 ps of port skew on tck
# against 500 ps, and 656 ps of hold from the TAP's start flag into its
# synchronizer (shift at SS, run T-SO-6). The TAP's branch is delayed here to
# the core registers' arrival under tck: their arrival under clk, less clk's
# arrival at the multiplexer, plus tck's there. In functional mode the TAP's
# paths to and from the core are bounded without clock latency, and the test
# ports' budgets follow the TAP's new arrival once the SDC is read again.
set block [ord::get_db_block]

# Nets that a net reaches through buffers, itself included.
proc ::nets_below {net} {
    set found   [list $net]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && $output ni $found} {
                lappend found $output
                lappend pending $output
            }
        }
    }
    return $found
}

proc ::reaches_inst {net target} {
    foreach below [nets_below $net] {
        foreach iterm [$below getITerms] {
            if {[$iterm getInst] eq $target} {
                return 1
            }
        }
    }
    return 0
}

set tck_net [[$block findBTerm tck] getNet]
set clk_net [[$block findBTerm clk] getNet]
set tck_nets [nets_below $tck_net]
set clk_nets [nets_below $clk_net]
set tck_input ""
set clk_input ""
foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[$iterm getNet] in $tck_nets} {
        set tck_input $iterm
    } elseif {[$iterm getNet] in $clk_nets} {
        set clk_input $iterm
    }
}
if {$tck_input eq "" || $clk_input eq ""} {
    utl::error FLW 955 "The clock multiplexer [$root getName] has no input from tck or from clk."
}

# The TAP's registers are those that tck reaches through buffers alone. The
# delay goes at the input of the first buffer whose branch holds registers
# and does not lead to the multiplexer.
set tap_registers [lindex [registers_below $tck_net] 0]
if {![llength $tap_registers]} {
    utl::error FLW 956 "No register is clocked by tck ahead of the multiplexer."
}
set net    $tck_net
set insert ""
for {set depth 0} {$depth < 20 && $insert eq ""} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        if {[reaches_inst $output $root]} {
            set next $output
        } elseif {[llength [lindex [registers_below $output] 0]]} {
            set insert $iterm
        }
    }
    if {$insert eq ""} {
        if {$next eq ""} break
        set net $next
    }
}
if {$insert eq ""} {
    utl::error FLW 957 "No buffer on tck leads to the TAP's registers alone."
}
set below_insert [llength [lindex [registers_below [[[$insert getInst] findITerm Y] getNet]] 0]]

set target [expr {$reference - [clock_arrival $clk_input] + [clock_arrival $tck_input]}]
puts [format "TAP branch at %s: %d of %d tck registers, mean %.1f ps, core under tck %.1f ps" \
    [[$insert getInst] getName] $below_insert [llength $tap_registers] [mean_arrival $tap_registers] $target]
set count [delay_cells $insert $tap_registers $target [location [$insert getInst]] clock_tap_delay \
    $::env(CTS_BUF_LIST) 60]
puts [format "TAP branch delayed by %d buffers: mean %.1f ps against %.1f ps" \
    $count [mean_arrival $tap_registers] $target]
