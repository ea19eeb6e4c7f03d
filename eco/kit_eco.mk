# ============================================================================
# kit_eco.mk  library update ECO of both frozen levels
# ============================================================================

.PHONY: eco-kit-slice eco-kit-top eco-kit-count

KIT_ECO_THREADS ?= 8
KIT_OPENROAD     = openroad -threads $(KIT_ECO_THREADS) -no_init -exit
KIT_SLICE_DIR   ?= build/scu_slice_eco
KIT_TOP_DIR     ?= build/scu_eco
KIT_SETRC        = $(KIT_DIR)/setRC.tcl
KIT_RULES        = $(KIT_DIR)/rcx_patterns.rules

# The frozen databases are prerequisites of the first ECO stage, so that a
# parallel make signoff starts the ECO only once they are built.
KIT_SLICE_START ?= $(SLICE_DIR)/final.odb
KIT_TOP_START   ?= $(TOP_DIR)/final.odb

kit_eco_helpers = flow/eco/kit_level.tcl flow/stages/eco_edit.tcl flow/stages/eco_route.tcl $(BANNED_CELLS) $(sort $(wildcard flow/scripts/*.tcl))
kit_eco_env     = KIT_SETRC=$(KIT_SETRC) KIT_RULES=$(KIT_RULES) KIT_BANNED=$(BANNED_CELLS)
kit_slice_lef   = $(KIT_SLICE_DIR)/abstract/scu_slice.lef
kit_slice_libs  = $(foreach corner,slow fast typical,$(KIT_SLICE_DIR)/abstract/scu_slice_$(corner).lib)

define kit_eco_stamp
	@mkdir -p $(@D)/logs
	@{ sha256sum $(1) && echo '$(KIT_OPENROAD)' && openroad -version; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# ============================================================================
# Updated RC files
# ============================================================================

$(KIT_SETRC) $(KIT_RULES) &: scripts/kit_update.py $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules
	$(KIT_UPDATE) --out $(KIT_DIR)

# ============================================================================
# ECO sessions, shared by both levels
# ============================================================================

# The frozen database is timed with the updated extraction, the withdrawn
# cells are replaced and routed over the old wires, a third session
# repairs timing and routes every net again, and a last one touches up
# slew, hold and setup on that route and fills.  Each session extracts
# only after its last route.
# kit_eco_stages(directory, level, SDC, start database, extra inputs, extra environment)
define kit_eco_stages
$(1)/kit_replace.sha256: $(4) $(KIT_SETRC) $(KIT_RULES) $(5) FORCE
	$$(call kit_eco_stamp,$(4) $(3) $(KIT_SETRC) $(KIT_RULES) $(5) flow/eco/kit_before.tcl flow/eco/kit_replace.tcl $$(kit_eco_helpers))
$(1)/kit_replace.odb $(1)/kit_replace.spef &: $(1)/kit_replace.sha256
	LEVEL=$(2) LEVEL_DIR=$(1) LEVEL_SDC=$(3) KIT_START=$(4) $(6) $$(kit_eco_env) \
	  $$(KIT_OPENROAD) -log $(1)/logs/kit_before.log flow/eco/kit_before.tcl
	LEVEL=$(2) LEVEL_DIR=$(1) LEVEL_SDC=$(3) KIT_START=$(4) $(6) $$(kit_eco_env) \
	  $$(KIT_OPENROAD) -log $(1)/logs/kit_replace.log flow/eco/kit_replace.tcl

$(1)/kit_repair.sha256: $(1)/kit_replace.odb FORCE
	$$(call kit_eco_stamp,$(1)/kit_replace.odb $(1)/kit_replace.spef $(3) $(KIT_SETRC) $(KIT_RULES) $(5) flow/eco/kit_repair.tcl $$(kit_eco_helpers))
$(1)/kit_repair.odb $(1)/kit_repair.spef &: $(1)/kit_repair.sha256
	LEVEL=$(2) LEVEL_DIR=$(1) LEVEL_SDC=$(3) $(6) $$(kit_eco_env) \
	  $$(KIT_OPENROAD) -log $(1)/logs/kit_repair.log flow/eco/kit_repair.tcl

$(1)/kit_touchup.sha256: $(1)/kit_repair.odb FORCE
	$$(call kit_eco_stamp,$(1)/kit_repair.odb $(1)/kit_repair.spef $(3) $(KIT_SETRC) $(KIT_RULES) $(5) flow/eco/kit_touchup.tcl $$(kit_eco_helpers))
$(1)/final.odb $(1)/final.def $(1)/final.v $(1)/final.spef &: $(1)/kit_touchup.sha256
	LEVEL=$(2) LEVEL_DIR=$(1) LEVEL_SDC=$(3) $(6) $$(kit_eco_env) \
	  $$(KIT_OPENROAD) -log $(1)/logs/kit_touchup.log flow/eco/kit_touchup.tcl
endef

# ============================================================================
# Slice
# ============================================================================

eco-kit-slice: $(KIT_SLICE_DIR)/final.gds $(kit_slice_lef)

$(eval $(call kit_eco_stages,$(KIT_SLICE_DIR),scu_slice,$(SLICE_SDC),$(KIT_SLICE_START),,))

$(KIT_SLICE_DIR)/final.gds: $(KIT_SLICE_DIR)/final.def flow/stream.sh
	flow/stream.sh scu_slice $< $@

# The views are written by the frozen abstract script from the ECO folder.
# Its timing models take every wire from final.spef, which carries the
# updated extraction, so the platform RC that the script sets has no effect
# on them.
$(KIT_SLICE_DIR)/abstract.sha256: $(KIT_SLICE_DIR)/final.odb FORCE
	$(call kit_eco_stamp,$(KIT_SLICE_DIR)/final.odb $(KIT_SLICE_DIR)/final.spef $(SLICE_SDC) flow/scu_slice/abstract.tcl $(flow_helpers))

$(kit_slice_lef) $(kit_slice_libs) &: $(KIT_SLICE_DIR)/abstract.sha256
	for corner in slow fast typical; do \
	  SLICE_DIR=$(KIT_SLICE_DIR) CORNER=$$corner $(KIT_OPENROAD) \
	    -log $(KIT_SLICE_DIR)/logs/abstract_$$corner.log flow/scu_slice/abstract.tcl || exit 1; \
	done

# ============================================================================
# Top
# ============================================================================

eco-kit-top: $(KIT_TOP_DIR)/final.gds

$(eval $(call kit_eco_stages,$(KIT_TOP_DIR),scu,$(TOP_SDC),$(KIT_TOP_START),$(kit_slice_lef) $(kit_slice_libs),SLICE_DIR=$(KIT_SLICE_DIR)))

$(KIT_TOP_DIR)/final.gds: $(KIT_TOP_DIR)/final.def flow/stream.sh $(kit_slice_lef) $(KIT_SLICE_DIR)/final.gds
	flow/stream.sh scu $< $@ $(kit_slice_lef) $(KIT_SLICE_DIR)/final.gds

# ============================================================================
# Withdrawn cells
# ============================================================================

# Each ECO level is counted in its database and its netlist.  A count that
# stops before its summary line fails as well.
eco-kit-count:
	@status=0; \
	for dir in $(KIT_SLICE_DIR) $(KIT_TOP_DIR); do \
	  report=$$dir/banned.txt; \
	  $(COUNT_BANNED) --odb $$dir/final.odb --netlist $$dir/final.v > $$report 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|count_banned)' $$report; \
	  grep -q '^count_banned: ' $$report || { echo "FAIL  $$dir: the count stopped, see $$report"; status=1; }; \
	done; \
	exit $$status
