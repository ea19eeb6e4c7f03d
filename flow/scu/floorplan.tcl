# ============================================================================
# floorplan.tcl  top outline, slice column, SRAMs and pins
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../scripts/platform.tcl
source $script_dir/../scripts/geometry.tcl
source $script_dir/../scripts/scan.tcl

set slice_dir [require_env SLICE_DIR]
set top_dir   [require_env TOP_DIR]

read_platform_lefs
read_lef $slice_dir/abstract/scu_slice.lef
read_corner_libraries slow
read_liberty -corner slow $slice_dir/abstract/scu_slice_slow.lib
read_verilog $top_dir/synth.v
link_design scu

set block [ord::get_db_block]

# Synthesis buffers are taken out so that repair_design buffers by placement.
# One left on the raw reset pulled the west reset gates to the east edge.
remove_buffers

# ----------------------------------------------------------------------------
# Scan replacement
# ----------------------------------------------------------------------------

replace_scan_flops $block scan_en {*release_stage*}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Four slices stacked against the east edge, the west strip for the top
# logic and its SRAMs, and the east band for the lane port buffers.
set slice_master [[ord::get_db] findMaster scu_slice]
set slice_width  [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]

set site        [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set row_height  [um [$site getHeight]]
set site_width  [um [$site getWidth]]
set die_width   [expr {$top_west_strip + $slice_width + $top_east_band}]
set die_height  [expr {$top_north_channel + $slice_count * $slice_height \
                       + ($slice_count - 1) * $slice_channel + $top_south_margin}]
set core_width  [expr {round(($die_width - 2 * $slice_margin) / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $slice_margin}]

proc initialize_outline {die_width die_height} {
  global slice_margin row_height platform_dir
  set core_height [expr {round(($die_height - 2 * $slice_margin) / $row_height) * $row_height}]
  set die_height  [expr {$core_height + 2 * $slice_margin}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $slice_margin $slice_margin [expr {$die_width - $slice_margin}] [expr {$die_height - $slice_margin}]]
  source $platform_dir/openRoad/make_tracks.tcl
}

initialize_outline $die_width $die_height

# ----------------------------------------------------------------------------
# Slice column
# ----------------------------------------------------------------------------

# A slice stands only where its rows and its M4 and M6 pins meet the top's
# grids, every 8.64 um in height, so the channels come out at 9.72 um rather
# than the plan's 8.  The column is stacked from the south edge up and the
# outline is then drawn again around it.  Slice 0 is at the north end and
# slice 3 at the south end, so lane i leaves within the y range of slice
# i / 8, lane 0 northmost.
proc legal_origin_above {block master x y} {
  set step   [[[lindex [$block getRows] 0] getSite] getHeight]
  set target $y
  while {1} {
    lassign [legal_macro_origin $block $master R0 $x $target] legal_x legal_y
    if {$legal_y >= $y} {
      return [list $legal_x $legal_y]
    }
    incr target $step
  }
}

set halo    [dbu $macro_halo]
set x       [expr {[[$block getDieArea] xMax] - [dbu $top_east_band] - [$slice_master getWidth]}]
set origins {}
set y       [expr {[[$block getCoreArea] yMin] + $halo}]
for {set index [expr {$slice_count - 1}]} {$index >= 0} {incr index -1} {
  set origin [legal_origin_above $block $slice_master $x $y]
  set origins [linsert $origins 0 $origin]
  set y [expr {[lindex $origin 1] + [$slice_master getHeight] + [dbu $slice_channel]}]
}

# Nothing enters the slices from the north, so the space above slice 0 is
# the south margin's.
set column_top [expr {[lindex $origins 0 1] + [$slice_master getHeight] + $halo}]
set die_height [expr {[um $column_top] + $top_south_margin}]
initialize_outline $die_width $die_height

set core [$block getCoreArea]
set die  [$block getDieArea]
puts [format "outline: slice %.3f x %.3f um, block %.3f x %.3f um (aspect %.3f)" \
  $slice_width $slice_height [um [$die dx]] [um [$die dy]] [expr {double([$die dy]) / [$die dx]}]]

set slices {}
for {set index 0} {$index < $slice_count} {incr index} {
  lassign [lindex $origins $index] legal_x legal_y
  if {[legal_macro_origin $block $slice_master R0 $legal_x $legal_y] ne [list $legal_x $legal_y]} {
    error "u_slice$index at [um $legal_x] [um $legal_y] is off the grids of the final outline"
  }
  set inst [find_macro $block scu_slice u_slice$index]
  $inst setOrient R0
  $inst setLocation $legal_x $legal_y
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  lappend slices $inst
  puts [format "macro: u_slice%d at %.3f %.3f" $index [um $legal_x] [um $legal_y]]
}

for {set index 1} {$index < $slice_count} {incr index} {
  set channel [um [expr {[[[lindex $slices [expr {$index - 1}]] getBBox] yMin] - [[[lindex $slices $index] getBBox] yMax]}]]
  puts [format "channel: slice %d to %d is %.3f um" [expr {$index - 1}] $index $channel]
  if {$channel > 12.0} {
    error "channel of $channel um between slices is over the 12 um limit"
  }
}

set column_west [expr {[[[lindex $slices 0] getBBox] xMin] - $halo}]
set column_east [expr {[[[lindex $slices 0] getBBox] xMax] + $halo}]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Both SRAMs stand at mid-height on the east side of the west strip, the map
# RAM above the descriptor RAM, with their pins (left edge, M4) facing the
# top logic and the west pins.  A strip of rows 6 um wide stays between them
# and the slice column.  In the fifth pass they stood against the column, so
# the rows of channel 1-2, which run beside them, had no supply strap at
# their west end: fed only from the east band 190 um away, the slices' clock
# delay buffers there saw 15.5% of static drop.  The strip carries one pair
# of the west strip's M5 straps, which feeds those rows, and gives the
# repeaters of the slice inputs beside the SRAMs rows of their own.
set sram_gap    6.0
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set middle      [expr {([$die yMin] + [$die yMax]) / 2}]
set sram_x      [expr {$column_west - $halo - [dbu $sram_gap] - [$sram_master getWidth]}]
foreach {tag y} [list u_map_ram [expr {$middle + $halo}] \
                      u_desc_ram [expr {$middle - $halo - [$sram_master getHeight]}]] {
  set inst [find_macro $block fakeram_256x64 $tag]
  lassign [legal_macro_origin $block $sram_master R0 $sram_x $y] legal_x legal_y
  $inst setOrient R0
  $inst setLocation $legal_x $legal_y
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts [format "macro: %-10s at %.3f %.3f" $tag [um $legal_x] [um $legal_y]]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# The slice column carries no rows beside the slices.  The channels keep
# theirs for repeaters, since ASAP7's M2 to M4 (20 to 46 ohm/um) can't carry
# a net over the 200 um from the east band to the west strip unbuffered:
# the lane valids reached 677 ps of slew in the second pass.
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set index 1} {$index < $slice_count} {incr index} {
    set low  [expr {[[[lindex $slices $index] getBBox] yMax] + $halo}]
    set high [expr {[[[lindex $slices [expr {$index - 1}]] getBBox] yMin] - $halo}]
    if {[$box yMin] >= $low && [$box yMax] <= $high} {
      lappend channel_rows [list [$row getName] [$row getSite] [$box xMin] [$box yMin] \
        [$row getOrient] [$row getSiteCount] [$row getSpacing]]
    }
  }
}
remove_rows_between $block $column_west $column_east
foreach entry $channel_rows {
  lassign $entry name site x y orient sites spacing
  foreach row [$block getRows] {
    if {[$row getName] in [list ${name}_west ${name}_east]} {
      odb::dbRow_destroy $row
    }
  }
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
}
puts "floorplan: [llength $channel_rows] rows kept in the channels"
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The global placer is kept out of the whole column.  Placement lifts the
# blockage once the units' cells are placed, for the repeaters.
create_blockage -region [list [um $column_west] [um [$core yMin]] [um $column_east] [um [$core yMax]]]

# The reserve bands over each slice are the gaps in its abstract's M6
# obstructions.  The top keeps M6 free at their heights across the whole
# die, so that the tile reaches every band on M6 from the west or the east
# edge.
set m6 [[$block getTech] findLayer $band_layer]
set covers {}
foreach obstruction [$slice_master getObstructions] {
  if {[$obstruction getTechLayer] eq $m6} {
    lappend covers [list [$obstruction yMin] [$obstruction yMax]]
  }
}
set covers [lsort -integer -index 0 $covers]
foreach inst $slices {
  set origin_y [[$inst getBBox] yMin]
  for {set index 1} {$index < [llength $covers]} {incr index} {
    set low  [expr {$origin_y + [lindex $covers [expr {$index - 1}] 1]}]
    set high [expr {$origin_y + [lindex $covers $index 0]}]
    create_obstruction -layer $band_layer \
      -region [list [um [$die xMin]] [um $low] [um [$die xMax]] [um $high]]
  }
}
if {[llength $covers] != 5} {
  error "the slice abstract has [llength $covers] M6 obstructions, not the five around four bands"
}
puts "floorplan: [expr {[llength $slices] * ([llength $covers] - 1)}] M6 corridors across the die"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# West: fill above mid-height, the core clock and reset at mid-height and
# the descriptor port below.
set gap [dbu 2.0]
place_edge_pins $block [ports_matching $block {fill_valid fill_ready fill_addr* fill_data*}] west M4 \
  [list [expr {$middle + $gap}] [$core yMax]]
place_edge_pins $block [ports_matching $block {clk_core rst_core_n}] west M4 \
  [list [expr {$middle - $gap / 2}] [expr {$middle + $gap / 2}]]

# The chains of slices 2 and 3 enter and leave on the west edge, level with
# the slice's own scan pins.  From the north edge, scan_in[7] crossed 240 um
# to slice 3 and missed setup in mode func by 16.2 ps in flat timing, which
# times the slice's clock tree with its derate where the slice's model does
# not (seventh pass).
set west_scan_pins {}
set west_scan_spans {}
foreach index {2 3} {
  set slice [$block findInst u_slice$index]
  set low  [$die yMax]
  set high [$die yMin]
  foreach pin_name {scan_in[0] scan_in[1] scan_out[0] scan_out[1]} {
    set box  [[$slice findITerm $pin_name] getBBox]
    set low  [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  set span [list [expr {$low - $gap / 2}] [expr {$high + $gap / 2}]]
  set names [list "scan_in\[[expr {2 * $index}]\]" "scan_in\[[expr {2 * $index + 1}]\]" \
                  "scan_out\[[expr {2 * $index}]\]" "scan_out\[[expr {2 * $index + 1}]\]"]
  place_edge_pins $block $names west M4 $span
  lappend west_scan_pins {*}$names
  lappend west_scan_spans [list [expr {[lindex $span 0] - $gap}] [expr {[lindex $span 1] + $gap}]]
}
place_edge_pins $block [ports_matching $block {desc_valid desc_ready desc_data*}] west M4 \
  [list [$core yMin] [expr {$middle - $gap}]] $west_scan_spans

# North: the register port and the other test ports over the west strip,
# where the register logic sits.
set north_pins [ports_matching $block {
  reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*
  clk_reg rst_reg_n test_mode scan_en scan_in* scan_out*
}]
set north_pins [lmap name $north_pins {if {$name in $west_scan_pins} continue else {set name}}]
place_edge_pins $block $north_pins north M5 [list [$core xMin] $column_west]

# East: each lane port level with the slice pin that drives it, so every
# lane crosses the east band straight through its buffer.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(lane_[a-z]+)(\[(\d+)\])?$} $name -> field - bit]} {
    continue
  }
  set width [dict get {lane_valid 1 lane_a 16 lane_b 16 lane_index 13 lane_ready 0} $field]
  if {$field eq "lane_ready"} {
    set slice_index $bit
    set slice_pin   lane_ready
  } else {
    set lane        [expr {$bit / $width}]
    set slice_index [expr {$lane / 8}]
    set slice_pin   "$field\[[expr {$bit - 8 * $width * $slice_index}]\]"
  }
  set iterm [[lindex $slices $slice_index] findITerm $slice_pin]
  set y     [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
  set layer [[$block getTech] findLayer M4]
  place_pin -pin_name $name -layer M4 \
    -location [list [um [expr {[$die xMax] - 2 * [$layer getPitch]}]] [um $y]] \
    -pin_size [list [um [expr {4 * [$layer getPitch]}]] [um [$layer getWidth]]] -force_to_die_boundary
}

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {$bterm getName} else continue
}]
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

report_design_area
write_db $top_dir/floorplan.odb
