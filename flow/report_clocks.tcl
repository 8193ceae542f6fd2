# The last line is RESULT FAIL where a port register lies further than
# CLOCKS_LIMIT (ps) from its clock's mean arrival, or where nothing is found
# to judge, and RESULT PASS otherwise. A run without it did not finish.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CLOCKS_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {$stage eq "6_final"} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
} else {
    estimate_parasitics -placement
}
set limit [expr {[info exists ::env(CLOCKS_LIMIT)] ? $::env(CLOCKS_LIMIT) : 30.0}]
set out [open $::env(CLOCKS_OUT)/clocks.txt w]
set failures 0

proc say {text} {
    global out
    puts $out $text
    puts $text
}

proc stats {values} {
    set n [llength $values]
    set sum 0.0
    foreach v $values {
        set sum [expr {$sum + $v}]
    }
    list [tcl::mathfunc::min {*}$values] [expr {$sum / $n}] [tcl::mathfunc::max {*}$values]
}

# REGISTER CLOCK PINS BY CLOCK
set by_clock [dict create]
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    foreach clock [get_property $pin clocks] {
        dict lappend by_clock [get_name $clock] $pin
    }
}

# PORT REGISTERS
# Registers that take a functional input or drive an output, through logic.
# Clocks, resets and the scan ports are left out: scan_en and scan_mode are
# held in both modes, and the resets go to their synchronizers.
set skip {scan_* rst_n ahb_hresetn}
set inputs {}
foreach port [all_inputs -no_clocks] {
    set name [get_name $port]
    set keep 1
    foreach pattern $skip {
        if {[string match $pattern $name]} {
            set keep 0
        }
    }
    if {$keep} {
        lappend inputs $port
    }
}
set outputs {}
foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} {
        lappend outputs $port
    }
}
set port_regs [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set inst [get_name [get_cells -of_objects $pin]]
    dict set port_regs $inst in
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    set inst [get_name [get_cells -of_objects $pin]]
    dict set port_regs $inst out
}

say "Clock tree report, stage $stage"
say "Late: slowest scene, late derate. Early: fastest scene, early derate. Times in ps."
say "The flat macro is the only level, so these are all its registers."
dict for {clock pins} $by_clock {
    set late {}
    set early {}
    set port_late {}
    set port_early {}
    set sram_early {}
    foreach pin $pins {
        set max [get_property $pin arrival_max_rise]
        set min [get_property $pin arrival_min_rise]
        lappend late $max
        lappend early $min
        set inst [get_cells -of_objects $pin]
        if {[dict exists $port_regs [get_name $inst]]} {
            lappend port_late [list [get_full_name $pin] $max $min]
        }
        if {[get_property $inst ref_name] eq $::env(PBD_SRAM_MASTER)} {
            lappend sram_early [list [get_full_name $pin] $min]
        }
    }
    lassign [stats $late] late_min late_mean late_max
    lassign [stats $early] early_min early_mean early_max
    say ""
    say [format "%s: %d register clock pins" $clock [llength $pins]]
    say [format "  insertion, late:  min %7.1f  mean %7.1f  max %7.1f  spread %6.1f" $late_min $late_mean $late_max [expr {$late_max - $late_min}]]
    say [format "  insertion, early: min %7.1f  mean %7.1f  max %7.1f  spread %6.1f" $early_min $early_mean $early_max [expr {$early_max - $early_min}]]
    if {[llength $port_late] == 0} {
        say "  port registers: none"
        continue
    }
    set worst_late 0.0
    set worst_early 0.0
    set worst_pin ""
    set over 0
    foreach entry $port_late {
        lassign $entry name max min
        set d_late [expr {$max - $late_mean}]
        set d_early [expr {$min - $early_mean}]
        foreach d [list $d_late $d_early] {
            if {abs($d) > $limit} {
                incr over
            }
        }
        if {abs($d_late) > abs($worst_late)} {
            set worst_late $d_late
            set worst_pin $name
        }
        if {abs($d_early) > abs($worst_early)} {
            set worst_early $d_early
        }
    }
    say [format "  port registers: %d, furthest from the mean: late %+.1f, early %+.1f (limit %.0f), at %s" \
        [llength $port_late] $worst_late $worst_early $limit $worst_pin]
    if {$over > 0} {
        say [format "FAIL %s: %d port register arrivals lie over %.0f ps from the mean" $clock $over $limit]
        incr failures
    }
    foreach entry $sram_early {
        lassign $entry name min
        say [format "  SRAM %s: early arrival %.1f, %+.1f from the mean" $name $min [expr {$min - $early_mean}]]
    }
}
# SRAM INPUTS
# Hold at the SRAM pins rests on the clock plan: no input may pass a hold
# buffer between its register and the pin. Repair may still buffer a long
# wire there for slew or setup.
set block [ord::get_db_block]
say ""
foreach sram [get_cells -hierarchical -filter "ref_name == $::env(PBD_SRAM_MASTER)"] {
    set inst [$block findInst [get_full_name $sram]]
    set direct 0
    set buffered 0
    set held {}
    set loose {}
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        set net [$iterm getNet]
        set chain {}
        set register ""
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq ""} break
            if {[$driver findITerm CLK] ne "NULL"} {
                set register $driver
                break
            }
            if {![regexp {^(INV|BUF|HB)} [[$driver getMaster] getName]]} break
            lappend chain [$driver getName]
            set net [[$driver findITerm A] getNet]
        }
        set pin [[$iterm getMTerm] getName]
        if {$register eq ""} {
            lappend loose $pin
            continue
        }
        lappend registers [$register getName]
        if {[lsearch -glob $chain hold*] >= 0} {
            lappend held $pin
        } elseif {[llength $chain] <= 1} {
            incr direct
        } else {
            incr buffered
        }
    }
    # The early lead covers the SRAM's input hold. The late lead, at the
    # slowest scene, is what its input setup pays.
    set sum 0.0
    set sum_late 0.0
    set registers [lsort -unique $registers]
    foreach register $registers {
        set clock_pin [get_pins -of_objects [get_cells $register] -filter "name == CLK"]
        set sum [expr {$sum + [get_property $clock_pin arrival_min_rise]}]
        set sum_late [expr {$sum_late + [get_property $clock_pin arrival_max_rise]}]
    }
    set own_pin [get_pins -of_objects $sram -filter "name == clk"]
    set own [get_property $own_pin arrival_min_rise]
    set own_late [get_property $own_pin arrival_max_rise]
    set count [llength $registers]
    set lead [expr {$count > 0 ? $sum / $count - $own : 0.0}]
    set lead_late [expr {$count > 0 ? $sum_late / $count - $own_late : 0.0}]
    say [format "SRAM %s: %d registers, clocked %.1f ps ahead of them (early), %.1f ps (late); inputs direct %d, through repair buffers %d, through hold buffers %d" \
        [get_full_name $sram] $count $lead $lead_late $direct $buffered [llength $held]]
    if {[llength $held] > 0} {
        say [format "FAIL SRAM %s: %d inputs pass a hold buffer: %s" [get_full_name $sram] [llength $held] [lrange $held 0 7]]
        incr failures
    }
    if {[llength $loose] > 0} {
        say [format "FAIL SRAM %s: %d inputs not traced to a register: %s" [get_full_name $sram] [llength $loose] [lrange $loose 0 7]]
        incr failures
    }
}

if {[dict size $by_clock] == 0} {
    say "FAIL no register clock pins found"
    incr failures
}
if {[dict size $port_regs] == 0} {
    say "FAIL no port registers found"
    incr failures
}
say ""
report_clock_skew -digits 1 > $::env(CLOCKS_OUT)/skew.txt
report_clock_skew -hold -digits 1 >> $::env(CLOCKS_OUT)/skew.txt
say [expr {$failures > 0 ? "RESULT FAIL" : "RESULT PASS"}]
close $out
