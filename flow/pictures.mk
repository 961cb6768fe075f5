# PICTURES
# Placement, routed and spare pictures of the final layout, drawn by KLayout from the DEF. Included by
# the Makefile. PICTURE_DEF and PICTURE_SITES may name another layout, and PICTURE_SOURCE the run
# that the captions name.

PICTURES ?= build/pictures
PICTURE_DEF ?= $(FLOW_BUILD)/final.def
PICTURE_SITES ?= $(FLOW_BUILD)/4_slices.sites
PICTURE_SOURCE ?= $(PICTURE_DEF)
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(PICTURE_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(PICTURE_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PICTURE_LEF_DIR)/fakeram_256x64.lef $(PICTURE_LEF_DIR)/fakeram_256x128.lef
PICTURE_CMD = $(PICTURE_PYTHON) flow/picture.py

.PHONY: pictures

pictures: $(PICTURES)/placement.png $(PICTURES)/placement_small.png $(PICTURES)/routed.png $(PICTURES)/spares.png

# The slice stage writes the sites beside its database.
$(FLOW_BUILD)/4_slices.sites: $(FLOW_BUILD)/4_slices.odb
	@test -f $@

$(PICTURES)/placement.png $(PICTURES)/placement_small.png &: $(PICTURE_DEF) $(PICTURE_SITES) flow/picture.py
	@mkdir -p $(@D)
	$(PICTURE_CMD) placement $(PICTURE_DEF) --sites $(PICTURE_SITES) --lef $(PICTURE_LEFS) \
		--out $(PICTURES)/placement.png --small $(PICTURES)/placement_small.png \
		--source "$(PICTURE_SOURCE)" 2>&1 | tee $(PICTURES)/placement.log

$(PICTURES)/routed.png: $(PICTURE_DEF) flow/picture.py
	@mkdir -p $(@D)
	$(PICTURE_CMD) routed $(PICTURE_DEF) --lef $(PICTURE_LEFS) --out $@ \
		--source "$(PICTURE_SOURCE)" 2>&1 | tee $(PICTURES)/routed.log

$(PICTURES)/spares.png: $(PICTURE_DEF) flow/picture.py
	@mkdir -p $(@D)
	$(PICTURE_CMD) spares $(PICTURE_DEF) --lef $(PICTURE_LEFS) --out $@ \
		--source "$(PICTURE_SOURCE)" 2>&1 | tee $(PICTURES)/spares.log
