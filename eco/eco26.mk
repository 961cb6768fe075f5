# RELEASE 2.6: TWO FABRIC RESETS BY METAL
# Release 2.5's copy with eco/fabric_reset_settled.patch and eco/fabric_reset_settled_tb.patch applied
# as well, its synthesis, and the change list flow/metal_eco/fabric_reset_settled.tcl on release 2.5's
# routed layout, which eco/eco25.mk makes. The design file runs the warm reset and the fabric double
# reset tests after the fabric reset test, the double reset test after the control test and the cut
# acknowledge test after the random resets, in runs of their own since sign-off takes at most 12,
# with longer time limits. Included by the Makefile.

ECO26 := build/eco26
ECO26_SRC := $(ECO26)/src
ECO26_RTL_PATCHES := $(ECO25_RTL_PATCHES) eco/fabric_reset_settled.patch
ECO26_PATCHES := $(ECO25_PATCHES) eco/fabric_reset_settled.patch eco/fabric_reset_settled_tb.patch
ECO26_DESIGN := $(ECO26)/design.json
ECO26_NETLIST := $(ECO26)/synth/$(DESIGN).v
ECO26_TRIAL := fabric_reset_settled
ECO26_LAYOUT := build/metal_eco/$(ECO26_TRIAL)
ECO26_HANDOFF := $(ECO26)/handoff
ECO26_CHECKS := $(ECO26)/checks
ECO26_CONFIG := signoff/$(DESIGN)_2_6.toml
ECO26_SIGNOFF_OUT := build/signoff/$(DESIGN)_2_6
ECO26_RUN_OLD := +test=fabric_reset +case=workload +case_root=tests/cases/
ECO26_RUN_NEW := +test=fabric_reset,warm_reset,fabric_double_reset +case=workload +watchdog_us=1000 \
	+case_root=tests/cases/
ECO26_RANDOM_OLD := +test=reset_random,clipped +case=clipped,workload +seed=1 +case_root=tests/cases/
ECO26_RANDOM_NEW := +test=reset_random,clipped,cut_acknowledge +case=clipped,workload +seed=1 +watchdog_us=500 \
	+case_root=tests/cases/
ECO26_CONTROL_OLD := +test=control +case=workload +case_root=tests/cases/
ECO26_CONTROL_NEW := +test=control,double_reset +case=workload +hclk_period_ns=1.6 +watchdog_us=900 \
	+case_root=tests/cases/

.PHONY: eco26_src eco26_synth eco26_layout eco26_handoff eco26_own_checks eco26_signoff eco26_spare_map

# PATCHED COPY
$(ECO26)/stamps/src: $(sort $(wildcard rtl/*.v tb/*.sv tb/*.f tb/*.sh tb/*.rst tb/models/*.v)) \
		$(ECO26_PATCHES) design.json eco/design_json.py FORCE
	$(stamp)

$(ECO26_SRC)/patched $(ECO26_DESIGN) &: $(ECO26)/stamps/src
	rm -rf $(ECO26_SRC)
	mkdir -p $(ECO26_SRC)
	cp -r rtl tb $(ECO26_SRC)/
	$(foreach patch,$(ECO26_PATCHES),patch -d $(ECO26_SRC) -p1 --no-backup-if-mismatch -s < $(patch) &&) true
	python3 eco/design_json.py design.json $(ECO26_SRC) --replace "$(ECO26_RUN_OLD)" "$(ECO26_RUN_NEW)" \
		--replace "$(ECO26_CONTROL_OLD)" "$(ECO26_CONTROL_NEW)" --replace "$(ECO26_RANDOM_OLD)" "$(ECO26_RANDOM_NEW)" \
		--out $(ECO26_DESIGN)
	touch $(ECO26_SRC)/patched

eco26_src: $(ECO26_SRC)/patched

ECO26_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO26_DESIGN)"))["files"]))')

# SYNTHESIS OF THE COPY
$(ECO26)/stamps/synth: $(sort $(wildcard rtl/*.v)) $(ECO26_RTL_PATCHES) $(SDC) tools/synth.tcl FORCE
	$(stamp)

$(ECO26_NETLIST): SYNTH_DIR := $(ECO26)/synth
$(ECO26_NETLIST): $(ECO26)/stamps/synth | $(ECO26_SRC)/patched
	@mkdir -p $(@D)
	$(SYNTH_CMD) $(ECO26_FILES) 2>&1 | tee $(@D)/synth.log

eco26_synth: $(ECO26_NETLIST)

# METAL-ONLY ECO
# Release 2.5's layout is the base. The spare stage's record lists the spares, and a spare that
# release 2.4 or 2.5 took is no longer free on that layout.
ECO26_METAL = $(MAKE) --no-print-directory TRIAL=$(ECO26_TRIAL) METAL_ECO_BASE=$(ECO25_LAYOUT) \
	METAL_ECO_SPARES=$(abspath $(FLOW_BUILD)/spares.tsv) METAL_ECO_SIGNOFF_OUT=$(ECO26_SIGNOFF_OUT)

eco26_layout: eco25_layout
	$(ECO26_METAL) metal_eco

# VIEWS AND CHECKS
ECO26_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO26_LAYOUT) HANDOFF=$(ECO26_HANDOFF) \
	CHECKS_OUT=$(ECO26_CHECKS) $(foreach view,odb def v gds,-o $(ECO26_LAYOUT)/final.$(view))

# The change record of releases 2.4 to 2.6 against release 2.3's layout, and the spare map that marks
# the spares of each.
$(ECO26)/changes.tsv: $(ECO24_LAYOUT)/changes.tsv $(ECO25_LAYOUT)/changes.tsv $(ECO26_LAYOUT)/changes.tsv \
		$(FLOW_BUILD)/final.v \
		$(ECO26_LAYOUT)/final.v eco/merge_changes.py
	@mkdir -p $(@D)
	python3 eco/merge_changes.py $(ECO24_LAYOUT)/changes.tsv $(ECO25_LAYOUT)/changes.tsv $(ECO26_LAYOUT)/changes.tsv \
		--base $(FLOW_BUILD)/final.v --final $(ECO26_LAYOUT)/final.v --out $@

$(ECO26_HANDOFF)/$(DESIGN)_spares.tsv: $(FLOW_BUILD)/spares.tsv $(ECO24_LAYOUT)/changes.tsv \
		$(ECO25_LAYOUT)/changes.tsv $(ECO26_LAYOUT)/changes.tsv eco/spare_map.py
	@mkdir -p $(@D)
	python3 eco/spare_map.py $< $(ECO24_LAYOUT)/changes.tsv --release 2.4 \
		--also $(ECO25_LAYOUT)/changes.tsv 2.5 --also $(ECO26_LAYOUT)/changes.tsv 2.6 --out $@

eco26_spare_map: $(ECO26_HANDOFF)/$(DESIGN)_spares.tsv

# The flow's rules take the ECO's final views as they stand, so the hand-off views are made anew
# whenever the final DEF's content differs from the one they were made from.
eco26_handoff: eco26_layout eco26_synth eco26_src
	@mkdir -p $(ECO26)
	sha256sum $(ECO26_LAYOUT)/final.def > $(ECO26)/layout.sha256
	cmp -s $(ECO26)/layout.sha256 $(ECO26_HANDOFF)/layout.sha256 || rm -rf $(ECO26_HANDOFF)
	$(ECO26_MAKE) handoff
	cp $(ECO26)/layout.sha256 $(ECO26_HANDOFF)/layout.sha256
	$(MAKE) --no-print-directory eco26_spare_map

# The release's own checks on the ECO's views, as for release 2.5, with the spare report on the
# change record of releases 2.4 to 2.6 and revision 3.
SPARE_REPORT_ECO26 = python3 scripts/spare_report.py --record $(FLOW_BUILD)/spares.tsv --synth $(SYNTH_NETLIST) \
	--changes $(ECO26)/changes.tsv --revision 3 --base-release 2.3
SPARE_FINAL_ECO26 = --def $(ECO26_LAYOUT)/final.def --netlist $(ECO26_LAYOUT)/final.v

eco26_own_checks: eco26_handoff $(ECO26)/changes.tsv
	$(ECO26_MAKE) scan_shift_final x_after_reset_final abstract_check gds_check liberty_check slvt_report
	python3 scripts/slvt_share.py $(ECO26_LAYOUT)/final.def
	python3 scripts/slvt_share.py --max $(SLVT_TARGET) $(ECO26_LAYOUT)/final.def
	@mkdir -p $(ECO26_CHECKS)
	$(SPARE_REPORT_ECO26) $(SPARE_FINAL_ECO26) --out $(ECO26_CHECKS)/spare_report.txt
	$(ECO26_METAL) metal_eco_drc_window
	$(MAKE) --no-print-directory timing_classes bench_figures SIGNOFF_OUT=$(ECO26_SIGNOFF_OUT) CHECKS_OUT=$(ECO26_CHECKS)
	$(MAKE) --no-print-directory power_report POWER_SIGNOFF=$(ECO26_SIGNOFF_OUT) POWER_RTL=$(ECO26_SRC)/rtl \
		POWER_TB=$(ECO26_SRC)/tb POWER_BUILD=$(ECO26)/power CHECKS_OUT=$(ECO26_CHECKS)

eco26_signoff: eco26_handoff
	status=0; $(SIGNOFF) run $(ECO26_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=$$?; \
		$(MAKE) eco26_own_checks || status=1; exit $$status

# PICTURE
# The spares used and the new wiring over release 2.5's layout.
$(ECO26)/pictures/metal_eco.png: $(ECO26_LAYOUT)/final.def $(ECO26_LAYOUT)/changes.tsv $(ECO25_LAYOUT)/final.def \
		flow/picture.py
	@mkdir -p $(@D)
	$(PICTURE_CMD) metal_eco $< --base $(ECO25_LAYOUT)/final.def --changes $(ECO26_LAYOUT)/changes.tsv \
		--lef $(PICTURE_LEFS) --out $@ --source "$(or $(ECO26_PICTURE_SOURCE),$<)" 2>&1 | tee $(@D)/metal_eco.log

.PHONY: eco26_picture
eco26_picture: $(ECO26)/pictures/metal_eco.png
