=============
Design review
=============

The plan was read against the requirements, and each suspected fault was
worked through as a concrete case, cycle by cycle or number by number, before
it was recorded. Findings 1 to 13 come from the first reading, findings 14 to
17 from a second reading of the revised plan. Every fix below is in the
specification (``doc/plan.rst``) or in the interface specification.

A serious finding loses or corrupts a transfer, hangs a port, or misses a
limit of the specification. A moderate one costs throughput, area or margin,
or holds a hazard that a later step would have exposed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A miss queue of 16 fills at edge k while a spilled line's fragments
       arrive one per cycle. Ready takes two registered boundaries to reach
       the sender, so four or five fragments reach the tag compare with no
       free entry and are dropped, and the transfer never completes.
     - serious
     - Every boundary valid/ready runs on credits with a receiver buffer of
       four. A bank takes a command only while the miss queue has an entry
       for it and for every command between its input buffer and the queue.
     - ``bench test=missq``, a long fill while fragments of the line keep
       coming, every fragment counted, and a mutant on the take condition
       caught (not yet run)
   * - 2
     - An open into a full set must read the victim's tag, which is the only
       copy of its ID, and write its own. One lookup slot cannot do both, and
       writing first loses the victim's spill and fill.
     - serious
     - An install reads the set in its own slot. The new tag waits in a
       one-entry write register until the tag port is free, and lookups
       compare against it. A fragment for the same transfer as the lookup
       before it reuses that lookup.
     - ``bench test=opens``, opens into full sets while fragments
       stream, including an open followed at once by a fragment of its
       transfer, and the Murphi pipeline model (not yet run)
   * - 3
     - Opens waited behind fragments in one command slot. A fragment of T
       passed the slot check and reached the bank before T's open, missed,
       and requested a fill for a line that was never spilled. T never
       completes.
     - serious
     - Opens have their own channel. A slot becomes valid for the slot check
       only when its open has left the request table, and a fragment of a
       stored but unopened slot is held. Banks take opens first.
     - ``bench test=reqfrag``, a request and its first fragment in
       consecutive cycles with the open channel out of credit, and the Murphi
       line model (not yet run)
   * - 4
     - The fill for V writes its tag at edge i, and a fragment of V that read
       the tags at i-1 misses at i. It either waits for a fill that has
       already landed, locking V and a queue entry for good, or requests a
       second fill that installs a second V line.
     - serious
     - A fill stays pending until its last replay has left, and a miss of a
       pending transfer joins its replays, including a miss decided at the
       install edge.
     - ``bench test=fillrace``, a fill returned while fragments of its
       transfer stream, at offsets of 0 to 3 cycles, and the Murphi pipeline
       model (not yet run)
   * - 5
     - With one command per cycle shared by all banks, 1 KiB gets give 17
       commands per 16 fragments, so fragments get 94% of cycles (385 Gb/s)
       against the 97.7% that 400 Gb/s needs.
     - moderate
     - The open channel (finding 3) and the tag write register (finding 2)
       make an open cost one slot in its own bank only, 64 of 65 cycles
       (98.5%) in the one-line case.
     - ``bench test=workload``, FIGURE mixed_one_line_throughput_pct, with
       FIGURE mixed_throughput_pct against a minimum of 97.7 (not yet run)
   * - 6
     - An AXI4-Lite master on the other phase of the 400 MHz clock drives
       inputs that the block captures with 0 ps of margin, and samples the
       block's outputs 1.25 ns late. A core reset released on the other parity moved the phase of
       ``clk_reg`` under a running master.
     - serious
     - The phase register drives the output ``clk_reg_phase``, and the master
       advances only on the edges that it marks. The phase register stops
       only under ``rst_n``, and the master stops with it.
     - ``bench test=reset``, a core reset alone with a register read in
       flight, completed after release, and ``bench test=axil`` (not yet
       run), and the integration notes
   * - 7
     - ``rst_n`` reset the register domain at the core rate. An accepted AR
       or AW lost its response while ``axil_aresetn`` stayed high, and the
       master waited forever.
     - serious
     - ``rst_n`` stops ``clk_reg`` and leaves the register domain's state.
       ``axil_aresetn`` alone resets the register domain, and at power-up
       ``rst_n`` is released first.
     - ``bench test=reset``, each reset alone in mid-traffic, both together,
       an access in the first cycle after each, each cycle of a transfer
       between ``clk`` and ``clk_reg``, a random start state, with the
       AXI4-Lite handshakes checked (not yet run)
   * - 8
     - The partition's reset register delays its reset by one cycle, so a
       ``req_ready`` computed before reset stays high in the first reset
       cycle, and a request is accepted and lost.
     - moderate
     - Each port's ready and valid registers take their reset one stage
       earlier than the logic behind them.
     - a testbench assertion on every port that no handshake completes while
       the logic behind it is in reset, in ``bench test=reset`` and every
       other run (not yet run)
   * - 9
     - A boundary split of 30%, 40% and 30% left nothing for 40 ps of
       uncertainty and 5% derate on about 440 ps of unshared clock path. A
       request table to bank path that met every budget had about -130 ps
       of slack.
     - serious
     - Outputs 25% (312 ps), top 40% (500 ps), inputs 20% (250 ps), with
       15% (188 ps) held back, of which 114 ps are used.
     - the flat timing script at SS in func, reporting the request table to
       bank, bank to merger and fill to bank paths against their split (not
       yet run)
   * - 10
     - The request table region reaches about 2.4 W/mm². With bumps 60 um
       apart, point bumps give about 4% and pads about 2.8%, over the top's
       share.
     - serious
     - One VDD and one VSS bump in every 40 x 40 um tile, each a 16 um pad
       entered as source points on the M9 straps under it, about 1.3% at the
       top. The 3% is split as 0.5% inside each partition and 2.5% at the
       top.
     - the sign-off IR check at every level with those sources (not yet run)
   * - 11
     - ``fill_data`` arrives 680 ps after the clock, and the 155 ps left
       cannot hash, steer and carry 128 bits 250 to 365 um to the west banks.
       A combinational ``fill_ready`` would need 1,400 ps.
     - moderate
     - ``fill_*`` is registered in the east strip, the hash is computed
       there, and ``fill_ready`` comes from a register.
     - flat timing at SS from the fill ports to every bank (not yet run)
   * - 12
     - The top's 8% of cell area is about 115 um². Its SRAM inputs and scan
       take about 6%, and one hold buffer on each of about 460 boundary bits
       adds 2.4%.
     - moderate
     - A partition output holds its value at least 70 ps after its mean
       clock arrival at FF, so the top adds no hold buffers between
       partitions. The top's SRAMs may be clocked up to 30 ps early.
     - the hold-buffer share script at every level and flat hold at FF (not
       yet run)
   * - 13
     - Fragments X1, Y1, X2 in one bank. X2 reads the line SRAM at X1's
       write edge and gets the old word, while the update register already
       holds Y1, so X keeps one fragment's bytes too many. X, Y, Z, X fails
       the same way with the write at E8.
     - serious
     - The line SRAM is written at E7 from the update register, and a
       write-data register keeps that value and its line index one more cycle
       as the second forwarding source. A fragment three or more behind reads
       the SRAM after the write.
     - ``bench test=collide``, X, Y, X and X, Y, Z, X and X, X, Y, X in one
       bank with the completions checked, and the Murphi pipeline model (not
       yet run)
   * - 14
     - An open waits in the bank for a free way or a spill credit
       (``spill_ready`` low, no buffer credit, or four locked ways). Hits
       need no credit and nothing stops fragments, so a fragment of the same
       transfer overtakes the open, misses and requests a fill for a line
       that was never spilled.
     - serious
     - While the open at the head of its buffer cannot proceed, the bank
       takes no fragment. This is decided from flip-flop state before the
       lookup.
     - ``bench test=opens``, an open into a full set held by ``spill_ready``
       low with its first fragment behind it and hits of other lines
       streaming, and the Murphi pipeline model (not yet run)
   * - 15
     - With the completion credits used up, the bank took A (line L), B (last
       fragment of M) and C (line L) back to back. Stalling B at the
       completion output would leave C to forward a stale write-data
       register, losing either B's completion or A's update.
     - serious
     - A command is taken only after reserving a completion credit, which is
       given back if it does not complete, so nothing stalls between the
       lookup and the line write.
     - ``bench test=reqfrag``, that sequence with ``cpl_ready`` held low
       until every credit is used, then released, and ``bench test=collide``
       with ``cpl_ready`` random (not yet run)
   * - 16
     - Fills requested before a core reset are returned after it. The get
       engine issues the transfer again, and the stale fill installs a second
       line for it, so its fragments split between two lines.
     - serious
     - The memory side must not return, after ``rst_n`` rises, a fill
       requested before it. A bank discards any fill for an ID without a
       pending request and counts it in ``BANK_ERRORS``, and a fill with
       present = 0 drops the queued fragments.
     - ``bench test=reset``, an unexpected fill in the first cycle after a
       core reset, and ``bench test=errors``, a fill with present = 0, with
       ``BANK_ERRORS`` and the dropped fragments checked (not yet run)
   * - 17
     - Hits alternate between two lines of one bank, so no fragment reuses a
       lookup and the tag port is never free. Each open needs one tag-port
       cycle to read its set and one to write its tag, 64 of 66 cycles
       (97.0%), under 400 Gb/s.
     - moderate
     - An open into a set with an invalid way writes its tag in its own slot
       without reading the set, which gives 64 of 65 cycles (98.5%).
     - ``bench test=workload``, FIGURE mixed_two_line_throughput_pct, with
       FIGURE mixed_throughput_pct against a minimum of 97.7 (not yet run)
