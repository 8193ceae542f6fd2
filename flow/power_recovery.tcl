# POWER RECOVERY
# Cells on paths with slack to spare take a higher threshold voltage or a
# smaller size, one cell at a time, and keep it only where setup through the
# cell stays at the margin (the SRAM margin on SRAM paths) and hold around it
# stays as it was or at the hold margin. Registers only change flavour.
# Clock tree cells, clock gates, spare cells, the SRAMs and the SRAM
# interface, the resets and synchronizers, the scan links and enable tree,
# and cells under dont_touch keep their masters. So do cells at an input port, whose driver speeds up
# with a smaller load where no pin of the layout shows it, and cells within
# twice the hold margin of a hold miss, since the flow's port timing counts
# from another reference register than sign-off's.

# The flavours above a master's own (RVT above LVT above SLVT), then its
# smaller sizes with the same pins, the nearest first. A register only
# changes flavour.
proc pbd_recovery_options {master_name usable vt_only} {
    if {![regexp {^(.*?)x([0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} $master_name -> stem size fast flavour]} {
        return {}
    }
    set options {}
    foreach higher [dict get {SL {L R} L {R} R {}} $flavour] {
        set name "${stem}x${size}${fast}_ASAP7_75t_$higher"
        if {[dict exists $usable $name]} {
            lappend options $name
        }
    }
    if {$vt_only} {
        return $options
    }
    set sizes {}
    foreach name [dict keys $usable] {
        if {[regexp "^[string map {+ \\+} $stem]x(\[0-9\]+)(f?)_ASAP7_75t_$flavour\$" $name -> other other_fast]
                && $other < $size} {
            lappend sizes [list $other $name]
        }
    }
    foreach entry [lsort -integer -index 0 -decreasing $sizes] {
        lappend options [lindex $entry 1]
    }
    return $options
}

# Input pin capacitances of a master, by pin name.
proc pbd_input_caps {master} {
    global pbd_caps
    if {![info exists pbd_caps($master)]} {
        set caps [dict create]
        foreach pin [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0]] {
            if {[get_property $pin direction] eq "input"} {
                dict set caps [get_property $pin name] [get_property $pin capacitance]
            }
        }
        set pbd_caps($master) $caps
    }
    return $pbd_caps($master)
}

# An option loads no input net more than the master it replaces: a smaller
# buffer of another kind (BUFx6f for BUFx8) can have larger inputs, which
# would slow paths that this cell is not on.
proc pbd_loads_less {option original} {
    set before [pbd_input_caps $original]
    set after [pbd_input_caps $option]
    dict for {pin cap} $after {
        if {![dict exists $before $pin] || $cap > [dict get $before $pin] + 1e-6} {
            return 0
        }
    }
    return 1
}

# The worst slack of one kind (slack_max or slack_min) at a list of pins.
proc pbd_worst {pins property} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The pins a swap can change the timing of: the cell's outputs (and a
# register's data inputs), the outputs of its loads (a slower edge at one
# input can set the slew at a load's output), and the outputs that drive
# its inputs (a smaller input makes the other branches of that net faster).
# Hold is judged at all of them: a smaller buffer into a small load can be
# the faster one.
proc pbd_swap_pins {inst} {
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set data {}
    if {[get_pins -quiet -of_objects $inst -filter "lib_pin_name == CLK"] ne ""} {
        set data [get_pins -of_objects $inst -filter "direction == input && lib_pin_name != CLK"]
    }
    set loads {}
    foreach net [get_nets -of_objects $outputs] {
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            lappend loads {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
        }
    }
    set drivers {}
    foreach net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]] {
        lappend drivers {*}[get_pins -of_objects $net -filter "direction == output"]
    }
    return [list [concat $outputs $data] $loads [concat $outputs $drivers $data]]
}

# The cells on SRAM paths: forwards from the SRAM outputs and backwards from
# their inputs (the clock aside), through logic up to and with the first
# registers.
proc pbd_sram_cones {srams} {
    set cone [dict create]
    set block [ord::get_db_block]
    set forward {}
    set backward {}
    foreach sram $srams {
        foreach iterm [[$block findInst [get_full_name $sram]] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                lappend forward $net
            } elseif {[[$iterm getMTerm] getName] ne "clk"} {
                lappend backward $net
            }
        }
    }
    while {[llength $forward] > 0} {
        set net [lindex $forward end]
        set forward [lrange $forward 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $cone $name] || [[$inst getMaster] isBlock]} continue
            dict set cone $name 1
            if {[$inst findITerm CLK] ne "NULL"} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend forward [$out getNet]
                }
            }
        }
    }
    while {[llength $backward] > 0} {
        set net [lindex $backward end]
        set backward [lrange $backward 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $cone $name] || [[$inst getMaster] isBlock]} continue
            dict set cone $name 1
            if {[$inst findITerm CLK] ne "NULL"} continue
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                    lappend backward [$in getNet]
                }
            }
        }
    }
    return $cone
}

proc pbd_recover_power {block margin hold_margin} {
    # The SRAM classes keep their own margin (specification, "SRAM paths"),
    # with the setup margin on top as room for a later ECO: the cells in
    # the cones behind the SRAM outputs and in front of their inputs.
    set sram_margin [expr {$::env(PBD_SRAM_MARGIN_PS) + $margin}]
    set srams [get_cells -filter "ref_name == $::env(PBD_SRAM_MASTER)"]
    if {[llength $srams] != $::env(PBD_SRAM_COUNT)} {
        utl::error FLW 761 "power recovery found [llength $srams] SRAMs, not $::env(PBD_SRAM_COUNT)"
    }
    set sram_cone [pbd_sram_cones $srams]
    utl::info FLW 762 "power recovery: [dict size $sram_cone] cells on SRAM paths keep $sram_margin ps"

    set usable [dict create]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![string match *_ASAP7_75t_* $name]} continue
            set barred 0
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern $name]} {
                    set barred 1
                }
            }
            if {!$barred} {
                dict set usable $name 1
            }
        }
    }
    # The threshold-voltage rule's classes that keep their cells: the SRAM
    # interface, whose input hold the flow leaves to sign-off, the resets and
    # synchronizers, and the scan links and enable tree, timed in shift mode.
    set classes [pbd_vt_classes $block]
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $classes $name]
                && [dict get $classes $name] in {"SRAM interface" "resets and synchronizers" "scan"}} continue
        if {[$inst isDoNotTouch] || [string match spare_* $name] || [[$inst getMaster] isBlock]
                || [string match ICG* $master] || [string match TAPCELL* $master]
                || [string match FILLER* $master] || [string match DECAP* $master]} continue
        set register [expr {[$inst findITerm CLK] ne "NULL"}]
        set skip 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ($register && [[$iterm getMTerm] getName] eq "CLK")} continue
            if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]
                    || ([$iterm isInputSignal] && [llength [$net getBTerms]] > 0)} {
                set skip 1
            }
        }
        if {$skip} continue
        set options [pbd_recovery_options $master $usable $register]
        if {[llength $options] == 0} continue
        lappend candidates [list $name $options]
    }
    set kept 0
    set tried 0
    set log [open $::env(REPORTS_DIR)/power_recovery.txt w]
    foreach entry $candidates {
        lassign $entry name options
        set inst [get_cells $name]
        set floor [expr {[dict exists $sram_cone $name] ? $sram_margin : $margin}]
        lassign [pbd_swap_pins $inst] outputs loads holds
        if {[pbd_worst $outputs slack_max] < $floor || [pbd_worst $holds slack_min] < 2 * $hold_margin} continue
        set load_floor [expr {min($floor, [pbd_worst $loads slack_max])}]
        set hold_floor [expr {min($hold_margin, [pbd_worst $holds slack_min])}]
        set original [get_property $inst ref_name]
        set best $original
        foreach option $options {
            if {![pbd_loads_less $option $original]} continue
            incr tried
            replace_cell $inst $option
            if {[pbd_worst $outputs slack_max] >= $floor && [pbd_worst $loads slack_max] >= $load_floor
                    && [pbd_worst $holds slack_min] >= $hold_floor} {
                set best $option
                break
            }
        }
        if {$best ne $original} {
            puts $log "$name $original $best"
            incr kept
        } else {
            replace_cell $inst $original
        }
    }
    close $log
    utl::info FLW 760 "power recovery: [llength $candidates] candidates, $tried tries, $kept cells changed"
    return $kept
}

# The stage in the flow, after the repair at global route and ahead of the
# threshold-voltage rule: recovery at the setup margin, hold repair of ends
# that miss the hold margin, legal places and new routes for the changed
# cells.
proc pbd_recovery_stage {block} {
    set margin $::env(SETUP_SLACK_MARGIN)
    set hold_margin $::env(HOLD_SLACK_MARGIN)
    global_route -start_incremental
    report_worst_slack -max
    report_worst_slack -min
    pbd_recover_power $block $margin $hold_margin
    report_worst_slack -max
    report_worst_slack -min
    # Only ends that now miss the hold margin get buffers: the repair's own
    # padding of ends that meet it narrowly would spend setup slack.
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
        source $::env(PNR_RECOVERY_HOLD_TCL)
        pbd_repair_missed_hold $hold_margin
        pbd_apply_vt_rule $block
    }
    detailed_placement
    global_route -end_incremental
    write_guides $::env(RESULTS_DIR)/route.guide
    estimate_parasitics -global_routing
}
