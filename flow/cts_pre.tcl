# Before the clock trees: the plan in the specification, section "Clock
# trees".

# CLOCK WIRES
# The trees route on M4 to M7. The platform's clock wire figure averages the
# lower layers and is nearly three times M5's resistance, which makes the
# tree builder put buffers closer together than the wires need.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The SRAMs and their clock gates leave the tree while it is built, so
# that the builder does not give them a tree of their own. post_cts.tcl feeds
# each gate from the tree a level or more above the leaves of its macro-side
# registers, with a buffer between gate and macro.
set block [ord::get_db_block]
set ::pbd_srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PBD_SRAM_MASTER)} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 721 "SRAM [$inst getName] has no clock"
    }
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
        utl::error FLW 723 "SRAM [$inst getName] is not clocked by a gate of its own"
    }
    lappend ::pbd_srams [list [$inst getName] [$gate getName]]
    $pin disconnect
    [$gate findITerm CLK] disconnect
}
if {[llength $::pbd_srams] != $::env(PBD_SRAM_COUNT)} {
    utl::error FLW 722 "expected $::env(PBD_SRAM_COUNT) SRAMs, found [llength $::pbd_srams]"
}
puts "SRAM clock pins and gates taken off the tree: [llength $::pbd_srams]"
