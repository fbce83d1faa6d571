// Program port, core side

module prog_loader #(
  parameter int CONTEXTS = 32,
  parameter int CREDITS = 131
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                core_ready,

  input  logic                req,
  input  logic                cmd_write,
  input  logic [15:0]         cmd_addr,
  input  logic [31:0]         cmd_wdata,
  output logic                ack,
  output logic [31:0]         rsp_rdata,
  output logic                rsp_error,

  input  logic [CONTEXTS-1:0] ctx_valid,
  input  logic                aligned,
  input  logic                queue_empty,
  input  logic [7:0]          free_credits,
  input  logic                store_empty,

  input  logic                err_result_context,
  input  logic                err_result_overflow,
  input  logic                err_credit_overflow,
  input  logic                err_result_unexpected,
  input  logic                err_done_unexpected,
  input  logic                err_frame_misaligned,
  input  logic                err_frame_missing,

  output logic                enable,
  output logic [63:0]         table_mask,
  output logic [5:0]          frame_length,
  output logic                idle,
  output logic                loader_clk,

  output logic                slot_we,
  output logic [4:0]          slot_index,
  output logic [14:0]         slot_wdata,
  input  logic [14:0]         slot_rdata,

  output logic                desc_req,
  output logic                desc_we,
  output logic [5:0]          desc_addr,
  output logic [255:0]        desc_wdata,
  output logic                desc_read_copy,
  input  logic [255:0]        desc_rdata,

  output logic                act_req,
  output logic                act_we,
  output logic [8:0]          act_addr,
  output logic [1:0]          act_slice,
  output logic [127:0]        act_wdata,
  input  logic [511:0]        act_rdata
);

  logic         req_sync;
  logic         loader_gate_en;

  logic         busy_q;
  logic         step_q;
  logic         ack_q;
  logic         start;
  logic         execute;
  logic         finish;
  logic         allowed;

  logic         sel_ctrl;
  logic         sel_status;
  logic         sel_error;
  logic         sel_frame_length;
  logic         sel_mask_low;
  logic         sel_mask_high;
  logic         sel_contexts;
  logic         sel_slot;
  logic         sel_desc;
  logic         sel_action;
  logic         mapped;
  logic         program_space;
  logic         program_open;
  logic         length_bad;
  logic         refused;
  logic         refused_q;
  logic         memory_read;
  logic [2:0]   stage_index;
  logic [3:0]   action_word;
  logic         commit_desc;
  logic         commit_action;

  logic         ctrl_enable_q;
  logic         ctrl_read_copy_q;
  logic [5:0]   frame_length_q;
  logic [63:0]  table_mask_q;
  logic [31:0]  staging_q [7];
  logic [7:0]   error_q;
  logic [7:0]   error_set;
  logic [7:0]   error_clear;
  logic         slot_conflict;

  logic [5:0]   valid_count;
  logic [5:0]   valid_count_q;
  logic [31:0]  register_rdata;
  logic [31:0]  memory_rdata;
  logic [31:0]  rsp_rdata_q;
  logic         rsp_error_q;

  // Synchronize the request
  sync_cell u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // Open the loader gate for reset and for every command
  always_ff @(posedge clk) begin
    loader_gate_en <= rst | req_sync | busy_q;
  end

  clock_gate u_loader_gate (
    .clk       (clk),
    .enable    (loader_gate_en),
    .scan_en   (scan_en),
    .gated_clk (loader_clk)
  );

  // Sequence the responder
  // These flops stay outside the core reset and take no reset of their own.
  // They settle from any state once the request is low, and a request that
  // arrives in reset or drain is answered with ERROR.
  assign start = req_sync & !busy_q & !ack_q;
  assign execute = busy_q & req_sync & !step_q;
  assign finish = busy_q & req_sync & (step_q | !memory_read | !allowed);

  always_ff @(posedge clk) begin
    busy_q <= req_sync & (start | (busy_q & !finish));
    step_q <= busy_q & req_sync & !finish;
    ack_q <= req_sync & (ack_q | finish);
  end

  assign ack = ack_q;

  // Decode the word address
  assign sel_ctrl = (cmd_addr == 16'h0000);
  assign sel_status = (cmd_addr == 16'h0004);
  assign sel_error = (cmd_addr == 16'h0008);
  assign sel_frame_length = (cmd_addr == 16'h000C);
  assign sel_mask_low = (cmd_addr == 16'h0010);
  assign sel_mask_high = (cmd_addr == 16'h0014);
  assign sel_contexts = (cmd_addr == 16'h0018);
  assign sel_slot = (cmd_addr[15:7] == 9'h002);
  assign sel_desc = (cmd_addr[15:11] == 5'b00010);
  assign sel_action = cmd_addr[15];

  assign mapped = sel_ctrl | sel_status | sel_error | sel_frame_length | sel_mask_low
                | sel_mask_high | sel_contexts | sel_slot | sel_desc | sel_action;

  // Refuse program access while enabled or busy
  assign idle = !(|ctx_valid) & queue_empty & (free_credits == 8'(CREDITS)) & store_empty;
  assign program_space = (cmd_write & (sel_frame_length | sel_mask_low | sel_mask_high | sel_slot))
                       | sel_desc | sel_action;
  assign program_open = !ctrl_enable_q & idle;
  assign length_bad = cmd_write & sel_frame_length & ((cmd_wdata == 32'd0) | (cmd_wdata > 32'd32));
  assign refused = !mapped | (program_space & !program_open) | length_bad;

  // Judge the command in the cycle it starts
  // The fabric holds the command while the request is high, so the verdict
  // stands at execution and the address decode stays off the write enables.
  always_ff @(posedge clk) begin
    if (start) begin
      refused_q <= refused;
    end
  end

  // Act only with the core out of reset and drain
  // A reset that arrives between the request and the read data also ends
  // the command with ERROR.
  assign allowed = core_ready & !rst & !refused_q;
  assign memory_read = !cmd_write & (sel_desc | sel_action);

  // Drive the program memories
  assign stage_index = cmd_addr[4:2];
  assign action_word = cmd_addr[5:2];
  assign commit_desc = cmd_write & (stage_index == 3'd7);
  assign commit_action = cmd_write & (action_word[1:0] == 2'd3);

  assign desc_req = execute & allowed & sel_desc & (commit_desc | !cmd_write);
  assign desc_we = cmd_write;
  assign desc_addr = cmd_addr[10:5];
  assign desc_wdata = {cmd_wdata, staging_q[6], staging_q[5], staging_q[4], staging_q[3],
                       staging_q[2], staging_q[1], staging_q[0]};
  assign desc_read_copy = ctrl_read_copy_q;

  assign act_req = execute & allowed & sel_action & (commit_action | !cmd_write);
  assign act_we = cmd_write;
  assign act_addr = cmd_addr[14:6];
  assign act_slice = action_word[3:2];
  assign act_wdata = {cmd_wdata, staging_q[{action_word[2], 2'd2}], staging_q[{action_word[2], 2'd1}],
                      staging_q[{action_word[2], 2'd0}]};

  // Drive the slot table
  assign slot_index = cmd_addr[6:2];
  assign slot_wdata = {cmd_wdata[14:8], 1'b0, cmd_wdata[6:0]};
  assign slot_we = execute & allowed & cmd_write & sel_slot;
  assign slot_conflict = slot_we & cmd_wdata[6] & cmd_wdata[14] & (cmd_wdata[5:0] == cmd_wdata[13:8]);

  // Write the control registers
  always_ff @(posedge loader_clk) begin
    if (rst) begin
      ctrl_enable_q <= 1'b0;
      ctrl_read_copy_q <= 1'b0;
      frame_length_q <= 6'd32;
      table_mask_q <= '0;
    end
    else if (execute && allowed && cmd_write) begin
      if (sel_ctrl) begin
        ctrl_enable_q <= cmd_wdata[0];
        ctrl_read_copy_q <= cmd_wdata[1];
      end
      if (sel_frame_length) begin
        frame_length_q <= cmd_wdata[5:0];
      end
      if (sel_mask_low) begin
        table_mask_q[31:0] <= cmd_wdata;
      end
      if (sel_mask_high) begin
        table_mask_q[63:32] <= cmd_wdata;
      end
    end
  end

  assign enable = ctrl_enable_q;
  assign frame_length = frame_length_q;
  assign table_mask = table_mask_q;

  // Stage program words until their row commits
  // Word 7 always arrives with its commit, so it has no staging word.
  always_ff @(posedge loader_clk) begin
    if (execute && allowed && cmd_write && (sel_desc || sel_action) && (stage_index != 3'd7)) begin
      staging_q[stage_index] <= cmd_wdata;
    end
  end

  // Collect sticky errors
  assign error_set = {err_credit_overflow, slot_conflict, err_frame_missing, err_frame_misaligned,
                      err_done_unexpected, err_result_unexpected, err_result_overflow, err_result_context};
  assign error_clear = (execute && allowed && cmd_write && sel_error) ? cmd_wdata[7:0] : 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_q <= '0;
    end
    else if ((error_set != 8'd0) || (error_clear != 8'd0)) begin
      error_q <= (error_q & ~error_clear) | error_set;
    end
  end

  // Count valid contexts for STATUS
  always_comb begin
    valid_count = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      valid_count = valid_count + 6'(ctx_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_count_q <= '0;
    end
    else if (valid_count != valid_count_q) begin
      valid_count_q <= valid_count;
    end
  end

  // Read registers
  always_comb begin
    register_rdata = '0;
    if (sel_ctrl) begin
      register_rdata[1:0] = {ctrl_read_copy_q, ctrl_enable_q};
    end
    if (sel_status) begin
      register_rdata[0] = idle;
      register_rdata[1] = aligned;
      register_rdata[13:8] = valid_count_q;
      register_rdata[23:16] = free_credits;
    end
    if (sel_error) begin
      register_rdata[7:0] = error_q;
    end
    if (sel_frame_length) begin
      register_rdata[5:0] = frame_length_q;
    end
    if (sel_mask_low) begin
      register_rdata = table_mask_q[31:0];
    end
    if (sel_mask_high) begin
      register_rdata = table_mask_q[63:32];
    end
    if (sel_contexts) begin
      register_rdata = 32'(CONTEXTS);
    end
    if (sel_slot) begin
      register_rdata[14:0] = slot_rdata;
    end
  end

  // Pick the word of a memory read
  assign memory_rdata = sel_action ? act_rdata[32*action_word +: 32] : desc_rdata[32*stage_index +: 32];

  // Load the response with the acknowledge
  always_ff @(posedge loader_clk) begin
    if (finish) begin
      rsp_error_q <= !allowed;
      if (!allowed || cmd_write) begin
        rsp_rdata_q <= '0;
      end
      else if (memory_read) begin
        rsp_rdata_q <= memory_rdata;
      end
      else begin
        rsp_rdata_q <= register_rdata;
      end
    end
  end

  assign rsp_rdata = rsp_rdata_q;
  assign rsp_error = rsp_error_q;

endmodule
