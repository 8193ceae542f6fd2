foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)

# The mesh on M8 and M9 would hide the floorplan, so this copy drops it.
foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {M8 M9}} {
                odb::dbSBox_destroy $box
            }
        }
    }
}
save_image -resolution 0.22 $::env(PICTURE)
