# COUNTER FREEZE ECO (release 1.3)
# Release 1.2's sources stay as they are. The change is a set of patches, applied here to
# copies under build/, and a metal-only ECO on release 1.2's routed top.
ECO_NAME := counter_freeze
ECO_DIR := eco/$(ECO_NAME)
ECO := build/eco/$(ECO_NAME)
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(wildcard $(ECO_DIR)/tb.patch)

.PHONY: eco-sources

# The patched copies of rtl/ and tb/, which the ECO's design file names.
eco-sources: $(ECO)/sources.done
$(ECO)/sources.done: $(call sums,$(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.v) tb/bench.f)
	rm -rf $(ECO)/rtl $(ECO)/tb
	mkdir -p $(ECO)
	cp -r rtl tb $(ECO)/
	for p in $(ECO_PATCHES); do patch -s -p1 -d $(ECO) --no-backup-if-mismatch < $$p || exit 1; done
	sed -e 's|^rtl/|$(ECO)/rtl/|; s|^tb/|$(ECO)/tb/|' tb/bench.f > $(ECO)/tb/bench.f
	touch $@
