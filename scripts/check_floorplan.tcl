set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass {message} {
    puts "ok   $message"
}

proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $message
    } else {
        fail $message
    }
}

proc stop {message} {
    puts "FAIL $message"
    exit 1
}

# INPUTS
foreach name {CHECK_CONFIG CHECK_DEF CHECK_LEFS CHECK_NETLIST CHECK_OUTLINE CHECK_MEMORY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach file [concat $::env(CHECK_CONFIG) $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_NETLIST)] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}

# OUTLINE TABLE
set outline_table [file join [file dirname [info script]] .. flow outlines.txt]
if {[catch {open $outline_table} table]} {
    stop "cannot read $outline_table"
}
set outlines {}
while {[gets $table line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 13 || ![string is double -strict [lindex $line 9]] || ![string is double -strict [lindex $line 10]]
        || ![string is double -strict [lindex $line 11]] || [lindex $line 12] ni {0 1}} {
        stop "$outline_table: cannot read '$line'"
    }
    dict set outlines [lindex $line 0] [lrange $line 1 end]
}
close $table
if {![dict exists $outlines $::env(CHECK_OUTLINE)]} {
    stop "no outline $::env(CHECK_OUTLINE) in $outline_table"
}
set outline [dict get $outlines $::env(CHECK_OUTLINE)]
set table_die [lrange $outline 0 3]
set table_core [lrange $outline 4 7]
lassign [lrange $outline 8 10] start_target start_band placed_max

# MEMORY TABLE
set memory_table [file join [file dirname [info script]] .. flow memories.txt]
if {[catch {open $memory_table} table]} {
    stop "cannot read $memory_table"
}
set memories {}
while {[gets $table line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 6 || ![string is integer -strict [lindex $line 2]] || [lindex $line 3] ni {pairs columns}
        || [lindex $line 5] ni {0 1}} {
        stop "$memory_table: cannot read '$line'"
    }
    dict set memories [lindex $line 0] [lrange $line 1 end]
}
close $table
if {![dict exists $memories $::env(CHECK_MEMORY)]} {
    stop "no memory $::env(CHECK_MEMORY) in $memory_table"
}
lassign [dict get $memories $::env(CHECK_MEMORY)] sram_master sram_count arrangement orientations
set orientations [split $orientations ,]

# SETTINGS
# Every line of the flow settings must be a comment, a blank line, an
# assignment or a condition on a setting that the make call passes in, so
# that a setting this check cannot read is never passed over. A condition's
# assignments count only where it holds.
set settings {}
set config [open $::env(CHECK_CONFIG)]
set number 0
set conditions {}
set pending ""
while {[gets $config line] >= 0} {
    incr number
    set line [string trim $line]
    if {[string index $line end] eq "\\"} {
        append pending "[string range $line 0 end-1] "
        continue
    }
    set line [string trim "$pending$line"]
    set pending ""
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^ifeq \(\$\(([A-Z0-9_]+)\),([^)]*)\)$} $line -> name value]} {
        if {![info exists ::env($name)]} {
            stop "$::env(CHECK_CONFIG):$number: $name is not set, so '$line' cannot be decided"
        }
        lappend conditions [expr {$::env($name) eq $value}]
        continue
    }
    if {$line eq "endif"} {
        if {[llength $conditions] == 0} {
            stop "$::env(CHECK_CONFIG):$number: endif without ifeq"
        }
        set conditions [lrange $conditions 0 end-1]
        continue
    }
    set active [expr {[lsearch -exact $conditions 0] < 0}]
    if {[regexp {^(?:export\s+|override\s+)*([A-Z0-9_]+)\s*(?::=|\+=|\?=|=)\s*(.*)$} $line -> name value]} {
        if {$active} {
            dict set settings $name $value
        }
    } elseif {[regexp {^(?:export|override)\s+[A-Z0-9_]+$} $line]} {
        continue
    } else {
        stop "$::env(CHECK_CONFIG):$number: cannot read '$line'"
    }
}
close $config
if {[llength $conditions] > 0} {
    stop "$::env(CHECK_CONFIG): ifeq without endif"
}

proc setting {name} {
    global settings
    if {![dict exists $settings $name]} {
        stop "the flow settings lack $name"
    }
    return [dict get $settings $name]
}

set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
proc layer_index {name} {
    global layer_order
    set index [lsearch -exact $layer_order $name]
    if {$index < 0} {
        stop "unknown layer $name"
    }
    return $index
}

check {[setting MIN_ROUTING_LAYER] eq "M2"} "signals start on M2"
check {[setting MAX_ROUTING_LAYER] eq "M7"} "signals end on M7 (set [setting MAX_ROUTING_LAYER])"
check {[string match {*OUTLINE_ROW*} [setting DIE_AREA]] && [string match {*OUTLINE_ROW*} [setting CORE_AREA]]} \
    "die and core boxes from the outline table"
check {[setting MACRO_HALO] == 2} "2 um SRAM halo"
if {$arrangement eq "pairs"} {
    check {abs([setting MACRO_CHANNEL] - 5) <= 1} "SRAM pin channel of about 5 um"
}
check {[layer_index [setting PIN_LAYER_SOUTH]] <= 6 && [layer_index [setting PIN_LAYER_WEST]] <= 6} "pins on signal layers"

# LAYOUT
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
if {[catch {read_def $::env(CHECK_DEF)} message]} {
    stop "cannot read $::env(CHECK_DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$::env(CHECK_DEF) holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}
proc dbu_box {box} {
    global dbu
    lmap value $box {expr {round($value * $dbu)}}
}

# OUTLINE
# The rows are cut under the SRAMs, so they give the core's bottom and sides
# but not its top.
lassign [dbu_box $table_die] die_x0 die_y0 die_x1 die_y1
check {[$die xMin] == $die_x0 && [$die yMin] == $die_y0 && [$die xMax] == $die_x1 && [$die yMax] == $die_y1} \
    [format "die %.3f x %.3f um as in the outline table" [um [$die dx]] [um [$die dy]]]
set rows [$block getCoreArea]
lassign [dbu_box $table_core] core_x0 core_y0 core_x1 core_y1
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
check {[$rows xMin] == $core_x0 && [$rows yMin] == $core_y0 && [$rows xMax] == $core_x1 && [$rows yMax] <= $core_y1
    && ($core_y1 - $core_y0) % $row_height == 0} [format "rows fill the table's core, %.3f um wide" [um [$rows dx]]]
set core [odb::Rect]
$core init $core_x0 $core_y0 $core_x1 $core_y1
set ratio [expr {double([$die dx]) / [$die dy]}]
check {abs($ratio - 1.5) < 0.015} [format "die %.2f x %.2f um, 3:2 with the long side south" [um [$die dx]] [um [$die dy]]]

# STARTING UTILIZATION
# The synthesized netlist, SRAMs included, in the table's core. The outline
# holds while this stays within two points of the table's figure.
set netlist [open $::env(CHECK_NETLIST)]
set start_area 0.0
set start_cells 0
set unknown {}
set module_count 0
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*module\s} $line]} {
        incr module_count
        continue
    }
    if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell]} continue
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        dict set unknown $cell 1
        continue
    }
    set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr start_cells
}
close $netlist
if {[dict size $unknown]} {
    stop "the netlist uses cells without LEF: [lrange [dict keys $unknown] 0 4]"
}
if {$module_count != 1 || $start_cells == 0} {
    stop "$::env(CHECK_NETLIST) is not one flat module with cells"
}
set start_utilization [expr {100.0 * $start_area / ([um [$core dx]] * [um [$core dy]])}]
check {abs($start_utilization - $start_target) <= $start_band} [format "starting utilization %.2f%% (%d cells, %.0f um2), %g%% +/- %g" \
    $start_utilization $start_cells $start_area $start_target $start_band]

# SRAMS
set halo [expr {round([setting MACRO_HALO] * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
check {[llength $macros] == $sram_count} "$sram_count SRAMs"
set tops {}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    lappend tops [$box yMax]
    if {[[$inst getMaster] getName] ne $sram_master} {
        fail "$name is a [[$inst getMaster] getName], not a $sram_master"
    }
    if {![$inst isFixed]} {
        fail "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        fail "$name is off the manufacturing grid"
    }
    set pin [$inst findITerm {addr_in[0]}]
    if {$pin eq "NULL"} {
        fail "$name has no addr_in\[0\] pin"
    } else {
        set pin_box [$pin getBBox]
        if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - round(0.012 * $dbu)) % round(0.048 * $dbu)} {
            fail "$name has its pins off the M4 tracks"
        }
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}
check {[llength [lsort -unique $tops]] == 1 && [$core yMax] - [lindex $tops 0] < round(0.1 * $dbu)} "SRAMs in one row along the north edge"

set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
if {$arrangement eq "pairs"} {
    # West to east: the table's two orientations in each pair, lo banks in the west half.
    set index 0
    foreach inst $row {
        set name [$inst getName]
        set orient [$inst getOrient]
        set expected [lindex $orientations [expr {$index % 2}]]
        check {$orient eq $expected} "$name is $orient, pins toward its channel"
        set west [expr {$index < $sram_count / 2}]
        check {[string match *u_lo* $name] == $west} "$name in the [expr {$west ? "west" : "east"}] half"
        incr index
    }
    for {set pair 0} {$pair < $sram_count / 2} {incr pair} {
        set left [[lindex $row [expr {2 * $pair}]] getBBox]
        set right [[lindex $row [expr {2 * $pair + 1}]] getBBox]
        set channel [um [expr {[$right xMin] - [$left xMax]}]]
        check {abs($channel - [setting MACRO_CHANNEL]) < 0.2} [format "pair %d channel %.3f um" $pair $channel]
    }
    for {set pair 1} {$pair < $sram_count / 2} {incr pair} {
        set east [[lindex $row [expr {2 * $pair}]] getBBox]
        set west [[lindex $row [expr {2 * $pair - 1}]] getBBox]
        set gap [expr {[$east xMin] - [$west xMax]}]
        check {$gap == 0} [format "pairs %d and %d abut, gap %.3f um" [expr {$pair - 1}] $pair [um $gap]]
    }
} else {
    # West to east by bank, each SRAM's pin edge facing a column of cells
    # to its west, the columns equal within a site and the last SRAM at the
    # core's east edge.
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set west_edge [$core xMin]
    set columns {}
    set index 0
    foreach inst $row {
        set name [$inst getName]
        set orient [$inst getOrient]
        set box [$inst getBBox]
        check {$orient eq [lindex $orientations 0]} "$name is $orient"
        set bank -1
        regexp {bank\\?\[(\d+)\\?\]} $name -> bank
        check {$bank == $index} "$name is bank $index from the west"
        set pin_box [[$inst findITerm {addr_in[0]}] getBBox]
        check {[$pin_box xMin] == [$box xMin]} "$name has its pins on its west edge"
        lappend columns [expr {[$box xMin] - $halo - $west_edge}]
        set west_edge [expr {[$box xMax] + $halo}]
        incr index
    }
    set narrow [tcl::mathfunc::min {*}$columns]
    set wide [tcl::mathfunc::max {*}$columns]
    check {$wide - $narrow <= $site_width && [um $narrow] >= 4 * [setting MACRO_CHANNEL]} \
        [format "columns of %.3f to %.3f um west of the SRAMs" [um $narrow] [um $wide]]
    check {[$core xMax] - $west_edge >= 0 && [$core xMax] - $west_edge <= $site_width} \
        [format "last SRAM at the east edge, %.3f um to spare" [um [expr {[$core xMax] - $west_edge}]]]
}
if {$arrangement eq "columns"} {
    # Every macro-side register stands in its own SRAM's column.
    set strays 0
    set wrappers 0
    set west_edge [$core xMin]
    foreach sram $row {
        set box [$sram getBBox]
        regsub {[./]u_macro$} [$sram getName] {} wrapper
        set inside 0
        foreach inst [$block getInsts] {
            if {[$inst findITerm CLK] eq "NULL" || [string first "${wrapper}." [$inst getName]] != 0} continue
            if {[$inst getMaster] eq "NULL" || [[$inst getMaster] getType] ne "CORE" || [string match ICG* [[$inst getMaster] getName]]} continue
            set cell [$inst getBBox]
            if {[$cell xMin] >= $west_edge && [$cell xMax] <= [$box xMin] - $halo} {
                incr inside
            } else {
                incr strays
                if {$strays <= 5} {
                    puts "     [$inst getName] lies outside the column of [$sram getName]"
                }
            }
        }
        if {$inside > 0} {
            incr wrappers
        }
        set west_edge [expr {[$box xMax] + $halo}]
    }
    check {$wrappers == $sram_count && $strays == 0} "macro-side registers of $wrappers SRAMs in their columns ($strays outside)"
}

set first [[lindex $row 0] getBBox]
set last [[lindex $row end] getBBox]
check {[$first xMin] - $halo >= [$core xMin] && [$last xMax] + $halo <= [$core xMax]} \
    [format "SRAM row with halos, %.2f um, fits the core width %.2f um" [um [expr {[$last xMax] - [$first xMin] + 2 * $halo}]] [um [$core dx]]]

# KEEP-OUTS
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            incr intruders
            if {$intruders <= 5} {
                puts "     [$inst getName] lies in the halo of [$macro getName]"
            }
        }
    }
}
check {$intruders == 0} "no cell within the SRAM halos ($intruders found)"

# SUPPLY STRAPS
# Each supply layer must carry as many VDD stripes as VSS stripes, so that
# neither net loses a strap at the edge of a narrower core.
foreach layer {M5 M6 M7 M8 M9} {
    set counts {}
    foreach net_name {VDD VSS} {
        set count 0
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer
                        && [$box getWireShapeType] eq "STRIPE"} {
                        incr count
                    }
                }
            }
        }
        lappend counts $count
    }
    lassign $counts vdd vss
    check {$vdd > 0 && $vdd == $vss} "$layer stripes, $vdd of VDD and $vss of VSS"
}

# RAILS BESIDE THE SRAMS
# A row that ends at an SRAM's halo must have an M5 strap of each net within
# 6.5 um of its end, since the macro-side registers crowd there and a rail
# fed from one side drops four times as much over twice the length.
set reach_limit [expr {round(6.5 * $dbu)}]
set rail_ends 0
set far_ends 0
foreach sram $macros {
    set box [$sram getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach side {west east} {
        set end [expr {$side eq "west" ? [$box xMin] - $halo : [$box xMax] + $halo}]
        set has_row 0
        foreach db_row [$block getRows] {
            set row_box [$db_row getBBox]
            if {[$row_box yMin] <= $y && $y < [$row_box yMax]
                && (($side eq "west" && abs([$row_box xMax] - $end) <= round(0.3 * $dbu))
                    || ($side eq "east" && abs([$row_box xMin] - $end) <= round(0.3 * $dbu)))} {
                set has_row 1
                break
            }
        }
        if {!$has_row} continue
        incr rail_ends
        foreach net_name {VDD VSS} {
            set nearest ""
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire getTechLayer] eq "NULL" || [[$wire getTechLayer] getName] ne "M5"
                        || [$wire getWireShapeType] ne "STRIPE" || [$wire yMin] > $y || [$wire yMax] < $y} continue
                    if {$side eq "west" && [$wire xMax] <= $end} {
                        set distance [expr {$end - [$wire xMax]}]
                    } elseif {$side eq "east" && [$wire xMin] >= $end} {
                        set distance [expr {[$wire xMin] - $end}]
                    } else {
                        continue
                    }
                    if {$nearest eq "" || $distance < $nearest} {
                        set nearest $distance
                    }
                }
            }
            if {$nearest eq "" || $nearest > $reach_limit} {
                incr far_ends
                if {$nearest eq ""} {
                    puts [format "     %s rail at the %s halo of %s has no M5 strap on that side" $net_name $side [$sram getName]]
                } else {
                    puts [format "     %s rail at the %s halo of %s ends %.2f um past its last M5 strap" $net_name $side [$sram getName] [um $nearest]]
                }
            }
        }
    }
}
check {$far_ends == 0} "M5 straps of both nets within 6.5 um of each of $rail_ends row ends at an SRAM halo ($far_ends beyond)"

# UTILIZATION
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
check {$utilization >= $start_target && $utilization <= $placed_max} \
    [format "placed utilization %.1f%%, from %g%% at the floorplan to at most %g%%" $utilization $start_target $placed_max]

# THRESHOLD VOLTAGE
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
check {$cells > 0 && $slvt <= 0.28 * $cells} [format "SLVT %d of %d cells, %.1f%%, at most 28%%" $slvt $cells [expr {$cells ? 100.0 * $slvt / $cells : 0}]]

# Flavours by class. The rule binds a layout that the flow routed itself,
# where it is applied after the last repair, and is only reported on others.
source [file join [file dirname [info script]] .. flow vt_classes.tcl]
set classes [pbd_vt_classes $block]
set by_class [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $classes $name]} continue
    dict incr by_class "[dict get $classes $name] [pbd_vt_of [[$inst getMaster] getName]]"
}
set rule [expr {[info exists ::env(CHECK_VT_RULE)] && $::env(CHECK_VT_RULE) eq "1"}]
puts [format "     %-32s %7s %6s %6s %6s %7s" class cells RVT LVT SLVT "SLVT %"]
dict for {class allowed} $::pbd_vt_allowed {
    set counts {}
    foreach flavour {R L SL} {
        lappend counts [expr {[dict exists $by_class "$class $flavour"] ? [dict get $by_class "$class $flavour"] : 0}]
    }
    set total [tcl::mathop::+ {*}$counts]
    puts [format "     %-32s %7d %6d %6d %6d %6.1f%%" $class $total {*}$counts [expr {$total ? 100.0 * [lindex $counts 2] / $total : 0}]]
    if {!$rule} continue
    foreach flavour {R L SL} count $counts {
        if {$count > 0 && $flavour ni $allowed} {
            fail "$count cells of $class are [dict get {R RVT L LVT SL SLVT} $flavour], which the class may not take"
        }
    }
}
if {$rule} {
    pass "every class within its flavours"
}

# PINS
# Pin order as the neighbours give it: the south edge west to east, the west
# edge north to south.
proc port_bits {base} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
            lappend bits [list 0 $name]
        } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> stem index] && $stem eq $base} {
            lappend bits [list $index $name]
        }
    }
    lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}
}

set south {}
foreach {prefix controls} {dmrs {valid sop eop ready} llr {valid sop eop ready} dec {valid sop eop slot carrier ready} dst {valid slot crc_pass ready}} {
    foreach control [concat $controls data] {
        lappend south {*}[port_bits ${prefix}_$control]
    }
}
set west {}
foreach base {clk ahb_hclk rst_n ahb_hresetn scan_en scan_mode scan_in scan_out} {
    lappend west {*}[port_bits $base]
}
foreach signal {hsel haddr htrans hwrite hsize hwdata hready hreadyout hrdata hresp} {
    lappend west {*}[port_bits ahb_$signal]
}

proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        stop "no port $name"
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        return {}
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc check_edge {ports edge axis direction layer} {
    global die
    set previous ""
    set faults 0
    foreach name $ports {
        lassign [pin_box $name] pin_layer x0 y0 x1 y1
        if {$pin_layer eq ""} {
            fail "$name has no pin"
            incr faults
            continue
        }
        set on_edge [expr {$edge eq "south" ? $y0 == [$die yMin] : $x0 == [$die xMin]}]
        if {!$on_edge} {
            fail "$name is not on the $edge edge"
            incr faults
        }
        if {$pin_layer ne $layer} {
            fail "$name is on $pin_layer, not $layer"
            incr faults
        }
        set position [expr {$axis eq "x" ? $x0 : $y0}]
        if {$previous ne "" && ($position - $previous) * $direction <= 0} {
            fail "$name is out of order on the $edge edge"
            incr faults
        }
        set previous $position
    }
    check {$faults == 0} "[llength $ports] pins on the $edge edge in order on $layer"
}
check_edge $south south x 1 [setting PIN_LAYER_SOUTH]
check_edge $west west y -1 [setting PIN_LAYER_WEST]
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
check {$signal_ports == [llength $south] + [llength $west]} "every signal port has its place in the pin order"

# ROUTING LAYERS
set top_signal [layer_index [setting MAX_ROUTING_LAYER]]
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [layer_index [$layer getName]] > $top_signal} {
            incr high_wires
        }
    }
}
check {$high_wires == 0} "no signal wire above [setting MAX_ROUTING_LAYER]"
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no supply net $name"
        continue
    }
    set layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    set layers [lsort [dict keys $layers]]
    check {"M8" in $layers && "M9" in $layers} "$name has its mesh on M8 and M9 ($layers)"
    set pin_layers {}
    foreach pin [[$block findBTerm $name] getBPins] {
        foreach box [$pin getBoxes] {
            dict set pin_layers [[$box getTechLayer] getName] 1
        }
    }
    check {[dict keys $pin_layers] eq "M9"} "$name pins on M9"
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 5} {
                puts "     [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            }
        }
    }
}
check {$unconnected == 0} "every supply pin on a supply net ($unconnected open)"

# SCAN CHAINS
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            return $driver
        }
        if {$kind ne "pin"} {
            return ""
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[is_repeater $cell]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The scan input or output port, or the SI pins, that a net reaches through repeaters.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $cell]
            } elseif {[is_repeater $cell]} {
                set output [[$cell findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chained 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set expected [expr {$chain < 7 ? "clk" : "ahb_hclk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set foreign 0
    set last ""
    set ended ""
    while {$length <= $scan_flops} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $chain splits or stops after $length flops"
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            set ended $object
            break
        }
        incr length
        if {[clock_domain $object] ne $expected} {
            incr foreign
        }
        set last $object
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain stops at [$object getName]"
            break
        }
    }
    check {$ended eq "scan_out\[$chain\]" && $foreign == 0} "chain $chain: $length flops on $expected to $ended"
    if {$last ne ""} {
        lassign [net_driver [[$last findITerm D] getNet]] kind driver
        if {$kind eq "pin" && [string match SDFH* [[[$driver getInst] getMaster] getName]]
            && [clock_domain [$driver getInst]] ne $expected} {
            fail "chain $chain ends on a synchronizer's first stage, [$last getName]"
        }
    }
    incr chained $length
    if {$chain < 7} {
        lappend lengths $length
    }
}
check {$chained == $scan_flops} "$chained of $scan_flops scan flops in the chains"
if {[llength $lengths] == 7} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    check {$longest - $shortest <= 0.02 * $longest} "compute chains balanced, $shortest to $longest flops"
}

if {$failures > 0} {
    puts "$failures faults"
    exit 1
}
puts "floorplan and scan checks passed"
