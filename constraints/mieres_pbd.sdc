# MODE
# The flow mode is func with scan_en left free, so that placement and repair
# also see the shift paths.
set mode func
if {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
}
set shift [expr {$mode eq "shift"}]

# SPEED GRADES
# Times in ps and loads in fF, as the kit's libraries count them. Each grade
# gives the compute period and the south edge's functional budgets, which
# keep their share of the period.
set grades {
    1125 {period 889 dmrs 400 llr 356 status 444 outputs 400}
    1250 {period 800 dmrs 360 llr 320 status 400 outputs 360}
}
if {![info exists ::env(PBD_GRADE)] || ![dict exists $grades $::env(PBD_GRADE)]} {
    error "PBD_GRADE must name a speed grade: [dict keys $grades]"
}
set grade [dict get $grades $::env(PBD_GRADE)]
set grade_period [dict get $grade period]

# CLOCKS
set compute_period [expr {$shift ? 10000 : $grade_period}]
set fabric_period [expr {$shift ? 10000 : 4000}]
create_clock -name clk -period $compute_period [get_ports clk]
create_clock -name ahb_hclk -period $fabric_period [get_ports ahb_hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their arcs carry 10% either way.
# Each layout links one of the two masters.
set sram_lib_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram_256x128}]
if {[llength $sram_lib_cells] == 0} {
    error "no SRAM library cell to derate"
}
set_timing_derate -early 0.90 -cell_delay $sram_lib_cells
set_timing_derate -late 1.10 -cell_delay $sram_lib_cells

# TEST MODES
if {$mode eq "func"} {
    # Functional mode: no shift, resets and clock gates under logic control.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: test mode off.
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$shift} {
    # Shift mode: test mode holds both synchronized resets inactive. Scan
    # enable stays free, so that its tree is timed at the shift rate.
    set_case_analysis 1 [get_ports scan_mode]
} else {
    # Test mode is static in both modes that are signed off, so the flow
    # times no path from it.
    set_case_analysis 0 [get_ports scan_mode]
}

# DRIVERS AND LOADS
set south_outputs [get_ports {dmrs_ready llr_ready dec_valid dec_sop dec_eop dec_slot* dec_carrier* dec_data* dst_ready}]
set west_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# The neighbours' 5 fF hold in functional mode, and in shift the tester loads
# every pin with 10 fF.
set_load [expr {$shift ? 10 : 5}] $south_outputs
set_load 10 $west_outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival ahb_hclk]

# DMRS, LLR, decoder and status buses on clk
set dmrs_inputs [get_ports {dmrs_valid dmrs_sop dmrs_eop dmrs_data*}]
set llr_inputs [get_ports {llr_valid llr_sop llr_eop llr_data*}]
set status_inputs [get_ports {dec_ready dst_valid dst_slot* dst_crc_pass}]
set south_inputs [concat $dmrs_inputs $llr_inputs $status_inputs]
if {$shift} {
    set_input_delay {*}$compute -max 4000 $south_inputs
    set_output_delay {*}$compute -max 4000 $south_outputs
} else {
    set_input_delay {*}$compute -max [dict get $grade dmrs] $dmrs_inputs
    set_input_delay {*}$compute -max [dict get $grade llr] $llr_inputs
    set_input_delay {*}$compute -max [dict get $grade status] $status_inputs
    set_output_delay {*}$compute -max [dict get $grade outputs] $south_outputs
}
set_input_delay {*}$compute -min 0 $south_inputs
set_output_delay {*}$compute -min 0 $south_outputs

# AHB-Lite on ahb_hclk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set ahb_budget [expr {$shift ? 4000 : 2000}]
set_input_delay {*}$fabric -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports, chains 0 to 6 on clk and chain 7 on ahb_hclk
set share [expr {$shift ? 0.4 : 0.5}]
set compute_scan [expr {$share * $compute_period}]
set fabric_scan [expr {$share * $fabric_period}]
set compute_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set compute_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$compute -max $compute_scan $compute_scan_in
set_input_delay {*}$compute -min 0 $compute_scan_in
set_output_delay {*}$compute -max $compute_scan $compute_scan_out
set_output_delay {*}$compute -min 0 $compute_scan_out
set_input_delay {*}$fabric -max $fabric_scan [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max $fabric_scan [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# Scan enable and test mode reach both domains
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$compute -max $compute_scan -add_delay $test_controls
set_input_delay {*}$compute -min 0 -add_delay $test_controls
set_input_delay {*}$fabric -max $fabric_scan -add_delay $test_controls
set_input_delay {*}$fabric -min 0 -add_delay $test_controls
if {$mode eq "flow"} {
    # Scan enable is timed across domains only in the shift mode, where both
    # clocks have one period. Here the compute and fabric periods would pair
    # unrelated edges.
    set_false_path -from [get_clocks ahb_hclk] -through [get_ports scan_en] -to [get_clocks clk]
    # As above, for the other clock.
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ahb_hclk]
    # Scan enable moves only at the shift rate, and the shift mode signs its
    # tree off with 6000 ps after the 4000 ps port budget. Seven compute
    # periods less the largest south budget give 5779 ps at 889 ps and 5200
    # ps at 800 ps, both tighter, so that repair builds the tree the shift
    # mode checks.
    set_multicycle_path 7 -setup -from [get_ports scan_en] -to [get_clocks clk]
    # Hold stays at the launch edge.
    set_multicycle_path 6 -hold -from [get_ports scan_en] -to [get_clocks clk]
    # On the fabric clock, two periods less its 2000 ps budget give the same
    # 6000 ps.
    set_multicycle_path 2 -setup -from [get_ports scan_en] -to [get_clocks ahb_hclk]
    # Hold stays at the launch edge.
    set_multicycle_path 1 -hold -from [get_ports scan_en] -to [get_clocks ahb_hclk]
}

# RESETS
# Both resets are asserted asynchronously and reach only their synchronizer,
# so they get a one-period bound and no hold check.
set_max_delay $grade_period -ignore_clock_latency -from [get_ports {rst_n ahb_hresetn}]
# Asynchronous reset inputs have no hold requirement.
set_false_path -hold -from [get_ports {rst_n ahb_hresetn}]

# CROSSINGS
# Synchronizer first stages take a level from the other clock. A bound of one
# compute period keeps the crossing well inside the synchronizer's settling
# time, and hold has no meaning between asynchronous clocks.
set from_fabric [get_pins {u_hyp_mgr.u_sync_cfg_ack.meta*/D u_hyp_mgr.u_sync_snap_req.meta*/D}]
set from_compute [get_pins {u_ahb_regs.u_sync_cfg_req.meta*/D u_ahb_regs.u_sync_cfg_held.meta*/D u_ahb_regs.u_sync_snap_ack.meta*/D}]
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks ahb_hclk] -to $from_fabric
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks clk] -to $from_compute
# Synchronizer input, no hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks ahb_hclk] -to $from_fabric
# Synchronizer input, no hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to $from_compute

# The holding registers are loaded before the acknowledge rises and stay
# until the request falls, and the other side samples them only once its
# synchronizer shows the acknowledge. These paths get the same bound.
set config_hold [get_cells u_ahb_regs.cfg_hold*]
set snapshot_hold [get_cells u_hyp_mgr.snap_hold*]
set_max_delay $grade_period -ignore_clock_latency -from $config_hold -to [get_clocks clk]
set_max_delay $grade_period -ignore_clock_latency -from $snapshot_hold -to [get_clocks ahb_hclk]
# Qualified crossing, no hold check between asynchronous clocks.
set_false_path -hold -from $config_hold -to [get_clocks clk]
# Qualified crossing, no hold check between asynchronous clocks.
set_false_path -hold -from $snapshot_hold -to [get_clocks ahb_hclk]
