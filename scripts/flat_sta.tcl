# ============================================================================
# flat_sta.tcl  flat timing of the top with its four slices
# ============================================================================

source flow/scripts/platform.tcl

set mode      [require_env FLAT_MODE]
set corner    [require_env FLAT_CORNER]
set out_dir   [require_env FLAT_OUT]
set row_file  $out_dir/$mode.$corner.rows
set key       flat_sta.$mode.$corner
set rows      {}
set failures  0

file mkdir $out_dir
file delete -force $row_file

proc add_row {item passed value detail} {
  global rows failures key
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failures
  }
  set row [format "%-4s  %-36s %12s  %s" $verdict $key.$item $value $detail]
  lappend rows $row
  puts $row
}

# A session that stops on an error leaves its rows unwritten, so the summary
# counts it as failed.
proc write_rows {} {
  global rows row_file
  set file [open $row_file w]
  puts $file [join $rows \n]
  close $file
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set slices        {u_slice0 u_slice1 u_slice2 u_slice3}
set top_netlist   [require_env TOP_NETLIST]
set slice_netlist [require_env SLICE_NETLIST]
set constraints   [expr {[info exists ::env(FLAT_CONSTRAINTS)] ? $::env(FLAT_CONSTRAINTS) : "constraints"}]
set sdc_file      $constraints/scu_$mode.sdc

# Development runs on netlists written from placed databases have no SPEF.
# Such a run can never pass, because its annotation rows fail.
set with_spef [expr {![info exists ::env(FLAT_NO_SPEF)] || $::env(FLAT_NO_SPEF) ne "1"}]
set inputs [list $top_netlist $slice_netlist $sdc_file]
if {$with_spef} {
  set top_spef   [require_env TOP_SPEF]
  set slice_spef [require_env SLICE_SPEF]
  lappend inputs $top_spef $slice_spef
}

set missing [lmap file $inputs {if {[file readable $file]} continue else {set file}}]
if {[llength $missing] > 0} {
  add_row inputs 0 [llength $missing] "missing: [join $missing {, }]"
  write_rows
  exit 1
}
add_row inputs 1 [llength $inputs] [join $inputs {, }]

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# One corner a session, as sign-off times them.  The SRAM views are typical
# only and the SDC derates them.
read_corner_libraries $corner

read_verilog $slice_netlist
read_verilog $top_netlist
link_design scu

set linked [llength [get_cells -hierarchical -quiet *]]
# The slices are found by their reference, since the top's own cells at a
# slice's clock pin (u_sliceN_clock_delay_M) share the name's start.
set slice_count [llength [get_cells -quiet -filter "ref_name == scu_slice" *]]
if {$slice_count != 4 || [llength [get_cells -quiet u_slice0/*]] == 0} {
  add_row link 0 $slice_count "expected four linked scu_slice instances with their own cells"
  write_rows
  exit 1
}
add_row link 1 $linked "cells linked, four slices flattened from $slice_netlist"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# ASAP7 has one RC set, so the same SPEF serves the slow and fast corners.
if {$with_spef} {
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The tree is built, so the port budgets are taken against the mean clock
# arrival of the propagated clocks while the SDC is read.
set clock_tree_built 1

# Sign-off times the slices as Liberty models and leaves the SRAM macros out,
# so its port reference is the mean arrival at the top's own registers.  The
# slices' registers are clocked earlier and would pull the reference forward
# with them.  The helper calls sta::all_registers from ::clock_arrival, where
# the name resolves to ::clock_arrival::sta before ::sta, so the narrower set
# is seen by the mean-arrival measurement and by nothing else.
set reference_registers {}
namespace eval ::clock_arrival::sta {
  proc all_registers {args} {
    if {$args ne "-clock_pins"} {
      error "flat_sta: the mean-arrival helper asked for all_registers $args, which is not narrowed"
    }
    set top  [::sta::top_instance]
    set kept {}
    set left 0
    foreach pin [::sta::all_registers -clock_pins] {
      set instance [$pin instance]
      if {[$instance parent] eq $top && [[$instance cell] name] ni $::sram_masters} {
        lappend kept $pin
      } else {
        incr left
      }
    }
    set ::reference_registers [list [llength $kept] $left]
    return $kept
  }
}

read_sdc $sdc_file
set_propagated_clock [all_clocks]

# A reference that the narrowed query never served is taken over every
# register, the slices' included, and fails here whatever the slack.
lassign $reference_registers kept left
if {$kept ne "" && $kept > 0} {
  add_row reference 1 $kept "top registers in the port reference, $left slice and SRAM clock pins left out"
} else {
  add_row reference 0 0 "the port reference was not narrowed to the top's own registers"
}

# OpenSTA passes no clock through an ICG whose ENA or SE is held at 1, which
# would leave every register behind it untimed in scan shift.  Such an enable
# is set to don't-care, so the open gate passes the clock as it does in
# silicon.
set opened    0
set dont_care {}
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
  set held 0
  foreach enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA || lib_pin_name == SE"] {
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
      set_logic_dc $enable
      dict set dont_care [get_full_name $enable] 1
      set held 1
    }
  }
  incr opened $held
}
if {$opened > 0} {
  set note [format "NOTE  %-36s %12s  %s" $key.clock_gates $opened "ICGs with an enable held at 1, timed with it don't-care"]
  lappend rows $note
  puts $note
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# A driver whose net has no load (an unused input bit) carries no
# parasitics in the SPEF, so only loaded drivers count as unannotated.
proc leaf_loads {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $pins finish
  return $count
}

if {$with_spef} {
  sta::redirect_string_begin
  set code [catch {report_parasitic_annotation -report_unannotated} message]
  set annotation_text [sta::redirect_string_end]
  set file [open $out_dir/$mode.$corner.annotation.rpt w]
  puts $file $annotation_text
  close $file

  set sections {}
  set listed   0
  set loaded   {}
  set unloaded 0
  set unparsed {}
  foreach line [split $annotation_text \n] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $name -> count section]} {
      lappend sections $section $count
      continue
    }
    if {$name eq ""} {
      continue
    }
    set pin [sta::find_pin $name]
    if {[llength $sections] == 0 || $pin eq "NULL"} {
      lappend unparsed $name
      continue
    }
    incr listed
    if {[leaf_loads $pin] > 0} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }

  set counted [expr {[llength $sections] == 4 ? [lindex $sections 1] + [lindex $sections 3] : -1}]
  if {$code != 0 || [llength $unparsed] > 0 || $counted != $listed} {
    add_row annotation 0 "-" "report_parasitic_annotation not read: $message [lrange $unparsed 0 2]"
  } else {
    add_row annotation [expr {[llength $loaded] == 0}] [llength $loaded] \
      "loaded drivers without parasitics[expr {[llength $loaded] ? ": [lrange $loaded 0 2]" : ""}], $unloaded unloaded ones left out"
  }
} else {
  add_row annotation 0 "-" "no SPEF read (FLAT_NO_SPEF=1, development only)"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Every late check (setup, recovery, gating) counts under setup and every
# early one under hold.
foreach {item side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  if {![string is double -strict $wns] || ![string is double -strict $tns]} {
    add_row $item 0 "-" "slack could not be read ($wns, $tns)"
    continue
  }
  set path_ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    add_row $item 0 "-" "no constrained path found"
    continue
  }
  set worst [lindex $path_ends 0]
  set from  [get_full_name [[[$worst path] start_path] pin]]
  set to    [get_full_name [$worst pin]]
  add_row $item [expr {$wns >= 0.0}] [format "%.1f ps" $wns] \
    [format "TNS %.1f ps, worst %s -> %s" $tns $from $to]
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $out_dir/$mode.$corner.$item.rpt
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# The enables set to don't-care are no endpoints in silicon, where they are
# held at 1, so they are left out of the count.
#
# check_setup also lists every endpoint that no clocked arrival reaches, even
# where a set_max_delay bounds the unclocked path and gives it a slack.  In
# mode shift test_mode bypasses the reset synchronizers, so the raw resets,
# which have no input delay but a one-period bound, are the only arrival at
# core_live, reset_seen and the slices' reset registers.  An endpoint with
# such a bounded path is timed, as sign-off's audit counts it, and is left out
# as well; one without any path still counts.
proc bounded_endpoint {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 0
  }
  foreach end [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_path_delay]} {
      return 1
    }
  }
  return 0
}

sta::redirect_string_begin
set code [catch {check_setup -verbose -unconstrained_endpoints} clean]
set setup_text [sta::redirect_string_end]
set file [open $out_dir/$mode.$corner.unconstrained.rpt w]
puts $file $setup_text
close $file

set reported  -1
set endpoints {}
set held      0
set bounded   {}
set unparsed  {}
foreach line [split $setup_text \n] {
  set name [string trim $line]
  if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $name -> reported]} {
    continue
  }
  if {$name eq ""} {
    continue
  }
  if {$reported < 0 || [llength $name] != 1} {
    lappend unparsed $name
  } elseif {[dict exists $dont_care $name]} {
    incr held
  } elseif {[bounded_endpoint $name]} {
    lappend bounded $name
  } else {
    lappend endpoints $name
  }
}

if {[llength $bounded] > 0} {
  set note [format "NOTE  %-36s %12s  %s" $key.bounded [llength $bounded] "endpoints timed only under set_max_delay from unclocked inputs: [lrange $bounded 0 2]"]
  lappend rows $note
  puts $note
}

if {$code != 0 || ![string is boolean -strict $clean] || [llength $unparsed] > 0
    || ($reported >= 0 && $reported != [llength $endpoints] + $held + [llength $bounded])
    || ($reported < 0 && !$clean)} {
  add_row unconstrained 0 "-" "check_setup not read: $clean [lrange $unparsed 0 2]"
} else {
  add_row unconstrained [expr {[llength $endpoints] == 0}] [llength $endpoints] \
    "unconstrained endpoints[expr {[llength $endpoints] ? ": [lrange $endpoints 0 2]" : ""}], $held don't-care enables and [llength $bounded] bounded ones left out"
}

write_rows
exit [expr {$failures > 0}]
