# Before the clock trees: the plan in the specification, section "Clock
# trees".

# CLOCK WIRES
# The trees route on M4 to M7. The platform's clock wire figure averages the
# lower layers and is nearly three times M5's resistance, which makes the
# tree builder put buffers closer together than the wires need.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The eight SRAMs leave the tree while it is built, so that the builder does
# not give them a tree of their own. post_cts.tcl hangs each one a buffer
# level above the leaves of its own macro-side registers.
set block [ord::get_db_block]
set ::pbd_srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 721 "SRAM [$inst getName] has no clock"
    }
    lappend ::pbd_srams [list [$inst getName] [$net getName]]
    $pin disconnect
}
if {[llength $::pbd_srams] != 8} {
    utl::error FLW 722 "expected eight SRAMs, found [llength $::pbd_srams]"
}
puts "SRAM clock pins taken off the tree: [llength $::pbd_srams]"
