# ============================================================================
# Makefile  builds the coordinate unit from its sources
# ============================================================================

include flow/sources.mk

FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

.PHONY: all synth synth-slice synth-top clean FORCE
.PRECIOUS: build/%/synth.sha256
.DEFAULT_GOAL := all

all: synth

# ============================================================================
# Synthesis
# ============================================================================

# The platform overwrites DONT_USE_CELLS in its own configuration, so the
# list goes on the command line. DFFHQx4 is added because it has no scan twin.
SYNTH_CORES    = 4
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS           = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 NUM_CORES=$(SYNTH_CORES) DONT_USE_CELLS='$(SYNTH_DONT_USE)'

synth_inputs_scu_slice = $(SLICE_RTL) flow/scu_slice/config.mk constraints/scu_slice_func.sdc
synth_inputs_scu       = $(TOP_RTL) flow/scu/config.mk flow/scu/canonicalize.tcl constraints/scu_func.sdc

# The top stops at the netlist, because its database needs the slice LEF,
# which only exists once the slice is placed.
synth_goal_scu_slice   = synth
synth_goal_scu         = $(CURDIR)/build/flow/scu/results/asap7/scu/base/1_2_yosys.v

synth: synth-slice synth-top
synth-slice: build/scu_slice/synth.v
synth-top: build/scu/synth.v

# The stamp is rewritten only when the content of a level's inputs, the
# command line or the tool changes, so a touched file rebuilds nothing.
build/%/synth.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(synth_inputs_$*); \
	   echo 'NUM_CORES=$(SYNTH_CORES) DONT_USE_CELLS=$(SYNTH_DONT_USE)'; \
	   yosys -V; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

# ORFS tracks dates and not its configuration, so each rebuild starts clean.
build/%/synth.v: build/%/synth.sha256
	rm -f $@
	$(ORFS) DESIGN_CONFIG=flow/$*/config.mk clean_synth
	$(ORFS) DESIGN_CONFIG=flow/$*/config.mk $(synth_goal_$*)
	cp build/flow/$*/results/asap7/$*/base/1_2_yosys.v $@
	cp build/flow/$*/logs/asap7/$*/base/1_2_yosys.log $(@D)/synth.log
	cp build/flow/$*/reports/asap7/$*/base/synth_stat.txt $(@D)/synth_stat.txt

FORCE:

# ============================================================================
# Physical flow
# ============================================================================

-include flow/physical.mk
include scripts/checks.mk
include scripts/ir.mk
include tests/sim.mk
include eco/kit_update.mk
include eco/handoff.mk
include eco/kit_eco.mk

# ============================================================================
# Clean
# ============================================================================

clean::
	rm -rf build/flow/scu_slice build/flow/scu
	rm -f build/scu_slice/synth.* build/scu/synth.*

# ============================================================================
# Landing checks
# ============================================================================

SIGNOFF_CORES = 8
SIGNOFF_FLAGS ?=

.PHONY: ci ci-model ci-bench ci-proof ci-flow ci-early
ci: ci-model ci-bench ci-proof ci-flow ci-early check-floorplan check-floorplan-cases

ci-model:
	python3 -m unittest discover -s model -q
	python3 model/gen_cases.py --check

ci-bench:
	signoff run signoff/scu.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_scu
	signoff run signoff/scu_slice.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_slice

# The tag queue of the dispatch selector never holds more than five pairs,
# which is why its full flag is unreachable; the second task must fail.
# The resolved bit of a completion entry is read only by its retire term,
# and a mutant that sets it in the entry's load without allocation never
# changes that term; the tasks with one-cycle resets or a free read_done
# must fail.
ci-proof:
	sby -f --prefix build/proof/tags tests/coverage/scu_tag_queue_bound.sby
	sby -f --prefix build/proof/resolved tests/coverage/scu_dispatch_resolved.sby

ci-flow: place-slice synth-top

ci-early: ci-flow
	signoff run signoff/scu_slice.toml --early build/scu_slice/place.odb --out build/signoff/early_slice
	signoff run signoff/scu.toml --early build/scu/synth.v --out build/signoff/early_scu

# ============================================================================
# Sign-off
# ============================================================================

# Every level is rebuilt to GDS, the slice is signed off before the top,
# whose levels check needs the slice's whole run, and the project's own
# scripts follow.  The library update ECO then runs on both frozen levels,
# and each ECO level is signed off in its own configuration, with the own
# scripts again on the ECO databases.  A run that fails does not stop the
# others: each run's exit status is kept in build/signoff/NAME.exit, and
# each list of own checks keeps its own in build/signoff/own_checks.exit
# and own_checks_eco.exit, so that a failed check does not stop the ECO
# either.  make fails at the end if any of them failed.  OPEN
# leaves its misses in the pending lists and exits 0.  SIGNOFF_FLAGS passes
# options such as --record to every run.
.PHONY: signoff signoff-slice signoff-top own-checks bump-sources
.PHONY: signoff-eco signoff-slice-eco signoff-top-eco own-checks-eco

signoff_results = scu_slice scu scu_slice_eco scu_eco own_checks own_checks_eco

signoff: signoff-slice signoff-top own-checks signoff-eco
	@for name in $(signoff_results); do \
	  status=$$(cat build/signoff/$$name.exit 2>/dev/null || echo missing); \
	  echo "$$name: exit $$status"; \
	  test "$$status" = 0 || failed=1; \
	done; test -z "$$failed"

signoff-slice: final-slice abstract-slice
	@mkdir -p build/signoff
	signoff run signoff/scu_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); echo $$? > build/signoff/scu_slice.exit

signoff-top: final-top bump-sources signoff-slice
	signoff run signoff/scu.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); echo $$? > build/signoff/scu.exit

bump-sources: $(TOP_DIR)/pdn.odb
	openroad -no_init -exit -python scripts/bump_sources.py $(TOP_DIR)/pdn.odb signoff/scu.bumps.toml --check

signoff-eco: signoff-slice-eco signoff-top-eco own-checks-eco

signoff-slice-eco: signoff-slice eco-kit-slice
	@mkdir -p build/signoff
	signoff run signoff/scu_slice_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); echo $$? > build/signoff/scu_slice_eco.exit

signoff-top-eco: signoff-top signoff-slice-eco eco-kit-top
	signoff run signoff/scu_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); echo $$? > build/signoff/scu_eco.exit

# The own checks read the final databases, so they follow both runs.  Each
# list goes on past a failed check (make -k).  The checks share their
# simulation and case folders and name no prerequisites, so each list runs
# one check at a time (-j1) also under a parallel make.
own-checks: signoff-top
	@status=0; \
	$(MAKE) -j1 -k --no-print-directory scan-shift-slice scan-shift-top xcheck-rtl xcheck-netlist sim-cases || status=1; \
	$(MAKE) -j1 -k --no-print-directory flat-sta flat-sta-cases check-targets check-targets-cases || status=1; \
	$(MAKE) -j1 -k --no-print-directory check-top-bands check-top-bands-cases || status=1; \
	$(MAKE) -j1 -k --no-print-directory check-ir-top check-ir-top-cases || status=1; \
	$(MAKE) -j1 -k --no-print-directory check-rate check-rate-cases || status=1; \
	echo $$status > build/signoff/own_checks.exit

# The same scripts on the ECO databases, with their own output folders.  The
# flat timing reads the ECO's SPEF, which carries the updated extraction, and
# the scan chains are the frozen placement's, since the ECO adds no flop.
eco_check_vars = CHECKS_DIR=build/checks_eco SIM_DIR=build/sim_eco \
                 SIM_SLICE_NETLIST=$(KIT_SLICE_DIR)/final.v SIM_TOP_NETLIST=$(KIT_TOP_DIR)/final.v \
                 FLAT_SLICE_NETLIST=$(KIT_SLICE_DIR)/final.v FLAT_TOP_NETLIST=$(KIT_TOP_DIR)/final.v \
                 FLAT_SLICE_SPEF=$(KIT_SLICE_DIR)/final.spef FLAT_TOP_SPEF=$(KIT_TOP_DIR)/final.spef \
                 TARGET_SLICE_ODB=$(KIT_SLICE_DIR)/final.odb TARGET_TOP_ODB=$(KIT_TOP_DIR)/final.odb \
                 TOP_BANDS_ODB=$(KIT_TOP_DIR)/final.odb IR_TOP_ODB=$(KIT_TOP_DIR)/final.odb \
                 IR_TOP_POWER=build/signoff/scu_eco/power/instances.tsv \
                 IR_TOP_SLICE_REPORT=build/signoff/scu_slice_eco/report.json IR_TOP_SLICE_NAME=scu_slice_eco

own-checks-eco: signoff-top-eco own-checks
	@status=0; \
	$(MAKE) -j1 -k --no-print-directory $(eco_check_vars) scan-shift-slice scan-shift-top xcheck-netlist || status=1; \
	$(MAKE) -j1 -k --no-print-directory $(eco_check_vars) flat-sta check-targets check-top-bands check-ir-top || status=1; \
	$(MAKE) -j1 -k --no-print-directory eco-kit-count || status=1; \
	echo $$status > build/signoff/own_checks_eco.exit
