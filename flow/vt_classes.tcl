# THRESHOLD-VOLTAGE RULE
# Flavours each class may take (specification, "Threshold-voltage plan").
# SLVT is kept to the three register classes whose worst stage at 800 ps lay
# within about 60 ps of the period, and to the logic behind the south inputs,
# whose budgets leave the least. The SRAM interface stays RVT, so that the
# macro inputs keep their hold margin without hold buffers.
set ::pbd_vt_allowed {
    "south inputs"                   {R L SL}
    "lanes and combiner"             {R L SL}
    "manager and address arithmetic" {R L SL}
    "detector"                       {R L SL}
    "SRAM interface"                 {R}
    "read-out"                       {R L}
    "AHB registers"                  {R L}
    "resets and synchronizers"       {R L}
    "ports"                          {R L}
    "scan"                           {R L}
    "clock tree"                     {R L}
    "spare cells"                    {R L}
    "unconstrained"                  {R L}
}

# Fastest first, for the swap
set ::pbd_vt_order {SL L R}

# Standard cells only: no macro, tap, fill or decap
proc pbd_vt_of {master} {
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
        return ""
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        return $flavour
    }
    return ""
}

proc pbd_unit_class {name} {
    switch -glob -- $name {
        u_combiner.u_slot_mem.* { return "SRAM interface" }
        u_combiner.* { return "lanes and combiner" }
        u_hyp_mgr.u_sync_* - u_ahb_regs.u_sync_* - u_reset_sync_* { return "resets and synchronizers" }
        u_hyp_mgr.* - u_addr_gen.* { return "manager and address arithmetic" }
        u_dmrs_det.* { return "detector" }
        u_readout.* { return "read-out" }
        u_ahb_regs.* { return "AHB registers" }
    }
    return ""
}

# Class precedence for logic that feeds several classes: the most
# restrictive comes first, then the register classes by criticality.
set ::pbd_class_order {
    "SRAM interface" "south inputs" "lanes and combiner" "manager and address arithmetic" "detector"
    "read-out" "AHB registers" "resets and synchronizers" "ports" "scan"
}

# CLASSES
# A register or clock gate takes the class of its unit. Logic takes the
# classes of the register, SRAM and port inputs that it reaches, found
# backwards from those inputs, and the first of them in precedence.
proc pbd_vt_classes {block} {
    global pbd_class_order
    set reached [dict create]
    set starts {}
    set classes [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        set master_name [$master getName]
        if {[$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
                    lappend starts $iterm "SRAM interface"
                }
            }
            continue
        }
        if {[pbd_vt_of $master_name] eq ""} continue
        if {[string match spare_* $name]} {
            dict set classes $name "spare cells"
            continue
        }
        set clock_output 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clock_output 1
            }
        }
        # The SRAM interface's own gates stay with it, and every other gate
        # and clock buffer is the clock tree.
        if {[string match ICG* $master_name] && [pbd_unit_class $name] eq "SRAM interface"} {
            dict set classes $name "SRAM interface"
        } elseif {$clock_output || [string match ICG* $master_name]} {
            dict set classes $name "clock tree"
        }
        if {[$inst findITerm CLK] eq "NULL"} continue
        set unit [pbd_unit_class $name]
        if {$unit eq ""} {
            set unit "unconstrained"
        }
        if {![dict exists $classes $name]} {
            dict set classes $name $unit
        }
        # The macro-side registers hold a combiner stage's result, so the
        # logic ahead of them counts with the combiner.
        set data_class $unit
        if {$unit eq "SRAM interface"} {
            set data_class "lanes and combiner"
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch -- [[$iterm getMTerm] getName] {
                CLK {}
                SI { lappend starts $iterm "scan" }
                SE { lappend starts $iterm "scan" }
                default { lappend starts $iterm $data_class }
            }
        }
    }
    # Forwards from the south data inputs to their first registers
    set queue {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
        if {![regexp {^(dmrs_|llr_|dst_|dec_ready)} [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend queue [$iterm getInst]
            }
        }
    }
    while {[llength $queue] > 0} {
        set next {}
        foreach inst $queue {
            set name [$inst getName]
            if {[dict exists $reached $name "south inputs"]} continue
            set master [$inst getMaster]
            if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [pbd_vt_of [$master getName]] eq ""} continue
            dict set reached $name "south inputs" 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend next [$load getInst]
                    }
                }
            }
        }
        set queue $next
    }

    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
        set net [$bterm getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend starts $iterm "ports"
            }
        }
    }

    # Backwards through logic, one visit per cell and class
    set queue {}
    foreach {iterm class} $starts {
        if {[$iterm isOutputSignal]} {
            lappend queue [$iterm getInst] $class
        } elseif {[$iterm getNet] ne "NULL"} {
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal]} {
                    lappend queue [$driver getInst] $class
                }
            }
        }
    }
    while {[llength $queue] > 0} {
        set next {}
        foreach {inst class} $queue {
            set name [$inst getName]
            if {[dict exists $reached $name $class]} continue
            set master [$inst getMaster]
            if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [pbd_vt_of [$master getName]] eq ""} continue
            dict set reached $name $class 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach driver [[$iterm getNet] getITerms] {
                    if {[$driver isOutputSignal]} {
                        lappend next [$driver getInst] $class
                    }
                }
            }
        }
        set queue $next
    }

    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $classes $name] || [pbd_vt_of [[$inst getMaster] getName]] eq ""} continue
        set class "unconstrained"
        if {[dict exists $reached $name]} {
            set found [dict keys [dict get $reached $name]]
            foreach candidate $pbd_class_order {
                if {$candidate in $found} {
                    set class $candidate
                    break
                }
            }
        }
        dict set classes $name $class
    }
    return $classes
}

# SWAP
# A cell whose class may not take its flavour goes to the fastest one that
# the class allows, on the same footprint. Returns the count by class and
# change.
proc pbd_apply_vt_rule {block} {
    set classes [pbd_vt_classes $block]
    set swapped [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $classes $name]} continue
        set class [dict get $classes $name]
        set allowed [dict get $::pbd_vt_allowed $class]
        set master [[$inst getMaster] getName]
        set flavour [pbd_vt_of $master]
        if {$flavour in $allowed} continue
        set target ""
        foreach candidate [lrange $::pbd_vt_order [expr {[lsearch $::pbd_vt_order $flavour] + 1}] end] {
            if {$candidate in $allowed} {
                set target $candidate
                break
            }
        }
        regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$target" replacement
        set new_master [[ord::get_db] findMaster $replacement]
        if {$target eq "" || $new_master eq "NULL"} {
            utl::error FLW 751 "$name ($class) has no $allowed flavour of $master"
        }
        $inst swapMaster $new_master
        dict incr swapped "$class, $flavour to $target"
    }
    dict for {change count} $swapped {
        utl::info FLW 752 "threshold-voltage rule: $count cells of $change"
    }
    utl::info FLW 753 "threshold-voltage rule: [tcl::mathop::+ 0 {*}[dict values $swapped]] cells swapped"
    return $swapped
}
