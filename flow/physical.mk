# ============================================================================
# physical.mk  floorplan to GDS of the slice and the top
# ============================================================================

.PHONY: floorplan-slice place-slice cts-slice route-slice eco-slice final-slice abstract-slice
.PHONY: floorplan-top place-top cts-top route-top eco-top final-top check-floorplan check-floorplan-cases

PHYS_THREADS ?= 8
OPENROAD      = openroad -threads $(PHYS_THREADS) -no_init -exit

export SLICE_DIR       = build/scu_slice
export TOP_DIR         = build/scu
export SLICE_SDC       = constraints/scu_slice_func.sdc
export TOP_SDC         = constraints/scu_func.sdc
export IMAGE_DIR       = runs/img
export QT_QPA_PLATFORM = offscreen

# Every stage also depends on the shared helpers.  The stamp holds the tool's
# command line instead of this file, so that editing one stage's rule does
# not rebuild the others.
flow_helpers = $(filter-out $(stage_helpers),$(sort $(wildcard flow/scripts/*.tcl)))
stage_helpers = flow/scripts/level.tcl flow/scripts/clock.tcl

# The stamp is rewritten only when the content of a stage's inputs, the
# command line or the tool changes, so a touched file rebuilds nothing.
define stage_stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ sha256sum $(1) && echo '$(OPENROAD)' && openroad -version; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# ============================================================================
# Stages after placement, shared by both levels
# ============================================================================

# routed_stages(directory, level, SDC, extra inputs, extra stream pairs, extra ECO inputs)
define routed_stages
$(1)/cts.sha256: $(1)/place.odb FORCE
	$$(call stage_stamp,$(1)/place.odb $(3) $(4) flow/stages/cts.tcl flow/stages/cts_legalise.tcl $$(stage_helpers) $$(flow_helpers))
$(1)/cts.odb: $(1)/cts.sha256
	LEVEL=$(2) LEVEL_DIR=$(1) LEVEL_SDC=$(3) $$(OPENROAD) -log $(1)/logs/cts.log flow/stages/cts.tcl
	$(if $(filter scu,$(2)),LEVEL=$(2) LEVEL_DIR=$(1) LEVEL_SDC=$(3) $$(OPENROAD) -log $(1)/logs/cts_legalise.log flow/stages/cts_legalise.tcl)

$(1)/global_route.sha256: $(1)/cts.odb FORCE
	$$(call stage_stamp,$(1)/cts.odb $(3) $(4) flow/stages/global_route.tcl $$(stage_helpers) $$(flow_helpers))
$(1)/global_route.odb: $(1)/global_route.sha256
	LEVEL=$(2) LEVEL_DIR=$(1) LEVEL_SDC=$(3) $$(OPENROAD) -log $(1)/logs/global_route.log flow/stages/global_route.tcl

$(1)/detail_route.sha256: $(1)/global_route.odb FORCE
	$$(call stage_stamp,$(1)/global_route.odb $(3) $(4) flow/stages/detail_route.tcl $$(stage_helpers) $$(flow_helpers))
$(1)/route.odb: $(1)/detail_route.sha256
	LEVEL=$(2) LEVEL_DIR=$(1) LEVEL_SDC=$(3) $$(OPENROAD) -log $(1)/logs/detail_route.log flow/stages/detail_route.tcl

# Where the ECO's incremental detailed route stops after its retries, the
# block is routed again whole from the ECO's guides.
$(1)/eco.sha256: $(1)/route.odb FORCE
	$$(call stage_stamp,$(1)/route.odb $(3) $(4) flow/stages/eco_extract.tcl flow/stages/eco.tcl flow/stages/eco_route.tcl flow/stages/eco_reroute.tcl $(6) $$(stage_helpers) $$(flow_helpers))
$(1)/eco.odb: $(1)/eco.sha256
	rm -f $(1)/eco_global.odb
	LEVEL=$(2) LEVEL_DIR=$(1) LEVEL_SDC=$(3) $$(OPENROAD) -log $(1)/logs/eco_extract.log flow/stages/eco_extract.tcl
	LEVEL=$(2) LEVEL_DIR=$(1) LEVEL_SDC=$(3) $$(OPENROAD) -log $(1)/logs/eco.log flow/stages/eco.tcl \
	  || { test -f $(1)/eco_global.odb && \
	       LEVEL=$(2) LEVEL_DIR=$(1) LEVEL_SDC=$(3) $$(OPENROAD) -log $(1)/logs/eco_reroute.log flow/stages/eco_reroute.tcl; }

# The touch-up extracts the ECO database in a session of its own, then
# mends slew, hold and the router's markers on it.
$(1)/touchup.sha256: $(1)/eco.odb FORCE
	$$(call stage_stamp,$(1)/eco.odb $(3) $(4) flow/stages/touchup_extract.tcl flow/stages/touchup.tcl flow/stages/eco_edit.tcl flow/stages/eco_route.tcl $$(stage_helpers) $$(flow_helpers))
$(1)/touchup.odb: $(1)/touchup.sha256
	LEVEL=$(2) LEVEL_DIR=$(1) LEVEL_SDC=$(3) $$(OPENROAD) -log $(1)/logs/touchup_extract.log flow/stages/touchup_extract.tcl
	LEVEL=$(2) LEVEL_DIR=$(1) LEVEL_SDC=$(3) $$(OPENROAD) -log $(1)/logs/touchup.log flow/stages/touchup.tcl

$(1)/final.sha256: $(1)/touchup.odb FORCE
	$$(call stage_stamp,$(1)/touchup.odb $(3) $(4) flow/stages/final.tcl $$(stage_helpers) $$(flow_helpers))
$(1)/final.odb $(1)/final.def $(1)/final.v $(1)/final.spef &: $(1)/final.sha256
	LEVEL=$(2) LEVEL_DIR=$(1) LEVEL_SDC=$(3) $$(OPENROAD) -log $(1)/logs/final.log flow/stages/final.tcl

$(1)/final.gds: $(1)/final.def flow/stream.sh $(5)
	flow/stream.sh $(2) $(1)/final.def $$@ $(5)

$(IMAGE_DIR)/$(2)_route.png: $(1)/final.odb flow/stages/picture.tcl
	LEVEL=$(2) LEVEL_DIR=$(1) $$(OPENROAD) flow/stages/picture.tcl
endef

# ============================================================================
# Slice
# ============================================================================

floorplan-slice: $(SLICE_DIR)/pdn.odb
place-slice: $(SLICE_DIR)/place.odb
cts-slice: $(SLICE_DIR)/cts.odb
eco-slice: $(SLICE_DIR)/eco.odb
route-slice: $(SLICE_DIR)/route.odb
final-slice: $(SLICE_DIR)/final.gds $(IMAGE_DIR)/scu_slice_route.png
abstract-slice: $(SLICE_DIR)/abstract/scu_slice.lef

slice_floorplan_inputs = $(SLICE_DIR)/synth.v flow/scu_slice/floorplan.tcl $(flow_helpers)
slice_pdn_inputs       = $(SLICE_DIR)/floorplan.odb flow/scu_slice/pdn.tcl $(flow_helpers)
slice_place_inputs     = $(SLICE_DIR)/pdn.odb $(SLICE_SDC) flow/scu_slice/place.tcl $(flow_helpers)
slice_abstract_inputs  = $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.spef $(SLICE_SDC) flow/scu_slice/abstract.tcl $(flow_helpers)

$(SLICE_DIR)/floorplan.sha256: $(SLICE_DIR)/synth.v FORCE
	$(call stage_stamp,$(slice_floorplan_inputs))
$(SLICE_DIR)/floorplan.odb: $(SLICE_DIR)/floorplan.sha256
	$(OPENROAD) -log $(SLICE_DIR)/logs/floorplan.log flow/scu_slice/floorplan.tcl

$(SLICE_DIR)/pdn.sha256: $(SLICE_DIR)/floorplan.odb FORCE
	$(call stage_stamp,$(slice_pdn_inputs))
$(SLICE_DIR)/pdn.odb: $(SLICE_DIR)/pdn.sha256
	$(OPENROAD) -log $(SLICE_DIR)/logs/pdn.log flow/scu_slice/pdn.tcl

$(SLICE_DIR)/place.sha256: $(SLICE_DIR)/pdn.odb FORCE
	$(call stage_stamp,$(slice_place_inputs))
$(SLICE_DIR)/place.odb: $(SLICE_DIR)/place.sha256
	$(OPENROAD) -log $(SLICE_DIR)/logs/place.log flow/scu_slice/place.tcl

# The placement stage writes the chain table beside its database.
$(SLICE_DIR)/scan_chains.tsv: $(SLICE_DIR)/place.odb ;

$(eval $(call routed_stages,$(SLICE_DIR),scu_slice,$(SLICE_SDC),,))

# One session a corner, each with its own log.
$(SLICE_DIR)/abstract.sha256: $(SLICE_DIR)/final.odb FORCE
	$(call stage_stamp,$(slice_abstract_inputs))
$(SLICE_DIR)/abstract/scu_slice.lef: $(SLICE_DIR)/abstract.sha256
	CORNER=slow $(OPENROAD) -log $(SLICE_DIR)/logs/abstract_slow.log flow/scu_slice/abstract.tcl
	CORNER=fast $(OPENROAD) -log $(SLICE_DIR)/logs/abstract_fast.log flow/scu_slice/abstract.tcl
	CORNER=typical $(OPENROAD) -log $(SLICE_DIR)/logs/abstract_typical.log flow/scu_slice/abstract.tcl

# ============================================================================
# Top
# ============================================================================

floorplan-top: $(TOP_DIR)/pdn.odb
place-top: $(TOP_DIR)/place.odb
cts-top: $(TOP_DIR)/cts.odb
eco-top: $(TOP_DIR)/eco.odb
route-top: $(TOP_DIR)/route.odb
final-top: $(TOP_DIR)/final.gds $(IMAGE_DIR)/scu_route.png $(IMAGE_DIR)/scu_route_upper.png

slice_views          = $(SLICE_DIR)/abstract/scu_slice.lef $(SLICE_DIR)/abstract/scu_slice_slow.lib \
                       $(SLICE_DIR)/abstract/scu_slice_fast.lib $(SLICE_DIR)/abstract/scu_slice_typical.lib
top_floorplan_inputs = $(TOP_DIR)/synth.v $(slice_views) flow/scu/floorplan.tcl $(flow_helpers)
top_pdn_inputs       = $(TOP_DIR)/floorplan.odb flow/scu/pdn.tcl $(flow_helpers)
top_place_inputs     = $(TOP_DIR)/pdn.odb $(slice_views) $(SLICE_DIR)/scan_chains.tsv $(TOP_SDC) flow/scu/place.tcl $(flow_helpers)

$(TOP_DIR)/floorplan.sha256: $(TOP_DIR)/synth.v $(SLICE_DIR)/abstract/scu_slice.lef FORCE
	$(call stage_stamp,$(top_floorplan_inputs))
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.sha256
	$(OPENROAD) -log $(TOP_DIR)/logs/floorplan.log flow/scu/floorplan.tcl

$(TOP_DIR)/pdn.sha256: $(TOP_DIR)/floorplan.odb FORCE
	$(call stage_stamp,$(top_pdn_inputs))
$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.sha256
	$(OPENROAD) -log $(TOP_DIR)/logs/pdn.log flow/scu/pdn.tcl

$(TOP_DIR)/place.sha256: $(TOP_DIR)/pdn.odb FORCE
	$(call stage_stamp,$(top_place_inputs))
$(TOP_DIR)/place.odb: $(TOP_DIR)/place.sha256
	$(OPENROAD) -log $(TOP_DIR)/logs/place.log flow/scu/place.tcl

# The slices are routed as their abstracts and streamed from their own GDS.
$(eval $(call routed_stages,$(TOP_DIR),scu,$(TOP_SDC),$(slice_views),$(SLICE_DIR)/abstract/scu_slice.lef $(SLICE_DIR)/final.gds,flow/scu/slice_reset.tcl))

# The top is drawn in two pictures, M2 to M4 and M5 to M7, by one run.
$(IMAGE_DIR)/scu_route_upper.png: $(IMAGE_DIR)/scu_route.png ;

# ============================================================================
# Floorplan and scan targets
# ============================================================================

CHECK_FLOORPLAN = openroad -no_init -exit -python scripts/check_floorplan.py

check-floorplan: $(SLICE_DIR)/place.odb
	$(CHECK_FLOORPLAN) --floorplan $(SLICE_DIR)/floorplan.odb --placed $(SLICE_DIR)/place.odb

# Each case plants one fault, which the check must reject under its own item
# and no other.
floorplan_cases = pin_on_wrong_edge=pin.sides macro_not_mirrored=macro.u_value_a0 \
                  no_south_strip=south.strip strap_in_band=M6.bands.free pin_near_band=pin.clearance \
                  routing_layer=routing.layers plain_flop=scan.flops broken_chain=scan.chains \
                  utilization=utilization

check-floorplan-cases: $(SLICE_DIR)/place.odb
	@mkdir -p $(SLICE_DIR)/cases
	@for entry in $(floorplan_cases); do \
	  case=$${entry%%=*}; item=$${entry#*=}; \
	  CASE=$$case $(OPENROAD) tests/cases/floorplan_faults.tcl > $(SLICE_DIR)/cases/$$case.log 2>&1 \
	    || { echo "$$case: the fault could not be planted"; exit 1; }; \
	  floorplan=$(SLICE_DIR)/floorplan.odb; placed=$(SLICE_DIR)/cases/$$case.odb; \
	  if [ $$case = utilization ]; then floorplan=$$placed; placed=$(SLICE_DIR)/place.odb; fi; \
	  if $(CHECK_FLOORPLAN) --floorplan $$floorplan --placed $$placed > $(SLICE_DIR)/cases/$$case.check 2>&1; then \
	    echo "$$case: accepted, so the check missed the fault"; exit 1; fi; \
	  failures=$$(grep -c '^FAIL  ' $(SLICE_DIR)/cases/$$case.check); \
	  if ! grep -q "^FAIL  $$item" $(SLICE_DIR)/cases/$$case.check || [ $$failures -ne 1 ]; then \
	    echo "$$case: rejected, but not under '$$item' alone"; exit 1; fi; \
	  echo "$$case: rejected under '$$item'"; \
	done

slice_stages = floorplan pdn place cts global_route detail_route eco touchup final abstract
top_stages   = floorplan pdn place cts global_route detail_route eco touchup final

clean::
	rm -f $(foreach stage,$(slice_stages),$(SLICE_DIR)/$(stage).odb $(SLICE_DIR)/$(stage).sha256)
	rm -f $(foreach stage,$(top_stages),$(TOP_DIR)/$(stage).odb $(TOP_DIR)/$(stage).sha256)
	rm -rf $(SLICE_DIR)/logs $(SLICE_DIR)/reports $(SLICE_DIR)/abstract $(SLICE_DIR)/cases
	rm -rf $(TOP_DIR)/logs $(TOP_DIR)/reports
