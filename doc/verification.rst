==================================
Oregano-SCU top-level verification
==================================

1 Testbench
===========

The top-level testbench drives ``scu`` through its ports alone and judges
every output against its own reference model. It was written from the
Oregano-SCU interface specification, without the RTL. The block is
instantiated once, as ``dut``, with no parameter override, and the bench
reads nothing inside it.

The bench is a class (``scu_bench``) that holds the model, the drivers, the
monitors and the runs. It reaches the ports through two interfaces, one for
inputs and one for outputs. The files are listed below.

.. list-table:: Testbench files
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``tb/scu_tb.sv``
     - top module, block instance and clocks
   * - ``tb/scu_tb_if.sv``
     - input and output interfaces
   * - ``tb/scu_tb_pkg.sv``
     - bench class and run selection
   * - ``tb/scu_tb_model.svh``
     - memory model, expected words, scoreboard, counters
   * - ``tb/scu_tb_agents.svh``
     - port drivers, monitors, assertions, register master
   * - ``tb/scu_tb_traffic.svh``
     - fibers, descriptors, waiting for completion
   * - ``tb/scu_tb_tests.svh``
     - the runs of section 4
   * - ``tests/cases/*.case``
     - directed cases with their expected words
   * - ``tests/cases/top_cases.list``
     - case files read by run ``edges``
   * - ``tests/run_bench.sh``
     - standalone build and run of every run
   * - ``tb/ICGx1_ASAP7_75t_R.sv``
     - clock gate cell model, used by the standalone build and the proof
   * - ``tests/coverage/scu_tag_queue_bound.sv``, ``.sby``
     - proof of the tag queue bound of the dispatch selector (section 8)

Inputs change an eighth of a ``clk_core`` period after the edge (half a
nanosecond after a ``clk_reg`` edge), and outputs are sampled at the edge, so
the bench behaves the same on RTL and on zero-delay netlists. Reset edges are
moved off clock edges for the same reason. Random choices come from the
bench's own generator, seeded by ``+seed``.

2 Reference model and judgement
===============================

The model follows every transferred fill beat into a copy of the map RAM and
of the chunk slots. At the transfer of a descriptor it computes, for each
slice, the ordered list of lane words that the descriptor must produce, from
the memory contents at that edge. Fill beats transferred at the same edge are
applied first. Each transferred word is compared with the head of its
slice's list, lane by lane (A value, B value and index of every valid lane),
and its valid lanes must be the lowest ones of the slice.

The bench accepts freedom only where the specification gives it:

* Words of different slices are matched independently of each other.
* Ready signals may be low at any time, except that ``fill_ready`` and
  ``desc_ready`` must rise within twelve edges of the release of
  ``rst_core_n``.
* The commit edge of a register access is not visible, so a counter read
  must lie between the bench's own count at the rise of ``reg_req`` and its
  count at ``reg_ack``. A clear is taken to fall anywhere in that window.
* A slot written in the eight cycles before a ``clk_core`` reset, or offered
  while it is low, holds either content after it. Expected words then carry
  every possible alternative, and the observed word must equal one of them.
  Every map is written again after such a reset.
* An access cut by a ``clk_core`` reset may end normally or as an abort.
  A read must then return its value with ``REG_STATUS.ABORT`` at 0, or 0 with
  ``ABORT`` at 1. A write of ``CONTROL.HOLD`` cut by the reset must leave
  ``CONTROL`` at 0, so it is never performed again. An acknowledge that comes
  more than five ``clk_reg`` cycles after the reset must be an abort. This
  limit is the bench's own reading, because a reset of the minimum length
  lasts four ``clk_reg`` cycles and must be seen in the ``clk_reg`` domain
  within it.
* Run ``reg_abort`` is stricter. The specification gives no time by which a
  ``clk_core`` reset is seen in the ``clk_reg`` domain, so the run takes an
  access whose ``reg_ack`` has not risen when ``rst_core_n`` falls as not
  acknowledged, and it must end as an abort. An access requested after the
  fall may end as an abort or be performed after the reset while it is
  requested within four ``clk_core`` cycles and two ``clk_reg`` cycles of the
  fall, which the bench takes as their sum (13.75 ns at the nominal clocks).
  A later request must be performed.
* An access cut by a ``clk_reg`` reset is never acknowledged and is performed
  whole or not at all. A clear of ``FILL_BEATS`` is judged by reading the
  counter back after a known number of beats. A request held high across the
  reset must see no ``reg_ack`` in the 24 ``clk_reg`` cycles after the release,
  and the bench then lowers it.
* ``STATUS.DESC_RESERVED`` is judged once its descriptor is complete, since
  the specification gives no time for it to be set.

Fibers are only written again once ``DESC_COMPLETED`` covers every descriptor
that reads them, as ordering rule 2 requires. A word that arrives when none is
expected, a word that differs, or a word still missing when the block is idle
fails the run.

3 Assertions
============

The assertions below are active in every run. Each failure prints a line that
starts with ``BENCH FAIL``.

.. list-table:: Assertions
   :header-rows: 1
   :widths: 85 15

   * - Assertion
     - Section
   * - No fill, descriptor or lane transfer at an edge with ``rst_core_n`` low, and no ``reg_ack`` with ``rst_reg_n`` low
     - 8.1
   * - ``fill_ready`` and ``desc_ready`` up within twelve edges of the release of ``rst_core_n``
     - 8.1
   * - A held word keeps its valid lanes and their contents
     - 5.1
   * - Valid lanes are the lowest ones of the slice, at most ``LANES``
     - 5.1
   * - No unknown value on a control output after reset
     - 8.1
   * - ``reg_ack`` rises only with ``reg_req`` high, once a request, and falls only after ``reg_req``
     - 6.1
   * - ``reg_rdata`` is 0 when a write is acknowledged
     - 6.1
   * - ``DESC_COMPLETED`` never decreases and never passes ``DESC_ACCEPTED``
     - 5.3
   * - In run ``core_reset``, every slice shows a word seven edges after the end of the ``DESC_COMPLETED`` read that covers a descriptor with one chunk pair in that slice, while its ``lane_ready`` has been low since before the reset
     - 5.2, 5.3

The check for unknown values has no effect in the two-state simulators that
run the bench, and it is kept for four-state runs.

The check on held slices in run ``core_reset`` bounds the read edge from the
outside. A complete descriptor has read its chunk maps before the commit edge
of the read that reports it, and the commit edge lies before ``reg_ack``. Since
no word of the slice has been shown since the reset, its output is not full,
and the first word must be valid within six edges of the read. The bench also
takes it as given that a slice whose output is empty reads one chunk pair
while ``lane_ready`` is low, which the specification does not state. A
descriptor that is still not complete after 3,000 cycles fails the run,
because the check cannot be made without its completion.

4 Runs
======

Each run is selected by ``+test=NAME`` and optionally ``+seed=N``. Several
names separated by commas run in turn in one simulation. Sign-off takes at most
twelve runs, so ``design.json`` runs ``reg_abort`` after ``min_reset`` and
``backtoback`` and ``random_rate`` after ``rotate``. The runs and the
specification sections that they cover are listed below.

============ ====================================================================== ===============
Run          Covers                                                                 Sections
============ ====================================================================== ===============
workload     256 descriptors over sixteen fibers per operand, every pair of fibers    5.2, 5.3
             once, 16 chunks per class in each fiber (about 32 matching chunks per
             pair and a few matches per chunk); all preloaded under
             ``CONTROL.HOLD`` and released; ``lane_ready`` held at 1; prints the
             sustained rate and fails below 3,800
rotate       matches per class rotating (8,4,4,4), (4,8,4,4) and on, preloaded and   5.2
             released; prints its rate
mapburst     bursts of map beats to unused pairs and two fibers written while         3.3, 9 rules
             descriptors run, with its rate; then a descriptor right behind the       1, 3, 4
             map beat it needs, at the end and at the start of a burst, and two
             beats to one pair
lanes        random ``lane_ready`` per slice with slot writes to the same slices;    5.1, 9 rule 4
             fiber sets swapped once ``DESC_COMPLETED`` covers them
reuse        ``lane_ready[2]`` held low behind a descriptor with 32 slice 2 pairs;   5.3, 9 rule 2
             descriptors that match in one slice only; ``DESC_COMPLETED`` polled
             and completed fibers refilled at once with fewer bits; then slice 2
             let go one word at a time under descriptors of six slice 2 pairs,
             with a poll after each word and every B fiber rewritten and used
             again as soon as its descriptor is counted complete
core_reset   ``clk_core`` reset in mid-traffic with beats, descriptors and a         8.1, 8.2
             register access in progress, once with ``lane_ready[1]`` dropped
             while slice 1 streams; a map beat, a
             reserved descriptor and a read of ID in the first cycle after it;
             traffic again over the slots kept through the reset; a reset with
             every slice held on two words, slot writes offered from the
             release, and a descriptor of one pair per slice whose words must
             show with ``lane_ready`` still low
reg_reset    ``clk_reg`` reset in mid-traffic with a read in progress and a read      8.3
             in the first cycle after it; then a reset in every ``clk_reg`` cycle
             of a clear of ``FILL_BEATS``, with the request held or dropped
min_reset    resets of the minimum length (four ``clk_reg`` cycles), ``clk_core``     8.1, 8.2, 8.3,
             alone, ``clk_reg`` alone and both, started in every ``clk_reg``          7.3
             cycle of an access and at eight ``clk_core`` phases, over random
             traffic; ``REG_STATUS.ABORT`` cleared once by a ``clk_reg`` reset;
             a read requested in a ``clk_core`` reset and held high across a
             ``clk_reg`` reset that comes before the ``clk_core`` reset ends
illegal      slot writes of 9 to 32 bits and map beats with bits 10:6 set, to a       3.1, 4, 7.2
             fiber then read; chunks of exactly eight bits; ``FILL_ILLEGAL`` W1C;
             a reserved bit at each of positions 47 to 63 behind a held slice,
             with completed fibers refilled at once; ``DESC_RESERVED`` W1C
registers    ID, ``CONTROL``, RO, RC and W1C behaviour, ``reg_addr[1:0]``,            6, 7
             unmapped addresses and aliases, counters during and after traffic,
             ``HOLD``, ``BUSY``, and a queue of exactly 256 descriptors under
             ``HOLD``; ``LANE_STALLS`` read every 2,048 cycles with every slice
             held, until it passes 0x30000
edges        the directed case files; maps 0 and 127; a slot base that wraps past     3.2, 4, 9
             255; eight matches per chunk pair; the last values of one operand
             on the first lanes; ``acc_base`` wrap and
             ``acc_shift`` 0 and 12 to 15; zero-match descriptors and chunk pairs
             without a common coordinate; a slot write at the edge of the
             descriptor that reads it; two writes to one slot; two rounds of
             dense chunk pairs in every slice, with every match count from one
             to eight at every start bit and the spare bits of one operand just
             below the matches, so that every lane meets every position and
             the value indices reach their top values
random       fills, refills, descriptors, register reads, illegal map beats and      all
             ``lane_ready`` mixed at random
reg_abort    a write of ``CONTROL.HOLD`` with ``rst_core_n`` falling from 3 ns      6.1, 7.3, 8.2
             before to 3 ns after the rise of ``reg_req``, in steps of 50 ps and
             for the minimum length; the request raised 0.4 ns after the edge at
             which the previous ``reg_ack`` is seen low, as the first access after
             a ``clk_reg`` reset, and as the first after both resets; one
             ``reg_ack``, and ``REG_STATUS.ABORT`` set and ``CONTROL`` at 0 when
             the reset falls first; then requests raised 0.3 to 24.3 ns into a
             reset and resets that fall while the previous access ends
backtoback   56 descriptors of one fiber pair offered at every edge to an idle      4, 5.2
             block, each with eight chunk pairs of one word per slice;
             ``desc_ready`` must stay 1 and no slice may go more than two edges
             between two words; then 300 descriptors of 8, 16 and 32 matching
             chunks, equal in every class, offered at every edge; prints the three
             rates and fails below 3,800 with 32 matching chunks
random_rate  twelve fibers per operand, every chunk non-empty with probability one  5.2
             half and holding 1 to 8 values; 250 descriptors over random pairs
             (about 32 matching chunks), preloaded under ``CONTROL.HOLD`` and
             released; ``lane_ready`` held at 1; prints its rate and the bound set
             by its busiest slice, without a limit
============ ====================================================================== ===============

5 Figures
=========

The workload run prints ``FIGURE chunk_pairs_per_kcycle N``: the chunk pairs
of all descriptors, counted by the bench's model, per 1,000 ``clk_core``
cycles. The window starts at the ``clk_core`` edge at which ``reg_req`` rises
for the write that clears ``CONTROL.HOLD`` and ends at the edge of the last
lane word. Every chunk pair in this run has at least one match, so the last
word follows the last chunk read, and the window is longer than the one from
release to the last completion. The count is checked equal to ``CHUNK_PAIRS``
read over the register port. The run also prints the bound set by its busiest
slice, and ``FIGURE window_start_ns`` and ``FIGURE window_end_ns`` for the
power window. Runs ``rotate`` and ``mapburst`` print
``FIGURE rotate_chunk_pairs_per_kcycle`` and
``FIGURE mapburst_chunk_pairs_per_kcycle`` in the same way, without a limit.
Run ``random_rate`` prints ``FIGURE random_chunk_pairs_per_kcycle`` over the
same window, and ``FIGURE random_bound_chunk_pairs_per_kcycle``, the chunk
pairs of the run per 1,000 chunk pairs of its busiest slice.

Run ``backtoback`` counts from the edge of the first descriptor transfer to
the edge of the last lane word, since no ``CONTROL.HOLD`` write starts it. It
prints ``FIGURE backtoback_8_chunk_pairs_per_kcycle``,
``FIGURE backtoback_16_chunk_pairs_per_kcycle`` and
``FIGURE backtoback_chunk_pairs_per_kcycle`` for 8, 16 and 32 matching chunks.
Only the last is held to 3,800, since the rate of section 5.2 is given for
about 32 matching chunks.

Every run prints ``FIGURE cycles``, the ``clk_core`` cycles it took.

6 Running
=========

``tests/run_bench.sh`` takes the RTL, the bench files, the include folders,
the runs and the ``clk_core`` period from ``design.json``, the description that
sign-off reads. It builds the bench with Verilator into ``build/bench/`` (four
build jobs), adding the clock gate cell model, and runs every run with
``+period_ns`` appended. It prints each run's verdict, time and last line, and
exits non-zero if any run fails. A run passes when its last line before the
simulator's closing report is ``BENCH PASS`` and no line reads ``BENCH FAIL``
or ``%Error``. Each run must be started from the repository root, because run
``edges`` reads ``tests/cases/``. The clock gate cell model must stay out of
``design.json``, since sign-off brings its own cell models.

The proofs of section 8 are run from the repository root with SymbiYosys,
as ``make ci-proof`` does. The tag queue proof
(``tests/coverage/scu_tag_queue_bound.sby``) has two tasks on ``abc pdr``.
Task ``bound`` must pass, and task ``bound_four`` is expected to fail, which
SymbiYosys reports as a pass. The proof of the completion entry's resolved
bit (``tests/coverage/scu_dispatch_resolved.sby``) has two tasks on smtbmc
with z3 (k-induction at depth 4), ``slice`` and ``table``, which must pass,
and two that are expected to fail on ``abc bmc3``, ``slice_short_reset`` and
``table_free_done``. It takes about 5 s.

7 Limits
========

The following are not judged by the bench:

* Counter wrap at 32 bits, which no short run reaches.
* The exact rules of section 6.2 at the commit edge. Reads and clears are held
  to bounds, and a write of 1 to a sticky bit at the edge of its event is not
  produced on purpose.
* The six-edge latency of section 5.2 in general, which needs the internal
  read edge. The slice carries its own assertion for it, and the bench checks
  it only from outside, in the held-slice case of run ``core_reset``. The
  slice's assertions are judged only once a reset has been seen, since the
  netlist simulations start from a random state.
* The time from a descriptor transfer to its first read, and the time from a
  register request to its acknowledge, which the specification leaves open.
* The rate of section 5.2 for random fiber pairs. Run ``random_rate`` prints
  it with the bound set by its busiest slice, and passes on correct words
  whatever the rate. Random pairs do not spread their chunk pairs evenly over
  the classes, so the busiest slice alone keeps most draws below 3,800. Run on
  its own with seeds 1 to 30, it gave 3,458 to 3,789 chunk pairs per 1,000
  cycles against bounds of 3,507 to 3,893, and three of the bounds reached
  3,800.
* Words split by ``LANES`` below eight. The model supports the split, but the
  build has eight lanes, so no run produces one.
* Scan ports, which stay at 0.

8 Mutant survivors
==================

The mutant check was run on the present bench and RTL as ``signoff run
signoff/scu.toml --only mutants`` with its default draw and with
``--seed 2``, ``--seed 3`` and ``--seed 4``. Every draw passes its bars. The
results are listed below.

.. list-table:: Mutant draws
   :header-rows: 1
   :widths: 20 40 40

   * - Draw
     - All modules
     - Control logic
   * - default
     - 29 of 30 caught
     - 20 of 20 caught
   * - 2
     - 28 of 30 caught
     - 20 of 20 caught
   * - 3
     - 28 of 30 caught
     - 18 of 20 caught
   * - 4
     - 29 of 30 caught
     - 19 of 20 caught

Survivors that were given a better test are caught in their draws, and the
run that catches them is named. The ones marked not reachable change nothing
that the Oregano-SCU interface specification defines. The dense chunk pairs
of run ``edges`` were added for the lane selectors, whose mutants act at one
lane and one position. None of these draws left such a survivor that can be
reached.

The slice's own configuration, ``signoff/scu_slice.toml``, draws its
mutants from the slice's modules and judges them with the same bench. Its
default draw catches 29 of 30 and 18 of 20 in control logic. Its survivors
are the lane 7 index bit of ``scu_slice_select.sv:77`` (below, draw 2) and
the two reset mutants of ``scu_slice_input.sv:143`` (draw "slice").

The survivors and their outcomes are listed below.

.. list-table:: Mutant survivors
   :header-rows: 1
   :widths: 30 8 62

   * - Mutant
     - Draw
     - Outcome
   * - ``scu_slice_output.sv:64``, slice 1 skid entry not cleared by reset
     - default
     - caught by run ``core_reset``: reset with every slice held on two words, then no word of slice 1 shows while ``lane_ready`` is low
   * - ``scu_dispatch_complete.sv:61``, entry 1 cleared by a done of any tag
     - 3
     - caught by run ``reuse``: the descriptor at entry 1 is counted complete before its slice 2 reads, and its words carry the rewritten B chunks
   * - ``scu_slice_register.sv:41``, reset value of a select stage bit (slice 3)
     - default
     - not reachable: the bit reaches only lanes whose ``lane_valid`` is 0, because the register is loaded with every valid word
   * - ``scu_slice_register.sv:41``, reset value of an output register bit (slice 1)
     - 3
     - not reachable: the bit is ``lane_b`` of lane 7 with ``lane_valid`` at 0, and it is replaced at the first edge after the reset
   * - ``scu_slice_select.sv:77``, lane 7 B value index bit 1 stuck at 1 (slice 1)
     - 2
     - not reachable: lane 7 is valid only with eight matches, and then every B bit is a match, so its value index is always 7
   * - ``scu_slice_input.sv:143``, ``disp_ready`` not cleared by reset
     - slice
     - not reachable: the input queue is empty from the first reset edge, so the mutant raises ``disp_ready`` during the reset and in the first cycle after it, one cycle before the design. The dispatcher's ``disp_valid`` is 0 through the reset and rises only for a pair of a descriptor accepted after it, many cycles later
   * - ``scu_slice_input.sv:143``, ``read_done`` not cleared by reset
     - slice
     - not reachable: the queue's head is cleared at the first reset edge, so no read issues from the second edge on, and ``read_done`` is 0 from the third. A reset lasts at least four ``clk_reg`` cycles, and the slice's reset register ends it one ``clk_core`` cycle after the dispatcher's
   * - ``scu_pkg.sv:48``, carry of the ``LANE_PAIRS`` counter at bit 26
     - 2
     - not reachable in a short run: it needs ``LANE_PAIRS`` above 2^26, over two million cycles at 32 lanes a cycle
   * - ``scu.sv:58``, ``core_live`` stuck at 1
     - 2
     - caught by run ``reg_abort``: the register port no longer sees the ``clk_core`` reset, so the write of ``CONTROL.HOLD`` cut by it is performed after the release with ``REG_STATUS.ABORT`` at 0
   * - ``scu_fill.sv:187``, map beat always pending
     - 3
     - not reachable: with no beat waiting, a new head descriptor fetches its map one cycle later
   * - ``scu_dispatch_complete.sv:65``, entry 13 not reset
     - 3
     - not reachable: the stale entry is never read, because allocation rewrites all of it before the retire pointer and the slices can reach tag 13
   * - ``scu_slice_capture.sv:44``, slice 3 read flag not reset
     - 3
     - not reachable: the read flag takes the issue signal, which is 0 from the second reset edge, and a reset lasts at least four ``clk_reg`` cycles
   * - ``scu_pkg.sv:48``, ``LANE_STALLS`` bit 16 stuck at 1 in the carry
     - 4
     - caught by run ``registers``: the carry into bit 18 no longer waits for bit 16, which first matters when the count passes from 0x2FFFF to 0x30000. The run holds every slice and reads the counter every 2,048 cycles until it passes 0x30000, and in the seed 4 draw the next read gives 463,536 against the bench's bounds of 201,348 to 201,472
   * - ``scu_dispatch_complete.sv:85``, entry 4 always resolved
     - 4
     - not reachable: the term is used only when the entry is loaded without an allocation. Apart from its own resolve, that happens at its retirement and at a ``read_done`` of tag 4, and both follow its resolve, so the resolved bit is already 1. ``tests/coverage/scu_dispatch_resolved.sby`` proves that the mutant's retire term, the only reader of the bit, always equals the design's. It does so in two parts, the dispatch with free inputs and one selector with its slice input, assuming reset pulses of at least four cycles, ``scan_en`` at 0, map grants only to a request and reads issued only from a valid head. Its task that allows one-cycle resets fails, because a ``read_done`` from before the reset then names tag 4, and so does its task that lets ``read_done`` name any tag
   * - ``scu_dispatch_select.sv:338``, slice 2 tag queue never full
     - 4
     - not reachable: a tag waits from the pick of its pair to the pair's ``read_done``, and the pick, count and dispatch registers and the two-entry dispatch queue of the slice hold at most five pairs, so the eight-entry queue never fills. ``tests/coverage/scu_tag_queue_bound.sby`` proves the bound of five for one selector and its slice input with free inputs, and its task with a bound of four fails
   * - ``scu_regs_port.sv:94``, reset edge flag stuck at 0
     - 4
     - caught by run ``min_reset``: a read requested during a ``clk_core`` reset waits for its end, and a ``clk_reg`` reset in that wait must drop it. With the flag at 0 the request, held high across the ``clk_reg`` reset, is performed and acknowledged after it, against section 8.3

9 Coverage
==========

Coverage was measured with ``signoff run signoff/scu.toml --only coverage``
for the top level and with ``signoff/scu_slice.toml`` for the slice, whose
figures are taken from ``dut.u_slice0``. Both run the twelve runs of their own
description and pass without an exclusion. The figures are listed below.

.. list-table:: Coverage
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Lines
     - Branches
   * - ``scu``
     - 598 of 598 (100%)
     - 233 of 234 (99.6%)
   * - ``scu_slice``
     - 143 of 143 (100%)
     - 60 of 60 (100%)

The branch not reached is the scan bypass of ``scu_reset_sync``
(``test_mode ? reset_in_n : distributed``), because the bench holds
``test_mode`` at 0 as functional operation requires.

10 Netlist simulations
======================

Two short simulations of the project's own run on the final netlists, since
sign-off neither traces scan chains nor looks for unknown values after reset.
Both use Icarus Verilog with the kit's RVT cell models, copied at run time
under ``build/`` with the LVT and SLVT cells as renamed copies, the timing
blocks removed and a 10 ps delay on every flip-flop output.

.. list-table:: Netlist simulations
   :header-rows: 1
   :widths: 22 78

   * - Target
     - What it checks
   * - ``scan-shift-slice``, ``scan-shift-top``
     - In mode shift, a random pattern of the longest chain's length plus 64
       bits is shifted through every chain of the chain table that the flow
       writes. Each ``scan_out`` bit must equal the pattern delayed by the
       chain's length, inverted for an odd length, which proves the length
       too. An unknown bit counts as a mismatch.
   * - ``xcheck-rtl``, ``xcheck-netlist``
     - Both resets are held for four ``clk_reg`` cycles with every valid
       input low, ``lane_ready`` high and the test inputs at 0. After
       release, ``fill_ready``, ``desc_ready``, ``lane_valid`` and
       ``reg_ack`` are sampled at every ``clk_core`` cycle for 500 cycles and
       must never be unknown.
   * - ``sim-cases``
     - Five planted faults (a flop cut out of a chain, a chain length missing
       from the table, a missing netlist, ``reg_ack`` fed from a floating net
       in the RTL and an open buffer input on ``desc_ready`` in a netlist)
       must each be rejected for its own reason.

The scan check drives both clock ports with the same waveform, so a chain on
the wrong clock would not be seen, and no planted fault exists at the top
level, where it would add minutes. The four-state check runs without traffic
and samples once a cycle, so glitches between samples are not covered, and on
RTL it inherits the X-optimism of ``if`` statements.
