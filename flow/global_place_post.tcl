# After global placement: the scan enable tree, then the spare cells.
source $::env(FLOW_SCRIPTS)/scan_enable.tcl
source $::env(FLOW_SCRIPTS)/spares.tcl
