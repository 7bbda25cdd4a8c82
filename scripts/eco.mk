# FUNCTIONAL ECO
# Release 1.2 is a metal-only change on the release 1.1 layout. rtl/, tb/
# and the layout scripts stay as they were at 1.1, so that make rebuilds
# the 1.1 database exactly; the change is a set of patches in eco/, which
# are applied to a copy of the sources in build/eco/src.
ECO_BUILD   = $(BUILD)/eco
ECO_SRC     = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch
ECO_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f))

.PHONY: eco-src
eco-src:
	@mkdir -p $(ECO_BUILD)
	@if $(STAMP) check $(ECO_BUILD)/src.stamp $(ECO_SOURCES) $(ECO_PATCHES); then \
	  echo "eco-src: up to date"; \
	else \
	  rm -rf $(ECO_SRC) $(ECO_BUILD)/src.stamp; \
	  mkdir -p $(ECO_SRC); \
	  cp -r rtl tb $(ECO_SRC)/; \
	  for patch in $(ECO_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	  done; \
	  $(STAMP) write $(ECO_BUILD)/src.stamp $(ECO_SOURCES) $(ECO_PATCHES); \
	  echo "eco-src: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"; \
	fi
