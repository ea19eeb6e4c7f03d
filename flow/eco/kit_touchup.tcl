# ============================================================================
# kit_touchup.tcl  last repair with the updated extraction, fill, hand-off
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/kit_level.tcl

set block [open_kit_level $level_dir/kit_repair.odb]
read_spef -corner slow $level_dir/kit_repair.spef
read_spef -corner fast $level_dir/kit_repair.spef

# ----------------------------------------------------------------------------
# Touch-up
# ----------------------------------------------------------------------------

# The whole route of the repair session moves wires as the frozen ECO's
# does: on the sixth pass the top came out of it at -8.3 ps of setup with
# one slew miss.  The same touch-up as the frozen flow's follows, on the
# updated extraction.
set hold_margin [dict get {scu_slice 12.0 scu 6.0} $level]

# A swapped pin keeps the repair session's parasitics of its old net until
# the route, so the gain of a swap is not seen on that extraction.  In the
# ninth pass the touch-up's repair read +3.9 ps on slice 2's selector count
# after two swaps, and the route left -6.6 ps.  In the tenth, with 10 ps
# more setup uncertainty, it read +10.4 ps on slice 3's after three swaps
# and five Vt swaps elsewhere, and the route left the path as it was, at
# -4.0 ps.  The touch-up's setup repair therefore swaps no pins.
#
# At the top it also inserts no buffers.  On the incremental global route
# the resizer could build no buffer tree for most top nets (RSZ-0075), and
# with the slices' reset branches in place it stopped on one whose guides
# reached one of its four pins (RSZ-0074, u_regs/u_core/_0810_).  The
# thirteenth pass's top touch-up inserted none and resized 12 cells.
set ::skip_buffering [dict get {scu_slice 0 scu 1} $level]
rename repair_timing repair_timing_with_swaps
proc repair_timing {args} {
  if {"-setup" in $args} {
    lappend args -skip_pin_swap
    if {$::skip_buffering} {
      lappend args -skip_buffering
    }
  }
  repair_timing_with_swaps {*}$args
}

# At the top, setup is repaired against 10 ps more uncertainty than the
# specification's 30 ps, and the SDC's value is set again before the
# database and its SDC are written.
set setup_uncertainty [dict get {scu_slice 30.0 scu 40.0} $level]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set violations [touch_up $block kit_touchup $hold_margin $report_dir/kit_repair.drc.rpt]
set_clock_uncertainty -setup 30.0 [all_clocks]

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

set fillers [filler_masters]
foreach master [filler_masters] {
  lappend fillers [regsub {_R$} $master _SL]
}
with_partial_blockages_lifted {
  filler_placement [lsort -unique $fillers]
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
check_placement -verbose
global_connect
check_supplies $block

if {[banned_instances $block] > 0} {
  error "[banned_instances $block] withdrawn cells are left"
}

# ----------------------------------------------------------------------------
# Database and netlists
# ----------------------------------------------------------------------------

set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "kit final: $renamed nets renamed apart from instances"

# Written ahead of extraction, which drops the router's patches.
write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $level_dir/final.v
write_sdc -no_timestamp $level_dir/final.sdc

# ----------------------------------------------------------------------------
# Extraction and results
# ----------------------------------------------------------------------------

report_kit_timing kit_final $level_dir/final.spef
report_clock_arrivals slow
report_clock_arrivals fast
report_design_area
puts [format "kit touch-up: %d violations after routing, %.1f minutes" $violations \
  [expr {([clock seconds] - $started) / 60.0}]]
