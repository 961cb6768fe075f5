# RELEASE 2.5: THE FABRIC RESET'S ACKNOWLEDGE BY METAL
# Release 2.4's copy with eco/fabric_ack_kept.patch and eco/fabric_ack_kept_tb.patch applied as well,
# its synthesis, and the change list flow/metal_eco/fabric_ack_kept.tcl on release 2.4's routed
# layout, which eco/eco.mk makes. The design file runs the warm reset test after the fabric reset
# test and the double reset test after the control test, in runs of their own since sign-off takes
# at most 12, with longer time limits; the double reset run has hclk at 1.6 ns, where two close
# compute resets can meet an old acknowledge. Included by the Makefile.

ECO25 := build/eco25
ECO25_SRC := $(ECO25)/src
ECO25_RTL_PATCHES := eco/clipped_status.patch eco/fabric_ack_kept.patch eco/compute_flag_held.patch
ECO25_PATCHES := $(ECO24_PATCHES) eco/fabric_ack_kept.patch eco/fabric_ack_kept_tb.patch eco/compute_flag_held.patch
ECO25_DESIGN := $(ECO25)/design.json
ECO25_NETLIST := $(ECO25)/synth/$(DESIGN).v
ECO25_TRIAL := fabric_ack_kept
ECO25_LAYOUT := build/metal_eco/$(ECO25_TRIAL)
ECO25_HANDOFF := $(ECO25)/handoff
ECO25_CHECKS := $(ECO25)/checks
ECO25_CONFIG := signoff/$(DESIGN)_2_5.toml
ECO25_SIGNOFF_OUT := build/signoff/$(DESIGN)_2_5
ECO25_RUN_OLD := +test=fabric_reset +case=workload +case_root=tests/cases/
ECO25_RUN_NEW := +test=fabric_reset,warm_reset +case=workload +watchdog_us=600 +case_root=tests/cases/
ECO25_CONTROL_OLD := +test=control +case=workload +case_root=tests/cases/
ECO25_CONTROL_NEW := +test=control,double_reset +case=workload +hclk_period_ns=1.6 +watchdog_us=900 \
	+case_root=tests/cases/

.PHONY: eco25_src eco25_synth eco25_layout eco25_handoff eco25_own_checks eco25_signoff eco25_spare_map

# PATCHED COPY
$(ECO25)/stamps/src: $(sort $(wildcard rtl/*.v tb/*.sv tb/*.f tb/*.sh tb/*.rst tb/models/*.v)) \
		$(ECO25_PATCHES) design.json eco/design_json.py FORCE
	$(stamp)

$(ECO25_SRC)/patched $(ECO25_DESIGN) &: $(ECO25)/stamps/src
	rm -rf $(ECO25_SRC)
	mkdir -p $(ECO25_SRC)
	cp -r rtl tb $(ECO25_SRC)/
	$(foreach patch,$(ECO25_PATCHES),patch -d $(ECO25_SRC) -p1 --no-backup-if-mismatch -s < $(patch) &&) true
	python3 eco/design_json.py design.json $(ECO25_SRC) --replace "$(ECO25_RUN_OLD)" "$(ECO25_RUN_NEW)" \
		--replace "$(ECO25_CONTROL_OLD)" "$(ECO25_CONTROL_NEW)" --out $(ECO25_DESIGN)
	touch $(ECO25_SRC)/patched

eco25_src: $(ECO25_SRC)/patched

ECO25_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO25_DESIGN)"))["files"]))')

# SYNTHESIS OF THE COPY
$(ECO25)/stamps/synth: $(sort $(wildcard rtl/*.v)) $(ECO25_RTL_PATCHES) $(SDC) tools/synth.tcl FORCE
	$(stamp)

$(ECO25_NETLIST): SYNTH_DIR := $(ECO25)/synth
$(ECO25_NETLIST): $(ECO25)/stamps/synth | $(ECO25_SRC)/patched
	@mkdir -p $(@D)
	$(SYNTH_CMD) $(ECO25_FILES) 2>&1 | tee $(@D)/synth.log

eco25_synth: $(ECO25_NETLIST)

# METAL-ONLY ECO
# Release 2.4's layout is the base. The spare stage's record lists the spares, and a spare that
# release 2.4 took is no longer free on that layout.
ECO25_METAL = $(MAKE) --no-print-directory TRIAL=$(ECO25_TRIAL) METAL_ECO_BASE=$(ECO24_LAYOUT) \
	METAL_ECO_SPARES=$(abspath $(FLOW_BUILD)/spares.tsv) METAL_ECO_SIGNOFF_OUT=$(ECO25_SIGNOFF_OUT)

eco25_layout: eco24_layout
	$(ECO25_METAL) metal_eco

# VIEWS AND CHECKS
ECO25_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO25_LAYOUT) HANDOFF=$(ECO25_HANDOFF) \
	CHECKS_OUT=$(ECO25_CHECKS) $(foreach view,odb def v gds,-o $(ECO25_LAYOUT)/final.$(view))

# The change record of both releases against release 2.3's layout, and the spare map that marks the
# spares of each.
$(ECO25)/changes.tsv: $(ECO24_LAYOUT)/changes.tsv $(ECO25_LAYOUT)/changes.tsv $(FLOW_BUILD)/final.v \
		$(ECO25_LAYOUT)/final.v eco/merge_changes.py
	@mkdir -p $(@D)
	python3 eco/merge_changes.py $(ECO24_LAYOUT)/changes.tsv $(ECO25_LAYOUT)/changes.tsv \
		--base $(FLOW_BUILD)/final.v --final $(ECO25_LAYOUT)/final.v --out $@

$(ECO25_HANDOFF)/$(DESIGN)_spares.tsv: $(FLOW_BUILD)/spares.tsv $(ECO24_LAYOUT)/changes.tsv \
		$(ECO25_LAYOUT)/changes.tsv eco/spare_map.py
	@mkdir -p $(@D)
	python3 eco/spare_map.py $< $(ECO24_LAYOUT)/changes.tsv --release 2.4 \
		--also $(ECO25_LAYOUT)/changes.tsv 2.5 --out $@

eco25_spare_map: $(ECO25_HANDOFF)/$(DESIGN)_spares.tsv

# The flow's rules take the ECO's final views as they stand, so the hand-off views are made anew
# whenever the final DEF's content differs from the one they were made from.
eco25_handoff: eco25_layout eco25_synth eco25_src
	@mkdir -p $(ECO25)
	sha256sum $(ECO25_LAYOUT)/final.def > $(ECO25)/layout.sha256
	cmp -s $(ECO25)/layout.sha256 $(ECO25_HANDOFF)/layout.sha256 || rm -rf $(ECO25_HANDOFF)
	$(ECO25_MAKE) handoff
	cp $(ECO25)/layout.sha256 $(ECO25_HANDOFF)/layout.sha256
	$(MAKE) --no-print-directory eco25_spare_map

# The release's own checks on the ECO's views, as for release 2.4, with the spare report on the
# change record of both releases and revision 2.
SPARE_REPORT_ECO25 = python3 scripts/spare_report.py --record $(FLOW_BUILD)/spares.tsv --synth $(SYNTH_NETLIST) \
	--changes $(ECO25)/changes.tsv --revision 2 --base-release 2.3
SPARE_FINAL_ECO25 = --def $(ECO25_LAYOUT)/final.def --netlist $(ECO25_LAYOUT)/final.v

eco25_own_checks: eco25_handoff $(ECO25)/changes.tsv
	$(ECO25_MAKE) scan_shift_final x_after_reset_final abstract_check gds_check liberty_check slvt_report
	python3 scripts/slvt_share.py $(ECO25_LAYOUT)/final.def
	python3 scripts/slvt_share.py --max $(SLVT_TARGET) $(ECO25_LAYOUT)/final.def
	@mkdir -p $(ECO25_CHECKS)
	$(SPARE_REPORT_ECO25) $(SPARE_FINAL_ECO25) --out $(ECO25_CHECKS)/spare_report.txt
	$(ECO25_METAL) metal_eco_drc_window
	$(MAKE) --no-print-directory timing_classes bench_figures SIGNOFF_OUT=$(ECO25_SIGNOFF_OUT) CHECKS_OUT=$(ECO25_CHECKS)
	$(MAKE) --no-print-directory power_report POWER_SIGNOFF=$(ECO25_SIGNOFF_OUT) POWER_RTL=$(ECO25_SRC)/rtl \
		POWER_TB=$(ECO25_SRC)/tb POWER_BUILD=$(ECO25)/power CHECKS_OUT=$(ECO25_CHECKS)

eco25_signoff: eco25_handoff
	status=0; $(SIGNOFF) run $(ECO25_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=$$?; \
		$(MAKE) eco25_own_checks || status=1; exit $$status

# PICTURE
# The spares used and the new wiring over release 2.4's layout.
$(ECO25)/pictures/metal_eco.png: $(ECO25_LAYOUT)/final.def $(ECO25_LAYOUT)/changes.tsv $(ECO24_LAYOUT)/final.def \
		flow/picture.py
	@mkdir -p $(@D)
	$(PICTURE_CMD) metal_eco $< --base $(ECO24_LAYOUT)/final.def --changes $(ECO25_LAYOUT)/changes.tsv \
		--lef $(PICTURE_LEFS) --out $@ --source "$(or $(ECO25_PICTURE_SOURCE),$<)" 2>&1 | tee $(@D)/metal_eco.log

.PHONY: eco25_picture
eco25_picture: $(ECO25)/pictures/metal_eco.png
