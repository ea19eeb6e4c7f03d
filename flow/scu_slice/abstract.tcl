# ============================================================================
# abstract.tcl  slice LEF and one corner's timing model for the top
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../scripts/platform.tcl
source $script_dir/../scripts/geometry.tcl

set slice_dir    [require_env SLICE_DIR]
set slice_sdc    [require_env SLICE_SDC]
set corner       [require_env CORNER]
set abstract_dir $slice_dir/abstract

file mkdir $abstract_dir

# A session holds one corner, since with several loaded every view gets the
# slow corner's clock-to-output.
read_platform_lefs
read_corner_libraries $corner
read_db $slice_dir/final.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------

# write_timing_model counts the clock port's driving cell into every arc,
# which makes hold at the top look better than flat timing.  The model is
# therefore written from a copy of the SDC without set_driving_cell.
set source_file [open $slice_sdc]
set model_sdc   $abstract_dir/scu_slice_model.sdc
set copy_file   [open $model_sdc w]
puts $copy_file "# Written by flow/scu_slice/abstract.tcl from $slice_sdc without set_driving_cell."
while {[gets $source_file line] >= 0} {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {[string index $line end] eq "\\"} {
      error "set_driving_cell continues over lines in $slice_sdc"
    }
    continue
  }
  puts $copy_file $line
}
close $source_file
close $copy_file

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
set_platform_rc
read_spef $slice_dir/final.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model's constraints are scalars, taken at an ideal input edge.  In the
# fifth pass the top drove most slice inputs with 200 to 500 ps edges
# (635 of 876 pins over 200 ps at placement), and flat timing read -52.0 ps
# on scan_in[7] into slice 3, whose input buffer took 180 ps behind a 41 fF
# wire, where the model passed.  Every data input of each view therefore
# carries a transition limit, which the top's repair and sign-off's slew
# check hold the top to.  The views stay at the ideal edge, so the limit
# bounds what they leave out; flat timing measures it.  An 80 ps limit with
# the slow view taken at that edge cost lane_ready 11 ps of setup and
# crowded 218 repeaters into the mouth of channel 1-2 (pass5 trial).
set input_transition_ps 150.0
set lib_file $abstract_dir/scu_slice_$corner.lib
write_timing_model -library_name scu_slice_$corner -cell_name scu_slice $lib_file

set reader [open $lib_file]
set lines  [split [read $reader] \n]
close $reader
set limited 0
set output {}
foreach line $lines next [lrange $lines 1 end] {
  lappend output $line
  if {[regexp {^(\s*)direction : input;$} $line -> indent] && ![string match "*clock : true;*" $next]} {
    lappend output "${indent}max_transition : $input_transition_ps;"
    incr limited
  }
}
if {$limited == 0} {
  error "no data input found in $lib_file"
}
set writer [open $lib_file w]
puts -nonewline $writer [join $output \n]
close $writer
puts "abstract: $limited data inputs of $lib_file limited to $input_transition_ps ps"

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------

# Every layer the slice uses is covered whole, except the M6 reserve bands,
# which the tile routes through.  The writer gives one rectangle a layer, so
# the M6 rectangle is replaced by the zones between the bands.
if {$corner eq "slow"} {
  set lef_file $abstract_dir/scu_slice.lef
  write_abstract_lef -bloat_occupied_layers $lef_file.full

  set die   [$block getDieArea]
  set edges [list [$die yMin]]
  foreach band [reserve_bands $block] {
    lappend edges {*}$band
  }
  lappend edges [$die yMax]
  set rects {}
  foreach {low high} $edges {
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [um [$die xMin]] [um $low] [um [$die xMax]] [um $high]]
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
  puts "abstract: $lef_file with [llength $rects] M6 obstructions around the reserve bands"
}
