# ============================================================================
# handoff.mk  hand-off views of both levels from the ECO databases
# ============================================================================

.PHONY: handoff handoff-check handoff-cases

HANDOFF_DIR       ?= build/handoff
HANDOFF_SLICE_DIR ?= build/scu_slice_eco
HANDOFF_TOP_DIR   ?= build/scu_eco
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)
HANDOFF_THREADS    = 4
HANDOFF_OPENROAD   = openroad -threads $(HANDOFF_THREADS) -no_init -exit
HANDOFF_RULES      = $(KIT_DIR)/rcx_patterns.rules

handoff_corners = slow fast typical
handoff_modes   = func shift
handoff_helpers = flow/eco/handoff_views.tcl flow/scripts/platform.tcl
handoff_work    = $(HANDOFF_DIR)/work

# handoff_views(level): the views of a level, named as handed off
handoff_views = $(1).gds $(1).lef $(1).v \
                $(foreach corner,$(handoff_corners),$(1)_$(corner).lib) \
                $(foreach corner,$(handoff_corners),$(1)_$(corner).spef) \
                $(foreach mode,$(handoff_modes),$(1)_$(mode).sdc)

slice_handoff      = $(HANDOFF_DIR)/scu_slice
top_handoff        = $(HANDOFF_DIR)/scu
handoff_slice_lef  = $(HANDOFF_SLICE_DIR)/abstract/scu_slice.lef
handoff_slice_libs = $(foreach corner,$(handoff_corners),$(HANDOFF_SLICE_DIR)/abstract/scu_slice_$(corner).lib)

# The inputs are made by eco/kit_eco.mk, so they are hashed into the
# stamps but are no prerequisites.  A missing one stops the stamp.
# handoff_stamp(inputs, command line)
define handoff_stamp
	@mkdir -p $(@D)/logs
	@{ sha256sum $(1) && echo '$(2)' && openroad -version; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# ============================================================================
# Copies
# ============================================================================

# The slice's LEF and Liberty are the ECO's abstract views, written by
# flow/scu_slice/abstract.tcl, which the top's ECO and sign-off read.  The
# extraction rules hold one corner, so the SPEF of every corner is a copy
# of the one final.spef.
slice_copies = $(addprefix $(slice_handoff)/,scu_slice.gds scu_slice.v scu_slice.lef \
                 $(foreach corner,$(handoff_corners),scu_slice_$(corner).lib scu_slice_$(corner).spef))
top_copies   = $(addprefix $(top_handoff)/,scu.gds scu.v $(foreach corner,$(handoff_corners),scu_$(corner).spef))

$(handoff_work)/scu_slice/copies.sha256: FORCE
	$(call handoff_stamp,$(addprefix $(HANDOFF_SLICE_DIR)/,final.gds final.v final.spef) $(handoff_slice_lef) $(handoff_slice_libs),cp)

$(slice_copies) &: $(handoff_work)/scu_slice/copies.sha256
	@mkdir -p $(slice_handoff)
	rm -f $(slice_copies)
	cp $(HANDOFF_SLICE_DIR)/final.gds $(slice_handoff)/scu_slice.gds
	cp $(HANDOFF_SLICE_DIR)/final.v $(slice_handoff)/scu_slice.v
	cp $(handoff_slice_lef) $(slice_handoff)/scu_slice.lef
	for corner in $(handoff_corners); do \
	  cp $(HANDOFF_SLICE_DIR)/abstract/scu_slice_$$corner.lib $(slice_handoff)/scu_slice_$$corner.lib && \
	  cp $(HANDOFF_SLICE_DIR)/final.spef $(slice_handoff)/scu_slice_$$corner.spef || exit 1; \
	done

$(handoff_work)/scu/copies.sha256: FORCE
	$(call handoff_stamp,$(addprefix $(HANDOFF_TOP_DIR)/,final.gds final.v final.spef),cp)

$(top_copies) &: $(handoff_work)/scu/copies.sha256
	@mkdir -p $(top_handoff)
	rm -f $(top_copies)
	cp $(HANDOFF_TOP_DIR)/final.gds $(top_handoff)/scu.gds
	cp $(HANDOFF_TOP_DIR)/final.v $(top_handoff)/scu.v
	for corner in $(handoff_corners); do \
	  cp $(HANDOFF_TOP_DIR)/final.spef $(top_handoff)/scu_$$corner.spef || exit 1; \
	done

# ============================================================================
# Top timing models and abstract
# ============================================================================

# One session a corner, each with its own log, in mode func.  The slow
# session also writes the LEF.
top_models = $(top_handoff)/scu.lef $(foreach corner,$(handoff_corners),$(top_handoff)/scu_$(corner).lib)
top_model_inputs = $(addprefix $(HANDOFF_TOP_DIR)/,final.odb final.spef) constraints/scu_func.sdc \
                   $(handoff_slice_lef) $(handoff_slice_libs) $(handoff_helpers)

$(handoff_work)/scu/models.sha256: FORCE
	$(call handoff_stamp,$(top_model_inputs),$(HANDOFF_OPENROAD))

$(top_models) &: $(handoff_work)/scu/models.sha256
	@mkdir -p $(top_handoff)
	rm -f $(top_models)
	for corner in $(handoff_corners); do \
	  LEVEL=scu LEVEL_DIR=$(HANDOFF_TOP_DIR) SLICE_DIR=$(HANDOFF_SLICE_DIR) CORNER=$$corner \
	  MODEL_SDC=constraints/scu_func.sdc HANDOFF_OUT=$(top_handoff) HANDOFF_WORK=$(handoff_work)/scu \
	    $(HANDOFF_OPENROAD) -log $(handoff_work)/scu/logs/model_$$corner.log flow/eco/handoff_views.tcl || exit 1; \
	done

# ============================================================================
# Mode SDC
# ============================================================================

# handoff_mode(level, ECO folder, mode, extra inputs, extra environment)
define handoff_mode
$(handoff_work)/$(1)/$(3).sha256: FORCE
	$$(call handoff_stamp,$(2)/final.odb $(2)/final.spef constraints/$(1)_$(3).sdc $(4) $$(handoff_helpers),$$(HANDOFF_OPENROAD))

$(HANDOFF_DIR)/$(1)/$(1)_$(3).sdc: $(handoff_work)/$(1)/$(3).sha256
	@mkdir -p $$(@D)
	rm -f $$@
	LEVEL=$(1) LEVEL_DIR=$(2) MODE=$(3) MODE_SDC=constraints/$(1)_$(3).sdc HANDOFF_OUT=$$(@D) $(5) \
	  $$(HANDOFF_OPENROAD) -log $(handoff_work)/$(1)/logs/$(3).log flow/eco/handoff_views.tcl
endef

$(foreach mode,$(handoff_modes),$(eval $(call handoff_mode,scu_slice,$(HANDOFF_SLICE_DIR),$(mode),,)))
$(foreach mode,$(handoff_modes),$(eval $(call handoff_mode,scu,$(HANDOFF_TOP_DIR),$(mode),$(handoff_slice_lef) $(handoff_slice_libs),SLICE_DIR=$(HANDOFF_SLICE_DIR))))

# ============================================================================
# Manifests
# ============================================================================

# handoff_row(folder, view, made by, made from)
define handoff_row
printf '%-22s %s  %-18s %s\n' '$(2)' "$$(sha256sum < $(1)/$(2) | cut -c1-64)" '$(3)' '$(4)'
endef

# A stamp of the ECO names the content of each input it was made from.
# The row says yes where the present file's hash is among them.
# handoff_named(stamp, files)
define handoff_named
for file in $(2); do \
  hash=$$(sha256sum < $$file | cut -c1-64); \
  if [ -n "$$hash" ] && grep -q "^$$hash " $(1); then named=yes; else named=no; fi; \
  printf 'named  %-3s  %s  in  %s\n' $$named $$file $(1); \
done
endef

# handoff_heading(level, ECO folder, note)
define handoff_heading
echo "# $(1) hand-off views from $(2)"; \
echo "#"; \
echo "# Each Liberty was written in a session with its corner alone, in mode"; \
echo "# func, from a copy of the SDC without set_driving_cell.  The extraction"; \
echo "# rules hold one corner, so the SPEF of every corner is a copy of the one"; \
echo "# final.spef."; \
$(3) \
echo "# The rows at the end say whether the ECO's stamps list the rules and"; \
echo "# views given here as the ones the database was made with."; \
echo; \
printf '%-22s %-64s  %-18s %s\n' view sha256 'made by' from
endef

slice_note = echo "\# The LEF and Liberty are the slice's abstract views, which the top's ECO"; \
             echo "\# reads.  The LEF leaves the M6 reserve bands free, and the Liberty"; \
             echo "\# limits the transition at each data input.";

$(slice_handoff)/MANIFEST.txt: $(addprefix $(slice_handoff)/,$(call handoff_views,scu_slice)) $(HANDOFF_RULES)
	@{ $(call handoff_heading,scu_slice,$(HANDOFF_SLICE_DIR),$(slice_note)); \
	   $(call handoff_row,$(@D),scu_slice.gds,copy,$(HANDOFF_SLICE_DIR)/final.gds); \
	   $(call handoff_row,$(@D),scu_slice.lef,copy,$(handoff_slice_lef)); \
	   $(call handoff_row,$(@D),scu_slice.v,copy,$(HANDOFF_SLICE_DIR)/final.v); \
	   $(foreach corner,$(handoff_corners),$(call handoff_row,$(@D),scu_slice_$(corner).lib,copy,$(HANDOFF_SLICE_DIR)/abstract/scu_slice_$(corner).lib);) \
	   $(foreach corner,$(handoff_corners),$(call handoff_row,$(@D),scu_slice_$(corner).spef,copy,$(HANDOFF_SLICE_DIR)/final.spef);) \
	   $(foreach mode,$(handoff_modes),$(call handoff_row,$(@D),scu_slice_$(mode).sdc,write_sdc,$(HANDOFF_SLICE_DIR)/final.odb $(HANDOFF_SLICE_DIR)/final.spef constraints/scu_slice_$(mode).sdc);) \
	   echo; \
	   $(call handoff_named,$(HANDOFF_SLICE_DIR)/abstract.sha256,$(HANDOFF_SLICE_DIR)/final.odb $(HANDOFF_SLICE_DIR)/final.spef); \
	   $(call handoff_named,$(HANDOFF_SLICE_DIR)/kit_repair.sha256,$(HANDOFF_RULES)); \
	} > $@.next
	@mv $@.next $@

$(top_handoff)/MANIFEST.txt: $(addprefix $(top_handoff)/,$(call handoff_views,scu)) $(HANDOFF_RULES)
	@{ $(call handoff_heading,scu,$(HANDOFF_TOP_DIR),); \
	   $(call handoff_row,$(@D),scu.gds,copy,$(HANDOFF_TOP_DIR)/final.gds); \
	   $(call handoff_row,$(@D),scu.lef,write_abstract_lef,$(HANDOFF_TOP_DIR)/final.odb); \
	   $(call handoff_row,$(@D),scu.v,copy,$(HANDOFF_TOP_DIR)/final.v); \
	   $(foreach corner,$(handoff_corners),$(call handoff_row,$(@D),scu_$(corner).lib,write_timing_model,$(HANDOFF_TOP_DIR)/final.odb $(HANDOFF_TOP_DIR)/final.spef constraints/scu_func.sdc $(HANDOFF_SLICE_DIR)/abstract/scu_slice_$(corner).lib);) \
	   $(foreach corner,$(handoff_corners),$(call handoff_row,$(@D),scu_$(corner).spef,copy,$(HANDOFF_TOP_DIR)/final.spef);) \
	   $(foreach mode,$(handoff_modes),$(call handoff_row,$(@D),scu_$(mode).sdc,write_sdc,$(HANDOFF_TOP_DIR)/final.odb $(HANDOFF_TOP_DIR)/final.spef constraints/scu_$(mode).sdc);) \
	   echo; \
	   $(call handoff_named,$(HANDOFF_TOP_DIR)/kit_repair.sha256,$(HANDOFF_RULES) $(handoff_slice_lef) $(handoff_slice_libs)); \
	} > $@.next
	@mv $@.next $@

# ============================================================================
# Check
# ============================================================================

handoff: $(slice_handoff)/MANIFEST.txt $(top_handoff)/MANIFEST.txt
	@$(MAKE) --no-print-directory handoff-check HANDOFF_CHECK_DIR=$(HANDOFF_DIR)

# Every view must be present and not empty, readable as its format, and
# listed in its level's manifest under its present hash.  The slice LEF
# must leave the M6 reserve bands free, so its M6 obstruction comes in
# several pieces.  The top LEF must leave the M6 corridors free, so none of
# its M6 obstructions may reach into one.  Every stamp row of a manifest
# must say yes.
handoff_all_views = $(foreach level,scu_slice scu,$(addprefix $(level)/,$(call handoff_views,$(level)) MANIFEST.txt))

# The corridors are taken from the slice abstract and the top's DEF that the
# views were made from, not from the views under test, so that a spoiled
# slice LEF or top layout fails on its own view alone.  Each is a pair of
# heights in nm: the gaps between the abstract's full-width M6 obstructions,
# placed at the origin of every slice instance.
handoff_top_def = $(HANDOFF_TOP_DIR)/final.def
handoff_corridors = \
  bands=$$(awk '/^  SIZE/ {width = $$2} /^  OBS/ {obs = 1} obs && /^    LAYER/ {layer = $$2} \
                obs && layer == "M6" && $$1 == "RECT" && $$2 <= 0 && $$4 >= width {print $$3, $$5}' \
                $(handoff_slice_lef) 2>/dev/null | sort -g | awk 'NR > 1 && $$1 > reach {print reach, $$1} {reach = $$2}'); \
  corridors=$$(awk -v bands="$$bands" \
    'BEGIN {count = split(bands, band, /[ \n]/)} /^UNITS DISTANCE MICRONS/ {units = $$4} \
     /^COMPONENTS/ {on = 1} /^END COMPONENTS/ {on = 0} on {record = record " " $$0} \
     on && /;/ {if (record ~ / scu_slice / && units > 0 && match(record, /\( *-?[0-9]+ +-?[0-9]+ *\)/)) { \
       split(substr(record, RSTART + 1, RLENGTH - 2), point, " "); \
       for (i = 1; i < count; i += 2) \
         printf "%d %d\n", point[2] * 1000 / units + band[i] * 1000 + 0.5, point[2] * 1000 / units + band[i + 1] * 1000 + 0.5}; \
       record = ""}' $(handoff_top_def) 2>/dev/null)

# The first M6 obstruction of the top LEF that reaches into a corridor, or a
# missing obstruction or corridor list.
handoff_open_corridors = awk -v corridors="$$corridors" \
  'BEGIN {count = split(corridors, corridor, /[ \n]/)} /^  OBS/ {obs = 1} obs && /^    LAYER/ {layer = $$2} \
   obs && layer == "M6" && $$1 == "RECT" {pieces++; low = int($$3 * 1000 + 0.5); high = int($$5 * 1000 + 0.5); \
     for (i = 1; i < count && !found; i += 2) \
       if (low < corridor[i + 1] && corridor[i] < high) \
         found = sprintf("M6 obstruction at y %s to %s um covers the corridor at y %.3f to %.3f um", \
                         $$3, $$5, corridor[i] / 1000, corridor[i + 1] / 1000)} \
   END {if (count != 32) print "no 16 corridors from $(handoff_slice_lef) and $(handoff_top_def)"; \
        else if (!pieces) print "no M6 obstruction"; else if (found) print found}'

handoff-check:
	@status=0; count=0; \
	$(handoff_corridors); \
	for view in $(handoff_all_views); do \
	  file=$(HANDOFF_CHECK_DIR)/$$view; level=$${view%%/*}; name=$${view#*/}; problem=; \
	  count=$$((count + 1)); \
	  if [ ! -s $$file ]; then \
	    problem="missing or empty"; \
	  else case $$name in \
	    *.gds) \
	      [ "$$(head -c 4 $$file | od -An -tx1 | tr -d ' \n')" = 00060002 ] || problem="no GDSII header";; \
	    *.lef) \
	      bands=$$(awk '/^  OBS/ {obs = 1} obs && /^    LAYER/ {layer = $$2} obs && layer == "M6" && /RECT/ {count++} END {print count + 0}' $$file); \
	      if ! grep -q "^MACRO $$level *$$" $$file || ! grep -q '^END LIBRARY' $$file; then problem="no whole MACRO $$level"; \
	      elif [ $$level = scu_slice ] && [ $$bands -lt 2 ]; then problem="M6 obstruction in $$bands piece, so the reserve bands are covered"; \
	      elif [ $$level = scu ]; then problem=$$($(handoff_open_corridors) $$file); fi;; \
	    *.lib) \
	      library=$${name%.lib}; \
	      if ! head -1 $$file | grep -q "^library ($$library) {"; then problem="first line is not library ($$library)"; \
	      elif [ $$(grep -cE "^ *cell \(\"?$$level\"?\) *\{" $$file) -ne 1 ]; then problem="not exactly one cell ($$level)"; \
	      elif ! grep -qE '^ *pin *\(' $$file; then problem="cell without pins"; \
	      elif [ $$(tr -cd '{' < $$file | wc -c) -ne $$(tr -cd '}' < $$file | wc -c) ]; then problem="braces do not balance"; fi;; \
	    *.v) \
	      grep -qE "^module $$level *\(" $$file && grep -q '^endmodule' $$file || problem="no whole module $$level";; \
	    *.spef) \
	      head -20 $$file | grep -q "^\*DESIGN \"$$level\"" || problem="no *DESIGN \"$$level\"";; \
	    *.sdc) \
	      grep -q "^current_design $$level$$" $$file && grep -q '^create_clock ' $$file || problem="no current_design $$level with a clock";; \
	    MANIFEST.txt) \
	      unnamed=$$(awk '$$1 == "named" && $$2 != "yes" {print $$5 " does not list " $$3; exit}' $$file); \
	      if ! grep -q '^named ' $$file; then problem="no stamp rows"; \
	      elif [ -n "$$unnamed" ]; then problem="$$unnamed"; fi;; \
	  esac; fi; \
	  if [ -z "$$problem" ] && [ $$name != MANIFEST.txt ]; then \
	    listed=$$(awk -v view=$$name '$$1 == view {print $$2}' $(HANDOFF_CHECK_DIR)/$$level/MANIFEST.txt 2>/dev/null); \
	    [ "$$listed" = "$$(sha256sum < $$file | cut -c1-64)" ] || problem="not in the manifest under its hash"; \
	  fi; \
	  if [ -n "$$problem" ]; then echo "FAIL  $$view: $$problem"; status=1; \
	  else echo "PASS  $$view"; fi; \
	done; \
	echo "handoff: $$count views in $(HANDOFF_CHECK_DIR), $$(test $$status = 0 && echo all pass || echo some fail)"; \
	exit $$status

# Each case spoils one view in a copy of the hand-off.  The check must fail
# on it, and on nothing else that the unchanged copy passes.  The copies are
# hard links, so a spoiled view is written as a new file.
handoff_cases = missing=scu/scu_fast.lib empty=scu_slice/scu_slice.v stream=scu/scu.gds \
                bands=scu_slice/scu_slice.lef corridors=scu/scu.lef short_lef=scu/scu.lef short_netlist=scu/scu.v \
                short_lib=scu_slice/scu_slice_typical.lib swapped_lib=scu/scu_slow.lib \
                renamed_cell=scu_slice/scu_slice_slow.lib no_pins=scu/scu_typical.lib \
                other_spef=scu_slice/scu_slice_fast.spef other_sdc=scu_slice/scu_slice_func.sdc \
                edited=scu/scu_shift.sdc unnamed=scu_slice/MANIFEST.txt
handoff_case_dir = $(HANDOFF_DIR)/cases

# These cases leave a view that reads well, so only its hash in the manifest
# can catch them.  Every other case must be caught by the check of content.
handoff_hash_cases = other_spef other_sdc edited

handoff-cases: $(slice_handoff)/MANIFEST.txt $(top_handoff)/MANIFEST.txt
	@rm -rf $(handoff_case_dir)
	@mkdir -p $(handoff_case_dir)/baseline
	@cp -al $(slice_handoff) $(top_handoff) $(handoff_case_dir)/baseline/
	@$(MAKE) --no-print-directory handoff-check HANDOFF_CHECK_DIR=$(handoff_case_dir)/baseline \
	  > $(handoff_case_dir)/baseline.check 2>&1; \
	grep '^FAIL' $(handoff_case_dir)/baseline.check > $(handoff_case_dir)/baseline.fails; \
	echo "baseline: $$(grep '^handoff: ' $(handoff_case_dir)/baseline.check)$$(sed 's/^/, /' $(handoff_case_dir)/baseline.fails)"; \
	status=0; \
	for entry in $(handoff_cases); do \
	  case=$${entry%%=*}; view=$${entry#*=}; case_dir=$(handoff_case_dir)/$$case; file=$$case_dir/$$view; \
	  mkdir -p $$case_dir; \
	  cp -al $(slice_handoff) $(top_handoff) $$case_dir/; \
	  case $$case in \
	    missing)      rm $$file;; \
	    empty)        rm $$file; touch $$file;; \
	    stream)       rm $$file; cp $$case_dir/scu/scu.lef $$file;; \
	    bands)        awk '/^    LAYER/ {m6 = ($$2 == "M6")} m6 && /RECT/ && seen++ {next} {print}' $$file > $$file.new;; \
	    corridors)    awk '/^  SIZE/ {width = $$2; height = $$4} /^    LAYER/ {m6 = ($$2 == "M6")} \
	                       m6 && /RECT/ {if (!seen++) printf "     RECT  0 0 %s %s ;\n", width, height; next} {print}' \
	                    $$file > $$file.new;; \
	    short_*)      head -c $$(( $$(stat -c %s $$file) / 2 )) $$file > $$file.new;; \
	    swapped_lib)  rm $$file; cp $$case_dir/scu/scu_fast.lib $$file;; \
	    renamed_cell) sed 's/^\( *cell (\)"scu_slice"/\1"scu_slice_model"/' $$file > $$file.new;; \
	    no_pins)      sed '/^ *pin *(/d' $$file > $$file.new;; \
	    other_spef)   rm $$file; cp $$case_dir/scu/scu_fast.spef $$file;; \
	    other_sdc)    rm $$file; cp $$case_dir/scu/scu_func.sdc $$file;; \
	    edited)       { cat $$file; echo 'set_max_fanout 8 [current_design]'; } > $$file.new;; \
	    unnamed)      sed '0,/^named  yes/s//named  no /' $$file > $$file.new;; \
	  esac; \
	  if [ -f $$file.new ]; then mv $$file.new $$file; fi; \
	  check=$$case_dir.check; \
	  if $(MAKE) --no-print-directory handoff-check HANDOFF_CHECK_DIR=$$case_dir > $$check 2>&1; then \
	    echo "$$case: accepted, so the check missed the spoiled $$view"; status=1; continue; fi; \
	  new=$$(grep '^FAIL' $$check | grep -vxFf $(handoff_case_dir)/baseline.fails); \
	  if [ "$$(echo "$$new" | grep -c .)" -ne 1 ] || ! echo "$$new" | grep -q "^FAIL  $$view: "; then \
	    echo "$$case: rejected, but not on $$view alone"; status=1; continue; fi; \
	  if ! echo " $(handoff_hash_cases) " | grep -q " $$case " && echo "$$new" | grep -q 'not in the manifest under its hash'; then \
	    echo "$$case: rejected by the manifest hash alone, so the check of the content missed"; status=1; continue; fi; \
	  echo "$$case: rejected, $$new"; \
	done; \
	exit $$status
