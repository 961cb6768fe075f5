include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := cobija_bf
# Sign-off configuration of release 2.3, the layout that the flow builds from rtl/. Release 2.4's is
# ECO24_CONFIG (eco/eco.mk), release 2.5's ECO25_CONFIG (eco/eco25.mk) and release 2.6's ECO26_CONFIG
# (eco/eco26.mk).
CONFIG := signoff/$(DESIGN)_2_3.toml
export FLOW_HOME ?= /opt/orfs/flow
export FLOW_BUILD := build/flow
export SYNTH_NETLIST := build/synth/$(DESIGN).v
export FLOW_SDC := constraints/$(DESIGN)_flow.sdc

RTL := $(sort $(wildcard rtl/*.v)) design.json
SDC := $(sort $(wildcard constraints/*.sdc) $(FLOW_SDC))
SETTINGS := flow/settings.tcl flow/checks.tcl flow/trace.tcl
STAMPS := $(FLOW_BUILD)/stamps

.PHONY: all synth floorplan pdn scan_swap slices place scan_stitch spares flow reports \
	utilization slice_report ci clean_flow FORCE

all: flow

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes: the stamp holds their checksums and is
# rewritten only when these differ, so a new date alone redoes nothing.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth: $(RTL) $(SDC) tools/synth.tcl FORCE
	$(stamp)
$(STAMPS)/floorplan: $(SYNTH_NETLIST) $(SDC) $(SETTINGS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
		views/1.1/cobija_bf.lef FORCE
	$(stamp)
$(STAMPS)/pdn: $(FLOW_BUILD)/1_floorplan.odb $(SDC) $(SETTINGS) flow/pdn.tcl FORCE
	$(stamp)
$(STAMPS)/scan_swap: $(FLOW_BUILD)/2_pdn.odb $(SDC) $(SETTINGS) flow/scan_swap.tcl FORCE
	$(stamp)
$(STAMPS)/slices: $(FLOW_BUILD)/3_scan_swap.odb $(SDC) $(SETTINGS) flow/place_slices.tcl FORCE
	$(stamp)
$(STAMPS)/place: $(FLOW_BUILD)/4_slices.odb $(SDC) $(SETTINGS) $(PNR_PLACE) flow/place.tcl FORCE
	$(stamp)
$(STAMPS)/scan_stitch: $(FLOW_BUILD)/5_place.odb $(SDC) $(SETTINGS) flow/scan_stitch.tcl FORCE
	$(stamp)
$(STAMPS)/spares: $(FLOW_BUILD)/6_scan_stitch.odb $(SDC) $(SETTINGS) flow/spares.tcl FORCE
	$(stamp)

# SYNTHESIS
$(SYNTH_NETLIST): $(STAMPS)/synth
	@mkdir -p $(@D)
	$(SYNTH_CMD) 2>&1 | tee $(@D)/synth.log

# LAYOUT STAGES
$(FLOW_BUILD)/1_floorplan.odb: $(STAMPS)/floorplan
	$(PNR_CMD) flow/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/1_floorplan.log

$(FLOW_BUILD)/2_pdn.odb: $(STAMPS)/pdn
	$(PNR_CMD) flow/pdn.tcl 2>&1 | tee $(FLOW_BUILD)/2_pdn.log

$(FLOW_BUILD)/3_scan_swap.odb: $(STAMPS)/scan_swap
	$(PNR_CMD) flow/scan_swap.tcl 2>&1 | tee $(FLOW_BUILD)/3_scan_swap.log

$(FLOW_BUILD)/4_slices.odb: $(STAMPS)/slices
	$(PNR_CMD) flow/place_slices.tcl 2>&1 | tee $(FLOW_BUILD)/4_slices.log

$(FLOW_BUILD)/5_place.odb: $(STAMPS)/place
	$(PNR_CMD) flow/place.tcl 2>&1 | tee $(FLOW_BUILD)/5_place.log

$(FLOW_BUILD)/6_scan_stitch.odb: $(STAMPS)/scan_stitch
	$(PNR_CMD) flow/scan_stitch.tcl 2>&1 | tee $(FLOW_BUILD)/6_scan_stitch.log

$(FLOW_BUILD)/6_1_spares.odb $(FLOW_BUILD)/spares.tsv &: $(STAMPS)/spares
	$(PNR_CMD) flow/spares.tcl 2>&1 | tee $(FLOW_BUILD)/6_1_spares.log

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_BUILD)/1_floorplan.odb
pdn: $(FLOW_BUILD)/2_pdn.odb
scan_swap: $(FLOW_BUILD)/3_scan_swap.odb
slices: $(FLOW_BUILD)/4_slices.odb
place: $(FLOW_BUILD)/5_place.odb
scan_stitch: $(FLOW_BUILD)/6_scan_stitch.odb
spares: $(FLOW_BUILD)/6_1_spares.odb
flow: scan_stitch reports

# REPORTS
utilization: $(FLOW_BUILD)/4_slices.odb
	$(PNR_CMD) flow/report_utilization.tcl 2>&1 | tee $(FLOW_BUILD)/utilization.rpt

slice_report: $(FLOW_BUILD)/6_scan_stitch.odb
	$(PNR_CMD) flow/report_slices.tcl 2>&1 | tee $(FLOW_BUILD)/slices.rpt

reports: utilization slice_report

# CONTINUOUS INTEGRATION
# The bench and its mutants on rtl/ and on the patched copies of releases 2.4 to 2.6, the flow through global
# placement, scan stitching and the spare stage, then
# equivalence of the stitched netlist to the RTL, sign-off's early checks on its DEF, the floorplan check and
# the spare report on the spare stage's DEF.
SIGNOFF ?= signoff
CI_OUT := build/signoff

.PHONY: ci ci_function ci_function_2_4 ci_function_2_5 ci_function_2_6 ci_equivalence ci_early ci_floorplan ci_spares
CI_STEPS := ci_function ci_function_2_4 ci_function_2_5 ci_function_2_6 ci_equivalence ci_early ci_floorplan \
	ci_spares
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "CI step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci_function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_function -j 8

# Release 2.4's function: the patched copy's design file, bench, coverage and mutants.
ci_function_2_4: eco24_src
	$(SIGNOFF) run $(ECO24_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_function_2_4 -j 8

# Release 2.5's function, with the warm reset test that its design file adds to the fabric reset run.
ci_function_2_5: eco25_src
	$(SIGNOFF) run $(ECO25_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_function_2_5 -j 8

# Release 2.6's function, with the fabric double reset test added to the fabric reset run.
ci_function_2_6: eco26_src
	$(SIGNOFF) run $(ECO26_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_function_2_6 -j 8

$(FLOW_BUILD)/6_scan_stitch.v: $(FLOW_BUILD)/6_scan_stitch.odb
	@test -f $@

ci_equivalence: $(FLOW_BUILD)/6_scan_stitch.odb
	$(EQUIV_CMD) $(FLOW_BUILD)/6_scan_stitch.v

ci_early: $(FLOW_BUILD)/6_scan_stitch.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/6_scan_stitch.def --out $(CI_OUT)/ci_early

ci_floorplan: $(FLOW_BUILD)/6_scan_stitch.odb
	python3 scripts/check_floorplan.py --require-chains $(FLOW_BUILD)/6_scan_stitch.def
	python3 scripts/slvt_share.py $(FLOW_BUILD)/6_scan_stitch.def
	! python3 scripts/check_floorplan.py --settings tests/cases/bad_floorplan/settings.tcl \
		tests/cases/bad_floorplan/placed.def > $(FLOW_BUILD)/bad_floorplan.log

# Spares as inserted: survival, ties, clocks, revision cells and reach, on the spare stage's DEF.
ci_spares: $(FLOW_BUILD)/6_1_spares.odb
	$(MAKE) --no-print-directory spare_report_placed

# WHOLE SIGN-OFF
# Every stage to GDS and the pictures of release 2.3's layout, release 2.4's metal-only change on it
# (eco/eco.mk) and release 2.5's on release 2.4's layout (eco/eco25.mk), then release 2.6's change on
# release 2.5's layout (eco/eco26.mk) with its hand-off views, its whole sign-off and its own checks: scan shift and unknown outputs after reset on the
# final netlist, the SLVT share, the spare report, the DRC window of the change, and the read-back of
# the abstract, GDS and timing views. SIGNOFF_ARGS=--release applies the release bars. Releases 2.3
# to 2.5 are signed off at their own commits.
.PHONY: signoff slice_report_final
SIGNOFF_ARGS ?=
signoff: gds pictures eco26_handoff eco26_picture
	status=0; $(SIGNOFF) run $(ECO26_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=$$?; \
		$(MAKE) eco26_own_checks || status=1; exit $$status

# Setup slack by path class from the whole sign-off's timing table at SS in func, hold slack by class
# at FF, and the script's bad case, a table with a row it cannot read. TIMING_AGAINST may name
# another sign-off's timing/func folder, whose worst slack by class is shown beside.
SIGNOFF_OUT := build/signoff/$(notdir $(basename $(CONFIG)))
.PHONY: timing_classes
timing_classes:
	@mkdir -p $(CHECKS_OUT)
	python3 scripts/path_classes.py $(SIGNOFF_OUT)/timing/func/SS/sta.tsv --under 0.030 \
		$(if $(TIMING_AGAINST),--against $(TIMING_AGAINST)/SS/sta.tsv) | tee $(CHECKS_OUT)/timing_classes.txt
	python3 scripts/path_classes.py $(SIGNOFF_OUT)/timing/func/FF/sta.tsv --hold \
		$(if $(TIMING_AGAINST),--against $(TIMING_AGAINST)/FF/sta.tsv) | tee $(CHECKS_OUT)/hold_classes.txt
	! python3 scripts/path_classes.py tests/cases/bad_timing/sta.tsv
	! python3 scripts/path_classes.py tests/cases/bad_timing/sta.tsv --hold

# Coverage and mutant verdicts by unit from the whole sign-off, and the script's bad case, coverage
# data that do not add up to sign-off's branch count.
.PHONY: bench_figures
bench_figures:
	@mkdir -p $(CHECKS_OUT)
	python3 scripts/bench_figures.py $(SIGNOFF_OUT) | tee $(CHECKS_OUT)/bench_figures.txt
	! python3 scripts/bench_figures.py tests/cases/bad_figures

# Workload power by class from the whole sign-off, with the memories' access counts from the
# workload run on rtl/ and tb/ (or POWER_RTL and POWER_TB) with scripts/memory_activity.sv bound into
# the bench, and the script's bad case, a sign-off folder whose classes do not add up to its power_mw.
POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_RTL ?= rtl
POWER_TB ?= tb
POWER_BUILD ?= build/power
# Release 2.2's target for the standard cells' leakage at the workload, in mW.
POWER_MAX_LEAKAGE ?= 0.090
POWER_RUN := +test=workload +case=workload +case_root=tests/cases/ +period_ns=0.833
.PHONY: power_report
power_report:
	@mkdir -p $(POWER_BUILD) $(CHECKS_OUT)
	sed "s#^rtl/#$(POWER_RTL)/#; s#^tb/#$(POWER_TB)/#" $(POWER_TB)/bench.f > $(POWER_BUILD)/bench.f
	verilator --binary --timing --assert -Wno-fatal -f $(POWER_BUILD)/bench.f scripts/memory_activity.sv \
		--top-module cobija_bf_tb -j 4 --Mdir $(POWER_BUILD)/obj -o bench > $(POWER_BUILD)/build.log 2>&1
	$(POWER_BUILD)/obj/bench +verilator+seed+1 $(POWER_RUN) > $(POWER_BUILD)/workload.log
	python3 scripts/power_report.py $(POWER_SIGNOFF) --probe $(POWER_BUILD)/workload.log \
		--max-cell-leakage $(POWER_MAX_LEAKAGE) | tee $(CHECKS_OUT)/power_report.txt
	! python3 scripts/power_report.py tests/cases/bad_power --probe tests/cases/bad_power/workload.log \
		> $(POWER_BUILD)/bad_power.log 2>&1
	grep -q "power_mw is" $(POWER_BUILD)/bad_power.log

# Equivalence proofs of the hand-made mutants that no run can catch, with their refuted controls,
# after the script's bad case, half-up rounding in both functions under the name of the equal
# mutant. The proof of no reset on gather's flag is undecided and fails (tb/pending).
.PHONY: mutant_proofs
mutant_proofs:
	@mkdir -p build/mutant_proofs
	! MUTANT_CASES=tests/cases/mutants/bad MUTANT_DIR=build/mutant_proofs/bad $(MUTANT_PROOFS_CMD) clamp_half_up \
		> build/mutant_proofs/bad.log 2>&1
	grep -q '^FAIL  clamp_half_up' build/mutant_proofs/bad.log
	$(MUTANT_PROOFS_CMD)

# Equivalence of the RTL with its revision tie cells to release 2.2's RTL, after the bad case, revision 1 by bit 0
# moved to its tie-high cell, which must be refuted with the message in its expect file.
.PHONY: revision_equiv
revision_equiv:
	@mkdir -p $(REVISION_EQUIV_DIR)
	! $(REVISION_EQUIV_CMD) tests/cases/bad_revision > $(REVISION_EQUIV_DIR)/bad_revision.log 2>&1
	grep -qF "$$(cat tests/cases/bad_revision/expect)" $(REVISION_EQUIV_DIR)/bad_revision.log
	$(REVISION_EQUIV_CMD) 2>&1 | tee $(REVISION_EQUIV_DIR)/current.log

# Release 2.2's target for the SLVT share of the final cells, in percent, below the specification's cap.
SLVT_TARGET ?= 7
.PHONY: own_checks slvt_cases
own_checks: scan_shift_final x_after_reset_final slice_report_final gate_checks abstract_check gds_check \
	liberty_check slvt_cases slvt_report recover_cases spare_report spare_cases
	python3 scripts/slvt_share.py $(FLOW_BUILD)/final.def
	python3 scripts/slvt_share.py --max $(SLVT_TARGET) $(FLOW_BUILD)/final.def
	python3 scripts/check_floorplan.py --require-chains $(FLOW_BUILD)/6_scan_stitch.def

# The SLVT checks on bad inputs: the netlist check on a netlist two-thirds SLVT, and the flow's stage check on
# the clock-tree database with a limit of 1%.
slvt_cases: $(FLOW_BUILD)/8_cts.odb
	! python3 scripts/slvt_share.py tests/cases/bad_slvt/netlist.v
	SLVT_CASE_DB=$(FLOW_BUILD)/8_cts.odb SLVT_CASE_LIMIT=1 $(PNR_CMD) flow/slvt_case.tcl 2>&1 \
		| tee $(FLOW_BUILD)/slvt_case.log

slice_report_final: $(FLOW_BUILD)/final.odb
	SLICE_DB=$(FLOW_BUILD)/final.odb $(PNR_CMD) flow/report_slices.tcl 2>&1 | tee $(FLOW_BUILD)/slices_final.rpt

clean_flow:
	rm -rf $(FLOW_BUILD)

include flow/backend.mk
include flow/handoff.mk
include flow/checks.mk
include flow/pictures.mk
include flow/metal_eco.mk
include eco/eco.mk
include eco/eco25.mk
include eco/eco26.mk
