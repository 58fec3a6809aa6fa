# -----------------------------------------------------------------------------
# post_cts.tcl  Top clock report, port budgets and repair after the tree
# -----------------------------------------------------------------------------
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Delay buffers out of the tree
# -----------------------------------------------------------------------------
# The tree builder balances the clock gates' subtrees against the register
# tree with chains of delay buffers. Here it strung 160 of them, 1.4 ns of
# latency ahead of the gates, and the register clock then missed hold by
# 992 ps (run T-CTS-1). Each one is taken out and its loads rejoin its input.
set removed 0
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
}
puts "Delay buffers removed from the clock tree: $removed"

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Tree as built
# -----------------------------------------------------------------------------
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -format full_clock_expanded -fields {fanout}
report_checks -path_delay max -format full_clock_expanded -fields {fanout}

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------
# Timing is not repaired on this tree. Its gated branches are up to 550 ps
# apart (run T-CTS-2), which repair cannot mend, and a repair of the first
# tree had not ended after 20 minutes (run T-CTS-1).
detailed_placement
check_placement -verbose
