=====================
Library update by ECO
=====================

The library update (requirements, "Kit update by ECO") withdraws the
full-adder, half-adder and majority cells and every xp33 drive, and raises
wire capacitance by 12% on M1 to M3 and 8% on M4 to M7. This record covers
the sixth pass, in which the ECO was run on the slice only. Every figure
comes from the fresh clone's build folder of that pass (commit ff1bb31 for
the flow, aeb1e6a for the pending rows), made by
``make -f Makefile -f eco/kit_eco.mk eco-kit-slice`` on the frozen slice
that ``make signoff`` had built there, with 4 threads.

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

.. list-table:: Slice before and after the ECO, sixth pass
   :header-rows: 1

   * - Figure
     - Frozen slice
     - Frozen slice, updated extraction
     - ECO'd slice
   * - Withdrawn cells (``count_banned.py``, database and netlist)
     - 112 MAJx2 (100 R, 12 L)
     - 112
     - 0
   * - Setup at SS, stage report
     - +14.4 ps
     - +6.3 ps
     - +5.4 ps
   * - Hold at FF, stage report
     - +8.2 ps
     - +7.8 ps
     - +7.1 ps
   * - Slew misses, stage report
     - 2
     - 2
     - 0
   * - Sign-off
     - SIGNOFF OPEN (slew, 2 pins)
     - not run
     - SIGNOFF PASS, 29 checks
   * - Setup and hold at sign-off
     - +22.8 ps SS, +4.3 ps FF
     - not run
     - +12.4 ps SS, +4.6 ps FF
   * - Port skew, clock latency at SS
     - 36.5 ps, 383.9 ps
     - not run
     - 44.4 ps, 405.5 ps
   * - Cell area
     - 2,867.7 um2
     - not run
     - 2,875.9 um2

The update cost the slice 8.1 ps of setup before any repair. The ECO
replaced each MAJx2 by the AO222x2 of its flavour (``flow/eco/kit_replace.tcl``,
11.7 minutes), routed the 390 nets that lost their wires, and then repaired
design and timing on the updated extraction and routed every net again from
its guides (``flow/eco/kit_repair.tcl``, 25.4 minutes), with no router
marker. That repair also removed the frozen slice's two slew misses.
``signoff run signoff/scu_slice_eco.toml --record`` said SIGNOFF PASS
(29 checks pass; antenna, rebuilt, levels, faults and record not
applicable, the last because this run wrote the level's first record).

3 Top
=====

The top's ECO (``make -f Makefile -f eco/kit_eco.mk eco-kit-top``) was not
run in the sixth pass, and ``make signoff`` does not yet build either ECO.
