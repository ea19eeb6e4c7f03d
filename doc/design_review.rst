=============================
Oregano-SCU design review
=============================

The plan was reviewed against the requirements by working concrete cases
through it. Each finding gives the failing case, its severity, the change made
(or the reason for none) and the test or run that covers it.

1 First review
==============

The findings of the first review are listed in the table below.

.. list-table:: First review
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - R1
     - high
     - A slice stalled by lane_ready still holds the last pair of descriptor D while the top counts D complete at dispatch, so a refill of a slot of D is read by D.
     - The last pair of a descriptor for each slice carries disp_last, the slice pulses read_done when it issues that read, and D is complete only when every slice with a pair in it has done so.
     - bench run test=reuse (lane_ready held low in one slice, DESC_COMPLETED polled, slots of completed descriptors refilled at once)
   * - R2
     - high
     - Matches rotating (8,4,4,4), (4,8,4,4) with one look-ahead descriptor give 3,333 pairs per 1,000 cycles.
     - One queue of four descriptors for each slice, with fetching running ahead while the queues have room.
     - bench runs test=workload (FIGURE chunk_pairs_per_kcycle) and test=rotate
   * - R3
     - high
     - A stall loses the read in flight, because the macro does not hold its read data.
     - Every read is captured at the next edge, a hold entry of the same width takes it under a stall, and a read issues only with room in both.
     - bench run test=lanes (random lane_ready with slot writes to the same slices)
   * - R4
     - medium
     - The kit's SRAM models OR a write into the old word, so a slot refilled with fewer bits keeps stale ones.
     - Each macro has the project's own simulation model, which overwrites, named as the macro's model for sign-off.
     - every bench run that reuses slots, on RTL and on both netlists
   * - R5
     - medium
     - Paced map beats keep the map RAM writing and starve map fetches.
     - Map writes and map fetches alternate while both wait, and a descriptor fetches no map before the map beats transferred ahead of it are written.
     - bench run test=mapburst
   * - R6
     - high
     - With fewer than eight lanes, 8-match pairs queue behind each other and exceed six edges.
     - The AND and the first popcount level move into the capture stage, so the nominal pipeline is four edges. Below eight lanes a younger pair read before an overflow is seen is read again.
     - latency assertion in the slice RTL, active in every run, and the slice unit test with LANES = 4
   * - R7
     - medium
     - A beat is taken while rst_core_n is low and then lost, and a reset that reaches flip-flops at different edges corrupts a map write.
     - The handshake outputs are gated by the raw reset, the distributed reset is registered and taken synchronously everywhere, and SRAM enables come only from flip-flops.
     - bench runs test=core_reset and test=min_reset with the reset-edge assertions
   * - R8
     - medium
     - A core-side write is committed and rst_reg_n asserts before the acknowledge, and a held reg_req replays the write after the reset.
     - The access is committed at the clk_core edge at which the request leaves its synchronizer. After a reset only a new rise of reg_req starts an access.
     - bench runs test=reg_reset and test=min_reset
   * - R9
     - medium
     - The stage logic budget of 780 ps ignored the scan flop's clock-to-output and setup.
     - Flip-flops are LVT, each stage is budgeted at 700 ps of logic, and closure keeps margin for the kit update.
     - placed timing at SS in the runs table
   * - R10
     - medium
     - A bitmap SRAM fed from a single M4 supply strip drops 4%.
     - None needed: each macro has 56 M4 strips for each rail. M5 straps cross every macro and land on them.
     - slice sign-off IR check at 1.0%
   * - R11
     - medium
     - Read data crossing the macro row overflows M6 over the eastmost macro.
     - The bitmap SRAMs sit nearest the logic and the value banks to the west, with a routing strip of about 10 um along the row's south side.
     - slice global-route congestion report and picture at the trial netlist

2 Second review
===============

The cases of the second review that held for the plan are listed in the
table below.

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - S1
     - high
     - D0 matches only in slice 0, which is stalled, and D1 only in slice 1, which finishes. A count of 1 lets the producer refill the slots of D0 while D0 is still read.
     - DESC_COMPLETED advances in descriptor transfer order only, so a later completion waits for every earlier one, zero-match descriptors included.
     - bench run test=reuse (single-slice descriptors with one slice stalled)
   * - S2
     - high
     - rst_core_n alone during a register access leaves reg_ack low for ever, because the master keeps reg_req high and never makes a new rise.
     - The access is ended with one reg_ack, reg_rdata 0 and REG_STATUS.ABORT set, and is never repeated. A request raised during the reset waits until the core has left reset.
     - bench runs test=core_reset and test=min_reset
   * - S3
     - medium
     - The register after the asynchronously cleared synchronizer samples its asynchronous fall and can settle late, so some flip-flops enter reset an edge before others.
     - Two plain flip-flops sit between the asynchronously cleared stage and the distribution register, and the minimum reset length covers them.
     - reset synchronizer structure and the crossing check of sign-off
   * - S4
     - high
     - With LANES below eight, read_done is pulsed for a read that a replay later cancels. The producer refills the slot on the new count, and the replayed read returns the new contents.
     - None needed: the slice replays no read. Below eight lanes a read is issued only when the pairs ahead of it leave room within the latency limit, and a read still in flight is counted as a pair with two output cycles, so every issued read is captured and read_done marks the pair's only read.
     - slice unit test refill at LANES = 4 and 8 (read_done pulses counted and polled every one to three cycles, and the slots of every pair they cover rewritten at once, ahead of its words and of the second word of a split pair): passes, and fails when read_done is raised as the last pair enters the slice
   * - S5
     - medium
     - Slice pins one M6 track from a reserve band, and top wires to the M4 write pins that end inside a band, gave the top router spacing and short markers on M6.
     - Every slice pin is kept clear of the bands, by two M6 tracks for the M6 pins and by 0.25 um for the M4 pins.
     - pin clearance item of the floorplan check, and a band check on the routed top

3 Third review
==============

The packed descriptor queue and the live level of the register crossing
changed the architecture, so both were reviewed from the specifications in
the same way. The review worked the queue's port cycles, buffer, tail and
word counts in a cycle model of the plan, and the crossing's timing by hand.
Its findings are listed in the table below.

.. list-table:: Third review
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - T1
     - medium, not a fault
     - A read commits at the last ``clk_core`` edge before the top level's flip-flops are cleared, so the acknowledge level is 1 for one ``clk_core`` cycle. Where a ``clk_reg`` edge samples it in that cycle, and the held read data were cleared with the acknowledge, the access would end with ``reg_rdata`` 0 and ``REG_STATUS.ABORT`` clear.
     - None needed: the held read data takes no reset and loads only at a commit (design specification, section 6.1). A ``clk_reg`` edge that samples the acknowledge ends the read with the value read, and one that misses it ends the read as an abort.
     - not covered by a bench run: the bench's reset runs do not place a commit on that edge
   * - T2
     - low
     - A request raised at the edge at which the synchronized live level falls is later than four ``clk_core`` cycles plus two ``clk_reg`` cycles after ``rst_core_n`` falls, but ends as an abort.
     - None needed: a request is aborted only when its rise is registered at or before the edge that shows the fall, which comes at most four ``clk_core`` cycles plus two ``clk_reg`` cycles after ``rst_core_n`` falls.
     - bench run ``reg_abort`` (requests 0.3 to 24.3 ns into a reset)
   * - T3
     - low
     - The register that holds the last synchronized live level takes the ``clk_reg`` reset and resets to 1, so a ``clk_reg`` reset inside a long ``clk_core`` reset shows a fall and aborts a request that must wait.
     - None needed: that register is left out of the ``clk_reg`` reset like the synchronizer, as design specification section 6.1 now states.
     - bench run ``reg_abort`` (first access after a ``clk_reg`` reset)
   * - T4
     - low
     - ``desc_ready`` is registered and leaves out a pop of the same cycle, so it stays 0 for one cycle after the pop that makes room in a full queue.
     - Interface specification section 4 states the one-cycle lag.
     - not covered: the bench sets no time by which ``desc_ready`` rises
   * - T5
     - low
     - The six-entry tail reaches six entries at one transfer an edge, so one more cycle between a group's forming and its first write would lose a descriptor.
     - None needed: a group starts in the cycle in which its fourth entry waits, its three words take the port in the next three cycles ahead of every read, and its entries leave at the third. The tail then holds at most six.
     - bench runs ``backtoback`` and ``random``; a unit bench of the queue alone (40,000 random descriptors in order) was run once and is not kept
   * - T6
     - low, not a fault
     - With ``clk_core`` below about 600 MHz, a ``clk_reg`` reset after the ``clk_core`` side has seen the request level and before its commit edge would, if it cleared the held address and write data, let a mix of old and cleared bits be committed.
     - None needed: the held address and write data take no reset and load only when an access starts (design specification, section 6.1), so a ``clk_reg`` reset leaves the access as the ``clk_core`` side saw it.
     - not covered by a bench run: the bench runs the rated clocks

The review also worked these cases, which held: the word count (at most 195
of 256 words in use), the port budget at one transfer an edge (0.94 port
cycles a cycle, with reads in one cycle of four), the supply to the
dispatcher in a model of 3,000 cycles at every phase and of 50 random
stall patterns, a lone descriptor's latency (one edge, as before), the
hand-over from the SRAM back to the tail, a ``clk_core`` reset during a
group write, the abort of a request waiting in ``RELEASE``, a request raised
after the fall that waits through a long reset, two ``clk_core`` resets one
or two cycles apart, and ``clk_core`` at 10 MHz.
