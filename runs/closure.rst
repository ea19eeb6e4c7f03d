=====================
Closure by class
=====================

The third pass took the misses of the second pass (runs/second_pass.rst) one
class at a time, at both levels. Slack is at the SS corner with 5% derates
and 30 ps setup uncertainty unless a corner is named. The SRAM views are
typical only, so every figure through an SRAM is an estimate.

1 Slice pins beside the reserve bands
=====================================

The top's detailed route of pass2 left five M6 markers against the slice
abstract::

   Metal Spacing  M6  disp_chunk[6], disp_chunk[13], disp_chunk[27]
   Short          M6  wr_values[61], wr_values[63]

The new pin clearance item of the floorplan check, run on the placed slice
of pass2, listed 192 pins inside a band or closer than one free M6 track
(0.096 um): ``disp_chunk[6]`` on M6 0.032 um above band 3,
``wr_values[28]`` to ``wr_values[86]`` on M4 inside band 3, and the 132 east
lane pins on M4. The top router reached the write pins through the band's
open M6 and dropped a VIA67 inside it. The routed-top band check
(``make check-top-bands``) finds those two nets on the pass2 top::

   FAIL  top_bands.metal      6 shapes of 2 nets in a band: wr_values[61], wr_values[63]

Fix: every slice pin keeps off the bands, the M6 pins by two tracks and the
M4 pins on both edges by 0.25 um. On the new floorplan the item passes, the
closest pin being ``disp_chunk[6]`` at 0.160 um above band 3, and the
planted case ``pin_near_band`` is rejected under it alone.

2 Top setup into the map RAM
============================

Pass2 missed setup by 52.7 ps on 11 paths from ``u_fill/word[0]`` to
``u_fill/map_write_data``. The word count and the read pointer selected one
of eight 64-bit words of the beat buffer, so one count bit fanned out over
256 select inputs through a buffer tree before the port register. The
select is now a one-hot copy of the pointer and count, registered beside
them, and each bit selects 64 AND-OR inputs (RTL change in ``scu_fill``, the
top bench passes). In a trial top placement on the pass2 slice views the
worst setup slack was +0.4 ps after placement and the map-write paths had
left the list.

3 Top slew on the lane valids
=============================

Pass2 left 14 pins over the 320 ps slew limit. Five were the lane valids at
the event counters in the west strip::

   u_regs/u_core/lane_valid_seen[28]$_DFF_P_/D  320.00  677.02 -357.02 (VIOLATED)

Their nets ran 211 um from a BUFx16f in the east band along a channel
without rows. On ASAP7's M2 to M4 (20 to 46 ohm/um) such a net needs a
repeater every 60 to 80 um. The other nine were the write nets from the fill
distributor to the four slices, INVx2 into 45 fF over 230 um, which
``repair_design`` counted (``Found 59 slew violations``) and left unchanged.

Fix: the channels keep their rows for repeaters, the global placer is kept
out of the whole column and placement lifts that blockage before repair, and
the drivers of pins still over the limit after ``repair_design`` get the next
larger drive of their own function. The targets check now allows repeaters
only in the channels. In the trial placement the slew misses fell from 59 to
0, and global route reported none.

4 Flat timing's port reference
==============================

Flat timing reported input hold misses that sign-off at the top did not
show (func hold -49.0 ps at SS on ``desc_data[4]``, -34.4 ps at FF on
``fill_data[56]``). The constraints take the port budgets from the mean
clock arrival at the registers. Sign-off times the top with the slices as
models, so that mean is over the top's own registers. In ``sta`` the flat
session counted every clock pin, the slices' registers and the SRAMs
included, and the slices' registers are clocked about 100 ps earlier:

.. list-table:: Mean clock arrival in the flat session (pass2 top)
   :header-rows: 1

   * - Register set
     - SS (ps)
     - FF (ps)
   * - top's own (5,713)
     - 630.9
     - 360.7
   * - slices' (11,544)
     - 529.9
     - 306.1
   * - all (17,259)
     - 563.4
     - 324.2

With the top's own registers as reference, func hold at SS is +13.1 ps
(sign-off +12.8 ps) and at FF -1.6 ps on the one register path that
sign-off also reports. The planted case ``reference_over_slices`` restores
the old set and is rejected under the hold item with the old figures. The
cases ``short_period`` (now at FF, where setup passes) and
``hold_uncertainty`` each turn a passing item into a failing one.

With the right reference the flat session also shows setup misses inside
the slices that the slice models do not carry: 24 clock gate enables in
``u_output`` of three slices from ``lane_ready`` (-9.2 to -23.8 ps), one
scan input (-20.3 ps) and one reset (-2.7 ps). The gates are clocked ahead
of the slice's flops, and the top's flops are clocked about 100 ps after
the slices', so the lane budget of the slice is overrun.

5 Post-route ECO stage
======================

The ECO stage (repair on extracted wires, incremental route) had been kept
out of the chain since its detailed route stopped with a segmentation
fault in the first pass. Put back into the chain, it stopped the same way
on the slice, after the router's connectivity check had listed hundreds of
nets that the ECO never touched::

   Completing 30% with 341266 violations.
   Error: checkConnectivity break, net advance
   Segmentation fault

The stage extracted the routed block in the same session before it
repaired it, and extraction drops the router's patches from the wires (the
final stage writes its database ahead of extraction for that reason). The
incremental route then met every patch site as a violation. Extraction now
runs in a session of its own (``eco_extract.tcl``), which writes the SPEF
that the ECO reads, untouched cells are locked while the new ones are
legalised (955 changed nets fell to 471), and where the incremental route
still stops, ``eco_reroute.tcl`` routes the whole block again from the ECO's
database.

6 Slice clock tree
==================

The slice of pass3 left four clock pins at 65.5 ps of slew at TT (limit
60 ps) on one leaf of ``u_capture/u_hold_register`` group 1, and port skew
at 47.1 ps (limit 46.9 ps) on one write register flop. Distances read off
the routed slice showed the cause: 142 flops stood more than 15 um from
their leaf buffer, eight of that hold register group 55 um away (beside
another SRAM than the rest of the group) and the write register's
``value[40]`` 74 um away. Each hung on the end of a long leaf wire.

The insertion delay came from five parts, read on the latest and earliest
flops of pass3 at SS: the clock port's own driver into the 90 um wire to
the root at the centre of the sinks (87 to 99 ps), the root and two tree
levels (about 120 ps), BUFx2 chains ahead of the early clock gates to bring
their groups to the latest one (up to four, 80 ps), the gate (30 ps) and two
levels below it (60 ps).

Fixes: the flops more than 20 um from their leaf get a buffer of their own,
fed from the leaf's input (18 buffers for 50 flops), and the cells on the
clock port's net stand at its pin, so the root buffer drives the long wire.
The port's share fell to 40 to 46 ps and the latest gate group from 472.5 to
408.9 ps.

.. list-table:: Slice clock tree, SS
   :header-rows: 1

   * - Figure
     - pass3
     - pass4
   * - Flops after the tree stage (ps)
     - 452.5 to 528.2, mean 479.8
     - 370.9 to 441.9, mean 415.7
   * - Flops at the final stage, extracted (ps)
     - 418.2 to 494.1, mean 440.5
     - 366.8 to 467.0, mean 419.6
   * - Port skew, sign-off (ps)
     - 47.1 (limit 46.9)
     - 44.9
   * - Clock pins over 60 ps at TT, sign-off
     - 4
     - 0
   * - Clock latency, sign-off (ps)
     - not recorded
     - 392.6

At the final stage the gain is smaller than after the tree, 21 ps on the
mean. The latest flops are now those behind a far-sink buffer, which adds
about 48 ps after its leaf's input.

7 Top of pass4
==============

The top was built against the pass4 slice with the channel rows, the
upsized write drivers and the registered fill select. Its figures by stage
at SS:

.. list-table:: Top of pass4 by stage
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS at FF (ps)
     - Slew, capacitance, fanout misses
   * - placement
     - +6.3 (worst slack)
     - not timed
     - 0 (29 drivers upsized)
   * - clock tree
     - -25.0
     - -0.2
     - 0
   * - global route
     - -17.3
     - -1.6
     - 0
   * - detailed route, extracted
     - -1.3
     - -4.4
     - 6

The worst setup path after the tree and global route is ``lane_ready`` into
the slices' clock gate enables. The input budget counts from the top's
flops, which the top's tree balances to 674 ps at SS, while the slices'
flops see the clock at their pin (about 180 ps) plus their own insertion
(mean 420 ps), so the slices capture about 75 ps before the reference.
Extraction took the path to -1.3 ps. The top's leaf balancing goal (the
90th percentile of its leaves) and the tree builder's view of the slice's
insertion are the next pass's work.

The first detailed route left four M6 markers, no longer at pins beside
the bands but where top wires in the 1 um halo between the west strip and
the column end 0.19 um inside a slice's edge::

   Short          M6  wr_values[0]  (44.010, 139.712) - (44.203, 139.744), inst u_slice2
   Metal Spacing  M6  wr_values[46] (43.947, 202.560) - (44.010, 202.592), inst u_slice1

The ECO stage repaired 373 hold endpoints and 26 slew nets on extracted
wires (751 nets changed). Its incremental detailed route stopped as the
slice's had::

   [ERROR DRT-1231] Pin u_desc_queue/incoming\[62\]$_DFF_P_/SE does not have access point

At both levels the pin was a flop's scan enable (in the slice
``u_count/u_count_register/g_group[5].value[44]``). Which new cell took its
access was not read. The stage then routed the whole block again
(``eco_reroute.tcl``), which holds the repairs but not their margins: in
the slice the reroute left hold at +2.5 ps at FF and brought back 12 slew
misses on long input port nets. The next pass routes the blocked pin's net
again, as the tool notes suggest, before falling back to a whole reroute.

The whole route from the ECO's database ended with no marker, the four M6
markers of the first route included, and the routed-top band check finds no
top metal in a band (``make check-top-bands``: none of 6,018 M6, V5 and V6
shapes).

8 Sign-off and own checks of pass4
==================================

.. list-table:: Sign-off, pass4
   :header-rows: 1

   * - Level
     - Verdict
     - Open
   * - scu_slice
     - SIGNOFF OPEN, 27 checks pass
     - slew, 12 pins up to 468.1 ps on input port nets
   * - scu
     - SIGNOFF FAIL, 23 checks pass
     - setup -2.7 ps (1 endpoint), hold -3.5 ps at FF (13), slew (6 pins,
       345 ps), IR 11.1% against 2.0%, levels; routing, exceptions and
       removal in shift failed only on pending rows that were then removed

.. list-table:: Own checks, pass4
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, slice and top
     - pass, 2 chains (13 s) and 12 chains (210 s)
   * - Four-state check, RTL and netlists
     - pass
   * - Block targets
     - fail on channels: 14 cells of ``u_regs/u_core`` legalised into the
       channel rows between slices 1 and 2; SLVT 1.33%, aspect 1.327 and
       the rest pass
   * - Routed-top band check
     - pass, and its three planted cases are rejected
   * - Planted cases of flat timing, scan and four-state checks
     - all rejected under their own items (seven, five)
   * - Planted cases of the targets check
     - seven of eight rejected; ``cell_in_channel`` shows nothing while the
       channel item fails without it
   * - Flat timing
     - fail: func setup -17.1 ps at SS (``scan_in[4]`` into slice 2's scan
       input), func hold -4.5 ps at FF (``fill_data[239]``, as sign-off),
       shift hold -2.8 ps at FF, six endpoints without a check in mode
       shift (``core_live``, ``reset_seen``, the slices' reset flops)

The top's worst drop is read inside slices 2 and 3 (x = 137 um); how the
top grid reaches the slices' M6 supply pins has not been analysed yet. The flat setup miss is a scan input timed in
mode func over the column's length, and the unconstrained endpoints in
mode shift were not traced.

9 Fifth pass
============

9.1 ECO route
-------------

The slice's ECO stage stopped again on the same scan enable pin::

   [ERROR DRT-1231] Pin u_count/u_count_register/g_group\[5\].value\[44\]$_SDFF_PP0_/SE does not have access point

The route now takes the net of such a pin out and routes again, up to three
times, before the stage fails over to the whole reroute
(``flow/stages/eco_route.tcl``). In the slice the second route passed the
pin, but it ended with 410 markers that no iteration removed::

   364 violation type: Metal Spacing
    32 violation type: Short
     8 violation type: Lef58CutSpacingTable
     6 violation type: Lef58EolKeepOut

Each lay between one of 110 clock nets and an M1 or M2 rail, on wires that
the first route had left clean. The clock nets keep the double spacing rule
of the tree, which the incremental route applied to the pin shapes that the
first route had allowed. With the rules cleared on the ECO's database, the
same route ended in its first iteration with no marker. The ECO now clears
them before it routes.

9.2 Top power grid
------------------

Sign-off draws each slice's whole power (42.9 mW) at one node tied to the
slice's supply pins at its centre. The pass4 figure (11.1%) is that node:
the M6 pin segments carry current from the M7 straps at x = 133.2 and
144.0 um to x = 137.3 um, up to 5 mA each (``ir/VDD.current.csv``). In a
slice the current is drawn along the whole length of its eight M6 pins a
rail. The project's own check (``make check-ir-top``) places 280 taps a
rail on each slice's pins and shares the slice's power between them. Trials
on the pass4 database, with PSM and the bump sources of the limits:

.. list-table:: Top static drop, pass4 database
   :header-rows: 1

   * - Model and grid
     - VDD
     - VSS
     - Worst place
   * - each slice at one node, pass4 grid (sign-off run)
     - 11.1%
     - 10.2%
     - slice centres
   * - each slice at one node, pass5 grid (PSM trial)
     - 5.7%
     - not run
     - slice centres
   * - taps, pass4 grid (``check-ir-top``)
     - 3.56%
     - 3.55%
     - channel row at x = 43 um, slice 3's lowest VSS pin
   * - taps, pass5 grid (``check-ir-top``, pass4 placement)
     - 2.84%
     - 2.79%
     - channel row at x = 43 um

With every resistance taken out layer by layer, the worst place of pass4
(with the slices unloaded) owed almost all of its 16.2 mV to M1 and M2: the
14 cells of ``u_regs`` legalised into the channel row draw their current
along 0.018 um rails from the last M5 strap of the west strip. With the
slices loaded, M7 was worth 0.5 points and M8 and M9 0.7 points. The pass5
grid has M7 at 5.4 um and M8 and M9 at 12.5 um, and placement takes every
unit cell out of the channel rows (46 cells in the trial, none left after
five rounds).

9.3 Slice input edges
---------------------

Flat timing read -17.1 ps on ``scan_in[4]`` into slice 2 where the slice
model gave +47.3 ps. The model's constraints are scalars taken at an ideal
input edge, while the top drove that pin with a 323.5 ps edge, which slows
the slice's first buffer from about 25 to 80.6 ps. A placement estimate of
the top found most of the 876 slice input pins above 200 ps and 179 above
320 ps. An 80 ps transition limit on the model's inputs, with the slow view
taken at that edge, made the top's placement put 218 repeaters into the
mouth of the channel between slices 1 and 2, where the write pins that face
the SRAMs are reached (2 before). The trial's global route after the tree
overflowed there (838) and ``lane_ready`` reached ``u_regs`` 409 ps late. A
150 ps limit still put 158 repeaters there. The limit was taken out again,
and the slow edges at the slice pins stay open.

9.4 Top clock
-------------

After the tree the slices' flops saw the clock about 80 ps before the top's
registers at SS (slice pins at 173 to 207 ps plus 412 ps inside the slice,
top leaves at 675 ps). The ``lane_ready`` inputs, budgeted from the top's
registers, missed setup by 33.4 ps, while every path from a slice to the
top had 144.5 ps or more. Two BUFx12 ahead of each slice's clock pin (about
42 ps) gave +4.0 ps worst slack after the tree in a trial on the same
placement, with hold met at both corners.

9.5 ECO route, second change
----------------------------

On the fresh build the slice's incremental ECO route, with the rules
cleared, kept 717 markers instead (375 shorts, 200 end-of-line keep-outs,
mostly on the repaired input nets of ``u_input``), unchanged from the fifth
iteration to the 64th. The ECO now takes every signal wire out and routes
the block again in detail along the guides of its incremental global route.
That ended with no marker at both levels (slice: 21,970 nets, top: 28,788).
On the slice it also routed the clock nets again, and the write register's
group 1 came out later. Its leaf net takes 95.4 ps against 76.4 ps in the
incremental trial, and port skew rose to 59.2 ps. A trial that kept the
clock wires of the first route and routed only the signal nets (rules
cleared) made the clock later still (flops 379.7 to 501.2 ps, against 368.8
to 482.2 ps). The leaf net itself shows the cause: its buffer stands at
x = 23.6 um beside nine flops at x = 12 to 22 um, and it also drives the
tree builder's dummy load ``clkload118`` at x = 89.7 um. The 66 um stub to
that load sets the leaf's delay, and every route of it gives another
figure. The tree is to be built without dummy loads far from their leaf
in the next pass.

9.6 Sign-off and own checks of pass5
------------------------------------

Both levels were built by one ``make signoff`` from an empty build folder on
a fresh clone. It was stopped once after the slice's ECO gave 717 markers
and resumed after the change of section 9.5; the stages before the ECO kept
their stamps. The sign-off runs were repeated with ``--record`` once the
pending rows were updated.

.. list-table:: Sign-off, pass5
   :header-rows: 1

   * - Level
     - Verdict
     - Open
   * - scu_slice
     - SIGNOFF OPEN, 26 checks pass
     - hold -4.7 ps at FF (one SRAM data input), port skew 59.2 ps at SS
   * - scu
     - SIGNOFF OPEN, 27 checks pass
     - static drop 15.5% (VSS) and 11.3% (VDD), levels

Setup at the top is +4.0 ps and hold +2.2 ps at FF, with no slew miss; the
tree and the clock delay buffers of section 9.4 settled ``lane_ready``.
The worst drop of the top is no figure of sign-off's slice model. It lies
at the clock delay buffers of slice 2, which stand in the channel rows
beside ``u_desc_ram`` (y 155.5 to 157.7 um). The SRAM and its halo cut the
west strip's rows there, so those rails have no feed at their west end and
reach the grid only in the east band, 190 um away, through 0.018 um wide
M2. At the slice centres sign-off reads 4.0 to 5.7%; the own check, with
the slices' current spread through taps, reads at most 2.01% at the slice
pins.

.. list-table:: Own checks, pass5
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, slice and top
     - pass, 2 chains (11 s) and 12 chains (197 s)
   * - Four-state check, RTL and netlists
     - pass
   * - Block targets
     - pass: channels hold repeaters only, SLVT 1.31%, aspect 1.327
   * - Routed-top band check
     - pass, none of 6,252 M6, V5 and V6 shapes in a band
   * - Top static drop with taps (``make check-ir-top``)
     - fail, 15.61% VSS and 11.83% VDD in the channel rows above; slice pins up to 2.01%
   * - Flat timing
     - fail: func setup -52.0 ps at SS (``scan_in[7]`` into slice 3's scan
       input, a slow edge at the slice pin), hold -4.7 ps at FF (the slice's
       own miss), no endpoint untimed in either mode
   * - Planted cases
     - scan and four-state five of five, targets eight of eight, bands
       four of four, IR six of six rejected under their own items

The flat timing sessions of the make run stopped at their link item, which
counted the slices by name and also found the top's clock delay buffers
(``u_slice0_clock_delay_0``); counted by reference, the rerun gave the
figures above.

10 Sixth pass
=============

10.1 Slice clock tree without dummy loads
-----------------------------------------

The tree is built with ``-dont_use_dummy_load`` in the slice
(``flow/stages/cts.tcl``); the top keeps them. After the tree the slice's
flops lie at 370.6 to 442.7 ps at SS (mean 409.8 ps), against 412 ps mean in
pass5. The first sign-off run of the sixth pass (before the change of
section 10.2's last paragraph) read port skew 37.8 ps at SS against 46.9 ps
(59.2 ps in pass5) and clock latency 384.8 ps.

10.2 Slice hold margin
----------------------

The ECO now repairs hold with 20 ps of margin in the slice and 10 ps at the
top. The same first run read hold +11.1 ps at FF (-4.7 ps in pass5) and
setup +21.7 ps at SS (+23.5 ps). The cost was 3,569 hold buffers in its
netlist against 855 in pass5: cell area 3,045.5 um2 against 2,874.6 um2
recorded. That run also found three
slew misses::

   slew/func/SS  3 pins over; worst u_value_b0/wire1514/A 0.4223 ns (at most 0.32),
                 u_value_a0/hold2614/A 0.4111 ns (at most 0.32)

An INVx1 of ``u_input`` (``_431_``), the inverter that gives Q behind a
scan flop's QN, drove ``sram_write_values[56]``, whose loads are a hold
buffer beside it and a repeater 34 um away, through 25 fF after the whole
detailed route, some three times the wire of a direct route. Hold repair
had put its buffer on that net after the ECO's repair_design had sized it.

A second repair_design after the timing repair (slew margin 30%,
capacitance 20%), run from the same routed database, put repeaters on the
hold-repaired SRAM data nets and came out worse: hold -12.2 ps at FF,
setup +1.9 ps, and 18 pins over the slew limit, up to 521.6 ps, three of
them again on ``sram_write_values[61]``. It was taken out. Instead, before
its repair the ECO makes every INVx1 of the slice whose net spans more than
20 um an INVx2 (629 of them in that slice), and the slice's ECO and
everything after it were run again. With the 20 ps margin that run read
hold +5.4 ps and setup +13.7 ps at the stage's own report, but 76 pins over
the slew limit, up to 491.6 ps, now on the shared select nets into
``u_output``'s eight gather units.

Each of the three runs changed where the whole detailed route laid a few
long wires, and the misses moved with it; the margin of 20 ps on every
endpoint had tripled the hold buffers that the route had to pass. The
margin went back to 10 ps, and only the six SRAM clock pins of the slice
take 10 ps more of hold uncertainty during the hold repair, set back after
it, so that the SRAM data inputs, the one class that missed in pass5, are
repaired with 20 ps (``flow/stages/eco.tcl``). The INVx2 step stays. The
ECO then changed 2,349 nets (6,866 with the global margin), and the slice's
sign-off run read:

.. list-table:: Slice ECO, sixth pass, same routed database
   :header-rows: 1

   * - ECO
     - Setup SS
     - Hold FF
     - Slew misses at SS
     - Port skew SS
   * - hold margin 20 ps
     - +21.7 ps
     - +11.1 ps
     - 3, up to 422.3 ps
     - 37.8 ps
   * - hold margin 20 ps, second repair_design
     - +1.9 ps (stage report)
     - -12.2 ps (stage report)
     - 18, up to 521.6 ps (stage report)
     - not run
   * - hold margin 20 ps, INVx2 step
     - +13.7 ps (stage report)
     - +5.4 ps (stage report)
     - 76, up to 491.6 ps (stage report)
     - not run
   * - hold margin 10 ps, 20 ps at the SRAM inputs, INVx2 step
     - +22.8 ps
     - +4.3 ps
     - 2, up to 381.1 ps
     - 36.5 ps

The two slew misses of the last run are the enables of
``u_capture/u_hold_register``'s two clock gates, at x = 18 and 28 um, which
a BUFx2 repeater of the ECO (``wire2040``) at x = 110 um drives through
37 fF. Hold keeps 4.3 ps at FF, on the input path from ``wr_values[38]``
to the write register (0.7 ps short of the 5 ps that the slice keeps for
flat timing); the SRAM data inputs are no longer the worst.

10.3 SRAMs off the slice column
-------------------------------

The top's two SRAMs stand 6 um further west, so a strip of rows lies
between them and the slice column (``flow/scu/floorplan.tcl``). One pair
of the west strip's M5 straps falls in it and feeds the west end of the
rows of channel 1-2. A trial of the top on the pass5 slice (6 threads,
placement to global route) placed 2,317 cells in that strip, routed with
no overflow, and its own IR check on the global-route database (pass5
power, new instances given their master's mean) read 1.59% (VDD) at a
repeater in the middle of channel 1-2, where pass5 read 11.83%, and 2.00%
(VSS) at slice 3's lowest pin.

10.4 M8 and M9 at 2.0 um
------------------------

slice 3's lowest VSS pin lies 40 um south of the nearest VSS bump row. With
the top's M8 and M9 straps drawn 2.0 um wide, the widest the layers allow
(PDN-0107 at 3.0), the own check on the same trial's placement read 1.08%
there and 1.10% on VSS overall, 1.45% on VDD (slice pins 0.92%). The bump
sources were written again from the new grid (``make bump-sources``).

10.5 Slice input edges
----------------------

Each data input of the three slice views carries a 150 ps transition limit;
the views stay at the ideal edge (``flow/scu_slice/abstract.tcl``). In the
trial of section 10.3 the top's placement repair buffered 365 nets with
2,084 buffers, against 234 nets and 1,363 buffers in pass5, put 50 cells in
the rows of channel 1-2 (43 in pass5), routed with no overflow, and reached
-1.6 ps of setup at global route after repair (-9.0 ps in pass5). In the
make run the top's sign-off found no slew miss, with the slice input pins at
135.7 ps at worst, and flat timing passed in both modes at both corners
(func setup +7.4 ps at SS, where pass5 read -52.0 ps on ``scan_in[7]``).

10.6 Sign-off and own checks of pass6
-------------------------------------

Both levels were built by one ``make signoff`` from an empty build folder on
a fresh clone (commit 620087d). It was stopped three times at the slice's
ECO stage, after each change of section 10.2, and resumed; the stages
before that ECO kept their stamps, and no top stage had run. The top's
power grid change of section 10.4 was committed and pulled before the
top's first stage. The sign-off runs were repeated with ``--record`` once
the pending rows were updated, the top's into ``build/signoff/scu_record``
while the own checks ran.

.. list-table:: Sign-off, pass6
   :header-rows: 1

   * - Level
     - Verdict
     - Open or failed
   * - scu_slice
     - SIGNOFF OPEN, 27 checks pass
     - slew: two clock gate enables at 381.1 and 378.4 ps at SS (FAIL in the make run, before the pending row)
   * - scu
     - SIGNOFF FAIL, 27 checks pass (make run); SIGNOFF OPEN, 26 checks pass (``--record``, routing in the pending rows)
     - routing: two M6 spacing markers; ir ('tool:' row) and levels open

At the top, setup is +7.4 ps at SS and hold +7.0 ps at FF, with no slew
miss; the slice input pins stay within their new 150 ps limit (worst
135.7 ps, ``u_slice2/disp_b_slot[5]``). Port skew is 24.9 ps and clock
latency 593.3 ps (654.6 ps in pass5). Sign-off's drop is 5.09% (VDD) at
``u_slice2``'s centre node and 3.45% (VSS) at ``u_slice3``'s, where it
draws each slice's whole power; in pass5 those nodes read 4.0 to 5.7%,
and the channel rows 15.5%.

The two router markers lie at x = 43.947 to 44.010 um, y = 180.3 and
188.6 um, between ``net2595`` and ``u_slice1``'s M6 obstruction::

   rules/Metal_Spacing/M6: 2 ... inst:u_slice1 and net2595 at 43.978 180.304 um,
   net2595 and obstruction: at 43.978 188.624 um

``net2595`` joins the repeaters ``wire2607`` (y = 191.7 um), ``load_slew2606``
and ``wire2605`` (y = 111.2 um), a north-south run in the new strip west of
the slice column. The ECO's whole detailed route ended with these two
markers (``eco route eco_route: 2 violations left``), and the stage passes
such markers on to sign-off. Routing that net again alone, before the
final stage, is the next step; it was not run in this pass.

.. list-table:: Own checks, pass6
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, slice and top
     - pass, 2 chains (8 s) and 12 chains (164 s)
   * - Four-state check, RTL and netlists
     - pass
   * - Block targets
     - pass: channels hold repeaters only, SLVT 0.98% of the block's cells, aspect 1.327
   * - Routed-top band check
     - pass, none of 7,194 M6, V5 and V6 shapes in a band
   * - Top static drop with taps (``make check-ir-top``)
     - pass, 1.32% VDD (a decap in channel 1-2, x = 132.6 um) and 1.07% VSS (slice 3's lowest pin); slice pins up to 0.91% and 1.07%
   * - Flat timing
     - pass in both modes at both corners: func setup +7.4 ps at SS, func hold +7.0 ps at FF, no endpoint untimed
   * - Planted cases
     - scan and four-state five of five, flat eight of eight, targets eight of eight, bands three planted faults and a missing database, IR six of six rejected under their own items

The own checks ran as part of the make run, on the final databases above.

11 Seventh pass
===============

11.1 Touch-up after the ECO
---------------------------

The ECO stage repairs on the wires of the first detailed route and then
routes the whole block again, which is where the slice's last misses of
pass6 came from: the two clock gate enables behind a repeater that the
route had laid 90 um long, and hold on an input path that read +8.2 ps in
the flow's final report and +4.3 ps in sign-off. A touch-up stage now
follows the ECO at both levels (``flow/stages/touchup.tcl``, the procedure
``touch_up`` in ``flow/stages/eco_edit.tcl``). A session of its own
extracts the ECO's database; the stage then makes the driver of every pin
within 10% of the 320 ps limit the next larger drive of its kind, repairs
hold to 12 ps in the slice (6 ps at the top) and setup to 0 on those
parasitics, legalises the new and resized cells with every other cell
locked, and routes only the nets whose pins changed, and the nets that
carry the ECO route's markers, over the other wires. The clock nets' non-
default rules are cleared first, as in the kit ECO.

On a copy of the pass6 slice's ECO database (4 threads) the stage upsized
the enables' repeater step by step (five drivers in four rounds), left no
pin over 288 ps, inserted 289 hold buffers (292 endpoints under 12 ps,
worst +8.4 ps) and routed 581 changed nets; the detailed route found 296
markers in its first iteration and none after its fourth. The final
stage's report then read hold +10.3 ps at FF (+8.2 ps in pass6), setup
+14.4 ps at SS, and no slew, capacitance or fanout miss.

11.2 Router markers beside the slices
-------------------------------------

The two M6 markers of pass6 lie between ``net2595`` and ``u_slice1``'s M6
obstruction, 63 nm apart where the kit asks 72 nm of a wide obstruction
(the technology LEF sets USEMINSPACING OBS OFF). The net runs north-south
on the M5 track at x = 43.92 um, 90 nm west of the slice, and its M5 to M6
vias put their M6 enclosure there. Four attempts were made on a copy of
the pass6 top's ECO database:

.. list-table:: Marker trials on the pass6 top
   :header-rows: 1

   * - Trial
     - Markers
   * - ``net2595`` alone routed again (touch-up, 6 threads)
     - 2 after each of 34 iterations, at new places on the same track
   * - as above, with M5 and M7 blocked within 100 nm of each block's west and east edges for that route
     - 338 after the first iteration, on the wires already there; stopped
   * - as above, with an 80 nm M6 spacing rule on ``net2595`` instead
     - 2 after the first iteration; stopped for time
   * - as the first, with every net that has a wire within 2 um of a marker (161 nets) routed again too
     - 2 after 50 iterations, on the same track; stopped

The cause is the free M5 track next to the slice, which the router takes
for north-south runs in the strip west of the column. The top's placement
stage now blocks M5 and M7 within 100 nm of each slice's west and east
edges (``flow/scu/place.tcl``), before any route, so no wire of the top
stands on those tracks.

11.3 Kit ECO touch-up
---------------------

The top's kit ECO ran for the first time on the pass6 databases
(``make -f Makefile -f eco/kit_eco.mk eco-kit-top``, 4 threads, about 75 minutes).
It replaced 240 majority cells (184 MAJx2 in RVT, 56 in LVT) by AO222x2.
Timed with the updated extraction before any repair, the frozen top read
-11.9 ps of setup at SS, and -48.0 ps with the replacement cells in place;
after the repair and its whole route the session's own report read::

   kit timing kit_final: setup slow -8.3 ps, setup fast 166.9 ps, hold slow 13.5 ps, hold fast 7.9 ps
   electrical kit_final: 1 slew, capacitance or fanout violations
   kit repair: 2 violations after routing, 42.3 minutes

The kit repair session now writes its own database and SPEF, and a fourth
session (``flow/eco/kit_touchup.tcl``) runs the same touch-up on the
updated extraction before fill and hand-off. The kit ECO runs with 8
threads, as the flow's stages do.

11.4 Sign-off and own checks of pass7
-------------------------------------

The slice was built again from its touch-up stage and the top from its
placement, by make in the build folder of pass6's fresh clone at commits
71f21f2 to 572c362 (the stages' scripts did not change between those
commits; the later ones moved the touch-up into a shared procedure, whose
rerun wrote the slice's database byte for byte again). The sign-off runs
were made with ``--record`` once the pending rows were updated.

.. list-table:: Sign-off, pass7
   :header-rows: 1

   * - Level
     - Verdict
     - Open or failed
   * - scu_slice
     - SIGNOFF PASS, 28 checks pass (FAIL in the first run, on the stale pending row of pass6's slew misses)
     - none
   * - scu
     - SIGNOFF OPEN, 27 checks pass
     - routing: one M6 short; ir ('tool:' row)

The slice closes with setup +22.6 ps at SS, hold +5.9 ps at FF (the 5 ps
kept for flat timing is met), no slew miss, port skew 36.6 ps and clock
latency 384.1 ps. At the top, setup is +11.7 ps at SS and hold +8.0 ps at
FF, port skew 21.0 ps and latency 593.1 ps, and levels passes now that the
slice's whole run says PASS on the same GDS and RTL. Sign-off's drop reads
5.09% (VDD) and 3.45% (VSS) at the slices' centre nodes, as in pass6.

The router marker is a short on M6 between ``net2042`` and the top's band
obstruction over ``u_slice1``::

   rules/Short/M6: 1 ... net2042 and obstruction: at 44.075 174.928 um

``net2042`` drives ``u_slice2/wr_slot[2]`` from repeaters in the strip west
of the column, and its wire steps 129 nm over ``u_slice1``'s west edge on
M6 into a band. The main route ended with such markers on ``net2042`` and
``net6104`` (two to four through its last iterations, at x = 44.010 to
44.139 um), the ECO's whole route with one, and the touch-up's route of
that net alone kept it. With the M5 and M7 tracks beside the slice edges
blocked (section 11.2), the north-south nets of that strip step down from
M7 tracks over the slices' edge, and the M6 step lands in the slice's
outline. The blocked tracks traded pass6's two spacing markers for this
short; they stay in this build, and are the first change to revisit.

.. list-table:: Own checks, pass7
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, slice and top
     - pass, 2 chains (12 s) and 12 chains (167 s)
   * - Four-state check, RTL and netlists
     - pass
   * - Block targets
     - pass: channels hold repeaters only, SLVT 0.98% of the block's cells, aspect 1.327
   * - Routed-top band check
     - FAIL: 3 shapes of ``net2042`` in a band (the short above)
   * - Top static drop with taps (``make check-ir-top``)
     - pass, 1.21% VDD (a decap in channel 1-2) and 1.07% VSS (slice 3's lowest pin); slice pins up to 0.91% and 1.07%
   * - Flat timing
     - FAIL in func at SS: setup -16.2 ps and -11.2 ps (TNS -27.4 ps) from ``scan_in[7]`` and ``scan_in[6]`` to the SI pins of two ``u_slice3`` flops; every other item passes (func hold +21.4 ps at SS and +8.0 ps at FF, shift setup +5,419.8 ps)
   * - Planted cases
     - scan and four-state five of five, flat eight of eight, targets eight of eight, bands three planted faults and a missing database, IR six of six rejected under their own items

The worse of the two flat misses is the path from the top's ``scan_in[7]`` port across the
block (four repeaters, 244 ps) and through two repeaters inside slice 3
(``wire1008``, ``wire1007``, 102 ps) to a flop's scan input, captured at
521.8 ps against the top's 631.4 ps reference. In mode func ``scan_en`` is
held at 0, so that scan input is not captured; shift times the same path at
+5,419.8 ps. Sign-off of the top, which reads the slice as its model, does
not list it among its worst paths. No exception is written for it, since
none has a proof, and it stays a listed miss of flat timing (pass6: func
setup +7.4 ps).

11.5 Library update ECO of pass7
--------------------------------

``make eco-kit-slice`` and ``make eco-kit-top`` ran on the frozen
databases of section 11.4, with 8 threads (``runs/kit_eco.rst``). The slice
ECO took about 40 minutes with its views, the top's about 71.

.. list-table:: Sign-off of the ECO, pass7
   :header-rows: 1

   * - Level
     - Verdict
     - Open or failed
   * - scu_slice_eco
     - SIGNOFF PASS, 29 checks pass
     - none
   * - scu_eco
     - SIGNOFF OPEN, 28 checks pass
     - routing: the frozen top's M6 short of ``net2042``; ir ('tool:' row)

The ECO'd slice closes with setup +11.3 ps and hold +8.2 ps on the updated
extraction. The ECO'd top closes setup at +0.01 ps and hold at +6.3 ps,
with port skew 20.9 ps; its frozen comparison, levels, DRC and LVS pass,
and no withdrawn cell is left at either level.

.. list-table:: Own checks on the ECO databases, pass7
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, slice and top
     - pass, 2 chains (16 s) and 12 chains (189 s)
   * - Four-state check, netlists
     - pass
   * - Block targets
     - pass: SLVT 1.00% of the block's cells, 0.90% of the slice's
   * - Routed-top band check
     - FAIL: 3 shapes of ``net2042`` in a band, as in the frozen top
   * - Top static drop with taps
     - pass, 1.25% VDD and 1.07% VSS; slice pins up to 0.92% and 1.07%
   * - Flat timing with the updated SPEF
     - FAIL in func at SS: setup -8.6 ps from ``scan_in[7]`` to the same slice 3 scan input as in the frozen top; every other item passes (func hold +17.0 ps at SS and +6.3 ps at FF)
   * - Withdrawn cells (``make eco-kit-count``)
     - pass, none in either level's database or netlist

The first run of the top's drop check on the ECO refused the ECO'd
slice's sign-off report by its name; the check now takes the slice run's
name from make (``IR_TOP_SLICE_NAME``), and the row above is from its run
after that change.

12 Eighth pass
==============

12.1 M6 strips beside the slices
--------------------------------

Pass7's M5 and M7 blockages within 100 nm of each slice's west and east
edges (section 11.2) took four tracks a side from the north-south nets of
the strip west of the column, and one of them jogged onto an M7 track over
``u_slice1`` and down into a band (the M6 short of section 11.4). The
placement stage now blocks M6 instead, 100 nm wide beside each slice's west
and east edges, and leaves the M5 and M7 tracks there free for straight
wires. On the west edges the strip is open at each of the slice's 84 M6
pins, so that the pins can be reached.

The first run gave each opening 50 nm of clearance above and below its
pin. The strip is itself a wide obstruction, so the kit asks 72 nm, and the
detailed route ended its twentieth iteration with 226 M6 spacing markers,
all of them pin wires beside the strip::

   violation type: Metal Spacing
     srcs: obstruction:  net:disp_ready\[2\]
     bbox = (43.9100, 138.3360) - (44.0100, 138.3860) on Layer M6

That run was stopped, and the second gives each opening 100 nm. Its
routes ended as below; the pass7 short and its band shapes are gone.

.. list-table:: Router markers of the top, pass8
   :header-rows: 1

   * - Route
     - Markers at the end
   * - Detailed route (first run, 50 nm openings)
     - 226 after 20 iterations, stopped
   * - Detailed route
     - 5: M6 spacing and one M6 short, on ``disp_acc_base[34]`` and ``net2576``
   * - ECO, whole route from its guides
     - 2: M6 spacing, ``net2576``
   * - Touch-up, route of the marked nets
     - 2: M6 spacing, ``net2576``

Each of the markers left is a via on the M5 track 90 nm west of a slice,
whose M6 enclosure ends at x = 43.947 um, 63 nm from the slice's M6
obstruction at 44.010 um, where the kit asks 72 nm. The same shape made
pass6's two markers. ``net2576`` is a repeater net of ``u_slice1``'s
``wr_values[92]`` that runs north-south along the slice's west edge beside
its M6 pins, where the strip is open. The router lands the
via there, and its own check then reports it; neither blocked M5 and M7
tracks (pass7) nor blocked M6 outside the pins (pass8) kept every such via
away. A trial that routed the two nets again on a copy of the routed top,
with M5 and M7 blocked for that route within 100 nm of the edge over the
markers' heights, was stopped after one iteration (627 markers in the
whole block, 17 minutes at 4 threads) while the ECO ran beside it. It
had destroyed the nets' wires without an incremental global route, so they
had no guides. In the final top, the M5 and M7 tracks within 100 nm of
``u_slice1``'s west edge over its pins (y 215 to 232 um) carry wires of
nine nets besides ``net2576``, the slice's clock net among them, so a
blockage of those tracks would move them all.

12.2 Scan ports of slices 2 and 3
---------------------------------

Flat timing of pass7 missed setup in mode func on ``scan_in[7]`` and
``scan_in[6]``, which entered on the north edge and crossed 240 um of the
block to slice 3 (section 11.4). The top's sign-off read the same path with
+19.5 ps through the slice's timing view. Timed flat, the path arrives at
the slice's pin at 1,230.0 ps and at the flop's scan input at 1,418.1 ps,
and the flop's clock, through the slice's own tree with the early derate,
arrives at 1,459.3 ps. The slow view's setup constraint of
``scan_in[1]`` is -135.4 ps (fall), a scalar check, to which the SDC's
cell-delay derates do not apply.

The scan ports of the chains in slices 2 and 3 (``scan_in[7:4]``,
``scan_out[7:4]``) now stand on the west edge of the top, level with the
slices' own scan pins, so the path crosses only the west strip
(``flow/scu/floorplan.tcl``). The descriptor pins leave a gap around them,
and ``make check-targets`` expects them on the west edge.

12.3 Sign-off and own checks of pass8
-------------------------------------

The top was built again from its floorplan by make in the build folder of
pass6's fresh clone at commit 304fc92, and the slice from its touch-up
stage, whose rerun wrote the slice's database byte for byte again, so the
slice's final stage, views and sign-off of pass7 stand. The first run of
the top (commit 93e256e) was stopped in its detailed route (section
12.1). The top's sign-off was made with ``--record`` at commit 6553df1,
and the own checks were started with the commands of ``make
own-checks``' recipe.

.. list-table:: Sign-off of the top, pass8
   :header-rows: 1

   * - Level
     - Verdict
     - Open or failed
   * - scu
     - SIGNOFF OPEN, 27 checks pass
     - routing: two M6 spacing markers of ``net2576``; ir ('tool:' row)

Setup is +10.2 ps at SS and hold +4.0 ps at FF (+11.7 ps and +8.0 ps in
pass7), port skew 28.7 ps at SS against 46.9 ps, clock pin slew 26.3 ps at
TT, and latency 592.3 ps. DRC, LVS and levels pass. Sign-off's drop reads
5.09% (VDD) and 3.45% (VSS) at the slices' centre nodes, as in pass6 and
pass7.

.. list-table:: Own checks, pass8
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, slice and top
     - pass, 2 chains (21 s) and 12 chains (233 s)
   * - Four-state check, RTL and netlists
     - pass
   * - Block targets
     - pass: channels hold repeaters only, SLVT 1.00% of the block's cells, aspect 1.327, the scan ports of slices 2 and 3 on the west edge
   * - Routed-top band check
     - pass: none of 6,696 M6, V5 and V6 shapes in a band
   * - Top static drop with taps (``make check-ir-top``)
     - pass, 1.25% VDD (a decap beside ``u_slice1``) and 1.07% VSS (slice 3's lowest pin)
   * - Flat timing
     - pass: func setup +10.2 ps at SS, hold +14.2 ps at SS and +4.0 ps at FF; shift setup +5,455.3 ps, hold +19.9 ps (SS) and +8.6 ps (FF)
   * - Planted cases
     - scan and four-state five of five, flat eight of eight, targets eight of eight, bands three planted faults and a missing database, IR six of six rejected under their own items

Flat timing now passes in every mode and corner. The worst setup path in
mode func is inside ``u_dispatch`` (+10.2 ps), as in the top's own
sign-off. The placement and congestion pictures in ``runs/img`` were not
written again by this build and are pass7's; the routed pictures are
pass8's.

12.4 What was not run in pass8
------------------------------

The library update ECO was not run again. ``build/scu_eco`` holds pass7's
ECO'd top, made from pass7's frozen top, whose scan ports of slices 2 and
3 stood on the north edge and whose edges carried M5 and M7 strips; its
figures (section 11.5) belong to that top and not to pass8's. The slice's
ECO is unchanged, since the frozen slice is. ``make signoff`` was not run
as one command from an empty folder.
