========================
eirene-rdc specification
========================

Design
======

eirene-rdc is the remote-owner directory cache of one home-agent slice in a server processor.
It keeps the directory records of lines that other sockets hold, so a LOOKUP that hits is
answered without a read of the memory directory and without a snoop broadcast. The processor
has 32 slices and one block in each.

The block is built in ASAP7 for 1.06 GHz (943 ps) at the SS corner (0.63 V, 100 C). It accepts
one request a cycle, up to half of them updates, and answers a LOOKUP that hits within 10
cycles. Four banks, interleaved by address, each hold 256 sets of eight ways. A tracker holds
the LOOKUPs that missed while memory is read, and a writeback queue that writes evicted records
into the DRAM ECC bits of their lines. The top dispatches requests to the banks, merges the
responses, and holds the memory-channel port, the register block and the power-management
sensor.

.. list-table:: Levels
   :header-rows: 1
   :widths: 16 22 62

   * - Level
     - Instances
     - Contents
   * - ``rdc_top``
     - one
     - west port, east port, register block, sensor interface, clock control, ``pm_sensor``
   * - ``rdc_bank``
     - ``u_bank0`` to ``u_bank3``
     - input queue, bank pipeline, three 256x128 SRAMs, victim buffer
   * - ``rdc_tracker``
     - ``u_tracker``
     - bank channels, in-flight table, writeback queue, command arbiter, two register files

The block holds 14 SRAMs, and its cell counts are given in section Cell counts. The sensor
``pm_sensor`` (``u_sensor``) is a black box of the power-management team, placed at the center of
the top. Every port, register and field layout, and the outcome of every case in which requests
meet, is specified in *eirene-rdc interface*.

Addresses and records
=====================

Line address
------------

A request names a line by ``addr[39:0]``, which is PA[45:6].

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Field
     - ``addr`` bits
     - PA bits
     - Use
   * - slice
     - [4:0]
     - [10:6]
     - decoded outside the block, equal for every request that arrives, and not stored
   * - bank
     - [6:5]
     - [12:11]
     - selects the bank
   * - set
     - [14:7]
     - [20:13]
     - SRAM address in the bank
   * - tag
     - [39:15]
     - [45:21]
     - 25 bits, kept in the entry
   * - line
     - [39:5]
     - [45:11]
     - in-slice line address {tag, set, bank} of 35 bits, compared by the tracker and sent to memory

Records
-------

A directory record is 13 bits: state in [12:11], owning socket in [10:8] and presence vector in
[7:0].

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - State
     - Name
     - Meaning
   * - 00
     - invalid
     - no remote copy is recorded
   * - 01
     - shared
     - the presence vector is exact
   * - 10
     - owned
     - the owner field is exact
   * - 11
     - reserved
     - never sent by the home agent, stored and returned as given, and handled as a remote state

A remote state is any state other than invalid. Records are stored and returned as the UPDATE
gave them, including the owner and presence bits of an UPDATE to invalid.

Entries and check bits
----------------------

An entry is ``{tag, record}``, 38 bits. It is stored as a 45-bit codeword of an extended Hamming
(45,38) code, with the entry in bits [37:0] and seven check bits in [44:38]. Bits [43:38] are
the check bits of a Hamming code of 44 positions, in which check bit *j* sits at position 2^j and
entry bit *i* at the *i*-th position that is not a power of two. Bit 44 makes the parity of the
whole codeword even. The code is linear, so the all-zero codeword is valid and reads as an
invalid entry with tag 0.

.. list-table:: Decoding
   :header-rows: 1
   :widths: 22 18 60

   * - Syndrome
     - Overall parity
     - Result
   * - zero
     - even
     - no error
   * - 0 to 44
     - odd
     - one error at the position named (the parity bit for a zero syndrome), corrected
   * - 45 to 63
     - odd
     - uncorrectable, the way is poisoned
   * - nonzero
     - even
     - uncorrectable, the way is poisoned

Set row
-------

A set is one row of 384 bits, held by the three SRAMs of the bank at one address.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Row bits
     - Contents
   * - [45w+44 : 45w]
     - codeword of way *w*, for *w* from 0 to 7 (bits [359:0])
   * - [366:360]
     - pseudo-LRU tree ``p[6:0]``
   * - [383:367]
     - written as zero and ignored on read

SRAM 0 holds row bits [127:0], SRAM 1 bits [255:128] and SRAM 2 bits [383:256]. The all-zero
row is eight invalid entries with the tree at zero, and it is what the reset sweep writes.

Replacement
-----------

Each node bit of the tree names the half that holds the next victim, 0 for the lower-numbered
ways and 1 for the upper.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bit
     - Chooses between
   * - ``p[0]``
     - ways 0 to 3 and ways 4 to 7
   * - ``p[1]``, ``p[2]``
     - ways 0 and 1 against 2 and 3, ways 4 and 5 against 6 and 7
   * - ``p[3]`` to ``p[6]``
     - way 0 against 1, 2 against 3, 4 against 5, 6 against 7

A touch of way *w* = {w2, w1, w0} points the three bits of its path away from it:
``p[0] = !w2``, ``p[1+w2] = !w1`` and ``p[3+2*w2+w1] = !w0``. The victim is found by following
the bits down from ``p[0]``. At a node whose named half has only poisoned ways the walk takes
the other half. An allocation takes the lowest-numbered way that is invalid and not poisoned,
and only when there is none does it take the tree's victim. The tree changes only when the set
is written, and the way written is the way touched. A LOOKUP never changes it.

Requests
========

A LOOKUP reads the record of one line and is answered once. An UPDATE writes the record of one
line and has no response. Entries are allocated only by an UPDATE to a remote state, because an
entry is needed only when the line leaves the socket. A LOOKUP miss never allocates.

Authority
---------

The record of a line is taken from the first of these places that holds it:

#. a way of its set that is neither invalid nor poisoned and whose tag matches,
#. the youngest victim-buffer entry of the line in its bank,
#. the writeback-queue entry of the line,
#. the memory directory, in the DRAM ECC bits of the line.

A readable match is the youngest record of a line. An UPDATE allocates only when no readable
way matches, so at most one readable way holds a line, and a poisoned way is never given new
contents. A poisoned way, however, may hold a younger record of the line than the victim buffer
(the line was freed to the victim buffer, then allocated again into a way that was poisoned at
that write). A LOOKUP that finds no readable match in a set with a poisoned way is therefore
answered as poisoned, whatever the victim buffer holds, and the home agent treats the line as
unknown and broadcasts.

Ordering
--------

Requests to one line take effect in acceptance order. The design keeps that order with these
rules:

#. A line belongs to one bank, whose input queue and pipeline are in order. A request whose set
   has an UPDATE between B1 and its write waits at B0, so every read-modify-write sees the set
   as the previous UPDATE left it.
#. A victim stays in the victim buffer, visible to the bank's compare, until the tracker
   acknowledges it in the writeback queue.
#. Miss reports and victims of one bank reach the tracker on one channel in the order B4 made
   them, so the tracker's matches see every earlier event of the line.
#. The writeback queue holds one entry a line. A victim that matches an entry replaces its
   record.
#. A victim never matches the entry being sent in the same cycle. It takes a new
   entry, whose write leaves after the one being sent.
#. A missed LOOKUP is answered from the writeback queue when its line is there, and otherwise
   sends its own read. It never waits on the read of another request.
#. A miss report that matches a writeback entry takes the payload read port in its cycle, and no
   writeback is sent in that cycle.
#. A writeback is not sent while a read of its line, allocated before the victim arrived, has
   not been sent.
#. The memory controller executes the commands to one line in the order it receives them.

Each request causes at most one memory command, so the east channel never needs more than one
command a cycle.

Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Level
     - Contents
   * - west port
     - top
     - request pin register, 2-entry skid buffer, dispatch register and 16 dispatch credits per
       bank, five response FIFOs and their merge, response skid and pin registers
   * - bank
     - ``rdc_bank``
     - input queue of 16, SRAM arbiter and reset sweep, B0 to B4, victim buffer of 4, error
       injector
   * - tracker
     - ``rdc_tracker``
     - four bank channels of 4, in-flight table of ``TRACKER_DEPTH`` entries, writeback queue of
       32, command arbiter, completion picker
   * - east port
     - top
     - memory-channel pin registers and the credit counter, on the ungated clock
   * - register block
     - top
     - register port, counters, error log, injector control, sensor configuration and readout
   * - sensor interface
     - top
     - reference-clock capture registers, code and configuration crossings, droop alarm path
   * - clock control
     - top
     - root clock gates of the five partitions, their enable flops, reset synchronizers and
       distribution

West port
---------

The request pin register takes ``ha_req_valid``, ``ha_req_data`` and the ``ha_req_ready`` that the
home agent saw with them at every edge, with no load enable, and a request is accepted when the
registered valid and ready are both high. An accepted request goes straight on to dispatch when the
skid buffer is empty. Requests leave the skid buffer in acceptance order. The head is dispatched
when its bank has a credit, and otherwise it waits, with every request behind it. ``ha_req_ready``
is registered and is high only when all four banks have finished their sweep, the skid buffer is
empty and no reset stage is active. The two skid entries hold the requests that can already be on
their way when it falls.

Each bank response and each tracker completion passes a flight register, then the FIFO of its
source, which holds as many words as the source has credits (4 for a bank, 6 for the tracker). A
round-robin arbiter takes one word a cycle from the five sources into the response pin register,
straight from the flight register when the FIFO is empty. Taking a bank word pulses that bank's
``rsp_credit``, and taking a completion pulses ``cpl_credit``.

The response pin register (``ha_rsp_valid`` and the 34 used bits of ``ha_rsp_data``, 35 flops)
holds its word until it is taken or ``rst_n`` clears it. It loads when it is empty or
``ha_rsp_ready`` is high. The arbiter, the FIFO pops and the credits see only registered state,
so a word granted in a cycle in which the pin word is not taken goes into a one-word response
skid register, and the arbiter grants nothing while that register is full. When the pin word is
taken, the skid word takes its place and the arbiter grants again in the next cycle, so one word
leaves in every cycle while ``ha_rsp_ready`` is high, and each word is transferred once.

``ha_rsp_ready`` is the only functional input that is not registered at its pin. It reaches 36
flops, the 35 of the response pin register through their load and the skid register's valid
flop (``skid_valid``), which clears when the pin register loads. The skid word itself loads from
registered state only. ``skid_valid`` is not a port register. It stands with the merge's
arbiter, and its path from the pin must fit the same 535 ps that the port budget leaves inside.

.. list-table:: Hit with nothing in the way
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register loaded
   * - 0
     - request pin register (the acceptance edge)
   * - 1
     - bank dispatch register, ``req_valid``
   * - 2
     - bank input register, head offered to B0
   * - 3
     - SRAM address latched (end of B0)
   * - 4
     - B1 read-data register beside the SRAMs
   * - 5
     - B2 register
   * - 6
     - B3 register
   * - 7
     - B4 result register, ``rsp_valid``
   * - 8
     - top flight register
   * - 9
     - response pin register, ``ha_rsp_valid`` high

Bank
----

Each stage takes one cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - B0
     - head check and SRAM arbitration, with the SRAM pins driven from the head register or
       the write register
   * - B1
     - SRAM access, with the read data registered beside the SRAM pins and no logic in front
   * - B2
     - SEC-DED check and correction of all eight ways, poison flags
   * - B3
     - tag compare, victim-buffer compare (youngest match wins), way select
   * - B4
     - outcome, new set built and encoded, ``rsp_*`` and ``trk_*`` registered, and the set
       write issued from this register in the next cycle

The head leaves the queue only when all of these hold:

* the reset sweep is done,
* no set write is issued in this cycle,
* no UPDATE to the head's set is in B1 to B4,
* for a LOOKUP, a response credit and a tracker-channel credit are free,
* for an UPDATE, a victim-buffer slot and a tracker-channel credit are free.

Only the head leaves, so the queue is never reordered, and a request that has entered B1 never
stalls. Every request spends a tracker-channel credit at B1, which B4 returns unless the request
sent a message. A LOOKUP spends a response credit, which B4 returns when the LOOKUP goes to the
tracker. An UPDATE reserves a victim-buffer slot, released at B4 when unused.

.. list-table:: Outcomes at B4
   :header-rows: 1
   :widths: 34 22 20 24

   * - Case
     - Response
     - Set write
     - Victim buffer and tracker
   * - LOOKUP, readable match
     - record, source cache
     - none
     - none
   * - LOOKUP, no readable match, set has a poisoned way
     - record 0, poisoned
     - none
     - none
   * - LOOKUP, no readable match, victim-buffer match
     - youngest victim record, source victim buffer
     - none
     - none
   * - LOOKUP, otherwise
     - none from the bank
     - none
     - miss report
   * - UPDATE remote, readable match
     - none
     - new record in that way
     - none
   * - UPDATE remote, miss, a usable way
     - none
     - new entry in the chosen way
     - the displaced entry as victim, when the way was valid
   * - UPDATE remote, miss, all ways poisoned
     - none
     - none
     - the UPDATE's line and record as victim
   * - UPDATE invalid, readable match
     - none
     - way written as the all-zero codeword
     - the UPDATE's line and record as victim
   * - UPDATE invalid, no readable match
     - none
     - none
     - the UPDATE's line and record as victim

An UPDATE to invalid always sends its record to memory, because memory can hold an older remote
record of the line. Every set write writes the corrected codewords of the ways that are not
poisoned and the raw 45 bits of each poisoned way, so a poisoned way stays poisoned and a
corrected error is repaired at the next write of its set.

The victim buffer holds four entries of {set, tag, record}, filled at B4 in order and freed
oldest first by ``trk_victim_ack``. After reset the bank writes zero rows to sets 0 to 255, one a
cycle, and then raises ``stat_sweep_done``. The error injector, when armed, flips one or two bits
of one way's codeword in the next set write of an UPDATE in its bank, then disarms. It flips
nothing in a way that is already poisoned.

Tracker
-------

Each bank channel is a 4-entry FIFO. In each cycle the tracker takes at most one miss report and
one victim, each chosen round-robin among the banks whose FIFO head is of that kind, into a
stage register. A bank whose message waits in a stage is not picked again, so its messages are
applied in order, and a miss report and a victim of one bank are applied at least two cycles
apart. The picks are made one cycle ahead, from the heads that remain after that cycle's pops, so
a message that arrives in an empty FIFO waits one cycle more. ``trk_credit`` is returned when a
message is applied, not when it is popped, with ``trk_victim_ack`` for a victim, which is then in
the writeback queue.

A miss report is applied when an in-flight entry is free. Its line is matched in one cycle
against every valid writeback entry. On a match the entry is filled from the writeback payload
in the next cycle and marked ready with source writeback, and no read is sent. Without a match
the entry waits to send its read.

A victim is applied when it matches a writeback entry that is not being sent in that cycle, or
when an entry is free. On such a match its record replaces the entry's payload, and otherwise
it allocates a new entry. With neither it waits in its stage, and its bank's later messages wait
behind it.

The victim's line is also matched against every in-flight entry that has not sent its read. Each
such entry records the writeback index, and that writeback is not sent until all such reads
have been. A read sent in the victim's cycle has already gone and blocks nothing.

.. list-table:: In-flight entry
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Use
   * - valid, line[34:0]
     - in flops, compared every cycle
   * - read pending, waiting, ready
     - read not yet sent, read sent and record awaited, record held
   * - record[12:0], source
     - returned record in flops, writeback or memory
   * - block valid, block index[4:0]
     - the writeback entry that must wait for this entry's read
   * - txn[17:0]
     - in the 64x64 payload register file, written at allocation and read at completion

A writeback entry holds its valid bit and line in flops, and {tag, set, record} in the 32x46
payload register file. The line addresses of both tables are in flops because every one is
compared in every cycle and an entry written in one cycle must match in the next.

The tracker registers ``mc_ready``, and a command is selected in cycle *t* only if ``mc_ready``
was high in cycle *t* - 1. It appears on ``mc_valid`` and ``mc_data`` in cycle *t* + 2, after the
payload read in *t* + 1, and at most one command follows each cycle in which ``mc_ready`` was
high. The arbiter alternates between a pending read and an unblocked writeback when both wait. A
read takes its line from the in-flight flops and its entry index as the command's entry field.
A writeback is chosen in two stages. A candidate is picked and checked against the unsent
reads, then promoted and sent. In its send cycle its entry is freed and its payload read.

A memory response names its entry. It fills the entry when the entry is waiting for memory, and
it is otherwise dropped and ``stat_rsp_drop`` pulses two cycles later. A response that arrives
during reset is dropped without a pulse. Responses are never refused, because every read has an
entry waiting for it. A completion picker answers one ready entry a cycle while it holds one of
its six completion credits, reads the txn from the payload file and frees the entry in its
select cycle.

``stat_busy`` is registered. It is high while the tracker's reset flop is low, while any FIFO,
stage, entry, command or response register is busy, while any completion credit is out, and in
the cycle after any ``trk_valid`` or ``mc_rsp_valid``. The top opens the tracker's gate in the
cycle of each transfer, and an enable that follows ``stat_busy`` of the previous cycle covers
the rest. The tracker's known limits are listed in section Limits.

East port
---------

The east port registers the command, the returned credit and the memory response at the pins,
on the ungated clock. The credit counter starts at 16 after reset, counts a command out and a
credit in, and drives ``mc_ready`` from a register. Every cycle in which ``mc_ready`` was high
holds one credit for three cycles, the time in which a command that it allowed reaches the
port, so no command leaves without a credit.

Register block and sensor interface
-----------------------------------

The register block serves the four-phase register port, counts the banks' and tracker's events,
keeps the error log, arms the bank injectors and holds the sensor configuration. Its registers
are listed in *eirene-rdc interface*.

The sensor interface captures the sensor's codes in ``sens_ref_clk`` flops, and passes a
captured code to ``clk`` as a held snapshot with a toggle and an acknowledge toggle. A new
snapshot is taken only after the previous one has been acknowledged. The 4-bit configuration
crosses the other way as a held value with a request toggle and an acknowledge toggle. Both
sides of both crossings are held in reset while either domain is in reset, and after both leave
reset the core sends its held configuration again.

The droop alarm runs from the sensor's ``alarm`` pin through buffers to ``droop_alarm``, with no
register and no gate.

Clock control
-------------

Each partition has a root clock gate (``rdc_icg``, an ICGx1 with SE on ``scan_en``) and an
enable flop on the ungated branch. The gate is open while its enable flop is set or any of the
partition's events is present in the current cycle, and the enable flop registers the same terms.
A transfer to the partition therefore opens the gate in the cycle of the transfer, and the flop
holds the gate one cycle longer, so a partition never misses the edge that clears its last output
pulse.
Every enable flop is forced to 1 while the reset pipeline is active, from the first distribution
stage on.

.. list-table:: Gate enables
   :header-rows: 1
   :widths: 16 42 42

   * - Gate
     - Opens the gate in the current cycle
     - Also sets the enable flop
   * - bank *b*
     - ``stat_busy``, ``req_valid``, ``rsp_credit``, injector arm pulse of bank *b*
     - the same, and sweep of bank *b* not done
   * - tracker
     - ``stat_busy``, memory response pin register valid, ``cpl_credit``, change of
       ``mc_ready``
     - the same, and ``stat_busy`` of any bank

The top's wide registers (response FIFO entries, flight data, skid entries and dispatch
copies, about 1,244 of its 2,039 flops) hang on 31 local clock gates. The port registers, the
credit counter, the enable flops and the reset pipeline are on the ungated branch.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 50

   * - Memory
     - Macro and wrapper
     - Count
     - Use
   * - directory
     - ``fakeram_256x128``, ``rdc_sram_256x128``
     - 3 a bank, 12
     - one set row across the three SRAMs at one address
   * - in-flight payload
     - ``fakeregfile_64x64``, ``rdc_rf_64x64``
     - 1
     - txn, written at allocation, read at completion
   * - writeback payload
     - ``fakeregfile_32x46``, ``rdc_rf_32x46``
     - 1
     - {tag, set, record}, written when a victim arrives, read when it is sent or when a miss
       matches it

The 256x128 macro is 16.72 by 84.0 um with its pins on M4 along one long edge. The register
files are 8.36 by 28.0 um and 6.08 by 16.8 um. Their Liberty models are typical only, so every
arc of these macros is timed with a 10% derate, and the 218 ps SRAM access counts as 240 ps at
SS. The kit's register-file Verilog models do not match their LEFs, so the project simulates
with its own models.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 0.943 ns
     - 5.0 ns
     - every partition and the top's logic
   * - ``sens_ref_clk``
     - 10.0 ns, asynchronous to ``clk``
     - 5.0 ns
     - sensor capture, configuration and their crossing flops

Uncertainty is 28 ps for setup and 8 ps for hold on every clock in every mode. Setup is closed
at SS (0.63 V, 100 C), hold at SS and FF. The top's tree balances its own registers against the
insertion delay measured in each partition, and every port register hangs on one ungated
branch, so root gating never moves the clock arrival from which the port budgets count.

Clock trees
-----------

Each partition's tree is built from LVT buffers (BUFx4, BUFx8, BUFx12) with a BUFx12 root.
The tree builder puts macros on a tree of their own, balanced only coarsely against the
registers, so the memories' clock pins are taken off the clock net while the tree is built.
In the tracker they are then hung two levels above the leaf of the register tree nearest to
them. The flow repairs hold with ``scan_en`` and ``test_mode`` free, so that shift and the
reset bypasses are repaired as well, and setup in the ``func`` mode.

The tree builder also puts the synthesis clock gates on a tree of their own, and in the bank
it left the gated registers 46 ps before the free ones at SS, with the free registers spread
over 75 ps. Every shift path between the two kinds then needed hold buffers, 2,815 of them (run
*First full pass*). The bank's clock stage therefore balances the tree after the builder. Each
clock gate, and each buffer two levels above its registers, is brought to the mean arrival of
the free registers at SS by delay buffers in front of it, or moved one level up when it comes
late, within about 15 ps after six rounds. Its scan chains take the flops of one clock branch
one after another, so that a shift path joins two branches only where a chain passes from one
to the next. Each SRAM is clocked by a trunk of its own from the clock port, 80 ps at SS before
the registers, which covers its 50 ps input hold time; the trunk to the far SRAM, 160 um long,
can come no earlier. The bank then needs about 750 hold buffers, most of them on its input
ports, whose minimum delay of zero takes no credit for the sender (run *Bank at 53%*).

Each partition's ``clk`` pin hangs behind its root gate and drives one BUFx16f clock entry
buffer beside the pin, placed before the bank's branches are balanced and after the tracker's
tree is built. The far tree buffer that it drives is moved halfway toward it when more than 60
um away. The registers that face the top are the partition's port registers. In the bank they stand beside their pins on the north and south edges,
and they are kept out of the tree builder and clocked by a branch of their own on each edge: a
trunk from the clock port, a driver, and leaf buffers of 14 registers, with the clock gates that
gate port registers only moved among their registers. The balancing above brings each branch to
the same arrival. On the routed layout the port registers lie within 27.7 ps of their mean at SS,
19.9 ps at TT and 17.1 ps at FF (run *Bank at 53%*).

Each partition writes, beside its timing views, a copy for the top's flow whose clock-tree arcs
give the mean clock arrival of its port registers in place of the earliest and latest register
(at SS, before the entry buffers, 234.5 ps in the bank at 40% and 226.5 ps in the routed
56-entry tracker at 45%, whose global-route database had read 266.8 ps, records *Top rebuild* and
*Tracker at 56 entries*). A top
built on a partition's early view is therefore built again on its final one.

The top's tree builder clocks the top's registers that face no port. The port registers and the
five root gates get branches of their own from the ``clk`` pin at the hub's south edge:

* the port registers of each edge (west, east, north, and on the south edge the resets' first
  synchronizer stages and the ends of the top's own scan chains) stand beside their pins and hang
  under a tree of their own, in leaves of at most 12 registers that stand within 45 um of the
  first register of their leaf along the edge. Global placement sets them there
  and holds them while it places the rest, so that timing-driven placement sees their real place.
  A clock gate in front of port registers goes to the root of their tree, with every other
  register that it clocks, and a top register within 20 um of a port register joins its tree;
* each root gate stands beside its partition's clock pin, with a buffer between gate and pin.

Each branch is fed by a trunk of BUFx12 buffers that runs along the die's south margin and up
its own column, starting at one buffer for every 60 um. The trunks are lengthened or shortened
until each edge's port registers, and each partition's port registers (pin arrival plus the
view's latency), meet the mean arrival of the top's other registers at SS and at FF alike. Where
a partition comes late even on a trunk of one buffer, the top's own tree is delayed at its root
by stacked buffers. The partitions' latency scales differently from the top's between SS and FF
(an RVT root gate, their own gated branches), so each trunk is set for the worse of the two
corners. The tree stage estimates the top's clock wires at M7's resistance. Global routing takes
the trunks on M4 and M5, and its estimate reads the top's registers up to 51 ps later at SS than
the tree stage does, the port registers on the long trunks 32 ps and the partitions least (run
*Top rebuild*). The SDC is read again once the tree is built and again on the global route's
estimate, so that the port budgets count from the mean arrival of the top's port registers.

Once the builder's tree stands, a leaf buffer more than 25 um from the centre of its registers
moves to that centre with the builder's dummy loads on its net, and registers more than 45 um from their leaf buffer get a leaf of their
own, a copy of that buffer at their centre on the same parent net; registers within 45 um of
one another share it.

The tree builder estimates every wire as a straight run, but global routing takes some of its
nets around a partition on M2 to M5, because the partitions block M1 to M5. At global route, a
register of the builder's tree whose clock the routing estimate puts more than 50 ps from the
tree's mean therefore moves to another of the builder's leaves under the same root within 50 um
whose registers arrive within 25 ps of the mean, at most four to a leaf, and the moved nets are
routed again before the repairs. Registers and clock-tree cells are then held in place through
the repairs, because legalizing the repairs' buffers would move clock drivers and send their
nets back to the router. The routed top's ECO repairs slew and hold. On a clock leaf whose
slew at its registers exceeds 55 ps at SS it moves a leaf buffer more than 40 um from its
registers' centre to that centre, and it gives registers more than 20 um from the leaf
buffer a leaf of their own, in series after that buffer, so that the routed parent net keeps its
load. Threshold swaps on the ECO's own extraction follow, and then a second ECO round on that
extraction, with no leaf moved or split, repairs hold on the first round's new clock nets as
routed. Each partition drives its own tree from a clock entry buffer beside its clock pin, so
its view, which takes the clock port as an ideal source, reads the partition's clock as the
layout does under the top's driver.

Resets
------

``rst_n`` resets the ``clk`` domain and ``sens_rst_n`` the ``sens_ref_clk`` domain. Both are
asynchronous and active low. No ASAP7 scan flop has an asynchronous reset, so each reset is
synchronized and used as a synchronous reset.

* ``rst_n`` passes a two-flop synchronizer, then three distribution stages at the top. The
  partitions take the second stage and register it once more. The root gates are forced on from
  the first distribution stage until the last stage is released.
* ``sens_rst_n`` passes a two-flop synchronizer in the ``sens_ref_clk`` domain and drives the
  sensor's ``rst_n`` from one more flop.
* Each domain also synchronizes the other domain's reset with two flops. The crossing flops on
  each side are held in reset by a register of the AND of the two resets seen in that domain.
* In ``test_mode`` the raw reset inputs replace every synchronizer output, so the tester
  controls reset directly.

.. list-table:: ``rst_n`` in the ``clk`` domain
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Effect
   * - E2
     - synchronizer output low, reset pipeline active
   * - E3
     - first distribution stage low, gate enables forced on, ``ha_req_ready`` low
   * - E4
     - partition reset (``partition_rst_n``) low
   * - E5
     - top reset (``top_rst_n``) low, and each partition's reset register low
   * - E6
     - every flop of the domain at its reset value

E1 is the first ``clk`` edge after ``rst_n`` falls. The release runs through the same stages in the
same order, and the sixth edge after ``rst_n`` rises is the first at which the logic runs.
``ha_req_ready`` falls at E3, and ``ha_rsp_valid`` and ``mc_cmd_valid`` can stay high until E6, up
to six cycles after ``rst_n`` falls. In the ``sens_ref_clk`` domain the handshake flops are reset
at the fourth reference edge (R4) after either reset falls, at most 50 ns after the fall, and the
sensor's ``rst_n`` falls at R3 after ``sens_rst_n`` does. The ``clk`` side resets its handshake
flops at E4 after ``sens_rst_n`` falls.

The effect of each reset at the ports, alone and together, and the minimum lengths are given in
*eirene-rdc interface*, section Resets. Inside the block ``rst_n`` clears the valid bits of every
queue, pipeline stage, victim buffer, tracker table and FIFO, sets every credit counter to its
full count, and starts the sweep. ``sens_rst_n`` clears the capture registers and the sensor's
configuration register, and resets the sensor.

Minimum reset length
--------------------

A reset alone must put both sides of each crossing into reset together. Otherwise the side that
leaves first can take a toggle that the other side clears afterwards, and accept a snapshot or a
configuration that was never sent. The reference side is the slow one. From the fall of either
reset it takes up to one reference period until the synchronizer's first flop takes a clean
sample, one more for its second flop, one for the link register and one for the clearing edge,
which is 40 ns at 10 ns a period. The core side then needs three ``clk`` periods (2.8 ns) to see
the cleared toggles, and it can leave reset as early as two ``clk`` periods (1.9 ns) after the
reset rises. A reset therefore must stay low for at least 40 + 2.8 - 1.9 = 40.9 ns.

Both minimum lengths are set to 50 ns, five reference periods, which leaves about one reference
period of margin. At 943 ps, 50 ns is 53.02 periods of ``clk``, so a testbench that counts
``clk`` periods holds a reset for 54. The core's reset pipeline is six ``clk`` stages (5.7 ns),
and the reference domain's is four periods, so a 50 ns pulse clears both with room to spare.

After ``rst_n`` rises the banks leave reset within six ``clk`` cycles and sweep their 256 sets,
and ``ha_req_ready`` rises at the 263rd rising edge of ``clk`` after ``rst_n`` rises.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 0.943 ns, ``sens_ref_clk`` 10.0 ns
   * - ``shift``
     - 1
     - 1
     - both 5.0 ns

The design is full scan. The project's scripts swap in ASAP7's SDFH scan flops, because
``scan_replace`` fails on this kit, and stitch each partition's chains by location inside it.
Clock gates take SE from ``scan_en``. Each chain holds flops of one clock only, holds at most
about 500 flops, and does not end on the first stage of a synchronizer. The scan ports are
declared in the RTL of every level, where the chains are tied off until scan insertion.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 16 20 34

   * - Owner
     - Chains
     - Clock
     - Flops a chain (estimate)
   * - each bank
     - 8
     - ``clk``
     - 390
   * - tracker
     - 13
     - ``clk``
     - 477
   * - top
     - 4
     - ``clk``
     - 446
   * - top
     - 1
     - ``sens_ref_clk``
     - 60

Floorplan
=========

The top is one row of partitions from west to east:

.. code-block:: text

   west strip | B0 | B1 | hub (sensor) | B2 | B3 | tracker | east strip

The flow builds the top's outline from the partitions' outlines, which follow from their
synthesized netlists (section Area and floorplan). The widths below are those of the first
synthesis, with a 48-entry tracker, which gives a die of 413.42 by 191.16 um.

.. list-table:: Widths
   :header-rows: 1
   :widths: 30 18 52

   * - Column
     - um
     - Holds
   * - west strip
     - 70.42
     - home-agent port registers, dispatch, response merge, register block, counters
   * - channel, B0, channel, B1
     - 8.64, 49.68, 8.64, 49.68
     - banks 0 and 1
   * - hub
     - 38.45
     - sensor (19.44 um square), its 5 um keep-out, sensor interface
   * - B2, channel, B3
     - 49.68, 8.64, 49.68
     - banks 2 and 3
   * - channel, tracker, channel
     - 8.64, 49.68, 8.64
     - tracker
   * - east strip
     - 12.10
     - memory-channel port registers, credit counter

The die adds 0.43 um at each side of these columns. The sensor's center is the die's center,
because the west strip is wider than the east strip by the tracker's width and one channel
(12.10 + 49.68 + 8.64 = 70.42 um), which puts 206.71 um on each side of it. The hub is a channel
widened by the sensor and its keep-out (8.64 + 19.44 + 2 x 5 = 38.08 um), rounded up to whole
placement sites. The channels of 8.64 um stay within the 10 um limit, and the top's repeaters
and flight registers stand in them. A change of the tracker's width changes the die's width by
twice as much. The 56-entry tracker's outline is 54.00 um wide (run Tracker at 56 entries), 4.32
um wider than the 48-entry one, so with the banks of this table (53%) the die would be about
422 um wide, 80,700 um2. With the banks at their 40% start (55.30 um outlines, section Area and
floorplan) it is about 444.5 um wide, 85,000 um2. The tracker starts at 45% (62.64 um outline),
because its detailed route at 53% did not converge, and the top built on these partitions is
461.81 by 191.16 um, 88,279 um2, over the goal of 82,000 um2 (run *Top rebuild*).

The top's port registers stand beside their pins, 1 um inside the core's edge, together with the
buffers and inverters between pin and register, so that each edge's registers can be clocked
near one arrival and no input path carries a long wire. A net from the top to the partitions can
be buffered only in the channels and the strips, so repeaters are planned before timing repair:
the net gets a BUFx4 in a channel wherever the wire to the next channel on its way would run
further than 150 um, and the bits of a bus that cross one channel are stacked 0.54 um apart
along it. The stretch from the driver counts its climb from the driver's row to the mean row of
the sinks as well.

B0 and B1 are placed R0. B2 and B3 are B0 and B1 mirrored about the y axis (MY), so the same pin
edge of every bank faces the hub. No partition is rotated, because ASAP7 pins on M4 and M5 must
keep their direction. Inside a bank SRAMs 0 and 1 are stacked against the outer edge, mirrored
so that their pins face inward, and SRAM 2 stands against the hub edge beside SRAM 0 with its
pins facing them. South of SRAM 1 the logic is a column between two pin edges, and north of
SRAM 2 it is one block as wide as the core less one SRAM, where the queue, compare and port
registers sit. Each capture register stands in the row beside its read-data pin, so that each
way's check and correction is placed at its own SRAM. The stacked SRAMs stand one row apart,
because the lowest pin of an SRAM lies 48 nm above its edge and the abutting SRAM's M4
blockage is wide metal, which needs 72 nm. The core of a bank is 173.88 um tall (two SRAMs of 84 um and their halos) and its
outline 174.96 um. The top adds 7.56 um above and below, so the die is 191.16 um tall.

The register port pins stand on the north edge above the west strip, and ``droop_alarm`` on the
north edge above the hub. The sensor's inputs are on M5 on its south edge and its outputs on
M5 on its north edge.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 12 62 12 14

   * - Edge
     - Ports
     - Pins
     - Edge length
   * - west
     - ``ha_req_*``, ``ha_rsp_*``
     - 124
     - 191 um
   * - east
     - ``mc_cmd_*``, ``mc_rsp_*``
     - 99
     - 191 um
   * - north
     - ``reg_*``, ``droop_alarm``
     - 80
     - 461.8 um
   * - south
     - ``clk``, ``rst_n``, ``sens_ref_clk``, ``sens_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[49:0]``, ``scan_out[49:0]``
     - 106
     - 461.8 um

The partitions route on M1 to M5, with their supply pins on M5. The top routes signals up to M7
and crosses the partitions on M6 and M7. M8 and M9 carry power only. Nothing is routed on M1 to
M4 over the sensor and its keep-out.

Power
=====

.. list-table:: Supplies
   :header-rows: 1
   :widths: 20 80

   * - Net
     - Use
   * - ``VDD``, ``VSS``
     - core supply, a mesh on M8 and M9 from bumps on a regular pitch, M6 and M7 straps over the
       top's cells, and a macro grid onto each partition's M5 pins
   * - ``VDD_SENS``, ``VSS_SENS``
     - the sensor's quiet supply at core voltage, from its own bumps above the die center, off
       the core grid, so core ground bounce does not reach the sensor

Static IR drop is shared between the levels because their drops add. Each partition is held to
1% of the supply and the top to 2%, which makes the 3% of the core rail. The sensor's nets are
held to 2% at the top, the only level that carries them.

.. list-table:: Macro power
   :header-rows: 1
   :widths: 40 12 16 16

   * - Macro
     - Count
     - Each
     - Total
   * - ``fakeram_256x128``
     - 12
     - 3 mW
     - 36 mW
   * - two-port register file
     - 2
     - 1.5 mW
     - 3 mW
   * - ``pm_sensor``
     - 1
     - 0.4 mW
     - 0.4 mW

Idle standard-cell power must be at most 15% of full load. Each partition's root gate closes
when it holds no work, and the top's wide registers sit behind local gates (section
Clock control). What stays on is about 340 flops on the ungated branch (pin registers,
credit counter, enable flops, reset pipeline), 1.7% of the roughly 20,000 flops, plus the clock
trunk to the gates and the leakage of every cell. Leakage therefore takes most of the idle
budget, and SLVT cells, which leak most, are used only where timing needs them. The idle figure
is measured on the idle window that follows the workload.

Sizes and margins
=================

The figures below rest on the requirements' cell estimates, 0.12 um2 an average cell, 0.36 um2 a
scan flop (SDFHx1), and delays read from the PDK's SS Liberty at about 20 ps input slew and 1.5 fF
load. Where the first synthesis has replaced a figure, it is given as such. The workload starts
with every way of every set holding a remote record and offers one request a cycle to random lines
in all four banks, with ``ha_rsp_ready`` held high. Half of the requests are UPDATEs, 12% of them
to invalid and the rest to remote states, and about half of the LOOKUPs hit. A bank therefore sees
1/4 request a cycle and 1/8 LOOKUP, and the tracker 1/4 miss a cycle.

Queues and credits
------------------

The loop of a credit is the time from spending it to being able to spend it again.

.. list-table::
   :header-rows: 1
   :widths: 28 8 18 18 28

   * - Resource
     - Size
     - Loop (cycles)
     - Mean use in the workload
     - Ceiling for one bank
   * - dispatch credits and bank input queue
     - 16
     - 4
     - 1
     - see below
   * - victim-buffer slots
     - 4
     - 5 unused, 11 with a victim
     - 0.6 to 1.4
     - 0.36 UPDATEs a cycle with victims
   * - tracker-channel credits and bank channel FIFO
     - 4
     - 5 without a message, 11 with
     - 1.6 to 2.4
     - 0.36 messages a cycle
   * - response credits and bank response FIFO
     - 4
     - 5 for a miss, 9 for a hit
     - 0.9
     - 0.44 answered LOOKUPs a cycle
   * - completion credits and tracker response FIFO
     - 6
     - 6
     - 1.5
     - 1 completion a cycle
   * - skid buffer
     - 2
     - not a loop
     - 0
     - covers the registered ``ha_req_ready``

A refused request is never regained at one request a cycle, so the bank queue must absorb runs of
requests to one bank and cycles in which B0 waits. A set write takes one B0 cycle in eight at most
(1/4 request a cycle, half UPDATEs). In a run of *n* requests to one bank, arriving at one a cycle
in the workload's mix, the tracker-channel credits bind. The missed LOOKUPs (a quarter of the
requests) and the UPDATEs that leave a victim (every UPDATE to invalid and the remote ones that
miss, about 0.28 of the requests) send a message, so a request holds its credit for about
5 + 6 x 0.53 = 8.2 cycles and the 4 credits carry about 1/2 request a cycle. The victim slots
carry about 0.95, the response credits 1.1 and B0, between set writes, about 2/3, so the bank
falls behind by about *n*/2 requests. With the 4 credits that the dispatch loop always holds,
the run uses about 4 + *n*/2 credits. The 16 credits last for a run of 24, and the two skid
entries, which the bank drains at half a request a cycle, carry about four more, so the queue
carries runs of about 28. Random banks give such a run with probability 4^-27. Waits for victim
slots and same-set UPDATEs add a few entries. With 4 entries a run of five with a one-cycle wait
already refused a request, one request in about 2,000, which misses the target of 1,000 a
thousand cycles. The ceilings are 4 credits over the longest loop of each, 9 cycles for a hit's
response credit and 11 for a message's tracker-channel credit and a victim's slot. They limit a
stream of hits, or of misses and UPDATEs that leave a victim, to one bank, not the workload,
which asks for 1/8 a bank.

The other end of the range is one LOOKUP a cycle with no UPDATE, about half of them hitting. A bank
then sees 1/4 LOOKUP a cycle and the tracker 1/2 miss a cycle. Every request yields one response
word, so the response port must carry a word in every cycle, and a cycle in which the port idles
while a word waits elsewhere in the block is not regained. A hit reaches the pins 9 cycles after its
acceptance and a miss about 82 cycles after, with the workload's 60-cycle memory, so hits and
completions arrive at 1/2 a cycle each only on average, and either can run at up to one a cycle
while the other pauses. The completion credits are sized for that. Their loop is 6 cycles: the
picker's select cycle, the completion stage register, ``cpl_valid``, the top's flight register with
the grant, ``cpl_credit`` and the tracker's input register. Six credits therefore carry one
completion a cycle. The tracker's response FIFO holds the words of all six, because all of them can
wait there while bank words take the port. At this end the completions use 1/2 x 6 = 3 credits on
average.

The bank's credits stay at 4. At this end a bank uses 1/8 x 9 + 1/8 x 5 = 1.75 response credits
and 1/8 x 5 + 1/8 x 11 = 2 tracker-channel credits on average. In a run of LOOKUPs to one bank a
hit holds a response credit for 9 cycles and a tracker-channel credit for 5, and a miss holds
them for 5 and 11. With half of them hitting, the 4 response credits carry 4/7 of a LOOKUP a
cycle and the 4 tracker-channel credits 4/8, so the bank falls behind by about *n*/2 in a run of
*n*, as in the workload, and the input queue carries the same runs of about 28. While such a run
lasts the other banks are mostly idle, so its words share the response port with the
completions only and wait at most one cycle for their grant.

Tracker depth
-------------

An in-flight entry lives from allocation to completion. With the workload's 60-cycle memory
model it lives 60 cycles plus about 8 of the block's own (select, payload, command register, pin
register, response pin register, capture, completion), so about 68 cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Case
     - Misses a cycle
     - Entries needed
   * - workload (1/2 LOOKUP, half hitting)
     - 1/4
     - 68 x 1/4 = 17
   * - every LOOKUP of the workload missing
     - 1/2
     - 68 x 1/2 = 34
   * - LOOKUPs only, every one missing
     - 1
     - 68

``TRACKER_DEPTH`` is 56, so up to 56 missed LOOKUPs are in flight. A stream of LOOKUPs that all miss
is limited to min(``TRACKER_DEPTH``/68, 1) misses a cycle, where 1 is the ceiling of the completion
credits. With 56 entries the table binds, at 0.82 misses a cycle. The workload's 1/4 miss a cycle
needs about 17 entries, and its mix with every LOOKUP missing offers 1/2 miss a cycle and needs
about 34, so both run at full rate. One LOOKUP a cycle with half of them hitting also offers 1/2
miss a cycle, but at that end completed misses also hold their entries while hits take the response
port. At the 60-cycle memory this end filled 55 to 56 of the 56 entries on the bench (record
*Testbench and mutants*, section Response port and LOOKUP-only stream), so it uses the whole table.
The accepted range of 32 to 56 sustains 0.47 to 0.82 misses a cycle.

The depth also bounds the memory latency at which a miss rate can run. An entry lives the memory
latency plus about 8 cycles, so at 1/2 miss a cycle the mean occupancy reaches 56 entries at a
latency of about 104 cycles, and 48 entries at about 88. These are limits of the mean, not latencies
up to which the rate is held, because they leave no room for swings in the miss rate or for
completions that wait for the port. The entry index field of a memory command is 6 bits, and every
bit of it is used at 56 entries. The plan's rule of half the memory latency plus 10 gave 40 entries,
but no requirement sets a minimum inside the accepted range.

At 32 entries, the depth nearest the tracker's estimate of 23,000 cells, the block placed 96,278
cells (run Second full pass) against the planned 113,000. The depth is therefore 56, the top of
the accepted range and the depth nearest the plan. The counts below come from yosys with abc at
943 ps, which maps to fewer cells than the flow's synthesis (30,160 cells at 48 entries, section
Cell counts).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - ``TRACKER_DEPTH``
     - Cells
     - All-miss limit (misses a cycle)
   * - 32
     - 22,716
     - 0.47
   * - 40
     - 25,308
     - 0.59
   * - 48
     - 27,597
     - 0.71
   * - 56
     - 30,008
     - 0.82

The writeback queue of 32 entries absorbs bursts of victims while reads take half of a saturated
channel. Victims arrive at up to one a cycle and leave at one every second cycle, so 32 entries
carry a burst of 64 victims.

Memory credits
--------------

A credit that allows a command at ``mc_ready`` edge *m* is back in the counter when ``mc_ready``
is computed at edge *m* + 14. The loop is one cycle for the tracker to register ``mc_ready``,
two for select and payload, one to the pin register, eight in the workload's controller, one for
the credit pin register and one for the counter and ``mc_ready``. Sixteen credits over a
14-cycle loop carry one command a cycle with two to spare. The channel stays at full rate while
the controller returns a credit within 10 cycles of the command, and the workload needs at most
3/4 of a command a cycle (1/4 reads, at most 1/2 writebacks), so it runs at full throughput up
to a credit delay of about 15 cycles.

Flop counts
-----------

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Group
     - Flops
     - Width of each
   * - bank input queue
     - 1,040
     - 16 x 65
   * - bank B1 read data
     - 383
     - the used row bits
   * - bank B2 and B3 registers
     - 913
     - 360 codeword bits, poison, tree, request
   * - bank B4 result and write register
     - 477
     - row, response, message
   * - bank victim buffer and control
     - 292
     - 4 x 48, credits, sweep
   * - **bank**
     - **3,105**
     -
   * - tracker in-flight table (56 entries)
     - 3,360
     - 60 each
   * - tracker writeback queue
     - 1,152
     - 32 x 36
   * - tracker bank channels
     - 1,040
     - 4 x 4 x 65
   * - tracker stages, command and completion pipelines
     - 250
     -
   * - **tracker**
     - **5,802**
     -
   * - top, ``clk`` domain
     - 1,784
     - pin registers, skid, dispatch, response FIFOs, registers
   * - top, ``sens_ref_clk`` domain
     - 55
     - capture, snapshot, configuration
   * - **block**
     - **about 20,060**
     -

The tracker's flop-held line addresses are (56 + 32) x 35 = 3,080 bits. The first synthesis, made
with 48 tracker entries, counted 3,353 flops in a bank, 5,671 in the tracker and 2,039 in the top,
against 3,089, 5,322 and 1,769 estimated for that configuration. At 56 entries the flow's synthesis
counts 6,191 flops in the tracker (run Tracker at 56 entries).

Cell counts
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - Level
     - Estimate
     - First synthesis
     - Note
   * - ``rdc_bank``
     - 20,000
     - 12,145
     - mostly flops (section Flop counts), and the ECC and compare logic maps to fewer cells
       than estimated
   * - ``rdc_tracker``
     - 23,000
     - 30,160
     - with 48 entries. The flow's synthesis of the 56-entry tracker gives 33,112 (run Tracker at
       56 entries).
   * - ``rdc_top``, own logic
     - 10,000
     - 6,633
     -

The first synthesis is the flow's synthesis with the project's script, and its counts include
buffers. With four banks and a 48-entry tracker the block holds about 85,400 cells before
placement.

Area and floorplan
------------------

Utilization is placed standard-cell area over the core area outside the macros and their halos,
and the partitions start at 53%. The flow sizes each partition's outline from its synthesized
netlist. The core is 173.88 um tall, set by the bank's stack of two SRAMs and their halos, and
its width is

.. code-block:: text

   width = (cell area / 0.53 + blocked area) / 173.88 um

rounded up to a whole multiple of 0.432 um (eight placement sites and nine M5 tracks). The cell
area is that of the netlist's standard cells, and the blocked area is the part of the core that
the macros and their halos take from the rows, measured on a trial outline. The outline adds
0.43 um at each side and 0.54 um above and below the core.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Step
     - Bank
     - Tracker, 48 entries
     - Tracker, 32 entries (estimate)
   * - cell area
     - 1,871 um2
     - 4,230 um2
     - 3,482 um2
   * - cell area / 0.53
     - 3,531 um2
     - 7,982 um2
     - 6,570 um2
   * - blocked area
     - 4,939 um2
     - 481 um2
     - 481 um2
   * - core width
     - 48.82 um
     - 48.82 um
     - 40.61 um
   * - outline
     - 49.68 x 174.96 um
     - 49.68 x 174.96 um
     - 41.47 x 174.96 um
   * - utilization at the floorplan
     - 52.7%
     - 52.8%
     - 52.9%

The bank is the exception. Every wire between the halves of the bank passes through the north
end of its logic column, between the pin edges of SRAMs 0 and 2. At 53% the column is 10 um wide,
and after the clock tree and hold repair global routing overflowed there by 8,424, mostly on
M3, where a row of gcells carried 625 vertical wires on 461 tracks (run *Bank at 53%*). The
bank's outline therefore uses 40% in the formula above, which gives a 54.43 um core and a
16.6 um column. Its width is set by routing, not by its cells, and its start utilization misses
the 53% of the plan.

The 32-entry tracker's cell area is scaled from the 48-entry one by the yosys counts of section
Tracker depth (22,716 against 27,597 cells), and it stays an estimate until the flow synthesizes
that netlist. The plan's estimate, 20,000 cells at 0.12 um2 and weighted by flops, gave a bank
55 um wide, which with the 16-entry input queue would have started at 55.4%. The top's own cells
(1,002 um2) fill about 3% of its rows outside the partitions (31,601 um2), whose size is set by
the partitions, the channels and the centering of the sensor rather than by their contents.

Timing budgets
--------------

A cycle is 943 ps, less 28 ps of uncertainty, and every cell and net is derated by 5%. The
estimates below include the 5%.

.. list-table:: SRAM access (B1)
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ps
   * - SRAM clock to ``rd_out``, 218 ps with the 10% derate
     - 240
   * - wire to the capture register beside the pins
     - 15
   * - setup
     - 25
   * - uncertainty
     - 28
   * - **total, of 943**
     - **308, slack 635**

No logic follows the SRAM output in this cycle, so B1 keeps positive slack even if the SS
access were three times the derated figure.

.. list-table:: B0, head to the SRAM pins
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ps
   * - clock to Q of the head register
     - 90
   * - set compare against four UPDATE stages (8 bits) and credit checks
     - 120
   * - pop and address select (write, sweep or head)
     - 60
   * - buffered fan-out to three SRAMs across 170 um
     - 90
   * - SRAM setup, 50 ps with the 10% derate
     - 55
   * - uncertainty
     - 28
   * - **total**
     - **443, slack 500**

.. list-table:: B2, check and correction
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ps
   * - clock to Q of the B1 register
     - 90
   * - wire from the capture registers of two SRAMs to the logic column (about 100 um)
     - 45
   * - syndrome and overall parity, six XOR2 levels over 45 bits
     - 250
   * - fan-out of the syndrome and its decode (two buffer and two gate levels)
     - 115
   * - correcting XOR2
     - 40
   * - setup and uncertainty
     - 53
   * - **total**
     - **593, slack 350**

.. list-table:: B3, compare and way select
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ps
   * - clock to Q of the B2 register
     - 90
   * - tag XNOR and 26-input AND per way (25 tag bits and usable)
     - 125
   * - hit, poison and victim-buffer priority
     - 55
   * - one-hot 8:1 record select and its fan-out
     - 95
   * - outcome and way select into the B3 register
     - 55
   * - wire inside the logic column
     - 30
   * - setup and uncertainty
     - 53
   * - **total**
     - **503, slack 440**

The victim-buffer compare (33 bits against four entries) and the way choice (invalid-first
priority, tree walk with poison) run beside the tag compare and are shorter. B4 encodes one
entry (six XOR2 levels) and merges it into the row, about 500 ps. The tracker's
address match is the block's other known risk. A picked line fans out to 32 writeback
comparators (victims also to 56 in-flight ones), 35 bits each, and the equalities are
registered. Counted on the placed 56-entry tracker, the path is clock to Q, the probe-line
select, four buffer levels to the 88 comparators of a bit, the XNOR and a two-level reduction of
35 bits, about 850 ps of arrival and +18.9 ps of slack at SS (run Tracker at 56 entries). The
registered match is encoded to the payload read address in the next cycle.

Port budgets
------------

The budgets count from the mean clock arrival at the top's registers, the partitions' registers
left out. The port registers stand next to their pins and are balanced to that arrival. What
the block keeps is 943 ps less the outside delay and the uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - Interface
     - Outside
     - Inside
     - Inside path
   * - west, in and out
     - 380 ps
     - 535 ps
     - pin, buffer, port register, or port register, buffer, pin, and for ``ha_rsp_ready`` pin,
       buffers, load of the response pin register, and on to ``skid_valid`` at the merge
   * - east, in and out
     - 510 ps
     - 405 ps
     - as west
   * - north, in and out
     - 470 ps
     - 445 ps
     - as west
   * - droop alarm
     - none
     - 250 ps
     - sensor pin to ``droop_alarm``, buffers only, about 100 um
   * - sensor codes
     - launched 1.5 ns after ``sens_ref_clk``
     - 8.47 ns
     - sensor pin to capture register, at 10 ns
   * - sensor configuration
     - 1.0 ns setup, 0.3 ns hold
     - 8.97 ns
     - configuration register to sensor pin

The minimum outside delay is 0 for every interface, so each input must meet hold at its port
register with 8 ps of uncertainty. The configuration bits meet the sensor's 0.3 ns hold with
delay buffers on the path, which the 8.97 ns of setup room easily absorbs. Port registers of one
interface must arrive within 30 ps of their mean at every corner.

Partition boundary budgets
--------------------------

Every partition output is driven from a flop, and every input is captured in a flop before any
logic of note (a pulse may pass one gate first). Each partition keeps 40% of the cycle (377 ps)
on its side of a boundary path, so its constraints place input and output delays of 60%
(566 ps) on every signal port. With 28 ps of uncertainty, 943 - 566 - 28 = 349 ps is left
inside for clock to Q and route to the pin, or for route and setup.

Flat, the uncertainty counts once, so a path between two partitions leaves 943 - 28 - 2 x 349 =
217 ps for the top's wire and the skew between the two partitions' registers. Buffered M6 and M7
wire costs about 45 ps for each 100 um at SS (from the PDK's layer RC and a 30 ps buffer), so
with 30 ps of skew the wire can run about 400 um. The longest partition to partition route, bank
0 to the tracker, is at most about 265 um (120 ps) in the first-synthesis floorplan. A path
between a top register and a partition leaves the top 566 ps, enough for any route on the die.

RTL freeze
==========

The RTL is frozen at commit 5e25544. An RTL change after it needs a reason from a report, a
review or a failing test, written in its commit message.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Value
   * - clock
     - 943 ps at SS, 0.63 V, 100 C, hold also at FF
   * - uncertainty
     - 28 ps setup, 8 ps hold
   * - throughput (``FIGURE lookups_per_kcycle``)
     - 1000 accepted requests per 1000 cycles of the workload
   * - LOOKUP hit latency
     - at most 10 cycles
   * - SLVT share of all placed cells
     - at most 35%
   * - idle standard-cell power
     - at most 15% of full load
   * - static IR drop
     - 3% core rail (1% partition, 2% top), 2% sensor rail
   * - partition utilization at the floorplan
     - 53%
   * - channels between partitions
     - at most 10 um
   * - outline
     - about 2:1, sensor center within 1 um of the die's center

Limits
======

The limits below follow from the design as built. None of them breaks a rule of *eirene-rdc
interface*, but each can matter to the chip or to software.

Error correction
----------------

SEC-DED corrects one flipped bit and detects two. Three flipped bits in one codeword can decode
as a single error and be corrected to a wrong record with a clean status. The error injector
flips nothing in a way that is poisoned at the read of the set it writes, so it cannot make this
case itself. A third natural upset in a poisoned word has the same effect and is not guarded.

A poisoned way keeps its raw bits, is not rewritten and is not scrubbed, so it stays poisoned
until the next ``rst_n``. Until then every LOOKUP of its set that finds no readable match is
answered poisoned, including LOOKUPs of lines that were never held in that set, and the home
agent broadcasts for them. A set whose eight ways are poisoned caches nothing, and each UPDATE
to it goes to memory. ECC_LOG counts the same poisoned way again at every read of its set.

Requests and memory
-------------------

Requests leave the skid buffer in acceptance order, so a request to a bank whose input queue is full
holds back every later request, whatever its bank. A stream of hits, or of misses and UPDATEs that
leave a victim, to one bank is held to the ceilings of section Queues and credits.

Missed LOOKUPs are not joined. Two LOOKUPs of one line that both miss send two reads, so a line
that is looked up often while it misses costs a memory read each time.

A memory response names its in-flight entry and carries no line address. A response for an
entry that is not waiting is dropped and counted, but a controller fault that answers a waiting
entry with another line's record reaches the home agent undetected.

The tracker has three known limits:

* No writeback is sent in a cycle in which a miss is answered from the writeback queue, which
  costs at most the miss rate.
* A bank that alternates miss reports and victims loses about one cycle at each switch.
* A victim that waits for a free writeback entry holds back its bank's next message, a miss
  report included.

Reset
-----

``rst_n`` discards every record in the cache, the victim buffers, the writeback queue and the
in-flight table, and writes that have not been sent are not sent. After ``rst_n`` alone, memory
can therefore hold an older record of a line than the one discarded, and later LOOKUPs return
it. No register shows that the writeback queue has drained, so software cannot wait for it
before a reset. A request accepted in the 6 cycles after ``rst_n`` falls is discarded and not
answered.

Registers and sensor
--------------------

The register port serves one request at a time. A SENS_CFG write while ``sens_ref_clk`` is
stopped is acknowledged if no transfer is in flight, and its transfer waits for the clock. A
further SENS_CFG write waits for that transfer, and so holds the register port until the clock
runs again.

A new code snapshot is taken only after the core has taken the previous one, about four
reference periods later, so codes that change faster are skipped. A ``rst_n`` during a
configuration transfer can show the sensor a mix of bits of the old value and 0 for up to two
reference periods.

The event counters are 32 bits wide and wrap, RSP_DROP saturates at 0xFFFF, and ECC_LOG keeps
the first poison event only, so software must read them often enough for its purpose.

The sensor's sheet gives the alarm output no drive strength, so the 250 ps bound on the droop
alarm is timed from an ideal edge at the sensor pin.

Test
----

Each ``scan_out`` is driven by the last flop of its chain, and most chains end on a flop that
holds data and has no reset. In the ``func`` mode those ``scan_out`` bits are therefore unknown
after reset, and can stay so until traffic loads their flops. They carry no meaning outside
``shift``, and the four-state reset check counts them apart from the control outputs. Only the
modes ``func`` and ``shift`` are constrained, so a capture cycle (``test_mode`` high,
``scan_en`` low) is not timed as a mode of its own.
