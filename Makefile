# Cupola-SSU build, checks and hand-off

BUILD ?= build
SIGNOFF ?= signoff
CONFIG = signoff/cupola_ssu.toml

include $(sort $(wildcard mk/*.mk))

.PHONY: ci lock signoff-ci early signoff

# Continuous integration, about 20 minutes
ci: model-test signoff-ci place-global early floorplan-check

lock:
	$(SIGNOFF) lock

# Bench, design rules and mutants on the RTL
signoff-ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage

# Constraints and taps on the globally placed database
early: $(FLOW_DIR)/place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/place.odb

# Full sign-off, hours
# Rebuilds the flow to GDS where its inputs changed, runs every check of the
# sign-off command, then the project's own checks on the final database. An
# own check that fails is open when its name stands as a key in
# signoff/pending, and fails the target otherwise.
OWN_CHECKS = floorplan-check utilization clock-slew xcheck-rtl xcheck-netlist scan-shift a1-readiness a1-slack slvt spares-check
own_check_env = XCHECK_NETLIST=$(FLOW_DIR)/final.v A1_PLACED_DB=$(FLOW_DIR)/final.odb SLVT_DB=$(FLOW_DIR)/final.odb SPARES_DB=$(FLOW_DIR)/final.odb

SIGNOFF_JOBS ?= 12

signoff: gds
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(own_check_env); then echo "own check $$check: pass"; \
	  elif grep -q "^$$check[[:space:]]" signoff/pending 2>/dev/null; then echo "own check $$check: open"; \
	  else echo "own check $$check: FAIL"; status=1; fi; \
	done; \
	exit $$status
