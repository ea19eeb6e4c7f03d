# ============================================================================
# clock.tcl  SRAM clock taps and clock tree reports
# ============================================================================

# The tree builder puts the SRAMs on a macro tree of their own, clocked well
# apart from the flops.  Their clock pins are therefore taken off the net
# before the tree is built and hung back on it afterwards, at a chosen
# arrival.
proc detach_sram_clocks {block} {
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
      continue
    }
    set pin [$inst findITerm clk]
    lappend pins [list $pin [$pin getNet]]
    $pin disconnect
  }
  puts "clock: [llength $pins] SRAM clock pins taken off the tree"
  return $pins
}

# Clock pins of the scan flops (flops) or of the SRAMs (srams).
proc register_clock_pins {kind} {
  set pattern [dict get {flops SDF* srams fakeram*} $kind]
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[string match $pattern [get_name $cell]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mean rising arrival at the clk_core flops' clock pins of one corner, in ps.
proc mean_flop_latency {corner} {
  set times {}
  foreach pin [register_clock_pins flops] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[clock_source [$inst findITerm CLK]] eq "clk_core"} {
      lappend times [pin_arrival $pin $corner]
    }
  }
  if {[llength $times] == 0} {
    error "no clk_core flops to measure"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The arrivals exist only once the timer has run, so the first call runs it.
proc pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set worst  {}
  set paths  [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner " [$path tag]]} {
      lappend worst [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {[llength $worst] == 0} {
    error "no $corner arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::max {*}$worst]
}

# True where a clock net reaches back to its port through buffers only, so
# that no functional clock gate stops it.
proc ungated_branch {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Output pins and arrivals of the clock tree buffers on ungated branches.
proc tree_taps {block corner} {
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || ![ungated_branch [[$inst findITerm A] getNet]]} {
      continue
    }
    set output [$inst findITerm Y]
    lappend taps [list [$output getNet] [pin_arrival [get_pins [$inst getName]/Y] $corner]]
  }
  if {[llength $taps] == 0} {
    error "no clock tree buffers to tap"
  }
  return $taps
}

proc nearest_tap {taps arrival} {
  set best [lindex $taps 0]
  foreach tap $taps {
    if {abs([lindex $tap 1] - $arrival) < abs([lindex $best 1] - $arrival)} {
      set best $tap
    }
  }
  return $best
}

# Drives each SRAM clock pin from a buffer of its own beside the pin, fed
# from the ungated clock tree net whose arrival at the slow corner brings the
# pin lead_ps ahead of the flops' mean.  The wire to the buffer is unknown
# until it exists, so the tap is chosen again from the measured error.
proc attach_sram_clocks_early {block pins lead_ps buffer_master} {
  set target [expr {[mean_flop_latency slow] - $lead_ps}]
  set taps   [tree_taps $block slow]
  set master [[ord::get_db] findMaster $buffer_master]

  set index 0
  foreach entry $pins {
    lassign $entry pin
    set inst   [$pin getInst]
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
    set net    [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [$pin getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index

    set sram_pin [get_pins [$inst getName]/clk]
    set wanted [expr {$target - 25.0}]
    for {set round 0} {$round < 5} {incr round} {
      lassign [nearest_tap $taps $wanted] tap tap_arrival
      set input [$buffer findITerm A]
      if {[$input getNet] ne $tap} {
        $input disconnect
        $input connect $tap
        estimate_parasitics -placement
      }
      set arrival [pin_arrival $sram_pin slow]
      set error [expr {$arrival - $target}]
      if {abs($error) <= 10.0} {
        break
      }
      set wanted [expr {$tap_arrival - $error}]
    }
    puts [format "clock: %s at %.1f ps, target %.1f ps, from %s" [$inst getName] $arrival $target [$tap getName]]
  }
}

# Delays the clock gates whose flops see the clock early, by a chain of
# buffers ahead of each gate, until the gate's flops lie within tolerance_ps
# of the latest group of its clock.  A group's offset from its gate's clock pin is taken
# once, so each buffer is judged at the gate alone.
proc balance_clock_gates {block buffer_master tolerance_ps} {
  set master [[ord::get_db] findMaster $buffer_master]
  set groups {}
  foreach pin [register_clock_pins flops] {
    set inst  [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set clock [$inst findITerm CLK]
    dict lappend groups [list [clock_source $clock] [clock_gate_of $clock]] [pin_arrival $pin slow]
  }
  set means {}
  set latest {}
  dict for {key times} $groups {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $key $mean
    set port [lindex $key 0]
    if {![dict exists $latest $port] || $mean > [dict get $latest $port]} {
      dict set latest $port $mean
    }
  }

  set added   0
  set delayed 0
  dict for {key mean} $means {
    lassign $key port gate
    set goal [dict get $latest $port]
    set gate_inst [$block findInst $gate]
    if {$gate_inst eq "NULL" || $goal - $mean <= $tolerance_ps} {
      continue
    }
    set clock_pin [$gate_inst findITerm CLK]
    set sta_pin   [get_pins $gate/CLK]
    set offset    [expr {$mean - [pin_arrival $sta_pin slow]}]
    lassign [$gate_inst getLocation] x y
    while {$goal - ([pin_arrival $sta_pin slow] + $offset) > $tolerance_ps} {
      set buffer [odb::dbInst_create $block $master clock_delay_$added]
      set net    [odb::dbNet_create $block clock_delay_$added]
      $net setSigType CLOCK
      set source [$clock_pin getNet]
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      $clock_pin disconnect
      $clock_pin connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added
    }
    incr delayed
  }
  dict for {port goal} $latest {
    puts [format "clock: latest group of %s at %.1f ps" $port $goal]
  }
  puts "clock: $added delay buffers ahead of $delayed clock gates"
}

# Arrival spread at the flops and the SRAMs at one corner.
proc report_clock_arrivals {corner} {
  set flops [lmap pin [register_clock_pins flops] {pin_arrival $pin $corner}]
  set srams [lmap pin [register_clock_pins srams] {pin_arrival $pin $corner}]
  set mean  [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  puts [format "clock %s: flops %.1f to %.1f ps (mean %.1f), SRAMs %s ps" $corner \
    [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] $mean \
    [join [lmap time $srams {format %.1f $time}] " "]]
}

proc leaf_driver_input {driver} {
  return [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
}

# Delays each leaf driver of the clock tree (a buffer or a clock gate) whose
# flops see the clock early, by a chain of buffers at its input, until its
# flops lie within tolerance_ps of the goal of their clock: the given
# percentile of the leaves' mean arrivals, weighted by flops.
proc balance_clock_leaves {block buffer_master tolerance_ps percentile} {
  set master [[ord::get_db] findMaster $buffer_master]
  set leaves {}
  foreach pin [register_clock_pins flops] {
    set inst  [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set clock [$inst findITerm CLK]
    set driver NULL
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    dict lappend leaves [list [clock_source $clock] [$driver getName]] [pin_arrival $pin slow]
  }

  set means {}
  set weighted {}
  dict for {key times} $leaves {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $key $mean
    foreach time $times {
      dict lappend weighted [lindex $key 0] $mean
    }
  }
  set goals {}
  dict for {port values} $weighted {
    set sorted [lsort -real $values]
    dict set goals $port [lindex $sorted [expr {int($percentile / 100.0 * ([llength $sorted] - 1))}]]
  }

  # A leaf driver can also feed other leaf drivers, so the drivers are taken
  # from the root outwards and each is judged at its input as it then stands.
  # In a trial of the top's second pass, taken in any order, 186 flops behind
  # two such chains came out 200 ps late.
  set order {}
  dict for {key mean} $means {
    set name  [lindex $key 1]
    set input [leaf_driver_input [$block findInst $name]]
    lappend order [list $key [pin_arrival [get_pins $name/[[$input getMTerm] getName]] slow]]
  }

  set added 0
  set delayed 0
  foreach entry [lsort -real -index 1 $order] {
    set key  [lindex $entry 0]
    set mean [dict get $means $key]
    lassign $key port name
    set goal [dict get $goals $port]
    set driver [$block findInst $name]
    set input  [leaf_driver_input $driver]
    set sta_input [get_pins $name/[[$input getMTerm] getName]]
    set offset [expr {$mean - [lindex $entry 1]}]
    if {$goal - ([pin_arrival $sta_input slow] + $offset) <= $tolerance_ps} {
      continue
    }
    lassign [$driver getLocation] x y
    while {$goal - ([pin_arrival $sta_input slow] + $offset) > $tolerance_ps} {
      set buffer [odb::dbInst_create $block $master clock_leaf_delay_$added]
      set net    [odb::dbNet_create $block clock_leaf_delay_net_$added]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$input getNet]
      [$buffer findITerm Y] connect $net
      $input disconnect
      $input connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added
    }
    incr delayed
  }
  dict for {port goal} $goals {
    puts [format "clock: leaves of %s balanced to %.1f ps" $port $goal]
  }
  puts "clock: $added delay buffers ahead of $delayed leaf drivers"
}

# Moves each leaf buffer of the tree that stands more than distance_um from
# the centre of its clock pins to that centre.  The builder leaves some
# leaves at one end of their cluster, and the far pins then see the slew of
# the whole wire.
proc center_clock_leaves {block distance_um} {
  set limit [expr {round($distance_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![string match *_leaf_* [$net getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set centre_x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set centre_y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    set box    [$inst getBBox]
    set here_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set here_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($centre_x - $here_x) + abs($centre_y - $here_y) <= $limit} {
      continue
    }
    $inst setLocation [expr {$centre_x - [$box getDX] / 2}] [expr {$centre_y - [$box getDY] / 2}]
    incr moved
  }
  puts "clock: $moved leaf buffers moved to the centre of their clock pins"
}

# Moves the cells on a clock port's net beside its pin.  The builder puts the
# root at the centre of the sinks, so the port's own driver took the wire to
# it (87 ps at the slow corner in the slice's second pass) where the root
# buffer drives it faster.
proc move_clock_entry_to_port {block port_name} {
  set bterm [$block findBTerm $port_name]
  lassign [[lindex [$bterm getBPins] 0] getBoxes] box
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core  [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], $pin_x))}]
  set y [expr {max([$core yMin], min([$core yMax], $pin_y))}]
  set moved 0
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    $inst setLocation $x $y
    incr moved
  }
  puts "clock: $moved cells on $port_name moved beside its pin"
}

# Gives the flops that stand far from their leaf buffer a buffer of their
# own, fed from the leaf's input, so that they no longer hang on the end of
# a long leaf wire.  In the slice's second pass eight flops of one hold
# register group stood 55 um from their leaf and saw 66 ps of slew at
# typical, and a write register flop 74 um away set the port skew.
proc split_far_clock_sinks {block distance_um buffer_master} {
  set limit  [expr {round($distance_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $buffer_master]
  set added  0
  set served 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        lappend far [list $iterm $x $y]
      }
    }

    # Far sinks within the distance of each other share one buffer.
    set parent [[[$driver getInst] findITerm A] getNet]
    while {[llength $far] > 0} {
      lassign [lindex $far 0] first first_x first_y
      set group {}
      set rest  {}
      foreach entry $far {
        lassign $entry iterm x y
        if {abs($x - $first_x) + abs($y - $first_y) <= $limit} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      set buffer [odb::dbInst_create $block $master clock_far_buffer_$added]
      set branch [odb::dbNet_create $block clock_far_net_$added]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $branch
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $branch
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr added
      incr served [llength $group]
    }
  }
  puts "clock: $added buffers for $served flops more than $distance_um um from their leaf"
}

# Puts a chain of buffers ahead of the clock pin of every hardened block
# that has one named pin_name, placed at the pin, so that the block's
# registers see the clock later.
proc delay_block_clocks {block pin_name buffer_master count} {
  set master [[ord::get_db] findMaster $buffer_master]
  set added  0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set clock [$inst findITerm $pin_name]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set box [$clock getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set net [$clock getNet]
    for {set index 0} {$index < $count} {incr index} {
      set name   [$inst getName]_clock_delay_$index
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $output
      incr added
    }
    $clock disconnect
    $clock connect $net
  }
  if {$added == 0} {
    error "no block with a clock pin $pin_name"
  }
  puts "clock: $added delay buffers ahead of the blocks' $pin_name pins"
}
