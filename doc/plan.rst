===========================
erythrite-rcc specification
===========================

erythrite-rcc is the rendezvous context cache of the NIC. A get engine issues
remote gets, and each get returns as many response fragments, in any order.
The block records every outstanding get, subtracts the byte count of each
fragment from the remaining length of its transfer, and writes one completion
when the last byte has landed. The NIC carries two copies of the block, one for
each network port.

The block is built in the ASAP7 PDK at 800 MHz (1.25 ns). Its top level holds
five hardened partition instances, one request table and four banks, with 34
SRAMs and about 117,600 standard cells at placement. What is seen at the ports
and registers is specified in the interface specification
(``doc/interface.rst``). This document describes how the block is built.

A request enters the request table, which stores it and sends an open command
to the bank that the hash of the transfer ID selects. Each response fragment
also enters the request table, is checked against the stored request and is
forwarded to the same bank. Opens and fragments travel on separate channels,
so a burst of requests takes no cycles from the fragment stream. The bank
reads the context line of the transfer, subtracts the fragment, writes the
line back, and sends a completion to the top when bytes remaining reaches
zero. The top merges the completions of the four banks onto ``cpl_*`` and
tells the request table to free the slot.

Design and units
================

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
     - SRAMs
   * - top
     - rcc_top
     - 1
     - reset register, register-clock gate and phase register, completion
       merger with a buffer per bank, fill input register with hash and fill
       credits, spill staging and spill/fill buffer, event counters, AXI4-Lite
       slave and register file, port buffers on the ports that do not go
       straight to a partition
     - 2 x fakeregfile_64x64
   * - request table
     - rcc_reqtab
     - u_reqtab
     - request path with its open queue, response path, slot valid bits,
       request store, slot check, hash, open and fragment channel outputs with
       their credit counters
     - 8 x fakeregfile_128x64
   * - bank
     - rcc_bank
     - u_bank0, u_bank1, u_bank2, u_bank3
     - open, fragment and fill input buffers, lookup with the tag write
       register, line valid bits and replacement state, line update with
       forwarding, miss queue, spill and fill-request channel, completion
       output
     - 4 x fakeram7_64x28, 2 x fakeregfile_128x64

The SRAM count is 8 + 4 x 6 + 2 = 34. The bank is hardened once and placed four
times. Its instances take no parameter override and are written out by name,
without a generate loop, so a bank does not know its own number. The only
sizing parameter is ``MISS_DEPTH`` in ``rcc_pkg``, which is 23 (accepted range
8 to 24). Hit throughput does not depend on it, and miss tolerance scales with
it. The Size section gives the cell counts.

Every SRAM and clock gate is reached through a wrapper (``rcc_sram_2p_128x64``,
``rcc_sram_2p_64x64``, ``rcc_sram_1p_64x28``, ``rcc_clock_gate``). The clock
gate is the kit's ICGx1 cell. The design has no synchronizer because nothing
in it is asynchronous.

Memories
========

.. list-table::
   :header-rows: 1

   * - function
     - macro
     - size (um)
     - count
     - organization
   * - request store
     - fakeregfile_128x64
     - 8.36 x 33.6
     - 8 in rcc_reqtab
     - 1,024 slots, slot = ID[9:0], macro = slot[9:7], word = slot[6:0]
   * - tags
     - fakeram7_64x28
     - 14.63 x 6.0
     - 4 per bank, one per way
     - 64 sets, word = {2 spare bits, hash[1:0], ID[31:8]}
   * - context lines
     - fakeregfile_128x64
     - 8.36 x 33.6
     - 2 per bank
     - 256 lines, line = {way, set}, macro = set[0], word = {way, set[5:1]}
   * - spill/fill buffer
     - fakeregfile_64x64
     - 8.36 x 28.0
     - 2 in rcc_top, one per half word
     - 64 entries of 128 bits

Sizes are those of the kit's LEF views. Every macro has its signal pins on
its left edge on M4, its supply pins as M4 stripes across it, and obstructions
on M1 to M4. The fakeregfile macros have a write port and a read port, and a
read at the write edge returns the old word. The fakeram7_64x28 macro has a
single port.

A request-store word holds the generation ID[31:10] and the length. Only the
generation is read back. Slot valid bits, line valid bits, replacement state,
miss queue entries and every credit counter are flip-flops. A slot or line is
freed without an SRAM cycle, reset clears all of them in one edge, and no SRAM
content needs a reset.

The macros have a typical Liberty view only (0.218 ns clock to output, 0.050 ns
setup and hold). Every timing figure that depends on them is an estimate.
The constraints derate a cell or macro that has only a typical view by 10%
instead of 5%. The kit has no simulation model for fakeram7_64x28, and its
fakeregfile models have other ports than the LEF, so ``sim/`` holds models with
the LEF's pins.

Transfer ID, hash and lines
===========================

The transfer ID has 32 bits. The get engine keeps ID[9:0] unique among
outstanding transfers, so ID[9:0] is the request slot and ID[31:10] is
compared as the slot's generation.

The hash h is the 8-bit XOR of the four bytes of the ID (``id_hash`` in
``rcc_pkg``). h[1:0] selects the bank and h[7:2] the set. The tag compare
uses ID[31:8]. The tag word also keeps h[1:0], because ID[7:0] of a victim is
rebuilt from h and ID[31:8] and the bank cannot supply its own number. The
hash is computed once in the request table for opens and fragments, and once
in the top's fill input for fills, and travels with the command.

A context line holds bytes remaining (bits 31:0), fragments outstanding
(47:32), completion queue (55:48) and flags (63:56), as the interface
specification gives it.

Request and response paths
==========================

Edges are counted from the handshake edge of the port, R0 for a request and
E0 for a fragment. A partition boundary is registered on both sides, and the
top places no register between two partitions.

.. list-table:: Request path
   :header-rows: 1

   * - edge
     - level
     - register
   * - R0
     - rcc_reqtab
     - request input register
   * - R1
     - rcc_reqtab
     - check register: request with its hash, slot valid bit, zero-length flag
   * - R2
     - rcc_reqtab
     - store write and slot valid bit set, open channel output register or
       open queue
   * - R3
     - rcc_bank
     - open input buffer

Between R1 and R2 a request is accepted, or rejected and counted in
``REQ_ERRORS`` when its length is 0 or its slot is valid. A request for the
slot of the request accepted just before it is also rejected, because that
slot's valid bit is set only at R2, after the later request's lookup. An
accepted open goes straight to the channel output register when the open
queue is empty and its bank has a credit. Otherwise it enters the open queue,
four entries in order, and leaves when the bank of the open at the head has a
credit. ``req_ready`` is a register. It is raised only when the queue could
take the requests in R0 and R1 and one more arriving now, even if no open left
it, so the request pipeline never stops.

.. list-table:: Response path
   :header-rows: 1

   * - edge
     - level
     - register
   * - E0
     - rcc_reqtab
     - response input register, with a skid register behind it
   * - E1
     - rcc_reqtab
     - request-store read (SRAM read 1), check register with the hash and the
       predecoded slot
   * - E2
     - rcc_reqtab
     - fragment channel output register, after the slot check
   * - E3
     - rcc_bank
     - fragment input buffer
   * - E4
     - rcc_bank
     - lookup register, tag read (SRAM read 2)
   * - E5
     - rcc_bank
     - result register after the tag compare, line read (SRAM read 3)
   * - E6
     - rcc_bank
     - update register after forwarding, subtraction and zero test
   * - E7
     - rcc_bank
     - line write, write-data register, completion output register
   * - E8
     - rcc_top
     - head register of the bank's completion buffer, ``cpl_valid``

The skid register lets ``rsp_ready`` come from a register. The slot check
passes when the slot's valid bit is set and the stored generation equals
ID[31:10]. A fragment that fails it is dropped and counted in
``STALE_FRAGMENTS``. A fragment whose slot has an open waiting in the open
queue is held in the check stage until that open has left, and so is a
fragment whose bank has no fragment credit.

``cpl_valid`` rises 8 edges after the handshake of the completing fragment,
against the specification's bound of 14. The path holds three boundary
crossings (response port to request table, request table to bank, bank to top)
and three SRAM reads. The margin of 6 cycles is
kept for contention in the merger and the input buffers, and is not spent on
repeater registers.

Both paths reach the bank three edges after their handshake. A fragment
accepted in the cycle after its request (E0 = R0 + 1) is checked while the
slot valid bit is already set at R2. It reads the store at the write edge and
gets the old word, so it takes the generation from the store's write register
instead. Its open is then either in the channel output register, one edge
ahead of the fragment, or in the open queue, which holds the fragment. No
fragment leaves the request table ahead of its own open. A fragment accepted at
the same edge as its request is checked before the slot valid bit is set, and
is dropped as stale, as the interface specification requires.

A fragment can wait in the response input register, the skid register or the
check stage while its bank has no fragment credit. Each of the three carries a
late bit, set when the store is written for the fragment's slot after the edge
that follows its handshake (E0 + 1). A late fragment fails the slot check. The
slot check therefore sees the slot as it stood at E0 + 1 however long the
fragment waits, and a request accepted at E0 or later never takes it.

An excess fragment of a transfer passes the slot check until the slot is
retired, and a bank takes an open without a completion credit. Such a fragment
could therefore wait in its bank's input buffer for a credit while the slot's
next transfer is opened, and would then be applied to the new line. The
response path counts, for each bank, the fragments sent and not yet taken,
since a bank returns a fragment's credit when it takes it from its input
buffer. At every retire each bank keeps that count, and counts it down as its
credits return. An open leaves the request table only when the count of its
bank is zero, so every fragment sent before the retire has been looked up
first. The wait follows a retire by the few cycles that a bank needs to take
the fragments already sent to it.

A bank takes opens ahead of fragments, so the order holds inside the bank too.
The one exception, an open that cannot proceed in the bank, is covered under
Miss, spill and fill.

Bank pipeline
=============

A bank selects one command per cycle from its input buffers and the replay
register of the miss queue, in this order: a replay, a fill, an open, a
fragment. A fragment is taken only while no open waits in the open buffer, no
replay is ready in the miss queue, a completion entry is free, and the miss
queue has room for it and for the fragments already in E4 and E5. Fills and
replays are exempt from the miss queue rule, because neither enters the queue.

The tag memory is four single-port macros, one per way. A lookup reads the
set in all four and compares against the four tags, the line valid bits and
the one-entry tag write register, which stands in for the macro word of its
way. A fragment or replay whose transfer is that of the lookup or install
selected in the slot just before reuses that result and reads no tag. Failing
that, it reuses the lookup or install of two slots before when that was of the
same transfer and no install, eviction or completion has touched that set or
line since. A fragment that hits never writes a tag.

An install (an open, or a fill with present = 1) into a set with an invalid
way takes the lowest-numbered invalid way, writes its tag into that way's
macro in its own slot and sets the line valid bit at E4. An install into a
full set reads only its victim's way, whose tag is the victim's only copy of
its ID, and puts its own tag into the tag write register at the same edge.
The victim line is read at E5 with the forwarding below and leaves on the
spill channel at E6. The register drains into its way at any edge at which
that way's macro is idle.

.. list-table::
   :header-rows: 1

   * - tag write register holds
     - an install into a full set
   * - nothing, or another way
     - loads the register, and the old entry drains at the same edge
   * - its victim's way, in the same set
     - takes the victim's tag from the register and loads it again
   * - its victim's way, in another set
     - leaves its slot empty, and the register drains at that edge

An install into an invalid way of the set and way that the register names
clears the register, because the line it named has completed and its tag must
not reach the new line.

Forwarding
==========

The update register (E6) closes the bank's one-cycle loop, so a fragment's new
line value is ready for the fragment in the next cycle. The line SRAM is
written at E7 from the update register. The same value is kept, with its line
index, in a write-data register for one more cycle, because a read at the
write edge returns the old word.

.. list-table::
   :header-rows: 1

   * - previous update of the same line
     - source of the line value
   * - one cycle ahead
     - update register
   * - two cycles ahead
     - write-data register
   * - three or more cycles ahead
     - line SRAM, read after the write

A stream that hits one line then runs at one fragment per cycle, and the
sequences X, Y, X and X, Y, Z, X in one bank lose no update. An install writes
its line value through the same registers.

A fragment is applied when it hits and its byte count does not exceed bytes
remaining. A fragment that exceeds it, or that finds its line at zero, is
dropped and counted in ``BANK_ERRORS``. A fragment that brings bytes remaining
to zero completes the line, and its valid bit is cleared at E7.

Throughput
==========

At 800 MHz, one 64-byte fragment per cycle carries 64 x 8 x 0.8 = 409.6 Gb/s.
400 Gb/s needs 400 / 409.6 = 97.7% of cycles.

One line, no requests
   Every fragment hits one line. Each fragment after the first reuses the
   lookup before it, and the forwarding table above supplies the line, so the
   bank takes a fragment in every cycle (100%).

One line, one request per 16 fragments
   Requests arrive on their own port and spread over the four banks by hash,
   so one open in four goes to the bank with the busy line. Over 64 fragments
   that bank takes one open, and each open takes one slot there. Fragments
   keep 64 of 65 cycles, 98.5% or 409.6 x 64 / 65 = 403 Gb/s. An open into a
   full set leaves its tag in the write register, which drains at the next
   fragment that reuses the lookup before it.

Two lines alternating, one request per 16 fragments
   Fragments hit lines X and Y of one bank in turn. No fragment can reuse the
   lookup just before it, but each reuses the lookup of two slots before, so
   after the first X and Y the tag macros are free and the tag write register
   drains. An open into a set with an invalid way writes its tag in its own
   slot, and an open into a full set reads only its victim's way, so either
   costs one slot, and fragments keep 64 of 65 cycles (98.5%). Without the
   two-slot reuse every fragment read all four macros, the register never
   drained, and in a full bank, where every set's replacement bits point at
   the same way, each open cost a second, empty slot behind the register
   (97.2 to 97.6% in the workload run's full-bank windows).

The workload run measures each case (Sign-off). The share of opens that falls
into the streaming bank depends on the IDs that the run draws, so the measured
figures differ slightly from 64 of 65.

Credits and buffer depths
=========================

Every valid/ready pair that crosses a partition boundary runs on credits. The
receiver's buffer holds as many entries as the sender's credit counter starts
with, and the receiver returns one credit as a one-cycle pulse each time it
frees an entry. A full receiver therefore never loses a command that is
already in flight.

The round trip of a command channel is four cycles. The sender loads its
output register at edge s, the receiver's buffer captures the command at s+1
and frees the entry at s+2 at the earliest, the sender's credit input register
captures the pulse at s+3, and the credit counter lets the sender spend it in
the same cycle, at s+4. Four entries sustain one command per cycle.

.. list-table::
   :header-rows: 1

   * - constant (rcc_pkg)
     - value
     - receiver buffer
     - sender
   * - CMD_CREDITS
     - 4
     - open buffer and fragment buffer in each bank
     - request table, one counter per bank and channel
   * - FILL_CREDITS
     - 4
     - fill buffer in each bank
     - fill input in the top, one counter per bank
   * - CPL_CREDITS
     - 8
     - completion buffer of each bank in the top (head register and 7
       entries)
     - bank, reserved at selection by fragments and replays
   * - SPILL_CREDITS
     - 4
     - staging buffer of each bank in the top (4 entries)
     - bank
   * - BUFFER_CREDITS
     - 16
     - entries of each bank in the 64-entry spill/fill buffer
     - bank, returned on ``buffer_credit`` when an entry leaves on ``spill_*``

The open queue of the request table (four entries) is not a credit buffer. It
holds accepted opens that wait for a credit of their bank.

A bank reserves a completion entry when it selects a fragment or a replay
that is not a drop (E4), and gives it back at E6 if the command does not
complete. Opens and
fills never complete and reserve none. For a completing command ``cpl_valid``
rises at E8 and the handshake completes at E9 at the earliest. The top sends
the credit pulse at E9, the bank captures it at E10 and adds it to its counter
at E11, and the next command selected at E12 can use it. That loop is 8
cycles, so 8 entries keep one completing command per cycle.

The spill/fill buffer has 64 entries of 128 bits in two 64x64 macros, and each
bank owns 64 / 4 = 16 of them. Each bank has a staging buffer of four entries
in the top, from which one entry per cycle enters the spill/fill buffer in
round robin. The bank's number rides in spare bits of the upper half word, so
that its buffer credit returns to it when the entry leaves on ``spill_*``.

The merger has one completion buffer per bank. Completions already waiting
take turns in round robin, and a new arrival goes next, by fixed priority,
only when none waits. ``cpl_valid`` and ``cpl_data`` are output registers
with no logic after them. The data register loads the next waiting buffer head,
or an arrival straight from a bank when none waits, so a lone completion still
reaches ``cpl_valid`` at E8. A completion leaves its buffer when it is loaded
into the output register. ``cpl_ready`` only selects whether the head and output
registers load. Their clock gates open on any arrival or waiting completion,
and a queue entry is written on every arrival while only a push moves the
queue's write pointer, so no gate enable depends on the port. One cycle after each ``cpl_*`` handshake the
merger sends the slot to the request table, which frees it two edges later.

Partition interfaces
====================

Every partition output comes from a register, and every partition input goes
into a register before any logic, with two exceptions as built. A bank's input
buffers take their entries straight from the port, and the valid bit also
drives the buffer's write pointer and count. The entry at the write pointer is
clocked in every cycle in which the buffer is not full, so the entry clock
gates are enabled from registers only, and a head register keeps a copy of the
oldest entry, so that the lookup starts from a register and not from the read
multiplexer. A command that arrives at an empty buffer is copied into the head
register at the edge that writes its entry, so the buffer adds no cycle. The
request table's ``event_request`` register is fed by ``req_valid`` through
logic (3 cells in reqtab_placed_1). The top adds wires,
buffers and the steering of completions and fills, and no register between two
partitions. ``open_data`` and ``frag_data`` are each one bus to all four banks,
with one valid and one credit per bank.

The top registers ``rst_n`` once (``rst_sync``) and feeds it to every
partition's ``rst_n`` pin. A partition registers that pin again for its
logic. A partition's valid, ready and credit output registers take the pin's
value directly, one stage earlier than the logic behind them, so they are low
in every cycle in which that logic is in reset.

rcc_reqtab
----------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - function
   * - clk, rst_n
     - 1, 1
     - in
     - core clock, core reset from the top's reset register
   * - scan_en, test_mode, scan_in, scan_out
     - 1, 1, 2, 2
     - in, in, in, out
     - scan
   * - cfg_req_enable, cfg_rsp_enable
     - 1, 1
     - in
     - CTRL bits 0 and 1
   * - req_valid, req_data, req_ready
     - 1, 96, 1
     - in, in, out
     - the top port, wired straight to the partition
   * - rsp_valid, rsp_data, rsp_ready
     - 1, 64, 1
     - in, in, out
     - the top port, wired straight to the partition
   * - open_valid, open_data, open_credit
     - 4, 104, 4
     - out, out, in
     - open channel, one valid per bank, data {hash, req_data}
   * - frag_valid, frag_data, frag_credit
     - 4, 72, 4
     - out, out, in
     - fragment channel, one valid per bank, data {hash, rsp_data}
   * - retire_valid, retire_slot
     - 1, 10
     - in
     - a completion has left on ``cpl_*``, free the slot
   * - event_request, event_fragment, event_stale, event_req_error
     - 1 each
     - out
     - one-cycle pulses for the counters
   * - outstanding
     - 11
     - out
     - number of outstanding slots, registered

rcc_bank
--------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - function
   * - clk, rst_n
     - 1, 1
     - in
     - core clock, core reset from the top's reset register
   * - scan_en, test_mode, scan_in, scan_out
     - 1, 1, 2, 2
     - in, in, in, out
     - scan
   * - open_valid, open_data, open_credit
     - 1, 104, 1
     - in, in, out
     - opens, {hash, req_data}
   * - frag_valid, frag_data, frag_credit
     - 1, 72, 1
     - in, in, out
     - fragments, {hash, rsp_data}
   * - fill_valid, fill_data, fill_credit
     - 1, 105, 1
     - in, in, out
     - fills, {hash, fill_data[96:0]}
   * - cpl_valid, cpl_data, cpl_credit
     - 1, 64, 1
     - out, out, in
     - completions in the ``cpl_data`` layout
   * - spill_valid, spill_data, spill_credit
     - 1, 97, 1
     - out, out, in
     - spills and fill requests, ``spill_data[96:0]``, with credits for the
       top's staging entries
   * - buffer_credit
     - 1
     - in
     - one of this bank's spill/fill buffer entries has left on ``spill_*``
   * - event_miss, event_spill, event_error
     - 1 each
     - out
     - one-cycle pulses for the counters

Channel widths follow from ``rcc_pkg``. An open is 8 + 32 + 32 + 16 + 8 + 8 =
104 bits, a fragment 8 + 32 + 32 = 72, a fill 8 + 1 + 64 + 32 = 105 and a spill
1 + 64 + 32 = 97.

Spill/fill buffer credits
   A spill or a fill request costs one of the bank's 16 buffer entries. A fill
   request is sent only while the bank also holds a second entry, reserved for
   the victim that the fill's install may spill. An install into a full set
   uses that entry, and any other outcome of the fill gives it back. An open
   into a full set takes a buffer credit and a staging credit when it is
   selected, and a fill into a full set takes a staging credit. A fill is
   therefore always installed without waiting on ``spill_ready``.

Completion credits
   A bank selects a fragment or replay only after reserving one of its 8
   completion entries in the top, and gives the reservation back when the
   command does not complete. Nothing stalls between the lookup and the line
   write.

Miss, spill and fill
====================

A fragment that misses enters the bank's miss queue at E6, and the bank sends
a fill request unless one is already pending for that transfer. An open that
finds its set full evicts a victim chosen by the replacement rule of the
interface specification. The victim's line is read in the open's slot, and
victim lines and fill requests leave the bank on one channel, in order, to the
spill/fill buffer, which drives ``spill_*``. A fill request therefore never
passes the spill of the same line.

Fill data return on ``fill_*`` into an input register in the east strip,
where the top computes the hash and sends the fill to its bank on fill
credits. ``fill_ready`` comes from a register and is raised only when a fill
taken now can leave in the next cycle, whatever its bank. The bank installs the
line and replays the queued fragments ahead of new input.

The miss queue has ``MISS_DEPTH`` entries of ID, byte count and hash. The
entries of one transfer form a list in arrival order, and only the head of a
list may replay. Lists of different transfers are independent, so a replay
waits only for its own transfer's fill. A strict first-in first-out queue
would deadlock when its head waits for a fill whose set is locked by the
replays queued behind it. A fill resolves every waiting entry of its transfer
at once, either to replay on the installed line or, when present = 0, to be
dropped. One replay at a time is staged in the replay register.

Fill requests leave one at a time, in a cycle without a victim spill, with two
free buffer entries and a staging credit. The next request is taken from the
lowest-numbered queue entry that still needs one, which is not always the
oldest.

.. list-table::
   :header-rows: 1

   * - rule
     - reason
   * - A bank takes a fragment only while the miss queue has a free entry for
       it and for every fragment in E4 and E5.
     - A fragment that misses always finds an entry, and a full queue stops
       the input before anything is lost. Fills and replays are exempt,
       because a fill held by a full queue would never drain it.
   * - While an open waits in its buffer, the bank takes no fragment.
     - An open that cannot proceed (four locked ways, no spill credit, or no
       buffer credit for its victim) would otherwise let a fragment of its
       transfer overtake it, miss and request a fill for a line that was
       never spilled.
   * - No new fragment is taken while a replay is ready.
     - A fragment must not pass earlier fragments of its own transfer.
   * - A bank selects a fragment or replay only after reserving a completion
       entry.
     - A command never stalls between lookup and line write, so the
       forwarding registers never go stale.
   * - A bank sends a fill request only while it holds a buffer credit for
       the victim that the fill may displace.
     - An arriving fill can always be installed, so ``fill_ready`` never waits
       on ``spill_ready``.
   * - A line is locked, and never chosen as a victim, while a command in E4
       to E6 uses it or a ready replay of its transfer is queued.
     - No update is lost, and replays cannot miss again.
   * - An install into a full set waits one slot when the lookup in E4 is in
       its set.
     - The lookup's hit way is not known yet, and the install must not evict
       the line that the lookup hits.
   * - An install chooses its way when it is selected, from the valid bits,
       the pseudo-LRU bits with the touch of an install still in E4, and the
       locks.
     - Two installs into one set in consecutive slots choose different ways.
   * - An install whose set has four locked ways waits. Opens and fragments
       go on behind a waiting fill, and fills and replays go ahead of a
       waiting open.
     - Replays drain and unlock the set.
   * - A fill stays pending until its last replay has left. A miss of a
       pending transfer joins its replays, including a miss decided at the
       edge at which the fill is taken.
     - A lookup made one cycle before the install never requests a second
       fill or installs a second line.
   * - An open waits while a miss of its slot (ID[9:0]) is in the miss queue,
       in the replay register, in E5 or, as a fragment, in E4. Fragments wait
       behind it, and fills and replays go ahead.
     - A transfer issued again with the ID of a finished one never has its
       misses join the finished transfer's list, whose fill is answered for
       the earlier line. Only excess fragments of a finished transfer can
       leave such a miss, so normal traffic never waits here.
   * - A fill is taken one cycle after it reaches the head of the fill
       buffer, once the miss queue has matched its ID.
     - The match of the fill's ID over the ``MISS_DEPTH`` entries is
       registered before the selection uses it.
   * - A replay that misses is dropped and counted in ``BANK_ERRORS``.
     - The replay of an excess fragment can miss only after its own transfer
       has completed. Joining its own replays would repeat forever and stop
       the bank.
   * - A fill for an ID without a pending fill request is discarded and
       counted in ``BANK_ERRORS``. A fill with present = 0 turns the queued
       fragments into drops, each counted in ``BANK_ERRORS``. Both take a
       selection slot.
     - A fill requested before a core reset can never install a second line
       for a transfer issued again after it.

A completed line's valid bit is cleared at E7. A later fragment of the
transfer that still finds the line (by reusing the lookup of the completing
fragment, or by looking up before E7) sees bytes remaining at zero and is
dropped. One that looks up later misses, and its fill request returns with
present = 0. Both count in ``BANK_ERRORS``. The context memory forgets a line
that it returns with present = 1, as the interface specification states, or an
excess fragment would bring a stale line back.

The line protocol and the bank pipeline are model-checked in Murphi
(``model/``, ``make model``). The protocol model checks document gives the
models, what they leave out, their results and the rule changes that their
counterexamples brought, all of which the rules above contain. Three decisions
of the models are built differently, and the models have not been brought in
line with them. The models reserve a completion entry for every command, opens
and fills included, and return it at E5 for a miss. The models let fills with
present = 0 and fills without a pending request skip the lookup slot. The
models send the fill request of the oldest waiting transfer first.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - loads
   * - clk
     - port ``clk``
     - 1.25 ns
     - every partition register and SRAM, top core logic
   * - clk_reg
     - ``rcc_clock_gate`` output in rcc_top (``u_clock_gate_reg``), enabled
       in alternate ``clk`` cycles by a phase register
     - 2.5 ns
     - AXI4-Lite slave, register file

``clk_reg`` is a generated clock with ``-edges {1 2 5}`` on the gate's output
pin, timed as synchronous to ``clk``. Paths between the two domains are
register to register at 1.25 ns, without multicycle paths. Core events are
counted in core-domain counters that the register domain reads. A
register-domain write strobe lasts two core cycles and is cut to one in the
core domain.

The phase register also drives ``clk_reg_phase``. The AXI4-Lite master
outside is clocked by ``clk`` and advances only on the edges that
``clk_reg_phase`` marks, so it stays in phase with ``clk_reg``.

Both resets are synchronous and active low. ``rst_n`` is timed on ``clk`` and
``axil_aresetn`` on ``clk_reg``. While ``rst_n`` is low the phase register is
held at 0, so ``clk_reg`` and ``clk_reg_phase`` stop and the register domain
keeps its state. ``axil_aresetn`` alone resets the AXI4-Lite slave and the
register file while ``clk_reg`` runs. At power-up ``rst_n`` is released first,
because the register domain needs ``clk_reg`` to take its reset. The
interface specification gives the minimum lengths and the effects seen at the
ports.

The core reset reaches every core register within three ``clk`` edges of the
port (port to ``rst_sync``, ``rst_sync`` to the partition's reset register,
and that register to the logic). Synchronous reset clears every flip-flop in
one edge and no SRAM needs clearing, so the 16-cycle minimum leaves 13 cycles
of margin.

.. list-table::
   :header-rows: 1

   * - mode
     - scan_en
     - test_mode
     - clk
     - clk_reg
   * - func
     - 0
     - 0
     - 1.25 ns
     - 2.5 ns, divided
   * - shift
     - 1
     - 1
     - 10 ns
     - follows ``clk``

``test_mode`` holds every clock gate open, the divider's included. Every level
has full scan with ports ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out``. The RTL drives ``scan_out`` low, and the flow swaps the flops for
scan flops and stitches the chains. Each partition instance has two chains
brought to top ports of their own, and the top has two, one of them for the
``clk_reg`` registers, which gives 5 x 2 + 2 = 12 chains. No chain crosses a
level.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops per chain
   * - rcc_bank
     - scan_in[1:0]
     - 2,272 and 2,273
   * - rcc_reqtab
     - scan_in[1:0]
     - 1,092 and 1,093
   * - rcc_top
     - scan_in[11:10]
     - 4,352 (``clk``) and 122 (``clk_reg``)

Floorplan
=========

Utilization is counted as cells, taps and macros over the core on the placed
database, and is held to a band on both sides of its target: 53 to 55% in the
bank and 51 to 53% in the request table. Each partition keeps the height that
the top is built around and takes its width from the placed area at its
target. The placed area is the synthesized cell area, with scan flops in place
of plain ones, grown by what taps and placement repair add to it (1% in the
bank and 7% in the request table, measured on the placed databases of
bank_route_7 and reqtab_route_8), plus the macros. ``flow/scripts/floorplan.tcl``
computes the outline. The die-area goals of the locked limits (bank 9,300 um²,
request table 8,900 um², top 78,300 um²) follow from the same targets. The
figures below are those of release 1.2's run top_route_7, whose partitions are
bank_route_11 and reqtab_route_12. The bank's target is 54.5%, within its band,
because its open wait (findings 23 and 24 of the design review) added 117 um²
of synthesized cells, and at 54% its die would have been 9,364 um².

.. list-table::
   :header-rows: 1

   * - block
     - cells (um²)
     - macros (um²)
     - utilization
     - core area (um²)
     - core outline (um)
     - die (um²)
   * - rcc_bank
     - 3,836.6 x 1.01 = 3,875.0
     - 4 x 87.8 + 2 x 280.9 = 912.9
     - 54.5%
     - 4,787.9 / 0.545 = 8,785
     - 172.37 x 51.03
     - 174.53 x 53.19 = 9,283
   * - rcc_reqtab
     - 1,929.1 x 1.07 = 2,064.1
     - 8 x 280.9 = 2,247.2
     - 52%
     - 4,311.3 / 0.52 = 8,291
     - 53.35 x 156.06
     - 55.51 x 158.22 = 8,783
   * - rcc_top
     - 2,698.5
     - 2 x 234.1 = 468.2
     -
     -
     - 484.92 x 158.49
     - 487.08 x 160.65 = 78,249

Widths are rounded up to the 0.216 um site and heights to the 0.27 um row, and
every level has a margin of 1.08 um around its core. The bank's core is 51.03
um tall (189 rows) and its die 53.19 um. A bank 53.73 um tall would have made
the top 2.8 times as wide as tall, and 189 rows bring it to 3.0. The
request table spans the top's full core height less one row,
2 x (51.03 + 2.16) + 12 + 2 x 20 - 2.16 - 0.27 = 155.95 um before rounding,
because the top places macros on a 48 nm grid that can lift it by up to 0.048
um.

The top's outline follows from the partitions' views. Its core is
20 + 2 x 53.19 + 12 + 20 = 158.38 um tall, rounded to 158.49 um, and
4.32 + 55.51 + 3 x 12 + 2 x 174.53 + 40 = 484.89 um wide, rounded to
484.92 um. The 4.32 um are a column of rows between the west edge and the
request table, which holds one buffer for each request and response port. The
die is 487.1 x 160.7 um (78,249 um², against the goal of 78,300 um²), 3.03
times as wide as tall.

.. list-table::
   :header-rows: 1

   * - block
     - place (um, lower left)
     - orientation
     - pins
   * - u_reqtab
     - (5.40, 1.25), behind the port buffer column, full core height,
       55.51 x 158.22
     - R0
     - req and rsp on the west edge, open channel at the north end and
       fragment channel at the south end of the east edge, clock pin at the
       middle of the east edge with the other signals within 18 um of it
   * - u_bank2, u_bank3
     - (72.91, 86.13) and (259.44, 86.13), upper row, 174.53 x 53.19 each
     - R0
     - signal pins on the north edge, inputs in the west half and outputs in
       the east half, clock pin at the middle of the south edge
   * - u_bank0, u_bank1
     - (72.91, 21.06) and (259.44, 21.06), lower row
     - MX
     - the same pins, facing south, clock pin facing north
   * - north strip
     - above the upper row, 20.25 um
     -
     - routing and steering for banks 2 and 3, register block toward the east
       end, AXI4-Lite pins, ``axil_aresetn`` and ``clk_reg_phase`` on the
       north edge above bank 3
   * - south strip
     - below the lower row, 19.98 um
     -
     - routing and steering for banks 0 and 1, ``clk``, ``rst_n``, scan and
       test pins within 15 um of the middle of the south edge
   * - east strip
     - east of the banks, full height, 52.1 um including the channel to the
       banks
     -
     - merger, fill input register, spill staging and spill/fill buffer with
       its two macros stacked against the east edge at (477.64, 52.42) and
       (477.64, 80.50), R0 with pins facing west, cpl pins on the east edge,
       spill and fill pins on the north edge above the strip

The channel between the request table and the banks is 12.00 um wide and the
one between the bank columns 12.00 um, and the channel between the bank rows
is 11.88 um, because the rows are placed on the 0.27 um row grid. The limit is
12 um. The channel between the bank rows carries the top clock tree, whose
root lies where it crosses the channel between the bank columns, with the
reset and configuration wires. No bus crosses it. The open bus leaves the
request table at the north end of its east edge and the fragment bus at the
south end, so each bus must also reach the far row of banks.

The spill staging and the completion buffer of each bank are fenced at the
end of the east strip that its strip leads to: those of banks 2 and 3 in
(440.66, 110.50) to (478.74, 144.50) above the buffer memories, those of
banks 0 and 1 in (440.66, 16.42) to (478.74, 50.42) below them. Each fence
holds 1,860 cells of about 675 um² in 1,294 um². The spill select and the
merger's grant then stay inside the strip, the gated clocks of these buffers
stay short, and the middle of the strip is left to the merger, the write
register and the memories' pin side. The fences are made after the scan stage,
since scan replacement creates new flop instances outside any group.

Inside the request table the eight request-store macros stand in two columns
of four that abut, 4 x 33.6 = 134.4 um tall. The west column (MY, pins facing
east) starts at x = 14.07 um and the east column (R0, pins facing west) at
x = 32.43 um, so the two face a shared 10 um channel in the middle of the
partition, between the input registers on the west and the slot check and
channel registers on the east.

Inside a bank the six macros sit along the south edge, the edge away from the
signal pins, from x = 1.08 to 102.3 um, tags west of lines. They are placed in
pairs, the west macro of a pair in MY and the east one in R0, so that each pair
faces a shared channel (6 um between tags, 10 um between lines) and the backs
of neighbouring pairs abut across a 2 um gap without rows. The east half of
the bank holds logic only.

Every macro's pin side has a soft keep-out of half its channel (3 um for tags,
5 um for the line and request-store macros, 5 um in front of the top's buffer
macros), which keeps the global placer out and leaves room for about five
hold buffers on each input. Rows are cut 1 um around every macro.

Pins are on M4 on the west and east edges and on M5 on the north and south
edges, at every level. Partition supply pins are on M6 and top supply pins on
M9.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west
     - req (96 + 2), rsp (64 + 2)
     - 164
   * - east
     - cpl (64 + 2)
     - 66
   * - north
     - spill (128 + 2), fill (128 + 2), AXI4-Lite (98), ``axil_aresetn``,
       ``clk_reg_phase``
     - 360
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 28

The request and response ports and the partitions' scan pins are wired
straight to partition pins, 172 ports in all (top_placed_2). They get no port
buffer in the top, because the partition buffers the pin inside and a buffer
in the top could only be placed east of the request table. The other ports
get a buffer in the top.

North strip
-----------

The busiest section of the north strip lies between banks 2 and 3. Every wire
that crosses it is counted below, with valids and credits.

.. list-table::
   :header-rows: 1

   * - wires
     - count
   * - open channel to bank 3 (1 + 104 + 1)
     - 106
   * - fragment channel to bank 3 (1 + 72 + 1)
     - 74
   * - completion from bank 2 (1 + 64 + 1)
     - 66
   * - spill from bank 2 (1 + 97 + 1), ``buffer_credit``
     - 100
   * - fill to bank 2 (1 + 105 + 1)
     - 107
   * - bank 2 event pulses
     - 3
   * - request table events and ``outstanding`` to the register block
     - 15
   * - CTRL enables and retire to the request table
     - 13
   * - total
     - 484

The strip is planned for about 550 signals, which leaves room for the scan
and test nets of banks 2 and 3. The outer 2.5 um of the 20 um strip is kept
for the edge pins and the bank's pin keep-out. In the other 17.5 um, M2 at the
router's 39 nm pitch gives 448 tracks, M4 at 48 nm gives 364 and M6 at 64 nm
gives 273, or 1,085. The M2 follow-pin rails take one track in seven (64
tracks), and the strip's M6 straps, three pairs at a 5.4 um pitch with their
spacing, take about 40. The global router's 25% layer adjustment leaves
(1,085 - 64 - 40) x 0.75 = 736 tracks, so 550 signals use 75% of them. The
south strip carries the mirror image for banks 0 and 1. The global route of
the placed top (top_placed_3) shows no overflow, with M2 at 29%, M4 at 33% and
M6 at 30% of their resources over the whole top.

Power grid and IR drop
======================

Partitions route signals on M1 to M6 and carry their grid up to M6 straps,
which are their supply pins (``flow/rcc_bank/pdn.tcl``,
``flow/rcc_reqtab/pdn.tcl``).

.. list-table::
   :header-rows: 1

   * - layer
     - partition grid
     - top grid
   * - M1, M2
     - follow-pin rails, 0.018 um at a 0.54 um pitch
     - the same, in the strips and channels
   * - M5
     - straps 0.12 um at a 5.4 um pitch, and at 2.4 um over each macro
     - the same, in the strips and channels and over the buffer macros
   * - M6
     - straps 0.288 um at a 5.4 um pitch, to the outline, supply pins
     - straps 0.288 um at a 5.4 um pitch, in the strips and channels
   * - M7
     -
     - straps 0.544 um at a 10 um pitch over the die, joined to the
       partitions' M6 pins
   * - M8, M9
     -
     - straps 1.6 um at a 10 um pitch over the die, supply pins on M9

SRAM supply pins on M4 are reached by the M5 straps over each macro. In the
request table the M5 straps are aligned by query so that a pair stands just
east of the west store column's halo, at the west end of the channel between
the columns, where the memory clock buffers and hold buffers sit. Left where
the pitch put them, the nearest strap was 4.4 um from those BUFx12 cells along
18 nm rails, and the drop there was 1.0% against 0.5% (reqtab_route_9). The
grid stage stops if the pair is missing. The top's
M6 to M7 vias use a 78 nm cut pitch and its M8 to M9 vias 114 nm, because the
grid generator's own via arrays break the kit's via spacing rules there. The
M7 straps were added after the first top grid (top_pdn_1), in which the M8
mesh was joined straight to the partitions' M6 pins. The grid generator joins
a grid to the layer above only through straps that cross it, so every strip
and channel was left with unconnected M6 straps. The top routes signals on M1
to M7 and crosses the partitions on M7 alone, where it shares the layer with
these straps. A 128x64 macro at 2.0 mW over 280.9 um² draws about 7.1 W/mm²,
the densest spot of any level.

IR drop is to be fed at modelled bumps, one VDD and one VSS in every 40 x 40 um
tile, which gives 14 x 4 = 56 tiles over the 546.7 x 146.6 um outline. Each
bump is a 16 um pad on M9, entered as source points on the M9 straps under it.
With straps at a 10 um pitch, every pad lies over at least one strap of its
own net, and over two at most positions.

.. list-table::
   :header-rows: 1

   * - region
     - macros
     - logic (estimate)
     - total
     - density
   * - rcc_reqtab
     - 8 x 2.0 = 16.0 mW
     - 14,557 x 0.23 uW = 3.3 mW
     - 19.3 mW
     - 19.3 mW / 8,436 um² = 2.3 W/mm²
   * - rcc_bank, each
     - 2 x 2.0 + 4 x 0.6 = 6.4 mW
     - 21,758 x 0.23 uW = 5.0 mW
     - 11.4 mW
     - 11.4 mW / 8,860 um² = 1.3 W/mm²
   * - rcc_top
     - 2 x 1.2 = 2.4 mW
     - 16,039 x 0.23 uW = 3.7 mW
     - 6.1 mW
     -
   * - block
     - 44.0 mW
     - 27.0 mW
     - 71.0 mW, 113 mA at 0.63 V
     -

The macro powers are the specification's estimates. The logic is taken at
0.23 uW a cell, with the placed cell counts, until the workload run gives
activity. The areas are the partitions' core outlines.

The 3% limit per rail is shared as 0.5% inside each partition, fed at its M6
pins, and 2.5% at the top, because the drops of the two levels add. At 0.63 V
that is 3.2 mV and 15.8 mV. The request table is the worst region. A tile
there draws 1,600 um² x 2.3 W/mm² = 3.7 mW, or 5.8 mA through each bump, so
the top grid must keep the resistance from a pad to the farthest point of its
tile under 15.8 mV / 5.8 mA = 2.7 ohm on each rail. A pad model at a 60 um
pitch was estimated at about 2.8% there for 2.4 W/mm². The current per bump
scales with the tile area and the density, so the 40 um pitch gives about
2.8% x (40 / 60)² x 2.3 / 2.4 = 1.2%, against the top's 2.5%. Sign-off's
static analysis of the release run top_route_6 reads 1.92% at the top on this
bump model, and 0.36% in the bank and 0.42% in the request table.

LVT is the base flavor and gives the flops and clock buffers. SLVT is used on
critical paths and stays under 25% of cells at each level. On the final
databases of the release run top_route_6 the SLVT share is 14.9% in the bank,
16.5% in the request table and 2.5% in the top (``make slvt``).

RVT is used only by the partitions' final stage, on a hold path that is left
within 2 ps at either corner after the last routing. That stage changes the
flavor of the path's cells, SLVT to LVT and else, for buffers and delay cells,
LVT to RVT, where every path through the cell keeps 30 ps of setup slack. A
flavor change keeps the footprint and the pins, so no wire changes. In the
release build (bank_route_13, reqtab_route_14) the final stage finds no such
path, and the final databases hold no RVT cell. A stand-in run with a 12 ps
margin (bank_route_14) made 204 cells RVT in the bank and 91 in the request
table. Every reader of a partition netlist loads the RVT views with the others;
``make handoff-rvt`` makes the hand-off SDC from netlists with RVT cells.

Clock and boundary budgets
==========================

The clock enters at the middle of the south edge and runs up the channel
between the bank columns to the root, where that channel crosses the one
between the bank rows. The four bank clock pins face the row channel. The
banks of one row are translated copies, so their clock pins lie at different
distances from the root in x, and the tree takes up the difference. The
request table's clock pin, at the middle of its east edge, lies west of the
root and is balanced with buffers.

The budgets were first set with 200 ps inside each partition and 320 ps from
the port to each partition pin. The top clocks each partition pin at a common
target less the partition's own mean insertion, read from the partition's
final stage, so that every level's registers share one mean arrival. The plan
put that mean at 520 ps. The routed bank took 248 ps on average (bank_route_2)
and the request table 205 ps (reqtab_route_3), which gave the plan's pin
targets of about 272 and 315 ps. The tree is built to 500 ps on its own wire
estimate, because the extracted wires of top_route_1 put every arrival about
28 ps later than that estimate.

In top_route_6 the final stages give a mean insertion of 236.6 ps in the bank
(bank_route_10) and 205.7 ps in the request table (reqtab_route_11), so the
tree aimed the bank pins at 263.4 ps and the request table's at 294.3 ps
(``build/rcc_top/logs/cts.log``). The extracted wires of that run no longer
add 28 ps. Against the tree's own estimate (the ``cts_tree`` lines of the same
log), the routed arrivals of the top's register groups and SRAM pins move by
-12 to +18 ps, and every ``clk`` mean lands between 484.2 and 494.8 ps at SS,
25 to 36 ps under the plan's 520 ps.

The table keeps the plan's budgets and adds what top_route_6 measured on the
sign-off extraction of the three levels (``build/own/clock_table.txt``).

.. list-table::
   :header-rows: 1

   * - budget
     - plan
     - top_route_6, SS
     - top_route_6, FF
   * - ``clk`` port to each bank clock pin
     - 520 ps less the bank's mean insertion (about 272 ps), the four within
       15 ps
     - 253.3 to 254.5 ps, within 1.2 ps
     - 150.2 to 152.8 ps, within 2.6 ps
   * - ``clk`` port to the request table clock pin
     - 520 ps less its mean insertion (about 315 ps), +/- 15 ps
     - 285.2 ps
     - 177.9 ps
   * - partition clock pin to every register and SRAM clock pin
     - spread 60 ps at most (limit 80 ps)
     - 42.0 ps in each bank, 61.0 ps in the request table
     - 27.9 to 28.0 ps in the banks, 39.1 ps in the request table
   * - top core and ``clk_reg`` registers
     - 520 ps +/- 40 ps
     - 453.4 to 534.3 ps (``clk``), 524.6 to 531.1 ps (``clk_reg``)
     - 276.8 to 329.0 ps (``clk``), 305.7 to 312.4 ps (``clk_reg``)
   * - any core register or SRAM clock pin, flat
     - 595 ps at most
     - 534.3 ps
     - 329.0 ps
   * - any ``clk_reg`` register, flat
     - 714 ps at most
     - 531.1 ps
     - 312.4 ps

The top's tree is frozen, and the functional ECO keeps it. The windows that it
meets, read from the clock arrivals of top_route_6
(``build/own/clock_arrivals.tsv``), therefore stand for the design in place of
the plan's 520 ps +/- 40 ps.

.. list-table::
   :header-rows: 1

   * - group
     - clock pins
     - SS (ps)
     - SS mean (ps)
     - FF (ps)
     - FF mean (ps)
   * - top core registers (``clk``)
     - 4,516
     - 453.4 to 534.3
     - 494.8
     - 276.8 to 329.0
     - 305.7
   * - of which the merger head registers of banks 1 to 3
     - 192
     - 453.4 to 462.5
     -
     - 276.8 to 283.8
     -
   * - top ``clk_reg`` registers
     - 122
     - 524.6 to 531.1
     - 527.9
     - 305.7 to 312.4
     - 309.2
   * - top SRAM clock pins
     - 4
     - 473.7 to 476.4
     - 475.1
     - 286.5 to 289.4
     - 287.9
   * - u_bank0 registers
     - 4,842
     - 473.8 to 514.2
     - 492.6
     - 282.1 to 310.0
     - 293.5
   * - u_bank1 registers
     - 4,842
     - 469.9 to 510.5
     - 488.8
     - 278.6 to 306.6
     - 290.1
   * - u_bank2 registers
     - 4,842
     - 473.9 to 514.3
     - 492.7
     - 282.0 to 310.0
     - 293.5
   * - u_bank3 registers
     - 4,842
     - 469.0 to 509.6
     - 487.9
     - 277.5 to 305.4
     - 289.0
   * - bank SRAM clock pins, 8 a bank
     - 32
     - 492.4 to 515.9
     - 502.3 to 507.3
     - 292.0 to 306.9
     - 298.0 to 302.5
   * - u_reqtab registers
     - 2,185
     - 460.2 to 498.1
     - 484.2
     - 280.9 to 310.1
     - 297.4
   * - u_reqtab SRAM clock pins
     - 16
     - 502.4 to 521.2
     - 513.0
     - 304.7 to 320.0
     - 313.4

The plan derived its skew as follows. With a spread of 60 ps a partition's
registers arrive between 490 and 550 ps, 15 ps more for a bank pin that is
early or late within its window, and the top's between 480 and 560 ps.
Arrivals therefore span 475 to 565 ps across levels, a skew of 90 ps against
the specification's 100 ps, and the latest is 30 ps under the 595 ps insertion
limit. ``clk_reg`` registers are built to the top's window as well, 154 ps
under their 714 ps limit, which keeps paths between the two domains within the
same skew. SRAM clock pins are sinks of their partition's tree and count in
its spread.

The measured windows change that derivation. The partitions are narrower than
planned, except the request table, whose SRAM pins put it 1.0 ps over the
planned 60 ps and well inside the 80 ps limit. The bank pins lie within 1.2 ps
of each other. The top's core registers spread over 80.9 ps, and their
earliest arrives 26.6 ps before the plan's 480 ps. The skew across levels is
the latest ``clk`` pin of all groups less the earliest. At SS both ends lie in
the top, 534.3 ps at ``u_fill_input.bank_fill_valid[2]`` and 453.4 ps at
``u_merger.g_bank[2].u_buffer.head_data[25]``, which gives 80.9 ps, as the
clock table measures. At FF the same registers give 329.0 - 276.8 = 52.2 ps
from the rounded window ends. Their arrivals of 328.96 and 276.81 ps differ by
52.15 ps, which the clock table prints as 52.1 ps. The top's registers alone
set the skew at both corners, and no partition window reaches either end. The
latest ``clk`` pin is 60.7 ps under the 595 ps limit, and the latest
``clk_reg`` register 182.9 ps under 714 ps. The ``clk_reg`` window lies inside
the ``clk`` window, so paths between the two domains see no more than the
80.9 ps.

The merger head registers of banks 1 to 3 are a known limit of the release.
Each head buffer has its own clock gate, and every gated branch of the strip
hangs on one tap (``htree_tap_strip_gates``), which the tree brings to its
target on the mean of all 3,664 registers behind it. The branches behind that
tap end between 453.4 and 520.5 ps at SS, while no branch spreads more than
20.9 ps within itself. The three head branches are the earliest, and they
were already early in the tree's own estimate (gated registers from 451.2 ps,
``cts_tree`` in ``build/rcc_top/logs/cts.log``). A tree that gives every gated
branch its own delay and balances it on its latest register rather than on the
mean, with that register anywhere from 499.4 to 534.3 ps, would bring the
top's earliest register up to the 478.5 ps of its ungated registers. The top's
own window would shrink from 80.9 to 55.8 ps at SS, and from 52.2 to about
41.7 ps at FF. The skew across levels would gain less, because the partitions'
earliest registers then set its lower end. It would fall by 6.8 ps to 74.1 ps
at SS (the request table's register at 460.2 ps) and by 0.6 ps to 51.5 ps at FF
(bank 3's register at 277.5 ps). This was not done, since the tree is frozen
and 80.9 ps meets the 100 ps limit.

The bank tree is built once and is the same in every placement. The top
absorbs all differences between instances.

.. list-table::
   :header-rows: 1

   * - boundary path, func at SS
     - share of 1,250 ps
   * - partition output: launching register to pin, from the mean clock
       arrival
     - 25% (312 ps)
   * - top: wires and buffers between partitions
     - 40% (500 ps)
   * - partition input: pin to capturing register, setup included
     - 20% (250 ps)
   * - uncertainty, clock derate on the unshared tree, arrival mismatch
       between pins
     - 15% (188 ps)

In the plan, the last share covers 40 ps of setup uncertainty, 5% derate on
both clock paths from the root (at most 565 - 125 = 440 ps each, with about
125 ps from the port to the root), or 2 x 22 = 44 ps, and up to 30 ps between
the mean arrivals of two partitions. That is 114 ps, and 74 ps remain. With the
arrivals of top_route_6 the derate takes 2 x 5% of 534.3 - 125 = 409 ps, or
41 ps, and the mean arrivals of two partitions differ by 8.3 ps at most (484.4
ps in the request table and 492.7 ps in u_bank2, SRAMs included), which leaves
99 ps. A bank's completion path into the early merger head registers sees up
to 492.7 - 453.4 = 39.3 ps instead, which leaves 68 ps. The 125 ps to the root
is the plan's figure and was not measured again. The flat timing of
top_route_6 gives the bank-to-merger paths 234.4 ps of setup slack at worst
(``u_bank0_to_merger``, ``build/own/flat_timing.txt``). The partition
constraints set the output and input shares as external delays from the mean
clock arrival.

Boundary hold is closed inside the partitions, so the top adds no hold buffers
between them. A partition output holds its value for at least 70 ps after its
mean clock arrival at FF (an output delay of -60 ps with the 10 ps hold
uncertainty), and a partition input tolerates data that change 0 ps after its
own mean arrival. The plan took the largest difference between two levels'
mean arrivals as that between a bank, at 320 - 7.5 + 200 = 512.5 ps, and a top
merger register at 560 ps, about 50 ps, or 60 ps with the 10 ps hold
uncertainty, under the 70 ps. The request table against a top register at
560 ps gave 560 - 505 = 55 ps, and 65 ps with the uncertainty. Those were SS
figures. At FF in top_route_6 the latest top register arrives at 329.0 ps,
which bounds every top register that captures a partition output. Against the
earliest partition mean, 289.0 ps in u_bank3, that is 40.0 ps, or 50.0 ps with
the uncertainty, and against the request table's 297.5 ps it is 31.5 ps, or
41.5 ps. Both are under the 70 ps. The boundary paths of the flat timing keep
77.6 ps of hold slack at FF at worst (``u_bank3_to_merger``).

The hold-buffer allowance is 8% of each level's placed cell area. On the placed
databases of top_route_6 that is 8% of 2,974.5 = 238 um² in the top, 8% of
3,700.5 = 296 um² in each bank and 8% of 1,930.1 = 154 um² in the request
table. The final databases of that run hold 127.4 um² of hold cells in a bank,
93.6 um² in the request table and 70.0 um² in the top, 3.1%, 4.4% and 1.7% of
their final cell area, with every delay cell that hold repair names counted.
The hold-share check (``build/own/hold_share.txt``) leaves out the
``hold_net_*`` and ``eco_register_hold_*`` cells and reports 2.85%, 2.77% and
1.69%. In the top, 452 of the 888 hold cells are delay cells on paths from its
input ports (``eco_hold_*``). Its SRAMs may be clocked up to 30 ps ahead of the
registers that drive them to cut their hold buffers. In top_route_6 they arrive
at 473.7 to 476.4 ps at SS, 19.7 ps ahead of the mean of the top's registers.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - level
     - configuration
     - design
   * - rcc_bank
     - ``signoff/rcc_bank.toml``
     - ``designs/rcc_bank.json``
   * - rcc_reqtab
     - ``signoff/rcc_reqtab.toml``
     - ``designs/rcc_reqtab.json``
   * - rcc_top
     - ``signoff/rcc_top.toml``
     - ``design.json``

Each configuration includes ``signoff/NAME.limits.toml``, which holds the
specification's limits and is not edited. Partitions run first, then the top.
The partitions are tested where they stand by the top's testbench
(``tb/rcc_tb.sv``), whose runs are ``+test=workload``, ``+test=missq``,
``+test=opens``, ``+test=reqfrag``, ``+test=fillrace``, ``+test=collide``,
``+test=errors``, ``+test=reset``, ``+test=axil``, ``+test=random`` (seeds 1
and 2) and ``+test=model``. The workload run prints these figures.

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
     - result
   * - FIGURE hit_throughput_pct
     - fragments accepted per 100 cycles over 1,000 cycles in which every
       fragment hits one line, no request arrives and ``cpl_ready`` is high
     - 100, minimum
     - 100
   * - FIGURE mixed_one_line_throughput_pct
     - the same count over 1,000 cycles in which every fragment hits one line
       and one request arrives per 16 fragments
     - reported
     - 98.4
   * - FIGURE mixed_two_line_throughput_pct
     - the same, with fragments alternating between two lines of one bank and
       every new transfer's set holding an invalid way
     - reported
     - 98.9
   * - FIGURE mixed_throughput_pct
     - the smaller of the two mixed figures
     - 97.7, minimum
     - 98.4
   * - FIGURE rsp_to_cpl_cycles
     - the largest count of ``clk`` edges from a completing fragment's
       response handshake to ``cpl_valid``, without contention
     - 14, maximum
     - 8

The results are those of ``signoff run signoff/rcc_top.toml --only
lock,design,bench,mutants,coverage``, in which the bench, coverage and mutant
checks passed with every run but ``+test=model``, which was not yet part of
it.

The ``+test=axil`` run also places the counter clear exactly. Each trial
writes CTRL with bit 8 set and offers one handshake at a chosen ``clk`` edge
W + d, where W is the edge at which the write's AW and W handshake completes
and d is -2, -1, 0, 1, 2 or 3. The handshake is a request for a free slot, the
first fragment of an open transfer, or the fill of a spilled line, which the
memory model holds until its edge. No other handshake of that kind is near the
write, so REQUESTS, FRAGMENTS or FILLS must read exactly 0 for d up to 0 and
exactly 1 for d from 1. The bench's AXI4-Lite master records the edge at which
it raises a write's valids and the edge of its handshake, and a clear on quiet
ports gives the distance between the two. Each trial then starts its write at
a known ``clk_reg`` edge and drives the handshake's valid from the edge before
the planned one, for that handshake alone. A write or handshake that lands on
another edge fails the run as a precondition. A clear applied one ``clk``
cycle late reads 0 at d = 1 on all three counters.

Surviving mutants
-----------------

The mutants that the bench leaves alive are listed with the reason that no
port sequence reveals them, or with what the bench lacks. Figures are those of
release 1.2's ``signoff run --record`` on each level (run top_route_7). The
bench catches all 30 of the top's, 28 of the request table's 30 and 27 of
the bank's 30 in the general draw, and 20, 19 and 19 of 20 in the draw of
control logic. The request table's general draw also holds one mutant that
the command proved equivalent (``in_flight`` reset to all ones). The reasons
below come from reading the RTL and the interface, and none of them is proved.

.. list-table::
   :header-rows: 1

   * - level
     - change
     - why the bench does not catch it
   * - rcc_reqtab
     - ``slot_valid[clear_slot]`` stuck at 1 in the retire of the slot table
     - A retire only follows the completion handshake of a transfer whose
       slot is valid, each transfer completes once, and a core reset clears
       the table, so no retire reaches a free slot.
   * - rcc_reqtab
     - extra reads of one request-store SRAM
     - The read word is selected by the slot of the latest read, so the extra
       word is used only at an edge where the real design made the same read.
   * - rcc_reqtab (control draw)
     - the reset value of ``retired_flight`` stuck at 0
     - The reset value is 0, so the mutant is the design itself. The command
       did not prove it equivalent. The reset run's case of fragments lost in
       a core reset just after a retire catches a ``retired_flight`` that
       keeps its value across the reset.
   * - rcc_bank
     - extra reads of one line SRAM
     - The line word is used only at the edge after a lookup's read, which
       the real design makes too.
   * - rcc_bank
     - reset value of a miss-queue entry's line index
     - Every entry's line index is written when the entry is taken, before
       any read.
   * - rcc_bank
     - ``entry_valid`` stuck at 1 in the fill-pending term of one miss-queue
       entry
     - The entry's request flag is cleared with its valid bit, so the term is
       0 for an invalid entry either way.
   * - rcc_bank (control draw)
     - ``sel_bypass`` stuck at 0 in the tag port enable of the lookup
     - The install then also reads the victim's way, whose tag it takes from
       the tag write register. The word read is not used, since a later
       fragment that reuses a lookup takes its hit and way from registers.

RTL freeze
----------

The RTL was frozen at commit 9cbc882. A later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, given in its commit.
The changes since are commit 30bd6e2 (the assertions wait for the block's
first reset, because the top's gate-level runs from random register states
failed at the first edge), commit 2f69a4a (HIGH_WATER, release 1.1's change,
taken into the RTL), and the repairs of design review findings 22 to 24
(commits 0fce870, 06536c2 and ae16a01, release 1.2). Coverage of
release 1.2's RTL by the bench reads 100% of lines (967 of 967) and 99.0% of branches (395 of 399) in the top's ``signoff run
--record`` of top_route_7, with no exclusion. The branches left are the
``else`` arms of four assertions. CI runs the coverage check.

The project's own scripts measure the targets that the sign-off command does
not.

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - flat setup and hold across both levels, extracted parasitics, func
       and shift, SS and FF
     - no violation
   * - insertion delay
     - 595 ps (``clk``), 714 ps (``clk_reg``)
   * - skew, SRAM clock pins included
     - 80 ps within a partition, 100 ps across levels
   * - bank clock-pin arrivals
     - within 15 ps of each other
   * - hold-buffer share
     - under 8% of cell area per level
   * - utilization
     - 54% in banks, 52% in the request table
   * - channels between partitions
     - 12 um at most
   * - SLVT share
     - 25% of cells at most per level
   * - scan shift
     - every chain shifts a pattern through at 100 MHz
   * - four-state reset
     - no control output unknown after reset

The per-instance clock-arrival table is written by the same script that
measures skew and insertion.

Every level has been routed, and the figures of the last runs stand in the
README's targets table, with the run that gave each (records in ``runs/``,
table ``runs/runs.csv``).

Release
-------

Release 1.0 is commit 23b740f. The release run top_route_6 ran ``make
signoff`` at that commit on an empty build folder from a clean clone, without
a stop, and every level gave SIGNOFF PASS in func and shift, also under
``signoff run --release``, with every script of the table above passing.
``make views`` wrote the hand-off views of that build, which
doc/integration.rst lists. The open items and known limits of the release are
those of the README.

A later build of the same flow gave the top another layout, because the
placer's mirroring step tried its cells in an order that follows memory
addresses (runs/top_repeat_1.rst). The top no longer runs that step, so the
top of release 1.0 that ``make`` now builds, and on which release 1.1's ECO
is made, differs from top_route_6's in placement, tree and routes, with the
same RTL, floorplan and partitions.

Release 1.1 added HIGH_WATER by the functional ECO below. Release 1.2 carries
HIGH_WATER in the RTL with the repairs of findings 22 to 24 of the design
review, and every level was laid out again from synthesis (runs/top_route_7.rst).
Its figures are those of the README.

Release 1.1 ECO
---------------

Release 1.1 added the read-only register HIGH_WATER at 0x34, the peak of the
outstanding count, as a functional ECO on release 1.0's routed top. Its scripts
(``eco/top_eco.mk`` and the files that it names) run at commit 3d637fa, where
release 1.0's RTL, tests and scripts stood as they were, and are outside the
build and CI since release 1.2 took the change into the RTL. The RTL, model and testbench changes are the patches in
``eco/``, which ``flow/scripts/eco_tree.py`` applies to a copy under
``build/eco``. The change stays in the top, and no partition, port, pin, LEF
or clock changes.

The ECO takes the fan-in cones of the registers whose next state changes from
the patched top's synthesis and copies them into the released database. These
are the 11 new ``u_counters.high_water`` registers and 13 registers of the
AXI4-Lite slave, ``axil_rdata`` bits 10:0 (their read multiplexer gains
HIGH_WATER), and ``axil_rresp[1]`` and ``axil_bresp[1]`` (0x34 no longer answers
SLVERR), which ``eco/high_water_registers.txt`` lists. Gates of the old cones
that are left driving nothing are removed. Every other register keeps its
cone, and sign-off's equivalence check proves that against the patched
synthesis.

.. list-table::
   :header-rows: 1

   * - cells
     - estimate
     - basis
   * - cone logic
     - 245
     - cells in the fan-in of the 24 registers in the patched synthesis
   * - registers
     - 11
     - ``high_water[10:0]``, as scan flops
   * - repair buffers
     - 30
     - repeaters on the ``outstanding`` bits, which run from the request
       table's pins on the west side to the register block, and buffers on
       the cones' high-fanout decode nets, which synthesis left unbuffered
   * - delay cells
     - 0
     - the new paths start and end at registers of the register block
   * - added, total
     - 286
     - at most 572 (twice the estimate) is the ECO's own goal
   * - removed
     - about 130
     - the old cones of the 13 changed registers

The estimate was set from the cone extraction and from trial runs of the
edit session on the released database, before the first ECO run that was
routed and signed off.

The ECO run top_eco_1 added 536 cells, within the goal but above the
estimate, because the route session routes every net again and its slew
repair added 258 buffers that the estimate left out (runs/top_eco_1.rst).
It removed 133 gates and moved or resized no start cell.

Size
====

The counts are those of the release run top_route_6 and of its partition runs
bank_route_10 and reqtab_route_11. ``flow/scripts/cell_counts.py`` made the
placed and final counts from that run's databases (``build/rcc_*/placed.odb``
and ``build/rcc_*/final.odb``), and the synthesis counts are those of the same
run's ``build/rcc_*/synth_stat.txt``::

   openroad -threads 1 -python -exit flow/scripts/cell_counts.py \
     rcc_bank=build/rcc_bank/placed.odb rcc_bank=build/rcc_bank/final.odb \
     rcc_reqtab=build/rcc_reqtab/placed.odb \
     rcc_reqtab=build/rcc_reqtab/final.odb \
     rcc_top=build/rcc_top/placed.odb rcc_top=build/rcc_top/final.odb

A count is of standard cells. It leaves out the SRAMs, the partition
instances, the taps and the fill, which are listed apart below. The block
counts the bank four times.

.. list-table::
   :header-rows: 1

   * - level
     - cells (estimate)
     - cells (synthesis)
     - cells (placed)
     - cells (final)
     - cell area placed (um²)
   * - rcc_bank, each, ``MISS_DEPTH`` = 23
     - 22,000
     - 23,836
     - 23,453
     - 26,480
     - 3,700.5
   * - rcc_reqtab
     - 18,000
     - 14,312
     - 14,662
     - 16,626
     - 1,930.1
   * - rcc_top
     - 12,000
     - 16,110
     - 18,105
     - 23,276
     - 2,974.5
   * - unique logic
     - 52,000
     - 54,258
     - 56,220
     - 66,382
     -
   * - block
     - 118,000
     - 125,766
     - 126,579
     - 145,822
     -

The script sorts every instance into one class by its master and its name as
the flow gives it, and stops with an error on a database that it cannot read
or on a cell that fits no class. Each entry below gives the placed and the
final count.

.. list-table::
   :header-rows: 1

   * - class
     - contents
     - rcc_bank, each
     - rcc_reqtab
     - rcc_top
     - block
   * - logic from synthesis
     - combinational cells named by synthesis (``_N_``), resized and swapped
       in place
     - 16,965 / 16,963
     - 10,884 / 10,882
     - 10,357 / 10,355
     - 89,101 / 89,089
   * - flip-flops
     - ``SDF*``, every one a scan flop
     - 4,842 / 4,842
     - 2,185 / 2,185
     - 4,638 / 4,638
     - 26,191 / 26,191
   * - clock gates
     - ``ICG*``
     - 42 / 42
     - 4 / 4
     - 53 / 53
     - 225 / 225
   * - tie cells
     - ``TIEHI*``, ``TIELO*``
     - 5 / 4
     - 9 / 9
     - 2 / 190
     - 31 / 215
   * - port buffers
     - ``input*``, ``output*``, ``port_buffer_*``
     - 461 / 461
     - 389 / 389
     - 549 / 541
     - 2,782 / 2,774
   * - repair buffers
     - ``place*``, ``wire*``, ``rebuffer*``, ``split*``, ``load_slew*``,
       ``max_length*``, ``eco_slew_*``
     - 1,138 / 1,436
     - 1,191 / 1,412
     - 2,506 / 5,540
     - 8,249 / 12,696
   * - clock tree
     - ``clkbuf*``, ``clkload*``, ``delaybuf*``, ``htree_*`` and any other
       cell that drives a clock net
     - 0 / 1,041
     - 0 / 460
     - 0 / 1,071
     - 0 / 5,695
   * - hold cells
     - ``hold*``, ``hold_endpoint_*``, ``hold_net_*``, ``eco_hold_*``,
       ``eco_register_hold_*``, mostly HB delay cells
     - 0 / 1,691
     - 0 / 1,285
     - 0 / 888
     - 0 / 8,937
   * - cells
     - the sum of the classes above
     - 23,453 / 26,480
     - 14,662 / 16,626
     - 18,105 / 23,276
     - 126,579 / 145,822
   * - taps
     - ``TAPCELL*``, row ends and well taps, not counted
     - 1,367 / 1,367
     - 3,256 / 3,256
     - 5,774 / 5,774
     - 14,498 / 14,498
   * - fill
     - ``FILLER*``, not counted
     - 0 / 117,249
     - 0 / 110,858
     - 0 / 814,313
     - 0 / 1,394,167
   * - macros and partitions
     - not counted
     - 6 SRAMs
     - 8 SRAMs
     - 2 SRAMs, 5 partitions
     - 34 SRAMs

Scan adds no cell. Synthesis writes plain DFFHQNx1 flops, and the scan stage
swaps each for an SDFHx1 in place and stitches the chains without a cell of
its own, so synthesis, placement and the final netlist hold the same number
of flops. The synthesis reports count the memories and partitions as cells
too, so they give 23,842 for the bank (with 6 memories), 14,320 for the
request table (with 8) and 16,117 for the top (with 2 memories and the 5
partition instances).

Placement takes most of the synthesis buffers out. Timing-driven global
placement buffers the nets again, and the placed bank keeps 3 of the 1,985
buffers of its synthesis, the request table 2 of 1,232 and the top 36 of
1,096. That removes 10,218 cells from the block, while the port buffers and
the repair buffers of placement add 11,031. The stages after placement add the
clock trees, the hold cells and the repair of routing and of the ECO stage,
and the top's ECO gives tied pins their own tie cells. The README's 145,822
cells are this final count, which the hold-share and SLVT checks use as well.
It counts neither taps nor fill.

The estimate of about 118,000 placed cells counted only the logic that
synthesis gives each level. It left out every cell that the flow adds after
synthesis, so the placed block comes out 8,579 cells (7.3%) over it and the
final block 27,822 (23.6%) over. Synthesis alone is 7,766 cells over, because
each bank synthesizes to 1,836 cells more than estimated and the top to 4,110
more, while the request table is 3,688 under. Placement then adds 813 cells
net (the port and repair buffers less the synthesis buffers removed). After
placement the clock trees add 5,695 cells, the hold cells 8,937, further
repair buffers 4,447 and tie cells 184, while 20 port buffers and logic cells
go.

``MISS_DEPTH`` was set from the first synthesis (bank_placed_1), which gave the
bank 18,110 cells with its memories at 16 entries. The generic Yosys count grew
by 654 cells an entry, which put 23 entries nearest the 22,000-cell estimate.
The synthesis of top_route_6 at 23 entries (``build/rcc_bank/synth_stat.txt``)
gives 23,842 cells with the memories, or 23,836 standard cells, 1,836 over the
estimate. The RTL has also changed since the first synthesis, and the bank grew
at a fixed depth of 23 entries (21,691 cells in bank_placed_2, 22,489 in
bank_placed_3 after two RTL changes), so the growth from 18,110 can no longer
be divided among the 7 added entries. The cost of an entry is read from the
miss queue instead, which holds 10,730 of the bank's cells at 23 entries in the
design hierarchy of the same report. That is at most 467 cells an entry, since
the queue's shared logic is counted with the entries, and far above the planned
216, because every entry is compared with the fill at the buffer head and with
each miss, and carries the list links and state of its transfer. The accepted
range of 8 to 24 entries then spans at most about 16 x 467 = 7,470 cells, a
bank of about 16,800 to 24,300 cells.

The request table comes out 20% under its estimate (14,312 against 18,000
cells), because its store is in SRAMs and its logic is smaller than estimated.
The top comes out 34% over its estimate (16,110 against 12,000 cells). Most of
its 4,638 flip-flops are the completion buffers (4 x 8 x 64 = 2,048 bits) and
the spill staging buffers (4 x 4 x 97 = 1,552 bits). No level is padded toward
its estimate.
