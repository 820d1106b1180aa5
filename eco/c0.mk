# ----------------------------------------------------------------------
# c0.mk    Patched sources of revision C0
# ----------------------------------------------------------------------

C0_SOURCE := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

ifndef C0_STAMP
include $(C0_SOURCE)/../tools/tools.mk
endif

# C0 is a patch on the A1 copy: its queues, two SRAM wrappers and the
# top's queue instances.
C0_COPIED  := rtl tb model tests/cases
C0_PATCHES  = $(sort $(wildcard $(C0_SOURCE)/c0/*.patch))
C0_INPUTS  := $(C0_DIR)/inputs.sha256

.PHONY: c0-sources c0-check-inputs
c0-sources: $(C0_STAMP) $(C0_REFERENCE_QUEUE)

# Sums of the A1 copy and the patches, replaced only when they differ,
# each call in a file of its own
$(C0_INPUTS): c0-check-inputs a1-sources
	mkdir -p $(@D)
	cd $(A1_DIR) && { find $(C0_COPIED) -type f ! -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum; \
		$(if $(C0_PATCHES),sha256sum $(C0_PATCHES)); } > $@.$$$$ && \
		{ cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@; }

# Patches must apply exactly, with no fuzz.
$(C0_STAMP): $(C0_INPUTS)
	rm -f $@
	cd $(C0_DIR) && rm -rf $(C0_COPIED)
	cd $(A1_DIR) && find $(C0_COPIED) -type f ! -path '*/__pycache__/*' | LC_ALL=C sort | xargs cp --parents -t $(C0_DIR)
	cd $(C0_DIR) && for patch in $(C0_PATCHES); do \
		echo "Applying $$(basename $$patch)"; \
		patch -p1 --force --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp $< $@

# The released queue under a name of its own, for the queue bench,
# outside the folders that the copy replaces
$(C0_REFERENCE_QUEUE): $(C0_STAMP)
	mkdir -p $(@D)
	sed 's/^module dcu_shot_queue\b/module dcu_shot_queue_ref/' $(A1_DIR)/rtl/dcu_shot_queue.sv > $@
	grep -q '^module dcu_shot_queue_ref ' $@
