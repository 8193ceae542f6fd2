TOP := mieres_pbd
THREADS := 8
LANES ?=

# SPEED GRADES, OUTLINES AND MEMORIES
# The two speed grades, the area-reduced derivative (1.125 GHz in the compact
# outline) and the 256x128 derivative (1.125 GHz in the grades' outline with
# four 256x128 SRAMs) are full flows from this RTL, each with a build folder
# of its own. The
# constraints take the period and port budgets from their table by grade, and
# the flow takes the die and core from the outline table and the SRAMs from
# the memory table.
GRADE ?= 1125
OUTLINE ?= full
MEMORY ?= 256x64
ifeq ($(GRADE)-$(OUTLINE)-$(MEMORY),1125-full-256x64)
B := build/flow
GRADE_NAME := $(TOP)
SRAM_MARGIN_PS := 300
else ifeq ($(GRADE)-$(OUTLINE)-$(MEMORY),1250-full-256x64)
B := build/flow_1250
GRADE_NAME := $(TOP)_1250
SRAM_MARGIN_PS := 150
# The grade nearest its power budget takes the power recovery steps
# (specification, "Power recovery of the 1.25 GHz grade").
POWER_RECOVERY := 1
else ifeq ($(GRADE)-$(OUTLINE)-$(MEMORY),1125-compact-256x64)
B := build/flow_compact
GRADE_NAME := $(TOP)_compact
SRAM_MARGIN_PS := 300
else ifeq ($(GRADE)-$(OUTLINE)-$(MEMORY),1125-full-256x128)
B := build/flow_sram128
GRADE_NAME := $(TOP)_sram128
SRAM_MARGIN_PS := 300
else
$(error no layout for GRADE=$(GRADE), OUTLINE=$(OUTLINE) and MEMORY=$(MEMORY))
endif
POWER_RECOVERY ?= 0
export PBD_GRADE := $(GRADE)
export PBD_POWER_RECOVERY := $(POWER_RECOVERY)
export PBD_SRAM_MARGIN_PS := $(SRAM_MARGIN_PS)
# The ports' activity that power-driven placement weighs (rule below).
POWER_TEST_VCD := $(if $(filter 1,$(POWER_RECOVERY)),$(B)/power_test/ports.vcd)
export PBD_POWER_VCD := $(abspath $(POWER_TEST_VCD))
export PBD_OUTLINE := $(OUTLINE)
export PBD_MEMORY := $(MEMORY)
OUTLINE_ROW := $(shell awk '$$1 == "$(OUTLINE)"' flow/outlines.txt)
START_UTILIZATION := $(word 10,$(OUTLINE_ROW))
START_BAND := $(word 11,$(OUTLINE_ROW))
MEMORY_ROW := $(shell awk '$$1 == "$(MEMORY)"' flow/memories.txt)
export PBD_SRAM_MASTER := $(or $(word 2,$(MEMORY_ROW)),$(error no memory $(MEMORY) in flow/memories.txt))
export PBD_SRAM_COUNT := $(word 3,$(MEMORY_ROW))
SIGNOFF_CONFIG := signoff/$(GRADE_NAME).toml
DESIGN_FILE := $(if $(filter $(TOP) $(TOP)_compact,$(GRADE_NAME)),design.json,designs/$(GRADE_NAME).json)
# The compute period, for the power runs and the timing models.
PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["clocks"][0]["period_ns"])')
PERIOD_PS := $(shell python3 -c 'print(round($(PERIOD_NS) * 1000))')
ORFS_WORK := $(B)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/base
REPORTS := $(ORFS_WORK)/reports/asap7/$(TOP)/base
FINAL := $(B)/final
FLOW_HOME ?= /opt/orfs/flow

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
# The memory setting reaches the RTL as a define of the design description.
RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)")).get("defines") or []))')
SDC := constraints/mieres_pbd.sdc
CONFIG := flow/config.mk

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SLOW_LIBS := $(foreach vt,LVT RVT SLVT, \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
	$(LIB_DIR)/$(PBD_SRAM_MASTER).lib
FAST_LIBS := $(foreach vt,LVT RVT SLVT, \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz) \
	$(LIB_DIR)/$(PBD_SRAM_MASTER).lib
LEFS := $(TECH_LEF) $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/$(PBD_SRAM_MASTER).lef
# The platform's list, and DFFHQx4, which has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*


include tools/tools.mk
-include tests/power/power.mk

SYNTH := $(B)/synth
SYNTH_NETLIST := $(SYNTH)/$(TOP).v
FLOORPLAN_DEF := $(B)/floorplan/$(TOP).def
PLACE_DEF := $(B)/place/$(TOP).def
PLACE_NETLIST := $(B)/place/$(TOP).v
KEYS := $(B)/keys

PHONY_LAYOUT := views release-views endpoints test-endpoints check-spares test-spares cts grt route final check-layout test-vt check-clocks test-clocks signoff signoff-grade scan-flush-final
.PHONY: $(PHONY_LAYOUT) all ci unit four-state test-four-state bench layout-checks synth cells floorplan place early equiv check-floorplan test-check picture clean FORCE
all: place

# The bench and the layout checks run side by side, two jobs at most. Each
# step's outcome is counted, and any failure fails the whole.
CI_STEPS := unit four-state test-four-state bench synth place equiv early check-floorplan test-check \
	scan-flush test-scan-flush bench@1250 synth@1250 place@1250 equiv@1250 early@1250 check-floorplan@1250 \
	synth@compact place@compact equiv@compact early@compact check-floorplan@compact \
	bench@sram128 four-state@sram128 synth@sram128 place@sram128 equiv@sram128 early@sram128 check-floorplan@sram128 \
	test-check@sram128 scan-flush@sram128
ci:
	@rm -rf build/ci && mkdir -p build/ci
	@$(MAKE) --no-print-directory -k -j2 $(CI_STEPS:%=build/ci/%.done); \
	  passed=$$(ls build/ci/*.done 2>/dev/null | wc -l); \
	  failed=$$(( $(words $(CI_STEPS)) - passed )); \
	  for step in $(CI_STEPS); do [ -f build/ci/$$step.done ] || echo "failed: $$step"; done; \
	  echo "$$passed passed, $$failed failed"; \
	  [ $$failed -eq 0 ]

build/ci/%.done:
	$(MAKE) --no-print-directory $*
	@touch $@

build/ci/%@1250.done:
	$(MAKE) --no-print-directory $* GRADE=1250
	@touch $@

build/ci/%@compact.done:
	$(MAKE) --no-print-directory $* OUTLINE=compact
	@touch $@

build/ci/%@sram128.done:
	$(MAKE) --no-print-directory $* MEMORY=256x128
	@touch $@

# Layout steps follow one another, since each checks its stage keys.
build/ci/four-state.done: build/ci/unit.done
build/ci/test-four-state.done: build/ci/four-state.done
build/ci/synth.done: build/ci/test-four-state.done
build/ci/place.done: build/ci/synth.done
build/ci/equiv.done: build/ci/place.done
build/ci/early.done: build/ci/equiv.done
build/ci/check-floorplan.done: build/ci/early.done
build/ci/test-check.done: build/ci/check-floorplan.done
build/ci/scan-flush.done: build/ci/test-check.done
build/ci/test-scan-flush.done: build/ci/scan-flush.done
build/ci/bench@1250.done: build/ci/bench.done
build/ci/synth@1250.done: build/ci/test-scan-flush.done
build/ci/place@1250.done: build/ci/synth@1250.done
build/ci/equiv@1250.done: build/ci/place@1250.done
build/ci/early@1250.done: build/ci/equiv@1250.done
build/ci/check-floorplan@1250.done: build/ci/early@1250.done
build/ci/synth@compact.done: build/ci/check-floorplan@1250.done
build/ci/place@compact.done: build/ci/synth@compact.done
build/ci/equiv@compact.done: build/ci/place@compact.done
build/ci/early@compact.done: build/ci/equiv@compact.done
build/ci/check-floorplan@compact.done: build/ci/early@compact.done
build/ci/bench@sram128.done: build/ci/bench@1250.done
build/ci/four-state@sram128.done: build/ci/bench@sram128.done
build/ci/synth@sram128.done: build/ci/check-floorplan@compact.done
build/ci/place@sram128.done: build/ci/synth@sram128.done
build/ci/equiv@sram128.done: build/ci/place@sram128.done
build/ci/early@sram128.done: build/ci/equiv@sram128.done
build/ci/check-floorplan@sram128.done: build/ci/early@sram128.done
build/ci/test-check@sram128.done: build/ci/check-floorplan@sram128.done
build/ci/scan-flush@sram128.done: build/ci/test-check@sram128.done

layout-checks: equiv early check-floorplan test-check

# STAGE KEYS
# A key file holds the hash of a stage's inputs and changes only with them,
# so a stage runs again when its inputs' content changes, not their dates.
# $(1) key, $(2) input files, $(3) settings
define stage_key
$(KEYS)/$(1).key: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

FLOW_COMMON := $(CONFIG) flow/outlines.txt flow/memories.txt $(SDC) tools/tools.mk
RECOVERY_KEY := $(if $(filter 1,$(POWER_RECOVERY)),power recovery)
$(eval $(call stage_key,synth,$(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk,$(GRADE) $(LANES) $(DONT_USE) $(SLOW_LIBS) $(RTL_DEFINES)))
$(eval $(call stage_key,floorplan,$(SYNTH_NETLIST) $(FLOW_COMMON) flow/pins.tcl flow/scan_swap.tcl \
	flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/export.tcl,))
$(eval $(call stage_key,place,$(RESULTS)/2_floorplan.odb $(FLOW_COMMON) flow/scan_stitch.tcl \
	flow/scan_enable.tcl flow/global_place_post.tcl flow/sram_guides.tcl flow/spares.tcl flow/spare_plan.tcl flow/export.tcl \
	flow/report_place.tcl $(POWER_TEST_VCD),$(RECOVERY_KEY)))
$(eval $(call stage_key,cts,$(RESULTS)/3_place.odb $(FLOW_COMMON) flow/cts_pre.tcl flow/post_cts.tcl flow/vt_classes.tcl \
	flow/export.tcl flow/report_clocks.tcl,$(RECOVERY_KEY)))
$(eval $(call stage_key,grt,$(RESULTS)/4_cts.odb $(FLOW_COMMON) flow/export.tcl flow/global_route_pre.tcl \
	flow/global_route_post.tcl flow/vt_classes.tcl flow/power_recovery.tcl,$(RECOVERY_KEY)))
$(eval $(call stage_key,route,$(RESULTS)/5_1_grt.odb $(FLOW_COMMON) flow/export.tcl,))
$(eval $(call stage_key,views,$(FINAL)/$(TOP).gds $(FLOW_COMMON) flow/views.tcl tools/views_timer.tcl \
	scripts/floorplan_view.tcl scripts/views_manifest.py,$(PERIOD_PS)))
MODEL_VIEWS := $(foreach mode,func shift,$(B)/views/$(TOP)_$(mode).sdc $(foreach corner,slow fast,$(B)/views/$(TOP)_$(mode)_$(corner).lib))
$(eval $(call stage_key,endpoints,$(B)/views/$(TOP)_slow.spef $(B)/views/$(TOP)_fast.spef $(MODEL_VIEWS) $(SDC) \
	scripts/report_endpoints.tcl scripts/compare_model.tcl,$(SRAM_MARGIN_PS)))

# SYNTHESIS
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(KEYS)/synth.key
	$(call synthesize,$(SYNTH),$(LANES))
	@grep -h "^cells\|^area\|^worst" $(SYNTH)/results.txt

# Trial synthesis at both lane counts.
cells:
	$(call synthesize,$(B)/lanes8,8)
	$(call synthesize,$(B)/lanes16,16)
	@for lanes in 8 16; do echo "LANES=$$lanes $$(grep -h '^cells\|^area' $(B)/lanes$$lanes/results.txt | tr '\n' ' ')"; done

# FLOORPLAN
# The netlist and constraints stand in for the flow's own synthesis.
floorplan: $(FLOORPLAN_DEF)
$(FLOORPLAN_DEF): $(KEYS)/floorplan.key
	mkdir -p $(RESULTS) $(@D)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(PNR_FLOW) do-1_synth do-floorplan
	$(call export_layout,$(RESULTS)/2_floorplan.odb,$@,$(@D)/$(TOP).v)

$(RESULTS)/2_floorplan.odb: $(FLOORPLAN_DEF)

# PLACEMENT
place: $(PLACE_DEF)
$(PLACE_DEF): $(KEYS)/place.key
	mkdir -p $(@D)
	$(PNR_FLOW) do-place
	$(call export_layout,$(RESULTS)/3_place.odb,$@,$(PLACE_NETLIST))
	$(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/report_place.tcl) > $(@D)/report.log 2>&1
	@cat $(REPORTS)/place_summary.txt

$(PLACE_NETLIST): $(PLACE_DEF)
$(RESULTS)/3_place.odb: $(PLACE_DEF)

# CLOCK TREES
# The clock report ends with RESULT PASS or RESULT FAIL, the latter where a
# port register is too far from its clock's mean arrival. The stages keep
# going on a FAIL, and check-clocks fails on it.
define run_clocks
	rm -f $(2)/clocks.txt
	$(call PNR_FLOW_AT,$(4)) run RUN_SCRIPT=$(abspath flow/report_clocks.tcl) CLOCKS_STAGE=$(1) CLOCKS_OUT=$(abspath $(2)) \
	  CLOCKS_LIMIT=$(3) > $(2)/clocks.log 2>&1 || { tail -20 $(2)/clocks.log; exit 1; }
	grep -q "^RESULT \(PASS\|FAIL\)" $(2)/clocks.txt || { echo "FAIL the clock report did not finish"; exit 1; }
	cat $(2)/clocks.txt
endef
define report_clocks
	$(call run_clocks,$(1),$(2),$(CLOCKS_LIMIT),$(3))
endef
CLOCKS_LIMIT ?= 30
CTS_DEF := $(B)/cts/$(TOP).def
cts: $(CTS_DEF)
$(CTS_DEF): $(KEYS)/cts.key
	mkdir -p $(@D)
	$(PNR_FLOW) do-cts > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	@grep "^SRAM" $(@D)/flow.log
	$(call export_layout,$(RESULTS)/4_cts.odb,$@,$(@D)/$(TOP).v)
	$(call report_clocks,4_cts,$(@D),$(ORFS_WORK))

$(RESULTS)/4_cts.odb: $(CTS_DEF)

# GLOBAL ROUTE
# A layout is judged here before detailed routing: the router's overflow and
# slack, the density of the cell band and a congestion picture.
GRT_DEF := $(B)/grt/$(TOP).def
grt: $(GRT_DEF)
$(GRT_DEF): $(KEYS)/grt.key
	mkdir -p $(@D)
	$(PNR_FLOW) do-grt > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	$(call export_layout,$(RESULTS)/5_1_grt.odb,$@,$(@D)/$(TOP).v)
	$(call grt_summary,$(ORFS_WORK),$(@D)/summary.txt)
	QT_QPA_PLATFORM=offscreen DEF_IN=$(abspath $@) LEFS="$(LEFS)" CONGESTION_MAP=$(abspath $(@D))/congestion.csv \
	  openroad -gui -exit -no_splash -no_init -threads $(THREADS) flow/picture_congestion.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }
	grep "^BAND" $(@D)/picture.log >> $(@D)/summary.txt
	python3 scripts/congestion_png.py $(@D)/congestion.csv $(@D)/congestion.png >> $(@D)/summary.txt
	@cat $(@D)/summary.txt

$(RESULTS)/5_1_grt.odb: $(GRT_DEF)

# DETAILED ROUTE
# Detailed routing, antenna repair and fill cells.
ROUTE_DEF := $(B)/route/$(TOP).def
route: $(ROUTE_DEF)
$(ROUTE_DEF): $(KEYS)/route.key
	mkdir -p $(@D)
	$(PNR_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(@D)/flow.log 2>&1 || { tail -30 $(@D)/flow.log; exit 1; }
	$(call export_layout,$(RESULTS)/5_route.odb,$@,$(@D)/$(TOP).v)

$(RESULTS)/5_route.odb: $(ROUTE_DEF)

# FINAL LAYOUT AND GDS
# The full flow's last stage. The SRAMs have no layout of their own, so the
# GDS holds them as empty cells under their names.
FINAL_DEF := $(FINAL)/$(TOP).def
FINAL_GDS := $(FINAL)/$(TOP).gds
FINAL_NETLIST := $(FINAL)/$(TOP).v
final: $(FINAL_GDS)
$(eval $(call stage_key,final,$(RESULTS)/5_route.odb $(FLOW_COMMON) flow/export.tcl \
	flow/report_clocks.tcl flow/final_pre.tcl,))
$(FINAL_GDS): $(KEYS)/final.key
	mkdir -p $(FINAL)
	$(call PNR_FLOW_AT,$(ORFS_WORK)) do-finish > $(FINAL)/flow.log 2>&1 || { tail -30 $(FINAL)/flow.log; exit 1; }
	$(call export_layout,$(RESULTS)/6_final.odb,$(FINAL_DEF),$(FINAL_NETLIST))
	$(call PNR_FLOW_AT,$(ORFS_WORK)) do-gds > $(FINAL)/gds.log 2>&1 || { tail -30 $(FINAL)/gds.log; exit 1; }
	cp $(RESULTS)/6_final.gds $@
	echo "routed by make final on commit $$(git rev-parse --short HEAD)$$(git status --porcelain --untracked-files=no \
	  | grep -q . && echo ' with uncommitted changes') at $$(date -u '+%Y-%m-%d %H:%M UTC')" > $(FINAL)/layout.txt
	$(call report_clocks,6_final,$(FINAL),$(ORFS_WORK))

$(FINAL_DEF) $(FINAL_NETLIST): $(FINAL_GDS)

# The routed clock trees against the port limit, and the same report with a
# limit of 1 ps, which it must refuse.
check-clocks: $(FINAL_GDS)
	$(call run_clocks,6_final,$(FINAL),$(CLOCKS_LIMIT),$(ORFS_WORK))
	grep -q "^RESULT PASS" $(FINAL)/clocks.txt

test-clocks: $(FINAL_GDS)
	mkdir -p $(FINAL)/tight
	$(call run_clocks,6_final,$(FINAL)/tight,1,$(ORFS_WORK))
	grep -q "^RESULT FAIL" $(FINAL)/tight/clocks.txt
	grep "^FAIL clk: .* port register arrivals lie over 1 ps" $(FINAL)/tight/clocks.txt

# HAND-OFF VIEWS
# GDS, netlist, LEF, a timing model and SPEF for each corner, and the
# functional constraints as the layout reads them.
VIEWS := $(B)/views
VIEWS_DONE := $(VIEWS)/done

# TIMING LIBRARIES
# The timer passes no clock edge through a clock gate whose arcs carry the
# condition ENA + SE while scan_mode holds SE at 1, as in the shift mode, and
# its registers would go untimed. The copies of the sequential libraries drop
# that condition, which the gate's function does not need.
TIMING_LIBS := $(B)/libs
SEQ_LIBS = $(filter %_SEQ_LVT_$(1)_nldm_220123.lib %_SEQ_RVT_$(1)_nldm_220123.lib %_SEQ_SLVT_$(1)_nldm_220123.lib,$(2))
TIMING_SLOW_LIBS := $(filter-out $(call SEQ_LIBS,SS,$(SLOW_LIBS)),$(SLOW_LIBS)) \
	$(addprefix $(TIMING_LIBS)/,$(notdir $(call SEQ_LIBS,SS,$(SLOW_LIBS))))
TIMING_FAST_LIBS := $(filter-out $(call SEQ_LIBS,FF,$(FAST_LIBS)),$(FAST_LIBS)) \
	$(addprefix $(TIMING_LIBS)/,$(notdir $(call SEQ_LIBS,FF,$(FAST_LIBS))))
$(TIMING_LIBS)/%.lib: $(LIB_DIR)/%.lib
	mkdir -p $(@D)
	grep -v 'when : "(ENA) + (!ENA \* SE)";' $< > $@.new
	[ $$(( $$(wc -l < $<) - $$(wc -l < $@.new) )) -eq 40 ] || { echo "FAIL $< has not 40 clock gate conditions"; exit 1; }
	mv $@.new $@

# VIEWS
# Timing models of both modes at both corners, each in a session of its own.
views: $(VIEWS_DONE)
$(VIEWS_DONE): $(KEYS)/views.key $(filter $(TIMING_LIBS)/%,$(TIMING_SLOW_LIBS) $(TIMING_FAST_LIBS))
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	for view in func:slow func:fast shift:slow shift:fast func:both shift:both; do \
	  mode=$${view%:*}; corner=$${view#*:}; \
	  libs="$(TIMING_SLOW_LIBS)"; [ $$corner = slow ] || libs="$(TIMING_FAST_LIBS)"; \
	  $(call PNR_FLOW_AT,$(ORFS_WORK)) run RUN_SCRIPT=$(abspath flow/views.tcl) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_LIBS="$$(echo $$libs | xargs realpath)" \
	    VIEW_LIBS_SLOW="$$(echo $(TIMING_SLOW_LIBS) | xargs realpath)" VIEW_LIBS_FAST="$$(echo $(TIMING_FAST_LIBS) | xargs realpath)" \
	    PNR_VIEWS_TCL=$(abspath tools/views_timer.tcl) VIEWS_OUT=$(abspath $(VIEWS)) > $(VIEWS)/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS)/$${mode}_$$corner.log; exit 1; }; \
	done
	sed -i '/^# generated-by: /d' $(VIEWS)/$(TOP).lef
	VIEW_LEFS="$(LEFS)" VIEW_DEF=$(FINAL_DEF) VIEW_OUT=$(VIEWS)/floorplan.txt \
	  openroad -exit -no_splash -no_init scripts/floorplan_view.tcl > $(VIEWS)/floorplan.log 2>&1 \
	  || { tail -5 $(VIEWS)/floorplan.log; exit 1; }
	cp $(FINAL_GDS) $(FINAL_NETLIST) $(VIEWS)/
	cp $(REPORTS)/scan_order.txt $(VIEWS)/
	tclsh scripts/scan_description.tcl $(FINAL_NETLIST) $(VIEWS)/scan_order.txt $(VIEWS)/scan_chains.txt
	$(MAKE) --no-print-directory power
	cp $(POWER)/report.txt $(VIEWS)/power.txt
	python3 scripts/views_manifest.py $(VIEWS) $(FINAL)/layout.txt $(PERIOD_PS)
	@cat $(VIEWS)/manifest.txt
	touch $@

# The reference pins of the views' port delays against those that sign-off
# picks on the routed layout, at each mode and corner in a session of its
# own. A group whose two pins' clock arrivals differ by more than 5 ps fails.
# SDC_REFERENCE_SIGNOFF may name the timing folder of a sign-off run, whose
# constraints as read then give the sign-off pins.
SDC_REFERENCE := $(VIEWS)/sdc_reference.txt
SDC_REFERENCE_LIMIT_PS := 5
SDC_REFERENCE_SIGNOFF ?=
.PHONY: sdc-reference
sdc-reference: $(VIEWS_DONE)
	rm -rf $(VIEWS)/sdc_reference $(SDC_REFERENCE) && mkdir -p $(VIEWS)/sdc_reference
	for view in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${view%:*}; corner=$${view#*:}; \
	  libs="$(TIMING_SLOW_LIBS)"; spef=$(VIEWS)/$(TOP)_slow.spef; \
	  [ $$corner = SS ] || { libs="$(TIMING_FAST_LIBS)"; spef=$(VIEWS)/$(TOP)_fast.spef; }; \
	  REFERENCE_LEFS="$(LEFS)" REFERENCE_DEF=$(FINAL_DEF) REFERENCE_LIBS="$$libs" REFERENCE_SPEF=$$spef \
	    REFERENCE_SDC=$(SDC) REFERENCE_VIEW_SDC=$(VIEWS)/$(TOP)_$$mode.sdc REFERENCE_MODE=$$mode REFERENCE_CORNER=$$corner \
	    REFERENCE_SIGNOFF_SDC=$(if $(SDC_REFERENCE_SIGNOFF),$(SDC_REFERENCE_SIGNOFF)/$$mode/$$corner/effective.sdc) \
	    REFERENCE_LIMIT=$(SDC_REFERENCE_LIMIT_PS) REFERENCE_OUT=$(VIEWS)/sdc_reference/$${mode}_$$corner.txt \
	    openroad -exit -no_splash -no_init -threads 4 scripts/sdc_reference.tcl > $(VIEWS)/sdc_reference/$${mode}_$$corner.log 2>&1 \
	    || grep -h "^FAIL\|^Error" $(VIEWS)/sdc_reference/$${mode}_$$corner.log; \
	  cat $(VIEWS)/sdc_reference/$${mode}_$$corner.txt >> $(SDC_REFERENCE) 2>/dev/null || true; \
	done
	grep "^GROUP" $(SDC_REFERENCE) | column -t
	tclsh scripts/sdc_reference_check.tcl $(SDC_REFERENCE) "func shift" "SS FF"

# A copy of the functional constraints view whose clk port delays refer to an
# SRAM clock pin, which the tree clocks well ahead of the registers, and whose
# ahb_hclk port delays name a pin that does not exist, must fail on both. So
# must a report with a section taken out.
SDC_REFERENCE_TEST := $(VIEWS)/sdc_reference_test
.PHONY: test-sdc-reference
test-sdc-reference: $(VIEWS_DONE)
	rm -rf $(SDC_REFERENCE_TEST) && mkdir -p $(SDC_REFERENCE_TEST)
	sram=$$(awk '$$1 == "-" && $$3 == "$(PBD_SRAM_MASTER)" { gsub(/\\/, "", $$2); print $$2; exit }' $(FINAL_DEF)); \
	  [ -n "$$sram" ] || { echo "FAIL no $(PBD_SRAM_MASTER) in $(FINAL_DEF)"; exit 1; }; \
	  sed -e "/get_clocks {clk}/s|-reference_pin \[get_pins {[^}]*}\]|-reference_pin [get_pins {$$sram/clk}]|" \
	  -e '/get_clocks {ahb_hclk}/s|-reference_pin \[get_pins {[^}]*}\]|-reference_pin [get_pins {u_ahb_regs.no_such_register/CLK}]|' \
	  $(VIEWS)/$(TOP)_func.sdc > $(SDC_REFERENCE_TEST)/far.sdc
	! REFERENCE_LEFS="$(LEFS)" REFERENCE_DEF=$(FINAL_DEF) REFERENCE_LIBS="$(TIMING_SLOW_LIBS)" REFERENCE_SPEF=$(VIEWS)/$(TOP)_slow.spef \
	  REFERENCE_SDC=$(SDC) REFERENCE_VIEW_SDC=$(SDC_REFERENCE_TEST)/far.sdc REFERENCE_MODE=func REFERENCE_CORNER=SS \
	  REFERENCE_LIMIT=$(SDC_REFERENCE_LIMIT_PS) REFERENCE_OUT=$(SDC_REFERENCE_TEST)/far.txt \
	  openroad -exit -no_splash -no_init -threads 4 scripts/sdc_reference.tcl > $(SDC_REFERENCE_TEST)/far.log 2>&1
	grep "^FAIL func SS dmrs_in clk: the views' reference pin .*u_macro/clk arrives -[0-9.]* ps from" $(SDC_REFERENCE_TEST)/far.txt
	grep "^FAIL func SS ahb_in ahb_hclk: the views reference pin u_ahb_regs.no_such_register/CLK is not found" $(SDC_REFERENCE_TEST)/far.txt
	! tclsh scripts/sdc_reference_check.tcl $(SDC_REFERENCE_TEST)/far.txt func SS > $(SDC_REFERENCE_TEST)/far_check.log
	grep -q "^RESULT FAIL" $(SDC_REFERENCE_TEST)/far_check.log
	sed '/^SECTION shift FF$$/,/^END shift FF /d' $(SDC_REFERENCE) > $(SDC_REFERENCE_TEST)/cut.txt
	! tclsh scripts/sdc_reference_check.tcl $(SDC_REFERENCE_TEST)/cut.txt "func shift" "SS FF" > $(SDC_REFERENCE_TEST)/cut.log
	grep "^FAIL shift FF: the section is missing" $(SDC_REFERENCE_TEST)/cut.log

# RELEASED FLOOR PLAN
# A derivative's own views, as the chip team takes them over, are copied into
# the release that brought it and committed there: the area-reduced
# derivative's abstract and floor plan into release/1.4, and the 256x128
# derivative's floor plan into release/1.5 (its abstract is release 1.0's).
# Sign-off then holds every later build to them ([[rebuilt]]).
RELEASE_VIEWS_$(TOP)_compact := 1.4 $(TOP).lef floorplan.txt
RELEASE_VIEWS_$(TOP)_sram128 := 1.5 floorplan.txt
RELEASE_VIEWS := $(RELEASE_VIEWS_$(GRADE_NAME))
release-views: $(VIEWS_DONE)
	@[ -n "$(RELEASE_VIEWS)" ] || { echo "FAIL release-views is for OUTLINE=compact or MEMORY=256x128"; exit 1; }
	mkdir -p release/$(firstword $(RELEASE_VIEWS))
	cp $(addprefix $(VIEWS)/,$(wordlist 2,9,$(RELEASE_VIEWS))) release/$(firstword $(RELEASE_VIEWS))/

# WORST ENDPOINTS
# Setup at the slow corner and hold at the fast one, each in a session of its
# own, on the routed layout and the parasitics of the views.
ENDPOINTS := $(B)/endpoints
# $(1) mode, $(2) setup or hold, $(3) corner, $(4) libraries, $(5) SPEF
define report_endpoints
	@REPORT_LEFS="$(LEFS)" REPORT_DEF=$(FINAL_DEF) REPORT_LIBS="$(4)" REPORT_SPEF=$(5) REPORT_SDC=$(SDC) REPORT_SRAM_MARGIN=$(SRAM_MARGIN_PS) \
	  REPORT_MODE=$(1) REPORT_CHECK=$(2) REPORT_OUT=$(ENDPOINTS)/$(1)_$(2)_$(3).txt \
	  REPORT_PORTS=$(ENDPOINTS)/$(1)_$(2)_$(3)_ports.tsv \
	  openroad -exit -no_splash -no_init -threads $(THREADS) scripts/report_endpoints.tcl > $(ENDPOINTS)/$(1)_$(2)_$(3).log 2>&1; \
	  grep -q "^RESULT" $(ENDPOINTS)/$(1)_$(2)_$(3).log || { grep "^FAIL\|^Error" $(ENDPOINTS)/$(1)_$(2)_$(3).log; exit 1; }
endef
# Each timing model read back against the block's own port slacks, with the
# block's driving cells from its constraints view. A port whose model reads
# more than 5 ps more slack fails.
# $(1) mode, $(2) setup or hold, $(3) corner, $(4) view corner, $(5) libraries
define compare_model
	@COMPARE_MODEL=$(VIEWS)/$(TOP)_$(1)_$(4).lib COMPARE_PORTS=$(ENDPOINTS)/$(1)_$(2)_$(3)_ports.tsv \
	  COMPARE_LIBS="$(5)" COMPARE_SDC=$(VIEWS)/$(TOP)_$(1).sdc \
	  COMPARE_PERIOD=$(PERIOD_PS) COMPARE_MODE=$(1) COMPARE_CHECK=$(2) COMPARE_OUT=$(ENDPOINTS)/model_$(1)_$(2)_$(3).txt \
	  sta -no_splash -exit scripts/compare_model.tcl > $(ENDPOINTS)/model_$(1)_$(2)_$(3).log 2>&1; \
	  grep "^PESSIMISTIC" $(ENDPOINTS)/model_$(1)_$(2)_$(3).log; \
	  grep "^RESULT" $(ENDPOINTS)/model_$(1)_$(2)_$(3).log || { grep "^FAIL\|^Error" $(ENDPOINTS)/model_$(1)_$(2)_$(3).log; exit 1; }
endef
ENDPOINTS_DONE := $(ENDPOINTS)/done
endpoints: $(ENDPOINTS_DONE)
$(VIEWS)/$(TOP)_slow.spef $(VIEWS)/$(TOP)_fast.spef $(MODEL_VIEWS): $(VIEWS_DONE)
$(ENDPOINTS_DONE): $(KEYS)/endpoints.key
	rm -rf $(ENDPOINTS) && mkdir -p $(ENDPOINTS)
	$(call report_endpoints,func,setup,SS,$(TIMING_SLOW_LIBS),$(VIEWS)/$(TOP)_slow.spef)
	$(call report_endpoints,func,hold,FF,$(TIMING_FAST_LIBS),$(VIEWS)/$(TOP)_fast.spef)
	$(call report_endpoints,shift,setup,SS,$(TIMING_SLOW_LIBS),$(VIEWS)/$(TOP)_slow.spef)
	$(call report_endpoints,shift,hold,FF,$(TIMING_FAST_LIBS),$(VIEWS)/$(TOP)_fast.spef)
	$(call compare_model,func,setup,SS,slow,$(TIMING_SLOW_LIBS))
	$(call compare_model,func,hold,FF,fast,$(TIMING_FAST_LIBS))
	$(call compare_model,shift,setup,SS,slow,$(TIMING_SLOW_LIBS))
	$(call compare_model,shift,hold,FF,fast,$(TIMING_FAST_LIBS))
	touch $@
	cat $(ENDPOINTS)/*.txt

# The report must refuse parasitics that miss half the nets, and the
# comparison a model with one optimistic setup arc.
ENDPOINTS_CUT := $(B)/endpoints_cut
test-endpoints: $(ENDPOINTS_DONE)
	rm -rf $(ENDPOINTS_CUT) && mkdir -p $(ENDPOINTS_CUT)
	nets=$$(grep -c '^\*D_NET' $(VIEWS)/$(TOP)_slow.spef); \
	  awk -v half=$$((nets / 2)) '/^\*D_NET/ { count++ } count <= half' $(VIEWS)/$(TOP)_slow.spef > $(ENDPOINTS_CUT)/half.spef
	! REPORT_LEFS="$(LEFS)" REPORT_DEF=$(FINAL_DEF) REPORT_LIBS="$(SLOW_LIBS)" REPORT_SPEF=$(ENDPOINTS_CUT)/half.spef \
	  REPORT_SDC=$(SDC) REPORT_MODE=func REPORT_CHECK=setup REPORT_OUT=$(ENDPOINTS_CUT)/setup.txt \
	  openroad -exit -no_splash -no_init -threads $(THREADS) scripts/report_endpoints.tcl > $(ENDPOINTS_CUT)/setup.log 2>&1
	grep "^FAIL the parasitics leave [1-9][0-9]* loaded drivers without annotation" $(ENDPOINTS_CUT)/setup.log
	! REPORT_LEFS="$(LEFS)" REPORT_DEF=$(FINAL_DEF) REPORT_LIBS="$(TIMING_SLOW_LIBS)" REPORT_SPEF=$(VIEWS)/$(TOP)_slow.spef \
	  REPORT_SDC=$(SDC) REPORT_SRAM_MARGIN=1000 REPORT_MODE=func REPORT_CHECK=setup REPORT_OUT=$(ENDPOINTS_CUT)/margin.txt \
	  openroad -exit -no_splash -no_init -threads $(THREADS) scripts/report_endpoints.tcl > $(ENDPOINTS_CUT)/margin.log 2>&1
	grep "^FAIL SRAM read keeps [0-9.]* ps, below the margin of 1000 ps" $(ENDPOINTS_CUT)/margin.log
	head -n 100 $(ENDPOINTS)/func_setup_SS_ports.tsv > $(ENDPOINTS_CUT)/ports.tsv
	! COMPARE_MODEL=$(VIEWS)/$(TOP)_func_slow.lib COMPARE_PORTS=$(ENDPOINTS_CUT)/ports.tsv COMPARE_PERIOD=$(PERIOD_PS) COMPARE_MODE=func \
	  COMPARE_CHECK=setup COMPARE_LIBS="$(TIMING_SLOW_LIBS)" COMPARE_SDC=$(VIEWS)/$(TOP)_func.sdc \
	  COMPARE_OUT=$(ENDPOINTS_CUT)/model.txt sta -no_splash -exit scripts/compare_model.tcl > $(ENDPOINTS_CUT)/model.log 2>&1
	grep "^FAIL only 100 ports compared" $(ENDPOINTS_CUT)/model.log
	tclsh scripts/plant_model.tcl $(VIEWS)/$(TOP)_func_slow.lib dst_crc_pass 20 $(ENDPOINTS_CUT)/planted.lib
	! COMPARE_MODEL=$(ENDPOINTS_CUT)/planted.lib COMPARE_PORTS=$(ENDPOINTS)/func_setup_SS_ports.tsv COMPARE_PERIOD=$(PERIOD_PS) COMPARE_MODE=func \
	  COMPARE_CHECK=setup COMPARE_LIBS="$(TIMING_SLOW_LIBS)" COMPARE_SDC=$(VIEWS)/$(TOP)_func.sdc \
	  COMPARE_OUT=$(ENDPOINTS_CUT)/planted.txt sta -no_splash -exit scripts/compare_model.tcl > $(ENDPOINTS_CUT)/planted.log 2>&1
	grep "^FAIL dst_crc_pass: the model reads [0-9.]* ps more setup slack than the block, over 5 ps" $(ENDPOINTS_CUT)/planted.log

# UNIT BENCHES
CELL_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv
SRAM_MODEL := tb/models/$(PBD_SRAM_MASTER).sv
SIM_DEFINES := $(addprefix -D,$(RTL_DEFINES))

# POWER TEST
# Power-driven placement of the recovered grade weighs the power of a test of
# the ports: 2,048 compute cycles of full load (+test=workload) from 2 us, the
# most that placement plays. Only the ports are read, so the RTL serves.
POWER_TEST := $(B)/power_test
POWER_TEST_TO_NS := $(shell python3 -c 'print(2000 + 2048 * $(PERIOD_NS))')
POWER_TEST_END := $(shell python3 -c 'print("%.0f" % (2000 + 2048 * $(PERIOD_NS)))')
$(eval $(call stage_key,power_test,$(RTL_FILES) $(BENCH_FILES) $(wildcard tb/*.svh) $(CELL_MODELS) $(SRAM_MODEL) \
	tests/power/power_dump.sv,$(PERIOD_NS) $(POWER_TEST_TO_NS) $(RTL_DEFINES)))
$(POWER_TEST)/ports.vcd: $(KEYS)/power_test.key
	rm -f $@ $(@D)/dump.vcd
	$(call simulate_activity,$(@D)/sim.log,mieres_pbd_tb power_dump,$(BENCH_INCLUDES),$(CELL_MODELS) $(SRAM_MODEL) \
	  $(RTL_FILES) $(BENCH_FILES) tests/power/power_dump.sv,$(SIM_DEFINES) +test=workload +period_ns=$(PERIOD_NS) \
	  +power_vcd=$(@D)/dump.vcd +power_from_ns=2000 +power_to_ns=$(POWER_TEST_TO_NS))
	@grep -q "^POWER WINDOW 2000 ns to $(POWER_TEST_END) ns" $(@D)/sim.log \
	  || { echo "FAIL the power test ended inside its window"; exit 1; }
	@grep -q '^\$$dumpoff' $(@D)/dump.vcd || { echo "FAIL the power test's dump was not closed"; exit 1; }
	sed '/^\$$dumpoff/,$$d' $(@D)/dump.vcd > $@.new
	mv $@.new $@
	rm $(@D)/dump.vcd
UNIT := build/unit
UNIT_DATAPATH := $(CELL_MODELS) rtl/pbd_icg.sv tb/models/fakeram_256x64.sv rtl/pbd_sram_256x64.sv \
	rtl/pbd_slot_mem.sv rtl/pbd_lane.sv rtl/pbd_combiner.sv rtl/pbd_addr_gen.sv
# 256x128 setting
UNIT_SRAM128 := tb/models/fakeram_256x128.sv rtl/pbd_sram_256x128.sv
UNIT_SRAM128_DEFINES := -DPBD_SRAM_WIDTH=128
# The register bench also runs at the faster grade's clk and at the slowest
# clk allowed, half the ahb_hclk rate.
UNIT_REGISTERS := $(CELL_MODELS) rtl/pbd_icg.sv rtl/pbd_sync.sv rtl/pbd_reset_sync.sv rtl/pbd_ahb_regs.sv tests/unit/pbd_ahb_regs_tb.sv
UNIT_SLOT_MEM := $(CELL_MODELS) rtl/pbd_icg.sv tb/models/fakeram_256x64.sv rtl/pbd_sram_256x64.sv rtl/pbd_slot_mem.sv
unit:
	$(call simulate,$(UNIT)/detector.log,pbd_dmrs_det_tb,$(CELL_MODELS) rtl/pbd_icg.sv rtl/pbd_dmrs_det.sv tests/unit/pbd_dmrs_det_tb.sv,+seed=1)
	$(call simulate,$(UNIT)/combiner.log,pbd_combiner_tb,$(UNIT_DATAPATH) tests/unit/pbd_combiner_tb.sv,+seed=1)
	$(call simulate,$(UNIT)/operations.log,pbd_combiner_ops_tb,$(UNIT_DATAPATH) tests/unit/pbd_combiner_ops_tb.sv,+seed=1)
	$(call simulate,$(UNIT)/combiner_sram128.log,pbd_combiner_tb,$(UNIT_DATAPATH) $(UNIT_SRAM128) tests/unit/pbd_combiner_tb.sv,$(UNIT_SRAM128_DEFINES) +seed=1)
	$(call simulate,$(UNIT)/operations_sram128.log,pbd_combiner_ops_tb,$(UNIT_DATAPATH) $(UNIT_SRAM128) tests/unit/pbd_combiner_ops_tb.sv,$(UNIT_SRAM128_DEFINES) +seed=1)
	$(call simulate,$(UNIT)/slot_memory.log,pbd_slot_mem_tb,$(UNIT_SLOT_MEM) tests/unit/pbd_slot_mem_tb.sv,+seed=1)
	$(call simulate,$(UNIT)/slot_memory_sram128.log,pbd_slot_mem_tb,$(UNIT_SLOT_MEM) $(UNIT_SRAM128) tests/unit/pbd_slot_mem_tb.sv,$(UNIT_SRAM128_DEFINES) +seed=1)
	$(call simulate,$(UNIT)/sram_256x128.log,pbd_sram_256x128_tb,$(CELL_MODELS) rtl/pbd_icg.sv $(UNIT_SRAM128) tests/unit/pbd_sram_256x128_tb.sv,+seed=1)
	$(call simulate,$(UNIT)/manager.log,pbd_hyp_mgr_tb,$(CELL_MODELS) rtl/pbd_icg.sv rtl/pbd_sync.sv rtl/pbd_hyp_mgr.sv tests/unit/pbd_hyp_mgr_tb.sv,+seed=1)
	$(call simulate,$(UNIT)/readout.log,pbd_readout_tb,$(CELL_MODELS) rtl/pbd_icg.sv rtl/pbd_sync.sv rtl/pbd_readout.sv tests/unit/pbd_readout_tb.sv,+seed=1)
	$(call simulate,$(UNIT)/registers.log,pbd_ahb_regs_tb,$(UNIT_REGISTERS),+seed=1)
	$(call simulate,$(UNIT)/registers_800ps.log,pbd_ahb_regs_tb,$(UNIT_REGISTERS),+seed=1 +clk_period_ns=0.8)
	$(call simulate,$(UNIT)/registers_2ns.log,pbd_ahb_regs_tb,$(UNIT_REGISTERS),+seed=1 +clk_period_ns=2.0)

# FOUR-STATE RESET CHECK
FOURSTATE := $(B)/fourstate
RESET_RTL ?= $(RTL_FILES)
RESET_LOG ?= $(FOURSTATE)/reset.log
four-state:
	$(call simulate,$(RESET_LOG),mieres_pbd_reset_tb,$(CELL_MODELS) $(SRAM_MODEL) $(RESET_RTL) tests/fourstate/mieres_pbd_reset_tb.sv,$(SIM_DEFINES))

# A copy whose clock gates stay closed in reset must fail the check.
GATE_OPEN_CASE := $(FOURSTATE)/gate_open_without_reset
test-four-state:
	rm -rf $(GATE_OPEN_CASE) && mkdir -p $(GATE_OPEN_CASE)
	cp -r rtl $(GATE_OPEN_CASE)/
	patch -s -d $(GATE_OPEN_CASE) -p1 < tests/cases/gate_open_without_reset.patch
	! $(MAKE) --no-print-directory four-state RESET_RTL="$(addprefix $(GATE_OPEN_CASE)/,$(RTL_FILES))" RESET_LOG=$(GATE_OPEN_CASE)/reset.log
	grep -q "unknown compute output" $(GATE_OPEN_CASE)/reset.log

# CHECKS
# The bench passes, so its mutants and coverage run with it.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/$(GRADE_NAME)_bench

early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out build/signoff/$(GRADE_NAME)_early

equiv: $(PLACE_NETLIST)
	$(call equivalence,$(PLACE_NETLIST),$(SYNTH)/stages,$(B)/equivalence)

CHECK = CHECK_LEFS="$(LEFS)" CHECK_NETLIST=$${CHECK_NETLIST:-$(SYNTH_NETLIST)} CHECK_OUTLINE=$(OUTLINE) CHECK_MEMORY=$(MEMORY) \
	openroad -exit -no_splash -no_init -threads $(THREADS) scripts/check_floorplan.tcl
check-floorplan: $(PLACE_DEF)
	CHECK_CONFIG=$(CONFIG) CHECK_DEF=$(PLACE_DEF) $(CHECK) > $(B)/check_floorplan.log 2>&1; \
	  status=$$?; grep -v "^ok" $(B)/check_floorplan.log | tail -20; exit $$status

# The check must refuse settings that route signals on the supply layers, a
# setting it cannot read, a layout that is missing, one with most cells in
# SLVT, one with two south pins swapped, one with a VDD strap taken off M7,
# and a netlist grown by 2,000 flops, which no longer fits the outline. With
# the SRAMs in columns it must also refuse a layout without VDD straps on M5
# and one with a write data register moved into another SRAM's column.
test-check: $(PLACE_DEF)
	sed 's/^export MAX_ROUTING_LAYER = M7$$/export MAX_ROUTING_LAYER = M9/' $(CONFIG) > $(B)/routing_on_m9.mk
	! CHECK_CONFIG=$(B)/routing_on_m9.mk CHECK_DEF=$(PLACE_DEF) $(CHECK) > $(B)/test_layers.log 2>&1
	grep -q "^FAIL signals end on M7" $(B)/test_layers.log
	! CHECK_CONFIG=tests/cases/setting_without_value.mk CHECK_DEF=$(PLACE_DEF) $(CHECK) > $(B)/test_setting.log 2>&1
	grep -q "^FAIL .*cannot read 'export MAX_ROUTING_LAYER M7'" $(B)/test_setting.log
	sed 's/^ifeq (\$$(PBD_POWER_RECOVERY),1)$$/ifeq ($$(PBD_NO_SUCH_SETTING),1)/' $(CONFIG) > $(B)/condition.mk
	! cmp -s $(CONFIG) $(B)/condition.mk
	! CHECK_CONFIG=$(B)/condition.mk CHECK_DEF=$(PLACE_DEF) $(CHECK) > $(B)/test_condition.log 2>&1
	grep -q "^FAIL .*PBD_NO_SUCH_SETTING is not set, so 'ifeq (\$$(PBD_NO_SUCH_SETTING),1)' cannot be decided" $(B)/test_condition.log
	! CHECK_CONFIG=$(CONFIG) CHECK_DEF=$(B)/missing.def $(CHECK) > $(B)/test_missing.log 2>&1
	grep -q "^FAIL cannot read $(B)/missing.def" $(B)/test_missing.log
	sed 's/_ASAP7_75t_R + /_ASAP7_75t_SL + /' $(PLACE_DEF) > $(B)/slvt.def
	! CHECK_CONFIG=$(CONFIG) CHECK_DEF=$(B)/slvt.def $(CHECK) > $(B)/test_slvt.log 2>&1
	grep -q "^FAIL SLVT .*at most 28%" $(B)/test_slvt.log
	sed 's/\bdmrs_valid\b/PINSWAP/g; s/\bllr_valid\b/dmrs_valid/g; s/\bPINSWAP\b/llr_valid/g' $(PLACE_DEF) > $(B)/pins.def
	! CHECK_CONFIG=$(CONFIG) CHECK_DEF=$(B)/pins.def $(CHECK) > $(B)/test_pins.log 2>&1
	grep -q "^FAIL llr_valid is out of order on the south edge" $(B)/test_pins.log
	awk '/^ *- VDD / { vdd = 1 } /^ *- VSS / { vdd = 0 } vdd && !done && /NEW M7 .* STRIPE/ { done = 1; next } { print }' \
	  $(PLACE_DEF) > $(B)/strap.def
	! CHECK_CONFIG=$(CONFIG) CHECK_DEF=$(B)/strap.def $(CHECK) > $(B)/test_strap.log 2>&1
	grep -q "^FAIL M7 stripes, [0-9]* of VDD and [0-9]* of VSS" $(B)/test_strap.log
	awk '/^endmodule/ { for (i = 0; i < 2000; i++) printf "  DFFHQNx1_ASAP7_75t_R grown_%d ( );\n", i } { print }' \
	  $(SYNTH_NETLIST) > $(B)/grown.v
	! CHECK_CONFIG=$(CONFIG) CHECK_DEF=$(PLACE_DEF) CHECK_NETLIST=$(B)/grown.v $(CHECK) > $(B)/test_grown.log 2>&1
	grep -q "^FAIL starting utilization .*$(START_UTILIZATION)% +/- $(START_BAND)" $(B)/test_grown.log
ifeq ($(word 4,$(MEMORY_ROW)),columns)
	awk '/^ *- VDD / { vdd = 1 } /^ *- VSS / { vdd = 0 } vdd && /NEW M5 .* STRIPE/ { next } { print }' \
	  $(PLACE_DEF) > $(B)/rails.def
	! CHECK_CONFIG=$(CONFIG) CHECK_DEF=$(B)/rails.def $(CHECK) > $(B)/test_rails.log 2>&1
	grep -q "^FAIL M5 straps of both nets within 6.5 um of each of [0-9]* row ends at an SRAM halo" $(B)/test_rails.log
	sed -E 's/^( *- u_combiner\.u_slot_mem\.gen_wide_bank\\\[0\\\]\.u_sram\.wdata_q\\\[7\\\]\S* \S+ .*PLACED \( )[0-9]+ /\1100008 /' \
	  $(PLACE_DEF) > $(B)/stray.def
	! cmp -s $(PLACE_DEF) $(B)/stray.def
	! CHECK_CONFIG=$(CONFIG) CHECK_DEF=$(B)/stray.def $(CHECK) > $(B)/test_stray.log 2>&1
	grep -q "^FAIL macro-side registers of 4 SRAMs in their columns (1 outside)" $(B)/test_stray.log
endif

# The same checks on the routed layout, with the threshold-voltage rule.
check-layout: $(FINAL_DEF) $(SYNTH_NETLIST)
	CHECK_VT_RULE=1 CHECK_CONFIG=$(CONFIG) CHECK_DEF=$(FINAL_DEF) $(CHECK) > $(FINAL)/check_layout.log 2>&1; \
	  status=$$?; grep -v "^ok\|^\[" $(FINAL)/check_layout.log | tail -30; exit $$status

# A macro-side register and its SRAM's clock gate in LVT and an AHB register
# in SLVT must all be refused.
test-vt: $(FINAL_DEF) $(SYNTH_NETLIST)
	awk '/^ *- u_combiner.u_slot_mem.* SDFHx[0-9]_ASAP7_75t_R / && !sram { sub(/_ASAP7_75t_R /, "_ASAP7_75t_L "); sram = 1 } \
	  /^ *- u_combiner.u_slot_mem.* ICGx[0-9]_ASAP7_75t_R / && !gate { sub(/_ASAP7_75t_R /, "_ASAP7_75t_L "); gate = 1 } \
	  /^ *- u_ahb_regs.* SDFHx[0-9]_ASAP7_75t_R / && !ahb { sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL "); ahb = 1 } { print }' \
	  $(FINAL_DEF) > $(FINAL)/vt_broken.def
	! CHECK_VT_RULE=1 CHECK_CONFIG=$(CONFIG) CHECK_DEF=$(FINAL)/vt_broken.def $(CHECK) > $(FINAL)/test_vt.log 2>&1
	grep "^FAIL 2 cells of SRAM interface are LVT, which the class may not take" $(FINAL)/test_vt.log
	grep "^FAIL 1 cells of AHB registers are SLVT, which the class may not take" $(FINAL)/test_vt.log

# SPARE CELLS
# Every spare must be unused, since no ECO patch is applied (SPARES_USED names
# a patch record otherwise). The first copy moves the first group of the lane
# band to the registers' corner, and the check must find that region short.
# The second shifts that group 20 um east, still among the lanes, and the
# check must find it away from its median.
SPARES_USED ?=
SPARES_CHECK = CHECK_LEFS="$(LEFS)" CHECK_PLAN=flow/spare_plan.tcl openroad -exit -no_splash -no_init scripts/check_spares.tcl
check-spares: $(FINAL_DEF)
	CHECK_DEF=$(FINAL_DEF) CHECK_USED=$(SPARES_USED) $(SPARES_CHECK) > $(FINAL)/check_spares.log 2>&1; \
	  status=$$?; grep "^FAIL\|^RESULT\|used" $(FINAL)/check_spares.log; exit $$status

test-spares: $(FINAL_DEF)
	awk '/^ *- spare_lanes_0_/ { sub(/\( [0-9]+ [0-9]+ \)/, "( 4000 4000 )") } { print }' $(FINAL_DEF) > $(FINAL)/spares_moved.def
	! CHECK_DEF=$(FINAL)/spares_moved.def CHECK_USED=$(SPARES_USED) $(SPARES_CHECK) > $(FINAL)/test_spares.log 2>&1
	grep "^FAIL lanes: [0-9]* spare cells placed among the region's registers" $(FINAL)/test_spares.log
	awk '/^ *- spare_(tie_)?lanes_0_/ { match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	  sub(/\( [0-9]+ /, "( " x + 20000 " ") } { print }' $(FINAL_DEF) > $(FINAL)/spares_shifted.def
	! CHECK_DEF=$(FINAL)/spares_shifted.def CHECK_USED=$(SPARES_USED) $(SPARES_CHECK) > $(FINAL)/test_spares_shift.log 2>&1
	grep "^FAIL lanes: every spare cell within 2[0-9].[0-9] um of its group's median" $(FINAL)/test_spares_shift.log

# SCAN FLUSH
# The chain lengths and polarities come from the netlist under test, and the
# cell models from the Liberty files, which leave out the clock gate.
SCAN_FLUSH := $(B)/scanflush
SCAN_NETLIST ?= $(PLACE_NETLIST)
SCAN_RUN ?= $(SCAN_FLUSH)/placed
SCAN_CELL_LIBS := $(filter-out %$(PBD_SRAM_MASTER).lib,$(SLOW_LIBS))
scan-flush: $(SCAN_NETLIST)
	mkdir -p $(SCAN_RUN)
	rm -f $(SCAN_RUN)/flush.log
	tclsh scripts/scan_chains.tcl $(SCAN_NETLIST) $(SCAN_RUN)/scan_chain_pkg.sv > $(SCAN_RUN)/chains.txt
	@cat $(SCAN_RUN)/chains.txt
	cells=$$(grep -oE '^ [A-Za-z0-9_]+_ASAP7_75t_(R|L|SL) ' $(SCAN_NETLIST) | grep -v '^ ICG' | sort -u | tr -d ' ' | tr '\n' ' '); \
	  TMPDIR=/tmp yosys -q -l $(SCAN_RUN)/cells.log -p "read_liberty -ignore_miss_func $(SCAN_CELL_LIBS); \
	  select -set used $$cells; delete @used %n; write_verilog -noattr $(SCAN_RUN)/cells.v" > /dev/null
	$(call simulate,$(SCAN_RUN)/flush.log,scan_flush_tb,$(SCAN_RUN)/cells.v $(CELL_MODELS) $(SRAM_MODEL) \
	  $(SCAN_RUN)/scan_chain_pkg.sv $(SCAN_NETLIST) tests/scan/scan_flush_tb.sv,)

# The copy has chains 0 and 1 crossed and chain 5 cut. The flush must fail on
# exactly those chains and report the flops that the cut left on no chain.
SCAN_BROKEN := $(SCAN_FLUSH)/broken
test-scan-flush: $(PLACE_NETLIST)
	mkdir -p $(SCAN_BROKEN)
	tclsh scripts/break_scan_chains.tcl $(PLACE_NETLIST) $(SCAN_BROKEN)/$(TOP).v
	! $(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(SCAN_BROKEN)/$(TOP).v SCAN_RUN=$(SCAN_BROKEN) \
	  > $(SCAN_BROKEN)/make.log 2>&1
	@for chain in 0 1 5; do \
	  grep -q "chain $$chain: .* bits wrong" $(SCAN_BROKEN)/flush.log || { echo "FAIL chain $$chain passed"; exit 1; }; done
	@for chain in 2 3 4 6 7; do \
	  grep -q "chain $$chain: .* bits flushed" $(SCAN_BROKEN)/flush.log || { echo "FAIL chain $$chain did not flush"; exit 1; }; done
	@grep -q "scan flops are on no chain" $(SCAN_BROKEN)/flush.log || { echo "FAIL unchained flops not reported"; exit 1; }
	@grep "^ERROR" $(SCAN_BROKEN)/flush.log

# SIGN-OFF
# The layout to GDS, then the checks that the sign-off command does not make,
# then the command itself. Every step runs, and any failure fails the whole.
# SIGNOFF_ARGS passes --record or --release to the command.
SIGNOFF_ARGS ?=
SIGNOFF_CHECKS := four-state test-four-state scan-flush-final check-layout test-check check-clocks test-clocks \
	check-spares test-spares power test-power test-sram-clocks endpoints test-endpoints sdc-reference test-sdc-reference test-vt
# The layouts and views build side by side. Their checks and sign-off runs
# then follow one another, one sign-off at a time. SIGNOFF_LAYOUTS=compact
# signs off the area-reduced derivative alone, and sram128 the derivative
# with 256x128 SRAMs.
SIGNOFF_LAYOUTS ?= 1125 1250 compact sram128
layout_settings = $(if $(filter compact,$(1)),OUTLINE=compact,$(if $(filter sram128,$(1)),MEMORY=256x128,GRADE=$(1)))
signoff:
	@$(MAKE) --no-print-directory --output-sync=target -k -j3 $(SIGNOFF_LAYOUTS:%=build/views-%.done)
	@status=0; for layout in $(SIGNOFF_LAYOUTS); do \
	  case $$layout in compact) settings=OUTLINE=compact;; sram128) settings=MEMORY=256x128;; *) settings=GRADE=$$layout;; esac; \
	  $(MAKE) --no-print-directory signoff-grade $$settings || status=1; done; exit $$status

# Each layout's flow log is build/views-<layout>.log. The folder is made
# first, since a clean checkout has none. On a failure the log's last lines
# are printed as one block (--output-sync in the rule above).
build/views-%.done: FORCE
	@mkdir -p build
	$(MAKE) --no-print-directory views $(call layout_settings,$*) > build/views-$*.log 2>&1 || \
	  { echo "FAIL the flow of layout $*; the last lines of build/views-$*.log:"; tail -20 build/views-$*.log; exit 1; }

CHECKS_DONE := build/signoff-checks/$(GRADE_NAME)
signoff-grade: $(FINAL_GDS) $(VIEWS_DONE) $(SYNTH_NETLIST)
	@rm -rf $(CHECKS_DONE) && mkdir -p $(CHECKS_DONE)
	@$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS:%=$(CHECKS_DONE)/%.done); \
	  for step in $(SIGNOFF_CHECKS); do [ -f $(CHECKS_DONE)/$$step.done ] || echo "failed: $$step"; done
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/$(GRADE_NAME); status=$$?; \
	  missing=$$(for step in $(SIGNOFF_CHECKS); do [ -f $(CHECKS_DONE)/$$step.done ] || echo $$step; done); \
	  [ -z "$$missing" ] || { echo "$(GRADE_NAME): own checks failed: $$missing"; exit 1; }; exit $$status

# A check without a rule of its own would pass as a phony target.
$(CHECKS_DONE)/%.done:
	@grep -q "^$*:" Makefile tests/power/power.mk || { echo "FAIL no rule for the check $*"; exit 1; }
	$(MAKE) --no-print-directory $*
	@touch $@

scan-flush-final: $(FINAL_NETLIST)
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(FINAL_NETLIST) SCAN_RUN=$(SCAN_FLUSH)/final

# PICTURE
picture: $(B)/pictures/$(TOP).png
$(B)/pictures/$(TOP).png: $(FINAL_DEF) flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_IN=$(abspath $(FINAL_DEF)) LEFS="$(LEFS)" PICTURE=$(abspath $@) \
	  openroad -exit -no_splash -no_init flow/picture.tcl > $(@D)/picture.log 2>&1

clean:
	rm -rf $(B) build/signoff/$(GRADE_NAME)_early build/signoff/$(GRADE_NAME)_bench
