# Top-level testbench on the RTL (Verilator)

BUILD ?= build
TB_DIR := $(BUILD)/tb
VERILATOR ?= verilator
TB_JOBS := 4
TB_SEED ?= 1
TB_PERIOD_NS := 0.943
# Unoptimised C++ builds in about a minute against ten at -Os, and the runs stay short
TB_COMPILE := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

TB_RTL := $(sort $(wildcard rtl/*.sv) $(wildcard macros/*.v) $(wildcard macros/cells/*.v))
TB_SOURCES := tb/cupola_ssu_tb.sv tb/cupola_ssu_tests.svh
TB_BINARY := $(TB_DIR)/obj/Vcupola_ssu_tb
TB_TESTS := workload past_bound latency merge_order line_hazard tile_errors credits_acks slots_full \
	apb_status core_reset apb_reset reset_both
# The reset runs start from random register and memory contents.
TB_RANDOM_START := core_reset apb_reset reset_both
RESET_TB_BINARY := $(TB_DIR)/reset_obj/Vcupola_ssu_reset_tb
RESET_TB_TESTS := snapshot_in_reset

.PHONY: bench bench-one bench-build

bench-build: $(TB_BINARY) $(RESET_TB_BINARY)

$(TB_BINARY): $(TB_RTL) $(TB_SOURCES)
	mkdir -p $(TB_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal --quiet-stats -j $(TB_JOBS) $(TB_COMPILE) --top-module cupola_ssu_tb \
		-Itb -Mdir $(TB_DIR)/obj -o Vcupola_ssu_tb $(TB_RTL) tb/cupola_ssu_tb.sv > $(TB_DIR)/build.log 2>&1 \
		|| { tail -40 $(TB_DIR)/build.log; exit 1; }

# Directed reset checks in a second bench of the same top
$(RESET_TB_BINARY): $(TB_RTL) tb/cupola_ssu_reset_tb.sv
	mkdir -p $(TB_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal --quiet-stats -j $(TB_JOBS) $(TB_COMPILE) --top-module cupola_ssu_reset_tb \
		-Mdir $(TB_DIR)/reset_obj -o Vcupola_ssu_reset_tb $(TB_RTL) tb/cupola_ssu_reset_tb.sv > $(TB_DIR)/reset_build.log 2>&1 \
		|| { tail -40 $(TB_DIR)/reset_build.log; exit 1; }

reset_tb_run = $(RESET_TB_BINARY) +verilator+seed+$(TB_SEED) +verilator+rand+reset+2 +test=$(1) +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/reset_$(1).log 2>&1; \
	if grep -v '^- ' $(TB_DIR)/reset_$(1).log | tail -1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(TB_DIR)/reset_$(1).log; \
	then echo "bench reset $(1): pass"; else echo "bench reset $(1): FAIL"; grep -m 3 'BENCH FAIL\|%Error' $(TB_DIR)/reset_$(1).log; false; fi

# Each run passes only when its last line is BENCH PASS. Every run is tried before the verdict.
tb_run = $(TB_BINARY) +verilator+seed+$(TB_SEED) +test=$(1) +seed=$(TB_SEED) \
	$(if $(filter $(1),$(TB_RANDOM_START)),+verilator+rand+reset+2) +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/$(1).log 2>&1; \
	if grep -v '^- ' $(TB_DIR)/$(1).log | tail -1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(TB_DIR)/$(1).log; \
	then echo "bench $(1): pass"; else echo "bench $(1): FAIL"; grep -m 3 'BENCH FAIL\|%Error' $(TB_DIR)/$(1).log; false; fi

bench: $(TB_BINARY) $(RESET_TB_BINARY)
	@failed=0; for test in $(TB_TESTS); do $(call tb_run,$$test) || failed=1; done; \
	for test in $(RESET_TB_TESTS); do $(call reset_tb_run,$$test) || failed=1; done; exit $$failed

bench-one: $(TB_BINARY)
	@test -n "$(TEST)" || { echo "bench-one needs TEST=name"; exit 1; }
	@$(call tb_run,$(TEST))
