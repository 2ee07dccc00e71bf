module rcc_reqtab_response
  import rcc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   port_reset_n,
  input  logic                   enable,

  input  logic                   rsp_valid,
  input  logic [63:0]            rsp_data,
  output logic                   rsp_ready,

  output logic [3:0]             frag_valid,
  output logic [FRAG_W-1:0]      frag_data,
  input  logic [3:0]             frag_credit,

  output logic                   store_read_enable,
  output logic [SLOT_W-1:0]      store_read_slot,
  input  logic [ID_W-SLOT_W-1:0] store_read_generation,
  input  logic                   store_write_enable,
  input  logic [SLOT_W-1:0]      store_write_slot,
  input  logic [ID_W-SLOT_W-1:0] store_write_generation,

  output logic [SLOT_W-1:0]      check_slot,
  output logic [31:0]            lookup_group,
  output logic [31:0]            lookup_member,
  input  logic                   check_slot_valid,
  input  logic                   check_open_pending,

  input  logic                   retire_clear,
  input  logic [1:0]             open_check_bank,
  output logic                   open_check_waits,
  input  logic [1:0]             open_head_bank,
  output logic                   open_head_waits,

  output logic                   event_fragment,
  output logic                   event_stale
);

  localparam int GEN_W = ID_W - SLOT_W;

  logic               input_valid;
  logic [63:0]        input_data;
  logic               skid_valid;
  logic [63:0]        skid_data;
  logic               skid_valid_next;
  logic               head_valid;
  logic [63:0]        head_data;
  logic               head_take;
  logic               input_fresh;
  logic               input_late;
  logic               input_late_next;
  logic               skid_late;
  logic               skid_late_next;
  logic               head_late;

  logic               check_valid;
  logic [63:0]        check_data;
  logic               check_forward;
  logic               check_forward_match;
  logic [GEN_W-1:0]   check_generation;
  logic [HASH_W-1:0]  check_hash;
  logic [1:0]         check_bank;
  logic               generation_match;
  logic               check_rewrite;
  logic               check_hold;
  logic               check_leave;
  logic               check_pass;
  logic               check_late;

  logic [3:0]         credit_return;
  logic [3:0]         credit_available;
  logic [3:0]         send;

  // E0: input register, with a skid register behind it so that ready comes from a register
  assign head_valid = skid_valid | input_valid;
  assign head_data = skid_valid ? skid_data : input_data;
  assign head_take = head_valid & !check_hold;

  assign skid_valid_next = skid_valid ? !head_take : rsp_ready & input_valid & !head_take;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (rsp_ready) begin
        input_valid <= rsp_valid;
      end else if (!skid_valid && head_take) begin
        input_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_ready) begin
      input_data <= rsp_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= input_data;
    end
  end

  // A fragment is checked against its slot as it stood one edge after its handshake. A slot set
  // later, while the fragment waits here or in the check stage, can only come from a request
  // accepted at or after that handshake, so the fragment is marked late and dropped as stale.
  assign input_late_next = input_late | (!input_fresh & store_write_enable & (store_write_slot == input_data[SLOT_W-1:0]));
  assign skid_late_next = skid_late | (store_write_enable & (store_write_slot == skid_data[SLOT_W-1:0]));
  assign head_late = skid_valid ? skid_late_next : input_late_next;

  always_ff @(posedge clk) begin
    if (rsp_ready) begin
      input_fresh <= 1'b1;
      input_late <= 1'b0;
    end else begin
      input_fresh <= 1'b0;
      input_late <= input_late_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_late <= input_late_next;
    end else begin
      skid_late <= skid_late_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      rsp_ready <= 1'b0;
    end else begin
      rsp_ready <= enable & !skid_valid_next;
    end
  end

  // E1: request-store read
  assign store_read_enable = head_take;
  assign store_read_slot = head_data[SLOT_W-1:0];

  // The store returns the old word when it is read at its write edge, and a held fragment does
  // not read it again, so the check stage keeps its own copy of the generation comparison.
  assign check_slot = check_data[SLOT_W-1:0];
  assign check_generation = check_data[ID_W-1:SLOT_W];
  assign check_rewrite = store_write_enable && store_write_slot == check_slot;
  assign generation_match = check_forward ? check_forward_match : store_read_generation == check_generation;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= head_take | check_hold;
    end
  end

  // The slot valid lookup gets the slot predecoded in registers of its own, which keeps its
  // large fanout off the hold path.
  always_ff @(posedge clk) begin
    if (head_take) begin
      check_data <= head_data;
      check_hash <= id_hash(head_data[ID_W-1:0]);
      lookup_group <= 32'(1) << head_data[SLOT_W-1:SLOT_W/2];
      lookup_member <= 32'(1) << head_data[SLOT_W/2-1:0];
      check_forward <= store_write_enable && store_write_slot == head_data[SLOT_W-1:0];
      check_forward_match <= store_write_generation == head_data[ID_W-1:SLOT_W];
      check_late <= head_late;
    end else if (check_hold) begin
      check_late <= check_late | check_rewrite;
      check_forward <= 1'b1;
      check_forward_match <= check_rewrite ? store_write_generation == check_generation : generation_match;
    end
  end

  // slot check and hash
  assign check_bank = check_hash[1:0];
  assign check_hold = check_valid & (check_open_pending | !credit_available[check_bank]);
  assign check_leave = check_valid & !check_hold;
  assign check_pass = check_slot_valid & generation_match & !check_late;
  assign send = check_leave && check_pass ? 4'(1) << check_bank : '0;

  // fragment credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= frag_credit;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_credit
    rcc_reqtab_credit_counter #(
      .CREDITS(CMD_CREDITS)
    ) u_credit (
      .clk(clk),
      .reset_n(reset_n),
      .credit_return(credit_return[b]),
      .credit_take(send[b]),
      .available(credit_available[b])
    );
  end

  // fragments in flight at the last retire
  // An excess fragment of a transfer passes the slot check until its slot is retired, and can then wait in
  // its bank's input buffer for a completion credit, which an open does not need. So every bank counts the
  // fragments sent to it and not yet taken, and at a retire each bank keeps that count as the fragments
  // that may belong to the retired slot. A bank returns a credit when it takes a fragment, in the order
  // sent, so an open to that bank waits until those fragments have been taken and never passes one.
  localparam int FLIGHT_W = $clog2(CMD_CREDITS + 1);

  logic [FLIGHT_W-1:0] in_flight [4];
  logic [FLIGHT_W-1:0] in_flight_next [4];
  logic [FLIGHT_W-1:0] retired_flight [4];

  for (genvar b = 0; b < 4; b++) begin : g_flight
    assign in_flight_next[b] = in_flight[b] + FLIGHT_W'(send[b]) - FLIGHT_W'(credit_return[b]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        in_flight[b] <= '0;
        retired_flight[b] <= '0;
      end else begin
        in_flight[b] <= in_flight_next[b];
        if (retire_clear) begin
          retired_flight[b] <= in_flight_next[b];
        end else if (credit_return[b] && retired_flight[b] != '0) begin
          retired_flight[b] <= retired_flight[b] - 1'b1;
        end
      end
    end
  end

  assign open_check_waits = retired_flight[open_check_bank] != '0;
  assign open_head_waits = retired_flight[open_head_bank] != '0;

  // E2: fragment channel output register
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      frag_valid <= '0;
    end else begin
      frag_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    frag_data <= {check_hash, check_data};
  end

  // counter events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_fragment <= 1'b0;
      event_stale <= 1'b0;
    end else begin
      event_fragment <= rsp_valid & rsp_ready;
      event_stale <= check_leave & !check_pass;
    end
  end

endmodule
