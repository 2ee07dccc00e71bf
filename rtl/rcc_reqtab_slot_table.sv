module rcc_reqtab_slot_table
  import rcc_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              set_enable,
  input  logic [SLOT_W-1:0] set_slot,
  input  logic              clear_enable,
  input  logic [SLOT_W-1:0] clear_slot,
  output logic              clear_hit,
  input  logic [SLOT_W-1:0] request_slot,
  output logic              request_busy,
  input  logic [31:0]       fragment_group,
  input  logic [31:0]       fragment_member,
  output logic              fragment_valid
);

  localparam int SLOTS = 1 << SLOT_W;
  localparam int GROUP_W = SLOT_W / 2;
  localparam int GROUPS = 1 << GROUP_W;
  localparam int MEMBERS = 1 << (SLOT_W - GROUP_W);

  logic [SLOTS-1:0]   slot_valid;
  logic [GROUPS-1:0]  set_group;
  logic [MEMBERS-1:0] set_member;
  logic [GROUPS-1:0]  clear_group;
  logic [MEMBERS-1:0] clear_member;
  logic [SLOTS-1:0]   slot_set;
  logic [SLOTS-1:0]   slot_clear;
  logic [GROUPS-1:0]  fragment_hit;

  // predecoded set and clear strobes
  always_comb begin
    for (int i = 0; i < GROUPS; i++) begin
      set_group[i] = set_enable && (set_slot[SLOT_W-1:SLOT_W-GROUP_W] == GROUP_W'(i));
      clear_group[i] = clear_enable && (clear_slot[SLOT_W-1:SLOT_W-GROUP_W] == GROUP_W'(i));
    end
    for (int j = 0; j < MEMBERS; j++) begin
      set_member[j] = set_slot[SLOT_W-GROUP_W-1:0] == (SLOT_W - GROUP_W)'(j);
      clear_member[j] = clear_slot[SLOT_W-GROUP_W-1:0] == (SLOT_W - GROUP_W)'(j);
    end
    for (int i = 0; i < GROUPS; i++) begin
      for (int j = 0; j < MEMBERS; j++) begin
        slot_set[i * MEMBERS + j] = set_group[i] & set_member[j];
        slot_clear[i * MEMBERS + j] = clear_group[i] & clear_member[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_set | (slot_valid & ~slot_clear);
    end
  end

  // lookups
  assign request_busy = slot_valid[request_slot];

  // the fragment slot arrives predecoded
  always_comb begin
    for (int i = 0; i < GROUPS; i++) begin
      fragment_hit[i] = fragment_group[i] && (slot_valid[i * MEMBERS +: MEMBERS] & fragment_member) != '0;
    end
  end

  assign fragment_valid = fragment_hit != '0;
  assign clear_hit = clear_enable & slot_valid[clear_slot];

endmodule
