# What the chip team holds of the floor plan, as plain text: outline, core,
# SRAM places and every pin shape, signal and supply, in a fixed order.
foreach name {VIEW_LEFS VIEW_DEF VIEW_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
foreach file [concat $::env(VIEW_LEFS) $::env(VIEW_DEF)] {
    if {![file readable $file] || [file size $file] == 0} {
        puts "FAIL cannot read $file"
        exit 1
    }
}
foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
read_def $::env(VIEW_DEF)
set block [ord::get_db_block]
set lines {}

# OUTLINE
set die [$block getDieArea]
lappend lines [format "die %d %d %d %d" [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core [$block getCoreArea]
lappend lines [format "core %d %d %d %d" [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# SRAMS
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    lassign [$inst getOrigin] x y
    lappend srams [format "macro %s %s %d %d %s %s" [$inst getName] [[$inst getMaster] getName] $x $y \
        [$inst getOrient] [$inst getPlacementStatus]]
}
if {[llength $srams] != $::env(PBD_SRAM_COUNT)} {
    puts "FAIL [llength $srams] SRAMs found, not $::env(PBD_SRAM_COUNT)"
    exit 1
}
lappend lines {*}[lsort $srams]

# PINS
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pins [format "pin %s %s %s %s %d %d %d %d" [$bterm getName] [$bterm getSigType] [$bterm getIoType] \
                [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {[llength $pins] < 515} {
    puts "FAIL only [llength $pins] pin shapes found"
    exit 1
}
lappend lines {*}[lsort $pins]

set out [open $::env(VIEW_OUT) w]
puts $out [join $lines \n]
close $out
puts "floor plan view: [llength $srams] SRAMs, [llength $pins] pin shapes"
