# Implementation flow from synthesis through detailed placement

# This fragment leaves the including Makefile's default goal alone.
flow_default_goal := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= build/flow
NUM_CORES ?= 12
OPENROAD ?= openroad

flow_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
flow_work = $(abspath $(FLOW_DIR))
platform_dir = $(FLOW_HOME)/platforms/asap7

# Cells kept out of mapping and repair
# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops and clock gates enter
# only through the scan swap and the clock_gate wrapper.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# Slow corner views, standard cells first so that they set the units
slow_libs = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(platform_dir)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
            $(platform_dir)/lib/NLDM/fakeregfile_128x64.lib \
            $(platform_dir)/lib/NLDM/fakeregfile_64x64.lib

# Fast corner views, for hold repair after the clock tree
fast_libs = $(subst _SS_,_FF_,$(slow_libs))

VERILOG_FILES ?= $(sort $(wildcard $(flow_root)/rtl/*.sv))
stage_scripts = $(flow_root)/flow/scripts/load.tcl

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(flow_root)/flow/config.mk \
	WORK_HOME=$(flow_work)/orfs RESULTS_DIR=$(flow_work) LOG_DIR=$(flow_work)/logs \
	REPORTS_DIR=$(flow_work)/reports OBJECTS_DIR=$(flow_work)/objects \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' VERILOG_FILES='$(VERILOG_FILES)'

stage_env = FLOW_DIR=$(flow_work) NUM_CORES=$(NUM_CORES) PLATFORM_DIR=$(platform_dir) \
	LIB_FILES='$(slow_libs)' FAST_LIB_FILES='$(fast_libs)' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	SDC_FUNC=$(flow_root)/constraints/func.sdc

# A stamp holds the checksums of a step's inputs and is rewritten only when
# they change, so a step reruns on new content and never on a new date alone.
define stamp_recipe
	@mkdir -p $(FLOW_DIR)/logs
	@{ sha256sum $(1); echo 'DONT_USE_CELLS=$(DONT_USE_CELLS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE synth module_stat floorplan pdn scan_swap spares place scan_stitch cts global_route route eco eco_route eco2 eco2_route eco3 eco3_route gds power_sources timing_report check_floorplan

# Synthesis
synth_inputs = $(VERILOG_FILES) $(flow_root)/flow/config.mk $(flow_root)/constraints/func.sdc

$(FLOW_DIR)/synth.stamp: FORCE
	$(call stamp_recipe,$(synth_inputs))

$(FLOW_DIR)/1_synth.odb: $(FLOW_DIR)/synth.stamp
	TMPDIR=/tmp $(orfs) clean_synth
	TMPDIR=/tmp $(orfs) synth

synth: $(FLOW_DIR)/1_synth.odb

# Cells and area of each module, for sizing the slot table
module_stat: $(FLOW_DIR)/1_synth.odb
	@cd $(flow_root) && $(stage_env) ABC_SCRIPT=$(FLOW_HOME)/scripts/abc_speed.script TMPDIR=/tmp \
		yosys -q -c flow/scripts/module_stat.tcl > $(flow_work)/logs/module_stat.log 2>&1 \
		|| { tail -40 $(flow_work)/logs/module_stat.log; exit 1; }
	@sed -n '/=== design hierarchy ===/,/^$$/p' $(flow_work)/reports/synth_modules.txt | grep -v 'clock_gate\|sync_bit\|keep_buffer'

# Own stages, each from the previous stage's database
define flow_stage
$(FLOW_DIR)/$(1).stamp: $(FLOW_DIR)/$(2).odb FORCE
	$$(call stamp_recipe,$(FLOW_DIR)/$(2).odb $(flow_root)/flow/scripts/$(1).tcl $(stage_scripts) $(3))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	@echo "== $(1)"
	@cd $(flow_root) && $(stage_env) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
		flow/scripts/$(1).tcl > $(flow_work)/logs/$(1).log 2>&1 \
		|| { tail -40 $(flow_work)/logs/$(1).log; exit 1; }

$(1): $(FLOW_DIR)/$(1).odb
endef

$(eval $(call flow_stage,floorplan,1_synth))
$(eval $(call flow_stage,pdn,floorplan))
$(eval $(call flow_stage,scan_swap,pdn))
$(eval $(call flow_stage,spares,scan_swap))
$(eval $(call flow_stage,place,spares,$(flow_root)/constraints/func.sdc))
$(eval $(call flow_stage,scan_stitch,place,$(flow_root)/flow/scripts/clock_leaves.tcl))
$(eval $(call flow_stage,cts,scan_stitch,$(flow_root)/constraints/func.sdc $(flow_root)/flow/scripts/corners.tcl $(flow_root)/flow/scripts/clock_leaves.tcl))
$(eval $(call flow_stage,global_route,cts,$(flow_root)/constraints/func.sdc $(flow_root)/flow/scripts/corners.tcl))
$(eval $(call flow_stage,route,global_route,$(flow_root)/constraints/func.sdc $(flow_root)/flow/scripts/corners.tcl))
$(eval $(call flow_stage,eco,route,$(flow_root)/constraints/func.sdc $(flow_root)/flow/scripts/corners.tcl))
$(eval $(call flow_stage,eco_route,eco,$(flow_root)/constraints/func.sdc $(flow_root)/flow/scripts/corners.tcl))
$(eval $(call flow_stage,eco2,eco_route,$(flow_root)/constraints/func.sdc $(flow_root)/flow/scripts/corners.tcl $(flow_root)/flow/scripts/eco.tcl))
$(eval $(call flow_stage,eco2_route,eco2,$(flow_root)/constraints/func.sdc $(flow_root)/flow/scripts/corners.tcl $(flow_root)/flow/scripts/eco_route.tcl))
$(eval $(call flow_stage,eco3,eco2_route,$(flow_root)/constraints/func.sdc $(flow_root)/flow/scripts/corners.tcl $(flow_root)/flow/scripts/eco.tcl))
$(eval $(call flow_stage,eco3_route,eco3,$(flow_root)/constraints/func.sdc $(flow_root)/flow/scripts/corners.tcl $(flow_root)/flow/scripts/eco_route.tcl))

# GDS
# KLayout reads the LEFs by paths relative to the DEF's folder, so the
# technology file is written for build/flow. The register files have no
# layout and stay empty cells.
klayout_lefs = $(platform_dir)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(platform_dir)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(platform_dir)/lef/fakeregfile_128x64.lef $(platform_dir)/lef/fakeregfile_64x64.lef
cell_gds = $(foreach vt,L R SL,$(platform_dir)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/eco3_route.odb
	@echo "== gds"
	@mkdir -p $(flow_work)/objects
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(platform_dir)/KLayout/asap7.lyt \
		--output $(flow_work)/objects/klayout.lyt --lef-files $(klayout_lefs) --reference-dir $(flow_work)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=cupola_ssu -rd in_def=$(flow_work)/final.def \
		-rd in_files='$(cell_gds)' -rd seal_file= -rd out_file=$(flow_work)/final.gds \
		-rd tech_file=$(flow_work)/objects/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(flow_work)/logs/gds.log 2>&1 \
		|| { tail -20 $(flow_work)/logs/gds.log; exit 1; }

gds: $(FLOW_DIR)/final.gds

# Supply feed points for sign-off, from the power grid
power_sources: $(FLOW_DIR)/pdn.odb
	@cd $(flow_root) && $(stage_env) SOURCES_FILE=$(flow_root)/signoff/cupola_ssu.power.toml \
		$(OPENROAD) -no_init -exit flow/scripts/power_sources.tcl > $(flow_work)/logs/power_sources.log 2>&1 \
		|| { tail -20 $(flow_work)/logs/power_sources.log; exit 1; }

# Timing at the slow corner after placement
timing_report: $(FLOW_DIR)/place.odb
	@cd $(flow_root) && $(stage_env) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
		flow/scripts/report_timing.tcl > $(flow_work)/logs/report_timing.log 2>&1 \
		|| { tail -40 $(flow_work)/logs/report_timing.log; exit 1; }

# Floorplan, pin, layer and scan targets held on the placed database
check_floorplan: $(FLOW_DIR)/place.odb
	@cd $(flow_root) && CHECK_DB=$(flow_work)/place.odb PLATFORM_DIR=$(platform_dir) \
		$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(flow_work)/logs/check_floorplan.log 2>&1; \
		status=$$?; grep -v '^\[INFO\|^OpenROAD\|^Features\|license' $(flow_work)/logs/check_floorplan.log; exit $$status

# Names used by continuous integration
.PHONY: place-global floorplan-check
place-global: place
floorplan-check: check_floorplan

.DEFAULT_GOAL := $(flow_default_goal)
