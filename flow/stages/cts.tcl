# ============================================================================
# cts.tcl  clock tree, early SRAM clocks and timing repair
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../scripts/platform.tcl
source $script_dir/../scripts/level.tcl
source $script_dir/../scripts/scan.tcl
source $script_dir/../scripts/clock.tcl
source $script_dir/../scripts/report.tcl
source $script_dir/../scripts/checks.tcl

set block [open_level $level_dir/place.odb]
read_sdc $level_sdc

# The platform's clock wire estimate is for M2; the tree runs on M5.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set sram_pins [detach_sram_clocks $block]

# Each gate drives a branch of up to 64 flops, which the plan's ICGx1 drives
# with 40 ps more delay at the slow corner than ICGx4.
foreach inst [$block getInsts] {
  if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster [regsub {ICGx1} [[$inst getMaster] getName] ICGx4]]
  }
}

# The larger gates are legalised before the tree is built on them.  Left to
# the end, some moved 22 um in the slice, with their delay buffers, and a
# balanced branch came out 100 ps late.
legalize_placement

# Small clusters keep the leaf slew within sign-off's 60 ps at typical.
# Clusters of 16 within 30 um left ten slice clock pins at 66 ps.
set cts_options {}
# In the slice's fifth pass the builder hung a dummy load (clkload118) 66 um
# away from its leaf, which drove nine write-register flops 12 to 22 um from
# it: that leaf took 95.4 ps and set port skew at 59.2 ps against 46.9.  The
# slice's tree is built without dummy loads.  The top's tree balances its
# leaves against the slices' insertion delay and keeps them.
if {$level eq "scu_slice"} {
  lappend cts_options -dont_use_dummy_load
}
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 24 \
  -repair_clock_nets \
  {*}$cts_options

set_propagated_clock [all_clocks]

# In the slice's first pass one leaf buffer stood at the end of a 59 um row
# of write-register flops, and ten of them saw 65 ps at typical.
center_clock_leaves $block 10.0
split_far_clock_sinks $block 20.0 BUFx4_ASAP7_75t_L
move_clock_entry_to_port $block clk_core
legalize_placement
estimate_parasitics -placement

# The tree builder balances the branches behind the clock gates against each
# other only coarsely (90 ps apart at the slow corner), so the early gates
# are delayed.
balance_clock_gates $block BUFx2_ASAP7_75t_L 8.0

# At the top, 1,290 flops sit on the ungated net, whose leaves the builder
# spread over 290 ps while it balanced the gated branches to the slices'
# insertion delay, so every early leaf is delayed too.  In the slice the
# ungated flops are 44 and the step is left out.
if {$level eq "scu"} {
  balance_clock_leaves $block BUFx2_ASAP7_75t_L 10.0 90
}

# The slices' flops then see the clock about 80 ps before the top's own
# registers at SS (pass5 trial: slice pins at 173 to 207 ps, 412 ps inside,
# top leaves at 675 ps).  The lane_ready inputs, whose budget counts from
# the top's registers, missed setup by 33 ps, while every path from a slice
# to the top had 100 ps or more to spare.  Each slice's clock pin therefore
# takes two more buffers, about 42 ps.
if {$level eq "scu"} {
  delay_block_clocks $block clk_core BUFx12_ASAP7_75t_L 2
}

# The SRAMs take their clock ahead of the flops at the slow corner: in the
# slice by 80 ps, which the read stage gains, at the top by 50 ps.  The early
# edge covers most of the 50 ps hold that the macros need on their inputs.
attach_sram_clocks_early $block $sram_pins $sram_lead_ps BUFx4_ASAP7_75t_L

legalize_placement
estimate_parasitics -placement
report_clock_arrivals slow
report_clock_arrivals fast

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

read_level_sdc

# The scan enable is freed for hold repair, so the shift paths from QN to
# the next SI get their delay here too.  Hold does not depend on the period.
repair_design_all_modes
repair_timing -setup -setup_margin 20 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -allow_setup_violations
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns 100

# At the top the last legalisation and mirroring run in a session of their
# own (cts_legalise.tcl).  Run here, the mirroring's result changed between
# builds with the same inputs and log, since it visits the nets in an order
# set by their addresses, and this session's multi-threaded edits leave
# those unrepeatable.  The slice's tree database has repeated in every
# build, and its frozen database is kept as it is.
if {$level eq "scu"} {
  write_db $level_dir/cts_tree.odb
  exit
}

with_partial_blockages_lifted {
  detailed_placement
  optimize_mirroring
  check_placement -verbose
}
global_connect
check_supplies $block

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_arrivals slow
report_clock_arrivals fast
report_stage_timing cts $report_dir
report_stage_hold cts $report_dir
report_design_area
report_stage_electrical cts $report_dir

write_db $level_dir/cts.odb
