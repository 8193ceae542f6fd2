SYNTHESIS := gatesyn
PNR_EXE := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck

# SYNTHESIS
# $(1) output folder, $(2) LANES or empty for the RTL's default
define synthesize
	mkdir -p $(1)
	SYNTH_OUT=$(abspath $(1)) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_FILES="$(abspath $(RTL_FILES))" SYNTH_LANES="$(2)" SYNTH_DEFINES="$(RTL_DEFINES)" \
	SYNTH_SDC=$(abspath $(SDC)) SDC_MODE=flow \
	$(SYNTHESIS) --run-record $(abspath $(1))/record.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
endef

# LAYOUT
# The flow runs its OpenROAD steps in laypnr. A database of laypnr reaches
# OpenROAD and the sign-off command only as DEF.
# Its steps must run one after another, whatever -j the caller gave.
# laypnr's tree builder takes -no_inverters and -max_skew, which the plan
# needs: every tree net keeps the clock's polarity, so that an SRAM can hang
# anywhere on it, and the 40 ps bound keeps port registers near the mean.
PNR_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -no_inverters -max_skew 40
# With power recovery the leaves aim at a 65 ps slew at the slow corner, in
# place of the 37.5 ps that laypnr takes from the libraries' pace, so that
# smaller buffers drive the registers. 65 ps at SS is about 46 ps at TT,
# within the kit's 60 ps clock-pin limit there.
ifeq ($(POWER_RECOVERY),1)
PNR_CTS_ARGS += -max_slew 65
endif
# Power recovery's placement hook and its hold repair, in laypnr's own
# commands (tools/power_placement.tcl, tools/recovery_hold.tcl).
PNR_RECOVERY_SETTINGS := PNR_POWER_PLACEMENT_TCL=$(abspath tools/power_placement.tcl) \
	PNR_RECOVERY_HOLD_TCL=$(abspath tools/recovery_hold.tcl)
# $(1) the flow's work folder
PNR_FLOW_AT = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(1)) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) PNR_CTS_ARGS="$(PNR_CTS_ARGS)" $(PNR_RECOVERY_SETTINGS)
PNR_FLOW = $(call PNR_FLOW_AT,$(ORFS_WORK))

# ECO ROUTING
# laypnr's detailed route cures antenna faults with metal bridges alone under
# -bridge_antennas, so that a metal-only change adds no cell, and its
# check_wiring counts opens, dead ends and rings by metal alone.
PNR_ECO_SETTINGS := ECO_ROUTE_ARGS="-bridge_antennas" ECO_WIRING_CHECK=check_wiring

# $(1) database, $(2) DEF, $(3) netlist
define export_layout
	ODB_IN=$(abspath $(1)) DEF_OUT=$(abspath $(2)) NETLIST_OUT=$(abspath $(3)) \
	$(PNR_EXE) -exit -no_splash -threads $(THREADS) flow/export.tcl > $(dir $(2))export.log 2>&1 \
	  || { tail -20 $(dir $(2))export.log; exit 1; }
endef

# EQUIVALENCE
# The reference is the RTL with the scan outputs taken off, and the netlist
# loses them too. eqcheck refuses paths through links and inputs in its own
# folder, so it runs in the real folder with its inputs one level down.
# $(1) netlist, $(2) stages folder of synthesis, $(3) work folder
define equivalence
	rm -rf $(3) && mkdir -p $(3)/in
	$(SYNTHESIS) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out $(addprefix -D ,$(RTL_DEFINES)) \
	  --findings $(3)/in/ref.found -o $(3)/in/ref.v $(abspath $(RTL_FILES)) > $(3)/ref.log 2>&1 \
	  || { tail -20 $(3)/ref.log; exit 1; }
	python3 tools/drop_port.py scan_out < $(1) > $(3)/in/net.v
	cp -r $(2) $(3)/in/stages
	sed -e 's|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,]|]|' \
	  -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' tools/eqcheck.yaml.in > $(3)/job.yaml
	cd $$(realpath $(3)) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status
endef

# SIMULATION
# $(1) log, $(2) top, $(3) files, $(4) plusargs
SIMULATOR := poppy
define simulate
	mkdir -p $(dir $(1))
	$(SIMULATOR) sim --timescale 1ns/1ps --top $(2) $(3) $(4) > $(1) 2>&1; \
	  status=$$?; tail -2 $(1); \
	  if [ $$status -ne 0 ] || ! tail -5 $(1) | grep -q "BENCH PASS"; then echo "FAIL $(2)"; exit 1; fi
endef

# POWER SIMULATION
# The testbench and the dump module are both tops. One thread a run, since
# the three workloads run side by side.
# $(1) log, $(2) tops, $(3) include folders, $(4) files, $(5) plusargs
define simulate_activity
	mkdir -p $(dir $(1))
	$(SIMULATOR) sim --timescale 1ns/1ps --threads 1 $(foreach top,$(2),--top $(top)) $(addprefix -I,$(3)) \
	  $(4) $(5) > $(1) 2>&1; \
	  status=$$?; tail -2 $(1); \
	  if [ $$status -ne 0 ] || ! tail -5 $(1) | grep -q "BENCH PASS"; then echo "FAIL $(1)"; exit 1; fi
endef

# GLOBAL ROUTE SUMMARY
# The overflow after laypnr's repair passes, its tightest area, and the slack
# that the threshold-voltage hook leaves.
# $(1) the flow's work folder, $(2) summary
define grt_summary
	log=$(1)/logs/asap7/$(TOP)/base/5_1_grt.log; \
	  for pattern in "GRT-9038\] Overflow:" "GRT-9011" "GRT-0018" "^worst slack max" "^worst slack min"; do \
	    grep -h "$$pattern" $$log | tail -1 | grep . || { echo "FAIL no '$$pattern' in $$log"; exit 1; }; \
	  done > $(2)
endef
