// Frame slot table

module slot_table (
  input  logic        clk,
  input  logic        loader_clk,
  input  logic        rst,
  input  logic        enable,
  input  logic [5:0]  frame_length,
  input  logic        ctx_any_valid,
  input  logic        mx_frame_start,

  // Loader access
  input  logic        slot_we,
  input  logic [4:0]  slot_index,
  // Bit 7 of an entry is reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [14:0] slot_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [14:0] slot_rdata,

  // Lookahead to the descriptor store
  output logic [1:0]  la_valid,
  output logic [5:0]  la_table0,
  output logic [5:0]  la_table1,

  // Frame status
  output logic        issue_run,
  output logic        aligned,
  output logic        err_frame_misaligned,
  output logic        err_frame_missing
);

  logic [31:0]      valid0_q;
  logic [31:0]      valid1_q;
  logic [31:0][5:0] table0_q;
  logic [31:0][5:0] table1_q;
  logic             start_q;
  logic [4:0]       count_q;
  logic [4:0]       frame_cycle;
  logic [4:0]       last_cycle;
  logic             run;
  logic             same_count;
  logic             same_first;

  // Write slot entries on the loader clock
  always_ff @(posedge loader_clk) begin
    if (rst) begin
      valid0_q <= '0;
      valid1_q <= '0;
    end
    else if (slot_we) begin
      valid0_q[slot_index] <= slot_wdata[6];
      valid1_q[slot_index] <= slot_wdata[14];
    end
  end

  always_ff @(posedge loader_clk) begin
    if (slot_we) begin
      table0_q[slot_index] <= slot_wdata[5:0];
      table1_q[slot_index] <= slot_wdata[13:8];
    end
  end

  assign slot_rdata = {valid1_q[slot_index], table1_q[slot_index], 1'b0, valid0_q[slot_index], table0_q[slot_index]};

  // Register the frame start
  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
    end
    else begin
      start_q <= mx_frame_start;
    end
  end

  // Count frame cycles of the lookahead stage
  assign frame_cycle = start_q ? 5'd0 : count_q;
  assign last_cycle = 5'(frame_length - 6'd1);

  always_ff @(posedge clk) begin
    if (rst | ~enable) begin
      count_q <= '0;
      aligned <= 1'b0;
    end
    else if (aligned | start_q) begin
      count_q <= (frame_cycle == last_cycle) ? 5'd0 : frame_cycle + 5'd1;
      aligned <= 1'b1;
    end
  end

  // Check the frame start against the count
  always_ff @(posedge clk) begin
    if (rst | ~enable) begin
      err_frame_misaligned <= 1'b0;
      err_frame_missing <= 1'b0;
    end
    else begin
      err_frame_misaligned <= aligned & start_q & (count_q != 5'd0);
      err_frame_missing <= aligned & ~start_q & (count_q == 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_run <= 1'b0;
    end
    else begin
      issue_run <= enable & aligned;
    end
  end

  // Read the entry two cycles ahead of the pick
  // Entry 0 and the entry at the count are read side by side, so that the
  // registered frame start only chooses between them.
  assign run = enable & (aligned | start_q) & ctx_any_valid;
  assign same_count = valid0_q[count_q] & (table0_q[count_q] == table1_q[count_q]);
  assign same_first = valid0_q[0] & (table0_q[0] == table1_q[0]);

  assign la_valid[0] = run & (start_q ? valid0_q[0] : valid0_q[count_q]);
  assign la_valid[1] = run & (start_q ? (valid1_q[0] & ~same_first) : (valid1_q[count_q] & ~same_count));
  assign la_table0 = start_q ? table0_q[0] : table0_q[count_q];
  assign la_table1 = start_q ? table1_q[0] : table1_q[count_q];

endmodule
