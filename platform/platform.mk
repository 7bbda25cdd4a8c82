# DERIVED TECHNOLOGY
ASAP7_KIT ?= $(FLOW_HOME)/platforms/asap7
DERIVED_PLATFORM := build/platform/asap7_m7
DERIVE_SCRIPT := platform/derive.py

# The stamp is named by the content of the script and of the kit files that it edits, so it is redone when
# either changes, whatever the file dates say.
DERIVE_INPUTS := $(DERIVE_SCRIPT) $(addprefix $(ASAP7_KIT)/,lef/asap7_tech_1x_201209.lef setRC.tcl \
	openRoad/make_tracks.tcl KLayout/asap7.lyt KLayout/asap7.lyp config.mk)
DERIVE_HASH := $(firstword $(shell cat $(DERIVE_INPUTS) 2>/dev/null | sha256sum))
PLATFORM_STAMP := $(DERIVED_PLATFORM)/derived-$(DERIVE_HASH)

.PHONY: platform
platform: $(PLATFORM_STAMP)

$(PLATFORM_STAMP):
	python3 $(DERIVE_SCRIPT) --kit $(ASAP7_KIT) --out $(DERIVED_PLATFORM)
	touch $@
