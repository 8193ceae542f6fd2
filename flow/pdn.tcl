# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# With the SRAMs in columns, the cell columns between them end at a macro's
# halo. The M5 pairs are then centred on the first column, so that no rail
# there runs more than about 6 um past its last strap. At the grades' offset
# the last 9.7 um of each column was fed from one side (drop 2.54%).
set m5_offset 2.0
if {$::env(PBD_SRAM_ARRANGEMENT) eq "columns"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set first_sram [lindex [lsort -integer -index 0 [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        list [[$inst getBBox] xMin] $inst
    }]] 0 1]
    set column [expr {double([[$first_sram getBBox] xMin] - [[$block getCoreArea] xMin]) / $dbu - $::env(MACRO_HALO)}]
    set m5_offset [expr {round(100 * ($column - 10.8 - 0.312) / 2) / 100.0}]
}
utl::info FLW 762 [format "M5 pairs from %.2f um into the core" $m5_offset]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
# Sparse M7 straps carry M6 up to the mesh, as M6 and M8 run the same way.
# The pairs start 8 um into the core, unless the last pair would then end
# outside it with only its first net. The pairs then move west by the
# shortfall and 0.2 um, so that both nets keep their last strap.
set block [ord::get_db_block]
set core_width [expr {double([[$block getCoreArea] dx]) / [$block getDbUnitsPerMicron]}]
set m7_offset 8.0
set m7_pair [expr {2 * 0.544 + 0.3}]
set m7_remainder [expr {fmod($core_width - $m7_offset, 21.6)}]
if {$m7_remainder > 0.544 && $m7_remainder < $m7_pair} {
    set m7_offset [expr {$m7_offset - ($m7_pair - $m7_remainder) - 0.2}]
}
utl::info FLW 761 [format "M7 straps from %.3f um into the core" $m7_offset]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.3 -pitch 21.6 -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cut pitches above M6 break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# Dense M5 straps cross the SRAMs' M4 supply pins. With the core grid's M5
# pitch alone, one strap of each net crossed a macro, and its few M5 to M6
# vias and the M4 pins behind them dropped 28 mV (4%) at the SRAM.
define_pdn_grid -name sram -macro -cells $::env(PBD_SRAM_MASTER) -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 0.168 -pitch 3.6 -offset 0.9
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
