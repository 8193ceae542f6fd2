set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
set orientations [split $::env(PBD_SRAM_ORIENTATIONS) ,]

# SRAMS BY PART AND BANK
# A bank's index is the first index in the SRAM's name. A bank of two macros
# holds the word's low and high halves, u_lo and u_hi, which go to the west
# and east halves of the row.
set srams {}
foreach inst [find_macros] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $::env(PBD_SRAM_MASTER)} {
        utl::error FLW 714 "macro $name is a [[$inst getMaster] getName], not a $::env(PBD_SRAM_MASTER)"
    }
    if {![regexp {bank\\?\[(\d+)\\?\]} $name -> bank]} {
        utl::error FLW 711 "SRAM $name is in no bank"
    }
    set part [regexp {[./]u_hi[./]} $name]
    lappend srams [list $part $bank $inst]
}
set order [lsort -integer -index 0 [lsort -integer -index 1 $srams]]
if {[llength $order] != $::env(PBD_SRAM_COUNT)} {
    utl::error FLW 712 "expected $::env(PBD_SRAM_COUNT) SRAMs, found [llength $order]"
}
set count [llength $order]

# ROW WIDTH
set master [[lindex $order 0 2] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set core_width [expr {[$core xMax] - [$core xMin]}]
switch $::env(PBD_SRAM_ARRANGEMENT) {
    pairs {
        # Mirrored pairs, pin edges facing a common channel, back edges abutting.
        set row [expr {$count / 2 * (2 * $width + $channel)}]
    }
    columns {
        # Each SRAM's pin edge faces a column of cells to its west, and the
        # last one stands at the core's east edge.
        set row [expr {$count * ($width + 2 * $halo)}]
    }
    default {
        utl::error FLW 715 "no SRAM arrangement $::env(PBD_SRAM_ARRANGEMENT)"
    }
}
if {$core_width < $row + 2 * $halo} {
    utl::error FLW 713 [format "core width %.2f um is less than the SRAM row with halos, %.2f um" \
        [expr {double($core_width) / $dbu}] [expr {double($row + 2 * $halo) / $dbu}]]
}

# NORTH EDGE ROW
# The pins sit on M4 tracks when the SRAM is placed so that its first pin's
# centre is on the M4 pitch.
set m4 [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_pitch [expr {round(0.048 * $dbu)}]
set first_track [lindex [$m4 getGridY] 0]
set top [expr {[$core yMax] - $height}]

proc snap_up {x origin step} {
    expr {$origin + (($x - $origin + $step - 1) / $step) * $step}
}

# The placer may snap an SRAM's pins onto the tracks itself, upward too, so
# an SRAM that ends above the core steps down a track pitch.
proc place_sram {inst x y orientation} {
    global dbu first_track track_pitch core
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -orientation $orientation
        set box [$inst getBBox]
        set pin [[$inst findITerm {addr_in[0]}] getBBox]
        set offset [expr {(([$pin yMin] + [$pin yMax]) / 2 - $first_track) % $track_pitch}]
        if {$offset == 0 && [$box yMax] <= [$core yMax]} {
            return
        }
        set y [expr {[$box yMin] - ($offset != 0 ? $offset : $track_pitch)}]
        $inst setPlacementStatus PLACED
    }
    utl::error FLW 716 "SRAM [$inst getName] finds no place on the M4 tracks inside the core"
}

if {$::env(PBD_SRAM_ARRANGEMENT) eq "pairs"} {
    # West to east: the low halves by bank, then the high halves.
    set x [snap_up [expr {[$core xMin] + ($core_width - $row) / 2}] [$core xMin] $site_width]
    for {set pair 0} {$pair < $count / 2} {incr pair} {
        place_sram [lindex $order [expr {2 * $pair}] 2] $x $top [lindex $orientations 0]
        set x [snap_up [expr {$x + $width + $channel}] [$core xMin] $site_width]
        place_sram [lindex $order [expr {2 * $pair + 1}] 2] $x $top [lindex $orientations 1]
        # The next pair abuts exactly. Snapped to the site, it left 20 nm between
        # the two macros' full-height M4 obstructions, under the M4 spacing.
        set x [expr {$x + $width}]
    }
} else {
    # West to east by bank, with equal columns.
    set column [expr {($core_width - $row) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        set x [expr {[$core xMin] + ($index + 1) * $column + $index * ($width + 2 * $halo) + $halo}]
        set x [expr {$x - ($x - [$core xMin]) % $site_width}]
        place_sram [lindex $order $index 2] $x $top [lindex $orientations 0]
    }
}

set low [$core yMax]
foreach entry $order {
    set inst [lindex $entry 2]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set low [expr {min($low, [$box yMin])}]
    puts [format "SRAM %-45s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# KEEP-OUT
# With pairs, cells stay out of the SRAM band, its channels and its halos.
# With columns, the cells fill the columns up to the halos.
if {$::env(PBD_SRAM_ARRANGEMENT) eq "pairs"} {
    odb::dbBlockage_create $block [$core xMin] [expr {$low - $halo}] [$core xMax] [$core yMax]
}
