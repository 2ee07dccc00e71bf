=====================
Protocol model checks
=====================

The line protocol of the banks is checked with two Murphi models in
``model/``, built with Rumur. ``line_protocol.m`` follows the messages that
move a context line between the request table, one bank and the context
memory. ``bank_pipeline.m`` steps one bank cycle by cycle, from its input
buffers through the tag lookup, the line read, the update register and the
line write. Both models hold every transfer in one set of one bank, so every
request collides with every other one.

Every model state carries observers that are not part of the design: which
transfers were opened and completed, the bytes and fragments applied to each,
and which transfer owns each way. The properties below compare the design
state with them.

Line protocol model
===================

The model contains these agents and messages:

- the get engine and the network, which issue a request for each transfer,
  then fragments whose byte counts add up to exactly the length (one fragment
  of 2 bytes or two of 1 byte), and at most one excess fragment of 1 byte after
  the last one
- the request table, with its slot states (idle, stored, opened, free), its
  response register, the rule that a fragment of a stored but unopened slot is
  held until the open has left, the dropping of stale fragments, and retire
- the open and fragment channels, each a queue into the bank
- the bank, with its ways (valid bit, tag, line), LRU, miss queue, pending
  fills, spill/fill buffer credits with the reservation for the victim of a
  fill, and completion credits
- the spill/fill buffer and ``spill_*``, in order, the context memory, which
  stores spilled lines and answers every fill request once, in any order, with
  present = 1 or present = 0, and the fill path into the bank
- the completion merger and ``cpl_*``, whose acceptance retires the slot
- one stray fill with present = 0 for a completed transfer, which stands for
  a fill requested before a core reset

A bank step takes one whole message. Replays go ahead of opens, opens go ahead
of fragments, and a waiting open stops the fragment channel. An open waits for
an unlocked way and, when it must evict, for a free buffer entry. A message
that the receiving state does not expect stops the check with an error.

.. list-table:: Line protocol model size
   :header-rows: 1

   * - item
     - size
   * - transfers (scalarset, symmetry reduced)
     - 3
   * - banks, sets, ways
     - 1, 1, 2
   * - miss queue entries
     - 2
   * - spill/fill buffer entries of the bank
     - 2
   * - completion entries
     - 2
   * - open and fragment channel depth
     - 2 each
   * - fill path depth
     - 2
   * - length, fragment count of every request
     - 2 bytes, 3

The model leaves out the pipeline timing, the hash (all IDs meet in one set),
slot reuse with a new generation or with the same ID (the bank's open wait
for a reissued ID is tested by the bench's ``errors`` run), the core reset
(apart from the stray fill),
fragments that underflow a live line, the event counters and the register
block. Retire follows the acceptance of the completion at once instead of
within 8 cycles. The two collisions that need more transfers at this size (an
open that waits for a locked set, and a fill that waits for an unlocked way)
are reached in the pipeline model instead.

Bank pipeline model
===================

The clock rule computes the next state of every register of the bank from
the present state, in the stages of the response path:

.. list-table:: Pipeline registers
   :header-rows: 1

   * - edge
     - register in the model
     - what happens at the edge
   * - E3
     - open, fragment and fill input buffers
     - a command is taken: replays first, then a fill that installs, then an
       open, then a fragment
   * - E4
     - tag stage
     - tag SRAM read, or reuse of the previous lookup, or the tag write of an
       open into a free way; an install sets its line valid bit, LRU and lock
   * - E5
     - line read stage
     - compare result registered, line SRAM read (old word at a write edge),
       miss queue entry written, tag write register loaded by an install
   * - E6
     - update register
     - forwarding from the update register, then from the write-data
       register, then the SRAM word; subtraction and zero test; a victim line
       leaves on the spill channel; the line valid bit of a completed line
       is cleared
   * - E7
     - write-data register, completion output
     - line SRAM write, completion into the merger

The tables are the ones of the bank: a single-port tag SRAM with its one-entry
tag write register, line valid bits, LRU, locks (a command in E4 to E6 on the
line, or queued replays of its transfer), a two-port line SRAM, the update and
write-data registers, the miss queue, the pending fills, spill/fill buffer
credits with the reservation of a fill request, and completion credits. The
stalls are the stated ones: the open wait, no fragment while an open waits,
the miss queue admission rule for opens and fragments, the completion entry
reservation, the buffer credits, and the tag write register rule (below).
The request table, the context memory and ``cpl_*`` act between clock edges
and may wait any number of cycles. With two ways the replacement rule of the interface
specification reduces to one LRU bit per set, which both models use.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - item
     - ``bank_pipeline``
     - ``bank_pipeline_installs``
   * - transfers
     - 3
     - 4
   * - length and fragments
     - 2 bytes, 2 + 0 or 1 + 1, one excess byte
     - 1 byte, one fragment, one excess byte
   * - ways, miss queue, buffer entries
     - 2, 2, 2
     - 2, 2, 2
   * - completion entries
     - 4
     - 4
   * - input buffers (open, fragment, fill)
     - 2 each
     - 2 each

The first size checks the line data path (X, Y, X and X, Y, Z, X
forwarding, victim reads, fills during fragment streams). The second has the four lines
that two evicting installs into a full set of two ways need. Four transfers
of 2 bytes each run past five minutes and are not part of the check. The
completion entries are set to 4 so that they never throttle the three stages.
With 2 they hide one of the faults below.

The model leaves out the set index and the hash, the request table itself (it
is replaced by a source that puts an open into the bank's open buffer no later
than the first fragment of that transfer), the credit return latency of the
channels (a source sends when the buffer has room), the top's spill staging
entries (folded into the bank's buffer entries), the other banks, and reset.

Properties
==========

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - An opened transfer that has not completed has exactly one line, counted
       over the valid ways, evicting installs in flight, the spill/fill
       buffer, the memory and the fills in flight. Any other transfer has
       none.
   * - data
     - Every line has bytes remaining = length - bytes applied and fragments
       outstanding = count - fragments applied. In the pipeline this is
       checked on the value that each hit, victim and install uses in E5 to E6,
       after forwarding. The completion carries count - fragments applied.
   * - order
     - The bank never takes a fragment before its open, no fragment is
       applied after the completion, a completion leaves only when every byte
       of the length has been applied, and each transfer completes once.
   * - tag path
     - Every compare names the way that the observers hold for the transfer,
       and a victim's tag is its owner's ID.
   * - credits
     - Buffer and completion credits are conserved.
   * - unexpected messages
     - A fill without a pending request (except the stray fill), a fill with
       present = 0 for a live transfer, a fill of a cached line, a second fill
       request, a spill of a line the memory holds, a second open, a retire of
       a slot that is not outstanding, and a replay that misses a live line
       are errors.
   * - deadlock
     - From every reachable state a state can be reached in which every
       transfer whose bytes were all sent has had its completion accepted, and
       one in which the bank is drained (queues and buffers empty, no pending
       fill, tag write register empty).

The collisions are written as covers, and a cover that is never reached fails
the run. They include the install-edge miss, a fragment that reuses the
previous lookup, both forwarding sources, a lookup answered by the tag write
register, evicting opens and fills, the open wait for a way and for a buffer
entry, a fill waiting for an unlocked way, the miss queue admission stop,
fills with present = 0, stale and excess fragments, and completion
back-pressure. ``open waits for a
spill credit`` and ``install waits for the tag write register`` need four
transfers and are taken out of the three-transfer run.

Results
=======

``make model`` runs ``model/run.sh``, which generates each checker with
``rumur --threads 4 --deadlock-detection off``, compiles it with
``cc -O2 -mcx16``, and fails on any error, unreached cover or run over
300 s. Build products and logs are written to
``/var/cache/erythrite-rcc/model_build``.

.. list-table:: Results of model/run.sh
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time (4 threads)
     - result
   * - ``line_protocol``
     - 2,411,831
     - 10,342,355
     - 61 s
     - pass
   * - ``bank_pipeline``
     - 1,309,084
     - 3,469,737
     - 33 s
     - pass
   * - ``bank_pipeline_installs``
     - 1,229,262
     - 3,640,441
     - 41 s
     - pass

The times include the liveness check after the state search. The runs pass
with the rule changes of the next section, which the models contain.

Counterexamples and rule changes
================================

Each counterexample below was found with the rules as the specification
states them. Port-level sequences for the testbench use transfer IDs that
hash to one bank and one set. The block has four ways, so four live
transfers fill a set where the models use two.

Replay that misses after its transfer completed
-----------------------------------------------

Found by ``line_protocol``. Line X is spilled. A fragment of 2 bytes and an
excess fragment of 1 byte for X both miss and queue behind one fill. The fill
returns with present = 1, the first replay completes X and frees the line,
and the excess replay misses. As a miss of a pending transfer it joins its own
replays, so it replays and misses forever, and since replays go ahead of new
input the bank never takes another fragment.

Rule change: a replay that misses is dropped and counted in ``BANK_ERRORS``.
Its line is locked while it has queued replays, so only the completion of its
own transfer can have freed it. The pending fill still ends with its last
replay. The models also end a fill with present = 0 this way (its queued
fragments leave as replays that miss), which covers a miss decided at the edge
the fill is taken.

Testbench case:

#. Request X (length 2, fragment count 3) and four more transfers for X's set,
   each with a first fragment that leaves it live, so that X is spilled.
#. After X's spill on ``spill_*``, hold the fill. Send a 2-byte fragment for X
   and then a 1-byte fragment for X in the next cycle.
#. Expect one fill request for X, then return X's line with present = 1.
#. Expect one completion for X with fragments outstanding 2, ``BANK_ERRORS``
   up by 1, no second fill request for X, and ``rsp_ready`` high. Complete the
   other transfers and check their completions.

Two evicting installs in consecutive slots
------------------------------------------

Found by ``bank_pipeline_installs``. Transfers A and B fill the set. Open C
evicts A and reads the set at E4. Open D is taken in the next slot and
evicts B. At that point the tag write register is still empty, because C's
tag enters it at the same edge at which D reads the set. A fragment lookup is
taken in the slot after D, so the tag port is never free, and at D's E5 the
register still holds C's tag. D's tag overwrites it, and C's lookups then
compare against A's old tag.

The rule "an install that finds the tag write register occupied first writes
that entry, in a slot of its own" misses this case. Rule change: the register
counts as occupied from the edge at which an install that will load it enters
the tag stage, for every install that itself loads the register (an evicting
open or any fill). An open into a free way writes another way and need not
wait.

Testbench case:

#. Request A1 to A4 for one set and send one 1-byte fragment of each (lengths
   of 4 bytes keep them live).
#. Request C and D for the same set in consecutive cycles.
#. From the cycle after D, send one fragment every cycle to that bank,
   never two of one transfer in a row (for example A3, A4, C, D in turn),
   until every transfer is complete.
#. Expect two spills with the victims' IDs and lines, one fill request per
   victim that later misses, one completion per transfer with the right
   count, and no ``BANK_ERRORS``. Repeat with 1 to 3 idle cycles between C
   and D.

Open into a freed way while the register holds that way's old tag
-----------------------------------------------------------------

Found by ``bank_pipeline_installs`` with the register rule limited to evicting
installs. A and B fill the set. Open C evicts A and leaves its tag in the
register. Lookups keep the tag port busy, C's only fragment completes C and
clears its valid bit, and open D takes C's freed way and writes its tag into
the SRAM in its own slot. The register still names C for that way, so C's
excess fragment hits D's line, and once the register drains the SRAM names C
there and D's fragments miss. D then never completes. The register rule of
the specification, applied to every install, prevents this. The case stays in
the testbench.

Testbench case:

#. Fill one set with A1 to A4 as above.
#. Request C (length 1) for the set. From the next cycle send one fragment
   every cycle, never two of one transfer in a row, with C's 1-byte fragment
   among them.
#. Hold ``cpl_ready`` low so that C's slot stays outstanding. Right after C's
   completion is offered on ``cpl_*``, request D for the set, then send a
   1-byte excess fragment for C and D's fragments while the stream goes on.
#. Expect one completion each for C and D with the right counts,
   ``BANK_ERRORS`` up by 1 for C's excess fragment, and no fill request for D.

Fill that waits for a miss queue entry
--------------------------------------

Found by a run of ``bank_pipeline`` in which the miss queue admission rule
also holds fills. With the queue full of fragments that wait for one fill,
the fill is never taken and both liveness properties fail. The models exempt
fills and replays from the rule. This is covered by the testbench case that
fills the miss queue of one bank behind a long fill latency.

Decisions not stated by the specification
=========================================

The models take these decisions, and the RTL must match them or be checked
again:

- A line's valid bit is cleared when its bytes remaining reach zero (E6), so
  a later fragment of the transfer misses and ends with a fill with
  present = 0. A fragment that reuses the lookup of the completing fragment
  hits the completed line, underflows and is dropped instead. Both count in
  ``BANK_ERRORS``.
- The context memory forgets a line when it returns it with present = 1. If
  it kept a copy, an excess fragment would bring back a stale line.
- Replays of one transfer leave in queue order, but a replay waits only for
  its own transfer's fill. A strict FIFO miss queue deadlocks when its head
  waits for a fill whose set is locked by the replays queued behind it.
- Fills with present = 0 and fills without a pending request do not use a
  lookup slot. A fill that must install waits while every way of its set is
  locked, and opens and fragments go on meanwhile.
- An install chooses its way when it is taken from its buffer, from the valid
  bits, LRU and locks. The lock includes the compare result of the lookup
  taken in the previous slot. An install must never evict the line that this
  lookup hits, so an RTL that decides from flip-flops alone must count that
  lookup as locking every way it may hit.
- A victim's tag comes from the install's set read, with the tag write
  register in place of the SRAM word of its way. The victim line is read at E5
  with the same forwarding as a fragment and leaves on the spill channel at
  E6.
- The tag write register drains at an edge where no command reads or writes
  the tag SRAM (no command taken, or a fragment that reuses the previous
  lookup).
- A fragment or replay reuses the previous lookup when the command taken in
  the previous slot has the same transfer ID, whatever its kind. The RTL also
  reuses the lookup of two slots before, which the models leave out, so that
  rule has not been model-checked; the bench covers it (``+test=workload``,
  full-bank windows, and every other run).
- Every command reserves a completion entry when it is taken (opens and fills
  included). A miss returns it at E5, and a command that does not complete
  returns it at E6.
- At most one fill request leaves per cycle, in a cycle without a victim
  spill, for the oldest waiting transfer, and only with two free buffer
  entries.
