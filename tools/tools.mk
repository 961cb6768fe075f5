# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
SIMULATOR ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 4

# VERSIONS
GATESYN_VERSION = 0.19.0
LAYPNR_VERSION = 0.25.0
SIMULATOR_VERSION = 2026-12-14
EQCHECK_VERSION = 0.14.0

# SYNTHESIS
LANES ?= 5
SYNTH_DIR ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/cobija_bf.v
FLOW_SDC ?= constraints/cobija_bf_flow.sdc
SYNTH_EFFORT ?= high
SYNTH_CMD = $(GATESYN) tools/synth.tcl LANES=$(LANES) OUT=$(SYNTH_DIR) SDC=$(FLOW_SDC) \
            THREADS=$(THREADS) EFFORT=$(SYNTH_EFFORT)
export SYNTH_NETLIST FLOW_SDC

# PLACE AND ROUTE
# A flow step runs as $(PNR_CMD) flow/STEP.tcl; layouts pass between steps as DEF.
PNR_CMD = $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS)
# Hook of flow/place.tcl for this router's own checks.
export PNR_PLACE ?= $(wildcard tools/pnr_place.tcl)
# Hook of flow/metal_eco.tcl that mends the routing markers of the changed nets.
export PNR_ROUTE_MEND ?= $(wildcard tools/pnr_route_mend.tcl)
# WIRING_DEF=FILE $(WIRING_CHECK_CMD) finds opens, dead ends and rings by metal alone; only exit 0 is clean.
WIRING_CHECK_CMD = $(PNR_CMD) tools/pnr_check_wiring.tcl
# Timer setting of the timing views and their port check.
export PNR_TIMING ?= $(wildcard tools/pnr_timing.tcl)

# SIMULATION
# $(SIM_CMD) -f FILES.f --top TOP --seed N; it exits 1 on $error or a failed assertion.
SIM_CMD = $(SIMULATOR) sim

# EQUIVALENCE
# $(EQUIV_CMD) NETLIST proves a netlist equal to the RTL with scan_en at 0; only exit 0 is a proof.
EQUIV_CMD = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) LANES=$(LANES) STAGES=$(SYNTH_DIR)/stages THREADS=$(THREADS) \
            tools/eqcheck.sh

# HAND-MADE MUTANTS
# $(MUTANT_PROOFS_CMD) [NAME..] proves the mutants of tests/cases/mutants equal to the RTL and sees their controls
# refuted. MUTANT_CASES names another folder of patches.
MUTANT_PROOFS_CMD = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) THREADS=$(THREADS) tools/mutant_proofs.sh

# REVISION TIES
# $(REVISION_EQUIV_CMD) proves the RTL with its revision tie cells equal to release 2.2's RTL, through a netlist
# that it proves against both; with a case folder it must refute the copy that takes that folder's revision_ties.v.
REVISION_EQUIV_DIR ?= build/revision_equiv
REVISION_EQUIV_CMD = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) LANES=$(LANES) THREADS=$(THREADS) \
                     REVISION_DIR=$(REVISION_EQUIV_DIR) tools/revision_equiv.sh

# The installed tools must be the versions above.
.PHONY: tool-versions
tool-versions:
	$(GATESYN) --version | grep -q 'gatesyn $(GATESYN_VERSION) '
	$(LAYPNR) -version | grep -q '^$(LAYPNR_VERSION)'
	$(SIMULATOR) --version | grep -q '$(SIMULATOR_VERSION)'
	$(EQCHECK) --version | grep -q 'eqcheck $(EQCHECK_VERSION) '

# BENCH IN THE FOUR-STATE SIMULATOR
# tb/run_bench.sh --simulator runs each plusargs entry with this command.
BENCH_SIMULATOR = $(SIMULATOR) sim -f tb/bench.f --top cobija_bf_tb --seed 1
