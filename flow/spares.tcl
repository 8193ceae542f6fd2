# SPARE CELLS
# Groups of spare cells for metal-only changes, placed by query after
# global placement and legalized with the rest. Gates and their tie nets are
# kept from repair by dont_touch. The flops are left free, because the tree
# builder stops on a dont_touch sink, and they hang on their clock's port net
# so that the tree reaches them. They come after stitching and stay out of
# the scan chains.
source $::env(FLOW_SCRIPTS)/spare_plan.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 751 "no cell $name for the spare groups"
    }
    return $master
}

# GROUP PLACES
# The registers of each region, sorted west to east and cut into as many
# equal slices as the region has groups. Each group goes to the median of
# its slice.
set places {}
foreach region $::spare_regions {
    lassign $region name patterns clock groups
    set points {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend points [$inst getLocation]
                break
            }
        }
    }
    if {[llength $points] < 10 * $groups} {
        utl::error FLW 752 "region $name: [llength $points] registers found for $groups groups"
    }
    set points [lsort -integer -index 0 $points]
    set slice [expr {[llength $points] / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set part [lrange $points [expr {$group * $slice}] [expr {($group + 1) * $slice - 1}]]
        set xs [lsort -integer [lmap point $part {lindex $point 0}]]
        set ys [lsort -integer [lmap point $part {lindex $point 1}]]
        set middle [expr {[llength $part] / 2}]
        lappend places [list $name $clock $group [lindex $xs $middle] [lindex $ys $middle]]
    }
}

# CELLS
set spares 0
foreach place $places {
    lassign $place region clock group x y
    set clock_net [$block findNet $clock]
    if {$clock_net eq "NULL" || [llength [$clock_net getBTerms]] != 1} {
        utl::error FLW 753 "no port net for clock $clock"
    }
    set prefix spare_${region}_$group
    set inputs {}
    set cells {}
    foreach {cell count} $::spare_group {
        set master [spare_master $cell]
        regsub {_ASAP7_75t_.*$} $cell {} kind
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $kind]_$index]
            lappend cells $inst
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getName] eq "CLK"} {
                    [$inst findITerm CLK] connect $clock_net
                } else {
                    lappend inputs [$inst findITerm [$mterm getName]]
                }
            }
            incr spares
        }
    }

    # Tie-low cells for the inputs, a share of pins each.
    set tie_master [spare_master $::spare_tie_cell]
    set tie 0
    for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_fanout} {
        set inst [odb::dbInst_create $block $tie_master spare_tie_${region}_${group}_$tie]
        set net [odb::dbNet_create $block spare_low_${region}_${group}_$tie]
        [$inst findITerm L] connect $net
        foreach pin [lrange $inputs $first [expr {$first + $::spare_tie_fanout - 1}]] {
            $pin connect $net
        }
        $net setDoNotTouch 1
        lappend cells $inst
        incr tie
    }

    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {[$inst findITerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
        }
    }
}
global_connect
utl::info FLW 754 "placed $spares spare cells in [llength $places] groups"
