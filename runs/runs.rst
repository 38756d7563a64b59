====
Runs
====

Each row is one run of the flow or of the testbench that decided something. Timing is in the
``func`` mode (``scan_en`` and ``test_mode`` at 0), setup at SS and hold at FF, with the 28 ps
and 8 ps uncertainty and 5% derates of the constraints. Placement rows have ideal clocks and
placement-estimated wires; routed rows have propagated clocks and extracted wires, from the
flow's final report or, where named, from sign-off. Overflow is global routing's, DRC the
router's markers left at the end of detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 10 10 10 10 14

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells, overflow, DRC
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
   * - first full pass, 53% start
     - rdc_bank
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - 14,628, overflow 22,650
     - 2,412
   * - first full pass
     - rdc_bank
     - routed, final
     - +13.2 (sign-off)
     - 0
     - -1.1 (sign-off)
     - 14,610, overflow 0, 1 DRC marker
     - 2,408
   * - first full pass
     - rdc_tracker
     - routed, final
     - -2.2 (sign-off)
     - -2.2
     - +1.5 (sign-off)
     - 27,081, overflow 0, 0 DRC markers
     - 4,103
   * - first full pass
     - rdc_top
     - routed, final
     - -14.3
     - -97.2
     - -27.6
     - 12,559 own, overflow 0
     - 1,677 own
   * - second full pass
     - rdc_bank
     - routed, threshold swaps, final
     - +17.8 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 14,610, overflow 0, 1 DRC marker
     - 2,408
   * - second full pass
     - rdc_tracker
     - routed, threshold swaps, final
     - +6.6 (sign-off)
     - 0
     - +1.5 (sign-off)
     - 27,081, overflow 0, 0 DRC markers
     - 4,103
   * - second full pass
     - rdc_top
     - routed, threshold swaps, final
     - +48.8 (sign-off)
     - 0
     - -42.2 (sign-off)
     - 10,757 own, overflow 0, 0 DRC markers
     - 1,532 own
   * - routed ECO of the top
     - rdc_top
     - ECO routed, final
     - +48.6 (sign-off)
     - 0
     - +1.0 (sign-off)
     - 10,757 + 139 own, 0 DRC markers
     - n/a
   * - bank at 53%, attempt 1
     - rdc_bank
     - global route after the clock tree, stopped
     - n/a
     - n/a
     - n/a
     - 12,858, overflow 22,874
     - n/a
   * - bank at 53%, attempt 2
     - rdc_bank
     - global route after the clock tree, stopped
     - n/a
     - n/a
     - n/a
     - 12,661, overflow 8,424
     - n/a
   * - bank at 53%, chosen start 40%
     - rdc_bank
     - global route
     - +80.6
     - 0
     - +3.9
     - 12,522, overflow 0
     - n/a
   * - bank at 40%
     - rdc_bank
     - routed, threshold swaps, final, sign-off FAIL (slew)
     - +82.3
     - 0
     - +2.3
     - 0 DRC markers
     - n/a
   * - tracker at 56 entries
     - rdc_tracker
     - synthesis
     - n/a
     - n/a
     - n/a
     - 33,112
     - 4,940
   * - tracker at 56 entries
     - rdc_tracker
     - placement
     - +34.7
     - 0
     - -7.1
     - n/a
     - n/a
   * - tracker at 56 entries
     - rdc_tracker
     - clock tree
     - -11.0
     - -19.3
     - -2.5
     - n/a
     - n/a
   * - bank slew closure
     - rdc_bank
     - routed, sign-off
     - +86.5 (sign-off)
     - 0
     - +4.5 (sign-off)
     - 12,527, 0 overflow, 0 DRC
     - 2,257
   * - tracker at 56 entries, 53%
     - rdc_tracker
     - global route
     - +0.4
     - 0
     - -3.7
     - 35,609, 0 overflow
     - 5,469
   * - tracker at 56 entries, 53%
     - rdc_tracker
     - detailed route, stopped
     - n/a
     - n/a
     - n/a
     - 16,351 markers in round 2
     - n/a
   * - tracker at 56 entries, 45%
     - rdc_tracker
     - global route
     - -13.0
     - -13.0
     - -11.9
     - 36,212, 0 overflow
     - 5,523
   * - top rebuild 1 (provisional views)
     - rdc_top
     - global route
     - -95.2
     - -117.9
     - -82.5
     - 12,816, 0 overflow
     - 1,801.7
   * - top rebuild 2 (provisional views)
     - rdc_top
     - global route
     - -6.3
     - -6.3
     - -62.2
     - 11,864, 0 overflow
     - 1,729.0
   * - top rebuild 3 (provisional views)
     - rdc_top
     - clock tree
     - +4.3
     - 0
     - +6.6
     - 10,472
     - 1,596.9
   * - top rebuild 4 (final bank, tracker at 45%)
     - rdc_top
     - clock tree
     - +12.1
     - 0
     - +6.2
     - 10,629
     - 1,606.5
   * - top rebuild 4
     - rdc_top
     - global route
     - -440.9
     - -2,163.4
     - -25.2
     - 11,800, 0 overflow
     - 1,755.3
   * - top rebuild 4
     - rdc_top
     - detailed route, stopped
     - n/a
     - n/a
     - n/a
     - 454 markers after round 1
     - n/a
   * - tracker at 45%, eight threads
     - rdc_tracker
     - detailed route and threshold swaps
     - +4.3
     - 0
     - +1.4
     - 36,212, 0 markers after 3 h 58 min
     - 5,523.2
   * - tracker at 45%, sign-off (recorded)
     - rdc_tracker
     - sign-off, both modes
     - -2.2
     - -7.0
     - +1.4
     - FAIL: slew 89 pins at SS (408.4 ps), setup 5 endpoints
     - n/a
   * - top rebuild 5 (port registers held through placement)
     - rdc_top
     - global route
     - -95.5
     - -1,477.0
     - +7.5
     - 11,594, 0 overflow
     - 1,645.3
   * - top rebuild 6 (top registers on port branches)
     - rdc_top
     - global route
     - -386.7
     - -9,447.0
     - -19.5
     - not kept
     - not kept
   * - top rebuild 8 (clock cells held through the repairs)
     - rdc_top
     - global route
     - -76.6
     - -76.6
     - +1.9
     - 12,185, 0 overflow
     - 1,686.3
   * - tracker routed ECO (port balance, slew, setup, hold)
     - rdc_tracker
     - routed ECO, stopped
     - -3.6 before
     - -14.4 before
     - +1.4 before
     - 2,810, 940 markers after rounds 1 and 2; DRT-1231 at 76 min
     - n/a
   * - tracker mutant draw with the new cases
     - rdc_tracker
     - mutants (RTL)
     - n/a
     - n/a
     - n/a
     - 30 of 30, control 20 of 20
     - n/a
   * - top rebuild 9 (final partition views)
     - rdc_top
     - global route
     - +0.9
     - 0
     - +6.5
     - 11,994, 0 overflow
     - 1,685.3
   * - top rebuild 9
     - rdc_top
     - detailed route and threshold swaps
     - +35.8
     - 0
     - +2.2
     - 131,494 with fill, 0 markers after 85 min
     - 34,230.8
   * - bank at 40%, sign-off again
     - rdc_bank
     - sign-off, both modes
     - +86.5
     - 0
     - +4.5
     - SIGNOFF PASS
     - 2,257
   * - top rebuild 9, sign-off
     - rdc_top
     - sign-off, both modes
     - +35.8
     - 0
     - +2.3
     - FAIL: clock-pin slew at TT (55 pins), levels, die area; slew open
     - n/a
   * - tracker routed ECO, second attempt
     - rdc_tracker
     - routed ECO (44 slew, 12 hold buffers, 6 port registers moved, 416 nets routed again)
     - +4.5
     - 0
     - +4.0
     - 36,268, 0 markers after 1 h 57 min
     - 5,528.4
   * - tracker routed ECO, sign-off timing groups
     - rdc_tracker
     - sign-off electrical, clocks, slack, both modes
     - +1.5
     - 0
     - +4.1
     - slew at SS 64 pins (604.8 ps); port skew passes
     - n/a
   * - top run 10 trial (leaves at the tree stage)
     - rdc_top
     - global route
     - +5.0
     - 0
     - -1.9
     - 12,371, 0 overflow
     - 1,710.4
   * - top run 10 trial
     - rdc_top
     - detailed route and threshold swaps
     - +56.1
     - 0
     - +1.5
     - 131,836 with fill, 0 markers after 90 min
     - 34,230.8
   * - top run 10 trial, sign-off timing groups
     - rdc_top
     - sign-off electrical, clocks, slack, both modes
     - +20.6
     - 0
     - +2.1
     - clock-pin slew at TT 3 pins (97.8 ps), slew at SS 2 pins (337 ps); port skew passes
     - n/a
   * - tracker slew round on the routed ECO's extraction
     - rdc_tracker
     - detailed route (slew stage)
     - +4.9
     - 0
     - +5.8
     - 36,313, 0 markers after 2 h 2 min
     - 5,532.2
   * - tracker slew round, sign-off (recorded)
     - rdc_tracker
     - sign-off, whole run, both modes: SIGNOFF PASS
     - +2.0
     - 0
     - +5.8
     - 28 groups passed
     - 5,532.2
   * - top run 11 (views with the partitions' derates)
     - rdc_top
     - global route
     - +0.5
     - 0
     - -26.2
     - 11,981, 0 overflow
     - 1,689.8
   * - top run 11
     - rdc_top
     - detailed route and threshold swaps
     - +30.1
     - 0
     - -8.0
     - 0 markers after 85 min
     - 1,689.8
   * - top run 11, sign-off timing groups on the tracker's final views
     - rdc_top
     - sign-off electrical, clocks, slack, both modes
     - +26.7
     - 0
     - -7.8
     - slew at SS 1 pin (323.8 ps), clock-pin slew at TT 1 pin (91.4 ps)
     - n/a
   * - top run 11, routed ECO (final layout)
     - rdc_top
     - detailed route
     - +6.1
     - 0
     - -8.0 (flow's own budgets, test controls free)
     - 0 markers after 78 min
     - 1,692.4
   * - top run 11, routed ECO, sign-off timing groups and levels
     - rdc_top
     - sign-off electrical, clocks, slack, levels, both modes
     - +6.1
     - 0
     - +6.05
     - slew passes, clock-pin slew at TT 1 pin (91.4 ps), levels pass both partitions
     - n/a
   * - top run 11, routed ECO, flat timing
     - rdc_top
     - flat timing over both levels
     - +4.9
     - 0
     - -4.4
     - top's port registers 30.6 ps from their mean at SS; clock levels pass
     - n/a
   * - top run 11, routed ECO, every sign-off group but DRC and mutants
     - rdc_top
     - sign-off, both modes: 25 passed; clocks and goals open, record failed
     - +6.1
     - 0
     - +6.05
     - 1 clock pin at TT (91.4 ps); die area 88,279 um2; LVS and levels pass
     - 1,692.4
   * - top run 11, routed ECO, whole sign-off run with ``--record``
     - rdc_top
     - sign-off, both modes: SIGNOFF OPEN, 27 passed (DRC and mutants among them)
     - +6.1
     - 0
     - +6.05
     - clocks (1 pin at TT) and die area open, both pending
     - 1,692.4
   * - top run 12 (FF views at the earliest clock-to-output, far registers on leaves of their own)
     - rdc_top
     - global route
     - -65.1
     - -491.7
     - -78.0
     - 13,166, 0 overflow
     - 1,818.1
   * - top run 12
     - rdc_top
     - detailed route and threshold swaps
     - +2.7
     - 0
     - -46.3
     - 0 markers after 97 min
     - 1,818.1
   * - top run 12, routed ECO, split leaves on their parent net (stopped)
     - rdc_top
     - routed ECO, 0 markers; sign-off's slack group
     - -11.9
     - -20.5
     - -58.3
     - 151 hold endpoints at FF; parent clock net at 300 ps of slew
     - 1,832.6
   * - top run 12, routed ECO, split leaves in series, threshold swaps on its extraction
     - rdc_top
     - every sign-off group but DRC and mutants, both modes
     - +13.4
     - 0
     - -5.08
     - 24 passed; clocks pass (no clock pin over 60 ps at TT); hold at FF open (2 endpoints); die area open
     - 1,829.9
   * - top run 12, hold round (second routed ECO on the first round's extraction, partitions at an early derate of 0.88 for hold repair)
     - rdc_top
     - routed ECO, detailed route 1 h 28 min; sign-off slack group, both modes
     - +13.5
     - 0
     - +5.7
     - 13,377, 0 markers; 59 hold buffers; flat hold met at every corner, flat setup -3.0 ps at SS
     - 1,834.2
   * - clock entry buffer, trial (not in the flow), threshold stage's layout
     - rdc_bank
     - detailed route and threshold swaps; whole sign-off run
     - +64.1
     - 0
     - -1.5
     - 12,703, 0 overflow, 0 markers; SIGNOFF FAIL (hold, one slew pin, recorded setup)
     - 2,270
   * - clock entry buffer, trial (not in the flow), routed ECO
     - rdc_bank
     - routed ECO; whole sign-off run
     - +64.1
     - 0
     - +5.6
     - 12,743, 0 markers; SIGNOFF FAIL (one slew pin at 321.6 ps, recorded setup)
     - 2,273
   * - clock entry buffer, trial (not in the flow)
     - rdc_tracker
     - global route, one thread
     - -0.0
     - -0.0
     - +3.8
     - 36,073, 0 overflow
     - 5,513
   * - ECO route passes, present schedule (bank's routed layout, 16 hold buffers)
     - rdc_bank
     - routed ECO, detailed route 45:33
     - +86.5
     - 0
     - +4.1
     - 12,543, 0 markers
     - 2,258.2
   * - ECO route passes, one sweep then repair (not in the flow)
     - rdc_bank
     - routed ECO, detailed route 35:38, sign-off DRC passes
     - +86.5
     - 0
     - +4.1
     - 12,543, 0 markers
     - 2,258.2
   * - routing time, M2 0.6, M3 0.5, M4 and M5 0.15 (not in the flow)
     - rdc_tracker
     - global route, stopped after 37 overflow rounds
     - n/a
     - n/a
     - n/a
     - overflow left
     - n/a
   * - routing time, M2 0.35, M3 0.45, M4 and M5 0.2 (not in the flow)
     - rdc_tracker
     - global route, stopped after 38 overflow rounds
     - n/a
     - n/a
     - n/a
     - overflow left
     - n/a
   * - routing time, M2 0.3, M3 0.4, M4 0.25, M5 0.2 (not in the flow)
     - rdc_tracker
     - global route, stopped after 38 overflow rounds
     - n/a
     - n/a
     - n/a
     - overflow left
     - n/a
   * - routing time, M2 0.4, 40% slew margin, ten threads, from synthesis
     - rdc_tracker
     - global route
     - +0.8
     - 0.0
     - -1.5
     - 36,749, 0 overflow
     - 5,595.9
   * - routing time, M2 0.4, 40% slew margin, ten threads
     - rdc_tracker
     - detailed route (2 h 37 min) and threshold swaps
     - +7.4
     - 0
     - +4.6
     - 36,749, 0 markers
     - 5,595.9
   * - clock entry, trunk buffer before clkbuf_0_clk (not in the flow)
     - rdc_bank
     - global route
     - +18.5
     - 0
     - +6.9
     - 12,804, 0 overflow
     - 2,277.6
   * - clock entry, clkbuf_0_clk moved halfway, 18 ps balancing step (not in the flow)
     - rdc_bank
     - global route
     - +61.1
     - 0
     - +7.9
     - 12,738, 0 overflow
     - 2,272.7
   * - clock entry buffer, second attempt, tracker (not in the flow)
     - rdc_tracker
     - tree stage, four threads
     - -2.5
     - -2.5
     - -19.2
     - 35,625
     - 5,479.2
   * - clock entry buffer, second attempt
     - rdc_bank
     - routed ECO; whole sign-off run
     - +89.3
     - 0
     - +5.9
     - 12,500, 0 overflow, 0 markers; SIGNOFF PASS
     - 2,255.1
   * - present RTL, bank from synthesis on a new machine
     - rdc_bank
     - routed ECO; whole sign-off run
     - +89.3
     - 0
     - +5.9
     - 12,500, 0 overflow, 0 markers; SIGNOFF PASS
     - 2,255.1
   * - present RTL, tracker with its clock entry buffer, from synthesis
     - rdc_tracker
     - global route
     - +2.9
     - 0
     - +6.3
     - 35,795, 0 overflow
     - 5,512.7
   * - present RTL, tracker with its clock entry buffer
     - rdc_tracker
     - detailed route (50 min), routed ECO, slew round; whole sign-off run
     - +10.7
     - 0
     - +6.3
     - 35,844, 0 markers; SIGNOFF PASS, +12.1 / +5.8 ps
     - 5,516.3
   * - present RTL, top on the tracker's global-route views (not in the flow, four threads)
     - rdc_top
     - global route
     - -18.2
     - -18.2
     - -1.9
     - 11,731, 0 overflow
     - n/a
   * - present RTL, top, first layout
     - rdc_top
     - routed ECO, hold round; whole sign-off run
     - +79.4
     - 0
     - +6.1
     - 11,333, 0 overflow, 0 markers; SIGNOFF FAIL on clocks (port skew 48.8 ps, clock slew 103.6 ps at TT)
     - 1,641.3
   * - present RTL, top, port leaves within 45 um, dummy inverters move (second layout)
     - rdc_top
     - hold round; sign-off slack and clocks
     - +67.2
     - 0
     - -0.07
     - 11,237 at global route, 0 overflow, 0 markers; clocks pass
     - n/a
   * - present RTL, top, hold round at 10 ps (third layout)
     - rdc_top
     - hold round; whole sign-off run
     - +67.1
     - 0
     - +0.7
     - 0 markers; SIGNOFF OPEN, die area goal open
     - 1,662.3

Records: *First synthesis and tracker depth*, *Placement trial*, *Testbench and mutants*,
*First full pass*, *Second full pass*, *Routed ECO of the top*, *Bank at 53%*, *Bank slew
closure*, *Tracker at 56 entries*, *Top rebuild*, *Library gaps*, *ECO route passes*, *Clock
entry*, *Stage times* and *Layouts on the present RTL*.
