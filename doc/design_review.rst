========================
eirene-rdc design review
========================

The plan was reviewed by working concrete cases through it (the requests and their hazards,
limits, errors and mode changes, and the budgets of area, pins, timing, clocks and power). Each
row is one fault that was shown, with its failing case, the fix now in the design and the test
or run that covers it. Rows R1 to R16 come from the first review and C1 to C5 from a second
review of the plan. A test is a bench run named by its plusargs, and one marked passes
passed in the bench runs of the record *Testbench and mutants*. Other entries name the run that
covers them, or state that no case covers them yet.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 6 32 10 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - X is updated to owned(3), then evicted, so memory holds owned(3). An UPDATE of X to
       invalid misses and writes nothing, and every later LOOKUP of X returns owned(3).
     - serious
     - An UPDATE to invalid, hit or miss, writes its record through the victim buffer. The
       writeback queue keeps one entry a line and a newer victim replaces its record. The
       youngest victim-buffer entry wins the compare.
     - test=collisions, with the old record in the victim buffer, in the writeback queue and
       already written (passes)
   * - R2
     - LOOKUP L1 of X misses and reads memory, an UPDATE of X to owned(5) allocates, and LOOKUP
       L2 of X joins L1's read and returns the old record.
     - serious
     - No joining. A missed LOOKUP is answered from the writeback queue or by its own read.
     - test=collisions, L1, UPDATE, L2, also with the UPDATE to invalid (passes)
   * - R3
     - After reset one UPDATE for each tracker entry takes every entry, none is freed, and
       ``ha_req_ready`` stays low for good.
     - serious
     - Only a missed LOOKUP takes an entry, when its bank reports the miss.
     - test=credits, 200 UPDATEs back to back after reset, then LOOKUPs that must all complete
       (passes)
   * - R4
     - A memory response cannot be refused, the payload's write port is busy with allocation and
       its read port serves one completion a cycle, so a returned record has nowhere to wait.
     - serious
     - Each in-flight entry keeps its record and a ready bit in flops. A picker answers one ready
       entry a cycle into the tracker's own response FIFO.
     - test=credits, records returning on consecutive cycles while ``ha_rsp_ready`` is low for 200
       cycles (passes)
   * - R5
     - With a registered request and acknowledge, a held ``reg_req`` is seen again after its
       acknowledge, and a later read returns the earlier data.
     - minor
     - A four-phase handshake.
     - test=regs, reads of different registers back to back (passes)
   * - R6
     - An idle bank's root gate is off during ``rst_n``, so the bank keeps its old entries and
       never sweeps.
     - serious
     - The gate is forced on while the reset pipeline or the sweep is active, and its enable flop
       resets to on.
     - test=resets, reset in mid-traffic with one bank idle, and a line cached there before the
       reset must miss after it (passes)
   * - R7
     - ``rst_n`` alone clears the credits and entries while the controller still holds commands,
       and a late response answers a new request with another line's record.
     - serious
     - ``rst_n`` also resets the controller. The credit counter starts at 16 and the controller
       returns credits only for commands received since its reset (C1). A response during reset
       or for an entry not waiting is dropped and counted.
     - test=credits, reset with credits used up and reads outstanding, then a stale response
       (passes)
   * - R8
     - A double error in a tag is written back with fresh check bits, or evicted under a
       corrupted address.
     - serious
     - Poisoned ways are skipped by the compare and the victim choice, written back raw and
       logged. A LOOKUP with no readable match in their set is answered poisoned.
     - test=ecc, a double error injected into a tag, UPDATEs to that set until it evicts, then a
       LOOKUP of the line (passes)
   * - R9
     - Two configuration writes three core cycles apart cancel each other's toggles, and either
       reset alone leaves the sensor and the register block disagreeing.
     - serious
     - Request and acknowledge toggles. A write is acknowledged only after the previous transfer,
       and the value is sent again after either reset.
     - test=sensor for the two writes, test=resets and test=reset_random for each reset alone
       and in each cycle of a transfer (passes)
   * - R10
     - The case took the partitions' insertion delay out of the port budgets. The budgets count
       from the mean clock arrival at the port registers, so it does not.
     - serious as reported, partly rejected
     - What stands is kept. Every port register hangs on one ungated branch, and their
       arrivals must meet the skew bound.
     - port-register skew in flat timing at every corner, which fails at 61.3 ps at SS against
       30 ps (run Routed ECO of the top, listed as pending)
   * - R11
     - A write leaves, the tracker's gate closes and its credit returns into a stopped counter.
       After 16 such writes no read can be sent.
     - serious
     - The credit counter is in the east strip on the ungated clock, and the tracker stays on
       while any entry or command is outstanding.
     - test=credits, 40 isolated writes from an idle block, then a LOOKUP miss that must
       complete (passes)
   * - R12
     - With an entry for every request and a 90-cycle memory, 48 entries carry only about 0.82
       requests a cycle.
     - serious
     - Entries for missed LOOKUPs only and a 60-cycle memory model. The plan's rule of half the
       latency plus 10 gave 40 entries. ``TRACKER_DEPTH`` is 32, the depth nearest the tracker's
       cell estimate. It limits a stream of LOOKUPs that all miss to about 0.47 misses a cycle,
       and the workload needs about 17 entries.
     - test=workload, ``lookups_per_kcycle`` 1000 (passes, 1000)
   * - R13
     - With equal strips the sensor sits 21 um west of the die's center.
     - serious
     - The west strip is wider than the east strip by the tracker's width and one channel.
     - floorplan check of the top in CI (``make check-floorplan-top``), on the top's floorplan
       database built on the partitions' floorplans: the sensor's center on the die's, no row or
       cell in its 5 um keep-out, M1 to M4 blocked over it, row order, channels, pin sides and
       orientations (passes). The die's aspect, 2.42 (461.81 x 191.16 um) against about 2:1, is
       a listed miss.
   * - R14
     - The tracker's 2,800 flop-held address bits and comparators take about 1,500 um2, so a
       32 um tracker starts at 57 to 68%.
     - serious
     - The flow sizes the outline from the synthesized cell area (V1).
     - first-synthesis floorplan at 52.8%, floorplan check at 53% (passes)
   * - R15
     - A scan hop from ``sens_ref_clk`` to ``clk`` misses hold at FF by about 100 ps.
     - minor
     - Each clock has its own chains.
     - scan shift simulation through all 49 chains of the final top (passes, run Second full
       pass)
   * - R16
     - Core ground bounce at the hub adds to the sensor's own drop.
     - minor
     - ``VSS_SENS`` on its own bumps, with 2% at the top for both sensor nets.
     - ``signoff`` ir check (passes) and the IR split, 0.10% on ``VDD_SENS`` and 0.11% on
       ``VSS_SENS`` (run Second full pass)
   * - C1
     - The controller leaves reset first and returns 16 credits in cycles 3 to 18, while the
       block's counter leaves reset at cycle 6 and misses three. Sixteen cycles earlier, no
       command is ever sent and every miss hangs.
     - serious
     - The counter resets to 16. The controller returns a credit only for a command received
       since its own reset, and the sweep gives it time to leave reset.
     - test=credits, with the memory model leaving reset early (passes)
   * - C2
     - X's writeback (invalid) is selected in cycle t as a newer victim of X (owned by 5)
       arrives and replaces the record of the entry being sent. The command leaves with invalid,
       the victim is acknowledged, and the newer record is lost.
     - serious
     - The entry selected for sending is excluded from the match. The victim takes a new entry,
       sent after the old one.
     - test=collisions, a victim timed onto its line's send cycle (passes)
   * - C3
     - A miss of Y matches slot 7 while slot 3 is sent and holds the payload read port. If Y
       waits, slot 7 can be sent and refilled, and Y is answered with another line's record or
       with a later UPDATE's.
     - serious
     - The matching miss takes the read port in its cycle, and no writeback is sent then.
     - test=collisions, a miss timed onto another slot's send (passes)
   * - C4
     - Hits arriving every cycle take each freed response slot, so a completed miss waits
       without limit.
     - serious
     - Each source has its own 4-entry response FIFO and credits, served round-robin. A
       completion waits behind at most four words for each word ahead of it.
     - test=credits, hits every cycle with ``ha_rsp_ready`` low then high, and a completed miss
       that must leave in bounded time (passes)
   * - C5
     - With 4-entry bank queues about one request in 2,048 is refused, which misses 1,000
       accepted requests per 1,000 cycles.
     - serious
     - Bank input queues of 16 entries.
     - test=workload, ``lookups_per_kcycle`` 1000 (passes, 1000)

Review of the changed plan
==========================

The plan was then changed: bank input queues of 16, per-source response credits and FIFOs,
tracker-channel credits reserved at B1, the credit counter starting at 16, a LOOKUP answered
poisoned by its bank, and an UPDATE to a set of poisoned ways written through the victim buffer.
The changed plan was reviewed in the same way, and rows V1 to V6 keep what was shown.

.. list-table::
   :header-rows: 1
   :widths: 6 32 10 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - With the 16-entry input queue a 55 um bank starts at 55.4% utilization, and a 40 um
       tracker at 53.4%, above the 53% start.
     - serious
     - The flow sizes each partition's outline from its synthesized cell area for 53% at the
       start, as derived in *eirene-rdc specification*, section Area and floorplan.
     - floorplan check, tracker at 53.41% (passes). The bank starts at 36.19%, widened after
       its M3 overflowed at 53%, and is listed as pending (run First full pass).
   * - V2
     - The queue-depth derivation counted a run of *n* requests to one bank as 4 + *n*/8 entries.
       Each UPDATE's set write takes a B0 cycle, so the run takes about 4 + *n*/2, and 16
       entries carry runs of about 28, not 96.
     - minor
     - The derivation is corrected. The depth of 16 stands, because a run of 28 has probability
       4^-27, and the review's model of the workload peaked at 9 entries over 400,000 cycles.
     - test=workload, ``lookups_per_kcycle`` 1000 (passes, 1000)
   * - V3
     - An error injected into a way that is already poisoned can leave three flipped bits, which
       decode as a corrected single error with a wrong record.
     - minor
     - The injector does nothing to a way that is poisoned at the read of the set it writes.
       A third natural upset in a poisoned word is beyond SEC-DED and stays unguarded. The
       suggested mask of poisoned ways in the spare row bits is not built.
     - no bench case injects into a way that is already poisoned
   * - V4
     - The interface's table for one line gave the UPDATE's record to a later LOOKUP wherever it
       is held, against the rule that a set with a poisoned way answers poisoned.
     - minor
     - The one-line table holds only for sets with no poisoned way, and the poisoned cases have
       their own table.
     - no bench case looks up a line in the victim buffer while its set holds a poisoned way
   * - V5
     - The ports are not quiet for 5 to 6 cycles after ``rst_n`` falls, and the controller's
       rules did not say what happens to a command it receives in reset.
     - minor
     - The controller ignores, and never credits, a command received while ``rst_n`` is low.
       The interface states that ``ha_req_ready``, ``ha_rsp_valid`` and ``mc_cmd_valid`` can
       stay high for up to 6 cycles after ``rst_n`` falls.
     - test=resets, core reset in a stream of hits (passes)
   * - V6
     - The specification required ``TRACKER_DEPTH`` of at least 40, while 32 to 56 are accepted.
     - minor
     - The depth statements give the all-miss limit, now min(``TRACKER_DEPTH``/68, 1) misses a
       cycle with six completion credits (row P9), with no minimum of their own.
     - test=full, tracker full with slow memory, and test=workload (passes, 1000)

Review of the tracker depth
===========================

The tracker's depth was then raised from 32 to 56 in-flight entries, with the writeback queue
kept at 32, because the block measured 96,278 placed cells at 32 against the planned 113,000.
The change was reviewed in the same way, and rows T1 to T6 keep what was shown. Cases worked
without a fault: entry numbers (every index is encoded from a one-hot of 56 bits), a response
naming entries 56 to 63 (dropped and counted in ``RSP_DROP``), the payload register file's rows
56 to 63 (never used), index and counter widths, the memory credits (returned per command),
full tables with ``ha_rsp_ready`` low (no cycle in the back-pressure), and the tracker's IR drop
and idle share (flop density per unit width unchanged).

.. list-table::
   :header-rows: 1
   :widths: 6 32 10 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - At 56 entries the tracker's cells take about 4,630 um2, so at 53% its outline is about
       54.0 um wide, 13 um wider than at 32, and the die grows by twice that. With the banks at
       their 36% start (57.89 um) the die is about 454.9 by 191.16 um, 86,960 um2, against the
       goal of at most 82,000 um2.
     - serious
     - The banks start at 53% (49.68 um), which gives a die of about 422 um, 80,700 um2. The
       bank's start is the subject of run Bank at 53%.
     - top sign-off, figure ``die_area_um2``
   * - T2
     - At 56 entries the tracker holds about 6,190 flops, so its 12 chains hold 516 flops each,
       above the limit of about 500 a chain.
     - serious
     - ``TRACKER_SCAN_CHAINS`` is 13 (477 flops a chain). Of the top's 50 scan ports the
       tracker takes chains 32 to 44, the top 45 to 48 and the ``sens_ref_clk`` chain 49.
     - floorplan check of chain length, scan shift through every chain of the final layouts
   * - T3
     - The east port took the entry field's width from the package constant and both levels'
       lists of constant outputs called command bit 53 constant, which would hide a bit stuck
       at zero once entries 32 to 55 are used.
     - minor
     - One package constant sets the depth of the tracker and the east port, and bit 53 is
       taken out of both lists of constant outputs.
     - test=full with entries 32 to 55 in use, sign-off's structure check at both levels
   * - T4
     - The specification budgeted the address match at about 650 ps. At 56 entries the counted
       path is clock to Q, the probe-line select, four buffer levels to 88 comparators a bit,
       then the XNOR and a two-level reduction of 35 bits, about 850 ps of arrival and +18.9 ps
       at placement. At 32 entries the ``trk_valid`` input path lost 27 ps from placement to the
       routed layout.
     - minor
     - The budget is the counted path, and placed setup at SS must be within 5% of the period
       before routing. Long paths are mended in the RTL where the routed slack needs it.
     - tracker sign-off slack at 56 entries, run Tracker at 56 entries
   * - T5
     - An all-miss stream with a 60-cycle memory runs at min(``TRACKER_DEPTH``/68, 0.67) misses a
       cycle, 0.67 at both 48 and 56 entries, so the depth's function past 46 entries was not
       stated.
     - minor
     - The specification states it as the memory latency at which the mean occupancy fills the
       table, about 104 cycles at 56 entries and 88 at 48 for 1/2 miss a cycle (row P7).
     - no bench case runs a memory slower than 60 cycles
   * - T6
     - The bench kept its own depth of 32. The case of writebacks behind unsent reads with both
       tables full allocated 32 misses, which leaves 24 entries free at 56, and no case sent a
       response naming an entry from 32 to 63.
     - minor
     - The bench's depth is the design's 56 and the case's counts follow from it.
     - test=full, run Tracker at 56 entries

Review of the top's clock-tree changes
======================================

The plan's clock tree for the top was reviewed again once global placement held the port
registers at their pins, top registers beside them joined their branches, and global route began
to move outlying registers between leaves. The review worked cases on the die's floorplan through
the changed text. Faults that the design already answers are listed with the reason.

.. list-table::
   :header-rows: 1
   :widths: 6 32 10 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A late register of the builder's tree in the west strip lies within 50 um of a west port
       leaf that arrives at the mean, so a move could put it on a port branch and load that leaf
       beyond 12 registers.
     - minor
     - Moves go only to the tree builder's own leaves, never to a port or partition branch, and
       the specification says so.
     - the move's log line at global route, sign-off's clocks check on the routed top (not yet
       run)
   * - K2
     - A leaf whose registers all come late loses four of them to a leaf in reach and keeps the
       rest, so former leaf-mates differ by 35 ps or more and their short paths lose the common
       clock path's credit.
     - minor
     - Hold repair at global route follows the moves, and the shift paths are repaired with the
       test controls free. Moving whole leaves is not done.
     - hold at FF on the global-route estimate and on the routed top (not yet run)
   * - K3
     - A leaf that takes four more registers up to 50 um away is not estimated again before the
       move is accepted, so its slew and arrival can leave the 25 ps window.
     - minor
     - Not fixed. The clock-pin slew at TT and the port skew are sign-off's checks on the routed
       top; the number of moves is logged.
     - sign-off's clocks check on the routed top (not yet run)
   * - K4
     - The trunks are balanced only on the tree stage's estimate. Global routing lengthens the
       top's own tree more than the port trunks and the partitions' branches least, so the
       branches drift apart before any leaf is moved.
     - serious
     - Not fixed. Routing the clock on M6 and M7 only, over the partitions, stalled global
       routing (run *Top rebuild*, run 3). Balancing the trunks again on the global-route
       estimate is the open fix.
     - port skew and clock levels of the routed top (not yet run)
   * - K5
     - A register within 20 um of port registers joins their branch whatever its data flow, so
       its paths to the builder's tree become paths between branches with less common clock
       path, and a scan chain stitched by location passes between the two trees more often.
     - minor
     - Not fixed. Hold repair at global route covers the shift paths and the functional paths
       alike.
     - hold buffers and hold at FF on the routed top (not yet run)
   * - K6
     - The first stage of the ``sens_rst_n`` synchronizer is a ``sens_ref_clk`` register, so it
       cannot hang on ``clk``'s south tree.
     - none
     - Port registers are taken only among ``clk`` registers, so it is not on a branch. No
       change.
     - the branch counts in the tree stage's log

Review of the response port and completion credits
==================================================

The change under review holds the response word on the pins until ``ha_rsp_ready`` takes it,
with a one-word skid register behind the pin register, and gives the tracker six completion
credits with the merge's FIFOs sized by their sources' credits. The cases below were worked
through the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 6 32 10 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The pin word A is not taken while the arbiter grants B. Whether B goes to the pins or to
       the skid register depends on ``ha_rsp_ready`` in that cycle, so the skid register's valid
       flop is a second endpoint of the pin, and it is not a port register. The plan named the
       pin register alone.
     - moderate
     - The plan names every endpoint of ``ha_rsp_ready`` and keeps the skid valid flop with the
       arbiter, its path inside the west port's 535 ps. A port register for ``ha_rsp_ready``
       with the skid state derived from it would add a gate to the arbiter's grant, the top's
       critical path, so it is not done.
     - sign-off's setup and port-budget checks on the top's layout (not yet run on this RTL)
   * - P2
     - The victim slot's loop was not recounted with the tracker-channel loops: an unused slot is
       released at B4 (5 cycles) and a used one by ``trk_victim_ack`` (11 cycles), where the
       table gave 4 and 8.
     - minor
     - The Queues and credits table gives the recounted loop, mean use and ceiling.
     - test=workload (passes)
   * - P3
     - In a run of requests to one bank under the workload's mix, the 11-cycle tracker-channel
       loop of a message binds ahead of the set-write limit, which the plan's one-bank derivation
       named.
     - minor
     - The derivation in Sizes and margins now names the tracker-channel credits as the binding
       limit, about 1/2 request a cycle, so the run of about 28 stands.
     - test=workload (passes)
   * - P4
     - With the pin and skid registers both full, a completion can see five words go ahead of it
       with its own queue empty, more than the interface's round-robin bound allowed.
     - minor
     - The interface's bound counts the words in the pin and skid registers first.
     - test=throttle then test=merge, every source loaded with ``ha_rsp_ready`` low and then
       released (passes; fails with a fixed-priority merge)
   * - P5
     - ``rst_n`` falls while a word is held with ``ha_rsp_ready`` low. The word leaves the pins
       without a transfer, against "held until it is taken" and "transferred exactly once".
     - minor
     - Both statements name the reset, as the interface's Resets section does.
     - test=resets, core reset in a stream of hits with ``ha_rsp_ready`` high part of the time
       (passes)
   * - P6
     - "The only functional input that is not registered at its pin" read against the plan's
       request pin register, which loaded only when ``ha_req_valid`` and ``ha_req_ready`` were
       both high, so ``ha_req_valid`` would drive a load enable from its pin.
     - minor
     - The request pin register loads at every edge, and a request is accepted when its valid
       bit and the registered ``ha_req_ready`` are both high. The West port section says so.
     - no run needed (a statement of the RTL)
   * - P7
     - The tracker-depth statement that 56 entries carry 1/2 miss a cycle up to a 104-cycle
       memory is the point where the mean occupancy reaches 56, with no room for swings or for
       completions that wait for the port. With LOOKUPs only at the 60-cycle memory the table
       filled 55 to 56 entries.
     - minor
     - The statement gives the latency as the mean-occupancy limit, and says that the LOOKUP-only
       end uses the whole table. The depth has no margin left at that end.
     - test=lookup_stream (passes at the 60-cycle memory)
   * - P8
     - The top's scan chain length and the Limits sentence on one-bank streams were not updated
       with the flop count and the new loops.
     - minor
     - Both figures follow the Flop counts table and Sizes and margins.
     - scan shift on the top's layout (not yet run on this RTL)
   * - P9
     - No run measured the LOOKUP-only end that the credits are sized for.
     - minor
     - test=lookup_stream offers one LOOKUP a cycle, half hitting, and requires 1000 accepted
       requests in each 1000-cycle window, LOOKUPs only and with a quarter UPDATEs.
     - test=lookup_stream (passes; failed on the RTL before the change)
