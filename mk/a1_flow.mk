# A1 metal-only stepping from A0's final database

a1_flow_default_goal := $(.DEFAULT_GOAL)

A1_FLOW_DIR ?= build/flow_a1
A1_THREADS ?= 4
A1_RTL_DIR ?= $(BUILD)/a1/src/rtl
a1_work = $(abspath $(A1_FLOW_DIR))

# A0's final database is read, never built, so FLOW_DIR can name a copy
# such as build/e17.
a1_source = $(FLOW_DIR)/final.odb

a1_env = FLOW_DIR=$(a1_work) A0_DB=$(abspath $(a1_source)) NUM_CORES=$(A1_THREADS) \
	PLATFORM_DIR=$(platform_dir) LIB_FILES='$(slow_libs)' FAST_LIB_FILES='$(fast_libs)' \
	SDC_FUNC=$(flow_root)/constraints/func.sdc SDC_SHIFT=$(flow_root)/constraints/shift.sdc

.PHONY: a1 a1-synth a1-scan-shift layer-compare

# ECO stage
$(A1_FLOW_DIR)/a1.stamp: FORCE
	@test -f $(a1_source) || { echo "a1: no A0 database $(a1_source)"; exit 1; }
	@mkdir -p $(A1_FLOW_DIR)/logs
	@{ sha256sum $(a1_source) flow/scripts/a1_eco.tcl flow/scripts/load.tcl flow/scripts/corners.tcl \
		constraints/func.sdc constraints/shift.sdc; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(A1_FLOW_DIR)/a1.odb: $(A1_FLOW_DIR)/a1.stamp
	@echo "== a1_eco from $(a1_source)"
	@cd $(flow_root) && $(a1_env) nice -n 10 $(OPENROAD) -no_init -exit -threads $(A1_THREADS) \
		flow/scripts/a1_eco.tcl > $(a1_work)/logs/a1_eco.log 2>&1 \
		|| { rm -f $(a1_work)/a1.odb; tail -40 $(a1_work)/logs/a1_eco.log; exit 1; }

# Checks and timing, one session a mode
# The func session extracts the parasitics, stops on an open net and writes
# the chain report, so a failure there takes the database back.
$(A1_FLOW_DIR)/reports/a1_func_timing.txt: $(A1_FLOW_DIR)/a1.odb
	@echo "== a1 checks and func timing"
	@cd $(flow_root) && $(a1_env) A1_TIMING_MODE=func nice -n 10 $(OPENROAD) -no_init -exit -threads $(A1_THREADS) \
		flow/scripts/a1_eco.tcl > $(a1_work)/logs/a1_func_timing.log 2>&1 \
		|| { rm -f $(a1_work)/a1.odb $@; tail -20 $(a1_work)/logs/a1_func_timing.log; exit 1; }
	@cat $@ $(A1_FLOW_DIR)/reports/scan_chains.txt

$(A1_FLOW_DIR)/reports/a1_shift_timing.txt: $(A1_FLOW_DIR)/reports/a1_func_timing.txt
	@echo "== a1 shift timing"
	@cd $(flow_root) && $(a1_env) A1_TIMING_MODE=shift nice -n 10 $(OPENROAD) -no_init -exit -threads $(A1_THREADS) \
		flow/scripts/a1_eco.tcl > $(a1_work)/logs/a1_shift_timing.log 2>&1 \
		|| { rm -f $@; tail -20 $(a1_work)/logs/a1_shift_timing.log; exit 1; }
	@cat $@

# GDS, as the A0 flow streams it
$(A1_FLOW_DIR)/final.gds: $(A1_FLOW_DIR)/reports/a1_func_timing.txt
	@echo "== a1 gds"
	@mkdir -p $(a1_work)/objects
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(platform_dir)/KLayout/asap7.lyt \
		--output $(a1_work)/objects/klayout.lyt --lef-files $(klayout_lefs) --reference-dir $(a1_work)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=cupola_ssu -rd in_def=$(a1_work)/final.def \
		-rd in_files='$(cell_gds)' -rd seal_file= -rd out_file=$(a1_work)/final.gds \
		-rd tech_file=$(a1_work)/objects/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(a1_work)/logs/gds.log 2>&1 \
		|| { tail -20 $(a1_work)/logs/gds.log; exit 1; }

a1: $(A1_FLOW_DIR)/final.gds $(A1_FLOW_DIR)/reports/a1_shift_timing.txt

# Synthesis of the patched RTL, for the equivalence check
# Same ORFS settings as A0's synthesis. The source list is read when the
# recipe runs, since a1-sources writes it afresh.
a1_synth_dir = $(a1_work)/synth
a1_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(flow_root)/flow/config.mk \
	WORK_HOME=$(a1_synth_dir)/orfs RESULTS_DIR=$(a1_synth_dir) LOG_DIR=$(a1_synth_dir)/logs \
	REPORTS_DIR=$(a1_synth_dir)/reports OBJECTS_DIR=$(a1_synth_dir)/objects \
	NUM_CORES=$(A1_THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)'

# a1-sources writes the copy afresh, so it runs only when a patch changes,
# never under a sign-off run that reads the copy.
a1_rtl_mark = $(A1_RTL_DIR)/.patched

$(a1_rtl_mark): $(A1_PATCHES) mk/a1.mk
	@$(MAKE) --no-print-directory a1-sources
	@touch $@

$(A1_FLOW_DIR)/synth/synth.stamp: $(a1_rtl_mark) FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(A1_RTL_DIR)/*.sv flow/config.mk constraints/func.sdc; echo 'DONT_USE_CELLS=$(DONT_USE_CELLS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(A1_FLOW_DIR)/synth/1_2_yosys.v: $(A1_FLOW_DIR)/synth/synth.stamp
	TMPDIR=/tmp $(a1_orfs) VERILOG_FILES="$$(ls $(abspath $(A1_RTL_DIR))/*.sv | sort | tr '\n' ' ')" clean_synth
	TMPDIR=/tmp nice -n 10 $(a1_orfs) VERILOG_FILES="$$(ls $(abspath $(A1_RTL_DIR))/*.sv | sort | tr '\n' ' ')" synth

a1-synth: $(A1_FLOW_DIR)/synth/1_2_yosys.v

# Scan shift through every chain of the A1 netlist, on its own chain report
a1-scan-shift:
	scripts/scan_shift --report $(A1_FLOW_DIR)/reports/scan_chains.txt --work $(A1_FLOW_DIR)/scan $(A1_FLOW_DIR)/final.v

# Layers below M1 and cell placement of A0 and A1
# LAYER_PICTURE=runs/a1_changes.png also draws the wiring that changed.
LAYER_COMPARE_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYER_PICTURE ?=

layer-compare:
	$(LAYER_COMPARE_PYTHON) scripts/compare_layers.py $(FLOW_DIR)/final.gds $(A1_FLOW_DIR)/final.gds \
		$(if $(LAYER_PICTURE),--picture $(LAYER_PICTURE))

.DEFAULT_GOAL := $(a1_flow_default_goal)
