=====================
Testbench and mutants
=====================

The self-checking top-level testbench is run by ``signoff run signoff/rdc_top.toml --only
design,bench`` on the full RTL, with Verilator. The partitions' configurations run the same
bench where the partitions stand. Each section names the commit whose bench it reports.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Run
     - Result
     - Covers
   * - test=workload
     - pass
     - one request a cycle for 20,000 cycles after warm-up, half UPDATE; ``lookups_per_kcycle``
       1000; idle window of 2,000 cycles
   * - test=collisions
     - pass
     - R1, R2, R3, R7, R11, C2, C3 and the protocol models' sequences
   * - test=credits
     - pass
     - C1, R4, C4
   * - test=full
     - pass (failed before the fix below)
     - full tables with ``ha_rsp_ready`` held low; the memory channel at one command a cycle;
       the rotation of pending reads
   * - test=ecc
     - pass
     - single and double errors by the error-injection register, R8, every way poisoned
   * - test=regs then test=sensor
     - pass
     - register port back to back (R5), configuration crossing (R9), in one run
   * - test=resets then test=reset_cross, test=reset_random
     - pass
     - each reset alone in mid-traffic at 50 ns, both together, in each cycle of a transfer
       between the clocks, from a random start, R6
   * - test=random (two seeds)
     - pass
     - random traffic against the reference model
   * - test=throttle then test=merge
     - pass (test=throttle failed before the fix below)
     - ``ha_rsp_ready`` high one cycle in 2, 4, 6 or 8 at every phase, with one hit and with
       12 LOOKUPs in flight; the round-robin bound of the response port, and the tracker's
       response queue full from each pointer position
   * - test=lookup_stream
     - pass (failed before the fix below)
     - one LOOKUP a cycle for six 1000-cycle windows, half hitting, then a quarter-UPDATE mix;
       1000 accepted in every window

The bench reports ``hit_latency_cycles`` 10, counted from the request at the pins to the
response at the pins, which meets the specification's 10 cycles.

test=full first failed its own check of the memory channel's rate::

    ERROR cycle 1078 (1017.160 ns) case one command a cycle with credits back after 10 cycles:
    60 waiting commands took 63 cycles on the memory channel

The east port held a credit for four cycles for each cycle in which it raised ``mc_ready``. A
command reaches the east port exactly three cycles after the ready cycle that allowed it, so each
command's credit was counted twice for one cycle, and with credits returned 10 cycles after their
commands three cycles were lost. The reservation now lasts three cycles and all twelve runs pass,
with the memory model's check that no command leaves without a credit. With a reservation of two
cycles that check fires.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Reservation of four cycles
     - Reservation of three cycles
   * - test=full, 60 queued commands
     - 63 cycles
     - 60 cycles (passes)
   * - test=workload, ``lookups_per_kcycle``
     - 1000
     - 1000

Response port and LOOKUP-only stream
------------------------------------

The sign-off command allows twelve bench runs, so two pairs of runs share one run each
(``+then=NAME`` names the second test), and the two new runs were added. On the RTL before the
fix (57b941f) ``signoff run signoff/rdc_top.toml --only lock,design,bench`` passed 14 of 16
items, and only the new runs failed::

    ERROR ... case one hit, ha_rsp_ready high one cycle in 4 at phase 1: transaction 0000b line 5 accepted at edge 756 is not taken within 22 cycles
    request stream, 0% UPDATE: accepted per 1000 cycles: 994 964 945 965 939 949; worst window 939, hit share 0.50

The merge replayed a word that was not taken exactly two cycles after each showing, because
``ha_rsp_ready`` was registered at its pin, so a ready pattern whose high cycles fell on the
other parity never took it. The single hit was never taken at 10 of the 20 phases, and in every
burst case one word waited until ready was held high again. The response word is now held on the
pins until it is taken, with a skid register behind them (commit dba3f1b).

With LOOKUPs only the response port must carry a word in every cycle, but four completion credits
over the six-cycle completion loop carried 0.67 completions a cycle. Completed misses filled the
in-flight table, miss reports then held their banks' tracker-channel credits, and a bank's input
queue filled. Six credits now carry one completion a cycle, and the tracker's response FIFO at
the merge holds six words (commit 82997db). Five credits gave a worst window of 967 to 978 in a
separate short bench of the same stimulus.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 57b941f
     - d7b3c22
   * - test=throttle
     - fail, 10 of 20 single-hit phases and 20 of 20 burst cases
     - pass, longest burst latency 85 to 106 cycles against bounds of 112 to 196
   * - test=lookup_stream, worst window, LOOKUPs only (seeds 1 to 6)
     - 935 to 949
     - 1000 (also seeds 15 to 44)
   * - test=lookup_stream, worst window, a quarter UPDATEs
     - 1000
     - 1000
   * - test=workload, ``lookups_per_kcycle``
     - 1000
     - 1000
   * - bench items, ``rdc_top``
     - 14 of 16
     - 16 of 16

With only the merge fixed, test=throttle passed and test=lookup_stream still failed, so each run
picks out its own fault. With ``ha_rsp_ready`` held high the block's response timing is the same
cycle for cycle, and the hit latency stays 10 cycles. At the LOOKUP-only end the in-flight table
reached 55 to 56 of its 56 entries, so that end depends on the full depth.

Response merge order
--------------------

*eirene-rdc interface*, section One resource, bounds the wait at the response port. A word with
*k* words ahead of it in its own source's flight register and FIFO has at most 5\ *k* + 6 words
transferred before it. No run checked the bound, and none was known to fill the tracker's
six-word response queue at every position of its wrap. test=merge covers both at the ports. It
follows test=throttle in the same run, because all twelve runs are in use.

In each episode ``ha_rsp_ready`` is held low while the banks get up to four hits each and the
tracker up to six misses, which their credits carry, and the bench waits until memory has
answered every miss. Ready then rises in the episode's pattern. The first two words taken stood
in the pin and skid registers. Every later word with *j* words of its own source taken before it
(after those two) must be taken after at most 5\ *j* + 6 words, and ``ha_rsp_valid`` must stay
high until the last word is taken. Each of six rounds first passes one completion through the
tracker's queue and then fills it with six, so the queue is found full and drained from each of
its six pointer positions. Every response is checked by the reference model, and the case fails
if any of the six positions was not reached.

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 22 12 22

   * - Round
     - Hits, banks 0 to 3
     - Misses
     - ``ha_rsp_ready``
     - Words
     - Least margin (words)
   * - 0
     - 4 4 4 4
     - 6
     - held high
     - 22
     - 0
   * - 1
     - 4 0 4 0
     - 6
     - one cycle in 2
     - 14
     - 2
   * - 2
     - 0 0 0 0
     - 8
     - held high
     - 8
     - 4
   * - 3
     - 1 4 0 2
     - 6
     - one cycle in 3
     - 13
     - 2
   * - 4
     - 0 4 4 4
     - 6
     - half of the cycles
     - 18
     - 1
   * - 5
     - 4 4 4 4
     - 6
     - one cycle in 4
     - 22
     - 0

With all four banks loaded the last source in the rotation meets the bound exactly, so the bound
is tight for this merge. In round 2 the first two completions fill the pin and skid registers and
free two credits, so eight misses leave six in the queue.

Four faults were applied to a copy of the RTL in the build folder, each behind a run-time
selection, and ``+test=merge`` alone then failed. The first failing line of each::

    bank 0 first   ERROR cycle 748 (705.640 ns) case response merge round 0, hits 4 4 4 4 and 6
                   misses, ha_rsp_ready high 100% of cycles: bank 2 word with 0 of its own ahead
                   (txn 0001b) was taken after 8 words, more than 6
    tracker first  ERROR cycle 748 (705.640 ns) case response merge round 0, ...: bank 3 word with
                   0 of its own ahead (txn 0001c) was taken after 8 words, more than 6
    wrap after 4   ERROR cycle 747 (704.696 ns) case response merge round 0, ...: response for
                   transaction 00018, which has no LOOKUP outstanding
    wrap at 8      ERROR cycle 747 (704.696 ns) case response merge round 0, ...: response for
                   transaction 2c168, which has no LOOKUP outstanding

With no fault selected the same build gives::

    cycle 748 case response merge round 0, hits 4 4 4 4 and 6 misses, ha_rsp_ready high 100% of
    cycles: 22 words, closest to the bound 0, 6 tracker words queued
    bench: test merge seed 13, 2307 cycles, 131 requests, 115 answers, longest latency 201 cycles
    BENCH PASS

The two wrap faults act on the depth-6 queue alone. With the ring wrapping after entry 4 the
sixth completion overwrote the first, which was never answered, and with the pointers wrapping at
8 the queue read an entry that does not exist. The other runs already failed on some of these
faults, but none of them checks the bound.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Fault
     - test=merge
     - Other runs that fail
   * - fixed priority, bank 0 first
     - fails, round 0
     - test=full (C4)
   * - fixed priority, tracker first
     - fails, round 0
     - test=lookup_stream (904 accepted in a window)
   * - tracker queue wraps after entry 4
     - fails, round 0
     - test=full (R4), test=random (both seeds)
   * - tracker queue wraps at 8
     - fails, round 0
     - every run but test=collisions and test=ecc

At d7a0b44 ``signoff run signoff/LEVEL.toml --only lock,design,bench`` passed 16 of 16 items for
``rdc_top`` and 15 of 15 for ``rdc_bank`` and ``rdc_tracker``. test=merge adds 1,919 cycles to
its run (7,077 against 5,158 for test=throttle alone) and 0.016 s of simulation (0.054 s against
0.038 s), and the twelve runs took 1.93 s against 1.92 s before. The mutant draws, coverage and
the netlist runs were not made again for this case.

Mutants and coverage
--------------------

The first draw by ``signoff run signoff/rdc_top.toml --only mutants``, made once all runs passed,
caught 24 of 30 over all modules (80%, the bar is 85%) and 17 of 20 in control logic. An earlier
draw, made while test=full still failed, caught 21 of 30. Four survivors changed what the block
does at its ports, and test=full now has a case for each. Every one of these cases fails with its
mutant on and passes on the design.

* Miss reports of four banks taken in turn. Every in-flight entry waits for memory, all four banks
  hold miss reports, and entries are freed one at a time, so the new reads must come from the
  banks in turn. A picker that favours bank 3 after its own turn gives a read of bank 3 after one
  of bank 3.
* Writebacks behind unsent reads with both tables full. The writebacks in entries 16 and 19 wait
  behind reads that leave late, the picker sends the other 30 and meets both again when it wraps,
  and at least 6 of the first 16 commands must be writes. A wrong bit in the picker's prefix OR
  frees both entries with one write, and a block query that matches any index holds back every
  writeback.
* Writeback behind the read that the picker holds. In-flight entry 25 is the read candidate while
  no credit is free and a read was the last command, and the victim of its line must still wait.

The memory model can now hold its responses and let them through one at a time, and logs the
kind and bank of each command for these checks. test=resets also applies both resets with
``test_mode`` high, where the reset inputs bypass their synchronizers.

::

    pass all 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    pass control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

That draw, at c3d329a, left five survivors. One of them changed the order of reads on the
memory channel, and test=full now has a case for it. Three of the other four change only when a
root clock gate is open, the fourth only what event registers hold early in a reset, and no run
at the ports can tell them from the design.

* Pending reads rotate in entry order. *eirene-rdc interface*, section One resource, gives pending
  reads an order that rotates over the in-flight entries, so after the read of one entry the next
  read goes to the first waiting entry above it, wrapping at the top. The case fills entries 0 to
  20 with reads that memory answers late, then lets entries 22 and 23 wait with every credit taken
  by writebacks, so that the read picker holds entry 22. Entry 21 is then answered, freed and taken
  by a new miss. Once the credits come back, the reads must leave for entries 22, 23 and 21. The
  memory model now logs each read's entry for this check. The case rests on the interface's
  rotation alone, and the controller gets no other promise about the order.

The surviving mutant (``rdc_trk_candidate``, line 50, bit 1 of the constant 21 inverted in
``INDEX_W'(i) > index``, read candidate only) counts entry 21 as lying above entry 22. It was
applied to a copy of the RTL, in which the writeback candidate, which shares the module,
was left as it is, and test=full then failed::

    ERROR cycle 4941 (4663.832 ns) case pending reads rotate in entry order: reads left for entries 22, 21, 23, expected 22, 23, 21

On the design the same case reads::

    cycle 4941 case pending reads rotate in entry order: reads left for entries 22, 23, 21

The draw at ee4f3b1 (``signoff run signoff/rdc_top.toml --only mutants``) caught it in
test=full::

    pass all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    pass control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

With the same commit ``signoff run signoff/LEVEL.toml --only lock,design,bench`` passed on each
level: 16 of 16 items for ``rdc_top``, and 15 of 15 for ``rdc_bank`` and ``rdc_tracker``, which
are tested through the top.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - First draw
     - c3d329a
     - ee4f3b1
   * - mutants caught, all modules
     - 24 of 30
     - 26 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 17 of 20
     - 19 of 20
     - 19 of 20
   * - line coverage, all runs
     - 100% (910 of 910)
     - 100% (910 of 910)
     - 100% (912 of 912)
   * - branch coverage, all runs
     - 98.9% (361 of 365)
     - 100% (365 of 365)
     - 100% (365 of 365)
   * - all twelve runs
     - 4.2 s, one after another
     - 4.2 s, one after another
     - 3.7 s, the simulators' own wall times added

Four mutants still survive. Three keep a root clock gate open when the design would close it, or
close an idle partition's gate for a few cycles in which the partition has nothing to do. The
fourth leaves event registers of the register block out of reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Effect
   * - ``rdc_bank``, line 561, bit 0 of the constant in ``trk_credits != 4`` inverted, bank 3
     - ``stat_busy`` of bank 3 stays high, because the count never reaches 5. The bank's gate and
       the tracker's then never close. The gated logic holds no work in those cycles, so only
       power changes.
   * - ``rdc_east_port``, line 88, ``ready_history[0]`` inverted in ``mc_ready_changed``
     - the tracker's gate opens while ``mc_ready`` holds and not when it changes. The gate can
       close only after two changes in a row with the tracker idle, and ``mc_ready_q`` then lags
       for one cycle in which the tracker has nothing to send. Otherwise only power changes.
   * - ``rdc_reset_ctrl``, line 43, the reset term of the gate enables inverted
     - the enables are forced on in operation, and an idle partition's gate stays shut for about
       four cycles after ``rst_n`` falls. The partition takes its reset a few cycles late, long
       before the 50 ns minimum ends, and leaves it with the top.
   * - ``rdc_reg_block``, line 190, the event flight registers without their reset (reported
       under the net of a response queue's reset, which Yosys merged with ``top_rst_n``)
     - the registers copy the partitions' event pulses, which are cleared at the same edge as
       the top's reset, so they hold 0 from the second cycle of a reset while the counters are
       held at 0. Only a reset shorter than two cycles of ``top_rst_n`` shows a difference, and
       the minimum length excludes it.

No check in the bench can reach these four. *eirene-rdc specification*, section Clock control,
states when each gate opens and that the enables are forced on during reset, but with resets of the
minimum length these four mutants change nothing at the ports except power, and the bench sees only
the ports. The same runs are made on the synthesized and final netlists, and the mutants are drawn
on a flattened netlist of ``rdc_top``, in which ``u_clock_ctrl`` and its enable flops remain only
as escaped names of the one module, so a hierarchical reference into ``dut`` would stop those runs
from building. ``signoff`` also keeps the bench out of ``dut``. Whether the gates close when the
block is idle is measured instead by the idle power figure (``scripts/idle_power.tcl``) on the
final netlists, with the workload's idle window. That figure was not run again here, because no
design file changed.

Coverage was run by ``signoff run signoff/rdc_top.toml --only coverage`` over all twelve runs,
with no exclusions. The four branches left after the first draw were the ``test_mode`` arms of the
reset selection. The middle column's coverage comes from the run at 81b236d, before the RTL's
comments were rewritten (a0ee31d), which is why it counts 910 lines where the run at ee4f3b1
counts 912 on the same logic.

Tracker draw
~~~~~~~~~~~~

``signoff run signoff/rdc_tracker.toml --only mutants`` draws its mutants in ``rdc_tracker`` alone
and runs the top's bench on each, with the tracker at ``dut.u_tracker``. In the recorded sign-off
run of the 56-entry tracker (run Tracker at 56 entries) it caught 24 of 30 (80%, the bar is 85%)
and 17 of 20 in control logic. The tables compare every entry in parallel, so most of these
mutants sit in the comparator or flag of a single entry, and a case reaches one only when that
entry is in use at the right moment. The entry of each survivor was read from the draw's mutated
netlist.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Mutant
     - Effect
     - Case
   * - 17, ``rdc_trk_writeback`` line 77, ``victim_equal[16]`` stuck at 0
     - a victim of the line queued in writeback entry 16 takes a new entry, so the line is queued
       twice
     - victim replaces the record queued in writeback entry 16 (test=collisions)
   * - 19, ``rdc_trk_inflight`` line 82, ``probe_match[44]`` stuck at 0 in ``block_here``
     - in-flight entry 44 never holds back a writeback
     - writebacks behind unsent reads in entries 6, 19, 24, 40 and 44 (test=full)
   * - 20, ``rdc_trk_inflight`` line 114, the constant of ``waiting[i] <= 1'b0`` inverted, entry 36
     - entry 36 stays waiting after its response and takes a second one
     - second response to entry 36 (test=credits)
   * - 24, ``rdc_trk_inflight`` line 203, ``query_index[3]`` inverted in entry 40's compare
     - entry 40 holds back writeback *k* XOR 8 instead of writeback *k*
     - writebacks behind unsent reads (test=full)
   * - 25, ``rdc_tracker`` line 610, ``stat_busy`` stuck at 1
     - the tracker's root clock gate never closes
     - tracker bench of its own ports (``rdc_trk_tb``)
   * - 28, ``blocked_by[24]`` written with bit 4 of ``block_index`` inverted
     - entry 24 holds back writeback *k* XOR 16 instead of writeback *k*
     - writebacks behind unsent reads (test=full)
   * - control 93, ``probe_valid`` inverted in ``probe_here[19]``
     - entry 19 keeps a stale writeback index when a victim meets it
     - writebacks behind unsent reads (test=full)
   * - control 95, ``blocked[6]`` stuck at 0 in ``query_blocked``
     - entry 6 never holds back a writeback
     - writebacks behind unsent reads (test=full)
   * - control 108, ``victim_stage_valid`` inverted in ``state_busy``
     - ``stat_busy`` is high while the tracker is idle
     - tracker bench of its own ports (``rdc_trk_tb``)

The new cases rest on these rules of *eirene-rdc interface*:

* Writebacks behind unsent reads in entries 6, 19, 24, 40 and 44. Every memory credit is held
  and the in-flight table fills with 56 misses, the five named entries taking misses of lines
  whose victims then take writeback entries 0 to 4. These five are the only writebacks queued,
  so once the credits return each would leave among the first commands unless its entry holds
  it back. Section One line states that the write of a victim whose line has an unsent read
  waits until that read has been sent, so every one of the five LOOKUPs must return the record
  from before its UPDATE. The memory model now keeps the line of each entry's read, and the case
  fails unless each named entry read its own line. Mutants 24 and 28 change the index that one
  entry holds rather than the index of one writeback, so any writeback entry reaches them.
* Victim replaces the record queued in writeback entry 16. With the credits held, 16 victims fill
  writeback entries 0 to 15 and a victim of the test line takes entry 16. Two credits then let
  entries 0 and 1 leave, because the writeback picker of an empty queue starts at entry 0, and
  the case fails if the line's write is among them. A second victim of the line follows. By
  section One line its record replaces the queued one and one write carries it, so a LOOKUP of
  the line must be answered from the writeback queue with the second record, and memory must
  receive exactly one write of the line. A victim that missed entry 16 would take entry 0, and
  the LOOKUP would then match both entries and read entry 16's older record.
* Second response to entry 36. A memory latency of 300 cycles keeps 40 misses in flight, so
  entry 36 sends a read and is answered. A response naming entry 36 is then injected. Section One
  resource drops and counts a response that names an entry not waiting for memory, so RSP_DROP
  must rise by one and no completion may follow.
* Tracker bench of its own ports. The tracker's ``stat_busy`` drives only the top's root clock
  gate of the tracker. A gate held open changes power and nothing at the block's ports, so no
  run of the top's bench can see mutants 25 and 108. Section rdc_tracker lists when the partition
  port is high, and it is low in every other cycle. ``tb/rdc_trk_tb.sv``
  drives ``rdc_tracker`` alone. It checks that ``stat_busy`` is high during a 50 ns reset, low
  through 100 idle cycles after it, high from a message until its command has left and its
  completion credit is back, and low through 100 idle cycles after a miss and after a victim.
  It is named in ``signoff/rdc_tracker.toml`` as an extra bench, which counts for the mutant
  and coverage checks but not for the release bars, so at a release mutant 25 still counts as a
  survivor.

Each mutant was applied to a copy of the RTL in the build folder, every one behind a
run-time selection, and the run named above then failed. The first failing line of each::

    17  ERROR cycle 21120 (19936.808 ns) case victim replaces the record queued in writeback entry 16:
        transaction 007ed line 2570 answered  invalid owner 1 presence 16 (source 2), expected
        invalid owner 2 presence 61
    19  ERROR cycle 5268 (4972.520 ns) case writebacks behind unsent reads in entries 6, 19, 24, 40
        and 44: transaction 0019e line 1697 answered  invalid owner 0 presence dd (source 3),
        expected    owned owner 7 presence cd
    20  ERROR cycle 8288 (7823.400 ns) case second response to entry 36: RSP_DROP went from 0 to 0
        for one response to an entry that was answered
    24  ERROR cycle 5262 (4966.856 ns) case writebacks behind unsent reads in entries 6, 19, 24, 40
        and 44: transaction 0019a line 1693 answered  invalid owner 7 presence a8 (source 3),
        expected   shared owner 1 presence 23
    25  ERROR cycle 59 case idle after reset: stat_busy is 1 in idle cycle 0, with no message,
        response or completion credit out
    28  ERROR cycle 5238 (4944.200 ns) case writebacks behind unsent reads in entries 6, 19, 24, 40
        and 44: transaction 0018a line 1673 answered  invalid owner 6 presence 73 (source 3),
        expected    owned owner 7 presence 7e
    93  ERROR cycle 5229 (4935.704 ns) case writebacks behind unsent reads in entries 6, 19, 24, 40
        and 44: transaction 00185 line 1662 answered  invalid owner 5 presence 3e (source 3),
        expected   shared owner 4 presence 47
    95  ERROR cycle 5210 (4917.768 ns) case writebacks behind unsent reads in entries 6, 19, 24, 40
        and 44: transaction 00178 line 1646 answered  invalid owner 4 presence 09 (source 3),
        expected   shared owner 3 presence 3e
    108 ERROR cycle 59 case idle after reset: stat_busy is 1 in idle cycle 0, with no message,
        response or completion credit out

With mutant 17 the same case also counted two writes of the line, and with mutant 20 the stale
completion reached the home agent as a response for a transaction with no LOOKUP outstanding.
Mutants 25 and 108 passed all twelve runs of the top's bench. With no mutant selected every run
passed.

The tracker's draw at 369ec8f (``signoff run signoff/rdc_tracker.toml --only mutants``), with
these cases and the tracker bench, caught every mutant::

    pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    note: all: 96.7% by the design's own bench alone, which is what binds at a release
    note: control: 95.0% by the design's own bench alone, which is what binds at a release

Its one failed item is the row ``rdc_tracker:mutants:all`` in ``signoff/pending``, under which
nothing fails any more. The tool's runs of each former survivor ended on the same lines as the
runs on the patched copies. With the same commit ``signoff run signoff/rdc_tracker.toml --only
lock,design,bench`` passed 15 of 15 items, and the three changed runs took 0.23 s (test=full),
0.39 s (test=collisions) and 0.17 s (test=credits).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tracker draw
     - Recorded sign-off run
     - 369ec8f
   * - mutants caught, all modules
     - 24 of 30
     - 30 of 30 (29 by the top's bench alone)
   * - mutants caught, control logic
     - 17 of 20
     - 20 of 20 (19 by the top's bench alone)

``signoff run signoff/rdc_tracker.toml --only gatesim`` at the same commit, on the synthesized and
final netlists of the 56-entry tracker (run Tracker at 56 entries), passed 24 of 24 items with
the changed runs. The gate-level check runs the twelve runs of the top's bench and not the
tracker bench. ``--only coverage`` at the same commit reached 100% of the tracker's 323 lines
and 150 branches. The top's draw was not run again for these cases.
