=============
Design review
=============

The plan was read against the requirements, and each suspected fault was
worked through as a concrete case, cycle by cycle or number by number, before
it was recorded. Findings 1 to 13 come from the first reading and findings 14
to 17 from a second reading of the revised plan. Findings 18 to 20 are the
counterexamples of the Murphi models, which the protocol model checks
document describes. Findings 22 to 24 were found at the ports of release
1.1 and repaired in the RTL of release 1.2. Every fix is in the specification (``doc/plan.rst``) or in
the interface specification, and the fix column says where the RTL builds it
differently.

A serious finding loses or corrupts a transfer, hangs a port, or misses a
limit of the specification. A moderate one costs throughput, area or margin,
or holds a hazard that a later step would have exposed.

Testbench runs are named by their plusarg. All of them except ``+test=model``
passed in ``signoff run signoff/rcc_top.toml --only
lock,design,bench,mutants,coverage``, together with the coverage and mutant
checks. ``+test=model`` holds the port-level cases of the three counterexamples
(23 variants) and was added after that run. ``make model`` runs the Murphi
models, and its three runs pass.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A miss queue of 16 fills while a spilled line's fragments arrive one
       per cycle. Ready takes two registered boundaries to reach the sender,
       so four or five fragments reach the tag compare with no free entry and
       are dropped, and the transfer never completes.
     - serious
     - Every boundary valid/ready runs on credits with a receiver buffer of
       four. A bank takes a fragment only while the miss queue has an entry
       for it and for every fragment in E4 and E5.
     - ``+test=missq`` (a long fill while fragments of the line keep coming,
       every fragment counted), sign-off mutants
   * - 2
     - An open into a full set must read the victim's tag, which is the only
       copy of its ID, and write its own. One lookup slot cannot do both, and
       writing first loses the victim's spill and fill.
     - serious
     - An install into a full set reads only its victim's way and leaves its
       tag in a one-entry write register, which lookups compare against. A
       fragment whose transfer is that of the lookup or install just before
       it reuses that result.
     - ``+test=opens`` (opens into a full set while a line streams, each
       followed by its own fragment), ``make model``
   * - 3
     - Opens waited behind fragments in one command slot. A fragment of T
       passed the slot check and reached the bank before T's open, missed,
       and requested a fill for a line that was never spilled.
     - serious
     - Opens have their own channel. A fragment whose slot has an open
       waiting in the request table's open queue is held. Banks take opens
       first.
     - ``+test=reqfrag`` (requests into one bank, each followed in the next
       cycle by its first fragment), ``make model``
   * - 4
     - The fill for V writes its tag at edge i, and a fragment of V that read
       the tags at i-1 misses at i. It either waits for a fill that has
       already landed or requests a second fill that installs a second V line.
     - serious
     - A fill stays pending until its last replay has left, and a miss of a
       pending transfer joins its replays, including a miss decided at the
       install edge.
     - ``+test=fillrace`` (the fill at offsets of -4 to 10 cycles against a
       stream of the line's fragments), ``make model``
   * - 5
     - With one command per cycle shared by all banks, 1 KiB gets give 17
       commands per 16 fragments, so fragments get 94% of cycles (385 Gb/s)
       against the 97.7% that 400 Gb/s needs.
     - moderate
     - The open channel (3) and the tag write register (2) make an open cost
       one slot in its own bank only.
     - ``+test=workload``, FIGURE mixed_one_line_throughput_pct 98.4, FIGURE
       mixed_throughput_pct 98.4 against 97.7
   * - 6
     - An AXI4-Lite master on the other phase of the 400 MHz clock drives
       inputs that the block captures with 0 ps of margin, and samples its
       outputs 1.25 ns late. A core reset released on the other parity moved
       the phase of ``clk_reg`` under a running master.
     - serious
     - The phase register drives ``clk_reg_phase``, and the master advances
       only on the edges that it marks. The phase register stops only under
       ``rst_n``, and the master stops with it.
     - ``+test=reset`` (a core reset with a register read in flight),
       ``+test=axil``
   * - 7
     - ``rst_n`` reset the register domain at the core rate. An accepted AR or
       AW lost its response while ``axil_aresetn`` stayed high, and the master
       waited forever.
     - serious
     - ``rst_n`` stops ``clk_reg`` and leaves the register domain's state.
       ``axil_aresetn`` alone resets the register domain, and at power-up
       ``rst_n`` is released first.
     - ``+test=reset`` (each reset alone in mid-traffic, both at their
       minimum lengths, ``rst_n`` in each cycle of a register access, power-up
       from random inputs), the AXI4-Lite checker in every run
   * - 8
     - The partition's reset register delays its reset by one cycle, so a
       ``req_ready`` computed before reset stays high in the first reset
       cycle, and a request is accepted and lost.
     - moderate
     - Each port's ready and valid registers take their reset one stage
       earlier than the logic behind them.
     - the reset checker of the testbench in every run, ``+test=reset``
   * - 9
     - A boundary split of 30%, 40% and 30% left nothing for 40 ps of
       uncertainty and 5% derate on about 440 ps of unshared clock path. A
       request table to bank path that met every budget had about -130 ps of
       slack.
     - serious
     - Outputs 25% (312 ps), top 40% (500 ps), inputs 20% (250 ps), with 15%
       (188 ps) held back, of which 114 ps are used. The partition
       constraints carry the split.
     - placement timing at SS with ideal clocks (``runs/runs.csv``: bank
       -3.0 ps, request table and top 0 ps). Flat timing not yet run.
   * - 10
     - The request table region reaches about 2.4 W/mm². With bumps 60 um
       apart, point bumps give about 4% and pads about 2.8%, over the top's
       share.
     - serious
     - One VDD and one VSS bump in every 40 x 40 um tile, each a 16 um pad
       entered as source points on the M9 straps under it, about 1.2% at the
       top. The 3% is split as 0.5% inside each partition and 2.5% at the
       top. The top grid has M7 straps between M6 and M8
       (``runs/top_pdn_1.rst``).
     - IR drop not yet run
   * - 11
     - ``fill_data`` arrives 680 ps after the clock, and the 155 ps left
       cannot hash, steer and carry 128 bits 250 to 365 um to the west banks.
       A combinational ``fill_ready`` would need 1,400 ps.
     - moderate
     - ``fill_*`` is registered in the east strip, the hash is computed
       there, and ``fill_ready`` comes from a register.
     - top placement timing at SS with ideal clocks, slack +3.3 ps
       (top_placed_3). Flat timing not yet run.
   * - 12
     - The top's 8% of cell area was about 115 um². Its SRAM inputs and scan
       take about 6%, and one hold buffer on each of about 460 boundary bits
       adds 2.4%.
     - moderate
     - A partition output holds its value at least 70 ps after its mean
       clock arrival at FF, so the top adds no hold buffers between
       partitions. The top's SRAMs may be clocked up to 30 ps early. At
       placement the top's allowance is 8% of 2,692 um², 215 um².
     - hold-buffer share and flat hold at FF not yet run
   * - 13
     - Fragments X1, Y1, X2 in one bank. X2 reads the line SRAM at X1's write
       edge and gets the old word, while the update register already holds
       Y1, so X keeps one fragment's bytes too many. X, Y, Z, X fails the same
       way with the write at E8.
     - serious
     - The line SRAM is written at E7 from the update register, and a
       write-data register keeps that value and its line index one more cycle
       as the second forwarding source.
     - ``+test=collide`` (X, Y, X and X, Y, Z, X and X, X, Y, X in every bank,
       with and without ``cpl_ready``), ``make model``
   * - 14
     - An open waits in the bank for a free way or a spill credit. Hits need
       no credit, so a fragment of the same transfer overtakes the open,
       misses and requests a fill for a line that was never spilled.
     - serious
     - The bank takes no fragment while any open waits in its open buffer.
     - ``+test=opens`` (four locked ways, and ``spill_ready`` low until an
       open waits for a buffer credit), ``make model``
   * - 15
     - With the completion credits used up, the bank took A (line L), B (last
       fragment of M) and C (line L) back to back. Stalling B at the
       completion output would leave C to forward a stale write-data
       register.
     - serious
     - A fragment or replay is selected only after reserving a completion
       entry, which is given back if it does not complete. Opens and fills
       never complete and reserve none.
     - ``+test=reqfrag`` (banks held by ``cpl_ready`` low),
       ``+test=collide`` (``cpl_ready`` random)
   * - 16
     - Fills requested before a core reset are returned after it. The get
       engine issues the transfer again, and the stale fill installs a second
       line for it.
     - serious
     - The memory side must not return such a fill. A bank discards any fill
       for an ID without a pending request and counts it in ``BANK_ERRORS``,
       and a fill with present = 0 drops the queued fragments.
     - ``+test=reset`` (an unexpected fill in the first cycle after a core
       reset), ``+test=errors`` (fills nobody asked for, present = 0)
   * - 17
     - Hits alternate between two lines of one bank, so the tag port is never
       free. An open that needs one tag cycle to read its set and one to write
       its tag gives 64 of 66 cycles (97.0%).
     - moderate
     - An install into a set with an invalid way writes its tag in its own
       slot without reading the set, and one into a full set reads only its
       victim's way.
     - ``+test=workload``, FIGURE mixed_two_line_throughput_pct 98.9
   * - 18
     - An excess fragment of X queues behind X's fill with the last one. The
       first replay completes X and frees its line, the excess replay misses,
       joins its own replays and misses forever, and replays keep the bank
       from taking any fragment.
     - serious
     - A replay that misses is dropped and counted in ``BANK_ERRORS``.
       Replays of one transfer leave in arrival order.
     - ``+test=model`` (at eight fill offsets, and with the last completion
       entry in use), ``make model`` (line_protocol)
   * - 19
     - Opens C and D evict A and B in consecutive slots while fragments keep
       the tag port busy. C's tag was not yet in the write register when D
       was selected, D's tag overwrote it, and C's lookups compared against
       A's old tag.
     - serious
     - An install loads the write register at the edge at which it enters the
       tag stage, so the next install sees it occupied. An install whose
       victim way is held by the register for another set leaves its slot
       empty while the register drains.
     - ``+test=model`` (0 to 3 idle cycles between C and D),
       ``make model`` (bank_pipeline_installs)
   * - 20
     - C evicts A and leaves its tag in the write register. C completes and
       frees its way, and D installs into that way while the register still
       names C. C's excess fragment hits D's line, and D's fragments later
       miss, so D never completes.
     - serious
     - The models apply the register rule to every install. The RTL instead
       clears the register when an install into an invalid way writes the
       set and way that it names.
     - ``+test=model`` (three delays of D), ``make model``
       (bank_pipeline_installs)
   * - 21
     - In a full bank every set's replacement bits point at one way, so each
       open evicts and leaves its tag in the write register. Two alternating
       lines reuse no lookup, every fragment reads all four tag macros, the
       register never drains, and the next open waits behind it: 97.2 to
       97.6% against 97.7%.
     - serious
     - A fragment also reuses the lookup of two slots before, unless an
       install, eviction or completion touched that set or line since, so the
       macros are free and the register drains. 98.3 to 98.5% in all four
       banks. The Murphi models do not include this reuse.
     - ``+test=workload`` (full-bank windows in every bank)
   * - 22
     - Bank 2 stops taking fragments (twelve completions wait on a low
       ``cpl_ready``, or its miss queue is full behind a held fill), so the
       request table has no fragment credit for it. A request and a fragment
       of its transfer are taken at one edge, or the fragment up to 4 edges
       earlier. The fragment waits in the request table, reads the slot when
       it leaves, and is applied to the request instead of being dropped as
       stale.
     - serious
     - The response input, skid and check registers each carry a late bit,
       set when the fragment's slot is written after the edge that follows
       its handshake. A late fragment fails the slot check.
     - ``+test=reqfrag`` (both stalls, offsets 0 to 4 and one fragment
       ahead, with controls at -1 and -2 and without a stall)
   * - 23
     - An excess fragment of a finished transfer X misses and its fill
       request is answered with present = 0 only 900 cycles later. X is
       issued again with the same ID, its new line is spilled, and its
       fragment misses. The miss joins the old list by ID, sends no fill
       request, and is dropped with it, so the new X never completes.
     - serious
     - An open waits in its bank while a miss of its slot is queued, staged
       for replay, being entered or a fragment of it is in the lookup stage.
       Fills and replays go ahead, so the wait ends when the old fill is
       answered, and the new transfer's miss sends its own fill request.
     - ``+test=errors`` (directed sequence with port order checks, and the
       reference model's ``reissue`` case)
   * - 24
     - Bank 2 has no completion credit, so an excess fragment F of a finished
       transfer X, accepted while X's slot was still outstanding, waits in the
       bank's fragment buffer. X's completion is taken, X is issued again,
       and its open is taken ahead of F, since an open needs no completion
       credit. F then hits the new line, and the new X's own fragment
       underflows, so the new X never completes.
     - serious
     - At every retire the request table keeps, for each bank, the number of
       fragments sent to it and not yet taken, and counts it down as their
       credits return. An open waits until that count of its bank is zero.
     - ``+test=errors`` (the sequence with F held behind a completion credit,
       F of 4 bytes and of the new length)
