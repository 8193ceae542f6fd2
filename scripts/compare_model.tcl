# INPUTS
foreach name {COMPARE_MODEL COMPARE_PORTS COMPARE_MODE COMPARE_CHECK COMPARE_OUT COMPARE_PERIOD COMPARE_LIBS COMPARE_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
foreach file [concat $::env(COMPARE_MODEL) $::env(COMPARE_PORTS) $::env(COMPARE_SDC) $::env(COMPARE_LIBS)] {
    if {![file readable $file]} {
        puts "FAIL cannot read $file"
        exit 1
    }
}
set mode $::env(COMPARE_MODE)
set check $::env(COMPARE_CHECK)
if {$mode ni {func shift} || $check ni {setup hold}} {
    puts "FAIL mode $mode or check $check unknown"
    exit 1
}
set side [expr {$check eq "setup" ? "max" : "min"}]
set uncertainty [expr {$check eq "setup" ? 27 : 8}]
set periods [expr {$mode eq "func" ? [list clk $::env(COMPARE_PERIOD) ahb_hclk 4000] : {clk 10000 ahb_hclk 10000}}]

# BLOCK SLACKS
set block {}
set file [open $::env(COMPARE_PORTS)]
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        puts "FAIL cannot read '$line' in $::env(COMPARE_PORTS)"
        exit 1
    }
    lassign $fields name direction slack arrival required clock
    if {$direction ni {input output} || ![string is double -strict $slack]
        || ![string is double -strict $arrival] || ![string is double -strict $required]} {
        puts "FAIL cannot read '$line' in $::env(COMPARE_PORTS)"
        exit 1
    }
    dict set block $name [lrange $fields 1 end]
}
close $file

# WRAPPER
# One instance of the model, every pin on a port of the same name.
read_liberty $::env(COMPARE_MODEL)
set cell [get_lib_cells */mieres_pbd]
if {[llength $cell] != 1} {
    puts "FAIL the model has no cell mieres_pbd"
    exit 1
}
set buses {}
foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        dict lappend buses $base $index
    } elseif {![dict exists $buses $name]} {
        dict set buses $name {}
    }
}
set declarations {}
set connections {}
foreach base [dict keys $buses] {
    set pin [lindex [get_lib_pins -of_objects $cell -filter "name =~ ${base}*"] 0]
    set direction [get_property $pin direction]
    set indices [dict get $buses $base]
    if {[llength $indices]} {
        lappend declarations "  $direction \[[tcl::mathfunc::max {*}$indices]:0\] $base;"
    } else {
        lappend declarations "  $direction $base;"
    }
    lappend connections ".$base\($base\)"
}
set wrapper [file rootname $::env(COMPARE_OUT)].v
set file [open $wrapper w]
puts $file "module model_top([join [dict keys $buses] {, }]);"
puts $file [join $declarations \n]
puts $file "  mieres_pbd block ([join $connections {, }]);"
puts $file "endmodule"
close $file
foreach lib $::env(COMPARE_LIBS) {
    read_liberty $lib
}
read_verilog $wrapper
link_design model_top

# CONSTRAINTS
# The model carries the block's clock insertion in its arcs, which the timer
# applies to a propagated clock only. Its arcs come without the block's 5%
# OCV, which the parent applies to every cell as the block's constraints do.
foreach clock [dict keys $periods] {
    create_clock -name $clock -period [dict get $periods $clock] [get_ports $clock]
    set_clock_uncertainty -$check $uncertainty [get_clocks $clock]
}
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
foreach port [all_outputs] {
    set south [regexp {^(dmrs_|llr_|dec_|dst_)} [get_full_name $port]]
    set_load [expr {$south && $mode eq "func" ? 5 : 10}] $port
}

# The inputs get the block's driving cells from its constraints view, clock
# ports included. The block's port slacks count these drivers, and the
# parent's timer puts them in front of the model's pins.
set drivers 0
set file [open $::env(COMPARE_SDC)]
while {[gets $file line] >= 0} {
    if {![string match "set_driving_cell *" $line]} continue
    if {[catch {eval $line} message]} {
        puts "FAIL cannot apply '$line': $message"
        exit 1
    }
    incr drivers
}
close $file
if {$drivers != [llength [all_inputs]]} {
    puts "FAIL $::env(COMPARE_SDC) drives $drivers of [llength [all_inputs]] inputs"
    exit 1
}

# The block's arrival at each input and required time at each output become
# plain port delays against the ideal edge.
dict for {name fields} $block {
    lassign $fields direction slack arrival required clock
    set port [get_ports $name]
    if {$direction eq "input"} {
        set_input_delay -clock $clock -$side $arrival $port
    } elseif {$check eq "setup"} {
        set_output_delay -clock $clock -max [expr {[dict get $periods $clock] - $uncertainty - $required}] $port
    } else {
        set_output_delay -clock $clock -min [expr {$uncertainty - $required}] $port
    }
}

# COMPARISON
# A model may read at most 5 ps more slack than the block. More than 10 ps
# less is listed, and the integration notes give its cause.
set optimistic_limit 5
set pessimistic_limit 10
set table [open $::env(COMPARE_OUT) w]
puts $table "$check of mode $mode: the block's port slack and the model's, in ps"
puts $table ""
puts $table [format "%-18s %-6s %-8s %9s %9s %7s" port dir clock block model diff]
set largest 0
set largest_port ""
set optimistic {}
set pessimistic {}
dict for {name fields} $block {
    lassign $fields direction slack arrival required clock
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set found [find_timing_paths -path_delay $side $option [get_ports $name] -group_path_count 1]
    if {[llength $found] == 0} {
        puts "FAIL the model has no $check path at $name"
        exit 1
    }
    set model [expr {[[lindex $found 0] slack] * 1e12}]
    set difference [expr {$model - $slack}]
    if {abs($difference) > abs($largest)} {
        set largest $difference
        set largest_port $name
    }
    set note ""
    if {$difference > $optimistic_limit} {
        lappend optimistic $name $difference
        set note optimistic
    } elseif {$difference < -$pessimistic_limit} {
        lappend pessimistic $name $difference
        set note pessimistic
    }
    puts $table [format "%-18s %-6s %-8s %9.1f %9.1f %7.1f %s" $name $direction $clock $slack $model $difference $note]
}
puts $table ""
puts $table [format "largest difference %.1f ps at %s" $largest $largest_port]
puts $table "[expr {[llength $optimistic] / 2}] ports over $optimistic_limit ps optimistic,\
    [expr {[llength $pessimistic] / 2}] over $pessimistic_limit ps pessimistic"
close $table

# CHECKS
if {[dict size $block] < 400} {
    puts "FAIL only [dict size $block] ports compared"
    exit 1
}
foreach {name difference} $pessimistic {
    puts [format "PESSIMISTIC %s: the model reads %.1f ps less %s slack than the block" $name [expr {-$difference}] $check]
}
foreach {name difference} $optimistic {
    puts [format "FAIL %s: the model reads %.1f ps more %s slack than the block, over %d ps" \
        $name $difference $check $optimistic_limit]
}
if {[llength $optimistic]} {
    exit 1
}
puts [format "RESULT %d ports compared, largest difference %.1f ps at %s, %d over %d ps pessimistic" \
    [dict size $block] $largest $largest_port [expr {[llength $pessimistic] / 2}] $pessimistic_limit]
