// Action word store and output

module action_store #(
  parameter int CONTEXTS = 32,
  parameter int COPIES = (CONTEXTS + 5) / 6
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  output logic                      action_clk,

  input  logic                      queue_busy,
  input  logic                      head_valid,
  input  logic [4:0]                head_context,
  input  logic [5:0]                head_table,
  input  logic                      head_marked,
  input  logic [1:0]                head_read,
  input  logic [1:0][7:0]           head_address,

  input  logic                      act_req,
  input  logic                      act_we,
  input  logic [8:0]                act_addr,
  input  logic [1:0]                act_slice,
  input  logic [127:0]              act_wdata,
  output logic [511:0]              act_rdata,

  output logic                      dp_action_valid,
  output logic [4:0]                dp_action_context,
  output logic [5:0]                dp_action_table,
  output logic [511:0]              dp_action_word,

  output logic [CONTEXTS-1:0]       cpl_hit,
  output logic [63:0]               cpl_table_onehot,
  output logic [COPIES-1:0][63:0]   cpl_wmask,
  output logic                      credit_return,
  output logic                      err_result_unexpected,
  output logic                      store_empty
);

  logic           action_gate_en;

  logic [127:0]   macro_rdata [2][4];
  logic [511:0]   bank_word [2];
  logic [511:0]   read_word;

  logic           read_valid_q;
  logic           read_bank_q;
  logic           read_marked_q;
  logic [4:0]     read_context_q;
  logic [5:0]     read_table_q;

  logic           channel_valid_q;
  logic           channel_marked_q;
  logic [4:0]     channel_context_q;
  logic [5:0]     channel_table_q;
  logic [511:0]   channel_word_q;
  logic           channel_send;
  logic           read_send;
  logic           return_q;

  logic           out_valid_q;
  logic [4:0]     out_context_q;
  logic [5:0]     out_table_q;
  logic [511:0]   out_word_q;

  // Open the action path gate one cycle ahead of any work
  always_ff @(posedge clk) begin
    action_gate_en <= rst | queue_busy | read_valid_q | channel_valid_q;
  end

  clock_gate u_action_gate (
    .clk       (clk),
    .enable    (action_gate_en),
    .scan_en   (scan_en),
    .gated_clk (action_clk)
  );

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar s = 0; s < 4; s++) begin : g_slice
      logic       loader_access;
      logic [7:0] macro_addr;

      // Share the address pins between the head and the loader
      // The macros register the address themselves, so the head copy of
      // this bank drives them with no flop in between.
      assign macro_addr = act_req ? act_addr[7:0] : head_address[b];
      assign loader_access = act_req & (act_addr[8] == b[0]) & (!act_we | (act_slice == s[1:0]));

      sram_256x128 u_sram (
        .clk   (clk),
        .ce    (head_read[b] | loader_access),
        .we    (act_we & act_req),
        .addr  (macro_addr),
        .wdata (act_wdata),
        .rdata (macro_rdata[b][s])
      );

      assign bank_word[b][128*s +: 128] = macro_rdata[b][s];
    end
  end

  // Track the read in flight
  always_ff @(posedge action_clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end
    else begin
      read_valid_q <= head_valid;
    end
  end

  // Remember the bank for the mux, also for a loader read
  // The bank of a loader read is registered here, so that the channel
  // register never sees the program port's command bits directly.
  always_ff @(posedge clk) begin
    if (act_req) begin
      read_bank_q <= act_addr[8];
    end
    else if (head_valid) begin
      read_bank_q <= head_table[5];
    end
  end

  always_ff @(posedge action_clk) begin
    if (head_valid) begin
      read_marked_q <= head_marked;
      read_context_q <= head_context;
      read_table_q <= head_table;
    end
  end

  // Select the bank, for the channel register or a loader read
  assign read_word = read_bank_q ? bank_word[1] : bank_word[0];
  assign act_rdata = read_word;

  // Load the channel register
  always_ff @(posedge action_clk) begin
    if (rst) begin
      channel_valid_q <= 1'b0;
    end
    else begin
      channel_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge action_clk) begin
    if (read_valid_q) begin
      channel_marked_q <= read_marked_q;
      channel_context_q <= read_context_q;
      channel_table_q <= read_table_q;
    end
    if (read_valid_q && !read_marked_q) begin
      channel_word_q <= read_word;
    end
  end

  // Decode the completion for the scoreboard, one mask copy for each six contexts
  // The one-hot context carries the valid, so that no single flop fans out
  // to every context row.
  assign read_send = read_valid_q & !read_marked_q;

  always_ff @(posedge action_clk) begin
    if (rst) begin
      cpl_hit <= '0;
      return_q <= 1'b0;
    end
    else begin
      return_q <= read_send;
      for (int c = 0; c < CONTEXTS; c++) begin
        cpl_hit[c] <= read_send && (read_context_q == 5'(c));
      end
    end
  end

  always_ff @(posedge action_clk) begin
    if (read_send) begin
      cpl_table_onehot <= 64'd1 << read_table_q;
      for (int k = 0; k < COPIES; k++) begin
        cpl_wmask[k] <= read_word[63:0];
      end
    end
  end

  // Complete the action, or suppress a marked one
  assign channel_send = channel_valid_q & !channel_marked_q;

  assign credit_return = return_q;
  assign err_result_unexpected = channel_valid_q & channel_marked_q;

  // Load the output register
  // The valid bit runs on the free clock so that it clears in the first
  // reset cycle even while the gate is still closed.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end
    else begin
      out_valid_q <= channel_send;
    end
  end

  always_ff @(posedge action_clk) begin
    if (rst) begin
      out_context_q <= '0;
      out_table_q <= '0;
    end
    else if (channel_send) begin
      out_context_q <= channel_context_q;
      out_table_q <= channel_table_q;
    end
  end

  always_ff @(posedge action_clk) begin
    if (channel_send) begin
      out_word_q <= channel_word_q;
    end
  end

  assign dp_action_valid = out_valid_q;
  assign dp_action_context = out_context_q;
  assign dp_action_table = out_table_q;
  assign dp_action_word = out_word_q;

  assign store_empty = !read_valid_q & !channel_valid_q & !out_valid_q;

endmodule
