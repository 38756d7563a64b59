====================
eirene-rdc interface
====================

The block is seen through the ports of ``rdc_top``: the home-agent request and response on the
west edge, the memory-controller channel on the east edge, the register port and the droop alarm
on the north edge, and clocks, resets and test on the south edge. The request, response, memory
and register ports are synchronous to the rising edge of ``clk``. A valid/ready pair transfers a
word at each rising edge of ``clk`` at which both are high.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``ha_req_valid``
     - in
     - 1
     - west
     - a request is offered
   * - ``ha_req_ready``
     - out
     - 1
     - west
     - the block can accept a request (registered)
   * - ``ha_req_data``
     - in
     - 72
     - west
     - request fields
   * - ``ha_rsp_valid``
     - out
     - 1
     - west
     - a response word is on ``ha_rsp_data`` in this cycle
   * - ``ha_rsp_ready``
     - in
     - 1
     - west
     - the home agent takes the word shown in this cycle
   * - ``ha_rsp_data``
     - out
     - 48
     - west
     - response fields
   * - ``mc_cmd_valid``
     - out
     - 1
     - east
     - one memory command in this cycle
   * - ``mc_cmd_data``
     - out
     - 64
     - east
     - command fields
   * - ``mc_cmd_credit``
     - in
     - 1
     - east
     - one credit returned in this cycle
   * - ``mc_rsp_valid``
     - in
     - 1
     - east
     - one memory response in this cycle
   * - ``mc_rsp_data``
     - in
     - 32
     - east
     - response fields
   * - ``reg_req``
     - in
     - 1
     - north
     - register request, four-phase
   * - ``reg_write``
     - in
     - 1
     - north
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - north
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - north
     - register acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - north
     - read data
   * - ``droop_alarm``
     - out
     - 1
     - north
     - the sensor's alarm, unregistered, within 250 ps of the sensor pin
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, asynchronous, active low
   * - ``sens_ref_clk``
     - in
     - 1
     - south
     - sensor reference clock, asynchronous to ``clk``
   * - ``sens_rst_n``
     - in
     - 1
     - south
     - sensor reset, asynchronous, active low
   * - ``test_mode``
     - in
     - 1
     - south
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_en``
     - in
     - 1
     - south
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 50
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 50
     - south
     - scan chain outputs

Home-agent request
==================

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``ha_req_data`` bits
     - Field
     - Meaning
   * - [71]
     - op
     - 0 LOOKUP, 1 UPDATE
   * - [70:53]
     - txn[17:0]
     - transaction id, returned with the response
   * - [52:28]
     - addr[39:15]
     - tag
   * - [27:20]
     - addr[14:7]
     - set
   * - [19:18]
     - addr[6:5]
     - bank
   * - [17:13]
     - addr[4:0]
     - slice bits, ignored
   * - [12:0]
     - record
     - new record of an UPDATE, ignored for a LOOKUP

A request is accepted at a rising edge at which ``ha_req_valid`` and ``ha_req_ready`` are both
high, and requests take effect in the order they are accepted. The block does not require
``ha_req_valid`` or ``ha_req_data`` to hold while ``ha_req_ready`` is low. ``ha_req_ready`` is
driven from a register and can fall in any cycle. Its behaviour around ``rst_n`` is given in
section Resets.

Transaction ids are not checked, and two requests with the same txn are each handled.

Home-agent response
===================

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``ha_rsp_data`` bits
     - Field
     - Meaning
   * - [47:34]
     - zero
     -
   * - [33]
     - poisoned
     - 1 when the set holds a poisoned way and the line was not found readable
   * - [32:31]
     - source
     - 0 cache, 1 victim buffer, 2 writeback queue, 3 memory
   * - [30:18]
     - record
     - {state, owner, presence}, 0 when poisoned
   * - [17:0]
     - txn
     - transaction id of the LOOKUP

Each LOOKUP gets one response, and an UPDATE gets none. Responses leave in any order, and the
home agent matches them by txn.

A word is transferred at a rising edge at which ``ha_rsp_valid`` and ``ha_rsp_ready`` are both high.
Once ``ha_rsp_valid`` is high, it and ``ha_rsp_data`` hold until that edge, so the first cycle with
``ha_rsp_ready`` high takes the word, whatever the pattern of ``ha_rsp_ready`` before it. Each word
is transferred once, and only ``rst_n`` can remove a word that has not been taken (section Resets).
The home agent may hold ``ha_rsp_ready`` low for any length of time, and the block then stops taking
requests once its queues are full, and loses nothing.

A LOOKUP that hits in the cache, accepted at edge 0 with every queue on its way empty and
``ha_rsp_ready`` high, is shown on the pins from edge 9, within the specification's limit of 10
cycles. Words answered from the victim buffer, and poisoned words, take the same path.

Request outcomes
----------------

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - LOOKUP finds
     - Status [33:31]
     - Record
   * - a way of its set that is neither invalid nor poisoned, with a matching tag
     - 000
     - the way's record
   * - no such way, and the set holds a poisoned way
     - 100
     - 0
   * - no such way, no poisoned way, an entry in its bank's victim buffer
     - 001
     - the youngest such entry's record
   * - none of these, an entry in the writeback queue
     - 010
     - the queued record
   * - none of these
     - 011
     - memory's record

An UPDATE to a remote state (shared, owned or reserved) writes its record into the cache. If the
line is absent, it takes the lowest-numbered invalid way, or else the pseudo-LRU victim, never a
poisoned way, and the displaced record is written to memory. An UPDATE to invalid removes the
line from the cache and writes its record to memory. Records are stored and returned as
given, including the owner and presence bits of an UPDATE to invalid.

Memory channel
==============

.. list-table:: Command
   :header-rows: 1
   :widths: 20 20 60

   * - ``mc_cmd_data`` bits
     - Field
     - Meaning
   * - [63]
     - kind
     - 0 read, 1 write
   * - [62:54]
     - zero
     -
   * - [53:48]
     - entry
     - tracker entry of a read (0 to 55), 0 for a write
   * - [47:13]
     - line[34:0]
     - {tag, set, bank}, addr[39:5]
   * - [12:0]
     - record
     - record of a write, 0 for a read

.. list-table:: Response
   :header-rows: 1
   :widths: 20 20 60

   * - ``mc_rsp_data`` bits
     - Field
     - Meaning
   * - [31:19]
     - unused
     - ignored
   * - [18:13]
     - entry
     - entry of the read that this answers
   * - [12:0]
     - record
     - the line's record

The channel uses credits. The block holds 16 credits when ``rst_n`` ends, spends one for each
cycle in which ``mc_cmd_valid`` is high, and gains one for each cycle in which
``mc_cmd_credit`` is high. It never sends a command without a credit. Responses carry no credit
and are never refused.

The memory controller must:

* execute the commands to one line in the order it receives them,
* answer every read once, with the read's entry and the record that the line holds at that
  point of the command order, in any order among reads,
* never answer a write,
* return one credit for each command once it can take another,
* be reset with ``rst_n``, and neither return a credit nor answer a read for a command it
  received before its own reset,
* ignore, and never credit, a command received while ``rst_n`` is low. ``mc_cmd_valid`` can stay
  high for up to 6 cycles after ``rst_n`` falls.
* accept commands from the moment ``ha_req_ready`` first rises after reset.

With the workload's controller, which returns each credit 8 cycles after its command, the
channel carries one command a cycle. It keeps that rate while credits return within 10 cycles.

Register port
=============

The register port is a four-phase handshake:

#. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and
   holds them until ``reg_ack`` rises.
#. The block acts and raises ``reg_ack``. After a read, ``reg_rdata`` holds the value while
   ``reg_ack`` is high, and after a write it holds 0.
#. The master lowers ``reg_req``.
#. The block lowers ``reg_ack``. The master raises the next request only after that.

``reg_ack`` rises within 8 ``clk`` cycles of ``reg_req`` and falls within 8 cycles of its fall.
A SENS_CFG write also waits until no configuration transfer is in flight and the ``clk`` domain
sees both resets high. While ``rst_n`` is in effect ``reg_ack`` is low, and a request held on
``reg_req`` is served after the reset ends.

Registers
---------

Addresses are byte addresses of 32-bit registers. Any other address, unaligned ones included,
reads as zero and ignores writes. Writes to read-only registers are ignored. Every register is
cleared by ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x5244_4301
   * - 0x004
     - STATUS
     - RO
     - state flags, below
   * - 0x010
     - LOOKUPS
     - RO
     - LOOKUPs that have left their bank's pipeline, 32 bits, wrapping
   * - 0x014
     - HITS
     - RO
     - LOOKUPs answered from the cache or a victim buffer, 32 bits, wrapping
   * - 0x018
     - MISSES
     - RO
     - miss reports taken by the tracker, 32 bits, wrapping
   * - 0x01C
     - UPDATES
     - RO
     - UPDATEs that have left their bank's pipeline, 32 bits, wrapping
   * - 0x020
     - ECC_CORRECTED
     - RO
     - set reads in which at least one way had a corrected error, 32 bits, wrapping
   * - 0x024
     - ECC_LOG
     - RW1C
     - first poison event and a count, below
   * - 0x028
     - RSP_DROP
     - RO
     - [15:0] memory responses dropped, saturating at 0xFFFF, [31:16] zero
   * - 0x030
     - ERR_INJECT
     - WO
     - arms a bank's error injector, below, and reads 0
   * - 0x040
     - SENS_CFG
     - RW
     - [3:0] sensor configuration, below
   * - 0x044
     - SENS_CODES
     - RO
     - latest sensor codes, below

The counters add every event of every bank in the cycle in which the event reaches the register
block. They are exact once the block is idle, and while requests are in flight a read can lag the
pins by the pipeline's latency. Once the block is idle, LOOKUPS less HITS less MISSES is the
number of poisoned answers. A set with a corrected error counts once for every read until an
UPDATE rewrites the set.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Meaning
   * - [0]
     - every bank has finished its reset sweep
   * - [1]
     - a configuration transfer is in flight, or one is due after a reset
   * - [2]
     - a sensor snapshot is valid, as SENS_CODES[31]
   * - [31:3]
     - zero

.. list-table:: ECC_LOG
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Meaning
   * - [31]
     - valid, set by a poison event, cleared by writing 1 to this bit
   * - [30:24]
     - zero
   * - [23:16]
     - poison events since reset, saturating at 255, not changed by a clear
   * - [15:10]
     - zero
   * - [9:8]
     - bank of the poison event that set valid
   * - [7:0]
     - set of that event

A poison event is a read of a set, by any request, that finds at least one poisoned way.
Bank and set have meaning only while valid is 1. A poisoned way is never given new contents, so
it counts again at every read of its set until ``rst_n``.

.. list-table:: ERR_INJECT (write only)
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Meaning
   * - [0]
     - arm, and a write with 0 here has no effect
   * - [2:1]
     - bank
   * - [5:3]
     - way
   * - [11:6]
     - first codeword bit to flip
   * - [17:12]
     - second codeword bit to flip
   * - [18]
     - 1 to flip the second bit too

An armed injector flips the named bits of the named way's codeword in the next set write of an
UPDATE in its bank, then disarms. Codeword bits 0 to 37 are the entry ({tag, record}) and 38 to
44 the check bits. A bit number from 45 to 63 flips nothing, and a second bit equal to the first
flips one bit. An UPDATE that does not write its set (to invalid with no readable match, or to a
set with every way poisoned) leaves the injector armed. One flipped bit is corrected at every
read, and two make the way poisoned. A way that is already poisoned is not flipped, so it stays
poisoned, and the injector disarms at that set write as usual.

.. list-table:: SENS_CFG
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Meaning
   * - [3:0]
     - configuration value for the sensor, and reads return the last value written
   * - [31:4]
     - zero

A write is acknowledged when the ``clk`` domain sees both resets high and no transfer is in
flight, and it starts a transfer of the new value. A transfer completes within five
``sens_ref_clk`` periods and five ``clk`` periods (about 55 ns), and the sensor's configuration
input then holds the value. After either reset ends the block sends SENS_CFG's value again, so
once STATUS[1] is 0 the sensor holds the register's value.

.. list-table:: SENS_CODES
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Meaning
   * - [11:0]
     - temperature code
   * - [19:12]
     - droop code
   * - [30:20]
     - zero
   * - [31]
     - a snapshot has arrived since both domains last left reset

A snapshot is taken from a sensor cycle with ``code_valid`` high, and both codes come from that
one cycle. The block takes a new snapshot only after the core has taken the previous one, about
four reference periods, so a code that follows sooner is skipped. Both resets clear this register
to zero.

Sensor
======

The sensor ``pm_sensor`` is clocked by ``sens_ref_clk``. It launches its 12-bit temperature code,
8-bit droop code and ``code_valid`` 1.5 ns after the reference clock, and takes its 4-bit
configuration with 1.0 ns setup and 0.3 ns hold. Its ``alarm`` output reaches ``droop_alarm``
through buffers only, within 250 ps, in every mode and reset state, for the chip's clock-stretch
logic.

Test
====

.. list-table:: Modes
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

With ``test_mode`` high the reset inputs bypass their synchronizers and act directly, and the
tester holds both high while it shifts.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 30 40

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Clock
   * - 8 x *b* + *k*
     - bank *b* chain *k* (*b* 0 to 3, *k* 0 to 7)
     - ``clk``
   * - 32 + *k*
     - tracker chain *k* (*k* 0 to 12)
     - ``clk``
   * - 45 + *k*
     - top chain *k* (*k* 0 to 3)
     - ``clk``
   * - 49
     - top reference chain
     - ``sens_ref_clk``

In the RTL every ``scan_out`` is tied to 0 and ``scan_in`` is unread. The chains are inserted
after synthesis. In ``shift``, ``scan_in`` has an input delay and ``scan_out`` an output delay of
2.0 ns (40% of 5.0 ns) against the clock of its chain.

Requests that meet
==================

The tables give the outcome of each case in which requests can meet on one line, set, entry or
resource. Where no outcome is given the order is free. "Earlier" and "later" refer to acceptance
order.

One line
--------

These outcomes hold while the line's set has no poisoned way. Section Poisoned ways gives the
cases with one.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - UPDATE, then a later LOOKUP
     - the LOOKUP returns the UPDATE's record, wherever it is held (cache, victim buffer,
       writeback queue or memory)
   * - LOOKUP, then a later UPDATE
     - the LOOKUP returns the record before the UPDATE, even when its own read reaches memory
       after the UPDATE's victim has reached the tracker
   * - LOOKUP, UPDATE, LOOKUP
     - the first returns the old record and the second the new one, with no joining of misses
   * - two UPDATEs
     - the later record wins for every later request
   * - two LOOKUPs with no UPDATE between
     - the same record, possibly from different sources, responses in either order
   * - UPDATE to invalid while an older remote record is in the victim buffer, the writeback
       queue or memory
     - later LOOKUPs return the invalid record
   * - two LOOKUPs that both miss while no record of the line is queued
     - each sends its own read to memory, and the responses leave in either order
   * - miss report and victim of one line
     - both come from the line's bank and are applied in the order the bank made them, at
       least two cycles apart, so the later one sees the earlier
   * - victim of a line that is in the writeback queue and not being sent
     - the queued record is replaced, and one write carries the newest record
   * - victim of a line whose writeback is being sent in the same cycle
     - the victim takes a new entry, and its write follows the one being sent
   * - miss of a line that is in the writeback queue
     - answered from the queue (source 2) with no read. If the queued write has already left,
       the miss reads memory after it and gets the same record.
   * - victim of a line whose read has not been sent
     - the write waits until that read has been sent, so memory sees the read first

The number of write commands that memory receives for a line is free. Every write leaves in
acceptance order, and the last one carries the newest record.

Poisoned ways
-------------

A way is poisoned from the read that finds it uncorrectable until the next ``rst_n``. It is never
given new contents and is skipped by the compare and by the victim choice.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - LOOKUP with a readable match in a set with a poisoned way
     - the way's record, source cache
   * - LOOKUP with no readable match in a set with a poisoned way, whatever the victim buffer, the
       writeback queue or memory holds
     - answered poisoned, because the poisoned way may hold a younger record
   * - UPDATE to a remote state that misses in a set with a poisoned way and a usable way
     - allocates among the ways that are not poisoned, and later LOOKUPs of the line return its
       record from the cache
   * - UPDATE to a remote state in a set whose ways are all poisoned
     - the record is written to memory, and later LOOKUPs are answered poisoned
   * - UPDATE to invalid in a set with a poisoned way
     - as in a set without one, and later LOOKUPs with no readable match are answered poisoned
   * - ERR_INJECT aimed at a way that is already poisoned
     - nothing is flipped in that way, and it stays poisoned

One set
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - any request behind an UPDATE to the same set
     - waits at B0 until the UPDATE's write, then sees the set as the UPDATE left it. Only the
       latency changes.
   * - UPDATEs that allocate in one set
     - the victim of each follows from the state that the earlier ones left, by the rules of
       *eirene-rdc specification*, section Replacement
   * - UPDATE to invalid that hits
     - the way becomes invalid, and allocations take the lowest-numbered invalid way before the
       pseudo-LRU victim
   * - LOOKUPs
     - never change the replacement state
   * - requests to different sets of one bank
     - leave the bank in acceptance order, responses in any order
   * - the head of the input queue and a set write in one cycle
     - the set write takes the SRAMs and the head waits a cycle. Only the latency changes.

One resource
------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - request to a bank whose input queue is full
     - waits, with every later request behind it, and ``ha_req_ready`` falls as soon as a
       request has to wait in the skid buffer
   * - requests to different banks
     - complete in any order
   * - the five response sources (four banks, tracker) with words waiting
     - served round-robin. A word with *k* words ahead of it in its own source's flight register
       and FIFO has at most 5\ *k* + 6 words transferred before it: those *k*, up to four words
       of the other sources before each of them and before itself, and up to two words already
       in the response pin and skid registers
   * - messages of several banks waiting at the tracker
     - at most one miss report and one victim are applied a cycle, each chosen round-robin among
       the banks, and each bank's messages in channel order
   * - miss reports while every in-flight entry is busy
     - wait in their bank's channel in order, with the bank's later victims behind them. Other
       banks go on.
   * - victims while the writeback queue is full
     - wait in their bank's channel, with the bank's later miss reports behind them, and
       UPDATEs of that bank wait at B0 when its victim buffer is full. Miss reports of other
       banks go on.
   * - pending reads and writebacks with a memory credit free
     - one command a cycle, reads and writebacks in turn
   * - several pending reads
     - one at a time, in an order that rotates over the in-flight entries. The order is free.
   * - several writebacks of different lines
     - one at a time, in an order that rotates over the writeback entries. The order is free.
   * - several completions ready
     - one a cycle while a completion credit is free, in an order that rotates over the
       in-flight entries. The order is free.
   * - allocation of an in-flight or writeback entry
     - the lowest-numbered free entry, so the entry field of a read carries no order
   * - a returned credit and a command in one cycle
     - both are counted
   * - memory response naming an entry that is not waiting for memory
     - dropped and counted in RSP_DROP
   * - register requests
     - one at a time, by the four-phase handshake
   * - register read in the cycle in which an event reaches the register block
     - returns the value before that event
   * - SENS_CODES read in the cycle in which a snapshot arrives
     - returns the previous snapshot whole, never a mix of two
   * - SENS_CFG write while a configuration transfer is in flight
     - acknowledged when the transfer completes
   * - SENS_CFG write in the cycle in which the transfer after a reset starts
     - one transfer carries the written value, and the write is acknowledged
   * - events of several banks in one cycle
     - every one is counted
   * - poison events of several banks in one cycle
     - all counted, and the lowest-numbered bank is logged if the log was empty
   * - ECC_LOG clear in the cycle of a poison event
     - the clear takes effect first and the event is logged
   * - ERR_INJECT write while the bank's injector is armed
     - the new fields replace the old ones
   * - ERR_INJECT write and an UPDATE's set write in the same bank
     - the new arming applies to set writes built at B4 from the third cycle in which
       ``reg_ack`` is high. A set write built earlier goes without it, and with the old fields
       if the injector was still armed.

Resets
======

.. list-table:: Minimum lengths
   :header-rows: 1
   :widths: 20 20 30 30

   * - Reset
     - Low for at least
     - ``clk`` periods (943 ps)
     - ``sens_ref_clk`` periods (10 ns)
   * - ``rst_n``
     - 50 ns
     - 54
     - 5
   * - ``sens_rst_n``
     - 50 ns
     - 54
     - 5

Both resets are asynchronous and active low. Either may be asserted in any cycle, alone or with
the other, overlapping in any way, and released in any cycle. Both clocks must run throughout
each reset. After a reset during which ``sens_ref_clk`` was stopped, STATUS[2] and SENS_CODES are
undefined until the first snapshot taken once it runs. The lengths are derived in
*eirene-rdc specification*, section Minimum reset length.

.. list-table:: rst_n alone
   :header-rows: 1
   :widths: 28 72

   * - Port or state
     - Effect
   * - ``ha_req_ready``
     - can stay high for up to 6 cycles after ``rst_n`` falls, and a request accepted in those
       cycles is discarded by the reset and never answered. Then low until every bank has swept
       its sets, and high again from the 263rd rising edge of ``clk`` after ``rst_n`` rises.
   * - ``ha_rsp_valid``
     - words can still be shown and taken for up to 6 cycles after ``rst_n`` falls. Then low,
       a word not yet taken is lost, and no other request accepted before the reset is answered.
   * - directory state
     - every record in the cache, the victim buffers, the writeback queue and the in-flight table
       is discarded, writes not yet sent are never sent, and every set is swept to eight
       invalid ways
   * - ``mc_cmd_valid``
     - can stay high for up to 6 cycles after ``rst_n`` falls, while the controller, being in
       reset, ignores the commands. Then low, and the block holds 16 credits when the reset
       ends.
   * - ``mc_cmd_credit``
     - ignored while the reset is in effect
   * - ``mc_rsp_valid``
     - a response while ``rst_n`` is low, in the cycle in which it rises or in the three cycles
       after, is dropped and not counted in RSP_DROP. Later, one that names an entry not waiting
       for memory is dropped and counted.
   * - register port
     - ``reg_ack`` low, and a held request is served after the reset
   * - registers
     - every register cleared, injectors disarmed, SENS_CFG 0
   * - sensor configuration
     - the sensor's input is 0 from when the reference domain sees the reset until the core's
       value (0) is sent again after it. A reset during a configuration transfer can show the
       sensor a mix of bits of the old value and 0 for up to two reference periods first.
   * - sensor
     - not reset. It keeps running, and SENS_CODES is zero until a new snapshot arrives.
   * - ``droop_alarm``
     - not affected

.. list-table:: sens_rst_n alone
   :header-rows: 1
   :widths: 28 72

   * - Port or state
     - Effect
   * - sensor
     - its ``rst_n`` is asserted through the reference domain's synchronizer
   * - sensor configuration
     - the sensor's input is 0 during the reset. Afterwards SENS_CFG's value is sent again, and
       STATUS[1] stays 1 until it is acknowledged.
   * - SENS_CODES, STATUS[2]
     - zero from when the core sees the reset until a new snapshot arrives after it
   * - SENS_CFG write
     - acknowledged once the ``clk`` domain sees ``sens_rst_n`` high, before the reference domain
       leaves reset. The value reaches the sensor when it does, within the 55 ns of a transfer,
       and STATUS[1] stays 1 until the transfer completes.
   * - ``droop_alarm``
     - follows the sensor's ``alarm`` pin throughout
   * - everything else
     - not affected. Requests, responses, memory traffic, counters and other registers go on.

When both resets are asserted together, the effects of both apply, and the configuration is sent
once both have ended. In the first cycle after a reset ends, a request on ``ha_req_valid`` is not
accepted (``ha_req_ready`` is low), a register request is held until the register block leaves
reset, and a SENS_CFG write is held until the ``clk`` domain sees both resets high.

Partition ports
===============

Every partition output is driven from a flop and every input is captured in a flop, so each
boundary path runs flop to flop. Pulses are one cycle wide and count one event each. Widths are
in bits.

rdc_bank
--------

Four identical copies, with no parameter overridden.

.. list-table::
   :header-rows: 1
   :widths: 14 32 6 8 40

   * - Interface
     - Port
     - Dir
     - Width
     - Meaning
   * - clock, test
     - ``clk``
     - in
     - 1
     - partition clock after the top's root gate
   * -
     - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's second distribution stage, registered once more
   * -
     - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls
   * -
     - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains
   * - ``req``
     - ``req_valid``
     - in
     - 1
     - one request pushed into the input queue
   * -
     - ``req_op``, ``req_txn``, ``req_set``, ``req_tag``, ``req_record``
     - in
     - 1, 18, 8, 25, 13
     - request fields
   * -
     - ``req_credit``
     - out
     - 1
     - pulse, one queue slot freed as the head enters B1
   * - ``rsp``
     - ``rsp_valid``
     - out
     - 1
     - a LOOKUP answered by the bank (hit, victim-buffer hit or poisoned)
   * -
     - ``rsp_txn``, ``rsp_status``, ``rsp_record``
     - out
     - 18, 3, 13
     - response fields, as on ``ha_rsp_data``
   * -
     - ``rsp_credit``
     - in
     - 1
     - pulse, one of the bank's response slots freed at the top
   * - ``trk``
     - ``trk_valid``
     - out
     - 1
     - one message to the tracker
   * -
     - ``trk_kind``
     - out
     - 1
     - 0 miss report, 1 victim
   * -
     - ``trk_txn``, ``trk_set``, ``trk_tag``, ``trk_record``
     - out
     - 18, 8, 25, 13
     - message fields, txn for a miss report and record for a victim
   * -
     - ``trk_credit``
     - in
     - 1
     - pulse, the tracker applied one message of this bank
   * -
     - ``trk_victim_ack``
     - in
     - 1
     - pulse with ``trk_credit``, that message was a victim and is now in the writeback queue
   * - ``cfg``
     - ``cfg_inject_valid``
     - in
     - 1
     - pulse, arm the error injector with the fields below
   * -
     - ``cfg_inject_way``, ``cfg_inject_bit0``, ``cfg_inject_bit1``, ``cfg_inject_double``
     - in
     - 3, 6, 6, 1
     - way and codeword bits to flip
   * - ``stat``
     - ``stat_busy``
     - out
     - 1
     - the bank holds work or an outstanding credit, keeps its root gate open
   * -
     - ``stat_sweep_done``
     - out
     - 1
     - level, the reset sweep has written all 256 sets
   * -
     - ``stat_lookup``, ``stat_hit``, ``stat_update``
     - out
     - 1 each
     - pulses at B4 for the counters
   * -
     - ``stat_corrected``
     - out
     - 1
     - pulse, a set read had a corrected error
   * -
     - ``stat_poison``, ``stat_poison_set``
     - out
     - 1, 8
     - pulse, a set read found a poisoned way, and that set

rdc_tracker
-----------

One copy. The in-flight table holds up to ``TRACKER_DEPTH`` missed LOOKUPs, 56 by default (32 to
56 are accepted), and the writeback queue holds 32 victims. Per-bank fields are packed with bank
*b* at [*w* x *b* +: *w*] for a field of width *w*.

.. list-table::
   :header-rows: 1
   :widths: 14 32 6 8 40

   * - Interface
     - Port
     - Dir
     - Width
     - Meaning
   * - clock, test
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     - as the bank
   * -
     - ``scan_in``, ``scan_out``
     - in, out
     - 13 each
     - scan chains
   * - ``trk``
     - ``trk_valid``, ``trk_kind``
     - in
     - 4, 4
     - per bank, one message pushed into its 4-entry channel, and its kind
   * -
     - ``trk_txn``, ``trk_set``, ``trk_tag``, ``trk_record``
     - in
     - 72, 32, 100, 52
     - message fields of the four banks
   * -
     - ``trk_credit``, ``trk_victim_ack``
     - out
     - 4, 4
     - per bank pulses, as the bank
   * - ``mc``
     - ``mc_ready``
     - in
     - 1
     - from the east port, registered in the tracker. A command is selected in cycle *t* only
       if ``mc_ready`` was high in *t* - 1, and at most one for each such cycle.
   * -
     - ``mc_valid``, ``mc_data``
     - out
     - 1, 64
     - one memory command, as on ``mc_cmd_data``
   * -
     - ``mc_rsp_valid``, ``mc_rsp_data``
     - in
     - 1, 32
     - one memory response, from the top's pin register
   * - ``cpl``
     - ``cpl_valid``
     - out
     - 1
     - completion of a missed LOOKUP
   * -
     - ``cpl_txn``, ``cpl_status``, ``cpl_record``
     - out
     - 18, 3, 13
     - completion fields, as on ``ha_rsp_data``
   * -
     - ``cpl_credit``
     - in
     - 1
     - pulse, one of the tracker's six response slots freed
   * - ``stat``
     - ``stat_busy``
     - out
     - 1
     - registered. High while the tracker's reset register is low, while any FIFO, stage,
       entry, command or response register is busy, while a completion credit is out, and in
       the cycle after any ``trk_valid`` or ``mc_rsp_valid``. The top opens the gate in the
       cycle of each transfer.
   * -
     - ``stat_rsp_drop``
     - out
     - 1
     - pulse two cycles after a memory response that named an entry not waiting for memory,
       and none for a response during reset
   * -
     - ``stat_miss``
     - out
     - 1
     - pulse, a miss report taken

Tracker order and timing
------------------------

#. Each bank's messages are applied in channel order. In one cycle at most one miss report and
   one victim are applied, from different banks, and a miss report and a victim of one bank are
   applied at least two cycles apart.
#. ``trk_credit`` pulses when a message is applied, not when it leaves the FIFO, and
   ``trk_victim_ack`` with it means that the victim is in the writeback queue.
#. A miss report is matched against the writeback entries valid in the cycle it is applied,
   including one allocated by a victim in the cycle before. On a match it is answered with
   source writeback and the newest record, no read is sent, and no writeback is sent in that
   cycle, though a pending read may be. Otherwise it sends its own read, even while another read
   of the line is in flight.
#. A victim that matches an entry not being sent replaces its record. One that matches the entry
   being sent in the same cycle takes a new entry, whose write follows. A victim with no match,
   or whose only match is the entry being sent, waits while no entry is free, and its bank's
   later messages wait behind it.
#. A writeback is not sent while a read of its line, applied before the victim, is unsent. A
   read sent in the victim's cycle goes first and does not block it.
#. At most one command leaves a cycle, in selection order, and reads and writebacks alternate
   when both wait.
#. A memory response is accepted only when its entry is waiting for memory.
#. Completions leave in any order, at most one a cycle, against six credits.

.. list-table:: Earliest timing, nothing else waiting
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle
   * - message at the tracker's port
     - *c*
   * - message applied
     - *c* + 3
   * - ``trk_credit`` (and ``trk_victim_ack``)
     - *c* + 4
   * - read of a miss report on ``mc_valid``
     - *c* + 7
   * - answer from the writeback queue on ``cpl_valid``
     - *c* + 8
   * - write of a victim on ``mc_valid``
     - *c* + 8
   * - ``cpl_valid`` after a memory response at cycle *r*
     - *r* + 5

Channel rules
-------------

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Channel
     - Credits
     - Rule
   * - dispatch, top to bank
     - 16
     - The top spends one for each ``req_valid`` and gains one for each ``req_credit``.
   * - response, bank to top
     - 4
     - A LOOKUP spends one as it enters B1. B4 returns it when the LOOKUP goes to the tracker,
       and otherwise ``rsp_credit`` does when the top takes the word.
   * - tracker channel, bank to tracker
     - 4
     - Every request spends one as it enters B1. B4 returns it when the request sends no
       message, and otherwise ``trk_credit`` does. Messages leave in the order B4 made them.
   * - completion, tracker to top
     - 6
     - The picker spends one for each completion, and ``cpl_credit`` returns it.
   * - memory, east port to tracker
     - 16
     - The east port holds them. The counter counts down on the tracker's ``mc_valid`` and up
       on the registered ``mc_cmd_credit``, and each cycle with ``mc_ready`` high holds one
       credit for three cycles, the tracker's command latency, so no command leaves without a
       credit.
