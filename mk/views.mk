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

views_modes = func shift
views_liberty_files = $(foreach mode,$(views_modes),$(foreach corner,$(views_corners),\
	$(VIEWS_DIR)/cupola_ssu_$(mode)_$(corner).lib $(VIEWS_DIR)/cupola_ssu_$(mode)_$(corner)_early.lib))
views_spef_files = $(foreach corner,$(views_corners),$(VIEWS_DIR)/cupola_ssu_$(corner).spef)
views_sdc_files = $(foreach mode,$(views_modes),$(VIEWS_DIR)/cupola_ssu_$(mode).sdc)

views_files = $(VIEWS_DIR)/cupola_ssu.lef $(views_liberty_files) $(views_spef_files) \
	$(VIEWS_DIR)/cupola_ssu.v $(VIEWS_DIR)/cupola_ssu_pg.v $(views_sdc_files) \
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
views_liberty: $(views_liberty_files)
views_spef: $(views_spef_files)
views_netlist: $(VIEWS_DIR)/cupola_ssu.v $(VIEWS_DIR)/cupola_ssu_pg.v
views_sdc: $(views_sdc_files)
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
# The copies go without set_driving_cell, which the model would count into
# every arc. The model's copy also goes without the derates, which reach its
# arcs through the early and late libraries instead. The flat copy keeps
# them, for the comparison in views-check.
$(VIEWS_DIR)/work/%_model.sdc $(VIEWS_DIR)/work/%_derates.txt: constraints/%.sdc flow/scripts/views_strip_sdc.tcl | views_input
	tclsh flow/scripts/views_strip_sdc.tcl $< $(VIEWS_DIR)/work/$*_model.sdc -derates $(VIEWS_DIR)/work/$*_derates.txt \
		set_driving_cell set_timing_derate

$(VIEWS_DIR)/work/%_flat.sdc: constraints/%.sdc flow/scripts/views_strip_sdc.tcl | views_input
	tclsh flow/scripts/views_strip_sdc.tcl $< $@ set_driving_cell

# Derates
# One early and one late set of libraries and parasitics serves both modes,
# so their derates must agree.
$(VIEWS_DIR)/work/derates.txt: $(foreach mode,$(views_modes),$(VIEWS_DIR)/work/$(mode)_derates.txt)
	@for table in $^; do \
	  cmp -s $< $$table || { echo "views: the derates of $$table differ from $<"; exit 1; }; \
	done
	cp $< $@

# Libraries of a corner, early, late and without derates (work/libs_ss_early)
views_side_libs = $(addprefix $(views_work)/work/libs_$(1)_$(2)/,$(notdir $(views_libs_$(1))))

$(VIEWS_DIR)/work/libs_%.stamp: $(VIEWS_DIR)/work/derates.txt flow/scripts/views_derate.py
	$(VIEWS_PYTHON) flow/scripts/views_derate.py liberty $< $(word 2,$(subst _, ,$*)) $(VIEWS_DIR)/work/libs_$* \
		$(views_libs_$(word 1,$(subst _, ,$*)))
	touch $@

$(VIEWS_DIR)/work/cupola_ssu_%_early.spef: $(VIEWS_DIR)/cupola_ssu_%.spef $(VIEWS_DIR)/work/derates.txt flow/scripts/views_derate.py
	$(VIEWS_PYTHON) flow/scripts/views_derate.py spef $(VIEWS_DIR)/work/derates.txt early $< $@

$(VIEWS_DIR)/work/cupola_ssu_%_late.spef: $(VIEWS_DIR)/cupola_ssu_%.spef $(VIEWS_DIR)/work/derates.txt flow/scripts/views_derate.py
	$(VIEWS_PYTHON) flow/scripts/views_derate.py spef $(VIEWS_DIR)/work/derates.txt late $< $@

# SPEF, one session a corner
$(VIEWS_DIR)/cupola_ssu_%.spef: $(views_database) flow/scripts/views_extract.tcl | views_input
	$(call views_session,extract,extract_$*,VIEWS_CORNER=$* LIB_FILES='$(views_libs_$*)',$@)

# Liberty, one session a mode and corner
# Each session writes the view and its early copy. The early copy also fits
# the pattern of the view, but make takes the rule with the shorter stem.
views_timing_env = VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SDC=$(views_work)/work/$(1)_model.sdc \
	VIEWS_DERATES=$(views_work)/work/derates.txt \
	EARLY_LIB_FILES='$(call views_side_libs,$(2),early)' LATE_LIB_FILES='$(call views_side_libs,$(2),late)'

define views_liberty_rule
$(VIEWS_DIR)/cupola_ssu_$(1)_%.lib $(VIEWS_DIR)/cupola_ssu_$(1)_%_early.lib: $(views_database) $(VIEWS_DIR)/work/$(1)_model.sdc \
		$(VIEWS_DIR)/work/derates.txt \
		$(VIEWS_DIR)/work/libs_%_early.stamp $(VIEWS_DIR)/work/libs_%_late.stamp \
		$(VIEWS_DIR)/work/cupola_ssu_%_early.spef $(VIEWS_DIR)/work/cupola_ssu_%_late.spef \
		flow/scripts/views_timing.tcl | views_input
	$$(call views_session,timing,timing_$(1)_$$*,$$(call views_timing_env,$(1),$$*),$$@ $$(VIEWS_DIR)/cupola_ssu_$(1)_$$*_early.lib)
endef
$(foreach mode,$(views_modes),$(eval $(call views_liberty_rule,$(mode))))

# The work files are kept, so that the next session doesn't write them again.
.SECONDARY: $(foreach mode,$(views_modes),$(VIEWS_DIR)/work/$(mode)_model.sdc $(VIEWS_DIR)/work/$(mode)_derates.txt) \
	$(foreach corner,$(views_corners),$(foreach side,early late,$(VIEWS_DIR)/work/libs_$(corner)_$(side).stamp \
	$(VIEWS_DIR)/work/cupola_ssu_$(corner)_$(side).spef))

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

# Parent session, comparison with flat and pin check
# They read the views as they stand in VIEWS_DIR and build none of them. A
# missing view fails its check. The comparison times the routed database
# flat again, with the flat copy of each mode's constraints, and then each
# mode's view in a top that has every pin of the block on a port. The flat
# session reads the library copies without derates, in which the clock gates
# pass the rising clock with scan_en held at 1, as in the views' copies.
PARENT_VERILOG = flow/views_parent.v

.PHONY: views-check views-check-a1

views_check_env = VIEWS_DIR=$(views_work) VIEWS_THREADS=$(VIEWS_THREADS) PLATFORM_DIR=$(platform_dir)
views_check_openroad = $(OPENROAD) -no_init -exit -threads $(VIEWS_THREADS)

views-check: $(foreach mode,$(views_modes),$(VIEWS_DIR)/work/$(mode)_flat.sdc) \
		$(foreach corner,$(views_corners),$(VIEWS_DIR)/work/libs_$(corner)_none.stamp)
	@mkdir -p $(VIEWS_DIR)/logs
	@status=0; \
	for corner in $(views_corners); do \
	  echo "== views-check $(VIEWS_STEPPING) parent $$corner"; \
	  VIEWS_CORNER=$$corner $(views_check_env) PARENT_VERILOG=$(abspath $(PARENT_VERILOG)) \
	    $(views_check_openroad) flow/scripts/views_parent.tcl > $(views_work)/logs/parent_$$corner.log 2>&1 || status=1; \
	  if grep -q '^PARENT' $(views_work)/logs/parent_$$corner.log; then \
	    sed -n '/insertion/p; /^register/,/^Startpoint/{/^Startpoint/!p}; /^PARENT/,$$p' $(views_work)/logs/parent_$$corner.log; \
	  else \
	    tail -20 $(views_work)/logs/parent_$$corner.log; status=1; \
	  fi; \
	  if [ $$corner = ss ]; then libs='$(call views_side_libs,ss,none)'; else libs='$(call views_side_libs,ff,none)'; fi; \
	  for mode in $(views_modes); do \
	    echo "== views-check $(VIEWS_STEPPING) $$mode $$corner against flat"; \
	    flat=$(views_work)/logs/flat_$${mode}_$$corner; \
	    compare=$(views_work)/logs/compare_$${mode}_$$corner.log; \
	    rm -f $$compare; \
	    VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_DB=$(views_db) LIB_FILES="$$libs" \
	      VIEWS_SDC=$(views_work)/work/$${mode}_flat.sdc FLAT_RESULT=$$flat.txt $(views_check_env) \
	      $(views_check_openroad) flow/scripts/views_flat.tcl > $$flat.log 2>&1 \
	    && VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_SDC=$(views_work)/work/$${mode}_flat.sdc \
	      FLAT_RESULT=$$flat.txt COMPARE_WORK=$(views_work)/work $(views_check_env) \
	      $(views_check_openroad) flow/scripts/views_compare.tcl > $$compare 2>&1 || status=1; \
	    if grep -q '^COMPARE' $$compare 2>/dev/null; then \
	      sed -n '/^reference/p' $$flat.log; sed -n '/^group/,$$p' $$compare; \
	    else \
	      tail -20 $$flat.log $$compare 2>/dev/null; status=1; \
	    fi; \
	  done; \
	done; \
	echo "== views-check $(VIEWS_STEPPING) LEF against GDS"; \
	$(VIEWS_PYTHON) scripts/check_lef_gds_pins.py --tech $(platform_dir)/KLayout/asap7.lyt \
	  $(VIEWS_DIR)/cupola_ssu.lef $(VIEWS_DIR)/cupola_ssu.gds || status=1; \
	exit $$status

views-check-a1:
	@$(MAKE) --no-print-directory views-check VIEWS_STEPPING=a1 VIEWS_DIR=$(A1_VIEWS_DIR)

.DEFAULT_GOAL := $(views_default_goal)
