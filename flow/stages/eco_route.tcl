# ============================================================================
# eco_route.tcl  detailed route of an ECO, with retries
# ============================================================================
#
# Sourced by the post-route ECO stage (eco.tcl) and by the kit-update ECO
# (flow/eco/kit_level.tcl).  It is kept out of flow/scripts so that only the
# stages that route an ECO depend on it.
#
# The router can stop on a pin without an access point (DRT-1231), also on
# nets that the edit did not touch: in the fourth pass it stopped in its
# second optimisation iteration on the scan enable pin of an unchanged flop
# at both levels.  The net of each such pin loses its wires and the route
# runs again.  After pin_rounds retries, the whole_round argument decides:
# 1 takes out every signal wire and routes once more from the guides, 0
# stops with an error, so that the caller can fall back to a whole reroute
# of its own.

proc route_with_retry {block stage prefix pin_rounds whole_round} {
  global report_dir
  set log $report_dir/$stage.route.log
  set rounds [expr {$pin_rounds + ($whole_round ? 1 : 0)}]
  for {set attempt 0} {1} {incr attempt} {
    set command [list detailed_route -output_drc $report_dir/$stage.drc.rpt \
      -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1]
    if {![catch {tee -file $log $command} message]} {
      break
    }
    set reader [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $reader]]
    close $reader
    if {[llength $pins] == 0} {
      error "$prefix $stage: detailed route stopped without a pin to retry: $message"
    }
    if {$attempt >= $rounds} {
      error "$prefix $stage: detailed route still stopped after $attempt retries: $message"
    }
    if {$attempt == $pin_rounds} {
      set nets [lmap net [$block getNets] {
        if {[$net isSpecial]} continue
        set net
      }]
    } else {
      set nets {}
      foreach {line pin} $pins {
        set split [string last / $pin]
        set inst  [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
          error "$prefix $stage: no instance for pin $pin"
        }
        lappend nets [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      }
    }
    set destroyed 0
    foreach net $nets {
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "$prefix $stage: [expr {[llength $pins] / 2}] pins without access,\
      wires of $destroyed nets taken out, route [expr {$attempt + 2}] starts"
  }
  set violations [detailed_route_num_drvs]
  puts "$prefix $stage: $violations violations left"
  return $violations
}

# Where the clock nets keep their wires through an incremental route, their
# non-default rules made the router count 410 spacing markers between 110
# clock nets and the rails of the slice, on wires that the first route had
# left clean, and keep them through 64 iterations.  With the rules taken
# off before the route, none remained.
proc clear_route_rules {block} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}
