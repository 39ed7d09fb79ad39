# Hand-off views of the routed block, A0 and A1

# This fragment leaves the including Makefile's default goal alone.
views_default_goal := $(.DEFAULT_GOAL)

FLOW_DIR ?= build/flow
VIEWS_DIR ?= build/views
A1_FLOW_DIR ?= build/flow_a1
A1_VIEWS_DIR ?= build/views_a1
VIEWS_THREADS ?= 4
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD ?= openroad

# Stepping
# views-a1 runs this fragment again with VIEWS_STEPPING=a1 and VIEWS_DIR set
# to A1_VIEWS_DIR. FLOW_DIR stays as it is in that run, because the flow
# fragments would otherwise define their stage rules a second time in the
# A1 folder.
VIEWS_STEPPING ?= a0

ifeq ($(VIEWS_STEPPING),a1)
views_flow_dir = $(A1_FLOW_DIR)
views_final_stage = a1
views_patches = $(patsubst eco/%,$(VIEWS_DIR)/eco/%,$(wildcard eco/*.patch))
views_eco_files = $(VIEWS_DIR)/a1_eco.tcl $(views_patches)
else
views_flow_dir = $(FLOW_DIR)
views_final_stage = eco3_route
views_eco_files =
endif

views_work = $(abspath $(VIEWS_DIR))
views_db = $(abspath $(views_flow_dir))/final.odb
views_corners = ss ff

# Each corner's session loads that corner's views alone.
views_libs_ss = $(slow_libs)
views_libs_ff = $(fast_libs)

views_files = $(VIEWS_DIR)/cupola_ssu.lef \
	$(foreach corner,$(views_corners),$(VIEWS_DIR)/cupola_ssu_$(corner).lib $(VIEWS_DIR)/cupola_ssu_$(corner).spef) \
	$(VIEWS_DIR)/cupola_ssu.v $(VIEWS_DIR)/cupola_ssu_pg.v \
	$(VIEWS_DIR)/cupola_ssu_func.sdc $(VIEWS_DIR)/cupola_ssu_shift.sdc \
	$(VIEWS_DIR)/cupola_ssu.gds

.PHONY: views views-a1 views_build views_lef views_liberty views_spef views_netlist views_sdc views_gds views_input

views: views_build views-a1

views_build: $(views_files) $(views_eco_files)
	@cd $(VIEWS_DIR) && ls -l $(patsubst $(VIEWS_DIR)/%,%,$(views_files) $(views_eco_files))

# A1 views
# The A1 folder holds no patch when eco/ has none, so that case stops here.
views-a1:
	@test -n "$(wildcard eco/*.patch)" || { echo "views-a1: no patch in eco/"; exit 1; }
	@$(MAKE) --no-print-directory views_build VIEWS_STEPPING=a1 VIEWS_DIR=$(A1_VIEWS_DIR)

views_lef: $(VIEWS_DIR)/cupola_ssu.lef
views_liberty: $(foreach corner,$(views_corners),$(VIEWS_DIR)/cupola_ssu_$(corner).lib)
views_spef: $(foreach corner,$(views_corners),$(VIEWS_DIR)/cupola_ssu_$(corner).spef)
views_netlist: $(VIEWS_DIR)/cupola_ssu.v $(VIEWS_DIR)/cupola_ssu_pg.v
views_sdc: $(VIEWS_DIR)/cupola_ssu_func.sdc $(VIEWS_DIR)/cupola_ssu_shift.sdc
views_gds: $(VIEWS_DIR)/cupola_ssu.gds

# Routed database
# The views never start a flow run. The database is a prerequisite only
# where it exists, and this check stops the build where it doesn't.
views_database = $(wildcard $(views_flow_dir)/final.odb)

views_input:
	@test -f $(views_flow_dir)/final.odb || { echo "views: $(views_flow_dir)/final.odb is missing; 'make $(views_final_stage)' writes it"; exit 1; }
	@mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/work

# A failed session removes the files named in its fourth argument, so that
# a peer view it left behind is never taken as up to date.
define views_session
	@echo "== views $(VIEWS_STEPPING) $(2)"
	@VIEWS_DIR=$(views_work) VIEWS_DB=$(views_db) VIEWS_THREADS=$(VIEWS_THREADS) PLATFORM_DIR=$(platform_dir) $(3) \
		/usr/bin/time -f '$(2): %e s, %M kB' -a -o $(views_work)/logs/times.txt \
		$(OPENROAD) -no_init -exit -threads $(VIEWS_THREADS) flow/scripts/views_$(1).tcl \
		> $(views_work)/logs/$(2).log 2>&1 \
		|| { rm -f $(4); tail -30 $(views_work)/logs/$(2).log; exit 1; }
endef

# Abstract
$(VIEWS_DIR)/cupola_ssu.lef: $(views_database) flow/scripts/views_abstract.tcl | views_input
	$(call views_session,abstract,abstract,,$@)

# Netlists
$(VIEWS_DIR)/cupola_ssu.v $(VIEWS_DIR)/cupola_ssu_pg.v &: $(views_database) flow/scripts/views_netlist.tcl | views_input
	$(call views_session,netlist,netlist,,$(VIEWS_DIR)/cupola_ssu.v $(VIEWS_DIR)/cupola_ssu_pg.v)

# Constraints for the timing model
$(VIEWS_DIR)/work/func_model.sdc: constraints/func.sdc flow/scripts/views_strip_sdc.tcl | views_input
	tclsh flow/scripts/views_strip_sdc.tcl $< $@

# SPEF and Liberty, one session a corner
views_timing_env = VIEWS_CORNER=$* VIEWS_SDC=$(views_work)/work/func_model.sdc LIB_FILES='$(views_libs_$*)'

$(VIEWS_DIR)/cupola_ssu_%.lib $(VIEWS_DIR)/cupola_ssu_%.spef: $(views_database) $(VIEWS_DIR)/work/func_model.sdc \
		flow/scripts/views_timing.tcl | views_input
	$(call views_session,timing,timing_$*,$(views_timing_env),$(VIEWS_DIR)/cupola_ssu_$*.lib $(VIEWS_DIR)/cupola_ssu_$*.spef)

# Constraints of record, one file a mode
$(VIEWS_DIR)/cupola_ssu_%.sdc: constraints/%.sdc | views_input
	cp $< $@

# GDS
ifeq ($(VIEWS_STEPPING),a1)
# The a1 target streams its own final.gds. It is copied and never built
# from here, since a1 would first run the A1 ECO again.
$(VIEWS_DIR)/cupola_ssu.gds: views_input
	@test -f $(views_flow_dir)/final.gds || { echo "views: $(views_flow_dir)/final.gds is missing; 'make a1' writes it"; exit 1; }
	cp -p $(views_flow_dir)/final.gds $@
else
# The flow's gds target runs with the final stage's stamp taken as up to
# date, so that it streams the DEF again when that stage is newer and never
# reruns a stage. Without the final stage's database make would still build
# it, hence the check. The copy is unconditional, since cp -u would keep a
# newer GDS from another FLOW_DIR.
$(VIEWS_DIR)/cupola_ssu.gds: views_input
	@test -f $(FLOW_DIR)/$(views_final_stage).odb -a -f $(FLOW_DIR)/final.def \
		|| { echo "views: $(FLOW_DIR)/$(views_final_stage).odb or final.def is missing; 'make $(views_final_stage)' writes them"; exit 1; }
	@$(MAKE) --no-print-directory -o $(FLOW_DIR)/$(views_final_stage).stamp FLOW_DIR=$(FLOW_DIR) gds
	cp -p $(FLOW_DIR)/final.gds $@
endif

# ECO sources of A1
$(VIEWS_DIR)/a1_eco.tcl: flow/scripts/a1_eco.tcl | views_input
	cp $< $@

$(VIEWS_DIR)/eco/%.patch: eco/%.patch | views_input
	@mkdir -p $(@D)
	cp $< $@

# Parent session and pin check
# Both read the views as they stand in VIEWS_DIR and build none of them. A
# missing view fails its check.
PARENT_VERILOG = flow/views_parent.v

.PHONY: views-check views-check-a1

views-check:
	@mkdir -p $(VIEWS_DIR)/logs
	@status=0; \
	for corner in $(views_corners); do \
	  echo "== views-check $(VIEWS_STEPPING) parent $$corner"; \
	  VIEWS_CORNER=$$corner VIEWS_DIR=$(views_work) VIEWS_THREADS=$(VIEWS_THREADS) PLATFORM_DIR=$(platform_dir) \
	    PARENT_VERILOG=$(abspath $(PARENT_VERILOG)) $(OPENROAD) -no_init -exit -threads $(VIEWS_THREADS) \
	    flow/scripts/views_parent.tcl > $(views_work)/logs/parent_$$corner.log 2>&1 || status=1; \
	  if grep -q '^PARENT' $(views_work)/logs/parent_$$corner.log; then \
	    sed -n '/insertion/p; /^register/,/^Startpoint/{/^Startpoint/!p}; /^PARENT/,$$p' $(views_work)/logs/parent_$$corner.log; \
	  else \
	    tail -20 $(views_work)/logs/parent_$$corner.log; status=1; \
	  fi; \
	done; \
	echo "== views-check $(VIEWS_STEPPING) LEF against GDS"; \
	$(VIEWS_PYTHON) scripts/check_lef_gds_pins.py --tech $(platform_dir)/KLayout/asap7.lyt \
	  $(VIEWS_DIR)/cupola_ssu.lef $(VIEWS_DIR)/cupola_ssu.gds || status=1; \
	exit $$status

views-check-a1:
	@$(MAKE) --no-print-directory views-check VIEWS_STEPPING=a1 VIEWS_DIR=$(A1_VIEWS_DIR)

.DEFAULT_GOAL := $(views_default_goal)
