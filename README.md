# eirene-rdc

eirene-rdc is the remote-owner directory cache of one home-agent slice of a server processor.
It keeps the directory records of lines that other sockets hold, so that a LOOKUP that hits is
answered without the memory-directory read and the snoop broadcast. Four address-interleaved
banks (`rdc_bank`, one partition placed four times, three 256x128 SRAMs each) hold 256 sets of
eight ways under SEC-DED; a tracker (`rdc_tracker`) holds the missed LOOKUPs and the writeback
queue, with two two-port register files; the top (`rdc_top`) routes and merges bank traffic and
holds the memory channel, the register block and the power-management sensor `pm_sensor` as a
black box. ASAP7, 943 ps (1.06 GHz) at SS.

![routed top](runs/top_final.png)

The routed top (run Second full pass): west strip, two banks, the sensor in the hub, two mirrored banks, the tracker and the east strip.

The block is **not signed off**. Every level is routed, with GDS and views written from its
finished layout, and each has had a whole sign-off run in both modes (run Second full pass):
`rdc_tracker` SIGNOFF PASS, `rdc_bank` SIGNOFF OPEN on two listed items, `rdc_top` as recorded
in the record *Second full pass*; the top's final layout has since passed a routed ECO whose
timing was run alone (record *Routed ECO of the top*). The RTL is frozen at commit 5e25544 (see *RTL freeze* below).

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 943 ps, WNS >= 0 | sign-off, func mode: bank +17.8 ps, tracker +6.6 ps (second full pass); top +48.6 ps (timing group after the routed ECO) | second full pass, routed ECO of the top |
| Hold at FF | >= 0 | sign-off: bank +6.0 ps, tracker +1.5 ps (second full pass); top +1.0 ps (timing group after the routed ECO) | second full pass, routed ECO of the top |
| Throughput | 1000 requests per 1000 cycles | `lookups_per_kcycle` 1000 | bench test=workload |
| Hit latency | within 10 cycles | 10 cycles, pins to pins | bench |
| SLVT share | at most 35% | 11.26% of all placed cells, banks counted four times (`scripts/slvt_share.tcl`) | second full pass |
| Start utilization of partitions | 53% | tracker 53%; bank 36%, widened for routing (in `signoff/pending`) | first full pass |
| Idle standard-cell power | at most 15% of full load | 7.99% (3.84 of 48.13 mW, final netlists of every level, `scripts/idle_power.tcl`) | second full pass |
| Static IR drop | 3% core (1% partition, 2% top), 2% sensor | bank 0.17%, tracker 0.77%, top 0.83%, sensor 0.11%, core 1.60% (`scripts/ir_split.tcl` on the whole runs) | second full pass |
| Cells | about 113,000 placed | bank 14,610 x 4, tracker 27,081, top own 10,757: 96,278 (routed, before fill) | second full pass |
| Testbench | every run passes | 12 of 12 runs on the RTL; 12 of 12 on the synthesized netlists | bench |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, control 19 of 20 | bench |
| Coverage | 90% of lines and branches | 910 of 910 lines, 365 of 365 branches | bench |
| Scan shift at 200 MHz | every chain | bank 8 of 8, tracker 12 of 12 chains (first full pass); top 49 of 49 chains from the top's scan ports | second full pass |
| Flat timing over both levels | setup and hold >= 0 at SS and FF | setup +43.9 ps at SS; hold +8.5 ps at SS, -27.6 ps at FF; port registers 61.3 ps from their mean (`scripts/flat_timing.tcl`) | routed ECO of the top |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | second pass, both modes: tracker PASS; bank OPEN (one M4 marker, port skew 56.8 ps); top FAIL on slew (8 pins), hold (-42.2 ps at FF) and port skew (93.2 ps), with setup +48.8 ps, ir 0.83%, drc and lvs passing; after the routed ECO the top's timing group (not a whole run) passes slack and fails 1 slew pin and port skew 82.9 ps; every miss in `signoff/pending` | second full pass, routed ECO of the top |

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
| `make ci` | the test command: function checks, mutants and coverage, the flow of `rdc_bank` through global placement, the floorplan check, its scan shift, `signoff --early` on every level, the four-state reset check |
| `make bench` | `signoff run --only lock,design,bench` on every level |
| `make rdc_bank-route` (any level and stage) | one flow stage and those it needs; `make flow` takes every level to GDS |
| `make model` | the protocol models (outside CI) |
| `make signoff` | every level to GDS and views, each level's whole sign-off run, then the project's own checks (outside CI, hours) |
| `make figures`, `make scan-shift`, `make xcheck` | the project's own checks alone |

`build/` holds every result; it may be a link to another disk.

## RTL freeze

The RTL is frozen at commit 5e25544, the last RTL change. From then on an RTL change needs a
reason from a report, a review or a failing test, written in its commit message.

## What is open

Every miss stands in `signoff/pending` with its figure. The top's whole run (second full pass)
failed on 8 slew pins, hold at TT and FF (up to -42.2 ps) and port-register skew (93.2 ps); the
bank is OPEN on one M4 marker and its port skew. The causes, read from that run's paths, are in the
record *Routed ECO of the top*: the flow took the input budgets from a register picked before any wires
were loaded (44 ps from sign-off's at FF), the tree builder's repeater on one long net clocks 24
port registers about 70 ps late, and eight long nets to the partitions exceed the slew limit
once extracted. An ECO stage on the routed top reads the extraction, moves late
and early port registers onto leaves near the mean, repairs slew and hold and routes the
changed nets again; the top's final layout is now its database, and sign-off's timing group on
it (not a whole run) passes slack (hold +1.0 ps at FF, setup +48.6 ps) and leaves 1 slew pin
(328.2 ps) and port skew of 82.9 ps (11 of 267 registers, from 26), both in `signoff/pending`.
Flat timing fails on the ECO's layout (hold -27.6 ps at FF on a bank-to-top path that the
views pass, port registers 61.3 ps from their mean; -42.6 ps and 99.5 ps before it), and clock
levels on it (partitions' registers up to 85.3 ps after the top's port registers at SS); idle power (7.99%), the IR split and the SLVT
share pass on the second pass's layouts. The top's scan shift passed on the second pass's final layout (49 chains). On the
ECO's layout only sign-off's timing group, flat timing and clock levels were run: its drc, lvs, routing, ir,
power and gate-level checks, scan shift, idle power and the IR split were not.
