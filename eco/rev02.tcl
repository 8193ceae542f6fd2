# Register revision 0x02 on the routed layout of release 1.1. The nets are
# named as that layout names them, each with the cell kind that drives it.

# AHB CONES
set ready [eco::inst {u_ahb_regs.ahb_hreadyout$_SDFF_PP1_}]
set response [eco::inst {u_ahb_regs.ahb_hresp$_DFF_P_}]
set write_pending [eco::inst {u_ahb_regs.write_pending$_SDFF_PP0_}]
set read_data_0 [eco::inst {u_ahb_regs.ahb_hrdata[0]$_SDFF_PP0_}]
set read_data_1 [eco::inst {u_ahb_regs.ahb_hrdata[1]$_SDFF_PP0_}]

set error [eco::net _36900_ AND4x1_*]          ;# address phase, not legal
set write [eco::pin_net $write_pending D]      ;# address phase, legal, write
set id [eco::net _10182_ AND2x2_*]             ;# haddr[11:2] = ID
set not_id [eco::net _10183_ INVx1_*]
set cfgst [eco::net _10166_ AND2x2_*]          ;# haddr[11:2] = CFGST
set not_counters [eco::net _08744_ AO221x1_*]  ;# haddr[11:2] outside OCC to ERR
set data_0 [eco::pin_net $read_data_0 D]       ;# read qualifier, read data
set data_1 [eco::pin_net $read_data_1 D]

# The response registers' data inputs: NAND2(reset, error) and
# AO32(reset, hresp, not hreadyout, reset, error).
set ready_gate [[eco::driver [eco::pin_net $ready D]] getInst]
set response_gate [[eco::driver [eco::pin_net $response D]] getInst]
set reset [eco::pin_net $ready_gate A]
if {[eco::pin_net $ready_gate B] ne $error || [eco::pin_net $response_gate B2] ne $error
    || [eco::pin_net $response_gate B1] ne $reset || [llength [eco::loads $error]] != 2} {
    utl::error ECO 20 "the response registers are not fed as this patch expects"
}

# ERROR ON WRITES TO READ-ONLY REGISTERS
# The refused write still sets write_pending, which no register decodes at
# these addresses, so it has no effect.
set id_or_cfgst [eco::gate registers nor2x1 eco_rev02_not_id_cfgst \
    [list A $id B $cfgst]]
set read_only [eco::gate registers nand2x1 eco_rev02_read_only \
    [list A $id_or_cfgst B $not_counters]]
set new_error [odb::dbNet_create [eco::block] eco_rev02_error]
eco::move_loads $error $new_error
set error_gate [eco::spare registers ao22x1 [eco::centre [list [eco::driver $write] [eco::driver $error] \
    [eco::iterm $ready_gate B] [eco::iterm $response_gate B2]]]]
eco::connect $error_gate A1 $write
eco::connect $error_gate A2 $read_only
eco::connect $error_gate B1 $error
eco::connect $error_gate B2 $error
eco::connect $error_gate Y $new_error

# ERROR AT THE FIRST EDGE AFTER RELEASE
# The retimed reset no longer masks the error term.
eco::connect $ready_gate A $new_error
eco::connect $response_gate B1 $new_error

# ID[7:0] = 0x02
# An ID read moves bit 0 to bit 1.
set new_data_0 [eco::gate registers ao22x1 eco_rev02_hrdata_0 \
    [list A1 $data_0 A2 $not_id B1 0 B2 0]]
set new_data_1 [eco::gate registers ao22x1 eco_rev02_hrdata_1 \
    [list A1 $data_0 A2 $id B1 $data_1 B2 $data_1]]
eco::connect $read_data_0 D $new_data_0
eco::connect $read_data_1 D $new_data_1

# ERR WITHOUT STRAY STATUSES
# The register's data input is NOR2(reset, sum). The adder's outputs are
# inverted, so its inputs are the error terms in true polarity, and the
# stray input tied low reads as no stray status.
set sum_gate [[eco::driver [eco::pin_net [eco::inst {u_hyp_mgr.increment_err[0]$_SDFF_PP0_}] D]] getInst]
set adder [[eco::driver [eco::pin_net $sum_gate B]] getInst]
if {![string match FAx1_* [[$adder getMaster] getName]]} {
    utl::error ECO 21 "increment_err\[0\] is not fed by a full adder"
}
set stray_cell [[eco::driver [eco::pin_net $adder A]] getInst]
if {![string match AND3x1_* [[$stray_cell getMaster] getName]]} {
    utl::error ECO 22 "the adder's stray input is not the stray term"
}
eco::tie_low $adder A manager
eco::retire $stray_cell manager
