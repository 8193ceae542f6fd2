# After global placement: the scan enable tree, the SRAM control registers,
# then the spare cells.
source $::env(FLOW_SCRIPTS)/scan_enable.tcl
source $::env(FLOW_SCRIPTS)/sram_guides.tcl
source $::env(FLOW_SCRIPTS)/spares.tcl
