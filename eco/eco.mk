# ------------------------------------------------------------------------------
# eco.mk    Patched sources of ECO 1
# ------------------------------------------------------------------------------

# The frozen RTL, testbench and model stay as they are; ECO 1 works on a copy
# with the patches of eco/ applied. Files whose content did not change keep
# their dates, so that nothing downstream is redone for a new copy alone.
ECO_SRC     := build/eco/src
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_ORIGINS := $(wildcard rtl/*.sv rtl/way/*.sv tb/*.sv tb/models/*.v model/*.py)

.PHONY: eco-src
eco-src: $(ECO_SRC)/.applied

$(ECO_SRC)/.applied: $(ECO_PATCHES) $(ECO_ORIGINS) eco/eco.mk
	rm -rf build/eco/staging
	mkdir -p build/eco/staging $(ECO_SRC)
	cp -r rtl tb model build/eco/staging/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d build/eco/staging < $$patch || exit 1; \
	done
	rsync -rc --delete --exclude __pycache__ build/eco/staging/ $(ECO_SRC)/
	rm -rf build/eco/staging
	touch $@
