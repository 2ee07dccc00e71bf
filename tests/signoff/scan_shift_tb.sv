// shift mode on every chain at once: random bits in, every cycle logged for the checker
module scan_shift_tb;

  parameter int WIDTH = 2;

  logic             clk;
  logic             scan_en;
  logic             test_mode;
  logic [WIDTH-1:0] scan_in;
  logic [WIDTH-1:0] scan_out;
  int               cycles;
  int               log_file;
  string            log_name;

  `DUT dut (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 100 MHz shift clock; the log line of cycle t holds scan_in before edge t and scan_out after it
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +cycles is missing");
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "scan_shift_tb: +log is missing");
    end
    log_file = $fopen(log_name, "w");
    clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    #10;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        scan_in[bit_index] = 1'($urandom);
      end
      #5;
      clk = 1'b1;
      #4;
      $fdisplay(log_file, "%0d %b %b", cycle, scan_in, scan_out);
      #1;
      clk = 1'b0;
    end
    $fdisplay(log_file, "end");
    $fclose(log_file);
    $finish;
  end

endmodule
