# ============================================================================
# handoff_views.tcl  timing model, abstract or mode SDC of one level
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../scripts/platform.tcl

set level     [require_env LEVEL]
set level_dir [require_env LEVEL_DIR]
set out_dir   [require_env HANDOFF_OUT]

# A mode's SDC is written with every corner loaded, so that its reference
# pins are those nearest the mean arrival at all of them.  A timing model
# is written with its own corner alone, since with several loaded every
# view gets the slow corner's clock-to-output.  The slice's model and LEF
# come from flow/scu_slice/abstract.tcl, which also frees the M6 reserve
# bands and limits the input transitions.
if {[info exists ::env(MODE)]} {
  set mode     $::env(MODE)
  set mode_sdc [require_env MODE_SDC]
  set corners  {slow fast typical}
} elseif {$level ne "scu"} {
  error "the views of $level are written by flow/scu_slice/abstract.tcl"
} else {
  set corner   [require_env CORNER]
  set work_dir [require_env HANDOFF_WORK]
  set corners  [list $corner]
}

# ----------------------------------------------------------------------------
# Level and parasitics
# ----------------------------------------------------------------------------

read_platform_lefs
if {$level eq "scu"} {
  set slice_dir [require_env SLICE_DIR]
  read_lef $slice_dir/abstract/scu_slice.lef
}
read_corner_libraries $corners
if {$level eq "scu"} {
  foreach name $corners {
    read_liberty -corner $name $slice_dir/abstract/scu_slice_$name.lib
  }
}
read_db $level_dir/final.odb
set_platform_rc

# The extraction rules hold one corner, so every corner reads one SPEF.
# It is read ahead of the SDC, so that at_mean_arrival picks its reference
# registers on the routed clock tree.
foreach name $corners {
  read_spef -corner $name $level_dir/final.spef
}

# ----------------------------------------------------------------------------
# Mode SDC
# ----------------------------------------------------------------------------

if {[info exists mode]} {
  set ::clock_tree_built 1
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out_dir/${level}_$mode.sdc
  puts "handoff: $out_dir/${level}_$mode.sdc from $mode_sdc"
  exit
}

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------

# write_timing_model counts the clock port's driving cell into every arc,
# so the model is written from a copy of the SDC without set_driving_cell.
set model_source [require_env MODEL_SDC]
set model_sdc    $work_dir/${level}_model_$corner.sdc
set reader       [open $model_source]
set writer       [open $model_sdc w]
puts $writer "# Written by flow/eco/handoff_views.tcl from $model_source without set_driving_cell."
while {[gets $reader line] >= 0} {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {[string index $line end] eq "\\"} {
      error "set_driving_cell continues over lines in $model_source"
    }
    continue
  }
  puts $writer $line
}
close $reader
close $writer

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing model and abstract
# ----------------------------------------------------------------------------

set lib_file $out_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $lib_file
puts "handoff: $lib_file"

# The writer gives one rectangle a layer.  The M6 rectangle is replaced by
# the zones between the floorplan's M6 corridors, which cross the die at the
# heights of the slices' reserve bands, so that the tile reaches every band
# on M6 from either edge.
if {$corner eq "slow"} {
  set lef_file $out_dir/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef_file.full

  set block     [ord::get_db_block]
  set die       [$block getDieArea]
  set m6        [[$block getTech] findLayer M6]
  set micron    [expr {double([$block getDbUnitsPerMicron])}]
  set slices    [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] scu_slice]
  set corridors {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6 && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
      lappend corridors [list [$box yMin] [$box yMax]]
    }
  }
  if {[llength $corridors] != 4 * [llength $slices]} {
    error "[llength $corridors] M6 corridors across the die, expected four a slice"
  }

  set edges [list [$die yMin]]
  foreach corridor [lsort -integer -index 0 $corridors] {
    lappend edges {*}$corridor
  }
  lappend edges [$die yMax]
  set rects {}
  foreach {low high} $edges {
    if {$high <= $low} {
      error "M6 corridors meet or overlap at y [expr {$low / $micron}] um"
    }
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
      [expr {[$die xMin] / $micron}] [expr {$low / $micron}] [expr {[$die xMax] / $micron}] [expr {$high / $micron}]]
  }

  set reader [open $lef_file.full]
  set text   [read $reader]
  close $reader
  set pattern {(\n    LAYER M6 ;\n)(     RECT [^\n]*\n)}
  if {[regsub $pattern $text "\\1[join $rects \n]\n" text] != 1} {
    error "no single M6 obstruction in the abstract LEF"
  }
  set writer [open $lef_file w]
  puts -nonewline $writer $text
  close $writer
  file delete $lef_file.full
  puts "handoff: $lef_file with [llength $rects] M6 obstructions around [llength $corridors] corridors"
}
