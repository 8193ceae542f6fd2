# After the clock trees are built.

# CONSTRAINTS
# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again once it stands.
set ::clock_tree_built 1
read_sdc $::env(PBD_SDC)
set_propagated_clock [all_clocks]

# SRAM CLOCKS
# Each SRAM is clocked through its own gate, which passes only the edges of
# its accesses, and a BUFx12f below the macro. The gate is fed from the free
# part of the tree above the SRAM's macro-side registers, so that the SRAM is
# clocked ahead of them and their clock to output covers its 50 ps hold
# (specification, "SRAM paths") in place of hold buffers on its inputs.
# The feed starts at the input of the registers' clock gate and moves a level
# up while the SRAM's early arrival is less than 25 ps ahead of the mean of
# its registers. With 256x64 SRAMs the clock pin sits at the top of the
# macro, about 44 um above the nearest row, and that wire gives part of the
# lead; a 256x128 SRAM has its clock pin at its foot.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

# The register that drives a net, through buffers and inverters that repair
# may have put in; empty if none.
proc pbd_source_register {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The tree buffer that drives a clock net, or empty for a port or a gate.
proc pbd_tree_buffer {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                return $inst
            }
        }
    }
    return ""
}

# The net of the free tree nearest a register: the input of its clock gate,
# or the input of its leaf buffer where it has no gate. An SRAM gate must
# never hang below another gate.
proc pbd_free_net {net} {
    set first $net
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [[$driver findITerm CLK] getNet]
        }
        if {![string match BUF* $master]} {
            utl::error FLW 733 "clock net [$net getName] is driven by a $master"
        }
        set net [[$driver findITerm A] getNet]
    }
    set leaf [pbd_tree_buffer $first]
    if {$leaf eq ""} {
        return $first
    }
    return [[$leaf findITerm A] getNet]
}

proc pbd_sram_tag {name} {
    regsub -all {[^A-Za-z0-9]+} [string map {u_combiner.u_slot_mem.gen_bank "" u_combiner.u_slot_mem.gen_wide_bank "" u_macro ""} $name] _ tag
    return $tag
}

foreach entry $::pbd_srams {
    lassign $entry name gate_name
    set sram [$block findInst $name]
    set gate [$block findInst $gate_name]
    # Free nets above the registers that drive the SRAM's inputs, by count.
    set feeds [dict create]
    set registers {}
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set register [pbd_source_register $net]
        if {$register eq ""} continue
        lappend registers [$register getName]
        dict incr feeds [[pbd_free_net [[$register findITerm CLK] getNet]] getName]
    }
    set ::pbd_sram_registers($name) $registers
    if {[dict size $feeds] == 0} {
        utl::error FLW 731 "no macro-side register found for SRAM $name"
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $feeds] 0]
    set source [$block findNet $best]
    # Gate, buffer and the buffer's net.
    set tag [pbd_sram_tag $name]
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram${tag}"]
    set net [odb::dbNet_create $block "clknet_sram${tag}"]
    $net setSigType CLOCK
    [$gate findITerm CLK] connect $source
    [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
    [$buffer findITerm Y] connect $net
    [$sram findITerm clk] connect $net
    # In the first free row below the macro, under the pin's edge;
    # legalized with the rest below.
    set box [[$sram findITerm clk] getBBox]
    set macro [$sram getBBox]
    set x [expr {[$box xMin] < ([$macro xMin] + [$macro xMax]) / 2 ? [$macro xMin] : [$macro xMax] - round(1.0 * $dbu)}]
    foreach inst [list $gate $buffer] {
        $inst setLocation $x [expr {[$macro yMin] - round(2.5 * $dbu)}]
        $inst setPlacementStatus PLACED
    }
    puts [format "SRAM %s: gate %s fed from %s, above %d of its %d registers" \
        $name $gate_name [$source getName] [dict get $feeds $best] [llength $registers]]
}
global_connect
detailed_placement

# Move feeds up the tree until each SRAM leads its registers. A feed that
# has reached the lead keeps it while its estimate stays within 1 ps of the
# lead. The moves of the other feeds load the net that it shares with them
# and shift its estimate, and the next level up can put it about 45 ps
# further ahead, which comes off the setup of its address and data inputs.
set lead 25.0
set drift 1.0
set led {}
foreach round {1 2 3 4 5} {
    estimate_parasitics -placement
    set moved 0
    foreach entry $::pbd_srams {
        lassign $entry name gate_name
        set sram [get_cells $name]
        set arrival [get_property [get_pins -of_objects $sram -filter "name == clk"] arrival_min_rise]
        set sum 0.0
        set registers [lsort -unique $::pbd_sram_registers($name)]
        foreach register $registers {
            set sum [expr {$sum + [get_property [get_pins -of_objects [get_cells $register] -filter "name == CLK"] arrival_min_rise]}]
        }
        set ahead [expr {$sum / [llength $registers] - $arrival}]
        set gate [$block findInst $gate_name]
        set source [[$gate findITerm CLK] getNet]
        set parent [pbd_tree_buffer $source]
        puts [format "SRAM %s: round %d, fed from %s, early arrival %.1f ps, %.1f ps ahead of its %d registers" \
            $name $round [$source getName] $arrival $ahead [llength $registers]]
        if {$ahead >= $lead} {
            lappend led $name
        }
        set floor [expr {$name in $led ? $lead - $drift : $lead}]
        if {$ahead < $floor && $parent ne ""} {
            set input [$gate findITerm CLK]
            $input disconnect
            $input connect [[$parent findITerm A] getNet]
            incr moved
        }
    }
    if {$moved == 0} break
}

# Only the SRAM's own gate may lie between the clock port and an SRAM.
foreach entry $::pbd_srams {
    set net [[[$block findInst [lindex $entry 1]] findITerm CLK] getNet]
    while {[set driver [pbd_tree_buffer $net]] ne ""} {
        set net [[$driver findITerm A] getNet]
    }
    if {[llength [$net getBTerms]] == 0} {
        utl::error FLW 734 "SRAM [lindex $entry 0] is clocked through [$net getName], not from the clock port"
    }
}

# Hold repair judges the SRAM inputs on estimated wires, which put buffers on
# a few write data pins although the routed lead is larger. The nets from
# each macro-side register to its SRAM pin are therefore left alone, and
# their hold rests on the lead, which sign-off judges on the routed layout.
# A net that also feeds the next flop's scan input stays free, so that the
# shift path can still get its hold buffer.
set held 0
foreach entry $::pbd_srams {
    set sram [$block findInst [lindex $entry 0]]
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        set net [$iterm getNet]
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} break
            $net setDoNotTouch 1
            incr held
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || [$driver findITerm CLK] ne "NULL" || [$driver findITerm A] eq "NULL"} break
            set net [[$driver findITerm A] getNet]
        }
    }
}
utl::info FLW 743 "$held nets between macro-side registers and SRAM pins left out of repair"

# Nets that also feed other logic at the SRAM pin stay free, and hold repair
# would still buffer the SRAM branch on estimated wires. So the flow's own
# constraints leave hold at the SRAM inputs out of repair, for this stage and
# the ones after it. Sign-off reads the project's SDC, which has no such
# exception, and judges that hold on the routed layout.
set sram_inputs {}
foreach entry $::pbd_srams {
    set sram [$block findInst [lindex $entry 0]]
    foreach pin [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend sram_inputs $pin
        }
    }
}
set_false_path -hold -to $sram_inputs
utl::info FLW 744 "hold at [llength $sram_inputs] SRAM input pins left to sign-off"

# Repairs leave the gates, buffers and nets as they are.
foreach entry $::pbd_srams {
    lassign $entry name gate_name
    set tag [pbd_sram_tag $name]
    set gate [$block findInst $gate_name]
    $gate setDoNotTouch 1
    [[$gate findITerm GCLK] getNet] setDoNotTouch 1
    set_dont_touch [get_cells "clkbuf_sram${tag}"]
    set_dont_touch [get_nets "clknet_sram${tag}"]
}

# The threshold-voltage rule is applied ahead of this repair, so that it
# works on the flavours that the layout will keep.
source $::env(FLOW_SCRIPTS)/vt_classes.tcl
pbd_apply_vt_rule $block

estimate_parasitics -placement

# REPAIR
# With power recovery the repair keeps the recovery's setup margin, and hold
# repair, after setup, may take the delay cells HB1xp67 to HB4xp67, which
# give a hold path more delay for less energy than a chain of buffers. The
# flow's list bars every xp cell, and lifting that for the whole flow had the
# repair at the floorplan resize 9,019 cells.
if {$::env(PBD_POWER_RECOVERY) == 1} {
    set ::env(SETUP_SLACK_MARGIN) $::env(PBD_RECOVERY_SETUP_MARGIN)
    repair_timing_helper -setup
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
    repair_timing_helper -hold
    set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
} else {
    repair_timing_helper
}

# UNLOADED BUFFERS
# Repair in placement leaves some buffer chains whose last output drives
# nothing. They are taken out from the end of each chain.
set unloaded 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr unloaded
        set found 1
    }
}
utl::info FLW 742 "removed $unloaded buffers and inverters without loads"
detailed_placement
