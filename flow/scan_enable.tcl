set block [ord::get_db_block]
set db [ord::get_db]

# Loads by place, split at the median of the longer side until small enough.
proc clusters {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] [clusters [lrange $sorted $half end] $size]
}

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# LOADS
set root [[$block findBTerm scan_en] getNet]
set sinks {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm SE]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        lappend sinks [pin_location $pin]
    }
}

# The port buffer, where the flow has put one, is the root.
foreach iterm [$root getITerms] {
    set cell [$iterm getInst]
    if {[string match BUF* [[$cell getMaster] getName]]} {
        set root [[$cell findITerm Y] getNet]
    }
}

# TREE
# Every scan flop and clock gate takes scan_en, so it gets its own tree of
# buffers clustered by place rather than whatever repair would build.
set tree {}
set level 0
set loads $sinks
set cell BUFx4_ASAP7_75t_R
set size 24
while {[llength $loads] > $size} {
    set drivers {}
    set index 0
    foreach cluster [clusters $loads $size] {
        set name scan_en_buffer_${level}_$index
        set buffer [odb::dbInst_create $block [$db findMaster $cell] $name]
        set net [odb::dbNet_create $block scan_en_${level}_$index]
        [$buffer findITerm Y] connect $net
        set xs [lmap load $cluster {lindex $load 1}]
        set ys [lmap load $cluster {lindex $load 2}]
        set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $cluster]}]
        set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $cluster]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach load $cluster {
            set pin [lindex $load 0]
            $pin disconnect
            $pin connect $net
        }
        set input [$buffer findITerm A]
        $input connect $root
        lappend drivers [list $input $x $y]
        lappend tree $name
        incr index
    }
    utl::info FLW 741 "scan_en level $level: [llength $drivers] $cell buffers"
    set loads $drivers
    set cell BUFx8_ASAP7_75t_R
    set size 12
    incr level
}

# Repair may size the tree but not take it apart.
set_dont_touch [get_cells $tree]
global_connect
