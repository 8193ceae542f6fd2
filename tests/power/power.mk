# POWER
POWER := $(B)/power
POWER_NETLIST := $(FINAL)/$(TOP).v
POWER_DEF := $(FINAL)/$(TOP).def
POWER_WORKLOADS := workload one_carrier idle
POWER_JOBS := 3
# Full load streams at a steady rate from about 1 us to 11 us, so the window
# leaves out configuration, the first occasions and the drain at the end.
POWER_FROM_NS := 2000
POWER_TO_NS := 10000
POWER_IDLE_LIMIT := 0.15
POWER_ONE_CARRIER_LIMIT := 0.40
POWER_MIN_ANNOTATED := 0.99
TYPICAL_LIBS := $(subst _SS_nldm_,_TT_nldm_,$(SLOW_LIBS))
TYPICAL_CELL_LIBS := $(filter-out %$(PBD_SRAM_MASTER).lib,$(TYPICAL_LIBS))
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')
BENCH_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["inc"]))')
POWER_ACTIVITY := $(POWER_WORKLOADS:%=$(POWER)/%/activity.vcd)
POWER_RESULTS := $(POWER_WORKLOADS:%=$(POWER)/%/power.json)
POWER_CHECK = python3 tests/power/power_ratios.py --window $(POWER_FROM_NS) $(POWER_TO_NS) \
	--idle-limit $(POWER_IDLE_LIMIT) --one-carrier-limit $(POWER_ONE_CARRIER_LIMIT) \
	--min-annotated $(POWER_MIN_ANNOTATED) --memory $(MEMORY)

.PHONY: power test-power test-power-table test-sram-clocks power-estimate

# The layout may be rewritten while the runs go on, so its hash is taken
# again at the end.
power:
	@$(MAKE) --no-print-directory -j$(POWER_JOBS) $(POWER_RESULTS)
	@sha256sum --check --quiet $(POWER)/inputs.key || { echo "FAIL the layout changed during the run"; exit 1; }
	$(POWER_CHECK) --report $(POWER)/report.txt \
	  --full $(POWER)/workload --one-carrier $(POWER)/one_carrier --idle $(POWER)/idle
	python3 scripts/power_table.py $(POWER)/workload $(POWER_DEF) --out $(POWER)/table.txt > /dev/null
	@sed -n 2p $(POWER)/table.txt

# The table must refuse instance detail that does not add up to the report:
# a copy of the full-load run with one register left out of instances.tsv.
test-power-table: power
	rm -rf $(POWER)/table_test && mkdir -p $(POWER)/table_test
	cp $(POWER)/workload/power.json $(POWER)/workload/nets.tsv $(POWER)/table_test/
	awk -F'\t' 'done || $$2 !~ /^SDFH/ { print; next } { done = 1 }' $(POWER)/workload/instances.tsv \
	  > $(POWER)/table_test/instances.tsv
	! python3 scripts/power_table.py $(POWER)/table_test $(POWER_DEF) > $(POWER)/table_test/result.txt
	grep "^FAIL instances add up to .* mW, the report's cells to .* mW" $(POWER)/table_test/result.txt

# INPUTS
# The layout's files are no prerequisites, or make would go on to rebuild
# the flow. Their hash stands in for them.
$(POWER)/inputs.key: FORCE
	@mkdir -p $(@D)
	@for file in $(POWER_NETLIST) $(POWER_DEF); do \
	  [ -s $$file ] || { echo "FAIL cannot read $$file"; exit 1; }; done
	@sha256sum $(POWER_NETLIST) $(POWER_DEF) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# CELL MODELS
# From the typical Liberty files. The clock gate and the SRAM have models of
# their own.
$(POWER)/cells.v: $(POWER)/inputs.key tests/power/cell_models.py
	cells=$$(grep -oE '^ [A-Za-z0-9_]+_ASAP7_75t_(R|L|SL) ' $(POWER_NETLIST) | grep -v '^ ICG' | sort -u | tr -d ' ' | tr '\n' ' '); \
	  TMPDIR=/tmp yosys -q -l $(POWER)/cells.log -p "read_liberty -ignore_miss_func $(TYPICAL_CELL_LIBS); \
	  select -set used $$cells; delete @used %n; opt_merge; opt_clean -purge; \
	  write_verilog -noattr $(POWER)/liberty_cells.v" > /dev/null
	python3 tests/power/cell_models.py $(POWER)/liberty_cells.v $(POWER_NETLIST) > $@.new
	mv $@.new $@

# ACTIVITY
# The SRAM clock counts of each run go to sram_clocks.txt beside its log.
# The memory define tells sram_clocks.sv which SRAMs the netlist holds.
$(POWER_ACTIVITY): $(POWER)/%/activity.vcd: $(POWER)/cells.v $(BENCH_FILES) $(wildcard tb/*.svh) $(DESIGN_FILE) \
		tests/power/power_dump.sv tests/power/sram_clocks.sv tests/power/power.mk
	rm -f $@ $(@D)/dump.vcd $(@D)/sram_clocks.txt
	$(call simulate_activity,$(@D)/sim.log,mieres_pbd_tb power_dump sram_clocks,$(BENCH_INCLUDES),\
	  $(POWER)/cells.v $(CELL_MODELS) $(SRAM_MODEL) $(POWER_NETLIST) $(BENCH_FILES) \
	  tests/power/power_dump.sv tests/power/sram_clocks.sv,$(SIM_DEFINES) +test=$* +period_ns=$(PERIOD_NS) \
	  +power_vcd=$(@D)/dump.vcd +power_from_ns=$(POWER_FROM_NS) +power_to_ns=$(POWER_TO_NS) \
	  +sram_clocks=$(@D)/sram_clocks.txt)
	@grep -q "^POWER WINDOW $(POWER_FROM_NS) ns to $(POWER_TO_NS) ns" $(@D)/sim.log \
	  || { echo "FAIL $*: the run ended inside the power window"; exit 1; }
	@grep -q '^\$$dumpoff' $(@D)/dump.vcd || { echo "FAIL $*: the dump was not closed"; exit 1; }
	sed '/^\$$dumpoff/,$$d' $(@D)/dump.vcd > $@.new
	mv $@.new $@
	rm $(@D)/dump.vcd

# POWER ANALYSIS
$(POWER_RESULTS): $(POWER)/%/power.json: $(POWER)/%/activity.vcd scripts/power_report.tcl scripts/power_detail.tcl $(SDC)
	rm -f $@ $(@D)/sram.json $(@D)/annotation.txt $(@D)/power.rpt $(@D)/instances.tsv $(@D)/nets.tsv
	POWER_DETAIL=$(if $(filter workload,$*),1,0) POWER_LEFS="$(LEFS)" POWER_LIBS="$(TYPICAL_LIBS)" POWER_DEF=$(POWER_DEF) POWER_SDC=$(SDC) \
	  POWER_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules POWER_VCD=$< POWER_SCOPE=mieres_pbd_tb/dut \
	  POWER_OUT=$(@D) openroad -exit -no_splash -no_init -threads 1 scripts/power_report.tcl \
	  > $(@D)/power.log 2>&1 || { tail -20 $(@D)/power.log; rm -f $@; exit 1; }

# CHECKS OF THE CHECK
# With the results of full load and idle swapped, idle must fail at a ratio
# above 100%, which no real run can give. A missing activity file must stop
# the analysis before it reads anything.
POWER_CASES := $(POWER)/cases
test-power:
	@$(MAKE) --no-print-directory -j$(POWER_JOBS) $(POWER_RESULTS)
	mkdir -p $(POWER_CASES)
	! $(POWER_CHECK) --report $(POWER_CASES)/swapped.txt \
	  --full $(POWER)/idle --one-carrier $(POWER)/one_carrier --idle $(POWER)/workload \
	  > $(POWER_CASES)/swapped.log 2>&1
	grep -E "^FAIL idle is [1-9][0-9]{2,}\.[0-9]% of full load, above [0-9]+%" $(POWER_CASES)/swapped.log
	! POWER_LEFS="$(LEFS)" POWER_LIBS="$(TYPICAL_LIBS)" POWER_DEF=$(POWER_DEF) POWER_SDC=$(SDC) \
	  POWER_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules POWER_VCD=$(POWER_CASES)/missing.vcd \
	  POWER_SCOPE=mieres_pbd_tb/dut POWER_OUT=$(POWER_CASES)/missing \
	  openroad -exit -no_splash -no_init -threads 1 scripts/power_report.tcl > $(POWER_CASES)/missing.log 2>&1
	grep "^FAIL cannot read $(POWER_CASES)/missing.vcd" $(POWER_CASES)/missing.log

# SRAM CLOCKS
# With one SRAM's gate held open, its edges outnumber its accesses and the
# check must name that SRAM alone. Full load runs, since one_carrier leaves
# banks 2 and 3 unused. The gate exists from release 1.1 on, and the netlist
# of 1.0 does not elaborate with the force. The forced SRAM is the second
# bank's, its hi half with 256x64 macros.
SRAM_FORCED := $(POWER)/gate_forced
SRAM_FORCED_256x64 := gen_bank\[1\]\.u_hi
SRAM_FORCED_256x128 := gen_wide_bank\[1\]\.u_sram
test-sram-clocks: $(POWER)/cells.v
	rm -f $(SRAM_FORCED)/sram_clocks.txt
	$(call simulate_activity,$(SRAM_FORCED)/sim.log,mieres_pbd_tb sram_clocks sram_gate_force,$(BENCH_INCLUDES),\
	  $(POWER)/cells.v $(CELL_MODELS) $(SRAM_MODEL) $(POWER_NETLIST) $(BENCH_FILES) \
	  tests/power/sram_clocks.sv tests/power/sram_gate_force.sv,$(SIM_DEFINES) +test=workload +period_ns=$(PERIOD_NS) \
	  +sram_clocks=$(SRAM_FORCED)/sram_clocks.txt)
	! python3 tests/power/sram_clocks.py --memory $(MEMORY) --run workload $(SRAM_FORCED)/sram_clocks.txt \
	  > $(SRAM_FORCED)/check.log
	grep -E '^FAIL workload: SRAM $(SRAM_FORCED_$(MEMORY)) has [0-9]+ clock edges without an access' $(SRAM_FORCED)/check.log
	[ $$(grep -c '^FAIL' $(SRAM_FORCED)/check.log) -eq 1 ] || { grep '^FAIL' $(SRAM_FORCED)/check.log; exit 1; }

# STAGE ESTIMATE
# A change is judged at the clock tree or at global route: STAGE=cts or grt
# gives that stage's cells' power with placement parasitics and the
# full-load activity of the last power run of this build folder, on which
# nets that the stage added get the timer's propagated activity.
STAGE ?= grt
STAGE_ESTIMATE := $(B)/$(STAGE)/power_estimate
power-estimate:
	@[ -s $(POWER)/workload/activity.vcd ] || { echo "FAIL no full-load activity in $(POWER): run make power first"; exit 1; }
	@[ -s $(B)/$(STAGE)/$(TOP).def ] || { echo "FAIL no layout of the stage $(STAGE)"; exit 1; }
	rm -rf $(STAGE_ESTIMATE) && mkdir -p $(STAGE_ESTIMATE)
	POWER_LEFS="$(LEFS)" POWER_LIBS="$(TYPICAL_LIBS)" POWER_DEF=$(B)/$(STAGE)/$(TOP).def POWER_SDC=$(SDC) \
	  POWER_VCD=$(POWER)/workload/activity.vcd POWER_SCOPE=mieres_pbd_tb/dut POWER_SETRC=$(PLATFORM_DIR)/setRC.tcl \
	  POWER_OUT=$(STAGE_ESTIMATE) openroad -exit -no_splash -no_init -threads 1 scripts/power_estimate.tcl \
	  > $(STAGE_ESTIMATE)/power.log 2>&1 || { tail -20 $(STAGE_ESTIMATE)/power.log; exit 1; }
	python3 scripts/power_table.py $(STAGE_ESTIMATE) $(B)/$(STAGE)/$(TOP).def --out $(STAGE_ESTIMATE)/table.txt > /dev/null
	@sed -n 2p $(STAGE_ESTIMATE)/table.txt
