==================================
Oregano-SCU design specification
==================================

1 Design
========

Oregano-SCU is the sparse coordinate unit of one compute tile of a sparse
training accelerator. It intersects two operand fibers held as two-level
occupancy bitmaps and feeds the matching BF16 value pairs to the tile's 32
multiplier lanes, together with a 13-bit accumulator index for each pair. The
ports, registers and ordering rules are given in the interface specification.

A fiber covers 4,096 coordinates in 128 chunks of 32. A descriptor names one
fiber pair. The top level intersects the two first-level maps and passes every
matching chunk pair to the slice that owns the chunk (chunk ``c`` to slice
``c mod 4``). Each of the four slices reads both chunk maps and both value
groups from its own SRAMs, intersects the chunk maps and emits up to eight
(a, b, index) lane outputs per cycle. Each slice retires one chunk pair per
cycle, so the block scans 128 coordinates and emits up to 32 pairs per cycle.

The block is built on ASAP7 at 1.0667 GHz. The four slices are one hardened
partition (``scu_slice``) placed four times, with instances ``u_slice0`` to
``u_slice3``.

2 Levels, clocks and modes
==========================

The names below are used unchanged in the RTL, the constraints and the
sign-off configurations.

=================== ============================== ==========================================
Item                Name                           Value
=================== ============================== ==========================================
Top level           ``scu``                        limits in ``signoff/scu.limits.toml``
Partition           ``scu_slice``                  instances ``u_slice0`` to ``u_slice3``
Core clock          ``clk_core``                   0.9375 ns (func), 10 ns (shift)
Register clock      ``clk_reg``                    5.0 ns (func), 10 ns (shift), asynchronous
Modes               ``func``, ``shift``            shift holds ``scan_en`` and ``test_mode`` at 1
Uncertainty         every clock, both modes        30 ps setup, 10 ps hold
Corners             SS, TT, FF                     SS 0.63 V 100 C is the setup corner
Throughput figure   ``chunk_pairs_per_kcycle``     at least 3,800 in the workload run
=================== ============================== ==========================================

The core clock is one sixth of the 6.4 Gb/s HBM3 pin rate to which the tile
fabric is locked. Sign-off times every mode at the SS corner with maximum RC
and at the FF corner with minimum RC, with 5% on-chip variation on cells and
nets and 10% on the SRAMs, which have a typical timing view only.

3 Units
=======

3.1 Top level
-------------

The top level contains the units below, each in its own module.

=================== ===========================================================================
Unit                Function
=================== ===========================================================================
``scu_fill``        registers each fill beat, checks and decodes it, broadcasts slot writes to
                    the slices and writes map beats into ``u_map_ram``
``scu_desc_queue``  256-entry descriptor queue, four entries to three words of ``u_desc_ram``,
                    with a six-entry tail and a four-entry output buffer
``scu_dispatch``    fetches the four map words of each descriptor, intersects the maps, keeps
                    a queue of four descriptors for each slice and selects one chunk pair per
                    slice and cycle
``scu_regs``        register port on ``clk_reg``, request handshake to ``clk_core``, control,
                    status and counters
wrappers            ``scu_sram_256x64``, ``scu_sram_256x32``, ``scu_clock_gate``, ``scu_sync``,
                    ``scu_reset_sync``
=================== ===========================================================================

The dispatcher fetches the A and B first-level maps of a descriptor in four
map RAM reads, ANDs them and splits the 128-bit result into four 32-bit class
vectors (bit ``j`` of class ``s`` is chunk ``4j + s``). A descriptor enters the
queue of every slice in which it has a match. Each slice's selector takes the
lowest remaining match ``j`` of its queue head in every cycle and forms the
chunk's slot as the base plus the number of non-empty chunks of that class
below ``j``. Fetching runs ahead while the queues have room, so a slice with
few matches in one descriptor moves on to the next while another slice is
still busy. The last pair of a descriptor for a slice carries ``disp_last``,
and the slice's ``read_done`` is 1 in the cycle after edge 0 (section 3.2) of
that pair's read. Descriptors are counted complete in transfer order.

3.2 Slice
---------

Each slice (``scu_slice``, parameter ``LANES`` from 4 to 8) runs the pipeline
below. Edge 0 is the clock edge at which the bitmap SRAMs sample the slot
address. The latency limit is six edges, so two edges are held in reserve.

==== ================ ========================================================================
Edge Stage            Work
==== ================ ========================================================================
0    read             bitmap and value SRAMs read slot A and slot B
1    capture          both chunk maps, match = A AND B and the first level of the three
                      prefix popcounts are registered with the four value words (256 bits)
2    count            prefix popcounts of A, B and match complete at all 32 positions
3    select           for lane k, the k-th match, its coordinate and its A and B value indices
4    gather, output   each lane takes one of eight values per operand, the accumulator index
                      is formed, and both are registered in the lane output registers
==== ================ ========================================================================

Every read is captured at the next edge whatever the stall, because the
macros do not hold their read data. A hold entry of the same width takes the
captured pair while the count stage is held, and a read is issued only when
the capture and hold entries have room. The output has a two-entry queue, the
lane registers and one skid entry, so the stall of the count, select and
gather stages is a function of flip-flops only and ``lane_ready`` steers just
the load of the output queue. A slot write takes the slice's SRAMs for one
cycle, in which no chunk read is issued. It carries the chunk map on
``wr_map`` and value ``v`` at bits ``[16v +: 16]`` of ``wr_values``. A slot
write at or before the edge at which a pair is transferred on the ``disp_*``
port is seen by that pair's read, and a later one has a free order with that
read.

4 Memories
==========

The block contains 26 single-port SRAMs, each behind a wrapper module.

===================== ================== ============= ===== ==========================================
Instance              Macro              Size (um)     Count Contents
===================== ================== ============= ===== ==========================================
``u_desc_ram``        fakeram_256x64     16.72 x 42.0  1     descriptor queue, 256 entries
``u_map_ram``         fakeram_256x64     16.72 x 42.0  1     first-level maps, 128 maps of two words
``u_bitmap_a``, ``b``  fakeram7_256x32    8.36 x 42.0   8      chunk maps, one per slot and operand
``u_value_a0`` to     fakeram_256x64     16.72 x 42.0  16    values 0 to 3 (bank 0) and 4 to 7
``u_value_b1``                                               (bank 1) of each slot and operand
===================== ================== ============= ===== ==========================================

The kit's simulation models OR a write into the old word and drive X on the
read data while idle. The project's own models in ``sim/`` overwrite on a
write and give undefined read data after a write edge and while idle, and
sign-off names them as the macros' models.

5 Timing budgets
================

5.1 Register-to-register stages
-------------------------------

The clock period is 937.5 ps. The stage budget at the SS corner is derived in
the table below, for an LVT scan flip-flop (SDFHx1) launching and capturing.

============================================= ==========
Item                                          ps
============================================= ==========
clock period                                  937.5
setup uncertainty                             -30
clock-to-output, LVT scan flip-flop           -90
setup, scan flip-flop                         -40
late derate of 5% on about 800 ps of path     -40
clock skew allowance                          -35
logic and wire budget of one stage            about 700
============================================= ==========

The read stage starts at the SRAM clock pin. Its access time of 218 ps grows
to 240 ps with the 10% derate of a macro that has only a typical view, so the
capture stage has about 550 ps for the AND and the first popcount level. The
SRAM clock pins are taken from the tree ahead of the flip-flops (useful skew
of about 80 ps at SS), which gives the read stage more time and covers most
of the macros' 50 ps hold requirement.

5.2 Ports
---------

The port budgets of the top level are those of the specification's limits.

============================== ========== ========== =============================================
Ports                          Input (ps) Output     Reason
============================== ========== ========== =============================================
``fill_*``, ``desc_*``         515        515        the global buffer is across the tile
``lane_*``                     375        375        the MAC array is adjacent
``reg_*``                      2,500      2,500      register bus on ``clk_reg``
``scan_*``, ``test_mode``      40%        40%        tester budget, mode shift
============================== ========== ========== =============================================

Minimum delays are 0. The reference driver is ``BUFx2_ASAP7_75t_R``, and the
loads are 4 fF on the lane outputs and 10 fF elsewhere. Every input port is
registered with no logic ahead of the first flip-flop, and every output is
driven from a flip-flop. The exceptions are the ready and valid outputs, each
gated by its domain's raw reset.

The slice's own port budgets follow from the top level. Every slice input and
output is registered inside the slice, so each top-to-slice path is one
flip-flop at each end with the wire between them.

============================================= ========== ==========================================
Slice ports                                   Delay (ps) Reason
============================================= ========== ==========================================
``wr_*``, ``disp_*``, ``rst_core_n`` in       350        top flip-flop near the slice's west edge
``disp_ready``, ``read_done`` out             350        top flip-flop in the west strip
``lane_*`` out, ``lane_ready`` in             475        375 ps at the block port, plus the east
                                                         band buffer and its wire
============================================= ========== ==========================================

5.3 Latency
-----------

The tile's operand scheduler allows at most six edges from the chunk-bitmap
SRAM read to the lane output. The slice pipeline uses four, so one reserve
edge can become a wire stage if the prefix fan-out or the gather does not
close after placement, and the other serves the second output cycle when
``LANES`` is below eight. An assertion in the slice RTL checks the limit for
every lane word in every simulation.

6 Clocks and resets
===================

6.1 Clocks
----------

``clk_core`` clocks the fill, descriptor, dispatch and lane logic and both
SRAMs of the top level, and every flip-flop and SRAM of the slices.
``clk_reg`` clocks the register port's front end. The two are asynchronous
and the only crossing between them is the register handshake: a request
level with held address and data, synchronized into ``clk_core``, and an
acknowledge level with held read data, synchronized back. A ready level from
the ``clk_core`` side tells the ``clk_reg`` side that the core is out of
reset and has seen the request low. A live level, low exactly while the
``clk_core`` logic is in reset, is synchronized by flip-flops that a
``clk_reg`` reset does not clear, as is the register that holds its last
value, and its fall ends a request that is still waiting to start as an
abort. The held address, write data and read data take no reset and load
only when an access starts or commits, so a reset of either domain leaves
them as they were. Each synchronizer is a ``scu_sync`` of two flip-flops.
The crossing paths are bounded by ``set_max_delay -ignore_clock_latency`` to
one ``clk_core`` period, with hold checks removed, because the held data is
stable for several cycles of both clocks before it is sampled.

Clock gates are ICGx1 cells behind ``scu_clock_gate``. Each gates a group of
wide registers that load rarely or hold under a stall. The test enable of
every gate is ``scan_en``. The clock tree stage sizes every gate up to ICGx4,
because each drives a branch of up to 64 flip-flops and ICGx1 adds about
40 ps at the slow corner.

6.2 Clock trees
---------------

Each level's tree is built from its ``clk_core`` and ``clk_reg`` ports by the
tree builder, with buffers of LVT flavour on M4 to M6 (M7 at the top) and
leaf clusters of at most 12 sinks within 24 um, aimed at the 60 ps of clock
pin slew that sign-off allows at the typical corner. The builder
balances the branches behind the clock gates against each other only
coarsely, so after the tree each gate whose flip-flops see the clock more than
8 ps ahead of the latest group of its clock is delayed by a chain of BUFx2
cells at its clock pin. At the top, where 1,290 flip-flops sit on the ungated
net, every leaf driver whose flip-flops see the clock more than 10 ps ahead of
the 90th percentile of its clock's leaves is delayed the same way.

The SRAM clock pins are taken off the net before the tree is built and
driven afterwards by a buffer of their own beside each pin, fed from the tree
net whose arrival puts the pin ahead of the flip-flops' mean arrival at the
slow corner: by 80 ps in the slice, where the read stage gains that time, and
by 50 ps at the top. The early edge covers most of the 50 ps hold that the
macros need on their inputs. At the top, the tree builder balances the top's
flip-flops to the slices' clock pins plus the insertion delay that the
slice's timing model gives.

6.3 Resets
----------

Each domain has one asynchronous active-low reset pin. ``scu_reset_sync``
releases it through two flip-flops with asynchronous clear, passes it through
two plain flip-flops, so that a late-settling first stage never reaches the
logic, and drives the distributed reset from one more register. Every other
flip-flop of the top level takes that reset synchronously, so the top level
enters and leaves reset at one edge, and maps to a scan flip-flop (ASAP7 has
no scan flip-flop with an asynchronous reset). The slice registers its reset
once more, so the slices follow one edge later. In mode shift ``test_mode``
bypasses the synchronizers.

The ready and valid outputs of each domain are ANDed with its raw reset, so
no transfer completes at an edge at which the reset is low. SRAM enables come
only from flip-flops, so a write is never cut within a cycle. Each reset must
be held low for at least four cycles of the slower of ``clk_core`` and
``clk_reg``, and ``rst_core_n`` also for at least six ``clk_core`` cycles.
The four cycles cover the synchronizers and the register handshake, whose
``clk_reg`` side must see a ``clk_core`` reset to end an access in progress.
The top level's flip-flops are cleared at the fourth ``clk_core`` edge after
``rst_core_n`` falls and the slices' at the fifth, while the gate of
``lane_valid`` opens at the release. The six ``clk_core`` cycles clear the
slices' lane output registers before the release, so no word from before the
reset leaves after it. The sixth covers a fall so close to an edge that the
first plain stage misses it.

7 Test
======

The block is fully scanned with twelve chains: two in each slice (chains 0 to
7), three through the top level's ``clk_core`` flip-flops (8 to 10) and one
through its ``clk_reg`` flip-flops (11). No chain mixes domains or ends on a
synchronizer's first stage. Scan flip-flops are SDFH cells, which have only an
inverted output, so each chain inverts at every stage. In mode shift both
clocks run at 100 MHz, ``scan_en`` and ``test_mode`` are 1, the clock gates are
open and the reset synchronizers are bypassed.

The flip-flops are swapped for their scan twins at the floorplan and stitched
after global placement. The flip-flops of one clock are grouped by the clock
gate that drives them, the groups are ordered along a serpentine through
their centres, and the flip-flops of a group along a serpentine of their own.
The order is then cut into chains of equal length. Few shift paths therefore
cross between branches of the clock tree, where skew would call for hold
buffers. The stitch writes a chain table (index, clock, ports, length) that
the project's scan shift simulation reads.

8 Floorplan
===========

8.1 Block
---------

The block is about 1.3 times as tall as it is wide. The four slices are
stacked in one column against the east edge, slice 0 at the top, so each
slice's lane outputs leave on its own east side and reach the block's east
pins through one buffer, and no lane output crosses another slice. The top
logic and its two SRAMs occupy a strip along the west edge next to the fill
and descriptor pins and feed each slice at its west side. The register logic
sits at the north end of that strip, next to the register pins.

The outline is derived from the trial synthesis. The block is the slice
column plus the west strip and the east band, and its height is the
column's, so the slice's shape is chosen to give the block its aspect. The
plan's west strip of 27 um was sized for 13,000 top cells. The trial netlist
has 20,958, and in a 27 um strip the placer spilled about 600 cells towards
the slice column, which legalisation then moved into the east band. The strip
is therefore 44 um wide, which leaves the top logic near 60% of the strip's
free area.

A slice can stand only where its rows and its M4 and M6 pins fall on the
top's grids, which repeat every 8.64 um in height. The column is therefore
stacked from the south edge up with channels of 9.72 um, the smallest legal
step above the plan's 8 um, and the outline is drawn around it. Since no slice
pin faces north, the space above slice 0 is 3 um, like the south margin.

The channels carry standard-cell rows for repeaters only. The lane valids
and ``lane_ready`` reach the event counters in the west strip from the east
band, about 200 um away, and on ASAP7's M2 to M4 (20 to 46 ohm/um) such a
net needs a repeater every 60 to 80 um to stay under the slew limit. With no
rows in the channels the second pass left these nets unbuffered at up to
677 ps of slew. Counting the valids in the east band instead would still
send the counts over the same distance, so the channels would need
repeaters either way, and the RTL stays as it is. The global
placer is kept out of the column, and the channel rows are opened to the
repair steps after placement.

======================== ======================= ===============================================
Region                   Size (um)               Notes
======================== ======================= ===============================================
block                    236.6 x 314.0           aspect 1.33
west strip               44.0 x 314.0            ``u_map_ram`` and ``u_desc_ram`` at mid-height
slice                    186.6 x 68.0, four      48% utilization at floorplan
channels between slices  9.7, three              repeater rows only (limit 12)
east band                6.0 x 314.0             lane output and ``lane_ready`` buffers
======================== ======================= ===============================================

The table below counts the pins of each edge.

======== ======= ===================================================================
Edge     Pins    Ports
======== ======= ===================================================================
east     1,476   ``lane_*``, each within the height of the slice that drives it
west     346     ``fill_*``, ``desc_*``, ``clk_core`` and ``rst_core_n`` at mid-height,
                 the scan ports of slices 2 and 3 level with those slices
north    103     ``reg_*``, ``clk_reg``, ``rst_reg_n``, ``test_mode``, ``scan_en``,
                 the other scan ports
======== ======= ===================================================================

The east edge carries about four M4 tracks for each pin (314 um at a 48 nm
pitch for 1,476 pins).

The scan ports of the chains in slices 2 and 3 stand on the west edge, level
with the slices' own scan pins. From the north edge the path to slice 3
crosses 240 um of the block. The top's sign-off, which reads the slice's
timing view, passed it in mode func with 19.5 ps to spare, and flat timing,
which times it through the slice's own repeaters and clock tree, missed
setup on it by 16.2 ps (Closure by class, section 11.4).

8.2 Slice
---------

The slice core is sized for 48% utilization at floorplan, counted as the
standard-cell area after scan replacement (taps and fill excluded) plus the
macro area, over the core area. With 2,454 um2 of cells and 3,511 um2 of
macros (trial netlist of section 10) this gives a core of 185.6 x 67.0 um.

The six macros form one row across the western half. The value banks lie to
the west and the two bitmap SRAMs nearest the logic, because the chunk maps
start the critical path while the values are only needed at the gather. The
macros are placed in pairs whose pin edges face a shared channel, so the
western macro of each pair is mirrored. The macros block M1 to M4, so read data
crosses the row on M5 and M6 or in the cell-light routing strip of about 10 um
along the row's south side. Input registers and the write routes use the strip
along the north side. The match, select and gather logic fills the eastern
half in pipeline order, ending at the lane registers on the east edge.

Every slice port except the lanes is on the west edge, facing the top's
west strip. Beside the macro row the west edge is blocked up to M4, so the
write data (``wr_values``, ``wr_slot``, ``wr_operand``, ``wr_valid``) is
pinned on M4 within the north strip, and the remaining ports on M6 from the
top of the macro row up, clear of the reserve bands and the M6 supply straps.
The lanes and ``lane_ready`` are pinned on M4 along the east edge, lane 0
northmost. In the first pass the inputs were on the north edge over the macro
row, so that the top's write bus reached them only through the channels
between slices, where no buffer can stand, and the top's sign-off run of that
pass missed setup by 618 ps on those nets (First pass to GDS, section 4).

Slices route on M2 to M6 and the top on M2 to M7. M8 and M9 carry power only.
One third of the M6 tracks over each slice is reserved for the tile's weight
broadcast, as four evenly spaced horizontal M6 blockage bands that together
cover a third of the slice height. No slice signal or supply metal enters
them, and the slice LEF leaves them free.

9 Power
=======

The slice grid has M1 and M2 rails, M5 straps that cross every macro and land
on its M4 supply strips, and M6 straps outside the reserved bands, which are
the slice's supply pins. The top has M7 straps over the whole block, landing on
the slices' M6 pins, and M8 and M9 straps above them. Power enters from the
tile's bumps, modelled as VDD and VSS source points on the M9 straps under
16 um bumps at a 50 um pitch.

The VDD bumps lie on a 50 um grid and the VSS bumps on the same grid offset by
half a pitch in both directions, so each rail's bumps are 50 um apart. The
grids are aligned so that each bump column is centred on one M9 strap of its
rail, and each bump feeds three points on that strap, 6 um apart.

The static drop budget of 3% of the supply for each rail is shared between
the levels, because their drops add. A slice is allowed 1.0%, from its M6 pins
to its cells and macros, and the top 2.0%, from the bumps to the slice pins and
the top cells. Every SRAM is counted at 3 mW.

10 Sizes
========

The cell estimates of the plan are about 24,000 for each slice and 13,000 for
the top, and the ceilings in the limits are twice those. ``LANES`` is chosen
within 4 to 8 to come nearest 24,000 cells per slice. The first synthesis of
the slice at ``LANES`` = 8 gave 18,991 cells, and the LVT and RVT netlist
18,998 (17,921 without buffers and tie cells, 2,239 um2), so ``LANES`` stays at 8, the largest value allowed. The same
RTL at ``LANES`` = 4 gave 7,494 generic cells against 10,743 at 8. The top's own
logic came to 20,958 cells, 1.6 times its estimate and within its ceiling of
26,000. Most of the difference lies in the four slice queues of the
dispatcher and the completion table, about 2,400 flip-flops together.

The SLVT share is limited to 25% of the cells. Synthesis maps to LVT and RVT
only, since with SLVT allowed it took 34% of the slice's cells at equal area.
Flip-flops and clock buffers are LVT.

11 Kit update
=============

After closure the kit update bans the FA, HA and MAJ cells in every Vt and
every xp33 drive, and raises the wire capacitance per unit length by 12% on
M1 to M3 and 8% on M4 to M7. It is applied by script to a run-time copy of the
platform (router RC and extraction rules) and closed by ECO on the frozen
routed databases of both levels, with the same outline and limits. The base
design keeps placement room and setup margin for that step.
