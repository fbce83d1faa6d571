// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 65536;

  logic              clock = 1'b0;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int unsigned       cycles;
  int unsigned       seed;

  bit                shifted  [CHAINS][MAX_CYCLES];
  logic              observed [CHAINS][MAX_CYCLES];

  scan_shift_dut dut (
    .clock    (clock),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Run every clock at the shift period
  always #5 clock = ~clock;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 256;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: %0d cycles is more than %0d", cycles, MAX_CYCLES);
    end
    void'($urandom(seed));

    // Draw the pattern of every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        shifted[chain][cycle] = $urandom_range(1, 0);
      end
    end

    scan_en = 1'b1;
    scan_in = '0;
    $display("scan_shift_tb: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Sample at the falling edge, then drive the next bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = shifted[chain][cycle];
      end
      if (cycle % 1000 == 999) begin
        $display("scan_shift_tb: %0d cycles", cycle + 1);
      end
    end

    // Print both streams for the script to align
    for (int chain = 0; chain < CHAINS; chain++) begin
      string line_in;
      string line_out;
      line_in = "";
      line_out = "";
      for (int cycle = 0; cycle < cycles; cycle++) begin
        line_in = {line_in, shifted[chain][cycle] ? "1" : "0"};
        case (observed[chain][cycle])
          1'b0:    line_out = {line_out, "0"};
          1'b1:    line_out = {line_out, "1"};
          default: line_out = {line_out, "x"};
        endcase
      end
      $display("CHAIN %0d IN %s", chain, line_in);
      $display("CHAIN %0d OUT %s", chain, line_out);
    end
    $finish;
  end

endmodule
