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
five hardened partition instances, one request table and four banks, and
about 118,000 placed cells with 34 SRAMs. What is seen at the ports and
registers is specified in the interface specification (``doc/interface.rst``).
This document describes how the block is built.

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
     - cells (estimate)
   * - top
     - rcc_top
     - 1
     - port buffers, steering of the open and fragment channels, fill input
       register with hash, completion merger, spill/fill buffer, register
       block, clock divider, reset register
     - 2 x fakeregfile_64x64
     - 12,000
   * - request table
     - rcc_reqtab
     - u_reqtab
     - request path, response path, slot state bits, request store, slot
       check, hash, open and fragment channel outputs
     - 8 x fakeregfile_128x64
     - 18,000
   * - bank
     - rcc_bank
     - u_bank0, u_bank1, u_bank2, u_bank3
     - open, fragment and fill input buffers, tag lookup with its write
       register, line update with forwarding, miss queue, spill and fill
       control, completion output
     - 4 x fakeram7_64x28, 2 x fakeregfile_128x64
     - 22,000

The unique logic is 22,000 + 18,000 + 12,000 = 52,000 cells, and the placed
total is 4 x 22,000 + 18,000 + 12,000 = 118,000 cells. The SRAM count is
8 + 4 x 6 + 2 = 34.

The bank is hardened once and placed four times. Its instances take no
parameter override and are written out by name, without a generate loop. The
only sizing parameter is ``MISS_DEPTH`` in ``rcc_pkg`` (planned 16, accepted
range 8 to 24). It is set after the first synthesis to bring the bank nearest
to its estimate. Hit throughput does not depend on it, and miss tolerance
scales with it.

Every SRAM and clock gate is reached through a wrapper (``rcc_sram_2p_128x64``,
``rcc_sram_2p_64x64``, ``rcc_sram_1p_64x28``, ``rcc_clock_gate``). The design has
no synchronizer because nothing in it is asynchronous.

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
     - 1,024 slots of 64 bits, slot = ID[9:0], macro = slot[9:7]
   * - tags
     - fakeram7_64x28
     - 14.63 x 6.0
     - 4 per bank, one per way
     - 64 sets, ID[31:8] and 4 spare bits
   * - context lines
     - fakeregfile_128x64
     - 8.36 x 33.6
     - 2 per bank
     - 256 lines of 64 bits, line index = {way, set}
   * - spill/fill buffer
     - fakeregfile_64x64
     - 8.36 x 28.0
     - 2 in rcc_top, one per half word
     - 64 entries of 128 bits

Sizes are those of the kit's LEF views. Every macro has its signal pins on
its left edge on M4, its supply pins as M4 stripes across it, and obstructions
on M1 to M4. The fakeregfile macros have a write port and a read port with
separate clocks, and a read at the write edge returns the old word. The
fakeram7_64x28 macro has a single port.

Slot state bits, line valid bits, replacement state and line locks are
flip-flops. A slot or line is freed without an SRAM cycle, and reset clears
all of them in one edge. No SRAM content needs a reset.

The macros have a typical Liberty view only (0.218 ns clock to output, 0.050 ns
setup and hold). Every timing figure that depends on them is an estimate.
Sign-off derates a cell or macro that has only a typical view by 10%. The kit
has no simulation model for fakeram7_64x28, and its fakeregfile models have
other ports than the LEF, so ``sim/`` holds models with the LEF's pins.

Transfer ID, hash and lines
===========================

The transfer ID has 32 bits. The get engine keeps ID[9:0] unique among
outstanding transfers, so ID[9:0] is the request slot and ID[31:10] is
compared as the slot's generation.

The hash h is the 8-bit XOR of the four bytes of the ID (``id_hash`` in
``rcc_pkg``). h[1:0] selects the bank and h[7:2] the set. Because ID[7:0]
follows from h and ID[31:8], the tag stores ID[31:8] (24 bits) and leaves 4
bits of the 28-bit word spare. The hash is computed once in the request table
for opens and fragments, and once in the east strip for fills, and travels
with the command, so a bank never computes it.

A context line holds bytes remaining (bits 31:0), fragments outstanding
(47:32), completion queue (55:48) and flags (63:56), as the interface
specification gives it.

Response path and latency
=========================

Edges are counted from E0, the edge at which the response handshake
completes. A partition boundary is registered on both sides, and the top
places no register between two partitions.

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - register
   * - E0
     - rcc_reqtab
     - response input register
   * - E1
     - rcc_reqtab
     - request-store read address (SRAM read 1)
   * - E2
     - rcc_reqtab
     - fragment channel output register, after slot check and hash
   * - E3
     - rcc_bank
     - fragment input buffer
   * - E4
     - rcc_bank
     - tag read address (SRAM read 2)
   * - E5
     - rcc_bank
     - line read address from the tag compare (SRAM read 3)
   * - E6
     - rcc_bank
     - update register after forwarding, subtraction and zero test
   * - E7
     - rcc_bank
     - line write and completion output register
   * - E8
     - rcc_top
     - merger output register, ``cpl_valid``

``cpl_valid`` rises 8 edges after the handshake of the completing fragment,
against the specification's bound of 14. The path holds three boundary
crossings (response port to request table, request table to bank, bank to
merger) and three SRAM reads. The margin of 6 cycles is kept for contention
in the merger and the input buffers, and is not spent on repeater registers.

The request path reaches the bank one edge earlier than the response path.
The request input register (R0) is followed by the request-store write and
the open channel output register (R1), and by the bank's open input buffer
(R2). A slot becomes valid for the slot check at the edge at which its open
leaves the request table. A fragment that finds its slot stored but not yet
opened is held at E2 until the open has left, so no fragment leaves the
request table ahead of its own open. A fragment accepted at the same edge as
its request reads the store at the write edge (E1 = R1). It takes the
generation from the store's write register, because the SRAM then returns
the old word.

Both channels have the same registered latency, and a bank takes a waiting
open ahead of a fragment, so the order holds inside the bank too. The one
exception, an open that cannot proceed in the bank, is covered under Miss,
spill and fill.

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
sequences X, Y, X and X, Y, Z, X in one bank lose no update.

The tag SRAM has a single port. A lookup compares against the four tags read,
the line valid bits and the one-entry tag write register. A fragment for the
same transfer as the lookup just before it reuses that lookup and leaves the
tag port free. A fragment that hits never writes a tag.

Throughput
==========

A bank takes one command per cycle from its input buffers, a waiting open
ahead of a fragment. At 800 MHz, one 64-byte fragment per cycle carries
64 x 8 x 0.8 = 409.6 Gb/s. 400 Gb/s needs 400 / 409.6 = 97.7% of cycles.

One line, no requests
   Every fragment hits one line. Each fragment after the first reuses the
   lookup before it, and the forwarding table above supplies the line, so the
   bank takes a fragment in every cycle (100%).

One line, one request per 16 fragments
   Requests arrive on their own port and spread over the four banks by hash,
   so one open in four goes to the bank with the busy line. Over 64 fragments
   that bank takes one open, and each open takes one pipeline slot there.
   Fragments keep 64 of 65 cycles, 98.5% or 409.6 x 64 / 65 = 403 Gb/s. An
   open into a full set defers its tag write, and the write drains in the
   second fragment after the open, which reuses the lookup before it.

Two lines alternating, one request per 16 fragments
   Fragments hit lines X and Y of one bank in turn. No fragment can reuse the
   lookup before it, so every fragment slot reads the tags and the tag port is
   never free. An open that read its set and deferred its tag write would then
   need a second slot for the write, and fragments would keep 64 of 66 cycles
   (97.0%, 397 Gb/s). To avoid this, an open into a set with an invalid way
   writes its tag in its own slot without reading the set, because the valid
   bits are flip-flops and name the free way. The open again costs one slot,
   and fragments keep 64 of 65 cycles (98.5%). The figure holds while every
   new transfer's set has an invalid way. An open into a full set in this
   stream still costs two slots.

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
captures the pulse at s+3, and the credit is spent again at s+4. Four entries
sustain one command per cycle.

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
     - fill steering in the top
   * - CPL_CREDITS
     - 8
     - completion entries of each bank in the top's merger
     - bank, reserved at the lookup
   * - SPILL_CREDITS
     - 4
     - staging entries of each bank in the top
     - bank
   * - BUFFER_CREDITS
     - 16
     - entries of each bank in the 64-entry spill/fill buffer
     - bank, returned on ``buffer_credit`` when an entry leaves on ``spill_*``

A bank reserves a completion entry when it takes a command into its lookup
(E4), and gives it back at E7 if the command does not complete. For a
completing command ``cpl_valid`` rises at E8, the handshake completes at E9
with ``cpl_ready`` high, the merger loads the credit pulse at E9, the bank
captures it at E10 and spends it again at E11. That loop is 7 cycles, so 8
entries keep one command per cycle.

The spill/fill buffer has 64 entries of 128 bits in two 64x64 macros, and each
bank owns 64 / 4 = 16 of them. ``MISS_DEPTH`` is 16 entries per bank.

Partition interfaces
====================

Every partition output comes from a register, and every partition input goes
into a register before any logic. The top adds wires, buffers and the steering
of completions and fills, and no register between two partitions.

The top registers ``rst_n`` once (``rst_sync``) and feeds it to every
partition's ``rst_n`` pin. A partition registers that pin again for its
logic. A partition's valid, ready and credit output registers take the pin's
value directly, one stage earlier than the logic behind them.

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
     - the top port, through port buffers only
   * - rsp_valid, rsp_data, rsp_ready
     - 1, 64, 1
     - in, in, out
     - the top port, through port buffers only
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
   Each bank owns 16 of the 64 entries of the top's spill/fill buffer. A spill
   or a fill request costs one entry. A fill request is sent only while the
   bank also holds a second entry, reserved for the victim that the fill's
   install may spill. The install uses that entry or gives it back. A fill is
   therefore always installed without waiting on ``spill_ready``.

Completion credits
   A bank takes a command or replay into its lookup only after reserving one
   of its 8 completion entries in the merger, and gives the reservation back
   when the command does not complete. Nothing stalls between the lookup and
   the line write.

Miss, spill and fill
====================

A fragment that misses enters the bank's miss queue, and the bank sends a fill
request unless one is already pending for that transfer. An open that finds
its set full evicts the least recently used unlocked line. The victim's tag
comes from the open's own read of the set, and its line is read in the open's
pipeline slot. Victim lines and fill requests leave the bank on one channel,
in order, to the spill/fill buffer, which drives ``spill_*``. A fill request
therefore never passes the spill of the same line.

Fill data return on ``fill_*`` into an input register in the east strip,
where the top computes the hash and steers the fill to its bank on fill
credits. ``fill_ready`` comes from a register and is raised only when a fill
taken now can leave in the next cycle, whatever its bank. The bank installs the
line and replays the queued fragments ahead of new input.

.. list-table::
   :header-rows: 1

   * - rule
     - reason
   * - A bank takes a command from its input buffers only while the miss queue
       has a free entry for that command and for every command already taken
       that has not passed the tag compare.
     - A fragment that misses always finds an entry, and a full queue stops
       the input before anything is lost.
   * - While the open at the head of its buffer cannot proceed (four locked
       ways, no spill credit, or no buffer credit for its victim), the bank
       takes no fragment. This is decided from flip-flop state before the
       lookup.
     - Hits need no credit, so without this rule a fragment could overtake
       its own open, miss and request a fill for a line that was never
       spilled.
   * - A bank takes a command or replay only after reserving a completion
       entry.
     - A command never stalls between lookup and line write, so the
       forwarding registers never go stale.
   * - A bank sends a fill request only while it holds a buffer credit for
       the victim that the fill may displace.
     - An arriving fill can always be installed, so ``fill_ready`` never waits
       on ``spill_ready``.
   * - A line with an update in the pipeline or fragments in the miss queue
       is locked and never chosen as a victim.
     - No update is lost, and replays cannot miss again.
   * - An open whose set has four locked ways waits. Fills and replays go
       ahead of it.
     - Replays drain and unlock the set.
   * - A fill stays pending until its last replay has left. A miss of a
       pending transfer joins its replays, including a miss decided at the
       install edge.
     - A lookup made one cycle before the install never requests a second
       fill or installs a second line.
   * - An open into a set with an invalid way writes its tag in its own slot
       without reading the set. Any other install reads the set in its slot
       and leaves its tag in the write register.
     - An open costs one tag-port cycle, which keeps a two-line stream above
       97.7%.
   * - An install that finds the tag write register occupied first writes
       that entry, in a slot of its own.
     - The register has one entry, and a stream without a free tag-port cycle
       would otherwise hold it forever.
   * - A fill for an ID without a pending fill request is discarded and
       counted in ``BANK_ERRORS``. A fill with present = 0 drops the queued
       fragments, each counted in ``BANK_ERRORS``.
     - A fill requested before a core reset can never install a second line
       for a transfer issued again after it.

The line protocol (open, fragment, fill request, spill, fill, completion,
retire) is model-checked in Murphi before the bank's RTL is written, at one
bank with one set of two ways, a miss queue of two and a buffer of two. A
second Murphi model steps the bank pipeline cycle by cycle with its forwarding
registers, its deferred tag write and the install-edge miss. ``make model``
runs both.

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
     - ``rcc_clock_gate`` output in rcc_top, enabled in alternate ``clk``
       cycles by a phase register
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
``scan_out``. Each partition instance has two chains brought to top ports of
their own, and the top has two, one of them for the ``clk_reg`` registers,
which gives 5 x 2 + 2 = 12 chains. No chain crosses a level.

Floorplan
=========

The outline follows from the cell estimates, 0.12 um² a cell, the
macro sizes, and the utilization targets, which count cells and macros
together.

.. list-table::
   :header-rows: 1

   * - block
     - cells (um²)
     - macros (um²)
     - sum (um²)
     - utilization
     - area (um²)
     - outline (um)
   * - rcc_bank
     - 22,000 x 0.12 = 2,640
     - 4 x 87.8 + 2 x 280.9 = 913
     - 3,553
     - 54%
     - 3,553 / 0.54 = 6,580
     - 150 x 44
   * - rcc_reqtab
     - 18,000 x 0.12 = 2,160
     - 8 x 280.9 = 2,247
     - 4,407
     - 52%
     - 4,407 / 0.52 = 8,475
     - 58.5 x 145
   * - rcc_top logic
     - 12,000 x 0.12 = 1,440
     - 2 x 234.1 = 468
     - 1,908
     -
     -
     - strips and channels

The bank reaches 3,553 / 6,600 = 53.8% and the request table 4,407 / 8,483 =
52.0%. The request table spans the full core height. The banks form a 2x2 block of
44 + 12 + 44 = 100 um, and a strip of 22.5 um above and below brings the
height to 145 um. The width is 58.5 + 12 + 150 + 12 + 150 + 12 = 394.5 um
across the request table, the banks and their channels, and the east strip
takes 40.5 um, for a core of 435 x 145 um (63,075 um²). The ratio is 3.0. The
outline is redone from the areas of the first synthesis.

.. list-table::
   :header-rows: 1

   * - block
     - place
     - orientation
     - pins
   * - u_reqtab
     - west edge, full core height, 58.5 um wide
     - R0
     - req and rsp on the west edge, open and fragment channels at the
       north-east (banks 2 and 3) and south-east (banks 0 and 1) corners,
       clock pin at the middle of the east edge
   * - u_bank2, u_bank3
     - upper row, 150 x 44 um each
     - R0
     - signal pins on the north edge, inputs in the west half and outputs in
       the east half, clock pin at the middle of the south edge
   * - u_bank0, u_bank1
     - lower row
     - MX
     - the same pins, facing south, clock pin facing north
   * - north strip
     - above the upper row, 22.5 um
     -
     - routing and steering for banks 2 and 3, register block at its east
       end, AXI4-Lite pins and ``clk_reg_phase``
   * - south strip
     - below the lower row, 22.5 um
     -
     - routing and steering for banks 0 and 1, ``clk``, ``rst_n``, scan and
       test pins at the middle of the south edge
   * - east strip
     - east edge, full height, 40.5 um
     -
     - merger, fill input register, spill/fill buffer with its two macros
       stacked against the east edge (R0, pins facing west), cpl pins on the
       east edge, spill and fill pins on the north edge above it

Channels between partitions are 12 um wide, the specification's limit. The
channel between the bank rows carries the top clock tree, whose root lies
where it crosses the channel between the bank columns, with the reset and
configuration wires. No bus crosses it.

Inside the request table the eight request-store macros stand in two columns
of four, 4 x 33.6 + 3 x 2 = 140.4 um tall with their 2 um halos. The columns
face each other across the slot check and hash logic, the west column in MY
and the east column in R0. Inside a bank the tag macros sit west of the line
macros along the edge away from the signal pins. Every macro's pins face the
logic that drives it, with room in front of the pin edge for about five hold
buffers on each input.

Top pins on the west and east edges are on M4 and M6, and those on the north
and south edges on M5 and M7. Partition pins follow the same rule up to M6.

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
and test nets of banks 2 and 3 and for changes after synthesis. The outer
2.5 um of the strip is kept for the edge pins and the bank's pin keep-out. In
the other 20 um, M2 at a 36 nm pitch gives 555 tracks, M4 at 48 nm gives 416 and
M6 at 64 nm gives 312, or 1,283. The M2 follow-pin rails take one track in
7.5 (74 tracks), and the strip's M6 straps with their spacing take about 90.
The global router's 25% layer adjustment leaves (1,283 - 74 - 90) x 0.75 =
839, about 840 tracks, so 550 signals use 65% of them. The south strip carries
the mirror image for banks 0 and 1.

Power grid and IR drop
======================

Partitions route signals on M1 to M6 and carry their grid up to M6 straps,
which are their supply pins. The partition grid has M1 and M2 follow-pin
rails and M5 and M6 straps. SRAM supply pins on M4 are reached by M5 straps
over each macro. A 128x64 macro at 2.0 mW over 280.9 um² draws about
7.1 W/mm², the densest spot of any level.

The top routes signals on M1 to M7 and crosses partitions on M7 alone. Its
grid is an M8 and M9 mesh over the die, joined to the partitions' M6 pins and
to M5 and M6 straps in top regions. The straps of each net run at an 8 um
pitch on M8 and M9, so every pad lies over at least two straps of its own
net.

IR drop is fed at modelled bumps, one VDD and one VSS in every 40 x 40 um
tile, which gives 11 x 4 = 44 tiles over the 435 x 145 um outline. Each bump
is a 16 um pad on M9, entered as source points on the M9 straps under it.

.. list-table::
   :header-rows: 1

   * - region
     - macros
     - logic (estimate)
     - total
     - density
   * - rcc_reqtab
     - 8 x 2.0 = 16.0 mW
     - 18,000 x 0.23 uW = 4.1 mW
     - 20.1 mW
     - 20.1 mW / 8,483 um² = 2.4 W/mm²
   * - rcc_bank, each
     - 2 x 2.0 + 4 x 0.6 = 6.4 mW
     - 22,000 x 0.23 uW = 5.1 mW
     - 11.5 mW
     - 11.5 mW / 6,600 um² = 1.7 W/mm²
   * - rcc_top
     - 2 x 1.2 = 2.4 mW
     - 12,000 x 0.23 uW = 2.8 mW
     - 5.2 mW
     -
   * - block
     - 44.0 mW
     - 27.1 mW
     - 71.1 mW, 113 mA at 0.63 V
     -

The macro powers are the specification's estimates. The logic is taken at
0.23 uW a cell until the workload run gives activity.

The 3% limit per rail is shared as 0.5% inside each partition, fed at its M6
pins, and 2.5% at the top, because the drops of the two levels add. At 0.63 V
that is 3.2 mV and 15.8 mV. The request table is the worst region. A tile
there draws 1,600 um² x 2.4 W/mm² = 3.8 mW, or 6.0 mA through each bump, so
the top grid must keep the resistance from a pad to the farthest point of its
tile under 15.8 mV / 6.0 mA = 2.6 ohm on each rail. A pad model at a 60 um
pitch was estimated at about 2.8% there. The current per bump scales with the
tile area, so the 40 um pitch gives about 2.8% x (40 / 60)² = 1.3%, against
the top's 2.5%.

LVT is the base flavor and gives the flops and clock buffers. SLVT is used on
critical paths and stays under 25% of cells at each level.

Clock and boundary budgets
==========================

The clock enters at the middle of the south edge and runs up the channel
between the bank columns to the root, where that channel crosses the one
between the bank rows. The four bank clock pins face that channel at the same
distance from the root, mirror images across the two channels, so the tree to
them is symmetric. The request table's clock pin, at the middle of its east
edge, is farther away and is balanced with buffers.

.. list-table::
   :header-rows: 1

   * - budget
     - value
   * - ``clk`` port to each bank clock pin
     - 320 ps, the four within 15 ps
   * - ``clk`` port to the request table clock pin
     - 320 ps +/- 15 ps
   * - partition clock pin to every register and SRAM clock pin
     - 200 ps, spread 60 ps at most
   * - top core and ``clk_reg`` registers
     - 520 ps +/- 40 ps
   * - any core register or SRAM clock pin, flat
     - 595 ps at most
   * - any ``clk_reg`` register, flat
     - 714 ps at most

A partition register arrives at 320 - 15 + 200 - 30 = 475 ps at the earliest
and 320 + 15 + 200 + 30 = 565 ps at the latest. Top registers arrive between
480 and 560 ps. Arrivals therefore span 475 to 565 ps across levels, a skew of
90 ps against the specification's 100 ps, and the latest is 30 ps under the
595 ps insertion limit. Each partition's spread of 60 ps is 20 ps under its
80 ps. ``clk_reg`` registers are built to the top's window as well, 154 ps under
their 714 ps limit, which keeps paths between the two domains within the same
skew. SRAM clock pins are sinks of their partition's tree and count in its
60 ps.

The bank tree is built once and meets its 200 ps in every placement. The top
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

The last share covers 40 ps of setup uncertainty, 5% derate on both clock
paths from the root (at most 565 - 125 = 440 ps each, with about 125 ps from
the port to the root), or 2 x 22 = 44 ps, and up to 30 ps between the mean
arrivals of two partitions. That is 114 ps, and 74 ps remain.

Boundary hold is closed inside the partitions, so the top adds no hold buffers
between them. A partition output holds its value for at least 70 ps after its
mean clock arrival at FF, and a partition input tolerates data that change
0 ps after its own mean arrival. The largest difference between two levels'
mean arrivals is that between a bank, at 320 - 7.5 + 200 = 512.5 ps, and a
top merger register at 560 ps, about 50 ps. With the 10 ps hold uncertainty
that is 60 ps, under the 70 ps. The request table against a top register at
560 ps gives 560 - 505 = 55 ps, and 65 ps with the uncertainty. The
arrivals above are SS figures, and the differences shrink at FF, which leaves
room for the clock derate there.

The top's hold-buffer allowance is 8% of 12,000 x 0.12 = 1,440 um², about
115 um², and the inputs of its SRAMs and its scan paths take the greater part.
Its SRAMs may be clocked up to 30 ps ahead of the registers that drive them,
within the top's +/- 40 ps, to cut their hold buffers. The banks' allowance is
8% of 2,640 = 211 um² and the request table's 8% of 2,160 = 173 um².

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
The partitions are tested where they stand by the top's testbench. The
workload run prints these figures.

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - FIGURE hit_throughput_pct
     - fragments accepted per 100 cycles over 1,000 cycles in which every
       fragment hits one line, no request arrives and ``cpl_ready`` is high
     - 100, minimum
   * - FIGURE mixed_one_line_throughput_pct
     - the same count over 1,000 cycles in which every fragment hits one line
       and one request arrives per 16 fragments
     - reported
   * - FIGURE mixed_two_line_throughput_pct
     - the same, with fragments alternating between two lines of one bank and
       every new transfer's set holding an invalid way
     - reported
   * - FIGURE mixed_throughput_pct
     - the smaller of the two mixed figures
     - 97.7, minimum
   * - FIGURE rsp_to_cpl_cycles
     - the largest count of ``clk`` edges from a completing fragment's
       response handshake to ``cpl_valid``, without contention
     - 14, maximum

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

Size
====

.. list-table::
   :header-rows: 1

   * - level
     - cells (estimate)
     - area (um²)
     - first synthesis
   * - rcc_bank, each
     - 22,000
     - 6,600
     - not yet measured
   * - rcc_bank miss queue, MISS_DEPTH = 16
     - about 3,500
     -
     - not yet measured
   * - rcc_reqtab
     - 18,000
     - 8,483
     - not yet measured
   * - rcc_top
     - 12,000
     -
     - not yet measured
   * - placed total
     - 118,000
     - 63,075
     - not yet measured

The miss queue is the unit that moves the bank's size most. An entry holds a
72-bit fragment with its enable and read-select logic, about 3 x 72 = 216
cells, so 16 entries come to about 3,500 cells. The accepted range of 8 to 24
entries moves the bank by about 1,700 cells either way, between 20,300 and
23,700.
