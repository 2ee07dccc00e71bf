=======================
erythrite-rcc interface
=======================

erythrite-rcc tracks every outstanding remote get of one network port. The get
engine issues a request for each get, the network returns the get as response
fragments in any order, and the block writes one completion when the byte count
of the fragments of a transfer reaches the request's length. Every port is
synchronous to ``clk`` (800 MHz) except the AXI4-Lite slave, which is timed on
``clk_reg`` (400 MHz, divided from ``clk`` inside the block).

Ports
=====

A transfer happens on a rising edge of its clock at which both valid and ready
are high. Every valid/ready port follows the AXI rules: valid never waits for
ready, and a source keeps valid and data stable until the transfer.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - direction
     - clock
     - function
   * - clk
     - 1
     - in
     -
     - core clock, 1.25 ns
   * - rst_n
     - 1
     - in
     - clk
     - core reset, synchronous, active low
   * - axil_aresetn
     - 1
     - in
     - clk_reg
     - register-domain reset, synchronous, active low
   * - clk_reg_phase
     - 1
     - out
     - clk
     - high in each ``clk`` cycle that ends with a ``clk_reg`` edge
   * - req_valid, req_data, req_ready
     - 1, 96, 1
     - in, in, out
     - clk
     - request issue
   * - rsp_valid, rsp_data, rsp_ready
     - 1, 64, 1
     - in, in, out
     - clk
     - response fragments
   * - cpl_valid, cpl_data, cpl_ready
     - 1, 64, 1
     - out, out, in
     - clk
     - completions
   * - spill_valid, spill_data, spill_ready
     - 1, 128, 1
     - out, out, in
     - clk
     - victim lines and fill requests to the context memory
   * - fill_valid, fill_data, fill_ready
     - 1, 128, 1
     - in, in, out
     - clk
     - lines returned by the context memory
   * - axil_awvalid, axil_awaddr, axil_awready
     - 1, 8, 1
     - in, in, out
     - clk_reg
     - AXI4-Lite write address
   * - axil_wvalid, axil_wdata, axil_wstrb, axil_wready
     - 1, 32, 4, 1
     - in, in, in, out
     - clk_reg
     - AXI4-Lite write data
   * - axil_bvalid, axil_bresp, axil_bready
     - 1, 2, 1
     - out, out, in
     - clk_reg
     - AXI4-Lite write response
   * - axil_arvalid, axil_araddr, axil_arready
     - 1, 8, 1
     - in, in, out
     - clk_reg
     - AXI4-Lite read address
   * - axil_rvalid, axil_rdata, axil_rresp, axil_rready
     - 1, 32, 2, 1
     - out, out, out, in
     - clk_reg
     - AXI4-Lite read data
   * - scan_en, test_mode
     - 1, 1
     - in
     - clk
     - scan shift enable, test mode (both 0 in functional operation)
   * - scan_in, scan_out
     - 12, 12
     - in, out
     - clk
     - scan chains

Field layouts
=============

The transfer ID is 32 bits. The get engine keeps ID[9:0] unique among the
transfers that are outstanding, so ID[9:0] is the request slot and ID[31:10] is
its generation.

.. list-table:: req_data
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - transfer ID
   * - 63:32
     - length in bytes, 1 or more
   * - 79:64
     - fragment count expected
   * - 87:80
     - completion queue
   * - 95:88
     - flags, returned in the completion

.. list-table:: rsp_data
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - transfer ID
   * - 63:32
     - byte count of the fragment

.. list-table:: cpl_data
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - transfer ID
   * - 47:32
     - fragments outstanding: the request's fragment count less the fragments
       applied, modulo 2\ :sup:`16` (0 when the count matched)
   * - 55:48
     - completion queue of the request
   * - 63:56
     - flags of the request

A context line is the 64-bit state of one transfer: bytes remaining in bits
31:0, fragments outstanding in 47:32, completion queue in 55:48 and flags in
63:56. A completion carries bits 63:32 of the line as it stood when bytes
remaining reached zero.

.. list-table:: spill_data
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - transfer ID
   * - 95:32
     - context line (spill), or zero (fill request)
   * - 96
     - kind: 1 for a spilled line, 0 for a fill request
   * - 127:97
     - zero

.. list-table:: fill_data
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - transfer ID
   * - 95:32
     - context line
   * - 96
     - present: 1 when the memory held a spilled line for the ID, 0 when it
       held none (the line field is then ignored)
   * - 127:97
     - ignored

Normal operation
================

Request
   A request is accepted when ``req_valid`` and ``req_ready`` are high. Its
   slot becomes outstanding, and its context line is opened in the bank that
   the hash of its ID selects, with bytes remaining = length, fragments
   outstanding = fragment count, and the completion queue and flags of the
   request.

Fragment
   A fragment whose ID matches an outstanding transfer subtracts its byte count
   from bytes remaining and 1 from fragments outstanding. When bytes remaining
   reaches zero, one completion is sent, the line's way is free for another
   line from then on, and the slot is free again. Its slot
   becomes free for a new request at the 9th ``clk`` edge after the
   completion's handshake on ``cpl_*``. A request for that slot accepted
   earlier may be taken as a duplicate (see Error cases).

Order
   A response fragment that is accepted after the request of its transfer is
   always applied to that transfer, however many cycles separate them,
   including a fragment accepted in the cycle after the request.
   A fragment is checked against its slot as the slot stood at the edge after
   its handshake. A request accepted at an earlier edge counts, and one
   accepted at the same edge or later does not, however long the fragment
   then waits in the block.
   Fragments of one transfer are applied in the order in which they were
   accepted, so a fragment beyond the length that arrived last is the one
   dropped.
   Completions of different transfers leave in an order that the block chooses.
   A transfer's completion leaves only after every fragment accepted before its
   last byte was applied.

Latency
   Without contention, ``cpl_valid`` rises 8 ``clk`` edges after the response
   handshake of the fragment that completes the transfer, counting the
   handshake edge as 0. The bound is 14 edges.

Throughput
   With ``cpl_ready`` high, ``rsp_ready`` stays high while every fragment hits
   one line (one fragment per cycle). With one request in every 16 fragments,
   fragments are accepted in at least 97.7% of cycles, whether they hit one
   line or alternate between two lines of one bank.

Capacity
   The request table holds 1,024 slots. The four banks cache 256 lines each.
   When a bank needs a way for a new line and every way of the set is in use,
   a line chosen by the replacement rule below is spilled on ``spill_*``. A fragment
   whose line is not cached is queued in its bank (MISS_DEPTH entries), and the
   bank sends a fill request for the transfer unless one is pending. The
   memory side returns the line on ``fill_*`` in any order relative to other
   fill requests, and the bank replays the queued fragments after installing
   it. A fill requested for an earlier transfer with the same ID never serves
   a later one.

Replacement
   A line's way within its set is chosen by tree pseudo-LRU. Each set has
   three bits (b0, b1, b2), all 0 after reset. Every fragment that finds its
   line in way w (one dropped for underflow, or one that finds it at zero, included), and every install into
   way w, sets b0 to the inverse of
   w[1], and sets b1 (for ways 0 and 1) or b2 (for ways 2 and 3) to the
   inverse of w[0]. An install takes the lowest-numbered invalid way of the
   set. When all four ways are valid it takes the way that the bits point at:
   the pair of ways 2 and 3 when b0 is 1, else the pair of ways 0 and 1, and
   within the pair the odd way when its bit is 1, else the even way. A locked
   line (one with an update in the pipeline or with fragments waiting to be
   replayed) is passed over: the other pair is taken when the pair pointed at
   has no unlocked way, and the other way of the pair when the one pointed at
   is locked.

Context memory
   The memory side keeps each spilled line by its transfer ID and answers each
   fill request exactly once, with the line (present = 1) or, if it holds none
   for that ID, with present = 0. A line returned with present = 1 is no longer
   held by the memory side. A fill request for an ID always leaves after
   the spill of that ID's line, on the same port, so the memory side must
   answer each fill request from the lines it held when the request arrived
   on ``spill_*``.

Resource collisions
===================

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - fragments of one line in consecutive cycles
     - each fragment sees the result of the one before it, one per cycle
   * - fragments of lines X, Y, X or X, Y, Z, X in one bank
     - every update is applied, one per cycle
   * - request and its first fragment in consecutive cycles
     - the fragment is applied after the line is opened
   * - request and a fragment of its transfer accepted at the same edge, or
       the fragment accepted earlier
     - the fragment is taken as earlier than the request, also when it waits
       in the block for a stalled bank. It is dropped as stale and
       ``STALE_FRAGMENTS`` counts it
   * - fragment of a transfer while its open waits in the bank for a free way
       or a spill credit
     - the bank takes no fragment until the open has left its input buffer,
       so the fragment is applied to the opened line
   * - fragment of a transfer whose fill is in flight, including one looked
       up in the cycle before the fill installs
     - the fragment joins that transfer's replays; one fill request, one line
   * - fill for a line while its fragments stream in
     - every fragment is applied once, at any offset between the two
   * - open into a set whose four ways are locked
     - the open waits until a way unlocks; fills and replays go ahead
   * - request reusing the ID of a finished transfer whose excess fragment,
       accepted while the slot was outstanding, is still in the block
     - the excess fragment is dropped and ``BANK_ERRORS`` counts it, and it
       is never applied to the new transfer. The new transfer's open waits
       until the excess fragment has been looked up and, if it waits for a
       fill, until that fill is answered. Its bank takes no fragment
       meanwhile, and the new transfer's misses send a fill request of their
       own
   * - completions of several banks in one cycle
     - merged one per cycle onto ``cpl_*``, order free
   * - spill of line X and a fill request for X
     - the spill leaves first
   * - ``cpl_ready`` low
     - completions wait in the block; banks then stop taking commands and
       ``rsp_ready`` falls; no completion or update is lost
   * - ``spill_ready`` low
     - spills and fill requests wait; ``fill_ready`` does not depend on it
   * - counter clear and a request, fragment or fill handshake near it
     - a handshake at the ``clk`` edge that completes the CTRL write (AW and
       W), or earlier, is cleared; one at any later ``clk`` edge is counted
   * - two AXI4-Lite writes, or a write and a read
     - served one at a time, writes ahead of reads when both are waiting

Error cases
===========

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - request with length 0
     - accepted and dropped, ``REQ_ERRORS`` counts it
   * - request for a slot that is outstanding (duplicate)
     - accepted and dropped, ``REQ_ERRORS`` counts it, the outstanding
       transfer is unchanged
   * - fragment whose slot is free, or whose generation differs from the
       slot's (stale or unknown)
     - accepted and dropped, ``STALE_FRAGMENTS`` counts it
   * - fragment larger than the bytes remaining (underflow)
     - accepted and dropped in the bank, the line is unchanged,
       ``BANK_ERRORS`` counts it
   * - fragment that finds its line absent at the memory (fill with
       present = 0)
     - dropped, ``BANK_ERRORS`` counts each such fragment
   * - fragment beyond the transfer's length, after its completion
     - dropped, ``STALE_FRAGMENTS`` counts it if its slot was already free when
       it was checked, otherwise ``BANK_ERRORS`` counts it (the bank finds the
       line at zero or absent, and a fill request it causes returns with
       present = 0)
   * - fill for an ID with no pending fill request, or a fill requested before
       a core reset
     - accepted and discarded, ``BANK_ERRORS`` counts it

Registers
=========

Registers are 32 bits wide at byte addresses that are multiples of 4. The
address space is ``axil_awaddr`` and ``axil_araddr`` [7:0], and bits 1:0 are
ignored. A read or write of an unmapped address returns SLVERR (2'b10), reads
zero and changes nothing. Writes to read-only registers are ignored with OKAY.
``axil_wstrb`` selects the bytes written.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00
     - ID
     - RO
     - 0x52434301
     - block identifier
   * - 0x04
     - CTRL
     - RW
     - 0x00000003
     - bit 0 accepts requests, bit 1 accepts fragments; writing 1 to bit 8
       clears every counter (reads 0); every other bit reads 0 and ignores
       writes
   * - 0x08
     - SCRATCH
     - RW
     - 0x00000000
     - no effect
   * - 0x0C
     - STATUS
     - RO
     - 0
     - bits 10:0 number of outstanding requests
   * - 0x10
     - REQUESTS
     - RO
     - 0
     - requests accepted
   * - 0x14
     - FRAGMENTS
     - RO
     - 0
     - fragments accepted
   * - 0x18
     - COMPLETIONS
     - RO
     - 0
     - completions sent
   * - 0x1C
     - STALE_FRAGMENTS
     - RO
     - 0
     - fragments dropped as stale or unknown
   * - 0x20
     - MISSES
     - RO
     - 0
     - fragments queued for a fill, replays excluded
   * - 0x24
     - SPILLS
     - RO
     - 0
     - lines chosen as victims, counted when evicted and before they leave on
       ``spill_*``
   * - 0x28
     - FILLS
     - RO
     - 0
     - fills accepted
   * - 0x2C
     - REQ_ERRORS
     - RO
     - 0
     - requests dropped (length 0, duplicate)
   * - 0x30
     - BANK_ERRORS
     - RO
     - 0
     - fragments and fills dropped by the banks
   * - 0x34
     - HIGH_WATER
     - RO
     - 0
     - bits 10:0 largest number of outstanding requests since the last core
       reset or counter clear, bits 31:11 read 0 (from release 1.1; release 1.0
       answers SLVERR here)

Counters are 32 bits and wrap. They count in the core domain, and a read
returns the value that the register held just before the ``clk_reg`` edge at
which its read address is taken. A request, fragment or fill handshake at
``clk`` edge k is in REQUESTS, FRAGMENTS or FILLS from edge k + 2, so a read
first returns it when its address is taken at edge k + 3. COMPLETIONS counts a
completion from edge k + 2 of its handshake on ``cpl_*``, and REQ_ERRORS a
dropped request from edge k + 4 of its handshake on ``req_*``.
STALE_FRAGMENTS, MISSES, SPILLS and BANK_ERRORS count an event when the request
table or a bank acts on it, which has no fixed delay from a port. STATUS
counts an accepted request from edge k + 2 of its handshake on ``req_*`` and
stops counting its transfer at edge k + 3 of the completion's handshake on
``cpl_*``. A request dropped for length 0 or as a duplicate is never counted
there. A CTRL write with bit 8 set whose AW and W
handshake completes at ``clk_reg`` edge W clears every counter at ``clk`` edge
W + 2, and that clear takes precedence over an increment at the same edge. So
a handshake at edge W or earlier is cleared, and one at edge W + 1 or later is
counted.
HIGH_WATER keeps the peak of the value that STATUS bits 10:0 read. Let S(k)
be the value that a STATUS read would return if its read address were taken at
``clk`` edge k. At every ``clk`` edge k that is neither a reset nor a clear
edge, HIGH_WATER takes the larger of its value and S(k), so a peak that STATUS
can read at edge k is in HIGH_WATER from edge k + 1, and a read at edge R
returns the largest S(k) of the edges since the last reset or clear and before
R. The counter clear of a CTRL write at ``clk_reg`` edge W sets HIGH_WATER to
0 at ``clk`` edge W + 2, and the clear takes precedence over the update at that
edge, so the first value taken after a clear is S(W + 3). A core reset
(``rst_n``) sets it to 0, so a read before any request has been accepted after
the reset ends returns 0. ``axil_aresetn`` alone leaves it, as it leaves the counters.
All 1,024 outstanding requests read 0x400. Writes to HIGH_WATER are ignored
with OKAY, and 0x38 and above answer SLVERR.

With CTRL bit 0 clear, ``req_ready`` stays low. With CTRL bit 1 clear,
``rsp_ready`` stays low. A CTRL write takes effect at the ports within 8
``clk`` cycles of its write response. REQUESTS and FRAGMENTS count every
handshake, dropped ones included, and FILLS counts every fill handshake.

Clocking of the register port
=============================

``clk_reg`` rises on every second rising edge of ``clk``. ``clk_reg_phase``
is high during the ``clk`` cycle that ends with a ``clk_reg`` edge. The
AXI4-Lite master is clocked by ``clk`` and changes its outputs and samples its
inputs only at edges that end a cycle in which ``clk_reg_phase`` is high, so it
runs at the phase of ``clk_reg``. While ``rst_n`` is low, ``clk_reg`` and
``clk_reg_phase`` stop low and the master stops with them. The phase register
takes the core reset through its reset register, so ``clk_reg_phase`` is low
from the second ``clk`` edge that samples ``rst_n`` low, and ``clk_reg`` can
still rise at that edge.

Resets
======

Both resets are synchronous and active low. A handshake may still complete at
the first two edges at which a reset is sampled low, and is then lost in the
reset. A counter clear whose CTRL write completes at the first ``clk_reg`` edge
that samples ``axil_aresetn`` low still clears the counters. From the third
such edge until the logic behind a port leaves reset, every ready and valid
output of that domain is low, so no port accepts a transfer while the logic
behind it is in reset. After release the outputs rise again by the fourth edge
of the domain's clock that samples the reset high (``req_ready`` and
``rsp_ready`` at that fourth edge, ``fill_ready`` at the first).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - rst_n alone
     - 16 ``clk`` cycles
     - clears every transfer, line, queue, credit and counter; ``clk_reg``
       stops and the register domain keeps its state, so an AXI4-Lite
       transaction in progress resumes after release; counters read 0 after
       release
   * - axil_aresetn alone
     - 4 rising edges of ``clk_reg``, with ``rst_n`` high
     - resets the AXI4-Lite slave and the registers to their reset values;
       the core keeps running and uses CTRL's reset value from the next cycle;
       a transaction in progress is abandoned
   * - both
     - 16 ``clk`` cycles for ``rst_n``, then ``axil_aresetn`` until 4 rising
       edges of ``clk_reg`` have passed after ``rst_n`` rises (the first
       ``clk_reg`` edge after a core reset is the third ``clk`` edge that
       samples ``rst_n`` high)
     - power-up: both are asserted together and ``rst_n`` is released first,
       because the register domain takes its reset only while ``clk_reg`` runs

The first request, fragment or fill may be offered in the first cycle after a
reset ends and is accepted when ready is high. At power-up nothing may be
offered on any port until both resets have ended, because CTRL is unknown
until the register domain has taken its reset. The memory side must not return
a fill after ``rst_n`` rises for a fill request sent before it; a bank that
receives one regardless discards it as an unexpected fill if no request for
that ID is pending. The memory side forgets every line it holds when
``rst_n`` is asserted. A core reset loses every outstanding transfer, so the get
engine issues them again, with a new generation (ID[31:10]), or with the same
IDs only once no fragment of the lost transfers can still arrive, because the
block cannot tell such a fragment from one of the new transfer.

Scan
====

In functional operation ``scan_en`` and ``test_mode`` are 0. In shift mode
both are 1 and ``clk`` runs at 100 MHz. ``test_mode`` holds every clock gate
open, so ``clk_reg`` follows ``clk``. The chains are:

.. list-table::
   :header-rows: 1

   * - scan_in / scan_out bits
     - chain
   * - 1:0
     - request table
   * - 3:2, 5:4, 7:6, 9:8
     - banks 0, 1, 2, 3
   * - 10
     - top, ``clk`` registers
   * - 11
     - top, ``clk_reg`` registers

No chain crosses a level. In the RTL the chains are not stitched and
``scan_out`` is driven low.
