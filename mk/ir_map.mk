# Drop map of the macro row for the run records

ir_map_default_goal := $(.DEFAULT_GOAL)

IR_MAP_PYTHON ?= $(or $(PYTHON_EXE),python3)
IR_MAP_RUN ?= build/signoff/cupola_ssu
IR_MAP_PNG ?= runs/ir_macro_row.png
IR_MAP_FLAGS ?=

# Reads the last sign-off run and never starts one. A run made with --only
# or --early is refused unless IR_MAP_FLAGS holds --allow-partial.
.PHONY: ir-map
ir-map:
	$(IR_MAP_PYTHON) scripts/ir_map.py $(IR_MAP_RUN) --out $(IR_MAP_PNG) $(IR_MAP_FLAGS)

.DEFAULT_GOAL := $(ir_map_default_goal)
