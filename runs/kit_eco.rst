=====================
Library update by ECO
=====================

The library update (requirements, "Kit update by ECO") withdraws the
full-adder, half-adder and majority cells and every xp33 drive, and raises
wire capacitance by 12% on M1 to M3 and 8% on M4 to M7. This record covers
the seventh pass, in which ``make eco-kit-slice`` and ``make eco-kit-top``
ran the ECO of both levels, with 8 threads, on the frozen databases that
the same build folder held (the pass6 fresh clone, brought to commit
572c362 and built again from the slice's touch-up stage on; section 11 of
the closure record). The sixth pass had run it on its slice alone, and on
its top as a trial (closure record, section 11.3). The eighth pass built
the frozen top again (closure record, section 12) and did not run the ECO
on it, so the top's figures below belong to the seventh pass's frozen top.

1 Kit update
============

``make kit-update`` (``scripts/kit_update.py``) writes a run-time copy of
the platform's router RC and extraction rules under ``build/kit_update``.
Its report, for the record::

   Layer     Factor         Old R         Old C         New C
   M1          1.12   7.04175E-02   1.00000E-10   1.12000E-10
   M2          1.12   4.62311E-02   1.84542E-01   2.06687E-01
   M3          1.12   3.63251E-02   1.53955E-01   1.72430E-01
   M4          1.08   2.03083E-02   1.89434E-01   2.04589E-01
   M5          1.08   1.93005E-02   1.71593E-01   1.85320E-01
   M6          1.08   1.18619E-02   1.76146E-01   1.90238E-01
   M7          1.08   1.25311E-02   1.47030E-01   1.58792E-01

   Extraction rules, fF/um: fringe + 2 x coupling at the first spacing of the first width
   Layer     Factor           Table   Spacing     Old C     New C  Values  Sum ratio
   M1          1.12         UNDER 2     0.018    0.2088    0.2339     185    1.12000
   M2          1.12   OVERUNDER 1 3     0.018    0.1957    0.2192     331    1.12000
   M3          1.12   OVERUNDER 2 4     0.018    0.2018    0.2260     416    1.12000
   M4          1.08   OVERUNDER 3 5     0.024    0.2243    0.2422     514    1.08000
   M5          1.08   OVERUNDER 4 6     0.024    0.2267    0.2448     546    1.08000
   M6          1.08   OVERUNDER 5 7     0.024    0.2488    0.2687     562    1.08000
   M7          1.08   OVERUNDER 6 8     0.024    0.2754    0.2974     496    1.08000
   M8          1.00   OVERUNDER 7 9      0.04    0.2224    0.2224       0    1.00000
   M9          1.00  OVERUNDER 8 10      0.04    0.2253    0.2253       0    1.00000

2 Slice
=======

The table below gives the frozen slice of pass7, the same database timed
with the updated extraction, and the ECO'd slice.

.. list-table:: Slice before and after the ECO, seventh pass
   :header-rows: 1

   * - Figure
     - Frozen slice
     - Frozen slice, updated extraction
     - ECO'd slice
   * - Withdrawn cells
     - 112 MAJx2 (100 R, 12 L)
     - 112
     - 0 (``make eco-kit-count``)
   * - Setup at SS, stage report
     - +14.4 ps
     - +6.4 ps
     - +4.7 ps
   * - Hold at FF, stage report
     - +10.3 ps
     - +11.0 ps
     - +12.0 ps
   * - Sign-off
     - SIGNOFF PASS, 28 checks
     - not run
     - SIGNOFF PASS, 29 checks
   * - Setup and hold at sign-off
     - +22.6 ps SS, +5.9 ps FF
     - not run
     - +11.3 ps SS, +8.2 ps FF
   * - Port skew, clock latency at SS
     - 36.6 ps, 384.1 ps
     - not run
     - 44.5 ps, 406.8 ps
   * - Cell area, power
     - 2,888.8 um2, 42.7 mW
     - not run
     - 2,898.5 um2, 42.9 mW

The update cost the slice 8.0 ps of setup before any repair. The ECO
replaced each MAJx2 by the AO222x2 of its flavour (``flow/eco/kit_replace.tcl``,
7.2 minutes) and routed the 390 nets that lost their wires over the others,
with no marker. The repair session (``flow/eco/kit_repair.tcl``, 16.4
minutes) sized and buffered 26 nets on the updated extraction and routed
every net again from its guides, with no marker; the touch-up session
(``flow/eco/kit_touchup.tcl``, 7.6 minutes) then upsized one driver for
slew, inserted 51 hold buffers and routed the 101 changed nets, with no
marker. ``signoff run signoff/scu_slice_eco.toml --record`` said SIGNOFF PASS
(29 checks pass; antenna, rebuilt, levels, faults and record not
applicable).

In the sixth pass the same ECO, without its touch-up session, gave
SIGNOFF PASS with setup +12.4 ps and hold +4.6 ps.

3 Top
=====

The top's ECO reads the ECO'd slice's views. The table below gives the
frozen top of pass7, the same database timed with the updated extraction and
the ECO'd slice's views, and the ECO'd top.

.. list-table:: Top before and after the ECO, seventh pass
   :header-rows: 1

   * - Figure
     - Frozen top
     - Frozen top, updated extraction
     - ECO'd top
   * - Withdrawn cells
     - 240 MAJx2 (184 R, 56 L)
     - 240
     - 0 (``make eco-kit-count``)
   * - Setup at SS, stage report
     - +12.8 ps
     - -30.6 ps
     - 0.0 ps
   * - Hold at FF, stage report
     - not listed
     - +7.3 ps
     - +6.3 ps
   * - Sign-off
     - SIGNOFF OPEN, 27 checks (routing, ir)
     - not run
     - SIGNOFF OPEN, 28 checks (routing, ir)
   * - Setup and hold at sign-off
     - +11.7 ps SS, +8.0 ps FF
     - not run
     - +0.01 ps SS, +6.3 ps FF
   * - Port skew, clock latency at SS
     - 21.0 ps, 593.1 ps
     - not run
     - 20.9 ps, 605.4 ps
   * - Router markers
     - 1 (M6 short, ``net2042``)
     - not routed
     - 1 (the same net and kind)
   * - Cell area, power
     - 4,490.9 um2, 191.7 mW
     - not run
     - 4,509.2 um2, 192.5 mW

The update cost the top 43.4 ps of setup before any repair, on its worst
endpoint, ``scan_out[7]`` in mode func (+12.8 ps to -30.6 ps), whose path
leaves slice 3 through the ECO'd slice's scan output; the next two
endpoints read -5.8 ps and -3.1 ps (``u_regs/u_core/pair_step``). The replacement
(27.0 minutes) took setup to -46.5 ps. The repair session (27.8 minutes)
repaired setup to 0.0 ps and inserted 95 hold buffers, and its whole route
left one marker; the touch-up (15.8 minutes) inserted 6 hold buffers and
routed that net again, which kept its marker. The frozen comparison
(``[frozen]`` of ``signoff/scu_eco.toml``) passes: outline, ports, pins,
pin order and clock tree are the frozen top's. The ECO'd top closes setup
with nothing to spare, and stays open on the same short as the frozen top
and on sign-off's ir item ('tool:').

4 Count of withdrawn cells
==========================

``make count-banned`` on the frozen databases of pass7 fails, as it must:
112 MAJx2 in the slice and 240 at the top, in both database and netlist.
``make eco-kit-count`` on the ECO'd databases passes with none at either
level.

.. list-table:: Withdrawn cells, pass7
   :header-rows: 1

   * - Level
     - Frozen (database, netlist)
     - ECO'd (database, netlist)
   * - scu_slice
     - 112, 112
     - 0, 0
   * - scu
     - 240, 240
     - 0, 0

5 Release build
===============

The release build (closure record, section 13.3) ran the ECO of both levels
again, on its own frozen databases: the slice within ``make -j2 signoff``,
and the top by ``make eco-kit-top`` in the same folder after that run had
stopped. Both frozen levels held the same withdrawn cells as in pass7 (112
and 240 MAJx2), and both ECO'd levels hold none. The setup figures of the
stage reports are below.

.. list-table:: Setup at SS through the ECO, release build (stage reports)
   :header-rows: 1

   * - Level
     - Frozen, updated extraction
     - After the replacement
     - After the repair
     - After the touch-up
   * - scu_slice
     - -0.2 ps
     - -0.2 ps
     - +11.4 ps
     - +11.4 ps
   * - scu
     - -7.7 ps
     - -57.2 ps
     - -9.0 ps
     - -6.6 ps

Against the frozen sign-off figures (+21.7 ps and +14.9 ps) the update cost
the slice about 22 ps and the top about 23 ps of setup before any repair.
The slice's repair (14.8 minutes) and touch-up (6.5 minutes) left no router
marker, and ``signoff run signoff/scu_slice_eco.toml --record`` said
SIGNOFF PASS with 29 checks: setup +12.9 ps, hold +12.1 ps, port skew
42.8 ps. The top's replacement took 15.5 minutes and its repair 27.4
minutes, whose whole route left the frozen top's two markers of
``net3397``. The touch-up (17.4 minutes) repaired slew and
hold and routed that net again, which kept its markers, and left setup at
-6.6 ps. ``signoff run signoff/scu_eco.toml --record`` said SIGNOFF FAIL
with 27 checks passing: setup -6.6 ps on two endpoints of slice 2's
selector in ``u_dispatch`` (closure record, section 13.4), hold +9.1 ps,
port skew 29.0 ps, the two router markers, and the ir item open. The
frozen comparison passes, and no withdrawn cell is left at either level.

6 Tenth pass
============

The tenth pass (closure record, section 14.3) ran the ECO again on its own
frozen top, whose placement and routes had changed, and repeated the
slice's touch-up, whose script had changed, with the same result as in the
release build. The frozen top again held 240 MAJx2 (184 RVT, 56 LVT), all
replaced by AO222x2. The setup figures of the top's stage reports are below.

.. list-table:: Setup at SS through the top's ECO, tenth pass (stage reports)
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Minutes
   * - Frozen, updated extraction
     - -8.3 ps
     -
   * - After the replacement
     - -54.0 ps
     - 15.2
   * - After the repair and its whole route
     - -7.0 ps
     - 22.5
   * - After the touch-up with pin swaps (first run)
     - -4.0 ps
     - not kept
   * - After the touch-up without pin swaps
     - +11.3 ps
     - 14.3

Against the frozen top's sign-off figure (+12.3 ps) the update cost about
21 ps of setup before any repair. Every route of the ECO ended without a
marker. The first touch-up swapped three pins on slice 3's selector count
and read +10.4 ps, and the route left the path as it was (closure record,
section 14.2). Without pin swaps the touch-up's repair upsized one cell, changed the Vt of eight,
inserted one buffer and cloned one gate, read +10.7 ps, and the route and
extraction that followed agreed within a picosecond.

7 Eleventh pass
===============

The eleventh pass (closure record, section 15) built both frozen levels
and both ECOs by one ``make signoff`` from an empty folder, with the
scripts of the tenth pass. The slice again held 112 MAJx2 and the top 240,
all replaced by AO222x2. The setup and hold figures of the stage reports
are below.

.. list-table:: Stage reports of the ECO, eleventh pass
   :header-rows: 1

   * - Stage
     - Slice setup (SS)
     - Slice hold (FF)
     - Top setup (SS)
     - Top hold (FF)
   * - Frozen, updated extraction
     - -0.2 ps
     - +10.8 ps
     - -3.8 ps
     - +8.1 ps
   * - After the replacement
     - -0.2 ps
     - +10.9 ps
     - -69.4 ps
     - +7.9 ps
   * - After the repair and its whole route
     - +11.4 ps
     - +11.1 ps
     - -4.3 ps
     - +3.0 ps
   * - After the touch-up
     - +11.4 ps
     - +12.1 ps
     - +11.9 ps
     - +6.1 ps

Sign-off read +12.9 ps of setup and +12.1 ps of hold at the slice, and
+11.9 ps and +6.1 ps at the top, with 0 withdrawn cells in either level's
database and netlist. Against the frozen top's sign-off figure (+12.2 ps)
the update cost 16.0 ps of setup before any repair. Every route of the ECO
ended without a marker.
