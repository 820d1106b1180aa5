# ----------------------------------------------------------------------
# c1.mk    Patched sources of revision C1
# ----------------------------------------------------------------------

C1_SOURCE := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

ifndef C1_STAMP
include $(C1_SOURCE)/../tools/tools.mk
endif

# C1 is C0's patch and its own, applied in turn to a copy of A1's
# sources: the queue bypass and the residual node reuse.
C1_COPIED  := rtl tb model tests/cases
C1_PATCHES  = $(sort $(wildcard $(C1_SOURCE)/c0/*.patch)) $(sort $(wildcard $(C1_SOURCE)/c1/*.patch))
C1_INPUTS  := $(C1_DIR)/inputs.sha256

.PHONY: c1-sources c1-check-inputs
c1-sources: $(C1_STAMP) $(C1_REFERENCE_RESIDUAL) $(C0_REFERENCE_QUEUE)

# Sums of the A1 copy and the patches, replaced only when they differ
$(C1_INPUTS): c1-check-inputs a1-sources
	mkdir -p $(@D)
	cd $(A1_DIR) && { find $(C1_COPIED) -type f ! -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum; \
		sha256sum $(C1_PATCHES); } > $@.$$$$ && \
		{ cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@; }

# Patches must apply exactly, with no fuzz, C0's first.
$(C1_STAMP): $(C1_INPUTS)
	rm -f $@
	cd $(C1_DIR) && rm -rf $(C1_COPIED)
	cd $(A1_DIR) && find $(C1_COPIED) -type f ! -path '*/__pycache__/*' | LC_ALL=C sort | xargs cp --parents -t $(C1_DIR)
	cd $(C1_DIR) && for patch in $(C1_PATCHES); do \
		echo "Applying $$(basename $$patch)"; \
		patch -p1 --force --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp $< $@

# The released residual unit under a name of its own, for the residual
# bench, outside the folders that the copy replaces
$(C1_REFERENCE_RESIDUAL): $(C1_STAMP)
	mkdir -p $(@D)
	sed 's/^module dcu_residual\b/module dcu_residual_ref/' $(A1_DIR)/rtl/dcu_residual.sv > $@
	grep -q '^module dcu_residual_ref ' $@
