# ECO 1: CLIPPED FLAG
# Release 1.1 is release 1.0's routed database with a functional patch. The patch applies to a copy
# of the frozen sources, the copy is synthesized, and each step below takes the database of the one
# before. Included by the Makefile, whose stamp macro and tool commands these rules share.

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_BUILD := $(ECO_DIR)/flow
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PATCH ?= eco/clipped.patch
ECO_START := build/flow/final
ECO_NETLIST := $(ECO_DIR)/synth/$(DESIGN).v
ECO_EDITS := $(ECO_DIR)/edits.tcl
ECO_STEPS := 1_import 2_place 3_route 4_repair 5_fill
FROZEN_SOURCES := $(RTL) $(sort $(wildcard model/*.py tb/*.sv tb/*.f tb/*.sh tb/*.rst)) \
	$(shell find tests/cases -type f | sort)

export ECO_BUILD ECO_EDITS
ECO_ENV = ECO_START=$(ECO_START).odb

.PHONY: eco_src eco_synth eco_layout eco_gds eco_handoff eco_own_checks eco_signoff

# PATCHED COPY
# The copy holds the frozen RTL, model, bench and cases with the patch applied. Its design.json is
# eco/design.json, which names the copy's files.
$(ECO_STAMPS)/src: $(FROZEN_SOURCES) $(ECO_PATCH) FORCE
	$(stamp)

$(ECO_SRC)/patched: $(ECO_STAMPS)/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(ECO_PATCH)
	touch $@

eco_src: $(ECO_SRC)/patched

ECO_RTL = $(patsubst build/eco/src/%,$(ECO_SRC)/%,\
	$(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))'))

# SYNTHESIS OF THE COPY
$(ECO_STAMPS)/synth: $(ECO_STAMPS)/src $(SDC) tools/synth.tcl FORCE
	$(stamp)

$(ECO_NETLIST): SYNTH_DIR := $(ECO_DIR)/synth
$(ECO_NETLIST): $(ECO_STAMPS)/synth | $(ECO_SRC)/patched
	@mkdir -p $(@D)
	$(SYNTH_CMD) $(ECO_RTL) 2>&1 | tee $(@D)/synth.log

eco_synth: $(ECO_NETLIST)

# EDITS
# The new registers and changed outputs with their fan-in cones, from the copy's netlist, against
# the cells of the start database.
$(ECO_EDITS): $(ECO_NETLIST) $(ECO_START).v eco/cones.py
	python3 eco/cones.py $(ECO_NETLIST) $(ECO_START).v --prefix eco1_ \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
		$(PLATFORM_DIR)/lef/fakeram_256x128.lef --out $@ --summary $(ECO_DIR)/edits.txt

# LAYOUT STEPS
$(ECO_STAMPS)/1_import: $(ECO_START).odb $(ECO_EDITS) $(SDC) $(SETTINGS) eco/setup.tcl eco/1_import.tcl FORCE
	$(stamp)
$(ECO_STAMPS)/2_place: $(ECO_BUILD)/1_import.odb eco/setup.tcl eco/2_place.tcl FORCE
	$(stamp)
$(ECO_STAMPS)/3_route: $(ECO_BUILD)/2_place.odb eco/setup.tcl eco/3_route.tcl FORCE
	$(stamp)
$(ECO_STAMPS)/4_repair: $(ECO_BUILD)/3_route.odb eco/setup.tcl eco/4_repair.tcl FORCE
	$(stamp)
$(ECO_STAMPS)/5_fill: $(ECO_BUILD)/4_repair.odb eco/setup.tcl eco/5_fill.tcl FORCE
	$(stamp)

$(ECO_BUILD)/%.odb: $(ECO_STAMPS)/%
	@mkdir -p $(@D)
	$(ECO_ENV) $(PNR_CMD) eco/$*.tcl 2>&1 | tee $(ECO_BUILD)/$*.log

$(ECO_BUILD)/5_fill.def $(ECO_BUILD)/5_fill.v: $(ECO_BUILD)/5_fill.odb
	@test -f $@
$(ECO_BUILD)/2_place.def: $(ECO_BUILD)/2_place.odb
	@test -f $@

# The slice report reads the slice sites of the start layout, which the ECO keeps.
$(ECO_BUILD)/4_slices.sites: build/flow/4_slices.sites
	@mkdir -p $(@D)
	cp $< $@

eco_layout: $(ECO_BUILD)/5_fill.odb

# VIEWS AND CHECKS OF THE ECO
# The back end's own rules build the final views, the GDS, the hand-off views and the checks, with
# the ECO's folders in place of the flow's.
ECO_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) FINAL_STAGE=5_fill HANDOFF=$(ECO_DIR)/handoff \
	CHECKS_OUT=$(ECO_DIR)/checks SYNTH_NETLIST=$(ECO_NETLIST)

eco_gds: $(ECO_BUILD)/5_fill.odb
	$(ECO_MAKE) final gds

eco_handoff: eco_gds
	$(ECO_MAKE) handoff

eco_own_checks: eco_handoff $(ECO_BUILD)/4_slices.sites
	$(ECO_MAKE) scan_shift_final x_after_reset_final slice_report_final abstract_check gds_check liberty_check
	python3 scripts/slvt_share.py $(ECO_BUILD)/final.def
	python3 scripts/check_floorplan.py --require-chains $(ECO_BUILD)/2_place.def

eco_signoff: eco_handoff
	status=0; $(SIGNOFF) run signoff/$(DESIGN)_eco1.toml -j 8 $(SIGNOFF_ARGS) || status=$$?; \
		$(MAKE) eco_own_checks || status=1; exit $$status

# PICTURE
# The patch's cells over the start layout, from the ECO's final DEF.
ECO_PICTURE_SOURCE ?= $(ECO_BUILD)/final.def
.PHONY: eco_picture

eco_picture: eco_gds
	$(MAKE) --no-print-directory $(ECO_DIR)/pictures/patch.png

$(ECO_DIR)/pictures/patch.png: $(ECO_BUILD)/final.def $(ECO_EDITS) flow/picture.py
	@mkdir -p $(@D)
	$(PICTURE_CMD) patch $< --lef $(PICTURE_LEFS) --edits $(ECO_EDITS) --out $@ \
		--source "$(ECO_PICTURE_SOURCE)" 2>&1 | tee $(@D)/patch.log

# MASK PROBE
# gather's mask of the empty lanes of group 38 shows only where the tap words that those lanes
# read are not zero. No AHB address reaches them, so the RTL bench never shows it. The probe
# synthesizes the patched copy without the mask and must fail sign-off's gate-level runs, which
# start the memories at random and at all ones.
ECO_PROBE := $(ECO_DIR)/probe_mask
.PHONY: eco_mask_probe

eco_mask_probe: SYNTH_DIR := $(ECO_PROBE)/synth
eco_mask_probe: $(ECO_SRC)/patched eco/probe_mask.patch eco_gds
	rm -rf $(ECO_PROBE)
	mkdir -p $(ECO_PROBE)
	cp -r $(ECO_SRC) $(ECO_PROBE)/src
	patch -d $(ECO_PROBE)/src -p1 --no-backup-if-mismatch -s < eco/probe_mask.patch
	$(SYNTH_CMD) $(patsubst $(ECO_SRC)/%,$(ECO_PROBE)/src/%,$(ECO_RTL)) > $(ECO_PROBE)/synth.log 2>&1
	sed 's#^synth = .*#synth = "$(ECO_PROBE)/synth/$(DESIGN).v"#' signoff/$(DESIGN)_eco1.toml > $(ECO_PROBE)/probe.toml
	! $(SIGNOFF) run $(ECO_PROBE)/probe.toml --only gatesim -j 8 --out $(ECO_PROBE)/signoff \
		> $(ECO_PROBE)/signoff.log 2>&1
	grep -E '^FAIL +gatesim' $(ECO_PROBE)/signoff.log
	grep -E 'fail synth/.*CLIPPED' $(ECO_PROBE)/signoff.log | head -n 3
	@echo "PASS mask probe: sign-off's gate-level runs fail without the mask"
