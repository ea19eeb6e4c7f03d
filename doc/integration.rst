================================
Oregano-SCU integration notes
================================

1 Block
=======

Oregano-SCU (``scu``) is placed in its compute tile as one hard block of
236.6 x 314.0 um, about 1.33 times as tall as it is wide. Four copies of the
hardened slice ``scu_slice`` stand in one column against the east edge, with
``u_slice0`` at the north end and ``u_slice3`` at the south end. The top
level's own logic and its two SRAMs fill a strip along the west edge, and a
narrow band along the east edge holds the buffers of the lane ports. The
outline is derived in the design specification, section 8.1.

The regions of the outline are listed below. Positions are lower left
corners as the floorplan placed them in the top of pass4. Every macro is in
orientation R0, and the SRAMs face their M4 pins (west edge) towards the top
logic.

============== ============== ==================================================
Region         Size (um)      Contents
============== ============== ==================================================
block          236.6 x 314.0  die area goal of 73,800 to 74,800 um2
west strip     44.0 x 314.0   top logic, ``u_map_ram`` (fakeram_256x64) at
                              25.27, 157.68 and ``u_desc_ram`` at 25.27, 114.48
slices         186.6 x 68.0   ``u_slice0`` to ``u_slice3`` at x 44.01 and
                              y 241.92, 164.16, 86.40 and 8.64, 1 um halo each
channels       9.72, three    standard-cell rows for repeaters only
east band      6.0 x 314.0    lane port buffers and reset gates
============== ============== ==================================================

2 Pins and edges
================

Every signal pin lies on the die edge, on a routing track of its layer, four
track pitches long and one wire wide. The west and north groups are spread
evenly over their span. Each lane pin stands level with the slice pin that
drives it, so lane ``i`` leaves within the height of slice ``i / 8``, lane 0
northmost, and ``lane_ready[s]`` sits near the middle of slice ``s``. The
south edge carries no signal pin. The scan ports of the chains in slices 2
and 3 stand on the west edge level with those slices' own scan pins, and
the descriptor pins leave a gap around them. The groups are listed below
with the smallest step between neighbouring pins in the top of pass8.

====== ===== ============================================ ================= =========
Edge   Layer Ports                                        Span (um)         Step (um)
====== ===== ============================================ ================= =========
west   M4    ``fill_*``                                   y 159.3 to 313.2  0.528
west   M4    ``clk_core``, ``rst_core_n``                 y 156.5, 157.5    1.0
west   M4    ``scan_in[5:4]``, ``scan_out[5:4]``          y 152.7 to 154.5  0.624
west   M4    ``desc_*``                                   y 1.6 to 149.2    2.160
west   M4    ``scan_in[7:6]``, ``scan_out[7:6]``          y 74.9 to 76.8    0.624
north  M5    ``reg_*``, ``clk_reg``, ``rst_reg_n``,       x 0.7 to 42.8     0.384
             ``test_mode``, ``scan_en``, the other
             ``scan_in`` and ``scan_out``
east   M4    ``lane_*``                                   within each slice 0.096
====== ===== ============================================ ================= =========

A neighbour that abuts the east edge therefore meets a pin on every second
M4 track within each slice's height.

3 Clocks, resets and test
=========================

3.1 Clocks
----------

The two clocks are asynchronous to each other. Their only crossing is the
register handshake inside the block.

============ ========== =========== =========================== ==================================
Clock        Func (ns)  Shift (ns)  Pin                         Clocks
============ ========== =========== =========================== ==================================
``clk_core`` 0.9375     10          west edge, M4, mid-height   everything but the register port
``clk_reg``  5.0        10          north edge, M5              register port front end
============ ========== =========== =========================== ==================================

Each level builds its own tree. At the top, the tree builder balances the
top's flip-flops against each slice's clock pin plus the slice's insertion
delay, which the slice's timing model carries as ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs on its ``clk_core`` pin. Two BUFx12 cells
(about 42 ps) are placed ahead of the clock pin of every slice. Without
them the slices' flip-flops saw the clock about 80 ps before the top's
registers at SS, and ``lane_ready``, whose budget counts from the top's
registers, missed setup while every path from a slice to the top had
100 ps or more to spare.

The insertion delay from the ``clk_core`` pin to the top's registers of the
delivered top, after its library update ECO, is 306.6 to 679.6 ps at SS
(mean 643.3 ps) and 177.5 to 389.6 ps at FF (mean 369.3 ps) in the
fifteenth pass (Closure by class, section 19). The tile's tree must
treat the block's ``clk_core`` pin as a sink with the mean delay, because
the port budgets of section 4 count from the mean clock at the block's
registers.

3.2 Resets and test pins
------------------------

The reset and test pins are listed below. The reset protocol and minimum
length are given in the interface specification, section 8, and the scan
structure in the design specification, section 7.

================== =========== ==================================================
Port               Pin         Function
================== =========== ==================================================
``rst_core_n``     west, M4    asynchronous, active low, ``clk_core`` domain
``rst_reg_n``      north, M5   asynchronous, active low, ``clk_reg`` domain
``scan_en``        north, M5   scan shift, and test enable of every clock gate
``test_mode``      north, M5   bypasses the reset synchronizers
``scan_in[3:0]``   north, M5   chains 0 to 3, chains ``2s`` and ``2s + 1`` in
                               slice ``s``
``scan_in[7:4]``   west, M4    chains 4 to 7, level with slices 2 and 3
``scan_in[10:8]``  north, M5   chains 8 to 10, top ``clk_core`` flip-flops
``scan_in[11]``    north, M5   chain 11, top ``clk_reg`` flip-flops
``scan_out[11:0]`` north, M5   chain outputs, each chain inverts at every stage;
                               ``scan_out[7:4]`` west, M4, beside their inputs
================== =========== ==================================================

The constraints bound each raw reset to one period of its clock, clock
latency ignored, and leave removal unchecked, because release passes a
two-flop synchronizer.

4 Port budgets
==============

Every port delay is given against the clock pin of the top register whose
arrival lies nearest the mean of its clock over the top's own registers at
every corner. The helper that chooses the pin (``at_mean_arrival``, sourced
from the sign-off installation) leaves the slices and SRAMs out of the mean
and gives the ideal clock before the tree is built. An input budget is
therefore the time from the clock edge at the block's registers to the
arrival at the pin, and an output budget the time that the outside needs
from the pin to the next such edge. Minimum delays are 0.

The budgets of mode func are listed below, with the load on each output.
Every input is driven by a ``BUFx2_ASAP7_75t_R``, clocks included.

===================================== ============ ============ ========== =========
Ports                                 Clock        In (ps)      Out (ps)   Load (fF)
===================================== ============ ============ ========== =========
``fill_*``, ``desc_*``                ``clk_core`` 515          515        10
``lane_ready`` in, ``lane_*`` out     ``clk_core`` 375          375        4
``reg_*``                             ``clk_reg``  2,500        2,500      10
``scan_in[10:0]``, ``scan_out[10:0]`` ``clk_core`` 375          375        10
``scan_in[11]``, ``scan_out[11]``     ``clk_reg``  2,000        2,000      10
``scan_en``, ``test_mode``            both         375 / 2,000  none       none
===================================== ============ ============ ========== =========

Mode func holds ``scan_en`` and ``test_mode`` at 0 by case analysis, and
mode shift holds both at 1. In mode shift every port but the clocks and
resets has 4,000 ps (40% of the period) on each side, against ``clk_reg``
for the register port and chain 11, against both clocks for ``scan_en`` and
``test_mode`` and against ``clk_core`` for the rest. Every output is then
loaded with 10 fF.

5 Routing layers and reserve bands
==================================

The top routes its signals on M2 to M7 and its clock on M4 to M7. A slice
routes on M2 to M6 (clock on M4 to M6) and covers M1 to M5 over its whole
area in its abstract. M8 and M9 carry no signal. They hold only the top's
supply mesh, which covers the whole block, with the supply pins on M9.

One third of the M6 tracks over each slice is reserved for the tile's
weight broadcast. The slice abstract covers M6 everywhere except four bands
of 5.728 um, which together take 33.7% of its height. Measured from the
slice's origin, the bands start at 5.632, 22.656, 39.680 and 56.640 um, so
in ``u_slice1`` the first starts at 169.792 um.

At the height of every band the top keeps M6 free across the whole block,
from the west edge through the west strip, over the slice and through the
east band to the east edge. Each of these 16 corridors has exactly the
height of its band, so the tile can reach every band on M6 from the west
edge and from the east edge. The top's floorplan places an M6 obstruction
over each corridor, its M6 supply straps in the west strip and the east
band stop short of the corridors, and its signal pins are on M4 and M5.
The top's abstract (``scu.lef``) covers M6 everywhere except the
corridors.

No top M6 shape and no V5 or V6 cut may enter a corridor. The top's power
grid step stops on any such shape of a supply net or a pin. The routed-top
check ``make check-top-bands`` fails on any M6 wire, strap, router patch or
V5 or V6 cut of a top signal or supply net in a corridor, and the hand-off
check fails on any M6 obstruction of ``scu.lef`` that reaches into one.

The other top layers cross the corridors: M1 to M5 in the west strip and
the east band, M7 wires and straps over the whole block, and the M8 and M9
supply mesh. The M5 and M7 straps take no via where they cross a corridor.

6 Supply
========

6.1 Grid and pins
-----------------

The supply straps of both levels are listed below. The slice's M6 pairs
are its supply pins (eight VDD and eight VSS straps across its whole
width), and the block's supply pins are its M9 straps.

====== ====== ============ =========== ============================= =================================
Level  Layer  Width (um)   Pitch (um)  Extent                        Lands on
====== ====== ============ =========== ============================= =================================
both   M1, M2 0.018        0.54        every row                     cells
slice  M5     0.12, pairs  5.4         whole slice                   M2 rails, SRAM M4 strips
slice  M6     0.288, pairs 17.01       two pairs a band period,      M5 straps
                                       between the bands
top    M5     0.12, pairs  5.4         west strip, one pair in the   M2 rails, SRAM M4 strips
                                       east band
top    M6     0.288        5.4         west strip and east band      M5 straps
top    M7     0.544        5.4         whole block                   M6 straps, slice M6 pins
top    M8     2.0          12.5        whole block                   M7 straps
top    M9     2.0          12.5        whole block                   M8 straps, bumps
====== ====== ============ =========== ============================= =================================

The tile's bumps are modelled as VDD and VSS source points on the M9
straps under 16 um bumps at a 50 um pitch, with the VSS grid offset from
the VDD grid by half a pitch in both directions. Each bump stands on the
nearest M9 strap of its rail and feeds three points on it, 6 um apart (90
points a rail). ``scripts/bump_sources.py`` generates the points in
``signoff/scu.bumps.toml`` from the top's power grid, and
``make bump-sources`` fails where the two differ.

6.2 Static drop
---------------

The static drop of each rail may reach 3% of the supply, shared between the
levels because their drops add. A slice is allowed 1.0% from its M6 pins to
its cells and SRAMs, and the top 2.0% from the bumps to the slice pins and
its own cells. Every SRAM is counted at 3 mW.

Sign-off's ir item of the top draws each slice's whole current at one node
at the slice's centre, while a slice draws it along the whole length of its
pins. The top's drop is therefore judged by the project's own check,
``make check-ir-top``. It places a tap on every stretch of at most 5.4 um
(the pitch of the M7 straps) of each slice's M6 supply pins, shares the
slice's power from its sign-off report between the taps, and fails above
2.0% of 0.7 V or on any missing input. On the placement of pass4 with the
grid of pass5 it read 2.84% (VDD) and 2.79% (VSS), over the limit (Closure
by class, section 9.2). On the final top of the sixth pass it read 1.32%
(VDD) and 1.07% (VSS), slice pins up to 1.07%, with the M8 and M9 straps at
2.0 um and the strip of rows between the SRAMs and the slice column
(Closure by class, section 10); sign-off's own item read 5.09% at a slice's
centre node and stays open with a 'tool:' reason. On the release build
(Closure by class, section 13) it read 1.26% (VDD) and 1.07% (VSS) on the
frozen top and 1.31% (VDD) and 1.07% (VSS) on the ECO'd top, and on the
tenth pass (section 14.3) 1.36% (VDD) and 1.07% (VSS) on both. On the
eleventh pass (section 15.2), built from an empty folder, it read 1.27%
(VDD) and 1.07% (VSS) on the frozen top and 1.36% (VDD) and 1.07% (VSS) on
the ECO'd top, and on the twelfth pass (section 16.3), whose top databases
equal the tenth pass's, 1.36% (VDD) and 1.07% (VSS) on both. The slice's
own sign-off run reads 0.53% against its 1.0%.

7 What the timing views leave out
=================================

The setup and hold constraints of the slice's timing model are scalars
taken at an ideal input edge. Each data input of every view carries a
transition limit of 150 ps, which the top's repair and sign-off's slew check
hold the top to; the constraints themselves stay at the ideal edge, so the
limit bounds what the model leaves out rather than removing it. Without the
limit the top drove most of the 876 slice input pins above 200 ps (placement
estimate of the fifth pass), and flat timing read -52.0 ps on ``scan_in[7]``
into slice 3, whose input buffer took 180 ps behind a 41 fF wire, where the
model passed (Closure by class, section 9). An 80 ps limit with the slow
view taken at that edge cost ``lane_ready`` 11 ps of setup and crowded the
repeaters into the mouth of channel 1-2, which then had no rows beside the
SRAMs. Flat timing (``make flat-sta``) reads both levels' netlists and
extracted wires and sees the real edges, while sign-off of the top, which
times the slices as models, does not. With the limit, the sixth pass's top
drove every slice input within 150 ps (worst 135.7 ps) and flat timing
passed in both modes at both corners (setup +7.4 ps at SS, hold +7.0 ps at
FF).

The views are written one corner a session (slow, typical and fast),
because with several corners loaded every view takes the slow corner's
clock-to-output. They are written from a copy of the slice's func
constraints without ``set_driving_cell``, because the model writer counts
the clock port's driving cell into every arc, which makes hold at the top
look better than flat timing. No view of mode shift is written.

The SRAMs have a typical timing view only. The constraints derate them by
10% (5% on every other cell and net), and every figure through an SRAM is
an estimate.

8 Hand-off views
================

``make handoff`` writes the views below from the library-update ECO
databases of both levels (``build/scu_slice_eco`` and ``build/scu_eco``)
into ``build/handoff/scu_slice`` and ``build/handoff/scu``. None is
committed. Each folder holds a ``MANIFEST.txt`` with the hash of every view
and the file it was made from, and ``make handoff`` ends with a check that
every view is present, complete and equal to its manifest
(``make handoff-cases`` shows that check failing on each of 15 broken
views).

===================================== =====================================================
File                                  Contents
===================================== =====================================================
``<level>.gds``                       layout, cells merged in (the top also the slice's)
``<level>.lef``                       abstract; the slice's with M6 open at its four bands, the
                                      top's at the 16 corridors of section 5
``<level>_slow.lib``                  timing model at SS, likewise ``_typical`` and ``_fast``
``<level>.v``                         netlist without tap, filler and decap cells
``<level>_slow.spef``                 extracted wires with the updated rules, likewise
                                      ``_typical`` and ``_fast``
``<level>_func.sdc``                  constraints of mode func, likewise ``_shift``
===================================== =====================================================

``<level>`` is ``scu_slice`` or ``scu``. Each timing model is written in a
session with its corner alone, from a copy of the func constraints without
``set_driving_cell``. The slice's LEF and models are those that the top's
ECO read. The kit's extraction rules hold one corner, so the three SPEF
files of a level are equal. The mode constraints are written from the
routed database with every corner loaded, so their reference registers for
the port budgets are fixed pins. The SRAM cells in both layouts are empty,
because the kit's SRAM macros come without layouts.

The top's models time the slices through their own models, so the clock
insertion they carry on ``clk_core`` ends at the slices' clock pins and
leaves out the slices' trees. A tile that balances its tree against this
block takes the insertion to the top's registers of section 3.1 instead.
The frozen levels' own views stay under ``build/scu_slice`` (``final.*``
and ``abstract/``) and ``build/scu`` (``final.*``).
