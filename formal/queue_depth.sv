// Result queue depth properties

module queue_depth_formal #(
  parameter int LIMIT = 127
) (
  input logic       clk,
  input logic       core_ready,
  input logic       mx_result0_valid,
  input logic [4:0] mx_result0_context,
  input logic [5:0] mx_result0_table,
  input logic [2:0] mx_result0_action,
  input logic       mx_result1_valid,
  input logic [4:0] mx_result1_context,
  input logic [5:0] mx_result1_table,
  input logic [2:0] mx_result1_action,
  input logic [31:0] ctx_valid,
  input logic       lookup0_outstanding,
  input logic       lookup1_outstanding,
  input logic [1:0] request_valid,
  input logic       credit_return
);

  logic rst;
  logic started_q = 1'b0;
  logic err_result_overflow;

  // Start from a reset, then let every input run free
  assign rst = !started_q;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  // Run the queue with its clock gate open, since a closed gate only holds its state
  action_queue #(
    .CONTEXTS (32),
    .DEPTH    (128),
    .CREDITS  (131)
  ) u_queue (
    .clk                 (clk),
    .action_clk          (clk),
    .rst                 (rst),
    .core_ready          (core_ready),
    .mx_result0_valid    (mx_result0_valid),
    .mx_result0_context  (mx_result0_context),
    .mx_result0_table    (mx_result0_table),
    .mx_result0_action   (mx_result0_action),
    .mx_result1_valid    (mx_result1_valid),
    .mx_result1_context  (mx_result1_context),
    .mx_result1_table    (mx_result1_table),
    .mx_result1_action   (mx_result1_action),
    .ctx_valid           (ctx_valid),
    .lookup0_select      (),
    .lookup0_table       (),
    .lookup0_outstanding (lookup0_outstanding),
    .lookup1_select      (),
    .lookup1_table       (),
    .lookup1_outstanding (lookup1_outstanding),
    .head_valid          (),
    .head_context        (),
    .head_table          (),
    .head_marked         (),
    .head_read           (),
    .head_address        (),
    .request_valid       (request_valid),
    .credit_return       (credit_return),
    .credits_ok          (),
    .free_credits        (),
    .queue_empty         (),
    .queue_busy          (),
    .err_result_context  (),
    .err_result_overflow (err_result_overflow)
  );

  // Check the count, and that a result on port 0 is never dropped
  always_comb begin
    if (started_q) begin
      assert (u_queue.count_q <= 8'(LIMIT));
      assert (!(u_queue.context_ok[0] && !u_queue.accept0));
      assert (u_queue.stored_q == (u_queue.count_q != 8'd0));
      assert (u_queue.head_stored_q == u_queue.stored_q);
      assert (7'(u_queue.write_ptr_q - u_queue.read_ptr_q) == 7'(u_queue.count_q));
    end
  end

endmodule
