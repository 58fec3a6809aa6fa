# -----------------------------------------------------------------------------
# layout_facts.tcl  Masters, outline and block places of a database
# -----------------------------------------------------------------------------
if {![info exists ::env(FACTS_ODB)] || ![file exists $::env(FACTS_ODB)]} {
    puts "FACTS ERROR database missing: [expr {[info exists ::env(FACTS_ODB)] ? $::env(FACTS_ODB) : {FACTS_ODB unset}}]"
    exit 1
}
read_db $::env(FACTS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Outline
set die  [$block getDieArea]
set core [$block getCoreArea]
puts [format "DIE %.4f %.4f %.4f %.4f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]]
puts [format "CORE %.4f %.4f %.4f %.4f" {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]]

# Masters
set count {}
foreach inst [$block getInsts] {
    dict incr count [[$inst getMaster] getName]
}
dict for {name number} $count {
    set master [[ord::get_db] findMaster $name]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts [format "MASTER %s %s %d %.5f" $name [$master getType] $number $area]
}

# Blocks
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    puts [format "BLOCK %s %s %.4f %.4f %.4f %.4f" [$inst getName] [$master getName] \
        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
}
puts "FACTS DONE"
