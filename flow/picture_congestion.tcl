foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL BAND DENSITY
# The rows are cut under the SRAM row and its halo, so their area is the band.
set rows 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy]}]
}
set cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "BAND rows %.0f um2, cells %.0f um2, density %.1f%%" [expr {$rows / $dbu / $dbu}] [expr {$cells / $dbu / $dbu}] \
    [expr {100 * $cells / $rows}]]

# GLOBAL ROUTE
# The flow's layers and its 25% track derate.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -allow_congestion -verbose

# CONGESTION MAP
# The heat map is filled only in a session with the GUI, which cannot save
# an image offscreen, so its cells and the SRAM outlines are written out and
# drawn by scripts/congestion_png.py.
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::dump_heatmap Routing $::env(CONGESTION_MAP)
set outlines [open $::env(CONGESTION_MAP).outlines w]
set die [$block getDieArea]
puts $outlines [format "die %.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $outlines [format "macro %.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
}
close $outlines
