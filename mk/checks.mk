# Project checks on the RTL and the flow's results

checks_default_goal := $(.DEFAULT_GOAL)

FLOW_DIR ?= build/flow
OPENROAD ?= openroad
CHECK_DIR ?= build/checks

XCHECK_NETLIST ?= $(FLOW_DIR)/1_2_yosys.v
A1_SYNTH_DB ?= $(FLOW_DIR)/1_synth.odb
A1_PLACED_DB ?= $(FLOW_DIR)/place.odb
SLVT_DB ?= $(FLOW_DIR)/place.odb
SPARES_DB ?= $(FLOW_DIR)/final.odb

# The databases are not prerequisites, so a check never starts a flow run.
# A missing result fails the check.
openroad_check = mkdir -p $(CHECK_DIR) && \
	$(3) $(OPENROAD) -no_init -exit scripts/$(1).tcl > $(CHECK_DIR)/$(2).log 2>&1; \
	status=$$?; grep -v '^\[INFO\|^OpenROAD\|^Features\|license' $(CHECK_DIR)/$(2).log; exit $$status

.PHONY: checks xcheck-rtl xcheck-netlist a1-readiness a1-slack slvt spares-check utilization

checks: xcheck-rtl a1-readiness slvt spares-check scan-shift

# Four-state reset check
xcheck-rtl:
	CHECK_DIR=$(CHECK_DIR)/xcheck_reset scripts/xcheck_reset

xcheck-netlist:
	CHECK_DIR=$(CHECK_DIR)/xcheck_reset scripts/xcheck_reset $(XCHECK_NETLIST)

# Anchors on the synthesized netlist, then anchors and spare flop clocks
# once placed
a1-readiness:
	@$(call openroad_check,check_a1_readiness,a1_readiness_synth,CHECK_DB=$(A1_SYNTH_DB) CHECK_SPARES=0)
	@$(call openroad_check,check_a1_readiness,a1_readiness_placed,CHECK_DB=$(A1_PLACED_DB) CHECK_SPARES=1)

# Setup slack for the A1 spare gates, on the routed database
A1_SLACK_DB ?= $(FLOW_DIR)/final.odb
a1-slack:
	@$(call openroad_check,check_a1_slack,a1_slack,$(stage_env) CHECK_DB=$(A1_SLACK_DB))

slvt:
	@$(call openroad_check,check_slvt,slvt,CHECK_DB=$(SLVT_DB))

# Named apart from the flow's spares stage
spares-check:
	@$(call openroad_check,check_spares,spares,CHECK_DB=$(SPARES_DB))

# Clock-path transition at every pin of the trees, on the final layout's
# extracted wires, in both modes at both corners
CLOCK_SLEW_DB ?= $(FLOW_DIR)/final.odb
CLOCK_SLEW_SPEF ?= $(FLOW_DIR)/objects/eco3.spef

.PHONY: clock-slew
clock-slew:
	@mkdir -p $(CHECK_DIR); status=0; \
	for mode in func shift; do \
	  for corner in ss ff; do \
	    if [ $$corner = ss ]; then libs='$(slow_libs)'; else libs='$(fast_libs)'; fi; \
	    log=$(CHECK_DIR)/clock_slew_$${mode}_$$corner.log; \
	    CHECK_DB=$(CLOCK_SLEW_DB) CHECK_SPEF=$(CLOCK_SLEW_SPEF) CHECK_SDC=constraints/$$mode.sdc \
	      CHECK_LIBS="$$libs" CHECK_LABEL="$$mode $$corner" \
	      $(OPENROAD) -no_init -exit scripts/check_clock_slew.tcl > $$log 2>&1 || status=1; \
	    grep -v '^\[INFO\|^\[WARNING STA-1212\|^OpenROAD\|^Features\|license\|^over' $$log | tail -n 3; \
	  done; \
	done; \
	exit $$status

# Starting and final utilization
utilization:
	@$(call openroad_check,report_utilization,utilization_start,CHECK_DB=$(FLOW_DIR)/place.odb CHECK_LABEL=starting)
	@$(call openroad_check,report_utilization,utilization_final,CHECK_DB=$(FLOW_DIR)/final.odb CHECK_LABEL=final)

# Scan shift through every chain, lengths from the flow's chain report
SCAN_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_REPORT ?= $(FLOW_DIR)/reports/scan_chains.txt

.PHONY: scan-shift
scan-shift:
	scripts/scan_shift --report $(SCAN_REPORT) --work build/scan $(SCAN_NETLIST)

.DEFAULT_GOAL := $(checks_default_goal)

# Clock tree cells by role and hold cells by stage and endpoint kind
CENSUS_DB ?= $(FLOW_DIR)/final.odb
# Each hold cell is counted in the first of these stages whose database
# holds it. Stages not built yet are left out, so a global-route database
# can be counted before the route has run.
census_stages = $(foreach stage,cts global_route eco eco2 eco3,$(if $(wildcard $(FLOW_DIR)/$(stage).odb),$(stage):$(abspath $(FLOW_DIR))/$(stage).odb))

.PHONY: clock-census
clock-census:
	@mkdir -p $(FLOW_DIR)/reports
	@CENSUS_DB=$(abspath $(CENSUS_DB)) CENSUS_STAGES='$(census_stages)' $(OPENROAD) -no_init -exit scripts/clock_census.tcl \
		> $(FLOW_DIR)/logs/clock_census.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/clock_census.log; exit 1; }
	@sed -n '/^clock tree cells/,$$p' $(FLOW_DIR)/logs/clock_census.log | tee $(FLOW_DIR)/reports/clock_census.txt

# Picture of the clock trees over the floorplan
TREE_DB ?= $(FLOW_DIR)/final.odb
TREE_PICTURE ?= $(FLOW_DIR)/reports/clock_tree.png

.PHONY: tree-picture
tree-picture:
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	@TREE_DB=$(abspath $(TREE_DB)) TREE_EDGES=$(abspath $(FLOW_DIR))/reports/clock_tree_edges.txt \
		$(OPENROAD) -no_init -exit scripts/tree_edges.tcl > $(FLOW_DIR)/logs/tree_edges.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/logs/tree_edges.log; exit 1; }
	@klayout -zz -r scripts/tree_picture.py -rd edges=$(abspath $(FLOW_DIR))/reports/clock_tree_edges.txt \
		-rd png=$(abspath $(TREE_PICTURE))
	@echo "tree-picture: $(TREE_PICTURE)"
