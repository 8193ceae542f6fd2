# INPUTS
foreach name {REPORT_LEFS REPORT_DEF REPORT_LIBS REPORT_SPEF REPORT_SDC REPORT_MODE REPORT_CHECK REPORT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
foreach file [concat $::env(REPORT_LEFS) $::env(REPORT_DEF) $::env(REPORT_LIBS) $::env(REPORT_SPEF) $::env(REPORT_SDC)] {
    if {![file readable $file]} {
        puts "FAIL cannot read $file"
        exit 1
    }
}
set check $::env(REPORT_CHECK)
if {$check ni {setup hold}} {
    puts "FAIL REPORT_CHECK is $check, not setup or hold"
    exit 1
}
set side [expr {$check eq "setup" ? "max" : "min"}]

# DESIGN
foreach lef $::env(REPORT_LEFS) {
    read_lef $lef
}
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_def $::env(REPORT_DEF)
read_spef $::env(REPORT_SPEF)

# A driver without loads has no parasitics and needs none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set missing 0
set unloaded 0
set counts 0
foreach line $annotation {
    set line [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
        incr counts
    } elseif {$line ne ""} {
        set pins [get_pins -quiet $line]
        if {[llength $pins] == 0 && [llength [get_ports -quiet $line]] == 1} {
            incr missing
            continue
        }
        if {[llength $pins] != 1} {
            puts "FAIL cannot read '$line' in the annotation report"
            exit 1
        }
        set net [get_nets -quiet -of_objects $pins]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
            incr unloaded
        } else {
            incr missing
        }
    }
}
if {$counts != 2 || $missing > 0} {
    puts "FAIL the parasitics leave $missing loaded drivers without annotation"
    exit 1
}
puts "ANNOTATION every loaded driver annotated, $unloaded drivers without loads"
set mode $::env(REPORT_MODE)
if {$mode ni {func shift}} {
    puts "FAIL REPORT_MODE is $mode, not func or shift"
    exit 1
}
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# CLASSES
proc unit_of {pin} {
    lindex [split [get_full_name $pin] ./] 0
}

proc sram_pin {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    if {[get_property [$pin instance] ref_name] ne $::env(PBD_SRAM_MASTER)} {
        return ""
    }
    regsub {\[.*} [lindex [split [get_full_name $pin] /] end] {}
}

proc path_class {end} {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    if {[$end is_path_delay] || ($launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture])} {
        return "crossings"
    }
    if {[$start is_top_level_port] || [$finish is_top_level_port]} {
        return "ports"
    }
    if {[sram_pin $start] ne ""} {
        return "SRAM read"
    }
    set target [sram_pin $finish]
    if {$target eq "wd_in"} {
        return "lane to SRAM write"
    }
    if {$target ne ""} {
        return "SRAM address and control"
    }
    if {[string match */SI [get_full_name $finish]]} {
        return "scan chains"
    }
    if {[unit_of $start] in {u_hyp_mgr u_addr_gen} || [unit_of $finish] in {u_hyp_mgr u_addr_gen}} {
        return "manager and address arithmetic"
    }
    switch -- [unit_of $finish] {
        u_combiner { return "lanes and combiner" }
        u_dmrs_det { return "detector" }
        u_readout { return "read-out" }
        u_ahb_regs { return "AHB registers" }
        default { return "other" }
    }
}

# ENDPOINTS
set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] < 1000} {
    puts "FAIL only [llength $ends] constrained endpoints"
    exit 1
}
set by_endpoint {}
set worst_end [lindex $ends 0]
set worst_path [dict create "worst endpoint" [list [get_property $worst_end startpoint] [get_property $worst_end endpoint]]]
set report [open $::env(REPORT_OUT) w]
puts $report "[string totitle $check] endpoints of $mode, [llength $ends] in all, slack in ps"
puts $report ""
puts $report [format "%-4s %8s  %-30s %s" rank slack class endpoint]
set rank 0
foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    set class [path_class $end]
    if {![dict exists $by_endpoint $class]} {
        dict set by_endpoint $class [list $slack [get_full_name [get_property $end endpoint]]]
    }
    incr rank
    if {$rank <= 10} {
        puts $report [format "%-4d %8.1f  %-30s %s" $rank $slack $class [get_full_name [get_property $end endpoint]]]
    }
}

# CLASSES BY PATH
# An endpoint lists only its worst path, which can hide a class behind
# another. The SRAM, port and crossing classes are therefore searched as
# paths of their own.
set srams [get_cells -hierarchical -filter "ref_name == $::env(PBD_SRAM_MASTER)"]
if {[llength $srams] != $::env(PBD_SRAM_COUNT)} {
    puts "FAIL [llength $srams] SRAMs found, not $::env(PBD_SRAM_COUNT)"
    exit 1
}
proc sram_pins {srams pattern} {
    get_pins -of_objects $srams -filter "name =~ $pattern"
}
set resets [get_ports {rst_n ahb_hresetn}]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk ahb_hclk rst_n ahb_hresetn}} {
        lappend data_inputs $port
    }
}
set searches [list \
    "SRAM read" [list -through [sram_pins $srams rd_out*]] \
    "lane to SRAM write" [list -to [sram_pins $srams wd_in*]] \
    "SRAM address and control" [list -to [concat [sram_pins $srams addr_in*] [sram_pins $srams ce_in] [sram_pins $srams we_in]]] \
    "ports, inputs" [list -from $data_inputs] \
    "ports, outputs" [list -to [all_outputs]] \
    "crossings, to clk" [list -from [get_clocks ahb_hclk] -to [get_clocks clk]] \
    "crossings, to ahb_hclk" [list -from [get_clocks clk] -to [get_clocks ahb_hclk]] \
    "crossings, resets" [list -from $resets] \
    "scan enable" [list -from [get_ports scan_en]]]
puts $report ""
puts $report "Worst slack of each class, in ps"
puts $report ""
set class_slack [dict create]
foreach {class options} $searches {
    set found [find_timing_paths -path_delay $side {*}$options -group_path_count 1 -sort_by_slack]
    if {[llength $found] == 0} {
        puts $report [format "%-32s %8s" $class "no path"]
        continue
    }
    set end [lindex $found 0]
    # Path ends do not outlive the next search, so keep the pins.
    dict set worst_path $class [list [get_property $end startpoint] [get_property $end endpoint]]
    dict set class_slack $class [expr {[$end slack] * 1e12}]
    puts $report [format "%-32s %8.1f  %s" $class [expr {[$end slack] * 1e12}] [get_full_name [get_property $end endpoint]]]
}
foreach class {"scan chains" "manager and address arithmetic" "lanes and combiner" "detector" "read-out" "AHB registers" "other"} {
    if {[dict exists $by_endpoint $class]} {
        lassign [dict get $by_endpoint $class] slack endpoint
        puts $report [format "%-32s %8.1f  %s (by endpoint)" $class $slack $endpoint]
    } else {
        puts $report [format "%-32s %8s  (by endpoint)" $class "none"]
    }
}
close $report

# PORT SLACKS
# Each port's worst path, with the arrival at an input port and the required
# time at an output port as the constraints set them, for the timing models'
# comparison.
if {[info exists ::env(REPORT_PORTS)] && $::env(REPORT_PORTS) ne ""} {
    set table [open $::env(REPORT_PORTS) w]
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in {clk ahb_hclk rst_n ahb_hresetn scan_en scan_mode}} continue
        set direction [get_property $port direction]
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        set found [find_timing_paths -path_delay $side $option $port -group_path_count 1 -sort_by_slack]
        if {[llength $found] == 0} continue
        set end [lindex $found 0]
        set slack [expr {[$end slack] * 1e12}]
        # Point arrivals come in the libraries' unit, ps.
        set points [get_property $end points]
        set start_arrival [get_property [lindex $points 0] arrival]
        set end_arrival [get_property [lindex $points end] arrival]
        set required [expr {$side eq "max" ? $end_arrival + $slack : $end_arrival - $slack}]
        set clock [get_property $end [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
        puts $table [join [list $name $direction $slack $start_arrival $required [get_name $clock]] \t]
    }
    close $table
}

# SRAM MARGIN
# The SRAM model is typical only, so each SRAM class keeps the grade's setup
# margin at the slow corner (specification, "SRAM class margin").
if {$mode eq "func" && $check eq "setup"} {
    if {![info exists ::env(REPORT_SRAM_MARGIN)] || ![string is double -strict $::env(REPORT_SRAM_MARGIN)]} {
        puts "FAIL REPORT_SRAM_MARGIN is not set"
        exit 1
    }
    set margin $::env(REPORT_SRAM_MARGIN)
    foreach class {"SRAM read" "lane to SRAM write" "SRAM address and control"} {
        if {![dict exists $class_slack $class]} {
            puts "FAIL no path in the class $class"
            exit 1
        }
        set slack [dict get $class_slack $class]
        if {$slack < $margin} {
            puts [format "FAIL %s keeps %.1f ps, below the margin of %.0f ps" $class $slack $margin]
            exit 1
        }
        puts [format "SRAM MARGIN %s %.1f ps, at least %.0f ps" $class $slack $margin]
    }
}

# PATHS
# The worst path of all, the worst out of an SRAM and the worst into its
# write data.
foreach class {"worst endpoint" "SRAM read" "lane to SRAM write"} {
    if {![dict exists $worst_path $class]} continue
    lassign [dict get $worst_path $class] from to
    puts "PATH $class"
    report_checks -path_delay $side -from $from -to $to \
        -fields {fanout cap slew} -digits 1
}
puts "RESULT [llength $ends] endpoints"
