# ----------------------------------------------------------------------
# b0_region.mk    Dry run: one spare flop region of B0 opened in metal
# ----------------------------------------------------------------------

# The metal-only stage of revision A1 runs on the routed B0 layout with
# the edits of b0_region_edits.tcl, in a folder of its own. It is a dry
# run for the integration notes and is not released. Its layout is then
# copied where sign-off finds a flow variant (b0_open), so that its
# timing and power can be read with the B0 configuration:
#   signoff run signoff/dcu_fast_b0.toml -D variant=b0_open --only slack,electrical,power
B0_REGION      ?= 5
B0_REGION_DIR  := $(BUILD)/b0_region
B0_OPEN_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/b0_open

.PHONY: b0-region-eco
b0-region-eco:
	$(MAKE) a1-eco A1_DIR=$(B0_REGION_DIR) A1_ECO_START=$(B0_FLOW_RESULTS) \
		A1_ECO_EDITS=$(ROOT)/eco/b0_region_edits.tcl B0_REGION_GATE=spare_region_$(B0_REGION)_gate \
		A1_ECO_TITLE="Spare region $(B0_REGION) of B0 opened"
	rm -rf $(B0_OPEN_RESULTS)
	mkdir -p $(B0_OPEN_RESULTS)
	cp $(B0_REGION_DIR)/results/6_final.def $(B0_REGION_DIR)/results/6_final.gds $(B0_OPEN_RESULTS)/
