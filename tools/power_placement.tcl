# Before global placement of a grade with power recovery (specification,
# "Power recovery of the 1.25 GHz grade"): laypnr's placement weighs the
# power of a test of the ports, here the workload run's first 2,048 compute
# cycles of full load, and with an area-per-power price of 1 it also lines
# registers up for their clock. The setting ends with the session, so the
# repairs after the clock tree go by slack and area as before.
if {![info exists ::env(PBD_POWER_VCD)] || ![file readable $::env(PBD_POWER_VCD)]} {
    utl::error FLW 770 "power-driven placement needs the ports' activity (PBD_POWER_VCD)"
}
set_power_test -input_vcd $::env(PBD_POWER_VCD) -scope mieres_pbd_tb/dut
set_opt_config -area_per_power 1
