# BACK END
# Stages after global placement, each reading the database of the one before. Included by the
# Makefile, whose content stamps, FLOW_BUILD and SDC lists these rules share.

KLAYOUT ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Settings of the router in use that OpenROAD has no command for, if the tools folder gives any.
export PNR_SETTINGS ?= $(wildcard tools/pnr_settings.tcl)

# ECO=1 adds the scripted repair on the routed layout as a stage. It times the layout on
# parasitics that OpenROAD extracts from the finished DEF, as sign-off does, since the router's own
# extraction read hold at the memory inputs about 3 ps better than sign-off (run 16). ECO_SPEF_SLOW
# and ECO_SPEF_FAST may name other files, one a corner.
ECO ?= 1
ECO_SPEF_SLOW ?= $(FLOW_BUILD)/10_finish.extracted.spef
ECO_SPEF_FAST ?= $(FLOW_BUILD)/10_finish.extracted.spef
export ECO_SPEF_SLOW ECO_SPEF_FAST

# RECOVER=1 swaps SLVT cells back to LVT where slack allows, on the layout of the stage before, and
# makes that the last stage. It times both modes on parasitics extracted from that stage's DEF, one
# file a corner as for the ECO. The guard band and hold margin also bind the SLVT report.
RECOVER ?= 1
RECOVER_FROM := $(if $(filter 1,$(ECO)),11_eco,10_finish)
RECOVER_SPEF_SLOW ?= $(FLOW_BUILD)/$(RECOVER_FROM).extracted.spef
RECOVER_SPEF_FAST ?= $(FLOW_BUILD)/$(RECOVER_FROM).extracted.spef
# 15 ps for sign-off at SS, and 10 ps for the flow's timing of a new layout (within 0.1 ps on 2.0).
RECOVER_GUARD ?= 25
# Hold at FF keeps the margin of the flow's hold repair.
RECOVER_HOLD_MARGIN ?= 8
export RECOVER_FROM RECOVER_SPEF_SLOW RECOVER_SPEF_FAST RECOVER_GUARD RECOVER_HOLD_MARGIN
FINAL_STAGE := $(if $(filter 1,$(RECOVER)),12_recover,$(RECOVER_FROM))

.PHONY: detail_place cts route finish eco recover recover_cases final gds layout clock_report

$(STAMPS)/detail_place: $(FLOW_BUILD)/6_1_spares.odb $(SDC) $(SETTINGS) $(PNR_SETTINGS) flow/detail_place.tcl FORCE
	$(stamp)
$(STAMPS)/cts: $(FLOW_BUILD)/7_detail_place.odb $(SDC) $(SETTINGS) $(PNR_SETTINGS) flow/cts.tcl FORCE
	$(stamp)
$(STAMPS)/route: $(FLOW_BUILD)/8_cts.odb $(SDC) $(SETTINGS) $(PNR_SETTINGS) flow/route.tcl FORCE
	$(stamp)
$(STAMPS)/finish: $(FLOW_BUILD)/9_route.odb $(SDC) $(SETTINGS) flow/finish.tcl FORCE
	$(stamp)
$(STAMPS)/eco: $(FLOW_BUILD)/10_finish.odb $(SDC) $(SETTINGS) $(PNR_SETTINGS) $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) \
		flow/eco.tcl FORCE
	$(stamp)
$(STAMPS)/recover: $(FLOW_BUILD)/$(RECOVER_FROM).odb $(SDC) $(SETTINGS) $(PNR_SETTINGS) $(PNR_TIMING) \
		$(RECOVER_SPEF_SLOW) $(RECOVER_SPEF_FAST) flow/recover.tcl FORCE
	$(stamp)

# STAGES
$(FLOW_BUILD)/7_detail_place.odb: $(STAMPS)/detail_place
	$(PNR_CMD) flow/detail_place.tcl 2>&1 | tee $(FLOW_BUILD)/7_detail_place.log

$(FLOW_BUILD)/8_cts.odb: $(STAMPS)/cts
	$(PNR_CMD) flow/cts.tcl 2>&1 | tee $(FLOW_BUILD)/8_cts.log

$(FLOW_BUILD)/9_route.odb: $(STAMPS)/route
	$(PNR_CMD) flow/route.tcl 2>&1 | tee $(FLOW_BUILD)/9_route.log

$(FLOW_BUILD)/10_finish.odb $(FLOW_BUILD)/10_finish.def $(FLOW_BUILD)/10_finish.v &: $(STAMPS)/finish
	$(PNR_CMD) flow/finish.tcl 2>&1 | tee $(FLOW_BUILD)/10_finish.log

$(FLOW_BUILD)/11_eco.odb $(FLOW_BUILD)/11_eco.def $(FLOW_BUILD)/11_eco.v &: $(STAMPS)/eco
	$(PNR_CMD) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/11_eco.log

$(FLOW_BUILD)/12_recover.odb $(FLOW_BUILD)/12_recover.def $(FLOW_BUILD)/12_recover.v &: $(STAMPS)/recover
	$(PNR_CMD) flow/recover.tcl 2>&1 | tee $(FLOW_BUILD)/12_recover.log

$(FLOW_BUILD)/10_finish.extracted.spef: $(FLOW_BUILD)/10_finish.def flow/extract.tcl
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/extract.tcl \
		2>&1 | tee $(FLOW_BUILD)/10_finish.extract.log

$(FLOW_BUILD)/11_eco.extracted.spef: $(FLOW_BUILD)/11_eco.def flow/extract.tcl
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/extract.tcl \
		2>&1 | tee $(FLOW_BUILD)/11_eco.extract.log

# The SLVT report's bad case: the layout before recovery, whose SLVT cells were never swapped back,
# must fail it (tests/cases/bad_recover).
recover_cases: $(FLOW_BUILD)/$(RECOVER_FROM).odb $(FLOW_BUILD)/$(RECOVER_FROM).extracted.spef
	! SLVT_DB=$< SLVT_SPEF=$(word 2,$^) SLVT_REPORT=$(FLOW_BUILD)/bad_recover.rpt $(PNR_CMD) flow/report_slvt.tcl \
		> $(FLOW_BUILD)/bad_recover.log 2>&1
	grep -q "$$(cat tests/cases/bad_recover/expect)" $(FLOW_BUILD)/bad_recover.log

# FINAL VIEWS
# Sign-off reads final.def and final.gds; they are copies of the last stage's views. The stamp
# names that stage's files, so a change of ECO or RECOVER copies them again.
$(STAMPS)/final: $(foreach view,odb def v,$(FLOW_BUILD)/$(FINAL_STAGE).$(view)) FORCE
	$(stamp)

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v &: $(STAMPS)/final
	$(foreach view,odb def v,cp $(FLOW_BUILD)/$(FINAL_STAGE).$(view) $(FLOW_BUILD)/final.$(view);)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd top=$(DESIGN) \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
			$(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
			$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef" \
		-rd cell_gds="$(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
		-rd allow_empty='fakeram_256x(64|128)' 2>&1 | tee $(FLOW_BUILD)/gds.log

# CLOCK REPORTS
# One session for each corner.
$(FLOW_BUILD)/clocks_%.rpt: $(FLOW_BUILD)/final.odb flow/report_clocks.tcl
	CLOCK_CORNER=$* $(PNR_CMD) flow/report_clocks.tcl 2>&1 | tee $(FLOW_BUILD)/clocks_$*.log

detail_place: $(FLOW_BUILD)/7_detail_place.odb
cts: $(FLOW_BUILD)/8_cts.odb
route: $(FLOW_BUILD)/9_route.odb
finish: $(FLOW_BUILD)/10_finish.odb
eco: $(FLOW_BUILD)/11_eco.odb
recover: $(FLOW_BUILD)/12_recover.odb
final: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v
gds: $(FLOW_BUILD)/final.gds
clock_report: $(FLOW_BUILD)/clocks_slow.rpt $(FLOW_BUILD)/clocks_fast.rpt
layout: final gds clock_report
