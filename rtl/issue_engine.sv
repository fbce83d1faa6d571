// Issue engine top

module issue_engine #(
  parameter int CONTEXTS = 32
) (
  // Clocks, resets and scan
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         ahb_hresetn,
  input  logic         scan_en,
  // Scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  // Packet distributor
  input  logic         pd_admit_valid,
  input  logic [15:0]  pd_admit_id,
  output logic         pd_admit_ready,

  // Datapath
  output logic         dp_admit_valid,
  output logic [4:0]   dp_admit_context,
  output logic [15:0]  dp_admit_id,
  output logic         dp_match0_valid,
  output logic [4:0]   dp_match0_context,
  output logic [5:0]   dp_match0_table,
  output logic [7:0]   dp_match0_target,
  output logic [47:0]  dp_match0_key_select,
  output logic         dp_match1_valid,
  output logic [4:0]   dp_match1_context,
  output logic [5:0]   dp_match1_table,
  output logic [7:0]   dp_match1_target,
  output logic [47:0]  dp_match1_key_select,
  output logic         dp_action_valid,
  output logic [4:0]   dp_action_context,
  output logic [5:0]   dp_action_table,
  output logic [511:0] dp_action_word,
  input  logic         dp_done_valid,
  input  logic [4:0]   dp_done_context,
  output logic         dp_retire_valid,
  output logic [4:0]   dp_retire_context,
  output logic [15:0]  dp_retire_id,

  // Memory crossbar
  input  logic         mx_result0_valid,
  input  logic [4:0]   mx_result0_context,
  input  logic [5:0]   mx_result0_table,
  input  logic [2:0]   mx_result0_action,
  input  logic         mx_result1_valid,
  input  logic [4:0]   mx_result1_context,
  input  logic [5:0]   mx_result1_table,
  input  logic [2:0]   mx_result1_action,
  input  logic         mx_frame_start,

  // AHB-Lite program port
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  localparam int COPIES = (CONTEXTS + 5) / 6;

  // Result queue and match credits
  // The credits exceed the queue by the two words behind it and one more at
  // the input, so results of the engine's own requests always find room.
  localparam int QUEUE_DEPTH = 128;
  localparam int CREDITS = QUEUE_DEPTH + 3;

  logic                              rst;
  logic                              core_ready;
  logic                              enable;
  logic [63:0]                       table_mask;
  logic [5:0]                        frame_length;

  logic [CONTEXTS-1:0]               ctx_valid;
  logic [CONTEXTS-1:0][CONTEXTS-1:0] ctx_older;
  logic                              ctx_any_valid;
  logic [CONTEXTS-1:0]               retire_ready;
  logic [CONTEXTS-1:0]               ctx_gate_en;
  logic [CONTEXTS-1:0]               ctx_clk;
  logic                              match_gate_en;
  logic                              match_clk;
  logic                              action_clk;
  logic                              loader_clk;

  logic [1:0]                        la_valid;
  logic [5:0]                        la_table0;
  logic [5:0]                        la_table1;
  logic                              issue_run;
  logic                              aligned;

  logic [1:0]                        desc_valid;
  logic [1:0][COPIES-1:0][63:0]      desc_table_onehot;
  logic [1:0][COPIES-1:0][63:0]      desc_pred_mask;
  logic [1:0][COPIES-1:0][63:0]      desc_key_mask;
  logic [1:0][5:0]                   desc_table;
  logic [1:0][7:0]                   desc_target;
  logic [1:0][47:0]                  desc_key_select;

  logic [1:0]                        match_valid;
  logic [1:0][4:0]                   match_context;
  logic [1:0][5:0]                   match_table;
  logic [1:0][7:0]                   match_target;
  logic [1:0][47:0]                  match_key_select;

  logic [1:0][CONTEXTS-1:0]          lookup_select;
  logic [1:0][63:0]                  lookup_table;
  logic [1:0]                        lookup_outstanding;

  logic                              head_valid;
  logic [4:0]                        head_context;
  logic [5:0]                        head_table;
  logic                              head_marked;
  logic [1:0]                        head_read;
  logic [1:0][7:0]                   head_address;
  logic                              queue_busy;
  logic                              queue_empty;
  logic                              store_empty;
  logic                              credits_ok;
  logic [7:0]                        free_credits;
  logic                              credit_return;

  logic [CONTEXTS-1:0]               cpl_hit;
  logic [63:0]                       cpl_table_onehot;
  logic [COPIES-1:0][63:0]           cpl_wmask;

  logic                              err_result_context;
  logic                              err_result_overflow;
  logic                              err_credit_overflow;
  logic                              err_result_unexpected;
  logic                              err_done_unexpected;
  logic                              err_frame_misaligned;
  logic                              err_frame_missing;

  logic                              slot_we;
  logic [4:0]                        slot_index;
  logic [14:0]                       slot_wdata;
  logic [14:0]                       slot_rdata;
  logic                              desc_req;
  logic                              desc_we;
  logic [5:0]                        desc_addr;
  logic [255:0]                      desc_wdata;
  logic                              desc_read_copy;
  logic [255:0]                      desc_rdata;
  logic                              act_req;
  logic                              act_we;
  logic [8:0]                        act_addr;
  logic [1:0]                        act_slice;
  logic [127:0]                      act_wdata;
  logic [511:0]                      act_rdata;

  logic                              req;
  logic                              cmd_write;
  logic [15:0]                       cmd_addr;
  logic [31:0]                       cmd_wdata;
  logic                              ack;
  logic [31:0]                       rsp_rdata;
  logic                              rsp_error;

  assign scan_out = '0;

  // Synchronize the core reset
  reset_sync u_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (rst)
  );

  // Gate each context and the match path
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_ctx
    clock_gate u_gate (
      .clk       (core_clk),
      .enable    (ctx_gate_en[c]),
      .scan_en   (scan_en),
      .gated_clk (ctx_clk[c])
    );
  end

  clock_gate u_match_gate (
    .clk       (core_clk),
    .enable    (match_gate_en),
    .scan_en   (scan_en),
    .gated_clk (match_clk)
  );

  // Admit and retire packets
  ctx_manager #(
    .CONTEXTS (CONTEXTS)
  ) u_ctx_manager (
    .clk               (core_clk),
    .match_clk         (match_clk),
    .rst               (rst),
    .enable            (enable),
    .pd_admit_valid    (pd_admit_valid),
    .pd_admit_id       (pd_admit_id),
    .pd_admit_ready    (pd_admit_ready),
    .dp_admit_valid    (dp_admit_valid),
    .dp_admit_context  (dp_admit_context),
    .dp_admit_id       (dp_admit_id),
    .dp_retire_valid   (dp_retire_valid),
    .dp_retire_context (dp_retire_context),
    .dp_retire_id      (dp_retire_id),
    .retire_ready      (retire_ready),
    .ctx_valid         (ctx_valid),
    .ctx_older         (ctx_older),
    .ctx_any_valid     (ctx_any_valid),
    .core_ready        (core_ready),
    .ctx_gate_en       (ctx_gate_en),
    .match_gate_en     (match_gate_en)
  );

  // Read the slot entry two cycles ahead
  slot_table u_slot_table (
    .clk                  (core_clk),
    .loader_clk           (loader_clk),
    .rst                  (rst),
    .enable               (enable),
    .frame_length         (frame_length),
    .ctx_any_valid        (ctx_any_valid),
    .mx_frame_start       (mx_frame_start),
    .slot_we              (slot_we),
    .slot_index           (slot_index),
    .slot_wdata           (slot_wdata),
    .slot_rdata           (slot_rdata),
    .la_valid             (la_valid),
    .la_table0            (la_table0),
    .la_table1            (la_table1),
    .issue_run            (issue_run),
    .aligned              (aligned),
    .err_frame_misaligned (err_frame_misaligned),
    .err_frame_missing    (err_frame_missing)
  );

  // Read the descriptors
  desc_store #(
    .CONTEXTS (CONTEXTS)
  ) u_desc_store (
    .clk               (core_clk),
    .match_clk         (match_clk),
    .rst               (rst),
    .la_valid          (la_valid),
    .la_table0         (la_table0),
    .la_table1         (la_table1),
    .table_mask        (table_mask),
    .desc_req          (desc_req),
    .desc_we           (desc_we),
    .desc_addr         (desc_addr),
    .desc_wdata        (desc_wdata),
    .desc_read_copy    (desc_read_copy),
    .desc_rdata        (desc_rdata),
    .desc_valid        (desc_valid),
    .desc_table_onehot (desc_table_onehot),
    .desc_pred_mask    (desc_pred_mask),
    .desc_key_mask     (desc_key_mask),
    .desc_table        (desc_table),
    .desc_target       (desc_target),
    .desc_key_select   (desc_key_select)
  );

  // Pick the matches and track completions
  scoreboard #(
    .CONTEXTS (CONTEXTS)
  ) u_scoreboard (
    .clk                 (core_clk),
    .match_clk           (match_clk),
    .ctx_clk             (ctx_clk),
    .rst                 (rst),
    .core_ready          (core_ready),
    .ctx_valid           (ctx_valid),
    .ctx_older           (ctx_older),
    .table_mask          (table_mask),
    .retire_ready        (retire_ready),
    .issue_run           (issue_run),
    .credits_ok          (credits_ok),
    .desc_valid          (desc_valid),
    .desc_table_onehot   (desc_table_onehot),
    .desc_pred_mask      (desc_pred_mask),
    .desc_key_mask       (desc_key_mask),
    .desc_table          (desc_table),
    .desc_target         (desc_target),
    .desc_key_select     (desc_key_select),
    .cpl_hit             (cpl_hit),
    .cpl_table_onehot    (cpl_table_onehot),
    .cpl_wmask           (cpl_wmask),
    .dp_done_valid       (dp_done_valid),
    .dp_done_context     (dp_done_context),
    .err_done_unexpected (err_done_unexpected),
    .lookup_select       (lookup_select),
    .lookup_table        (lookup_table),
    .lookup_outstanding  (lookup_outstanding),
    .match_valid         (match_valid),
    .match_context       (match_context),
    .match_table         (match_table),
    .match_target        (match_target),
    .match_key_select    (match_key_select)
  );

  assign dp_match0_valid = match_valid[0];
  assign dp_match0_context = match_context[0];
  assign dp_match0_table = match_table[0];
  assign dp_match0_target = match_target[0];
  assign dp_match0_key_select = match_key_select[0];
  assign dp_match1_valid = match_valid[1];
  assign dp_match1_context = match_context[1];
  assign dp_match1_table = match_table[1];
  assign dp_match1_target = match_target[1];
  assign dp_match1_key_select = match_key_select[1];

  // Queue the match results
  action_queue #(
    .CONTEXTS (CONTEXTS),
    .DEPTH    (QUEUE_DEPTH),
    .CREDITS  (CREDITS)
  ) u_action_queue (
    .clk                 (core_clk),
    .action_clk          (action_clk),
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
    .lookup0_select      (lookup_select[0]),
    .lookup0_table       (lookup_table[0]),
    .lookup0_outstanding (lookup_outstanding[0]),
    .lookup1_select      (lookup_select[1]),
    .lookup1_table       (lookup_table[1]),
    .lookup1_outstanding (lookup_outstanding[1]),
    .head_valid          (head_valid),
    .head_context        (head_context),
    .head_table          (head_table),
    .head_marked         (head_marked),
    .head_read           (head_read),
    .head_address        (head_address),
    .request_valid       (match_valid),
    .credit_return       (credit_return),
    .credits_ok          (credits_ok),
    .free_credits        (free_credits),
    .queue_empty         (queue_empty),
    .queue_busy          (queue_busy),
    .err_result_context  (err_result_context),
    .err_result_overflow (err_result_overflow),
    .err_credit_overflow (err_credit_overflow)
  );

  // Read the action words
  action_store #(
    .CONTEXTS (CONTEXTS)
  ) u_action_store (
    .clk                   (core_clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .action_clk            (action_clk),
    .queue_busy            (queue_busy),
    .head_valid            (head_valid),
    .head_context          (head_context),
    .head_table            (head_table),
    .head_marked           (head_marked),
    .head_read             (head_read),
    .head_address          (head_address),
    .act_req               (act_req),
    .act_we                (act_we),
    .act_addr              (act_addr),
    .act_slice             (act_slice),
    .act_wdata             (act_wdata),
    .act_rdata             (act_rdata),
    .dp_action_valid       (dp_action_valid),
    .dp_action_context     (dp_action_context),
    .dp_action_table       (dp_action_table),
    .dp_action_word        (dp_action_word),
    .cpl_hit               (cpl_hit),
    .cpl_table_onehot      (cpl_table_onehot),
    .cpl_wmask             (cpl_wmask),
    .credit_return         (credit_return),
    .err_result_unexpected (err_result_unexpected),
    .store_empty           (store_empty)
  );

  // Load the program
  prog_loader #(
    .CONTEXTS (CONTEXTS),
    .CREDITS  (CREDITS)
  ) u_prog_loader (
    .clk                   (core_clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .core_ready            (core_ready),
    .req                   (req),
    .cmd_write             (cmd_write),
    .cmd_addr              (cmd_addr),
    .cmd_wdata             (cmd_wdata),
    .ack                   (ack),
    .rsp_rdata             (rsp_rdata),
    .rsp_error             (rsp_error),
    .ctx_valid             (ctx_valid),
    .aligned               (aligned),
    .queue_empty           (queue_empty),
    .free_credits          (free_credits),
    .store_empty           (store_empty),
    .err_result_context    (err_result_context),
    .err_result_overflow   (err_result_overflow),
    .err_credit_overflow   (err_credit_overflow),
    .err_result_unexpected (err_result_unexpected),
    .err_done_unexpected   (err_done_unexpected),
    .err_frame_misaligned  (err_frame_misaligned),
    .err_frame_missing     (err_frame_missing),
    .enable                (enable),
    .table_mask            (table_mask),
    .frame_length          (frame_length),
    // The loader reads its own idle flag for STATUS
    /* verilator lint_off PINCONNECTEMPTY */
    .idle                  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .loader_clk            (loader_clk),
    .slot_we               (slot_we),
    .slot_index            (slot_index),
    .slot_wdata            (slot_wdata),
    .slot_rdata            (slot_rdata),
    .desc_req              (desc_req),
    .desc_we               (desc_we),
    .desc_addr             (desc_addr),
    .desc_wdata            (desc_wdata),
    .desc_read_copy        (desc_read_copy),
    .desc_rdata            (desc_rdata),
    .act_req               (act_req),
    .act_we                (act_we),
    .act_addr              (act_addr),
    .act_slice             (act_slice),
    .act_wdata             (act_wdata),
    .act_rdata             (act_rdata)
  );

  // Serve the AHB-Lite port
  ahb_slave u_ahb_slave (
    .fabric_clk    (fabric_clk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .req           (req),
    .cmd_write     (cmd_write),
    .cmd_addr      (cmd_addr),
    .cmd_wdata     (cmd_wdata),
    .ack           (ack),
    .rsp_rdata     (rsp_rdata),
    .rsp_error     (rsp_error)
  );

endmodule
