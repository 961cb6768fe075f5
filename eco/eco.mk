# FABRIC RESET ECO
# Release 2.1 is release 2.0's routed database with the fabric reset fix. The patch applies to a copy
# of the RTL, the copy is synthesized, and each step below takes the database of the one before.
# Included by the Makefile, whose stamp macro and tool commands these rules share. Make variables
# and the Tcl scripts' environment use the prefix FECO_, since ECO and ECO_SPEF_* already belong to
# the flow's own repair stage (build/flow/11_eco.*).

FECO_DIR ?= build/eco
FECO_SRC := $(FECO_DIR)/src
FECO_BUILD := $(FECO_DIR)/flow
FECO_STAMPS := $(FECO_DIR)/stamps
FECO_PATCH ?= eco/fabric_reset.patch
FECO_START := build/flow/final
FECO_NETLIST := $(FECO_DIR)/synth/$(DESIGN).v
FECO_OLD_NETLIST := build/synth/$(DESIGN).v
FECO_EDITS := $(FECO_DIR)/edits.tcl
FECO_CONFIG := $(CONFIG)
FECO_LEFS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
FECO_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
FECO_CONES = python3 eco/cones.py --lef $(FECO_LEFS) --liberty $(FECO_LIBERTY) --prefix feco_

export FECO_BUILD FECO_EDITS
FECO_ENV = FECO_START=$(FECO_START).odb

.PHONY: eco_src eco_synth eco_edits eco_layout eco_gds eco_handoff eco_own_checks eco_signoff eco_cases

# PATCHED COPY
# The copy holds the RTL with the patch applied. eco/design.json names the copy's RTL and the bench,
# model and cases of the working tree, which both releases share, so it must equal design.json in
# all else.
$(FECO_STAMPS)/src: $(RTL) $(FECO_PATCH) eco/design.json FORCE
	$(stamp)

$(FECO_SRC)/patched: $(FECO_STAMPS)/src
	python3 eco/same_design.py design.json eco/design.json
	rm -rf $(FECO_SRC)
	mkdir -p $(FECO_SRC)
	cp -r rtl $(FECO_SRC)/
	patch -d $(FECO_SRC) -p1 --no-backup-if-mismatch -s < $(FECO_PATCH)
	touch $@

eco_src: $(FECO_SRC)/patched

FECO_RTL = $(patsubst build/eco/src/%,$(FECO_SRC)/%,\
	$(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))'))

# SYNTHESIS OF THE COPY
$(FECO_STAMPS)/synth: $(FECO_STAMPS)/src $(SDC) tools/synth.tcl FORCE
	$(stamp)

$(FECO_NETLIST): SYNTH_DIR := $(FECO_DIR)/synth
$(FECO_NETLIST): $(FECO_STAMPS)/synth | $(FECO_SRC)/patched
	@mkdir -p $(@D)
	$(SYNTH_CMD) $(FECO_RTL) 2>&1 | tee $(@D)/synth.log

eco_synth: $(FECO_NETLIST)

# EDITS
# New registers, registers whose next state changed and outputs that reach either, with their
# fan-in cones from the copy's netlist, against the cells of the start database and its synthesis.
# The bad cases are a start netlist with two register inputs swapped, which the script must refuse,
# and an ECO design file whose bench lacks a run.
$(FECO_EDITS): $(FECO_NETLIST) $(FECO_START).v $(FECO_OLD_NETLIST) eco/cones.py
	$(FECO_CONES) --old $(FECO_OLD_NETLIST) --out $@ --summary $(FECO_DIR)/edits.txt $(FECO_NETLIST) $(FECO_START).v

eco_edits: $(FECO_EDITS)

eco_cases: $(FECO_NETLIST)
	@mkdir -p $(FECO_DIR)/cases
	python3 tests/cases/bad_eco/swap_inputs.py $(FECO_START).v $(FECO_DIR)/cases/layout.v
	! $(FECO_CONES) --old $(FECO_OLD_NETLIST) --out $(FECO_DIR)/cases/edits.tcl $(FECO_NETLIST) $(FECO_DIR)/cases/layout.v \
		> $(FECO_DIR)/cases/cones.log 2>&1
	grep -F -f tests/cases/bad_eco/cones.expect $(FECO_DIR)/cases/cones.log
	! python3 eco/same_design.py design.json tests/cases/bad_eco/design.json > $(FECO_DIR)/cases/design.log
	grep -F -x -f tests/cases/bad_eco/design.expect $(FECO_DIR)/cases/design.log

# LAYOUT STEPS
$(FECO_STAMPS)/1_import: $(FECO_START).odb $(FECO_EDITS) $(SDC) $(SETTINGS) eco/setup.tcl eco/1_import.tcl FORCE
	$(stamp)
$(FECO_STAMPS)/2_place: $(FECO_BUILD)/1_import.odb eco/setup.tcl eco/2_place.tcl FORCE
	$(stamp)
$(FECO_STAMPS)/3_route: $(FECO_BUILD)/2_place.odb eco/setup.tcl eco/3_route.tcl FORCE
	$(stamp)
$(FECO_STAMPS)/4_repair: $(FECO_BUILD)/3_route.odb $(FECO_BUILD)/3_route.spef eco/setup.tcl eco/4_repair.tcl FORCE
	$(stamp)
$(FECO_STAMPS)/5_fill: $(FECO_BUILD)/4_repair.odb eco/setup.tcl eco/5_fill.tcl FORCE
	$(stamp)

$(FECO_BUILD)/%.odb: $(FECO_STAMPS)/%
	@mkdir -p $(@D)
	$(FECO_ENV) $(PNR_CMD) eco/$*.tcl 2>&1 | tee $(FECO_BUILD)/$*.log

$(FECO_BUILD)/5_fill.def $(FECO_BUILD)/5_fill.v: $(FECO_BUILD)/5_fill.odb
	@test -f $@
$(FECO_BUILD)/2_place.def $(FECO_BUILD)/3_route.def: $(FECO_BUILD)/%.def: $(FECO_BUILD)/%.odb
	@test -f $@

# The repair times the routed ECO on parasitics that OpenROAD extracts from its DEF, as sign-off does.
$(FECO_BUILD)/3_route.spef: $(FECO_BUILD)/3_route.def flow/extract.tcl
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/extract.tcl \
		2>&1 | tee $(FECO_BUILD)/3_route.extract.log

# The slice report reads the slice sites of the start layout, which the ECO keeps. In the make of
# the ECO's views the flow's own rule names the same file.
ifneq ($(FLOW_BUILD),$(FECO_BUILD))
$(FECO_BUILD)/4_slices.sites: build/flow/4_slices.sites
	@mkdir -p $(@D)
	cp $< $@
endif

eco_layout: $(FECO_BUILD)/5_fill.odb

# VIEWS AND CHECKS OF THE ECO
# The back end's own rules build the final views, the GDS, the hand-off views and the checks, with
# the ECO's folders in place of the flow's. The ECO's last database is taken as it stands (-o), since
# the stamps of the steps before it do not hold in that make.
FECO_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(FECO_BUILD) FINAL_STAGE=5_fill HANDOFF=$(FECO_DIR)/handoff \
	CHECKS_OUT=$(FECO_DIR)/checks $(foreach view,odb def v,-o $(FECO_BUILD)/5_fill.$(view))

eco_gds: $(FECO_BUILD)/5_fill.odb
	$(FECO_MAKE) final gds

eco_handoff: eco_gds
	$(FECO_MAKE) handoff

eco_own_checks: eco_handoff eco_cases $(FECO_BUILD)/4_slices.sites
	$(FECO_MAKE) scan_shift_final x_after_reset_final slice_report_final abstract_check gds_check liberty_check \
		slvt_report
	python3 scripts/slvt_share.py $(FECO_BUILD)/final.def
	python3 scripts/check_floorplan.py --require-chains $(FECO_BUILD)/2_place.def

eco_signoff: eco_handoff
	status=0; $(SIGNOFF) run $(FECO_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=$$?; \
		$(MAKE) eco_own_checks || status=1; exit $$status

# PICTURE
# The patch's cells over the start layout, from the ECO's final DEF.
FECO_PICTURE_SOURCE ?= $(FECO_BUILD)/final.def
.PHONY: eco_picture

eco_picture: eco_gds
	$(MAKE) --no-print-directory $(FECO_DIR)/pictures/patch.png

$(FECO_DIR)/pictures/patch.png: $(FECO_BUILD)/final.def $(FECO_EDITS) flow/picture.py
	@mkdir -p $(@D)
	$(PICTURE_CMD) patch $< --lef $(PICTURE_LEFS) --edits $(FECO_EDITS) --out $@ \
		--source "$(FECO_PICTURE_SOURCE)" 2>&1 | tee $(@D)/patch.log
