# Hand-off views of the routed block

# This fragment leaves the including Makefile's default goal alone.
views_default_goal := $(.DEFAULT_GOAL)

FLOW_DIR ?= build/flow
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 4
OPENROAD ?= openroad

views_work = $(abspath $(VIEWS_DIR))
views_db = $(abspath $(FLOW_DIR))/final.odb
views_corners = ss ff

# The flow stage that writes final.odb and final.def
views_final_stage = eco2_route

# Each corner's session loads that corner's views alone.
views_libs_ss = $(slow_libs)
views_libs_ff = $(fast_libs)

views_files = $(VIEWS_DIR)/cupola_ssu.lef \
	$(foreach corner,$(views_corners),$(VIEWS_DIR)/cupola_ssu_$(corner).lib $(VIEWS_DIR)/cupola_ssu_$(corner).spef) \
	$(VIEWS_DIR)/cupola_ssu.v $(VIEWS_DIR)/cupola_ssu_pg.v \
	$(VIEWS_DIR)/cupola_ssu_func.sdc $(VIEWS_DIR)/cupola_ssu_shift.sdc \
	$(VIEWS_DIR)/cupola_ssu.gds

.PHONY: views views_lef views_liberty views_spef views_netlist views_sdc views_gds views_input

views: $(views_files)
	@cd $(VIEWS_DIR) && ls -l $(notdir $(views_files))

views_lef: $(VIEWS_DIR)/cupola_ssu.lef
views_liberty: $(foreach corner,$(views_corners),$(VIEWS_DIR)/cupola_ssu_$(corner).lib)
views_spef: $(foreach corner,$(views_corners),$(VIEWS_DIR)/cupola_ssu_$(corner).spef)
views_netlist: $(VIEWS_DIR)/cupola_ssu.v $(VIEWS_DIR)/cupola_ssu_pg.v
views_sdc: $(VIEWS_DIR)/cupola_ssu_func.sdc $(VIEWS_DIR)/cupola_ssu_shift.sdc
views_gds: $(VIEWS_DIR)/cupola_ssu.gds

# Routed database
# The views never start a flow run. The database is a prerequisite only
# where it exists, and this check stops the build where it doesn't.
views_database = $(wildcard $(FLOW_DIR)/final.odb)

views_input:
	@test -f $(FLOW_DIR)/final.odb || { echo "views: $(FLOW_DIR)/final.odb is missing; 'make $(views_final_stage)' writes it"; exit 1; }
	@mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/work

# A failed session removes the files named in its fourth argument, so that
# a peer view it left behind is never taken as up to date.
define views_session
	@echo "== views $(2)"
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

.DEFAULT_GOAL := $(views_default_goal)
