# ============================================================================
# pdn.tcl  top power grid, rails to M9, landing on the slice pins
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../scripts/platform.tcl
source $script_dir/../scripts/geometry.tcl

set slice_dir [require_env SLICE_DIR]
set top_dir   [require_env TOP_DIR]

read_platform_lefs
read_lef $slice_dir/abstract/scu_slice.lef
read_db $top_dir/floorplan.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Block grid
# ----------------------------------------------------------------------------

# M5 and M6 straps serve only the rows of the west strip and the east band,
# so the channels keep their tracks for the slice inputs.  The M7 straps
# cross everything and the M8 and M9 mesh above carries the bumps, one
# rail's bumps 50 um apart.
#
# The fourth pass had M7 at a 10.8 um pitch and M8 and M9 at 25 um.  Its
# static drop, read with each slice's current spread along its M6 supply
# pins, was 3.5% against the 2.0% of the top's share; with the resistance
# of M7 taken out it fell by 0.5 points, and with that of M8 and M9 cut to
# 0.4 times (twice the straps, and their vias) by 0.7 points.  Both meshes
# are therefore twice as dense.  M8 and M9 carry no signal, and M7 gives
# up a tenth more of its tracks.
#
# In the fifth pass the own check then read 2.01% at the lowest VSS pin of
# slice 3, 40 um south of the nearest VSS bump row.  M8 and M9 are drawn at
# 2.0 um, their layers' widest, in place of 1.6: on the placement of a
# trial with the SRAMs off the column that pin fell from 2.00% to 1.08%
# (VDD slice pins from 1.01% to 0.92%).
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "scu_slice"} {
    lappend slices $inst
  }
}
set core        [$block getCoreArea]
set core_left   [um [$core xMin]]
set column_west [expr {[[[lindex $slices 0] getBBox] xMin] - [dbu $macro_halo]}]
set column_east [expr {[[[lindex $slices 0] getBBox] xMax] + [dbu $macro_halo]}]
set core_right  [um [$core xMax]]

set m5_width   0.12
set m5_spacing 0.072
set m5_pitch   5.4
set m5_pair    [expr {2 * $m5_width + $m5_spacing}]
set west_pairs [expr {int(([um $column_west] - $core_left - $m5_pair) / $m5_pitch) + 1}]
set east_start [expr {([um $column_east] + $core_right - $m5_pair) / 2 - $core_left}]

# pdngen has no strap extent, so a keep-out over the slice column stops the
# M6 straps for the length of the run and is removed after it.  The
# floorplan's M6 corridors at the band heights stay and keep the straps of
# the west strip and the east band out of them, while the M5 and M7 straps
# cross them without vias, since no M5 to M7 connection is made.
set m6 [[$block getTech] findLayer M6]
set column_keepout [odb::dbObstruction_create $block $m6 $column_west [$core yMin] $column_east [$core yMax]]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset 0.3 -number_of_straps $west_pairs
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset [format %.3f $east_start] -number_of_straps 1
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.6 -pitch 12.5 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.6 -pitch 12.5 -offset 4.0

# pdngen's default via arrays break the deck's V6 and V8 spacing, so those
# connections get their own cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The M7 straps land on the slices' M6 supply pins, and the west strip's M5
# straps on the SRAMs' M4 strips.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells scu_slice \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
odb::dbObstruction_destroy $column_keepout

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every macro must take supply vias.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set vias 0
  foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
          && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
        incr vias
      }
    }
  }
  if {$vias == 0} {
    error "no supply via lands on [$inst getName]"
  }
  puts "pdn: [$inst getName] takes $vias VDD vias"
}

# No top metal on M6, V5 or V6 may enter a corridor: no strap, via or pin.
# Signal nets are routed later and judged on the routed top by make
# check-top-bands, so a routed signal net here stops the run.
set die         [$block getDieArea]
set band_layers [lmap name [list $band_layer V5 V6] {[$block getTech] findLayer $name}]
set corridors   {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6 && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
    lappend corridors [list [$box yMin] [$box yMax]]
  }
}
if {[llength $corridors] != 4 * [llength $slices]} {
  error "[llength $corridors] M6 corridors across the die, expected four a slice"
}

proc stop_in_corridor {corridors owner layer x_low y_low x_high y_high} {
  foreach corridor $corridors {
    lassign $corridor low high
    if {$y_low < $high && $low < $y_high} {
      error [format "%s %s at %.3f %.3f %.3f %.3f um lies in the M6 corridor at y %.3f um" \
        $owner [$layer getName] [um $x_low] [um $y_low] [um $x_high] [um $y_high] [um $low]]
    }
  }
}

set judged 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    error "signal net [$net getName] is routed before placement"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] in $band_layers} {
          stop_in_corridor $corridors [$net getName] [$box getTechLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr judged
        }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] in $band_layers} {
          stop_in_corridor $corridors "[$net getName] via" [$shape getTechLayer] \
            [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]
          incr judged
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] in $band_layers} {
        stop_in_corridor $corridors "pin [$bterm getName]" [$box getTechLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr judged
      }
    }
  }
}
puts "pdn: none of $judged top M6, V5 and V6 shapes lies in one of [llength $corridors] M6 corridors"

write_db $top_dir/pdn.odb
