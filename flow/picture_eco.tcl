foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)

# Only the nets that the patch rerouted keep their wires in this copy, and
# the supply mesh is left out.
set record [open $::env(ECO_RECORD)]
set rerouted {}
while {[gets $record line] >= 0} {
    if {[lindex $line 0] eq "REROUTED"} {
        lappend rerouted [lindex $line 1]
    }
}
close $record
if {[llength $rerouted] == 0} {
    puts "FAIL $::env(ECO_RECORD) lists no rerouted net"
    exit 1
}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getName] in $rerouted} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
save_image -area $::env(PICTURE_AREA) -resolution 0.06 $::env(PICTURE)
