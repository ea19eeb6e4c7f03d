# ============================================================================
# slice_reset.tcl  own reset branch for each slice
# ============================================================================

# Sourced by the ECO stage of the top after the start of its incremental
# global route and before its repair.  A slice's
# rst_core_n is a data input, timed against the slice's own reset register.
# repair_design hangs the four pins on the chain that spreads core_reset_n
# over the top's flops, and in the thirteenth pass slice 0's pin sat behind
# twelve buffers, 468 ps after the root.  The slice's timing view passed
# that path with 24.2 ps at SS, and flat timing missed it by 3.6 ps, because
# the view's scalar setup value reads the slice's own input path 28 ps
# shorter than the flat netlist does.  Each pin is therefore taken off the
# chain and driven by a branch of its own from the root.

set reset_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set repeat_um    70.0
set reset_root   [$block findNet core_reset_n]
if {$reset_root eq "NULL"} {
  error "slice reset: no net core_reset_n"
}

set root_drivers {}
foreach iterm [$reset_root getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend root_drivers $iterm
  }
}
if {[llength $root_drivers] != 1 || ![string match u_reset_core/* [[[lindex $root_drivers 0] getInst] getName]]} {
  error "slice reset: core_reset_n is not driven by one cell of u_reset_core"
}
lassign [[[lindex $root_drivers 0] getInst] getLocation] root_x root_y

set slice_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "scu_slice"} {
    continue
  }
  set slice_name [$inst getName]
  set reset_pin  [$inst findITerm rst_core_n]
  set old_net    [$reset_pin getNet]
  $reset_pin disconnect

  # One buffer beside the root, then a repeater at every repeat_um up the
  # west strip to the pin's height.  Slice 0's pin lies 210 um from the
  # root, and one BUFx24 driving that wire alone gave the pin a 271 ps edge
  # against the slice view's 150 ps limit.
  lassign [$reset_pin getAvgXY] found pin_x pin_y
  set steps  [expr {int(ceil(abs($pin_y - $root_y) / ($repeat_um * [[ord::get_db_tech] getDbUnitsPerMicron])))}]
  set input  $reset_root
  for {set step 0} {$step < max($steps, 1)} {incr step} {
    set suffix [expr {$step == 0 ? "" : "_$step"}]
    set buffer [odb::dbInst_create $block $reset_master ${slice_name}_reset_buffer$suffix]
    set branch [odb::dbNet_create $block ${slice_name}_reset_n$suffix]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $branch
    set y [expr {$root_y + ($pin_y - $root_y) * $step / max($steps, 1)}]
    $buffer setLocation $root_x $y
    $buffer setPlacementStatus PLACED
    set input $branch
  }
  $reset_pin connect $input
  puts "slice reset: $slice_name/rst_core_n moved from [$old_net getName] to [$input getName], [expr {max($steps, 1)}] buffers in its branch"
  incr slice_count

  # Buffers of the old chain that drove only this pin go with it.
  set net $old_net
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set input_net [[$driver findITerm A] getNet]
    puts "slice reset: [$driver getName] removed with [$net getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}
if {$slice_count != 4} {
  error "slice reset: $slice_count slices found, not 4"
}

# Legalised here with every other cell locked, so that nothing else moves.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match u_slice?_reset_buffer* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[string match u_slice?_reset_buffer* [$inst getName]]} {
    puts "slice reset: [$inst getName] at [$inst getLocation]"
  }
}

global_connect
