# SRAM CONTROL REGISTERS
# In the compact outline the timing-driven placer left the address and
# control registers of some SRAMs 65 um east of their pins, and that class
# fell below its margin. Where the outline asks for it, each SRAM's address,
# enable and write-enable registers, with the inverters between them and its
# pins, go to the foot of its pin channel before legalization. Their own
# inputs come from full register stages of the combiner and manager. With
# the SRAMs in columns, the write data registers go to their pins too, each
# at its pin's height beside the pin edge, and so do the control registers:
# the placer had put 40 of bank 0's write data registers on the far side of
# the macro.
if {$::env(PBD_SRAM_GUIDES) eq "1"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
    set moved 0
    foreach sram [$block getInsts] {
        if {[[$sram getMaster] getName] ne $::env(PBD_SRAM_MASTER)} continue
        set box [$sram getBBox]
        set pin_box [[$sram findITerm {addr_in[0]}] getBBox]
        set east [expr {[$pin_box xMax] == [$box xMax]}]
        set pin_x [expr {$east ? [$box xMax] : [$box xMin]}]
        set toward [expr {$east ? 1 : -1}]
        set x [expr {$pin_x + $toward * round(1.0 * $dbu)}]
        set y [expr {[$box yMin] - $halo - round(1.0 * $dbu)}]
        set columns [expr {$::env(PBD_SRAM_ARRANGEMENT) eq "columns"}]
        set pins {^(addr_in|ce_in|we_in)}
        if {$columns} {
            set pins {^(addr_in|ce_in|we_in|wd_in)}
            set x [expr {$pin_x + $toward * ($halo + round(2.0 * $dbu))}]
        }
        foreach iterm [$sram getITerms] {
            if {![regexp $pins [[$iterm getMTerm] getName]]} continue
            if {$columns} {
                set pin [$iterm getBBox]
                set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            }
            set net [$iterm getNet]
            set cells {}
            set register ""
            for {set depth 0} {$depth < 4 && $net ne "NULL" && $register eq ""} {incr depth} {
                set driver ""
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
                if {$driver eq ""} break
                if {[$driver findITerm CLK] ne "NULL"} {
                    set register $driver
                } elseif {[$driver findITerm A] ne "NULL" && [llength [$driver getITerms]] <= 4} {
                    lappend cells $driver
                    set net [[$driver findITerm A] getNet]
                } else {
                    break
                }
            }
            if {$register eq ""} {
                utl::error FLW 771 "no register alone behind [$sram getName]/[[$iterm getMTerm] getName]"
            }
            foreach inst [concat $register $cells] {
                $inst setLocation $x $y
                incr moved
            }
        }
    }
    utl::info FLW 772 "$moved SRAM input registers and their inverters moved to their pins"
}
