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

Mutants were drawn by ``signoff run signoff/rdc_top.toml --only mutants`` once all runs passed:
24 of 30 over all modules caught (80%, the bar is 85%), and the control draw met its bar, in
456 s. An earlier draw, made while test=full still failed, caught 21 of 30. Survivors include the
tracker's read select (``read_valid`` stuck at 1), its writeback block query, the reset term of the
root clock-gate enables and ``mc_ready_changed``. They need better tests and stand in the pending
list. Coverage has not been run.
