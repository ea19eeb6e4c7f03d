# ============================================================================
# checks.mk  flat timing and block targets outside sign-off
# ============================================================================

.PHONY: flat-sta flat-sta-cases check-targets check-targets-cases

CHECKS_DIR ?= build/checks

# ============================================================================
# Flat timing
# ============================================================================

# One session for each mode and corner, as sign-off times them.  A session
# that stops before its results, or overruns the time-out, gets a failing row.
FLAT_TOP_NETLIST   ?= $(TOP_DIR)/final.v
FLAT_SLICE_NETLIST ?= $(SLICE_DIR)/final.v
FLAT_TOP_SPEF      ?= $(TOP_DIR)/final.spef
FLAT_SLICE_SPEF    ?= $(SLICE_DIR)/final.spef
FLAT_STA_INPUTS     = TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
                      TOP_SPEF=$(FLAT_TOP_SPEF) SLICE_SPEF=$(FLAT_SLICE_SPEF)
FLAT_STA_DIR        = $(CHECKS_DIR)/flat_sta
FLAT_STA_TIMEOUT    = 3600
FLAT_STA            = timeout $(FLAT_STA_TIMEOUT) sta -no_init -exit scripts/flat_sta.tcl
flat_sta_modes      = func shift
flat_sta_corners    = slow fast

flat-sta:
	@rm -rf $(FLAT_STA_DIR) $(CHECKS_DIR)/flat_sta.txt
	@mkdir -p $(FLAT_STA_DIR)
	@status=0; \
	for mode in $(flat_sta_modes); do for corner in $(flat_sta_corners); do \
	  session=$(FLAT_STA_DIR)/$$mode.$$corner; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_STA_DIR) $(FLAT_STA_INPUTS) \
	    $(FLAT_STA) > $$session.log 2>&1; code=$$?; \
	  if [ ! -s $$session.rows ]; then \
	    printf 'FAIL  %-36s %12s  %s\n' flat_sta.$$mode.$$corner.session "exit $$code" \
	      "stopped before its results, see $$session.log" > $$session.rows; \
	  elif [ $$code -ne 0 ] && ! grep -q '^FAIL' $$session.rows; then \
	    printf 'FAIL  %-36s %12s  %s\n' flat_sta.$$mode.$$corner.session "exit $$code" \
	      "failed after its results, see $$session.log" >> $$session.rows; \
	  fi; \
	  [ $$code -eq 0 ] || status=1; \
	done; done; \
	{ printf '%-4s  %-36s %12s  %s\n' '' Item Value Detail; \
	  for mode in $(flat_sta_modes); do for corner in $(flat_sta_corners); do \
	    cat $(FLAT_STA_DIR)/$$mode.$$corner.rows; done; done; } > $(CHECKS_DIR)/flat_sta.txt; \
	cat $(CHECKS_DIR)/flat_sta.txt; \
	if grep -q '^FAIL' $(CHECKS_DIR)/flat_sta.txt; then status=1; fi; \
	exit $$status

# Each case plants one fault in the inputs of mode func, which the check must
# reject at the case's corner under its own item, which passes there without
# it, and under no item that passes without it.  The corner is one where the
# item passes in the baseline, because a fault under an item that already
# fails shows nothing.  A port reference taken over the slices' registers
# also moves every port budget by the change in the reference latency, so
# that case may fail setup and hold at its corner as well (-12.3 ps of hold
# on fill_data in the fifteenth pass).
FLAT_STA_FAULTS       = python3 tests/cases/flat_sta_faults.py
flat_sta_cases        = missing_spef=slow.inputs slice_not_linked=slow.link \
                        unannotated_net=slow.annotation short_period=fast.setup \
                        hold_uncertainty=slow.hold reference_over_slices=slow.reference \
                        open_lane_outputs=slow.unconstrained unbounded_reset=fast.unconstrained
flat_sta_case_moved   = reference_over_slices=slow.setup reference_over_slices=slow.hold
flat_sta_case_corners = $(sort $(foreach entry,$(flat_sta_cases),$(word 2,$(subst =, ,$(subst ., ,$(entry))))))

flat-sta-cases:
	@rm -rf $(CHECKS_DIR)/flat_sta_cases
	@mkdir -p $(CHECKS_DIR)/flat_sta_cases
	@for corner in $(flat_sta_case_corners); do \
	  FLAT_MODE=func FLAT_CORNER=$$corner FLAT_OUT=$(CHECKS_DIR)/flat_sta_cases/baseline $(FLAT_STA_INPUTS) \
	    $(FLAT_STA) > $(CHECKS_DIR)/flat_sta_cases/baseline.$$corner.log 2>&1 & \
	done; wait; \
	for corner in $(flat_sta_case_corners); do \
	  [ -s $(CHECKS_DIR)/flat_sta_cases/baseline/func.$$corner.rows ] \
	    || { echo "baseline $$corner: stopped before its results"; exit 1; }; \
	done; \
	status=0; \
	for entry in $(flat_sta_cases); do \
	  case=$${entry%%=*}; check=$${entry#*=}; corner=$${check%%.*}; item=flat_sta.func.$$check; \
	  baseline=$(CHECKS_DIR)/flat_sta_cases/baseline/func.$$corner.rows; \
	  case_dir=$(CHECKS_DIR)/flat_sta_cases/$$case; rows=$$case_dir/out/func.$$corner.rows; \
	  if ! grep -q "^PASS  $$item " $$baseline; then \
	    echo "$$case: $$item fails without the fault, so the case shows nothing"; status=1; continue; fi; \
	  $(FLAT_STA_FAULTS) --case $$case --top-netlist $(FLAT_TOP_NETLIST) --slice-netlist $(FLAT_SLICE_NETLIST) \
	    --top-spef $(FLAT_TOP_SPEF) --slice-spef $(FLAT_SLICE_SPEF) --constraints constraints \
	    --out $$case_dir > $$case_dir.log 2>&1 || { echo "$$case: the fault could not be planted"; exit 1; }; \
	  if FLAT_MODE=func FLAT_CORNER=$$corner FLAT_OUT=$$case_dir/out FLAT_CONSTRAINTS=$$case_dir/constraints \
	       TOP_NETLIST=$$case_dir/scu.v SLICE_NETLIST=$$case_dir/scu_slice.v \
	       TOP_SPEF=$$case_dir/scu.spef SLICE_SPEF=$$case_dir/scu_slice.spef \
	       $(FLAT_STA) > $$case_dir/flat_sta.log 2>&1; then \
	    echo "$$case: accepted, so the check missed the fault"; status=1; continue; fi; \
	  if ! grep -q "^FAIL  $$item " $$rows 2>/dev/null; then \
	    echo "$$case: rejected, but not under '$$item'"; status=1; continue; fi; \
	  moved=" $(flat_sta_case_moved) "; \
	  others=; also=; \
	  for key in $$(grep '^FAIL' $$rows | awk '{print $$2}' | grep -vx "$$item"); do \
	    grep -q "^FAIL  $$key " $$baseline && continue; \
	    case "$$moved" in *" $$case=$${key#flat_sta.func.} "*) also="$$also $$key";; *) others="$$others $$key";; esac; \
	  done; \
	  if [ -n "$$others" ]; then \
	    echo "$$case: rejected under '$$item', but also under$$others"; status=1; continue; fi; \
	  echo "$$case: rejected under '$$item'$${also:+, and under$$also with the port budgets it moves}"; \
	done; \
	exit $$status

# ============================================================================
# Block targets
# ============================================================================

TARGET_SLICE_ODB ?= $(SLICE_DIR)/final.odb
TARGET_TOP_ODB   ?= $(TOP_DIR)/final.odb
CHECK_TARGETS     = openroad -no_init -exit -python scripts/check_targets.py
TARGET_FAULTS     = openroad -no_init -exit -python tests/cases/target_faults.py

check-targets:
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_TARGETS) --slice $(TARGET_SLICE_ODB) --top $(TARGET_TOP_ODB) --constraints constraints \
	  > $(CHECKS_DIR)/check_targets.txt 2>&1; code=$$?; cat $(CHECKS_DIR)/check_targets.txt; exit $$code

# Each case plants one fault, which the check must reject under its own
# item, which passes without it, and under no item that passes without it.
target_cases = slvt_slice=targets.slvt.scu_slice slvt_block=targets.slvt.scu \
               tall_outline=targets.aspect wide_channel=targets.channels.width \
               cell_in_channel=targets.channels.plain slice_off_column=targets.column \
               pin_on_wrong_edge=targets.pins clock_slew=targets.clock_slew

check-targets-cases:
	@rm -rf $(CHECKS_DIR)/cases
	@mkdir -p $(CHECKS_DIR)/cases
	@baseline=$(CHECKS_DIR)/cases/baseline.check; \
	$(CHECK_TARGETS) --slice $(TARGET_SLICE_ODB) --top $(TARGET_TOP_ODB) --constraints constraints \
	  > $$baseline 2>&1; \
	grep -q '^check_targets: ' $$baseline || { echo "baseline: stopped before its results"; exit 1; }; \
	status=0; \
	for entry in $(target_cases); do \
	  case=$${entry%%=*}; item=$${entry#*=}; case_dir=$(CHECKS_DIR)/cases/$$case; \
	  check=$(CHECKS_DIR)/cases/$$case.check; \
	  if ! grep -q "^PASS  $$item " $$baseline; then \
	    echo "$$case: $$item fails without the fault, so the case shows nothing"; status=1; continue; fi; \
	  $(TARGET_FAULTS) --case $$case --slice $(TARGET_SLICE_ODB) --top $(TARGET_TOP_ODB) \
	    --constraints constraints --out $$case_dir > $$case_dir.log 2>&1 \
	    || { echo "$$case: the fault could not be planted"; exit 1; }; \
	  if $(CHECK_TARGETS) --slice $$case_dir/scu_slice.odb --top $$case_dir/scu.odb \
	       --constraints $$case_dir/constraints > $$check 2>&1; then \
	    echo "$$case: accepted, so the check missed the fault"; status=1; continue; fi; \
	  if ! grep -q "^FAIL  $$item " $$check; then \
	    echo "$$case: rejected, but not under '$$item'"; status=1; continue; fi; \
	  others=$$(grep '^FAIL' $$check | awk '{print $$2}' | grep -vx "$$item" \
	    | while read key; do grep -q "^FAIL  $$key " $$baseline || echo $$key; done); \
	  if [ -n "$$others" ]; then \
	    echo "$$case: rejected under '$$item', but also under" $$others; status=1; continue; fi; \
	  echo "$$case: rejected under '$$item'"; \
	done; \
	exit $$status

# ============================================================================
# Reserve bands of the top
# ============================================================================

.PHONY: check-top-bands check-top-bands-cases

TOP_BANDS_ODB   ?= $(TOP_DIR)/final.odb
CHECK_TOP_BANDS  = openroad -no_init -exit -python scripts/check_top_bands.py
TOP_BAND_FAULTS  = openroad -no_init -exit -python tests/cases/top_band_faults.py

check-top-bands:
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_TOP_BANDS) --top $(TOP_BANDS_ODB) > $(CHECKS_DIR)/check_top_bands.txt 2>&1; code=$$?; \
	cat $(CHECKS_DIR)/check_top_bands.txt; exit $$code

# Each case plants one fault, which the check must reject under its own item
# and under no item that passes without it.  Where the item already fails
# without the fault, the case's own net, planted_<case>, must be listed.  A
# database that does not exist must be refused as well.
top_band_cases = wire_in_band=top_bands.metal via_in_band=top_bands.metal band_unblocked=top_bands.bands \
                 strap_in_corridor=top_bands.metal

check-top-bands-cases:
	@rm -rf $(CHECKS_DIR)/top_bands_cases
	@mkdir -p $(CHECKS_DIR)/top_bands_cases
	@if $(CHECK_TOP_BANDS) --top $(CHECKS_DIR)/top_bands_cases/missing.odb \
	     > $(CHECKS_DIR)/top_bands_cases/missing.check 2>&1; then \
	  echo "missing: a database that does not exist was accepted"; exit 1; fi; \
	echo "missing: refused"
	@baseline=$(CHECKS_DIR)/top_bands_cases/baseline.check; \
	$(CHECK_TOP_BANDS) --top $(TOP_BANDS_ODB) > $$baseline 2>&1; \
	grep -q '^check_top_bands: ' $$baseline || { echo "baseline: stopped before its results"; exit 1; }; \
	status=0; \
	for entry in $(top_band_cases); do \
	  case=$${entry%%=*}; item=$${entry#*=}; case_dir=$(CHECKS_DIR)/top_bands_cases/$$case; \
	  check=$$case_dir.check; net=planted_$$case; \
	  $(TOP_BAND_FAULTS) --case $$case --top $(TOP_BANDS_ODB) --out $$case_dir > $$case_dir.log 2>&1 \
	    || { echo "$$case: the fault could not be planted"; exit 1; }; \
	  if $(CHECK_TOP_BANDS) --top $$case_dir/scu.odb > $$check 2>&1; then \
	    echo "$$case: accepted, so the check missed the fault"; status=1; continue; fi; \
	  if ! grep -q "^FAIL  $$item " $$check; then \
	    echo "$$case: rejected, but not under '$$item'"; status=1; continue; fi; \
	  if grep -q "^FAIL  $$item " $$baseline && \
	     { grep -q "^      $$net " $$baseline || ! grep -q "^      $$net " $$check; }; then \
	    echo "$$case: '$$item' fails without the fault and $$net is not listed with it"; status=1; continue; fi; \
	  others=$$(grep '^FAIL' $$check | awk '{print $$2}' | grep -vx "$$item" \
	    | while read key; do grep -q "^FAIL  $$key " $$baseline || echo $$key; done); \
	  if [ -n "$$others" ]; then \
	    echo "$$case: rejected under '$$item', but also under" $$others; status=1; continue; fi; \
	  echo "$$case: rejected under '$$item'"; \
	done; \
	exit $$status

# ============================================================================
# Rate on random fiber pairs
# ============================================================================

# The sign-off goal reads the workload run, whose fibers have the same number
# of non-empty chunks in every class.  This check holds the run on random
# fiber pairs to the same minimum.
.PHONY: check-rate check-rate-cases

RATE_RUN    = random_rate
RATE_FIGURE = random_chunk_pairs_per_kcycle
RATE_LOGS   = build/bench/run.test=*$(RATE_RUN)*.log
CHECK_RATE  = python3 scripts/check_rate.py --figure $(RATE_FIGURE) \
              --limits signoff/scu.limits.toml --goal bench_chunk_pairs_per_kcycle

check-rate:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(RATE_LOGS)
	@tests/run_bench.sh $(RATE_RUN) > $(CHECKS_DIR)/rate_bench.txt 2>&1; \
	$(CHECK_RATE) --log "$$(ls $(RATE_LOGS) 2>/dev/null)" > $(CHECKS_DIR)/check_rate.txt 2>&1; code=$$?; \
	cat $(CHECKS_DIR)/check_rate.txt; exit $$code

# Each case edits the run's log.  The first three must be rejected, and the
# last, whose figure meets the goal, accepted.
rate_cases = no_figure=reject no_pass=reject unparsed=reject above_goal=accept

check-rate-cases:
	@rm -rf $(CHECKS_DIR)/rate_cases
	@mkdir -p $(CHECKS_DIR)/rate_cases
	@log=$$(ls $(RATE_LOGS) 2>/dev/null); \
	[ -f "$$log" ] || { echo "no log of the run $(RATE_RUN); run make check-rate first"; exit 1; }; \
	status=0; \
	for entry in $(rate_cases); do \
	  case=$${entry%%=*}; expected=$${entry#*=}; edited=$(CHECKS_DIR)/rate_cases/$$case.log; \
	  case $$case in \
	    no_figure)  grep -v "^FIGURE $(RATE_FIGURE) " $$log > $$edited;; \
	    no_pass)    grep -v "BENCH PASS" $$log > $$edited;; \
	    unparsed)   sed "s/^FIGURE $(RATE_FIGURE) .*/FIGURE $(RATE_FIGURE) 3.9k/" $$log > $$edited;; \
	    above_goal) sed "s/^FIGURE $(RATE_FIGURE) .*/FIGURE $(RATE_FIGURE) 3999/" $$log > $$edited;; \
	  esac; \
	  if $(CHECK_RATE) --log $$edited > $$edited.check 2>&1; then verdict=accept; else verdict=reject; fi; \
	  if [ $$verdict = $$expected ]; then echo "$$case: $$verdict as expected"; \
	  else echo "$$case: $$verdict, expected $$expected"; status=1; fi; \
	done; \
	exit $$status
