export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS := $(PROJECT_DIR)/flow

# DESIGN
export DESIGN_NAME = mieres_pbd
export DESIGN_NICKNAME = mieres_pbd
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/mieres_pbd.sdc
export SDC_MODE = flow
# The flow unsets SDC_FILE after synthesis, so hooks read the constraints
# under this name.
export PBD_SDC = $(SDC_FILE)

# LIBRARIES
# LVT first: it gives the taps, fill and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
# The SRAM master and its arrangement come from the memory table by PBD_MEMORY.
MEMORY_TABLE = $(PROJECT_DIR)/flow/memories.txt
MEMORY_ROW := $(shell awk -v name=$(or $(PBD_MEMORY),$(error PBD_MEMORY is not set)) '$$1 == name' $(MEMORY_TABLE))
export PBD_SRAM_MASTER = $(or $(word 2,$(MEMORY_ROW)),$(error no memory $(PBD_MEMORY) in $(MEMORY_TABLE)))
export PBD_SRAM_COUNT = $(word 3,$(MEMORY_ROW))
export PBD_SRAM_ARRANGEMENT = $(word 4,$(MEMORY_ROW))
export PBD_SRAM_ORIENTATIONS = $(word 5,$(MEMORY_ROW))
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(PBD_SRAM_MASTER).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(PBD_SRAM_MASTER).lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# DFFHQx4 has no scan twin. The platform sets this list after us, hence override.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export DONT_USE_CELLS

# FLOORPLAN
# The die and core boxes come from the outline table by PBD_OUTLINE: the
# grades' outline frozen with the RTL, or the area-reduced derivative's.
OUTLINE_TABLE = $(PROJECT_DIR)/flow/outlines.txt
OUTLINE_ROW := $(shell awk -v name=$(or $(PBD_OUTLINE),$(error PBD_OUTLINE is not set)) '$$1 == name' $(OUTLINE_TABLE))
export DIE_AREA = $(or $(wordlist 2,5,$(OUTLINE_ROW)),$(error no outline $(PBD_OUTLINE) in $(OUTLINE_TABLE)))
export CORE_AREA = $(wordlist 6,9,$(OUTLINE_ROW))
# Either the outline or the memory can ask for the SRAM control registers to
# be placed at their pin channels.
export PBD_SRAM_GUIDES = $(if $(filter 1,$(word 13,$(OUTLINE_ROW)) $(word 6,$(MEMORY_ROW))),1,0)
# Pins are placed in the floorplan step. With this hook set, the flow's own
# pin placer leaves them there.
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_HALO = 2
export MACRO_CHANNEL = 5
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PIN_LAYER_SOUTH = M5
export PIN_LAYER_WEST = M4
# The 42 um SRAM row and twice its halo: the west pins of every released
# abstract end this far below the core's top.
export PIN_WEST_CLEARANCE = 46

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl
# With power recovery, global placement weighs the power of the ports'
# activity in the workload run (the router's hook, in its own folder).
ifeq ($(PBD_POWER_RECOVERY),1)
export PRE_GLOBAL_PLACE_TCL = $(PNR_POWER_PLACEMENT_TCL)
endif
export TNS_END_PERCENT = 100

# CLOCK TREE
# The plan is in the specification, section "Clock trees". The tree
# builder's own options (buffers only, bounded skew) come with the router.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export CTS_ARGS = $(PNR_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# Repair stops at zero slack without a margin, so a small change in placement
# moves the worst path freely. A layout with spare cells and gated SRAM clocks
# came out 20 ps below release 1.0 that way.
export SETUP_SLACK_MARGIN = 40
# Power recovery spends the setup slack beyond 25 ps from the clock tree on:
# sign-off must leave 20 ps as room for a later metal ECO (specification,
# "Power recovery of the 1.25 GHz grade"), and read about what global route
# read on the first attempts. The repair at the floorplan keeps 40 ps: short of
# it, the router sizes every cell for slack and area, which gives 4,200 of
# synthesis's inverters the smallest size.
ifeq ($(PBD_POWER_RECOVERY),1)
export PBD_RECOVERY_SETUP_MARGIN = 25
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_pre.tcl
endif

# GLOBAL ROUTE
# The threshold-voltage rule by class is applied after the last repair.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_post.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_pre.tcl
