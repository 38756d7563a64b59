# eirene-rdc

eirene-rdc is the remote-owner directory cache of one home-agent slice of a server processor.
It keeps the directory records of lines that other sockets hold, so that a LOOKUP that hits is
answered without the memory-directory read and the snoop broadcast. Four address-interleaved
banks (`rdc_bank`, one partition placed four times, three 256x128 SRAMs each) hold 256 sets of
eight ways under SEC-DED; a tracker (`rdc_tracker`) holds the missed LOOKUPs and the writeback
queue, with two two-port register files; the top (`rdc_top`) routes and merges bank traffic and
holds the memory channel, the register block and the power-management sensor `pm_sensor` as a
black box. ASAP7, 943 ps (1.06 GHz) at SS.

![routed top](runs/top_run12_hold_final.png)

The routed top (record *Top rebuild*, run 12 after its hold round): west strip, two banks, the
sensor in the hub, two mirrored banks, the tracker and the east strip.

The block is **not signed off**. The RTL at this commit holds the response word on the pins
until `ha_rsp_ready` takes it and gives the tracker six completion credits, so that any ready
pattern that keeps returning high takes every word and one LOOKUP a cycle is sustained with no
UPDATE (record *Testbench and mutants*, Response port and LOOKUP-only stream). These change the
tracker's and the top's RTL, not the bank's. Both partitions give SIGNOFF PASS in both modes on
the present RTL, recorded in `runs/signoff.csv`: `rdc_bank` with its clock entry buffer (setup
+89.3 ps, hold +5.9 ps; record *Clock entry*, second attempt, which `make` rebuilt with the same
figures) and `rdc_tracker` with one as well (setup +12.1 ps, hold +5.8 ps; record *Layouts on the
present RTL*). The top has not yet been laid out on the present RTL: its run reached global route
(setup +1.2 ps, hold +6.2 ps). Its recorded layout (run 12, SIGNOFF OPEN on the die area alone,
record *Top rebuild*) is of the RTL before these changes and was built on the partitions' earlier
layouts, and its figures below are marked as of the earlier RTL. Figures of the second full pass
(commit e820a50, a 32-entry tracker and banks at 36%) are marked so below.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 943 ps, WNS >= 0 | sign-off, func mode: bank +89.3 ps with its clock entry buffer (+86.5 ps without, the layout under run 12); tracker +12.1 ps with its clock entry buffer (whole run); earlier RTL: top +13.5 ps on the partitions' final views with their derates (run 12 after its hold round, whole run) | Clock entry, Bank slew closure, Layouts on the present RTL, Top rebuild |
| Hold at FF | >= 0 | sign-off: bank +5.9 ps with its clock entry buffer (+4.5 ps without); tracker +5.8 ps with its clock entry buffer (whole run); earlier RTL: top +5.7 ps (run 12 after its hold round, whole run) | Clock entry, Bank slew closure, Layouts on the present RTL, Top rebuild |
| Throughput | 1000 requests per 1000 cycles | `lookups_per_kcycle` 1000 at 56 entries (half UPDATEs); 1000 in every 1000-cycle window with LOOKUPs only and with a quarter UPDATEs (test=lookup_stream) | bench at d7b3c22 |
| Hit latency | within 10 cycles | 10 cycles, pins to pins | bench |
| SLVT share | at most 35% | 9.61% of 99,798 cells, banks counted four times (`scripts/slvt_share.tcl`) | Top rebuild, run 12 after its hold round, with the partitions' layouts under it (the bank's before its clock entry buffer); earlier RTL |
| Start utilization of partitions | 53% | bank 40% and tracker 45% (attempts at 53% overflowed M3 or did not finish detailed routing, in `signoff/pending`) | Bank at 53%, Tracker at 56 entries |
| Idle standard-cell power | at most 15% of full load | 8.74% (4.72 of 54.03 mW, final netlists of every level, `scripts/idle_power.tcl`) | Top rebuild, run 12 after its hold round; earlier RTL |
| Static IR drop | 3% core (1% partition, 2% top), 2% sensor | bank 0.246%, tracker 0.773%, top 1.052%, sensor 0.106%, core 1.825% (`scripts/ir_split.tcl` on the whole runs) | Top rebuild, run 12 after its hold round; earlier RTL |
| Cells | about 113,000 placed | 99,798 standard cells in the final netlists, without fill, taps or decaps: bank 12,527 x 4, tracker 36,313 at 56 entries, top own 13,377 | Top rebuild, run 12 after its hold round; earlier RTL |
| Die area | at most 82,000 um2 | 88,279 um2 (461.81 x 191.16 um) with the tracker at 45% and the banks at 40% (in `signoff/pending`); 82,003 um2 at 32 entries and banks at 36% | Top rebuild, second full pass |
| Outline aspect | about 2:1 | 2.42 (461.81 x 191.16 um), one row of the five partitions at their 40% and 45% starts with the sensor on the die's center (in `signoff/pending`); the top's floorplan check in CI builds the same outline, lists the aspect as a miss and passes every other item | Top rebuild |
| Testbench | every run passes | 16 of 16 items on the RTL at d7b3c22, test=throttle and test=lookup_stream among them; 12 of 12 runs on the second pass's synthesized netlists | bench at d7b3c22; bench |
| Mutants | 85% of 30, 70% of 20 in control | top-level draw: 27 of 30 (90%), control 19 of 20 (95%), the same four survivors as at ee4f3b1; tracker-level draw: 30 of 30, control 20 of 20 (29 and 19 by the top's bench alone; `stat_busy` is checked by a tracker bench of its own ports) | CI dry run at 00c2ec7, tracker draw at 369ec8f |
| Coverage | 90% of lines and branches | 100% of lines (908) and branches (370) | CI dry run at 00c2ec7 |
| Scan shift at 200 MHz | every chain | present RTL: tracker 13 of 13 chains (476 to 477 flops) on its final layout, bank 8 of 8 on its layout with the clock entry buffer; earlier RTL: top 50 of 50 chains from the top's scan ports on run 12's final layout | Layouts on the present RTL (tracker), Clock entry (bank), Top rebuild, run 12 after its hold round (top) |
| Flat timing over both levels | setup and hold >= 0 at SS and FF | run 12 after its hold round, each partition's extraction joined at its pins, both modes: hold met at every corner (+0.03 ps at FF func, +2.4 ps at FF shift); setup -3.0 ps at SS in func on one output (+147.5 at TT), in `signoff/pending`; top's port registers 23.2 ps from their mean at SS against 30; partitions' port registers 18.7 to 34.6 ps before the top's at SS, u_bank3 over 30; clock levels within 21.7 ps at SS and 10.1 ps at FF against 30 (summaries in `runs/flat_timing_run12_hold/`, `scripts/flat_timing.tcl`, `scripts/clock_levels.tcl`) | Top rebuild; earlier RTL |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | present RTL: bank with its clock entry buffer, both modes, SIGNOFF PASS, recorded (again on this commit's rebuild); tracker with its clock entry buffer, both modes, SIGNOFF PASS, recorded; earlier RTL: top run 12 after its hold round, whole run, both modes, SIGNOFF OPEN, 28 pass (slack, clocks, slew, DRC, LVS, mutants and levels among them), die area open; every miss in `signoff/pending` | Clock entry, Layouts on the present RTL, Top rebuild |

Figures name the record under `runs/` that made them; `runs/runs.rst` is the table of runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | self-checking top-level testbench, reference model, memory and sensor models, macro models |
| `model/` | Murphi models of the messages and of the bank and tracker pipelines (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `views/` | sensor views written from its sheet: LEF and Liberty at SS, TT and FF |
| `flow/` | ORFS synthesis and the project's own stages: floorplan, power grid, scan, placement, clock tree, routing, routed ECO rounds, fill, layout and views |
| `signoff/` | sign-off configuration of each level, the locked limits, and `pending` |
| `scripts/` | the project's own checks: floorplan, scan shift, four-state reset, flat timing, clock levels, utilization, SLVT share, IR split, idle power |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

`signoff` (the sign-off command, version 1.6), OpenROAD and ORFS (`$FLOW_HOME`, asap7
platform), Yosys with read_slang, Verilator, Icarus Verilog, and rumur from Debian's packages
for `make model`.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command, in four lanes side by side: function checks on every level, coverage, mutants, and the flow of `rdc_bank` through global placement with the floorplan check, the top's floorplan check (`make check-floorplan-top`), the bank's scan shift and `signoff --early` on every level; then the four-state reset check |
| `make check-floorplan-top` | the top's floorplan stage and the floorplan check on it, in `build/ci/top_floorplan`, on stand-ins for the partitions' views written from their floorplans, which no other stage reads |
| `make bench` | `signoff run --only lock,design,bench` on every level |
| `make rdc_bank-route` (any level and stage) | one flow stage and those it needs, at the level's fixed thread count (bank 4, tracker 10, top 8); `make flow` takes the two partitions side by side to GDS and views, then the top; each stage's time goes to `build/LEVEL/logs/stage_times.txt` |
| `make model` | the protocol models (outside CI) |
| `make signoff` | every level to GDS and views, the partitions' whole sign-off runs beside the top's flow, the hand-off views, the top's whole run at eight cores, then the project's own checks; a level that is not signed off is listed and fails the target at the end (outside CI, hours) |
| `make handoff` | every level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and an SDC for each mode, and the sensor's views, into `build/handoff` |
| `make figures`, `make scan-shift`, `make xcheck` | the project's own checks alone |

`build/` holds every result; it may be a link to another disk.

## RTL freeze

The RTL was frozen at commit 5e25544. From then on an RTL change needs a reason from a report,
a review or a failing test, written in its commit message. The changes since are the tracker's
depth of 56 (053f111, the block's cell count against the plan), its 13 scan chains (3986580,
design review row T2), two timing changes to the tracker at 56 entries (352d148, c673545,
placed setup at SS), the response word held on the pins until taken (dba3f1b, test=throttle)
and six completion credits with the merge's FIFOs sized by their sources' credits (82997db,
test=lookup_stream).

## What is open

Every miss stands in `signoff/pending` with its figure. The top is to be laid out on the present
RTL and the partitions' new views, then signed off with the project's own checks, and the figures
marked as of the earlier RTL replaced. Its flow at this commit no longer reads the partitions'
delays at an early derate of 0.88 in its routed ECO's hold repair, which run 12 needed against
the views without an entry buffer. That setting and run 12's routed rounds run at commit 57b941f.
On the tracker's global-route views the top's global route missed setup by 18.2 ps on the
tracker's root gate enable, and on its final views it met setup (record *Layouts on the present
RTL*).

Flat timing on run 12 misses setup at SS by 3.0 ps on one output and the 30 ps bound on
`u_bank3`'s port registers. Both come from the partitions' views, which took the clock port as an
ideal source, so that the views read the partitions' clocks about 14 ps late at FF. The clock
entry buffer at each partition's clock pin is the fix at the cause (record *Clock entry*). The
bank's view with it matches a driven session within 1.3 ps at FF.

The die is 88,279 um2 against the goal of 82,000 um2 and its outline 2.42:1 against about 2:1,
because neither partition starts at 53% and the five partitions stand in one row. No `make
signoff` has yet run from an empty build. On this commit's flow the bank took 1 h 23 min from
synthesis to its views at four threads, with the same figures as its recorded layout, and the
tracker 2 h 14 min at ten threads beside it (the recorded chain's tracker took 8 h 49 min). With
the top's recorded 5 h 27 min and its 1 h 30 min sign-off run the chain would be about 9 h 10
min, still beyond the seven-hour bound (record *Stage times*, Release time). Release 1.0 is open.
CI passed 15 of 15 steps in 355 s in a dry run on a clean clone at cbe1e57 with an empty HOME,
beside the top's detailed route.
