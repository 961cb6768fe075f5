# METAL-ONLY ECO TRIALS
# make metal_eco TRIAL=NAME applies the change list flow/metal_eco/NAME.tcl to the base layout by
# metal alone and writes build/metal_eco/NAME/{final.odb,final.def,final.v,final.gds}, the run logs
# and the wiring report; make metal_eco_signoff TRIAL=NAME signs the result off against the base.
# Not part of the release build. Included by the Makefile.

# The base layout is taken as it stands. Its files are named by their full paths, which no rule of
# the flow matches, so that make never runs the flow's stages for a trial.
METAL_ECO_BASE ?= $(FLOW_BUILD)
METAL_ECO_BASE_DEF = $(abspath $(METAL_ECO_BASE)/final.def)
METAL_ECO_SPARES = $(abspath $(METAL_ECO_BASE)/spares.tsv)
METAL_ECO_BASE_NETLIST = $(abspath $(METAL_ECO_BASE)/final.v)
METAL_ECO_BASE_GDS = $(abspath $(METAL_ECO_BASE)/final.gds)
METAL_ECO_BUILD := build/metal_eco/$(TRIAL)
# The changed nets are routed from M1 (pin access) to METAL_ECO_TOP. Every layer above stays frozen.
METAL_ECO_BOTTOM ?= M1
METAL_ECO_TOP ?= M3
METAL_ECO_FROZEN ?= V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad
METAL_ECO_CHECKS ?= frozen,routing,drc,lvs,slack,electrical
METAL_ECO_SIGNOFF_OUT ?= build/signoff/metal_eco_$(TRIAL)
METAL_ECO_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
metal_eco_comma := ,
metal_eco_space := $(subst ,, )
METAL_ECO_FROZEN_LIST := $(subst $(metal_eco_space),$(metal_eco_comma),$(strip $(METAL_ECO_FROZEN)))

.PHONY: metal_eco metal_eco_signoff metal_eco_drc_window
ifneq ($(filter metal_eco%,$(MAKECMDGOALS)),)
ifeq ($(TRIAL),)
$(error metal_eco needs TRIAL=NAME, a change list in flow/metal_eco/)
endif
endif

$(METAL_ECO_BUILD)/final.def $(METAL_ECO_BUILD)/changes.tsv &: $(METAL_ECO_BASE_DEF) $(METAL_ECO_SPARES) \
		flow/metal_eco.tcl flow/metal_eco/$(TRIAL).tcl flow/settings.tcl
	@mkdir -p $(@D)
	METAL_ECO_BASE=$(METAL_ECO_BASE_DEF) METAL_ECO_SPARES=$(METAL_ECO_SPARES) \
		METAL_ECO_CHANGES=flow/metal_eco/$(TRIAL).tcl METAL_ECO_OUT=$(@D) \
		METAL_ECO_BOTTOM=$(METAL_ECO_BOTTOM) METAL_ECO_TOP=$(METAL_ECO_TOP) \
		$(PNR_CMD) flow/metal_eco.tcl 2>&1 | tee $(@D)/metal_eco.log
	rm -f $(@D)/scratch.def

$(METAL_ECO_BUILD)/final.odb $(METAL_ECO_BUILD)/final.v &: $(METAL_ECO_BUILD)/final.def flow/metal_eco/views.tcl
	METAL_ECO_OUT=$(@D) $(PNR_CMD) flow/metal_eco/views.tcl 2>&1 | tee $(@D)/views.log

# The GDS rule of flow/backend.mk on the trial's DEF.
$(METAL_ECO_BUILD)/final.gds: $(METAL_ECO_BUILD)/final.def flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd top=$(DESIGN) \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
			$(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
			$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef" \
		-rd cell_gds="$(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
		-rd allow_empty='fakeram_256x(64|128)' 2>&1 | tee $(@D)/gds.log

# WIRING REPORT
# Every net outside the change record keeps its base entry byte for byte, and the frozen layers
# are untouched. The bad case is the same comparison with an empty change record, which must fail.
$(METAL_ECO_BUILD)/wiring.rpt: $(METAL_ECO_BASE_DEF) $(METAL_ECO_BUILD)/final.def $(METAL_ECO_BUILD)/changes.tsv \
		flow/metal_eco/compare_wiring.py
	printf 'kind\tname\n' > $(@D)/no_changes.tsv
	! python3 flow/metal_eco/compare_wiring.py $(METAL_ECO_BASE_DEF) $(@D)/final.def $(@D)/no_changes.tsv \
		--lef $(METAL_ECO_LEFS) > $(@D)/wiring_bad_case.rpt
	grep -q '^FAIL held net ' $(@D)/wiring_bad_case.rpt
	python3 flow/metal_eco/compare_wiring.py $(METAL_ECO_BASE_DEF) $(@D)/final.def $(@D)/changes.tsv \
		--lef $(METAL_ECO_LEFS) --frozen $(METAL_ECO_FROZEN_LIST) --boxes $(@D)/changed_boxes.txt > $@.new
	mv $@.new $@
	cat $@

# NETLIST REPORT
# Same cells and masters as the base, and exactly the pins of the change record moved. The bad case
# is the base against itself, which moves none.
$(METAL_ECO_BUILD)/netlist.rpt: $(METAL_ECO_BASE_NETLIST) $(METAL_ECO_BUILD)/final.v $(METAL_ECO_BUILD)/changes.tsv \
		flow/metal_eco/compare_netlist.py
	! python3 flow/metal_eco/compare_netlist.py $(METAL_ECO_BASE_NETLIST) $(METAL_ECO_BASE_NETLIST) \
		--expect $$(grep -c '^pin' $(@D)/changes.tsv) > $(@D)/netlist_bad_case.rpt
	grep -q '^FAIL expected ' $(@D)/netlist_bad_case.rpt
	python3 flow/metal_eco/compare_netlist.py $(METAL_ECO_BASE_NETLIST) $(@D)/final.v \
		--expect $$(grep -c '^pin' $(@D)/changes.tsv) > $@.new
	mv $@.new $@
	cat $@

# WIRING FAULTS
# No open, dead end or ring in the whole layout, by metal alone, so no changed net keeps wiring that
# serves no pin. The bad case is the layout with a wire added to a changed net, which must fail.
$(METAL_ECO_BUILD)/wiring_faults.rpt: $(METAL_ECO_BUILD)/final.def $(METAL_ECO_BUILD)/changes.tsv \
		tools/pnr_check_wiring.tcl tests/cases/bad_wiring/add_stub.py
	python3 tests/cases/bad_wiring/add_stub.py $< $(@D)/changes.tsv $(@D)/stub.def
	! WIRING_DEF=$(@D)/stub.def $(WIRING_CHECK_CMD) > $(@D)/wiring_faults_bad_case.rpt 2>&1
	grep -q '^wiring faults: [1-9]' $(@D)/wiring_faults_bad_case.rpt
	rm $(@D)/stub.def
	WIRING_DEF=$< $(WIRING_CHECK_CMD) > $@.new 2>&1
	mv $@.new $@
	grep '^wiring faults: ' $@

metal_eco: $(foreach view,odb def v gds,$(METAL_ECO_BUILD)/final.$(view)) $(METAL_ECO_BUILD)/wiring.rpt \
	$(METAL_ECO_BUILD)/netlist.rpt $(METAL_ECO_BUILD)/wiring_faults.rpt

# SIGN-OFF
# The release configuration with [files] on the trial and a [frozen] table against the base.
$(METAL_ECO_BUILD)/metal_eco_$(TRIAL).toml: $(CONFIG) flow/metal_eco/trial_config.py FORCE
	python3 flow/metal_eco/trial_config.py $(CONFIG) $@ --def $(METAL_ECO_BUILD)/final.def \
		--gds $(METAL_ECO_BUILD)/final.gds --start $(METAL_ECO_BASE_DEF) --frozen $(METAL_ECO_FROZEN_LIST)

# Sign-off's DRC checks a sample of the die's windows, which need not hold the change, so its deck
# then runs once more on windows around the changed shapes, in the base GDS and the trial's: the
# trial may have no marker that the base has not. The bad case plants an M2 square in the window
# of the first changed shape.
define metal_eco_drc_window
	! python3 flow/metal_eco/drc_window.py $(METAL_ECO_BASE_GDS) $(METAL_ECO_BUILD)/final.gds \
		--deck $(METAL_ECO_SIGNOFF_OUT)/drc/deck.drc --boxes $(METAL_ECO_BUILD)/changed_boxes.txt --klayout $(KLAYOUT) \
		--plant --out $(METAL_ECO_BUILD)/drc_window_bad_case > $(METAL_ECO_BUILD)/drc_window_bad_case.rpt 2>&1
	grep -q '^FAIL new marker ' $(METAL_ECO_BUILD)/drc_window_bad_case.rpt
	python3 flow/metal_eco/drc_window.py $(METAL_ECO_BASE_GDS) $(METAL_ECO_BUILD)/final.gds \
		--deck $(METAL_ECO_SIGNOFF_OUT)/drc/deck.drc --boxes $(METAL_ECO_BUILD)/changed_boxes.txt --klayout $(KLAYOUT) \
		--out $(METAL_ECO_BUILD)/drc_window 2>&1 | tee $(METAL_ECO_BUILD)/drc_window.rpt
endef

metal_eco_signoff: metal_eco $(METAL_ECO_BUILD)/metal_eco_$(TRIAL).toml
	$(SIGNOFF) run $(METAL_ECO_BUILD)/metal_eco_$(TRIAL).toml --only $(METAL_ECO_CHECKS) -j $(THREADS) \
		--out $(METAL_ECO_SIGNOFF_OUT) 2>&1 | tee $(METAL_ECO_BUILD)/signoff.log
	$(metal_eco_drc_window)

# The window alone, after a sign-off run that left its deck.
metal_eco_drc_window: $(METAL_ECO_BUILD)/final.gds $(METAL_ECO_BUILD)/wiring.rpt
	$(metal_eco_drc_window)
