set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# Each flop takes the scan twin of its drive and threshold. ASAP7 has no scan
# flop with an asynchronous reset, so the reset synchronizer flops stay plain.
# SI stays open until the chains are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $name -> drive threshold]} {
        if {[string match DFF* $name]} {
            lappend kept [$inst getName]
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    if {$scan_master eq "NULL"} {
        utl::error FLW 721 "no scan twin for $name"
    }

    set instance_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $instance_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

utl::info FLW 722 "$swapped flops swapped to scan flops, [llength $kept] left out: [lsort $kept]"

# The swap made new instances, and the exceptions that named the old ones
# were dropped with them.
read_sdc $::env(PBD_SDC)
