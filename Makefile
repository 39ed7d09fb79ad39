# Cupola-SSU build, checks and hand-off

BUILD ?= build
SIGNOFF ?= signoff
CONFIG = signoff/cupola_ssu.toml

include $(sort $(wildcard mk/*.mk))

.PHONY: ci lock signoff-ci early

# Continuous integration, about 20 minutes
ci: model-test signoff-ci place-global early floorplan-check

lock:
	$(SIGNOFF) lock

# Bench, design rules and mutants on the RTL
signoff-ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants

# Constraints and taps on the globally placed database
early: $(FLOW_DIR)/place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/place.odb
