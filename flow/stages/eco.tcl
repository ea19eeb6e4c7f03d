# ============================================================================
# eco.tcl  last electrical and timing repair on the routed database
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../scripts/platform.tcl
source $script_dir/../scripts/level.tcl
source $script_dir/../scripts/scan.tcl
source $script_dir/../scripts/report.tcl
source $script_dir/../scripts/checks.tcl
source $script_dir/eco_route.tcl

set block [open_level $level_dir/route.odb]
read_level_sdc

# Every INVx1 that drives a net whose pins span more than span_um (x plus
# y) becomes the INVx2 of its flavour.
proc upsize_long_net_inverters {block span_um} {
  set resized 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set drivers {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $drivers] != 1 || [llength $xs] < 2} {
      continue
    }
    set inst   [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^INVx1_(ASAP7_75t_\w+)$} $master -> flavour]} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0])
                    / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    if {$span > $span_um} {
      replace_cell [$inst getName] INVx2_$flavour
      incr resized
    }
  }
  puts "repair: $resized INVx1 on nets over $span_um um made INVx2"
}

# Pins, masters and places of every net, to find the nets an edit touched.
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Written by eco_extract.tcl in a session of its own, because extraction
# drops the router's patches from the wires, after which the incremental
# detailed route saw 341,266 violations and stopped with a segmentation
# fault.
read_spef -corner slow $level_dir/eco_before.spef
read_spef -corner fast $level_dir/eco_before.spef

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set signatures [net_signatures $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# The global router routes only the nets that change after its start, so
# the top's branch edit comes here.
if {$level eq "scu"} {
  source $script_dir/../scu/slice_reset.tcl
}

# Flat timing reads hold inside the slice a few ps worse than the slice
# alone, and the whole detailed route below moves the repaired wires again:
# in the slice's fifth pass an SRAM data input repaired to +10 ps on these
# wires came out at -4.7 ps, while every flop kept 7.1 ps or more.  Hold is
# repaired with a margin of 10 ps, and the slice's SRAM inputs get 10 ps
# more through the hold uncertainty of their clock pins, which is set back
# after the repair.  A margin of 20 ps on every endpoint (sixth pass) gave
# hold +11.1 ps, but 3,569 hold buffers against 855, and the whole route
# through them left slew misses of up to 422 ps, 491 ps in a second run.
set hold_margin 10
set sram_clock_pins {}
if {$level eq "scu_slice"} {
  set sram_clock_pins [get_pins -quiet */u_macro/clk]
  if {[llength $sram_clock_pins] != 6} {
    error "[llength $sram_clock_pins] SRAM clock pins found in the slice, not 6"
  }
}

# The inverters that give Q behind the scan flops' QN are INVx1, and some
# drive nets across the slice.  The whole detailed route below lays a few of
# those wires much longer than their estimate: in the slice's sixth pass an
# INVx1 of u_input drove 25 fF to a hold buffer and a repeater 34 um apart,
# and three pins reached 411 to 422 ps against 320.  A second repair_design
# after the hold repair put repeaters on hold-repaired nets and left hold at
# -12.2 ps and 18 pins over, so instead every INVx1 whose net spans more
# than 20 um is made an INVx2 before the repair (629 in that slice).
if {$level eq "scu_slice"} {
  upsize_long_net_inverters $block 20.0
}
repair_design_all_modes -slew_margin 10 -cap_margin 10
upsize_slew_drivers $report_dir/eco.slew.rpt
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
if {[llength $sram_clock_pins] > 0} {
  set_clock_uncertainty -hold 20.0 $sram_clock_pins
}
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
if {[llength $sram_clock_pins] > 0} {
  set_clock_uncertainty -hold 10.0 $sram_clock_pins
}
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns 100

# Only new and resized cells move in legalisation, so that few routed nets
# are touched.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net whose pins changed or moved loses its wires and is routed again.
set touched 0
set after [net_signatures $block]
dict for {name pins} $after {
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: $touched nets changed"

# The router settles what congestion the new cells leave.
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco.congestion.rpt

# Kept for eco_reroute.tcl, which routes every net again where the
# detailed route below stops.
write_db $level_dir/eco_global.odb

# The incremental detailed route kept what it could not mend: in the fifth
# pass of the slice 717 markers (375 shorts) on the repaired input nets of
# u_input, unchanged from the fifth iteration to the 64th.  Every signal
# wire is therefore taken out, and the block is routed again in detail
# along the guides of the global route above, so that the repairs keep the
# wires they were sized for.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets taken out"

# A stop on a pin without an access point (DRT-1231) takes that pin's net
# out and routes again, up to three times; after that the stage fails, and
# make falls back to eco_reroute.tcl.
set violations [route_with_retry $block eco_route "eco route" 3 0]

# Markers left here go on to the final stage, as after the first detailed
# route, and are judged by sign-off on the streamed layout.
write_db $level_dir/eco.odb

if {$violations > 0} {
  puts "eco route: the markers are listed in $report_dir/eco_route.drc.rpt"
}
