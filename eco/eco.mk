# RELEASE 1.1
# Release 1.1 is an ECO of release 1.0's routed top. The sources of 1.0 stay as they are, and
# the patches in eco/ are applied to a copy of them in build/eco/src, which the ECO's sign-off
# configuration and checks read.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb models scripts tests

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(foreach folder,$(ECO_COPIED),$(shell find $(folder) -type f))
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "$@: $(ECO_PATCHES)"
