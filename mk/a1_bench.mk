# A1 bench: the patched bench on the patched RTL

a1_bench_default_goal := $(.DEFAULT_GOAL)

# The A1 checks run inside slots_full (last free slot) and apb_status (held flag), because the
# sign-off bench takes at most twelve runs and A0 already has twelve.
A1_TB_TESTS = $(TB_TESTS)

.PHONY: bench-a1

# tb_run and reset_tb_run of mk/tb.mk judge each run here too, pointed at this build below.
bench-a1: TB_DIR = $(BUILD)/a1/tb
bench-a1: TB_BINARY = $(BUILD)/a1/tb/obj/Vcupola_ssu_tb
bench-a1: RESET_TB_BINARY = $(BUILD)/a1/tb/reset_obj/Vcupola_ssu_reset_tb
bench-a1: a1-sources
	mkdir -p $(TB_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal --quiet-stats -j $(TB_JOBS) $(TB_COMPILE) --top-module cupola_ssu_tb \
		-I$(A1_SOURCES)/tb -Mdir $(TB_DIR)/obj -o Vcupola_ssu_tb \
		$$(ls $(A1_SOURCES)/rtl/*.sv $(A1_SOURCES)/macros/*.v $(A1_SOURCES)/macros/cells/*.v | sort) \
		$(A1_SOURCES)/tb/cupola_ssu_tb.sv > $(TB_DIR)/build.log 2>&1 \
		|| { tail -40 $(TB_DIR)/build.log; exit 1; }
	$(VERILATOR) --binary --timing -Wno-fatal --quiet-stats -j $(TB_JOBS) $(TB_COMPILE) --top-module cupola_ssu_reset_tb \
		-Mdir $(TB_DIR)/reset_obj -o Vcupola_ssu_reset_tb \
		$$(ls $(A1_SOURCES)/rtl/*.sv $(A1_SOURCES)/macros/*.v $(A1_SOURCES)/macros/cells/*.v | sort) \
		$(A1_SOURCES)/tb/cupola_ssu_reset_tb.sv > $(TB_DIR)/reset_build.log 2>&1 \
		|| { tail -40 $(TB_DIR)/reset_build.log; exit 1; }
	@failed=0; for test in $(A1_TB_TESTS); do $(call tb_run,$$test) || failed=1; done; \
	for test in $(RESET_TB_TESTS); do $(call reset_tb_run,$$test) || failed=1; done; exit $$failed

.DEFAULT_GOAL := $(a1_bench_default_goal)
