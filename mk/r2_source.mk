# Release 2.0: sources
# Release 2.0 implements release 1.2's function again. Its sources are a copy of rtl, tb and model
# in build/r2/src with the patches of releases 1.1 and 1.2 applied, then those of release_2_0, then
# the power patches in release_2_0/power, each group in the order of its names.

R2_DIR ?= build/r2
R2_SRC := $(R2_DIR)/src
R2_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/release_1_2/*.patch)) \
	$(sort $(wildcard release_2_0/*.patch)) $(sort $(wildcard release_2_0/power/*.patch))
R2_COPIED := $(wildcard rtl/*.sv tb/*.sv model/*.sv model/sram/*.sv)

.PHONY: r2-source r2-patch-list

r2-source: $(R2_SRC)/.applied

# Patch list
# Rewritten only when a patch is added or removed, so that a removed patch renews the copy too.
r2-patch-list:

$(R2_DIR)/patches.txt: r2-patch-list
	@mkdir -p $(@D)
	@echo "$(R2_PATCHES)" | cmp -s - $@ || echo "$(R2_PATCHES)" > $@

# Patches apply without fuzz, so that one made against older sources stops here instead of
# landing a few lines away.
$(R2_SRC)/.applied: $(R2_DIR)/patches.txt $(R2_PATCHES) $(R2_COPIED)
	@rm -rf $(R2_SRC)
	@mkdir -p $(R2_SRC)
	@cp -r rtl tb model $(R2_SRC)/
	@for patch in $(R2_PATCHES); do \
		patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $(R2_SRC) < $$patch || { echo "r2-source: $$patch does not apply"; exit 1; }; \
		echo "r2-source: applied $$patch"; \
	done
	@touch $@
