# RELEASE 2.4: STATUS.CLIPPED BY METAL
# The RTL and bench changes are patches that make applies to a copy of rtl/ and tb/, so that rtl/ and
# the flow still build release 2.3. The copy is synthesized for sign-off's equivalence and RTL
# checks, and the change list flow/metal_eco/clipped_status.tcl builds its function from spares on
# release 2.3's routed layout, which the flow's own rules make. Included by the Makefile.

ECO24 := build/eco24
ECO24_SRC := $(ECO24)/src
ECO24_PATCHES := eco/clipped_status.patch eco/clipped_status_tb.patch
ECO24_DESIGN := $(ECO24)/design.json
ECO24_NETLIST := $(ECO24)/synth/$(DESIGN).v
ECO24_TRIAL := clipped_status
ECO24_LAYOUT := build/metal_eco/$(ECO24_TRIAL)
ECO24_HANDOFF := $(ECO24)/handoff
ECO24_CHECKS := $(ECO24)/checks
ECO24_CONFIG := signoff/$(DESIGN)_2_4.toml
ECO24_SIGNOFF_OUT := build/signoff/$(DESIGN)_2_4

.PHONY: eco24_src eco24_synth eco24_layout eco24_handoff eco24_own_checks eco24_signoff eco24_spare_map

# PATCHED COPY
$(ECO24)/stamps/src: $(sort $(wildcard rtl/*.v tb/*.sv tb/*.f tb/*.sh tb/*.rst tb/models/*.v)) \
		$(ECO24_PATCHES) design.json eco/design_json.py FORCE
	$(stamp)

$(ECO24_SRC)/patched $(ECO24_DESIGN) &: $(ECO24)/stamps/src
	rm -rf $(ECO24_SRC)
	mkdir -p $(ECO24_SRC)
	cp -r rtl tb $(ECO24_SRC)/
	$(foreach patch,$(ECO24_PATCHES),patch -d $(ECO24_SRC) -p1 --no-backup-if-mismatch -s < $(patch) &&) true
	python3 eco/design_json.py design.json $(ECO24_SRC) --out $(ECO24_DESIGN)
	touch $(ECO24_SRC)/patched

eco24_src: $(ECO24_SRC)/patched

ECO24_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO24_DESIGN)"))["files"]))')

# SYNTHESIS OF THE COPY
# The copy's RTL alone decides the netlist, so a change of the bench patch does not synthesize again.
$(ECO24)/stamps/synth: $(sort $(wildcard rtl/*.v)) eco/clipped_status.patch $(SDC) tools/synth.tcl FORCE
	$(stamp)

$(ECO24_NETLIST): SYNTH_DIR := $(ECO24)/synth
$(ECO24_NETLIST): $(ECO24)/stamps/synth | $(ECO24_SRC)/patched
	@mkdir -p $(@D)
	$(SYNTH_CMD) $(ECO24_RTL) 2>&1 | tee $(@D)/synth.log

eco24_synth: $(ECO24_NETLIST)

# METAL-ONLY ECO
# Release 2.3's final views come first, from the flow's rules, then the change list on them.
eco24_layout: gds
	$(MAKE) --no-print-directory metal_eco TRIAL=$(ECO24_TRIAL)

# VIEWS AND CHECKS
# The flow's own rules build the hand-off views and run the checks on the ECO's layout. Its final
# views are taken as they stand (-o), since the flow's stages did not make them.
ECO24_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO24_LAYOUT) HANDOFF=$(ECO24_HANDOFF) \
	CHECKS_OUT=$(ECO24_CHECKS) $(foreach view,odb def v gds,-o $(ECO24_LAYOUT)/final.$(view))

# The spare map of release 2.3 with each spare that the change uses marked.
$(ECO24_HANDOFF)/$(DESIGN)_spares.tsv: $(FLOW_BUILD)/spares.tsv $(ECO24_LAYOUT)/changes.tsv eco/spare_map.py
	@mkdir -p $(@D)
	python3 eco/spare_map.py $< $(ECO24_LAYOUT)/changes.tsv --release 2.4 --out $@

eco24_spare_map: $(ECO24_HANDOFF)/$(DESIGN)_spares.tsv

eco24_handoff: eco24_layout eco24_synth eco24_src
	$(ECO24_MAKE) handoff
	$(MAKE) --no-print-directory eco24_spare_map

# The checks of the release's own on the ECO's views, after its sign-off, whose DRC deck the window
# around the change takes: scan shift and unknown outputs after reset on the final netlist, the
# abstract, GDS and timing views read back, the SLVT share, the spare report with its bad cases,
# the DRC window, and setup and hold by path class against release 2.3's sign-off.
eco24_own_checks: eco24_handoff
	$(ECO24_MAKE) scan_shift_final x_after_reset_final abstract_check gds_check liberty_check slvt_report
	python3 scripts/slvt_share.py $(ECO24_LAYOUT)/final.def
	python3 scripts/slvt_share.py --max $(SLVT_TARGET) $(ECO24_LAYOUT)/final.def
	$(MAKE) --no-print-directory spare_report_eco spare_cases_eco
	$(MAKE) --no-print-directory metal_eco_drc_window TRIAL=$(ECO24_TRIAL) METAL_ECO_SIGNOFF_OUT=$(ECO24_SIGNOFF_OUT)
	$(MAKE) --no-print-directory timing_classes bench_figures SIGNOFF_OUT=$(ECO24_SIGNOFF_OUT) CHECKS_OUT=$(ECO24_CHECKS) \
		TIMING_AGAINST=$(SIGNOFF_OUT)/timing/func
	$(MAKE) --no-print-directory power_report POWER_SIGNOFF=$(ECO24_SIGNOFF_OUT) POWER_RTL=$(ECO24_SRC)/rtl \
		POWER_TB=$(ECO24_SRC)/tb POWER_BUILD=$(ECO24)/power CHECKS_OUT=$(ECO24_CHECKS)

# SPARE REPORT, RELEASE 2.4
# The spare report on the metal-only ECO: the record, the synthesized netlist and the layout of release
# 2.3, which the flow still builds, against the ECO's final views and change record. Revision 1 is read.
# As with the release's spare rules, no view is a prerequisite, so a report never starts a stage.
ECO24_BASE ?= $(FLOW_BUILD)
ECO24_REVISION ?= 1
SPARE_REPORT_ECO24 = python3 scripts/spare_report.py --record $(ECO24_BASE)/spares.tsv --synth $(SYNTH_NETLIST) \
	--changes $(ECO24_LAYOUT)/changes.tsv --revision $(ECO24_REVISION) --base-release 2.3
SPARE_FINAL_ECO24 = --def $(ECO24_LAYOUT)/final.def --netlist $(ECO24_LAYOUT)/final.v
SPARE_CASES_ECO24_OUT = $(ECO24_CHECKS)/bad_spares
BAD_SPARES_ECO24 := eco_unlisted eco_idle eco_revision
SPARE_CASE_eco_unlisted = --changes $(SPARE_CASES_ECO24_OUT)/eco_unlisted/changes.tsv
SPARE_CASE_eco_idle = --changes $(SPARE_CASES_ECO24_OUT)/eco_idle/changes.tsv
SPARE_CASE_eco_revision = --netlist $(SPARE_CASES_ECO24_OUT)/eco_revision/final.v

.PHONY: spare_report_eco spare_cases_eco

spare_report_eco:
	@mkdir -p $(ECO24_CHECKS)
	$(SPARE_REPORT_ECO24) $(SPARE_FINAL_ECO24) --out $(ECO24_CHECKS)/spare_report.txt

# The ECO's views must pass, and each copy made from them must fail with the lines of its .expect file.
spare_cases_eco:
	@mkdir -p $(SPARE_CASES_ECO24_OUT)
	python3 tests/cases/bad_spares/make_cases.py --changes $(ECO24_LAYOUT)/changes.tsv \
		--netlist $(ECO24_LAYOUT)/final.v --out $(SPARE_CASES_ECO24_OUT)
	$(SPARE_REPORT_ECO24) $(SPARE_FINAL_ECO24) --out $(SPARE_CASES_ECO24_OUT)/good.txt \
		> $(SPARE_CASES_ECO24_OUT)/good.log; status=$$?; tail -n 1 $(SPARE_CASES_ECO24_OUT)/good.log; exit $$status
	$(foreach case,$(BAD_SPARES_ECO24),($(SPARE_REPORT_ECO24) $(SPARE_FINAL_ECO24) $(SPARE_CASE_$(case)) \
		--out $(SPARE_CASES_ECO24_OUT)/$(case).txt --expect-fail tests/cases/bad_spares/$(case).expect \
		> $(SPARE_CASES_ECO24_OUT)/$(case).log; status=$$?; \
		tail -n 1 $(SPARE_CASES_ECO24_OUT)/$(case).log; exit $$status) &&) true

eco24_signoff: eco24_handoff
	status=0; $(SIGNOFF) run $(ECO24_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=$$?; \
		$(MAKE) eco24_own_checks || status=1; exit $$status

# PICTURE
# The spares used and the new wiring over release 2.3's layout.
$(ECO24)/pictures/metal_eco.png: $(ECO24_LAYOUT)/final.def $(ECO24_LAYOUT)/changes.tsv $(FLOW_BUILD)/final.def \
		flow/picture.py
	@mkdir -p $(@D)
	$(PICTURE_CMD) metal_eco $< --base $(FLOW_BUILD)/final.def --changes $(ECO24_LAYOUT)/changes.tsv \
		--lef $(PICTURE_LEFS) --out $@ --source "$(or $(ECO24_PICTURE_SOURCE),$<)" 2>&1 | tee $(@D)/metal_eco.log

.PHONY: eco24_picture
eco24_picture: $(ECO24)/pictures/metal_eco.png
