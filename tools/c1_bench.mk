# ----------------------------------------------------------------------
# c1_bench.mk    Simulator targets of revision C1's own benches
# ----------------------------------------------------------------------

# Both benches run on the C1 copy as it stands and do not remake it, so
# that a fault planted there stays. Every seed runs, and the target fails
# when one of them exits nonzero or leaves a log without BENCH PASS.

C1_SRAM_MODELS := $(KIT_VERILOG)/sg13g2_sram/verilog

# $(call c1_bench,FILES,MODELS,TOP,DIR,SEEDS,PLUSARGS)
define c1_bench
	mkdir -p $(4)
	failed=0; \
	for seed in $(5); do \
		log=$(4)/seed$$seed.log; \
		$(SIM) sim $(1) $(addprefix -v ,$(2)) --top $(3) --seed $$seed +seed=$$seed $(6) > $$log 2>&1; \
		status=$$?; \
		line=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
		echo "seed $$seed: $${line:-no BENCH line, exit status $$status}"; \
		test -n "$$line" || tail -5 $$log; \
		test $$status -eq 0 && grep -q '^BENCH PASS' $$log || failed=1; \
	done; \
	test $$failed -eq 0
endef

# ======================================================================
# Queue bench
# ======================================================================

# The queue bench of C0 with the bypass expected at the macros
C1_QUEUE_SEEDS ?= 1 2 3
C1_QUEUE_DIR   ?= $(BUILD)/c1_queue_bench
C1_QUEUE_ARGS  ?= +bypass
C1_QUEUE_FILES  = $(ROOT)/tb/models/sg13g2_slgcp_1.v \
	$(addprefix $(C1_DIR)/rtl/,dcu_clock_gate.sv dcu_sram_1p_256x64.sv dcu_sram_1p_512x64.sv dcu_shot_queue.sv) \
	$(A1_DIR)/rtl/dcu_sram_2p_512x32.sv $(C0_REFERENCE_QUEUE) $(ROOT)/tb/dcu_queue_tb.sv

.PHONY: c1-queue-bench
c1-queue-bench:
	$(call c1_bench,$(C1_QUEUE_FILES),$(C0_QUEUE_MODELS),dcu_queue_tb,$(C1_QUEUE_DIR),$(C1_QUEUE_SEEDS),$(C1_QUEUE_ARGS))

# ======================================================================
# Residual bench
# ======================================================================

# Node reuse expected at the macros. The unit's bank_rdata is compared
# where bank_done is high, the only cycles in which the top samples it:
# after a reused shot the capture flag that ORs the capture words onto it
# stays low, so it reads 0 where the released unit shows the words.
# C1_RESIDUAL_ARGS=+reuse compares it in every cycle.
C1_RESIDUAL_SEEDS  ?= 1 2 3
C1_RESIDUAL_DIR    ?= $(BUILD)/c1_residual_bench
C1_RESIDUAL_ARGS   ?= +reuse +rdata_at_done
C1_RESIDUAL_FILES   = $(ROOT)/tb/models/sg13g2_slgcp_1.v \
	$(addprefix $(C1_DIR)/rtl/,dcu_clock_gate.sv dcu_sram_1p_512x32.sv dcu_residual.sv) \
	$(C1_REFERENCE_RESIDUAL) $(ROOT)/tb/dcu_residual_tb.sv
C1_RESIDUAL_MODELS  = $(addprefix $(C1_SRAM_MODELS)/,RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v)

.PHONY: c1-residual-bench
c1-residual-bench:
	$(call c1_bench,$(C1_RESIDUAL_FILES),$(C1_RESIDUAL_MODELS),dcu_residual_tb,$(C1_RESIDUAL_DIR),$(C1_RESIDUAL_SEEDS),$(C1_RESIDUAL_ARGS))
