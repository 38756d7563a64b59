# eirene-rdc

eirene-rdc is the remote-owner directory cache of one home-agent slice of a server processor.
It keeps the directory records of lines that other sockets hold, so that a LOOKUP that hits is
answered without the memory-directory read and the snoop broadcast. Four address-interleaved
banks (`rdc_bank`, one partition placed four times, three 256x128 SRAMs each) hold 256 sets of
eight ways under SEC-DED; a tracker (`rdc_tracker`) holds the missed LOOKUPs and the writeback
queue, with two two-port register files; the top (`rdc_top`) routes and merges bank traffic and
holds the memory channel, the register block and the power-management sensor `pm_sensor` as a
black box. ASAP7, 943 ps (1.06 GHz) at SS.

![routed top](runs/top_run9_final.png)

The routed top (record *Top rebuild*, run 9): west strip, two banks, the sensor in the hub, two mirrored banks, the tracker and the east strip.

The block is **not signed off**. `rdc_bank` gives SIGNOFF PASS in both modes on its layout at
a 40% start (record *Bank slew closure*, recorded in `runs/signoff.csv`), again in a whole run
at 73dd80d on the layout that a rebuild from an empty build folder gave at c7846e9. The 56-entry
tracker is routed at its 45% start with no marker left (detailed route 3 h 58 min at eight
threads); its whole sign-off run, recorded, fails on slew (89 pins at SS, up to 408.4 ps
against 320), on setup (-2.2 ps on five input paths) and on port skew at SS by 1.5 ps.
A second routed ECO, its detailed route run again past pins without access point, now gives the
tracker's final layout: in sign-off's timing groups setup (+1.5 ps), hold (+4.1 ps) and port
skew pass, and slew fails on 64 pins at SS, up to 604.8 ps (record *Tracker at 56 entries*); its
whole run was not made. Its own mutant draw catches 30 of 30. The top, rebuilt on the partitions'
final views, routes with no marker; its whole sign-off run, both modes, gives SIGNOFF FAIL on
clock-pin slew at TT (55 of 1,999 pins over 60 ps, most of them the sensor clock's), on the
tracker's level and on the die area, with slew open and 25 groups passed, setup +35.8 ps and
hold +2.3 ps among them (record *Top rebuild*, run 9); its bank item of the levels check
failed only because the bank's own run was under way at the same time, and passes on that build.
A trial that moves far clock leaves to their registers at the tree stage (run 10, on run 9's
placement) leaves 3 clock pins over 60 ps at TT and 2 slew pins at SS, with setup +20.6 ps, hold
+2.1 ps and port skew passing in sign-off's timing groups. Flat timing over both levels meets
setup at every corner and the clock levels' 30 ps, and misses hold by 14.8 ps at FF on one scan
input (run 9). Figures of the second full pass (commit e820a50, a 32-entry tracker and banks at
36%) are marked so below.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 943 ps, WNS >= 0 | sign-off, func mode: bank +86.5 ps (bank at 40%); tracker -2.2 ps at 56 entries (five input paths), +1.5 ps on its routed ECO's layout (timing groups only); top +35.8 ps on the partitions' views (run 9), +20.6 ps in the run 10 trial (timing groups only) | Bank slew closure, Tracker at 56 entries, Top rebuild |
| Hold at FF | >= 0 | sign-off: bank +4.5 ps (bank at 40%); tracker +1.4 ps at 56 entries, +4.1 ps on its routed ECO's layout; top +2.3 ps (run 9), +2.1 ps (run 10 trial) | Bank slew closure, Tracker at 56 entries, Top rebuild |
| Throughput | 1000 requests per 1000 cycles | `lookups_per_kcycle` 1000 at 56 entries | bench at c8f890d |
| Hit latency | within 10 cycles | 10 cycles, pins to pins | bench |
| SLVT share | at most 35% | 11.26% of all placed cells, banks counted four times (`scripts/slvt_share.tcl`) | second full pass |
| Start utilization of partitions | 53% | bank 40% and tracker 45% (attempts at 53% overflowed M3 or did not finish detailed routing, in `signoff/pending`) | Bank at 53%, Tracker at 56 entries |
| Idle standard-cell power | at most 15% of full load | 7.99% (3.84 of 48.13 mW, final netlists of every level, `scripts/idle_power.tcl`) | second full pass |
| Static IR drop | 3% core (1% partition, 2% top), 2% sensor | bank 0.17%, tracker 0.77%, top 0.83%, sensor 0.11%, core 1.60% (`scripts/ir_split.tcl` on the whole runs) | second full pass |
| Cells | about 113,000 placed | second full pass, 32 entries: bank 14,610 x 4, tracker 27,081, top own 10,757, 96,278 in all (routed, before fill); at 56 entries the tracker synthesizes to 33,112 cells | second full pass, tracker flow at 56 entries |
| Die area | at most 82,000 um2 | 88,279 um2 (461.81 x 191.16 um) with the tracker at 45% and the banks at 40% (in `signoff/pending`); 82,003 um2 at 32 entries and banks at 36% | Top rebuild, second full pass |
| Testbench | every run passes | 16 of 16 items on the RTL at 56 entries; 12 of 12 runs on the second pass's synthesized netlists | bench at c8f890d; bench |
| Mutants | 85% of 30, 70% of 20 in control | top-level draw: 27 of 30 (90%), control 19 of 20 (95%) at 56 entries; tracker-level draw: 30 of 30, control 20 of 20 (29 and 19 by the top's bench alone; `stat_busy` is checked by a tracker bench of its own ports) | mutants run at ee4f3b1, tracker draw at 369ec8f |
| Coverage | 90% of lines and branches | 100% of lines and branches at 56 entries | CI dry run at 81b236d |
| Scan shift at 200 MHz | every chain | bank 8 of 8, tracker 12 of 12 chains (first full pass); top 49 of 49 chains from the top's scan ports | second full pass |
| Flat timing over both levels | setup and hold >= 0 at SS and FF | run 9 with each partition's extraction joined at its pins: setup +5.2 ps at SS, hold -14.8 ps at FF in func mode and -1.8 ps in shift (one scan input into the tracker, in `signoff/pending`); top's port registers 28.1 ps from their mean at SS; partitions' port registers -22.3 to +13.0 ps from the top's at SS; clock levels within 18.6 ps at SS and 20.2 ps at FF (`scripts/flat_timing.tcl`, `scripts/clock_levels.tcl`) | Top rebuild |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | bank at 40%, both modes: SIGNOFF PASS, recorded, and again at 73dd80d; tracker at 56 entries, both modes, recorded: FAIL on slew (89 pins at SS, worst 408.4 ps), setup (-2.2 ps) and port skew (48.7 ps against 47.15 at SS, one register); tracker's routed ECO layout, timing groups only: setup, hold and port skew pass, slew 64 pins at SS (worst 604.8 ps); top run 9, both modes: FAIL on clock-pin slew at TT (55 of 1,999 pins over 60 ps), the tracker's level and die area, slew open, 25 groups passed (port skew, DRC and LVS among them); top run 10 trial, timing groups only: 3 clock pins at TT, 2 slew pins at SS, setup, hold and port skew pass; every miss in `signoff/pending` | Bank slew closure, Tracker at 56 entries, Top rebuild |

Figures name the record under `runs/` that made them; `runs/runs.rst` is the table of runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | self-checking top-level testbench, reference model, memory and sensor models, macro models |
| `model/` | Murphi models of the messages and of the bank and tracker pipelines (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `views/` | sensor views written from its sheet: LEF and Liberty at SS, TT and FF |
| `flow/` | ORFS synthesis and the project's own stages: floorplan, power grid, scan, placement, clock tree, routing, ECO, fill, layout and views |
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
| `make ci` | the test command, in four lanes side by side: function checks on every level, coverage, mutants, and the flow of `rdc_bank` through global placement with the floorplan check, its scan shift and `signoff --early` on every level; then the four-state reset check |
| `make bench` | `signoff run --only lock,design,bench` on every level |
| `make rdc_bank-route` (any level and stage) | one flow stage and those it needs, at the level's fixed thread count (bank 4, tracker 8, top 8); `make flow` takes the two partitions side by side to GDS and views, then the top; each stage's time goes to `build/LEVEL/logs/stage_times.txt` |
| `make model` | the protocol models (outside CI) |
| `make signoff` | every level to GDS and views, the hand-off views, each level's whole sign-off run, then the project's own checks (outside CI, hours) |
| `make handoff` | every level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and an SDC for each mode, and the sensor's views, into `build/handoff` |
| `make figures`, `make scan-shift`, `make xcheck` | the project's own checks alone |

`build/` holds every result; it may be a link to another disk.

## RTL freeze

The RTL was frozen at commit 5e25544. From then on an RTL change needs a reason from a report,
a review or a failing test, written in its commit message. The changes since are the tracker's
depth of 56 (053f111, the block's cell count against the plan), its 13 scan chains (3986580,
design review row T2), and two timing changes to the tracker at 56 entries (352d148, c673545,
placed setup at SS).

## What is open

Every miss stands in `signoff/pending` with its figure. The bank is signed off. The tracker's final layout is its second routed ECO's, whose setup, hold
and port skew pass in sign-off's timing groups; slew fails on 64 pins at SS, up to 604.8 ps,
because the ECO repaired slew on the previous extraction and its detailed route then rerouted
the whole outline (1 h 57 min at eight threads). Its whole sign-off run is still to be made, and
its own detailed route (3 h 58 min) still sets the length of a release build.

The top, built on the partitions' final views (record *Top rebuild*, run 9), fails sign-off on
clock-pin slew at TT, on the tracker's level and on the die area. The tree builder had left the
sensor clock's leaf buffers 56 to 98 um from their registers; the tree stage now moves such
leaves to their registers, and in the run 10 trial 3 clock pins stay over 60 ps at TT, on a
synchronizer's first stage 64 um from its leaf's other registers and on a gated leaf whose
registers lie 110 um apart, with 2 slew pins on a tracker input net. The top has to be built
again on the tracker's final views. Flat timing misses hold by 14.8 ps at FF on the scan input
`scan_in[34]` into the tracker, where the tracker's view asks for about 11 ps less hold than the
flat path; the cause is not found. The die on the new partitions is 88,279 um2 against the goal
of 82,000 um2. No `make signoff` has yet run from an empty build, so its seven-hour bound and
release 1.0 are open. CI took 884 s in its last dry run.
