# Spare cells of the routed layout against the plan: count by region and
# kind, place, tied inputs, open outputs, flop clocks and scan. A spare that
# drives a load or takes a signal is used, and must be on the ECO's list
# (CHECK_USED, the patch record's USED lines) with its region and kind.
foreach name {CHECK_LEFS CHECK_DEF CHECK_PLAN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_DEF) $::env(CHECK_PLAN)] {
    if {![file readable $file] || [file size $file] == 0} {
        puts "FAIL cannot read $file"
        exit 1
    }
}
source $::env(CHECK_PLAN)

# ECO LIST
set listed [dict create]
if {[info exists ::env(CHECK_USED)] && $::env(CHECK_USED) ne ""} {
    if {![file readable $::env(CHECK_USED)]} {
        puts "FAIL cannot read $::env(CHECK_USED)"
        exit 1
    }
    set record [open $::env(CHECK_USED)]
    while {[gets $record line] >= 0} {
        if {[lindex $line 0] ne "USED"} continue
        if {[llength $line] != 6} {
            puts "FAIL cannot read the line '$line' of $::env(CHECK_USED)"
            exit 1
        }
        dict set listed [lindex $line 1] [lrange $line 2 3]
    }
    close $record
    if {[dict size $listed] == 0} {
        puts "FAIL $::env(CHECK_USED) lists no spare cell"
        exit 1
    }
}
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok   $message"
    } else {
        puts "FAIL $message"
        incr ::failures
    }
}

# The clock port that a clock pin's net comes from, through tree buffers.
proc clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# A spare is used once its output has a load or an input leaves the tie-low
# cells.
proc spare_used {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                return 1
            }
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && ![string match spare_tie_* [[$other getInst] getName]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# REGION BOXES
# Each region's box is the extent of its own registers in this layout.
set boxes {}
set medians {}
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![regexp {^(FILLER|TAP|DECAP)} [$master getName]]} {
        incr placed
    }
}
foreach region $::spare_regions {
    lassign $region name patterns clock groups
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm CLK] eq "NULL" || [string match spare_* [$inst getName]]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lassign [$inst getLocation] x y
                lappend xs $x
                lappend ys $y
                break
            }
        }
    }
    if {[llength $xs] == 0} {
        puts "FAIL region $name has no registers"
        exit 1
    }
    dict set boxes $name [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    # Group medians as the spare script takes them: the registers sorted west
    # to east, cut into equal slices, and the median of each slice.
    set points [lsort -integer -index 0 [lmap x $xs y $ys {list $x $y}]]
    set slice [expr {[llength $points] / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set part [lrange $points [expr {$group * $slice}] [expr {($group + 1) * $slice - 1}]]
        set middle [expr {[llength $part] / 2}]
        dict set medians $name $group [list [lindex [lsort -integer [lmap point $part {lindex $point 0}]] $middle] \
            [lindex [lsort -integer [lmap point $part {lindex $point 1}]] $middle]]
    }
}

# GROUP PLACES
# Legalization spreads a group over a few microns, and the registers move a
# little after global placement, so each spare cell must lie within this
# distance of its group's median in x and in y.
set group_reach 8.0

# SPARE CELLS
set group_size 0
foreach {cell count} $::spare_group {
    incr group_size $count
}
set total 0
foreach region $::spare_regions {
    lassign $region name patterns clock groups
    lassign [dict get $boxes $name] x0 y0 x1 y1
    set kinds [dict create]
    set inside 0
    set found 0
    set loose 0
    set wrong_clock 0
    set reach 0.0
    set scan 0
    set used 0
    set unlisted 0
    foreach inst [$block getInsts] {
        if {![string match spare_${name}_* [$inst getName]]} continue
        incr found
        set master [[$inst getMaster] getName]
        regsub {_ASAP7_75t_[A-Z]+$} $master {} kind
        dict incr kinds $kind
        lassign [$inst getLocation] x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 && [$inst isPlaced]} {
            incr inside
        }
        if {![regexp "^spare_(?:tie_)?${name}_(\\d+)_" [$inst getName] -> group] || ![dict exists $medians $name $group]} {
            puts "FAIL $name: [$inst getName] belongs to no group of the plan"
            exit 1
        }
        lassign [dict get $medians $name $group] median_x median_y
        set reach [expr {max($reach, abs($x - $median_x) / double($dbu), abs($y - $median_y) / double($dbu))}]
        if {[spare_used $inst]} {
            incr used
            set entry [expr {[dict exists $listed [$inst getName]] ? [dict get $listed [$inst getName]] : ""}]
            if {$entry ne [list $name [string tolower $kind]]} {
                puts "FAIL $name: [$inst getName] is used but not on the ECO's list as $name [string tolower $kind]"
                incr unlisted
            }
            dict unset listed [$inst getName]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                set net [$iterm getNet]
            } else {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "CLK"} {
                if {$net eq "NULL" || [clock_port $net] ne $clock} {
                    incr wrong_clock
                }
            } elseif {[$iterm isInputSignal]} {
                set driver ""
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} {
                            set driver [[$other getInst] getMaster]
                        }
                    }
                }
                if {$driver eq "" || ![string match TIELO* [$driver getName]]} {
                    incr loose
                }
            } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                incr loose
            }
        }
        if {[string match SDF* $master] || [$inst findITerm SI] ne "NULL"} {
            incr scan
        }
    }
    set expected [expr {$groups * $group_size}]
    check {$found == $expected} "$name: $found spare cells, plan $expected ($groups groups of $group_size)"
    check {$inside == $expected} "$name: $inside spare cells placed among the region's registers"
    check {$reach <= $group_reach} [format "%s: every spare cell within %.1f um of its group's median (limit %.0f um)" \
        $name $reach $group_reach]
    # The flops cannot be dont_touch, and repair may change their threshold
    # flavour, so kinds are compared without it.
    foreach {cell count} $::spare_group {
        regsub {_ASAP7_75t_[A-Z]+$} $cell {} kind
        set have [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
        check {$have == $groups * $count} "$name: $have $kind, plan [expr {$groups * $count}]"
    }
    check {$unlisted == 0} "$name: $used spare cells used, each on the ECO's list ($unlisted not)"
    check {$loose == 0} "$name: [expr {$found - $used}] free spare cells, inputs tied low and outputs open ($loose pins otherwise)"
    check {$wrong_clock == 0} "$name: spare flops clocked from $clock ($wrong_clock otherwise)"
    check {$scan == 0} "$name: no spare cell is a scan flop ($scan found)"
    incr total $found
}
set unused [expr {[dict size $listed] ? " ([join [dict keys $listed]] not)" : ""}]
check {[dict size $listed] == 0} "every spare cell on the ECO's list is used$unused"
set share [expr {100.0 * $total / $placed}]
check {$share >= 0.8 && $share <= 1.5} [format "%d spare cells, %.2f%% of %d placed cells (about 1%%)" $total $share $placed]

if {$failures > 0} {
    puts "RESULT FAIL $failures checks failed"
    exit 1
}
puts "RESULT PASS"
