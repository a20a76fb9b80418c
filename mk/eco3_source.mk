# Release 1.3: sources
# Release 1.3 is release 1.2 with three reset defects mended, laid out again. Its sources are a
# copy of rtl, tb and model in build/eco3/src with the patches of releases 1.1, 1.2 and 1.3
# applied, each group in the order of its names.

ECO3_DIR ?= build/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/release_1_2/*.patch)) \
	$(sort $(wildcard eco/release_1_3/*.patch))
ECO3_COPIED := $(wildcard rtl/*.sv tb/*.sv model/*.sv model/sram/*.sv)

.PHONY: eco3-source eco3-patch-list

eco3-source: $(ECO3_SRC)/.applied

# Patch list
# Rewritten only when a patch is added or removed, so that a removed patch renews the copy too.
eco3-patch-list:

$(ECO3_DIR)/patches.txt: eco3-patch-list
	@mkdir -p $(@D)
	@echo "$(ECO3_PATCHES)" | cmp -s - $@ || echo "$(ECO3_PATCHES)" > $@

# Patches apply without fuzz, so that one made against older sources stops here instead of
# landing a few lines away.
$(ECO3_SRC)/.applied: $(ECO3_DIR)/patches.txt $(ECO3_PATCHES) $(ECO3_COPIED)
	@rm -rf $(ECO3_SRC)
	@mkdir -p $(ECO3_SRC)
	@cp -r rtl tb model $(ECO3_SRC)/
	@for patch in $(ECO3_PATCHES); do \
		patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO3_SRC) < $$patch || { echo "eco3-source: $$patch does not apply"; exit 1; }; \
		echo "eco3-source: applied $$patch"; \
	done
	@touch $@
