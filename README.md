# eirene-rdc

eirene-rdc is the remote-owner directory cache of one home-agent slice of a server processor.
It keeps the directory records of lines that other sockets hold, so that a LOOKUP that hits is
answered without the memory-directory read and the snoop broadcast. Four address-interleaved
banks (`rdc_bank`, one partition placed four times, three 256x128 SRAMs each) hold 256 sets of
eight ways under SEC-DED; a tracker (`rdc_tracker`) holds the missed LOOKUPs and the writeback
queue, with two two-port register files; the top (`rdc_top`) routes and merges bank traffic and
holds the memory channel, the register block and the power-management sensor `pm_sensor` as a
black box. ASAP7, 943 ps (1.06 GHz) at SS.

![placed top](runs/top_placed.png)

The placed top: west strip, two banks, the sensor in the hub, two mirrored banks, the tracker and the east strip.

The block is **not signed off**. It is at the trial-netlist stage: full-size RTL, testbench,
constraints and every level placed on its floorplan. Routing, clock trees, GDS and the whole
sign-off run come next.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 943 ps, WNS >= 0 | placement, func mode, ideal clocks: bank +182.6 ps, tracker +30.5 ps, top +87.2 ps | placement trial |
| Hold at FF | >= 0 | not repaired before the clock tree: bank -10.7 ps, tracker -11.8 ps, top -260.5 ps (sensor configuration pins) | placement trial |
| Throughput | 1000 requests per 1000 cycles | `lookups_per_kcycle` 1000 | bench test=workload |
| Hit latency | within 10 cycles | 10 cycles, pins to pins | bench |
| SLVT share | at most 35% | bank 17.4%, tracker 15.5%, top 8.5% (placed cells) | placement trial |
| Start utilization of partitions | 53% | bank 52.8%, tracker 53.4% | floorplan |
| Idle standard-cell power | at most 15% of full load | not measured yet | none |
| Static IR drop | 3% core (1% partition, 2% top), 2% sensor | not measured yet | none |
| Cells | about 113,000 placed | 74,600 synthesized (bank 10,810 x 4, tracker 24,697, top 6,633) | first synthesis |
| Testbench | every run passes | 12 of 12 runs pass on the RTL | bench |
| Mutants | 85% of 30, 70% of 20 in control | 24 of 30 (80%); control draw met; listed in signoff/pending | bench |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | function checks and `--early` only (PARTIAL on every level) | CI |

Figures name the record under `runs/` that made them; `runs/runs.rst` is the table of runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | self-checking top-level testbench, reference model, memory and sensor models, macro models |
| `model/` | Murphi models of the messages and of the bank and tracker pipelines (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `views/` | sensor views written from its sheet: LEF and Liberty at SS, TT and FF |
| `flow/` | ORFS synthesis and the project's own stages: floorplan, power grid, scan, placement, abstracts |
| `signoff/` | sign-off configuration of each level, the locked limits, and `pending` |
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
| `make ci` | the test command: function checks and mutants, the flow of `rdc_bank` through global placement, the floorplan check, `signoff --early` on every level |
| `make bench` | `signoff run --only lock,design,bench` on every level |
| `make rdc_bank-place` (any level and stage) | one flow stage and those it needs; `make flow` places every level |
| `make model` | the protocol models (outside CI) |
| `make signoff` | the whole sign-off of every level (outside CI; needs routing stages that are not written yet) |

`build/` holds every result; it may be a link to another disk.

## What is open

Every miss stands in `signoff/pending` with its figure. Not yet built: clock trees, routing,
GDS, the partitions' final views, the scan shift simulation, flat timing, the idle-power, IR-drop
and SLVT scripts. A whole sign-off run has not been made.
