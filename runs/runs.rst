==========
Run table
==========

Every run of the physical flow that decided something is listed below, with
its record. Slack is at the SS corner with 5% derates and 30 ps setup
uncertainty, on estimated wire parasitics, since no level is routed yet. The
SRAM views are typical only, so every figure through an SRAM is an estimate.

.. list-table:: Runs of the trial netlist
   :header-rows: 1

   * - Run
     - Level
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - trial-1
     - scu_slice
     - LVT, RVT, SLVT
     - global route
     - +112.1
     - 0
     - met (FF)
     - 0
     - not routed
     - 6,043
   * - trial-1
     - scu
     - LVT, RVT, SLVT
     - placement
     - -177.4
     - -178.3
     - -69.6 ps (FF)
     - not run
     - not routed
     - 56,409
   * - trial-2
     - scu
     - LVT, RVT, SLVT
     - placement
     - -44.9
     - -1,090.7
     - met (FF)
     - not run
     - not routed
     - 56,533
   * - trial-3
     - scu_slice
     - LVT, RVT
     - global route
     - +125.5
     - 0
     - met (FF)
     - 0
     - not routed
     - 6,157
   * - trial-3
     - scu
     - LVT, RVT
     - placement
     - -36.9
     - -166.8
     - met (FF)
     - not run
     - not routed
     - 56,300
   * - trial-4
     - scu
     - LVT, RVT
     - placement
     - -27.9
     - -101.2
     - met (FF)
     - not run
     - not routed
     - 56,262
   * - trial-5
     - scu_slice
     - LVT, RVT
     - global route
     - +123.0
     - 0
     - met (FF)
     - 0
     - not routed
     - 6,169
   * - trial-5
     - scu
     - LVT, RVT
     - placement
     - +1.2
     - 0
     - met (FF)
     - not run
     - not routed
     - 56,256

The areas are the placer's design area (standard cells and macros; at the top
the four slices count as macros). Hold is the placer's fast-corner figure
before any hold repair. Records: ``trial_netlist.rst``.

The first pass to GDS is listed below. Its figures are on extracted
parasitics from sign-off where the stage is "sign-off", and on the flow's own
estimates otherwise. Records: ``first_pass.rst``.

.. list-table:: Runs of the first pass
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - pass1-a
     - scu_slice
     - clock tree (stopped)
     - not reached
     - not reached
     - not reached
     - not routed
     - not routed
     - not reached
   * - pass1-b
     - scu_slice
     - clock tree (RSZ-0060)
     - not reached
     - not reached
     - 3,149 endpoints
     - not routed
     - not routed
     - not reached
   * - pass1-c
     - scu_slice
     - GDS, sign-off
     - +31.7
     - 0
     - +0.6 ps (FF)
     - 0
     - 0 router markers, deck clean
     - 6,300
   * - pass2
     - scu_slice
     - GDS, sign-off
     - +39.3
     - 0
     - +0.8 ps (FF)
     - 0
     - 0 router markers, deck clean
     - 6,327
   * - pass1
     - scu
     - GDS, sign-off
     - -618.0
     - -25,170 (103 endpoints)
     - -35.7 ps (SS)
     - 0 (global route)
     - 0 router markers, deck clean
     - 56,818

Area is standard-cell area after the tree and repair plus the macros (at the
top the four slices count as macros).

The second pass is listed below, with the same conventions. Its trial of the
top against a clock-tree slice view stopped at global route, and the second
top run (registers moved, counter logic not) at the end of detailed route.
Both are described in the record. Records: ``second_pass.rst``.

.. list-table:: Runs of the second pass
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - pass3
     - scu_slice
     - GDS, sign-off
     - +33.0
     - 0
     - +0.2 ps (FF)
     - 0
     - 0 router markers, deck clean
     - 6,357
   * - pass2-trial
     - scu
     - global route
     - -160.2
     - -2,261.4
     - -12.7 ps (FF)
     - 0
     - not routed
     - not kept
   * - pass2-b
     - scu
     - detailed route
     - -222.5 (global route)
     - -1,279.6
     - met
     - 0
     - 5 router markers (M6, at slice pins)
     - not kept
   * - pass2
     - scu
     - GDS, sign-off
     - -52.7
     - -230.8 (11 endpoints)
     - -1.6 ps (FF)
     - 0 (global route)
     - 5 router markers (M6, at slice pins)
     - 56,759

The third pass closed the misses by class (record: ``closure.rst``). Its
trial of the top ran on the pass3 slice views through global route, to try
the channel rows and the fill select before the new slice existed.

.. list-table:: Runs of the third pass
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - pass4
     - scu_slice
     - GDS, sign-off
     - +41.8
     - 0
     - +2.5 ps (FF)
     - 0
     - 0 router markers, deck clean
     - 6,390
   * - pass4-trial
     - scu
     - global route
     - -16.3
     - -83.5
     - -0.4 ps (FF)
     - 0
     - not routed
     - not kept
   * - pass4
     - scu
     - GDS, sign-off
     - -2.7
     - -2.7 (1 endpoint)
     - -3.5 ps (FF)
     - 0
     - 0 router markers, deck clean
     - 56,554

The fifth pass took both levels through one ``make signoff`` from an empty
build folder (record: ``closure.rst``, section 9). The slice's trials ran
on the main build, the top's trials on copies of its placement.

.. list-table:: Runs of the fifth pass
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - pass5-eco-incremental
     - scu_slice
     - ECO, incremental route
     - +21.9 (final)
     - 0
     - met (FF)
     - 0
     - 410 router markers (clock nets against rails)
     - not kept
   * - pass5-trial-limit
     - scu
     - global route
     - -409.2 (before repair)
     - -2,095.8
     - not reached
     - 838
     - not routed
     - 56,297 (placement)
   * - pass5-trial-clock
     - scu
     - clock tree
     - +4.0
     - 0
     - met (FF)
     - not routed
     - not routed
     - 56,728
   * - pass5
     - scu_slice
     - GDS, sign-off
     - +23.5
     - 0
     - -4.7 ps (FF)
     - 0
     - 0 router markers, deck clean
     - 6,416
   * - pass5
     - scu
     - GDS, sign-off
     - +4.0
     - 0
     - +2.2 ps (FF)
     - 0
     - 0 router markers, deck clean
     - 56,744

The sixth pass took both levels through one ``make signoff`` from an empty
build folder on a fresh clone, resumed three times at the slice's ECO stage
(record: ``closure.rst``, section 10). The top's trials ran on copies of the
pass5 build with 6 threads; the slice's ECO variants are runs of the make
chain on the same routed slice. The WNS and hold of the ECO variants are
sign-off's where a sign-off run was made, else the stage report's.

.. list-table:: Runs of the sixth pass
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - pass6-trial-sram
     - scu
     - global route
     - -1.6 (after repair)
     - -1.6
     - met (FF)
     - 0
     - not routed
     - 56,769 (clock tree)
   * - pass6-eco-margin20
     - scu_slice
     - GDS, sign-off
     - +21.7
     - 0
     - +11.1 ps (FF)
     - 0
     - 3 slew misses, routing clean
     - cells 3,045.5
   * - pass6-eco-second-repair
     - scu_slice
     - GDS, stage report
     - +1.9
     - 0
     - -12.2 ps (FF)
     - 0
     - 18 slew misses
     - not kept
   * - pass6-eco-invx2
     - scu_slice
     - GDS, stage report
     - +13.7
     - 0
     - +5.4 ps (FF)
     - 0
     - 76 slew misses
     - not kept
   * - pass6
     - scu_slice
     - GDS, sign-off
     - +22.8
     - 0
     - +4.3 ps (FF)
     - 0
     - 2 slew misses, routing clean
     - cells 2,867.7
   * - pass6-kit
     - scu_slice (ECO'd)
     - GDS, sign-off
     - +12.4
     - 0
     - +4.6 ps (FF)
     - 0
     - clean, SIGNOFF PASS
     - cells 2,875.9
   * - pass6
     - scu
     - GDS, sign-off
     - +7.4
     - 0
     - +7.0 ps (FF)
     - 0
     - 2 router markers (M6, beside u_slice1), deck clean
     - cells 4,472.1

The seventh pass added the touch-up stage after the ECO at both levels and
the blocked tracks beside the slices at the top, and ran the library
update ECO of both levels under make (record: ``closure.rst``, section 11,
and ``kit_eco.rst``). It was built by make in the sixth pass's fresh-clone
build folder, brought to the new commits: the slice from its touch-up
stage on, the top from its placement on (its floorplan was written again
with the same content, and its power grid kept its stamp). The trials ran
on copies of the pass6 databases with 4 or 6 threads.

.. list-table:: Runs of the seventh pass
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - pass7-trial-touchup
     - scu_slice (pass6 ECO database)
     - final, stage report
     - +14.4
     - 0
     - +10.3 ps (FF)
     - 0
     - 0 markers, no slew miss
     - 289 hold buffers added
   * - pass7-trial-markers
     - scu (pass6 ECO database)
     - touch-up route, four variants
     - not timed
     - not timed
     - not timed
     - 0
     - 2 to 338 markers (closure, section 11.2)
     - not kept
   * - pass7
     - scu_slice
     - GDS, sign-off
     - +22.6
     - 0
     - +5.9 ps (FF)
     - 0
     - clean, SIGNOFF PASS
     - cells 2,888.8
   * - pass7-kit
     - scu_slice (ECO'd)
     - GDS, sign-off
     - +11.3
     - 0
     - +8.2 ps (FF)
     - 0
     - clean, SIGNOFF PASS
     - cells 2,898.5
   * - pass7
     - scu
     - GDS, sign-off
     - +11.7
     - 0
     - +8.0 ps (FF)
     - 0
     - 1 router marker (M6 short in a band beside u_slice1), deck clean
     - cells 4,490.9
   * - pass7-kit
     - scu (ECO'd)
     - GDS, sign-off
     - +0.01
     - 0
     - +6.3 ps (FF)
     - 0
     - 1 router marker (the frozen top's short), deck clean
     - cells 4,509.2

The eighth pass (closure record, section 12) built the top again from its
floorplan in the same build folder, with 8 threads; the slice's touch-up
ran again and wrote the same database, so the slice rows of pass7 stand.
The first run of the top was stopped in its detailed route.

.. list-table:: Runs of the eighth pass
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - pass8-openings-50nm
     - scu
     - detailed route, iteration 20, stopped
     - +11.3 (global route)
     - 0
     - met (global route)
     - 0
     - 226 router markers (pin wires beside the M6 strip)
     - not kept
   * - pass8
     - scu
     - GDS, sign-off
     - +10.2
     - 0
     - +4.0 ps (FF)
     - 0
     - 2 router markers (M6 spacing of ``net2576`` beside u_slice1), deck clean
     - cells 4,472.6

The ninth pass (closure record, section 13) is the release build: one
``make -j2 signoff`` on a fresh clone at commit 987a8fb with an empty build
folder, 8 threads a stage, and the top's ECO finished in the same folder
(section 13.3). A trial beside it routed the marked net of the release
top again on a copy, with 4 threads.

.. list-table:: Runs of the ninth pass
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - pass8-trial-openings
     - scu (pass8 touch-up database)
     - detailed route of 167 nets, M5 and M7 blocked at the pin openings
     - not timed
     - not timed
     - not timed
     - 0
     - 0 markers
     - not kept
   * - pass9
     - scu_slice
     - GDS, sign-off
     - +21.7
     - 0
     - +10.9 ps (FF)
     - 0
     - clean, SIGNOFF PASS
     - cells 2,926.1
   * - pass9-kit
     - scu_slice (ECO'd)
     - GDS, sign-off
     - +12.9
     - 0
     - +12.1 ps (FF)
     - 0
     - clean, SIGNOFF PASS
     - cells 2,932.8
   * - pass9
     - scu
     - GDS, sign-off
     - +14.9
     - 0
     - +6.5 ps (FF)
     - 0
     - 2 router markers (M6 short and spacing of ``net3397`` beside u_slice1), deck clean
     - cells 4,502.3
   * - pass9-trial-marker
     - scu (release build's final database)
     - detailed route of 3 nets, M5 and M7 blocked over the marker, stopped at iteration 27
     - not timed
     - not timed
     - not timed
     - 0
     - 2 markers, moved to y = 182.8 um
     - not kept
   * - pass9-kit
     - scu (ECO'd)
     - GDS, sign-off
     - -6.6
     - -10.0
     - +9.1 ps (FF)
     - 0
     - 2 router markers (the frozen top's), deck clean
     - cells 4,516.2

The tenth pass (closure record, section 14) judged the edge blocks by
global routes alone and by one detailed route trial on copies of the
release build's databases, with 4 threads, and was then built by make in a
copy of the release build's folder, 8 threads a stage (section 14.3).

.. list-table:: Runs of the tenth pass
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - pass10-trial-gr (four runs)
     - scu (release build's tree database)
     - global route, edge treatments of section 14.1
     - not timed
     - not timed
     - not timed
     - 0
     - not routed
     - not kept
   * - pass10-trial-edge
     - scu (release build's final database)
     - detailed route of 220 nets with the new edge blocks
     - not timed
     - not timed
     - not timed
     - 0
     - 0 markers, band check pass
     - not kept
   * - pass10
     - scu
     - GDS, sign-off
     - +12.3
     - 0
     - +7.0 ps (FF)
     - 0
     - 0 router markers, deck clean
     - cells 4,504.1
   * - pass10-kit-swaps
     - scu (ECO'd, touch-up with pin swaps)
     - GDS, sign-off stopped after its slack and routing items
     - -4.0 (sign-off -3.95)
     - -4.0
     - +7.8 ps (FF, stage report)
     - 0
     - 0 router markers
     - not kept
   * - pass10-kit
     - scu (ECO'd)
     - GDS, sign-off
     - +11.3
     - 0
     - +8.2 ps (FF)
     - 0
     - 0 router markers, deck clean
     - cells 4,519.6

The eleventh pass (closure record, section 15) is one ``make -j2 signoff``
on a fresh clone at commit 5020459 with an empty build folder, 8 threads a
stage, which built all four configurations without a stop.

.. list-table:: Runs of the eleventh pass
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - pass11
     - scu_slice
     - GDS, sign-off
     - +21.7
     - 0
     - +10.9 ps (FF)
     - 0
     - 0 router markers, deck clean
     - cells 2,926.1
   * - pass11-kit
     - scu_slice (ECO'd)
     - GDS, sign-off
     - +12.9
     - 0
     - +12.1 ps (FF)
     - 0
     - 0 router markers, deck clean
     - cells 2,932.8
   * - pass11
     - scu
     - GDS, sign-off
     - +12.2
     - 0
     - +7.5 ps (FF)
     - 0
     - 0 router markers, deck clean
     - cells 4,509.0
   * - pass11-kit
     - scu (ECO'd)
     - GDS, sign-off
     - +11.9
     - 0
     - +6.1 ps (FF)
     - 0
     - 0 router markers, deck clean
     - cells 4,524.3

The twelfth pass (closure record, section 16) tried the top's tree stage
on copies of the eleventh pass's placed database, 8 threads a run, and was
then built by ``make -j2 signoff`` at commit a203f0e in a copy of the
eleventh pass's build folder, 8 threads a stage. Its top databases equal
the tenth pass's.

.. list-table:: Runs of the twelfth pass
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - pass12-trial-tree (twelve runs)
     - scu (eleventh pass's placed database)
     - tree stage, whole or in parts (section 16.1)
     - not compared
     - not compared
     - not compared
     - not routed
     - not routed
     - not kept
   * - pass12-trial-slice-tree
     - scu_slice (eleventh pass's placed database)
     - tree stage with the separate last session (section 16.1)
     - not compared
     - not compared
     - not compared
     - not routed
     - not routed
     - not kept
   * - pass12-trial-shared-tail
     - scu_slice (twelfth pass's folder)
     - tree stage with its last part in one file, then stopped in detailed route (section 16.1)
     - not compared
     - not compared
     - not compared
     - not compared
     - stopped
     - not kept
   * - pass12
     - scu
     - GDS, sign-off
     - +12.3
     - 0
     - +7.0 ps (FF)
     - 0
     - 0 router markers, deck clean
     - cells 4,504.1
   * - pass12-kit
     - scu (ECO'd)
     - GDS, sign-off
     - +11.3
     - 0
     - +8.2 ps (FF)
     - 0
     - 0 router markers, deck clean
     - cells 4,519.6

The thirteenth pass (closure record, section 17) builds both levels from an
empty build folder on a new machine, with the register port and queue
mends and the top's M6 corridors (commits 4bd9075 to ad7a848), 8 threads a
stage.

.. list-table:: Runs of the thirteenth pass
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - pass13
     - scu_slice
     - GDS, sign-off
     - +22.6
     - 0
     - +5.9 ps (FF)
     - 0
     - 0 router markers, deck clean
     - cells 2,888.8
   * - pass13-kit
     - scu_slice (ECO'd)
     - GDS, sign-off
     - +11.3
     - 0
     - +8.2 ps (FF)
     - 0
     - 0 router markers, deck clean
     - cells 2,898.5
   * - pass13
     - scu
     - GDS, sign-off
     - +7.7
     - 0
     - +4.3 ps (FF)
     - 0
     - 0 router markers, deck clean
     - cells 4,900.6
   * - pass13-kit
     - scu (ECO'd)
     - GDS, sign-off
     - +10.2
     - 0
     - +4.9 ps (FF)
     - 0
     - 0 router markers, deck clean
     - cells 4,916.7
   * - pass13-trial-slice-tree
     - scu_slice (copy of the pass13 placed database)
     - tree stage with its last part in a session of its own
     - not compared
     - not compared
     - not compared
     - not routed
     - not routed
     - database equal to pass13's

The fourteenth pass (closure record, section 18) tried an own reset branch
for each slice in the top's ECO stage, on the thirteenth pass's build
folder, 8 threads a stage. The branch was taken back out of the flow.

.. list-table:: Runs of the fourteenth pass
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - pass14-branch-1 (cfa67d6)
     - scu
     - touch-up extraction, stopped (ODB-0390, buffers left on the root cell)
     - not compared
     - not compared
     - not compared
     - not compared
     - 0 router markers
     - not compared
   * - pass14-branch-2 (2f9a0a5)
     - scu
     - GDS; flat timing failed its annotation (branch nets without wires)
     - +4.5 (flat)
     - 0
     - +5.6 ps (FF, flat)
     - not compared
     - not run
     - not compared
   * - pass14-branch-3 (489d194)
     - scu
     - GDS, sign-off FAIL (one slew miss); library update ECO stopped (RSZ-0074)
     - +9.0
     - 0
     - +4.0 ps (FF)
     - not compared
     - 0 router markers, deck clean
     - cells 4,902
   * - pass14-slice-eco-check
     - scu_slice (scratch copy of the route)
     - ECO stage
     - not compared
     - not compared
     - not compared
     - not compared
     - not compared
     - database equal to pass13's

The fifteenth pass (closure record, section 19) redoes the top from its ECO
stage with each slice's reset input on a repeated branch of its own, and
the top's library update ECO with no rebuffering in its touch-up (commit
8f42d72), 8 threads a stage. The slices are the thirteenth pass's.

.. list-table:: Runs of the fifteenth pass
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - pass15-first-signoff
     - scu
     - GDS, sign-off FAIL on levels (slice GDS streamed again, slices read at 0 W)
     - +6.8
     - 0
     - +2.5 ps (FF)
     - not compared
     - 0 router markers, deck clean
     - cells 4,902.3
   * - pass15-slice
     - scu_slice and scu_slice (ECO'd), new GDS
     - sign-off PASS, 28 and 29 checks
     - +22.6, +11.3
     - 0
     - +5.9 ps, +8.2 ps (FF)
     - not compared
     - 0 router markers, deck clean
     - cells 2,888.8, 2,898.5
   * - pass15
     - scu
     - GDS, sign-off OPEN (ir)
     - +6.8
     - 0
     - +2.5 ps (FF)
     - not compared
     - 0 router markers, deck clean
     - cells 4,902.3
   * - pass15-kit
     - scu (ECO'd)
     - GDS, sign-off OPEN (ir)
     - +10.1
     - 0
     - +6.0 ps (FF)
     - not compared
     - 0 router markers, deck clean
     - cells 4,918.9
