--- a/rtl/rcc_pkg.sv
+++ b/rtl/rcc_pkg.sv
@@ -41,6 +41,7 @@
   localparam logic [7:0] REG_FILLS = 8'h28;
   localparam logic [7:0] REG_REQ_ERRORS = 8'h2C;
   localparam logic [7:0] REG_BANK_ERRORS = 8'h30;
+  localparam logic [7:0] REG_HIGH_WATER = 8'h34;
   localparam logic [31:0] BLOCK_ID = 32'h52434301;
 
   // transfer-ID hash: bank = hash[1:0], set = hash[7:2]
--- a/rtl/rcc_top.sv
+++ b/rtl/rcc_top.sv
@@ -72,6 +72,7 @@
   logic                    event_stale;
   logic                    event_req_error;
   logic [10:0]             outstanding;
+  logic [10:0]             high_water;
 
   logic [3:0]              bank_fill_valid;
   logic [FILL_W-1:0]       bank_fill_data;
@@ -339,6 +340,7 @@
     .event_fill(event_fill),
     .event_req_error(event_req_error),
     .event_bank_error(event_bank_error),
+    .outstanding(outstanding),
     .requests(requests),
     .fragments(fragments),
     .completions(completions),
@@ -347,7 +349,8 @@
     .spills(spills),
     .fills(fills),
     .req_errors(req_errors),
-    .bank_errors(bank_errors)
+    .bank_errors(bank_errors),
+    .high_water(high_water)
   );
 
   // Register domain. rst_n leaves it alone, because clk_reg stops during a core reset and
@@ -409,7 +412,8 @@
     .spills(spills),
     .fills(fills),
     .req_errors(req_errors),
-    .bank_errors(bank_errors)
+    .bank_errors(bank_errors),
+    .high_water(high_water)
   );
 
   // the top's own chains are stitched in the netlist
--- a/rtl/rcc_top_counters.sv
+++ b/rtl/rcc_top_counters.sv
@@ -12,6 +12,7 @@
   input  logic        event_fill,
   input  logic        event_req_error,
   input  logic [3:0]  event_bank_error,
+  input  logic [10:0] outstanding,
 
   output logic [31:0] requests,
   output logic [31:0] fragments,
@@ -21,7 +22,8 @@
   output logic [31:0] spills,
   output logic [31:0] fills,
   output logic [31:0] req_errors,
-  output logic [31:0] bank_errors
+  output logic [31:0] bank_errors,
+  output logic [10:0] high_water
 );
 
   logic       clear_seen;
@@ -98,4 +100,13 @@
     end
   end
 
+  // peak of the outstanding count, cleared with the counters
+  always_ff @(posedge clk) begin
+    if (!reset_n || clear) begin
+      high_water <= '0;
+    end else if (outstanding > high_water) begin
+      high_water <= outstanding;
+    end
+  end
+
 endmodule
--- a/rtl/rcc_top_register_file.sv
+++ b/rtl/rcc_top_register_file.sv
@@ -26,7 +26,8 @@
   input  logic [31:0] spills,
   input  logic [31:0] fills,
   input  logic [31:0] req_errors,
-  input  logic [31:0] bank_errors
+  input  logic [31:0] bank_errors,
+  input  logic [10:0] high_water
 );
 
   logic [31:0] scratch;
@@ -34,8 +35,8 @@
   logic        write_scratch;
 
   // address decode, word addresses
-  assign write_error = write_address > REG_BANK_ERRORS[7:2];
-  assign read_error = read_address > REG_BANK_ERRORS[7:2];
+  assign write_error = write_address > REG_HIGH_WATER[7:2];
+  assign read_error = read_address > REG_HIGH_WATER[7:2];
   assign write_ctrl = write_enable && write_address == REG_CTRL[7:2];
   assign write_scratch = write_enable && write_address == REG_SCRATCH[7:2];
 
@@ -77,6 +78,7 @@
       REG_FILLS: read_data = fills;
       REG_REQ_ERRORS: read_data = req_errors;
       REG_BANK_ERRORS: read_data = bank_errors;
+      REG_HIGH_WATER: read_data = {21'd0, high_water};
       default: read_data = '0;
     endcase
   end
