set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]

# SRAMS BY BANK AND HALF
set lo {}
set hi {}
foreach inst [find_macros] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    if {![regexp {gen_bank\\?\[(\d+)\\?\][./]u_(lo|hi)[./]} $name -> bank half]} {
        utl::error FLW 711 "SRAM $name is in no bank"
    }
    lappend $half [list $bank $inst]
}
set lo [lsort -integer -index 0 $lo]
set hi [lsort -integer -index 0 $hi]
if {[llength $lo] != 4 || [llength $hi] != 4} {
    utl::error FLW 712 "expected four lo and four hi SRAMs, found [llength $lo] and [llength $hi]"
}

# ROW WIDTH
# Four mirrored pairs, pin edges facing a common channel, back edges abutting.
set master [[lindex $lo 0 1] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set row [expr {4 * (2 * $width + $channel)}]
set core_width [expr {[$core xMax] - [$core xMin]}]
if {$core_width < $row + 2 * $halo} {
    utl::error FLW 713 [format "core width %.2f um is less than the SRAM row with halos, %.2f um; place two rows per half" \
        [expr {double($core_width) / $dbu}] [expr {double($row + 2 * $halo) / $dbu}]]
}

# NORTH EDGE ROW
# The pins sit on M4 tracks when the SRAM's lower edge is on the M4 pitch.
set m4 [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set pin_offset [expr {round(0.060 * $dbu)}]
set track_pitch [expr {round(0.048 * $dbu)}]
set first_track [lindex [$m4 getGridY] 0]
set y [expr {[$core yMax] - $height}]
set y [expr {$y - (($y + $pin_offset - $first_track) % $track_pitch)}]

proc snap_up {x origin step} {
    expr {$origin + (($x - $origin + $step - 1) / $step) * $step}
}

# West to east: lo banks 0 and 1, lo banks 2 and 3, hi banks 0 and 1, hi banks 2 and 3.
set order [concat $lo $hi]
set x [snap_up [expr {[$core xMin] + ($core_width - $row) / 2}] [$core xMin] $site_width]
for {set pair 0} {$pair < 4} {incr pair} {
    set left [lindex $order [expr {2 * $pair}] 1]
    set right [lindex $order [expr {2 * $pair + 1}] 1]
    place_macro -macro_name [$left getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -orientation MY
    set x [snap_up [expr {$x + $width + $channel}] [$core xMin] $site_width]
    place_macro -macro_name [$right getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -orientation R0
    # The next pair abuts exactly. Snapped to the site, it left 20 nm between
    # the two macros' full-height M4 obstructions, under the M4 spacing.
    set x [expr {$x + $width}]
}

foreach entry $order {
    set inst [lindex $entry 1]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "SRAM %-45s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# KEEP-OUT
# Cells stay out of the SRAM band, its channels and its halos.
odb::dbBlockage_create $block [$core xMin] [expr {$y - $halo}] [$core xMax] [$core yMax]
