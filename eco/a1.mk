# ----------------------------------------------------------------------
# a1.mk    Patched sources of revision A1
# ----------------------------------------------------------------------

A1_SOURCE := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

ifndef A1_STAMP
include $(A1_SOURCE)/../tools/tools.mk
endif

# Folders copied from the checkout, and the patches in name order
A1_COPIED  := rtl tb model tests/cases
A1_PATCHES  = $(sort $(wildcard $(A1_SOURCE)/a1/*.patch))
A1_INPUTS  := $(A1_DIR)/inputs.sha256
A1_LIST    := find $(A1_COPIED) -type f ! -path '*/__pycache__/*' | LC_ALL=C sort

.PHONY: a1-sources a1-check-inputs
a1-sources: $(A1_STAMP)

# The sums of every source and patch are taken on each call, and the file
# is replaced only when they differ, so the copy is redone only after a
# change of content. Levels built side by side each take the sums in a
# file of their own.
$(A1_INPUTS): a1-check-inputs
	mkdir -p $(@D)
	cd $(ROOT) && { $(A1_LIST) | xargs sha256sum; $(if $(A1_PATCHES),sha256sum $(A1_PATCHES)); } > $@.$$$$ && \
		{ cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@; }

# Patches must apply exactly: a hunk that needs fuzz is rejected, and a
# reject stops the build with no stamp written.
$(A1_STAMP): $(A1_INPUTS)
	rm -f $@
	cd $(A1_DIR) && rm -rf $(A1_COPIED)
	cd $(ROOT) && $(A1_LIST) | xargs cp --parents -t $(A1_DIR)
	cd $(A1_DIR) && for patch in $(A1_PATCHES); do \
		echo "Applying $$(basename $$patch)"; \
		patch -p1 --force --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp $< $@

# ----------------------------------------------------------------------
# Model stream of revision A1
# ----------------------------------------------------------------------

# The copy holds the stream of A0. The patched generator writes the A1
# stream over it, inside the copy.
A1_STREAM := $(A1_DIR)/tests/cases/model_stream.hex

a1-sources: $(A1_STREAM)

$(A1_STREAM): $(A1_STAMP)
	cd $(A1_DIR) && python3 model/gen_cases.py --lag-sections $(LAG_SECTIONS)
