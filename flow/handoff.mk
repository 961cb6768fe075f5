# HAND-OFF VIEWS
# The block as the chip takes it: layout, abstract, final netlist, parasitics, timing views of both
# modes at the slow and fast corners, and the constraints of both modes. Included by the Makefile
# after flow/backend.mk, whose final views these are made from.

HANDOFF := build/handoff
TIMING_VIEWS := slow fast shift_slow shift_fast
HANDOFF_VIEWS := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN)_func.sdc $(DESIGN)_shift.sdc \
	$(foreach corner,slow fast,$(DESIGN)_$(corner).spef) $(foreach view,$(TIMING_VIEWS),$(DESIGN)_$(view).lib)

.PHONY: handoff

handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))

$(HANDOFF)/$(DESIGN).%: $(FLOW_BUILD)/final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).lef: $(FLOW_BUILD)/final.odb flow/abstract.tcl
	@mkdir -p $(@D)
	ABSTRACT=$@ $(PNR_CMD) flow/abstract.tcl 2>&1 | tee $(FLOW_BUILD)/abstract.log

# write_timing_model counts the clock port's driving cell into every arc, so the views of each mode
# are timed with that mode's constraints less their set_driving_cell. Nothing else is taken out.
$(FLOW_BUILD)/timing_model_%.sdc: constraints/$(DESIGN)_%.sdc
	sed '/^set_driving_cell/d' $< > $@

# PARASITICS
# OpenROAD extracts the hand-off parasitics from the final DEF with the kit's rules, as sign-off does.
# The router's own extraction of the layout of runs 07 and 08 read a median 17% more net capacitance,
# which moved port figures of the timing views by up to 10 ps against sign-off's.
OPENROAD ?= openroad
$(HANDOFF)/$(DESIGN)_%.spef: $(FLOW_BUILD)/final.def flow/extract.tcl
	@mkdir -p $(@D)
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/extract.tcl \
		2>&1 | tee $(FLOW_BUILD)/extract_$*.log

# TIMING VIEWS
# One session for each view, because with both corners loaded the fast view takes slow delays. The
# writer's stamp on the first line is dropped, so that the committed views in views/ name no tool.
# The shift views are the scan test mode's, at the shift clocks of constraints/cobija_bf_shift.sdc.
TIMING_MODEL = MODEL_CORNER=$* MODEL_SPEF=$(word 2,$^) MODEL_SDC=$(word 3,$^) MODEL_LIB=$@ \
	$(PNR_CMD) flow/timing_model.tcl 2>&1 | tee $(FLOW_BUILD)/timing_model_$(patsubst $(DESIGN)_%.lib,%,$(@F)).log

$(foreach corner,slow fast,$(HANDOFF)/$(DESIGN)_$(corner).lib): $(HANDOFF)/$(DESIGN)_%.lib: $(FLOW_BUILD)/final.odb \
		$(HANDOFF)/$(DESIGN)_%.spef $(FLOW_BUILD)/timing_model_func.sdc flow/timing_model.tcl $(PNR_TIMING)
	@mkdir -p $(@D)
	$(TIMING_MODEL)
	sed -i '1{/generated-by:/d}' $@

$(foreach corner,slow fast,$(HANDOFF)/$(DESIGN)_shift_$(corner).lib): $(HANDOFF)/$(DESIGN)_shift_%.lib: \
		$(FLOW_BUILD)/final.odb $(HANDOFF)/$(DESIGN)_%.spef $(FLOW_BUILD)/timing_model_shift.sdc flow/timing_model.tcl \
		$(PNR_TIMING)
	@mkdir -p $(@D)
	$(TIMING_MODEL)
	sed -i '1{/generated-by:/d}' $@

# LIBERTY CHECK
# Each view against the block's own timing at every port, in sign-off's conditions (the SDC of the
# view's mode with its driving cells, the hand-off parasitics, one corner a session), with the chip's
# 5% derate on the view's delay arcs. Then each bad copy must fail with the lines of its .expect file:
# the derived copies of a view and a report of each mode, and each mode's slow view against the
# other mode's report.
BAD_LIBERTY := missing_arc moved_figure lost_clock turned_pin cut_view
BAD_SHIFT_LIBERTY := lost_scan_clock moved_scan_hold slow_scan_out
COMPARE_LIBERTY = python3 scripts/compare_liberty.py --arc-derate 1.05,0.95
LIBERTY_OUT = $(CHECKS_OUT)/liberty
view_mode = $(if $(filter shift_%,$(1)),shift,func)
view_corner = $(patsubst shift_%,%,$(1))
PORT_TIMING = PORT_MODE=$(call view_mode,$(1)) PORT_SDC=constraints/$(DESIGN)_$(call view_mode,$(1)).sdc \
	PORT_CORNER=$(call view_corner,$(1)) PORT_SPEF=$(HANDOFF)/$(DESIGN)_$(call view_corner,$(1)).spef \
	PORT_REPORT=$(LIBERTY_OUT)/ports_$(1).rpt $(PNR_CMD) flow/port_timing.tcl > $(LIBERTY_OUT)/ports_$(1).log 2>&1

.PHONY: liberty_check
liberty_check: $(foreach view,$(TIMING_VIEWS),$(HANDOFF)/$(DESIGN)_$(view).lib) \
		$(foreach corner,slow fast,$(HANDOFF)/$(DESIGN)_$(corner).spef) flow/port_timing.tcl scripts/compare_liberty.py
	@mkdir -p $(LIBERTY_OUT) $(CHECKS_OUT)/bad_liberty
	$(foreach view,$(TIMING_VIEWS),$(call PORT_TIMING,$(view)) && \
		$(COMPARE_LIBERTY) $(HANDOFF)/$(DESIGN)_$(view).lib $(LIBERTY_OUT)/ports_$(view).rpt \
		--out $(LIBERTY_OUT)/arcs_$(view).tsv 2>&1 | tee $(LIBERTY_OUT)/$(view).log &&) true
	python3 tests/cases/bad_liberty/derive.py $(HANDOFF)/$(DESIGN)_slow.lib $(LIBERTY_OUT)/ports_slow.rpt \
		$(CHECKS_OUT)/bad_liberty
	python3 tests/cases/bad_liberty/derive.py --mode shift $(HANDOFF)/$(DESIGN)_shift_slow.lib \
		$(LIBERTY_OUT)/ports_shift_slow.rpt $(CHECKS_OUT)/bad_liberty
	$(foreach case,$(BAD_LIBERTY),$(COMPARE_LIBERTY) $(CHECKS_OUT)/bad_liberty/$(case).lib \
		$(LIBERTY_OUT)/ports_slow.rpt --expect-fail tests/cases/bad_liberty/$(case).expect \
		2>&1 | tee $(CHECKS_OUT)/bad_liberty/$(case).log &&) true
	$(foreach case,$(BAD_SHIFT_LIBERTY),$(COMPARE_LIBERTY) $(CHECKS_OUT)/bad_liberty/$(case).lib \
		$(LIBERTY_OUT)/ports_shift_slow.rpt --expect-fail tests/cases/bad_liberty/$(case).expect \
		2>&1 | tee $(CHECKS_OUT)/bad_liberty/$(case).log &&) true
	$(COMPARE_LIBERTY) $(HANDOFF)/$(DESIGN)_slow.lib $(CHECKS_OUT)/bad_liberty/cut_report.rpt \
		--expect-fail tests/cases/bad_liberty/cut_report.expect 2>&1 | tee $(CHECKS_OUT)/bad_liberty/cut_report.log
	$(COMPARE_LIBERTY) $(HANDOFF)/$(DESIGN)_shift_slow.lib $(CHECKS_OUT)/bad_liberty/lost_scan_path.rpt \
		--expect-fail tests/cases/bad_liberty/lost_scan_path.expect 2>&1 \
		| tee $(CHECKS_OUT)/bad_liberty/lost_scan_path.log
	$(COMPARE_LIBERTY) $(HANDOFF)/$(DESIGN)_slow.lib $(LIBERTY_OUT)/ports_shift_slow.rpt \
		--expect-fail tests/cases/bad_liberty/func_view_in_shift.expect 2>&1 \
		| tee $(CHECKS_OUT)/bad_liberty/func_view_in_shift.log
	$(COMPARE_LIBERTY) $(HANDOFF)/$(DESIGN)_shift_slow.lib $(LIBERTY_OUT)/ports_slow.rpt \
		--expect-fail tests/cases/bad_liberty/shift_view_in_func.expect 2>&1 \
		| tee $(CHECKS_OUT)/bad_liberty/shift_view_in_func.log

# ABSTRACT AND LAYOUT CHECKS
# Each check must pass on its hand-off view and fail on every bad case with the line in the case's
# .expect file. The abstract is written a second time and must come out identical.
PYTHON_EXE ?= python3
CHECK_ABSTRACT = $(PYTHON_EXE) scripts/check_abstract.py
CHECK_GDS = $(PYTHON_EXE) scripts/check_gds.py
BAD_ABSTRACT := pin_moved pin_missing pin_covered notch_obstruction wrong_size supply_strap unparsed
BAD_GDS := other_top two_tops lef_only drawn_memory notch_shape
MEMORIES := fakeram_256x64 fakeram_256x128

.PHONY: abstract_check gds_check

abstract_check: $(HANDOFF)/$(DESIGN).lef $(FLOW_BUILD)/final.def
	@mkdir -p $(CHECKS_OUT)/bad_abstract
	$(CHECK_ABSTRACT) $^ 2>&1 | tee $(CHECKS_OUT)/abstract.log
	ABSTRACT=$(CHECKS_OUT)/abstract_again.lef $(PNR_CMD) flow/abstract.tcl > $(CHECKS_OUT)/abstract_again.log 2>&1
	cmp $< $(CHECKS_OUT)/abstract_again.lef
	python3 tests/cases/bad_abstract/derive.py $< $(CHECKS_OUT)/bad_abstract
	$(foreach case,$(BAD_ABSTRACT),$(CHECK_ABSTRACT) $(CHECKS_OUT)/bad_abstract/$(case).lef $(FLOW_BUILD)/final.def \
		--expect-fail tests/cases/bad_abstract/$(case).expect 2>&1 | tee $(CHECKS_OUT)/bad_abstract/$(case).log &&) true

# The bad layouts are small copies of tests/cases/bad_gds/small.def with one fault each.
gds_check: $(HANDOFF)/$(DESIGN).gds $(FLOW_BUILD)/final.def
	@mkdir -p $(CHECKS_OUT)/bad_gds
	$(CHECK_GDS) $^ $(addprefix --memory ,$(MEMORIES)) 2>&1 | tee $(CHECKS_OUT)/gds.log
	$(PYTHON_EXE) tests/cases/bad_gds/make_cases.py $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
		$(CHECKS_OUT)/bad_gds
	$(CHECK_GDS) $(CHECKS_OUT)/bad_gds/good.gds tests/cases/bad_gds/small.def --memory fakeram_256x64 2>&1 \
		| tee $(CHECKS_OUT)/bad_gds/good.log
	$(foreach case,$(BAD_GDS),$(CHECK_GDS) $(CHECKS_OUT)/bad_gds/$(case).gds tests/cases/bad_gds/small.def \
		--memory fakeram_256x64 --expect-fail tests/cases/bad_gds/$(case).expect 2>&1 \
		| tee $(CHECKS_OUT)/bad_gds/$(case).log &&) true
