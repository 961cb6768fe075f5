# GATE-LEVEL CHECKS
# Scan shift through the eight chains and unknown outputs after reset, on the stitched, final and
# synthesized netlists, the feed points of the supply grid and the SLVT report of the routed block.
# Included by the Makefile.

CHECKS_OUT := build/checks
GATE_SIM = env SIM_CMD="$(SIM_CMD)" THREADS=$(THREADS) $(CURDIR)/tools/gate_sim.sh
SCAN_SHIFT = python3 scripts/scan_shift.py --four-state '$(GATE_SIM)' --threads $(THREADS)
X_AFTER_RESET = python3 scripts/x_after_reset.py --simulator '$(GATE_SIM)'
BAD_SCAN := broken_hop stopped_gate inverted_clock
POWER_DEF ?= $(FLOW_BUILD)/6_scan_stitch.def

.PHONY: gate_checks scan_shift scan_shift_final scan_shift_cases x_after_reset x_after_reset_final \
	x_after_reset_cases power_sources power_sources_check slvt_report

gate_checks: scan_shift scan_shift_cases x_after_reset x_after_reset_cases power_sources_check

# SCAN SHIFT
scan_shift: $(FLOW_BUILD)/6_scan_stitch.v
	@mkdir -p $(CHECKS_OUT)
	$(SCAN_SHIFT) $< --out $(CHECKS_OUT)/scan_shift/stitched 2>&1 | tee $(CHECKS_OUT)/scan_shift_stitched.log

scan_shift_final: $(FLOW_BUILD)/final.v
	@mkdir -p $(CHECKS_OUT)
	$(SCAN_SHIFT) $< --out $(CHECKS_OUT)/scan_shift/final 2>&1 | tee $(CHECKS_OUT)/scan_shift_final.log

# The good case must pass and each bad one must fail with the message in its .expect file.
scan_shift_cases:
	@mkdir -p $(CHECKS_OUT)/bad_scan
	$(SCAN_SHIFT) tests/cases/bad_scan/good.v --out $(CHECKS_OUT)/bad_scan/good 2>&1 \
		| tee $(CHECKS_OUT)/bad_scan/good.log
	$(foreach case,$(BAD_SCAN),$(SCAN_SHIFT) tests/cases/bad_scan/$(case).v --out $(CHECKS_OUT)/bad_scan/$(case) \
		--expect-fail tests/cases/bad_scan/$(case).expect 2>&1 | tee $(CHECKS_OUT)/bad_scan/$(case).log &&) true

# X AFTER RESET
x_after_reset: $(SYNTH_NETLIST)
	@mkdir -p $(CHECKS_OUT)
	$(X_AFTER_RESET) $< --out $(CHECKS_OUT)/x_after_reset/synth 2>&1 | tee $(CHECKS_OUT)/x_after_reset_synth.log

x_after_reset_final: $(FLOW_BUILD)/final.v
	@mkdir -p $(CHECKS_OUT)
	$(X_AFTER_RESET) $< --out $(CHECKS_OUT)/x_after_reset/final 2>&1 | tee $(CHECKS_OUT)/x_after_reset_final.log

# Copies of the synthesized netlist with the compute reset cut at its synchronizer, and the fabric
# reset cut at the AHB state register, must fail.
x_after_reset_cases: $(SYNTH_NETLIST)
	@mkdir -p $(CHECKS_OUT)/bad_reset
	python3 tests/cases/bad_reset/cut_reset.py $< $(CHECKS_OUT)/bad_reset/rst_n.v
	$(X_AFTER_RESET) $(CHECKS_OUT)/bad_reset/rst_n.v --out $(CHECKS_OUT)/bad_reset/rst_n \
		--expect-fail tests/cases/bad_reset/rst_n.expect 2>&1 | tee $(CHECKS_OUT)/bad_reset/rst_n.log
	python3 tests/cases/bad_reset/cut_reset.py --port hresetn --flop 'u_ahb_slave\.state\[1\]' $< \
		$(CHECKS_OUT)/bad_reset/hresetn.v
	$(X_AFTER_RESET) $(CHECKS_OUT)/bad_reset/hresetn.v --out $(CHECKS_OUT)/bad_reset/hresetn \
		--expect-fail tests/cases/bad_reset/hresetn.expect 2>&1 | tee $(CHECKS_OUT)/bad_reset/hresetn.log

# FEED POINTS
power_sources: $(POWER_DEF)
	python3 scripts/feed_points.py $< --out signoff/$(DESIGN).power.toml

# The committed feed points must be those of the current grid.
power_sources_check: $(POWER_DEF)
	@mkdir -p $(CHECKS_OUT)
	python3 scripts/feed_points.py $< --out $(CHECKS_OUT)/power.toml
	diff <(tail -n +2 signoff/$(DESIGN).power.toml) <(tail -n +2 $(CHECKS_OUT)/power.toml)

# SLVT REPORT
# Share of SLVT cells by unit and setup slack through them, at the slow corner with the hand-off parasitics.
slvt_report: $(FLOW_BUILD)/final.odb $(HANDOFF)/$(DESIGN)_slow.spef
	SLVT_DB=$< SLVT_SPEF=$(word 2,$^) SLVT_REPORT=$(FLOW_BUILD)/slvt.rpt $(PNR_CMD) flow/report_slvt.tcl 2>&1 \
		| tee $(FLOW_BUILD)/slvt.log

# SPARE REPORT
# Spares and revision cells against the record of the spare stage. No view of the flow is named as a
# prerequisite, because the final views hang on a stamp that is always remade and a report must never start
# a stage. A view from another run than the record fails the survival check.
SPARE_REPORT = python3 scripts/spare_report.py --record $(FLOW_BUILD)/spares.tsv --synth $(SYNTH_NETLIST)
SPARE_FINAL = --def $(FLOW_BUILD)/final.def --netlist $(FLOW_BUILD)/final.v
SPARE_CASES_OUT = $(CHECKS_OUT)/bad_spares
BAD_SPARES := moved resized revision split reach
SPARE_CASE_moved = --def $(SPARE_CASES_OUT)/moved/final.def
SPARE_CASE_resized = --def $(SPARE_CASES_OUT)/resized/final.def
SPARE_CASE_revision = --netlist $(SPARE_CASES_OUT)/revision/final.v
SPARE_CASE_split = --netlist $(SPARE_CASES_OUT)/split/final.v
SPARE_CASE_reach = --def $(SPARE_CASES_OUT)/reach/final.def --record $(SPARE_CASES_OUT)/reach/spares.tsv

.PHONY: spare_report spare_report_placed spare_cases

spare_report:
	@mkdir -p $(CHECKS_OUT)
	$(SPARE_REPORT) $(SPARE_FINAL) --out $(CHECKS_OUT)/spare_report.txt

# The spare stage writes no netlist, so its connections are read from the NETS of its DEF.
spare_report_placed:
	@mkdir -p $(CHECKS_OUT)
	$(SPARE_REPORT) --def $(FLOW_BUILD)/6_1_spares.def --nets-from-def --out $(CHECKS_OUT)/spare_report_placed.txt

# The final views must pass, and each copy made from them must fail with the lines of its .expect file.
spare_cases:
	@mkdir -p $(SPARE_CASES_OUT)
	python3 tests/cases/bad_spares/make_cases.py --record $(FLOW_BUILD)/spares.tsv --def $(FLOW_BUILD)/final.def \
		--netlist $(FLOW_BUILD)/final.v --out $(SPARE_CASES_OUT)
	$(SPARE_REPORT) $(SPARE_FINAL) --out $(SPARE_CASES_OUT)/good.txt > $(SPARE_CASES_OUT)/good.log; status=$$?; \
		tail -n 1 $(SPARE_CASES_OUT)/good.log; exit $$status
	$(foreach case,$(BAD_SPARES),($(SPARE_REPORT) $(SPARE_FINAL) $(SPARE_CASE_$(case)) --out $(SPARE_CASES_OUT)/$(case).txt \
		--expect-fail tests/cases/bad_spares/$(case).expect > $(SPARE_CASES_OUT)/$(case).log; status=$$?; \
		tail -n 1 $(SPARE_CASES_OUT)/$(case).log; exit $$status) &&) true
