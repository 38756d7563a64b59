====
Runs
====

Each row is one run of the flow or of the testbench that decided something. Timing is at the
placement stage with ideal clocks and placement-estimated wires, in the ``func`` mode
(``scan_en`` and ``test_mode`` at 0), setup at SS and hold at FF, with the 28 ps and 8 ps
uncertainty and 5% derates of the constraints. No level has been routed yet, so overflow and
DRC counts are not available.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 10 10 10 10 14

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Area (um2, cells)
   * - first synthesis
     - rdc_bank
     - synthesis
     - n/a
     - n/a
     - n/a
     - 12,145
     - 5,989 with SRAMs
   * - first synthesis
     - rdc_tracker
     - synthesis
     - n/a
     - n/a
     - n/a
     - 30,160 (48 entries)
     - 4,542
   * - first synthesis
     - rdc_top
     - synthesis
     - n/a
     - n/a
     - n/a
     - 6,633 own
     - 1,380
   * - tracker at 48 entries
     - rdc_tracker
     - placement
     - -43.7
     - -24,361
     - -0.9
     - 29,963
     - 4,666
   * - placement trial
     - rdc_bank
     - placement
     - +182.6
     - 0
     - -10.7
     - 11,048
     - 2,083
   * - placement trial
     - rdc_tracker
     - placement
     - +30.5
     - 0
     - -11.8
     - 24,400 (32 entries)
     - 3,802
   * - first top placement
     - rdc_top
     - global placement, stopped
     - n/a
     - n/a
     - n/a
     - 6,633 own
     - n/a
   * - placement trial
     - rdc_top
     - placement
     - +87.2
     - 0
     - -260.5
     - 6,891 own
     - 1,183

Records: *First synthesis and tracker depth*, *Placement trial* and *Testbench and mutants*.
