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
# Rebuilds the flow to GDS where its inputs changed, then signs off A0 and
# the A1 stepping side by side, each in a log of its own under $(BUILD).
# A0's run is the whole sign-off command and the project's own checks on the
# final database. A1's run builds the metal-only stepping from A0's final
# database, signs it off, compares its layers and scan chains, and builds
# and checks the hand-off views of both steppings. An own
# check that fails is open when its name stands as a key in signoff/pending,
# and fails the target otherwise.
OWN_CHECKS = floorplan-check utilization clock-slew xcheck-rtl xcheck-netlist scan-shift a1-readiness a1-slack slvt spares-check
A1_OWN_CHECKS = layer-compare a1-scan-shift views-check views-check-a1
own_check_env = XCHECK_NETLIST=$(FLOW_DIR)/final.v A1_PLACED_DB=$(FLOW_DIR)/final.odb SLVT_DB=$(FLOW_DIR)/final.odb SPARES_DB=$(FLOW_DIR)/final.odb

SIGNOFF_JOBS ?= 8
A1_SIGNOFF_JOBS ?= 6
A1_CONFIG = signoff/cupola_ssu_a1.toml

.PHONY: signoff-a0 signoff-a1

define own_checks
for check in $(1); do \
	  if $(MAKE) --no-print-directory $$check $(own_check_env); then echo "own check $$check: pass"; \
	  elif grep -q "^$$check[[:space:]]" signoff/pending 2>/dev/null; then echo "own check $$check: open"; \
	  else echo "own check $$check: FAIL"; status=1; fi; \
	done
endef

signoff-a0:
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	$(call own_checks,$(OWN_CHECKS)); \
	exit $$status

signoff-a1:
	@$(MAKE) --no-print-directory a1 a1-synth
	@status=0; \
	$(SIGNOFF) run $(A1_CONFIG) -j $(A1_SIGNOFF_JOBS) --record -D flow=$(A1_FLOW_DIR) -D a0=$(FLOW_DIR) || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(call own_checks,$(A1_OWN_CHECKS)); \
	exit $$status

signoff: gds
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory signoff-a0 > $(BUILD)/signoff_a0.log 2>&1 & a0=$$!; \
	$(MAKE) --no-print-directory signoff-a1 > $(BUILD)/signoff_a1.log 2>&1; a1_status=$$?; \
	wait $$a0; a0_status=$$?; \
	for log in signoff_a0 signoff_a1; do \
	  echo "== $$log"; grep -E '^SIGNOFF|^own check|FAIL' $(BUILD)/$$log.log; \
	done; \
	test $$a0_status -eq 0 && test $$a1_status -eq 0
