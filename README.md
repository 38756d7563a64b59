# eirene-rdc

eirene-rdc is the remote-owner directory cache of one home-agent slice of a server processor.
It keeps the directory records of lines that other sockets hold, so that a LOOKUP that hits is
answered without the memory-directory read and the snoop broadcast. Four address-interleaved
banks (`rdc_bank`, one partition placed four times, three 256x128 SRAMs each) hold 256 sets of
eight ways under SEC-DED; a tracker (`rdc_tracker`) holds the missed LOOKUPs and the writeback
queue, with two two-port register files; the top (`rdc_top`) routes and merges bank traffic and
holds the memory channel, the register block and the power-management sensor `pm_sensor` as a
black box. ASAP7, 943 ps (1.06 GHz) at SS.

![routed top](runs/top_present_final.png)

The routed top on the present RTL (record *Layouts on the present RTL*, third layout): west
strip, two banks, the sensor in the hub, two mirrored banks, the tracker and the east strip.

The block is **not signed off**, because the die is larger than its goal. Every level is laid
out on the present RTL, in which the response word is held on the pins until `ha_rsp_ready`
takes it and the tracker has six completion credits (record *Testbench and mutants*, Response
port and LOOKUP-only stream). `rdc_bank` (setup +89.3 ps, hold +5.9 ps) and `rdc_tracker` (+12.1
ps, +5.8 ps) give SIGNOFF PASS in whole runs in both modes. `rdc_top` gives SIGNOFF OPEN
in its whole run in both modes (setup +67.1 ps, hold +0.7 ps), and its one open item is the die
area goal. All three runs are recorded in `runs/signoff.csv`. Flat timing over both levels meets
setup and hold at every corner, and misses the project's own 30 ps bounds on clock levels by 1.2
and 2.0 ps (in `signoff/pending`).

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 943 ps, WNS >= 0 | sign-off, func mode, whole runs: bank +89.3 ps, tracker +12.1 ps, top +67.1 ps on the partitions' final views | Clock entry, Layouts on the present RTL |
| Hold at FF | >= 0 | sign-off, whole runs: bank +5.9 ps, tracker +5.8 ps, top +0.7 ps | Clock entry, Layouts on the present RTL |
| Throughput | 1000 requests per 1000 cycles | `lookups_per_kcycle` 1000 at 56 entries (half UPDATEs); 1000 in every 1000-cycle window with LOOKUPs only and with a quarter UPDATEs (test=lookup_stream) | bench at d7b3c22 |
| Hit latency | within 10 cycles | 10 cycles, pins to pins | bench |
| SLVT share | at most 35% | 9.87% of 97,458 cells, banks counted four times (`scripts/slvt_share.tcl`) | Layouts on the present RTL |
| Start utilization of partitions | 53% | bank 40% and tracker 45% (attempts at 53% overflowed M3 or did not finish detailed routing, in `signoff/pending`) | Bank at 53%, Tracker at 56 entries |
| Idle standard-cell power | at most 15% of full load | 8.49% (4.50 of 53.03 mW, final netlists of every level, `scripts/idle_power.tcl`) | Layouts on the present RTL |
| Static IR drop | 3% core (1% partition, 2% top), 2% sensor | bank 0.244%, tracker 0.773%, top 0.702%, sensor 0.106%, core 1.436% (`scripts/ir_split.tcl` on the whole runs) | Layouts on the present RTL |
| Cells | about 113,000 placed | 97,458 standard cells in the final netlists, without fill, taps or decaps: bank 12,500 x 4, tracker 35,844 at 56 entries, top own 11,614 | Layouts on the present RTL |
| Die area | at most 82,000 um2 | 88,279 um2 (461.81 x 191.16 um) with the tracker at 45% and the banks at 40% (in `signoff/pending`); 82,003 um2 at 32 entries and banks at 36% | Top rebuild, second full pass |
| Outline aspect | about 2:1 | 2.42 (461.81 x 191.16 um), one row of the five partitions at their 40% and 45% starts with the sensor on the die's center (in `signoff/pending`); the top's floorplan check in CI builds the same outline, lists the aspect as a miss and passes every other item | Top rebuild |
| Testbench | every run passes | 16 of 16 items on `rdc_top` in its whole run, test=throttle, test=merge and test=lookup_stream among them; 15 of 15 on each partition | Layouts on the present RTL; bench |
| Mutants | 85% of 30, 70% of 20 in control | top-level draw: 27 of 30 (90%), control 19 of 20 (95%), the same four survivors as at ee4f3b1; tracker-level draw: 30 of 30, control 20 of 20 (29 and 19 by the top's bench alone; `stat_busy` is checked by a tracker bench of its own ports) | CI dry run at 00c2ec7, tracker draw at 369ec8f |
| Coverage | 90% of lines and branches | 100% of lines (908) and branches (370) | CI dry run at 00c2ec7 |
| Scan shift at 200 MHz | every chain | tracker 13 of 13 chains (476 to 477 flops), bank 8 of 8, top 50 of 50 from the top's scan ports (57 to 502 flops), each on its final layout | Layouts on the present RTL, Clock entry (bank) |
| Flat timing over both levels | setup and hold >= 0 at SS and FF | each partition's extraction joined at its pins, both modes: setup +12.1 ps at SS, hold +0.7 ps at FF, met at every corner; partitions' port registers within 28.2 ps of the top's at SS; misses of the project's 30 ps bounds: the top's port registers 32.0 ps from their mean at SS, and `u_tracker`'s registers 31.2 ps before the top's port registers at SS (in `signoff/pending`; `scripts/flat_timing.tcl`, `scripts/clock_levels.tcl`, summaries in `runs/flat_timing_present/`) | Layouts on the present RTL |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | whole runs, both modes, recorded: bank SIGNOFF PASS, tracker SIGNOFF PASS, top SIGNOFF OPEN, 28 groups pass and the die area goal is open; every miss in `signoff/pending` | Clock entry, Layouts on the present RTL |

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
| `make ci` | the test command, in four lanes side by side: function checks on every level, coverage, mutants, and the flow of `rdc_bank` through global placement with the floorplan check, the top's floorplan check (`make check-floorplan-top`) and its timing views and abstract on that floorplan (`make check-abstract-top`), the bank's scan shift and `signoff --early` on every level; then the four-state reset check |
| `make check-floorplan-top` | the top's floorplan stage and the floorplan check on it, in `build/ci/top_floorplan`, on stand-ins for the partitions' views written from their floorplans, which no other stage reads |
| `make check-abstract-top` | the top's timing views at SS, TT and FF and its abstract, written by the hand-off's views stage from that floorplan database with estimated wires, after `make check-floorplan-top` |
| `make bench` | `signoff run --only lock,design,bench` on every level |
| `make rdc_bank-route` (any level and stage) | one flow stage and those it needs, at the level's fixed thread count (bank 4, tracker 10, top 8); `make flow` takes the two partitions side by side to GDS and views, then the top; each stage's time goes to `build/LEVEL/logs/stage_times.txt` |
| `make model` | the protocol models (outside CI) |
| `make signoff` | every level to GDS and views, the partitions' whole sign-off runs beside the top's flow, the hand-off views, the top's whole run at twelve cores, each run's figures written to `runs/signoff.csv`, then the project's own checks; a level that is not signed off, or a hand-off that fails, is listed and fails the target at the end (outside CI, hours) |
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

Every miss stands in `signoff/pending` with its figure. The die is 88,279 um2 against the goal of
82,000 um2 and its outline 2.42:1 against about 2:1, because neither partition starts at 53% and
the five partitions stand in one row. Flat timing meets setup and hold at every corner, but the
top's port registers stand 32.0 ps from their mean at SS and the tracker's registers arrive
31.2 ps before the top's port registers at SS, against the project's 30 ps. The tree stage left
the tracker's branch 26.3 ps early at SS on its trunk of one buffer. Sign-off's own port skew
bound (47.15 ps) and clocks group pass.

The top's flow at this commit no longer reads the partitions' delays at an early derate of 0.88
in its routed ECO's hold repair, which run 12 needed against the views without an entry buffer.
That setting and run 12's routed rounds run at commit 57b941f.

No `make signoff` has yet run through from an empty build, and release 1.0 is open. One build
from an empty folder at this flow took the bank to its views in 2 h 41 min with two
whole-outline detailed routes, and the tracker in 5 h 5 min with three. `make signoff`, started
again on the same build folder, took the top from its global route to its final layout and views
in 4 h 59 min with three whole-die detailed routes, and wrote every level's hand-off views and both
modes' SDC, the top's LEF among them (record *Stage times*, Empty build for make signoff). The
partitions' whole runs in it gave SIGNOFF PASS with the recorded figures. The top's whole run on
that layout had passed 26 groups, LVS, slack, corners and clocks among them, with DRC still
running, when the build was ended; its DRC, its goals and the project's own checks did not run on
that layout. The record's Release time puts the whole chain near 15 h 45 min, beyond the
seven-hour bound.
CI passed 16 of 16 steps in 1,023 s in a dry run on a clean clone of faedb5d with an empty HOME,
with the tracker's slew round running beside it.
