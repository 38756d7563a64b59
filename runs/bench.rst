=====================
Testbench and mutants
=====================

The self-checking top-level testbench was run by ``signoff run signoff/rdc_top.toml --only
design,bench`` on the full RTL (TRACKER_DEPTH 32), with Verilator. The partitions' configurations
run the same bench where the partitions stand.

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
     - full tables with ``ha_rsp_ready`` held low; the memory channel at one command a cycle
   * - test=ecc
     - pass
     - single and double errors by the error-injection register, R8, every way poisoned
   * - test=regs, test=sensor
     - pass
     - register port back to back (R5), configuration crossing (R9)
   * - test=resets, test=reset_cross, test=reset_random
     - pass
     - each reset alone in mid-traffic at 50 ns, both together, in each cycle of a transfer
       between the clocks, from a random start, R6
   * - test=random (two seeds)
     - pass
     - random traffic against the reference model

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

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - mutants caught, all modules
     - 24 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 17 of 20
     - 19 of 20
   * - line coverage, all runs
     - 100% (910 of 910)
     - 100% (910 of 910)
   * - branch coverage, all runs
     - 98.9% (361 of 365)
     - 100% (365 of 365)
   * - all twelve runs, one after another
     - 4.2 s
     - 4.2 s

Five mutants survive, and none of them changes a port in a way that the specification constrains.

* A constant in bank 3's busy term (``trk_credits != 5``) and the inverted ``mc_ready_changed``
  keep a root clock gate open for longer. The gated logic holds no work in those cycles, so only
  power changes.
* The inverted reset term of the root gate enables forces the gates open in operation and leaves
  an idle partition's gate shut for about four cycles after ``rst_n`` falls. The partition still
  sees its reset long before the 50 ns minimum ends.
* The event flops of the register block without their reset differ only for a reset shorter than
  two cycles of ``top_rst_n``, which the minimum length excludes. The mutant is reported under the
  net name of a response queue's reset, which Yosys merged with the register block's.
* A constant in the read picker's rotation lets in-flight entry 21 go before entry 23 when the
  picker stands at 22. The order of reads is free, so the bench does not check it.

Coverage was run by ``signoff run signoff/rdc_top.toml --only coverage`` over all twelve runs,
with no exclusions. The four branches left before were the ``test_mode`` arms of the reset
selection.
