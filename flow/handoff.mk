# HAND-OFF VIEWS
# The block as the chip takes it: layout, abstract, final netlist, parasitics and timing views at
# the slow and fast corners, and the constraints of both modes. Included by the Makefile after
# flow/backend.mk, whose final views these are made from.

HANDOFF := build/handoff
HANDOFF_VIEWS := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN)_func.sdc $(DESIGN)_shift.sdc \
	$(foreach corner,slow fast,$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef)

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

# write_timing_model counts the clock port's driving cell into every arc, so the views are timed
# with the functional constraints less their set_driving_cell.
$(FLOW_BUILD)/timing_model.sdc: constraints/$(DESIGN)_func.sdc
	sed '/^set_driving_cell/d' $< > $@

# One session for each corner, because with both loaded the fast view takes slow delays.
$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/timing_model.sdc \
		flow/timing_model.tcl
	@mkdir -p $(@D)
	MODEL_CORNER=$* MODEL_SDC=$(FLOW_BUILD)/timing_model.sdc MODEL_DIR=$(HANDOFF) \
		$(PNR_CMD) flow/timing_model.tcl 2>&1 | tee $(FLOW_BUILD)/timing_model_$*.log
