# ============================================================================
# cts_legalise.tcl  top legalisation and mirroring after the tree
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../scripts/platform.tcl
source $script_dir/../scripts/level.tcl
source $script_dir/../scripts/clock.tcl
source $script_dir/../scripts/report.tcl
source $script_dir/../scripts/checks.tcl

set block [open_level $level_dir/cts_tree.odb]
read_level_sdc
set_wire_rc -clock -layer M5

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
