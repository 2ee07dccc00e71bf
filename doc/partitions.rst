Partition interfaces
====================

Every partition output comes from a register, and every partition input goes
into a register before any logic. The top adds wires, buffers and the steering
of completions and fills, and no register between two partitions. Channels
between partitions run on credits: the receiver's buffer holds as many entries
as the sender's credit counter starts with (rcc_pkg), and the receiver returns
one credit with a one-cycle pulse each time it frees an entry.

Resets
   The top registers ``rst_n`` once (``rst_sync``) and feeds it to every
   partition's ``rst_n`` pin. A partition registers that pin again for its
   logic. A partition's valid, ready and credit output registers take the
   pin's value directly, one stage earlier than the logic behind them.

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
     - spills and fill requests, ``spill_data[96:0]``; the credit counts the
       top's staging entries
   * - buffer_credit
     - 1
     - in
     - one of this bank's spill/fill buffer entries has left on ``spill_*``
   * - event_miss, event_spill, event_error
     - 1 each
     - out
     - one-cycle pulses for the counters

Spill/fill buffer credits
   Each bank owns 16 of the 64 entries of the top's spill/fill buffer
   (BUFFER_CREDITS). A spill or a fill request costs one entry. A fill request
   is sent only while the bank also holds a second entry, reserved for the
   victim that the fill's install may spill; the install uses that entry or
   gives it back. A fill is therefore always installed without waiting on
   ``spill_ready``.

Completion credits
   A bank takes a command or replay into its lookup only after reserving one
   of its CPL_CREDITS completion entries in the top's merger, and gives the
   reservation back when the command does not complete. Nothing stalls
   between lookup and line write.
