# ============================================================================
# kit_replace.tcl  withdrawn cells replaced and rerouted
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/kit_level.tcl

set block [open_kit_level [require_env KIT_START]]
remove_fillers

# ----------------------------------------------------------------------------
# Replacement rules
# ----------------------------------------------------------------------------

# Every withdrawn master of the libraries gets its rule now, so that a
# missing rule stops the run even where this level does not use the master.
set rules_text {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master getType] eq "CORE" && [is_banned $name]} {
      lappend rules_text "$name -> [lmap member [replacement_group $name] {lindex $member 0}]"
    }
  }
}
set writer [open $report_dir/kit_rules.txt w]
puts $writer [join [lsort $rules_text] \n]
close $writer
puts "kit rules: [llength $rules_text] withdrawn masters, each with a checked replacement in $report_dir/kit_rules.txt"

# ----------------------------------------------------------------------------
# Replacement of withdrawn cells
# ----------------------------------------------------------------------------

set signatures [net_signatures $block]
set masters    [inst_masters $block]
global_route -start_incremental

set replaced {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_banned $master]} {
    continue
  }
  set group [replacement_group $master]
  dict incr replaced "$master -> [lmap member $group {lindex $member 0}]"

  if {[llength $group] == 1 && [lindex $group 0 1] eq [identity_pins $master]} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $group 0 0]]
    continue
  }

  set name   [$inst getName]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  # Members whose outputs nothing reads are left out, from the last back.
  set needed [dict keys $nets]
  set kept {}
  foreach member [lreverse $group] {
    lassign $member member_master pins
    lassign [cell_logic $member_master] member_inputs member_outputs
    set used 0
    foreach pin [dict keys $member_outputs] {
      if {[dict exists $pins $pin] && [dict get $pins $pin] in $needed} {
        set used 1
      }
    }
    if {$used} {
      set kept [linsert $kept 0 $member]
      foreach pin $member_inputs {
        lappend needed [dict get $pins $pin]
      }
    }
  }

  odb::dbInst_destroy $inst
  set offset 0
  set index  0
  foreach member $kept {
    lassign $member member_master pins
    set cell_name [expr {[llength $kept] == 1 ? $name : "${name}_kit$index"}]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $member_master] $cell_name]
    dict for {pin signal} $pins {
      if {[string is lower [string index $signal 0]]} {
        set net [$block findNet ${name}_kit_$signal]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block ${name}_kit_$signal]
        }
      } elseif {[dict exists $nets $signal]} {
        set net [dict get $nets $signal]
      } else {
        continue
      }
      [$cell findITerm $pin] connect $net
    }
    $cell setOrient $orient
    $cell setLocation [expr {$x + $offset}] $y
    $cell setPlacementStatus PLACED
    incr offset [[$cell getMaster] getWidth]
    incr index
  }
}
dict for {rule count} $replaced {
  puts "kit replace: $count x $rule"
}
global_connect

legalize_changed $block $masters
puts "kit replace: [destroy_changed_wires $block $signatures] nets lose their wires"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/kit_replace.congestion.rpt
clear_route_rules $block
route_with_retry $block kit_replace "kit route" 1 1

write_db $level_dir/kit_replace.odb
report_kit_timing kit_replace $level_dir/kit_replace.spef
puts [format "kit replace: %.1f minutes" [expr {([clock seconds] - $started) / 60.0}]]
