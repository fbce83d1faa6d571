// Issue scoreboard

module scoreboard #(
  parameter int CONTEXTS = 32,
  parameter int COPIES = (CONTEXTS + 5) / 6
) (
  input  logic                                 clk,
  input  logic                                 match_clk,
  input  logic [CONTEXTS-1:0]                  ctx_clk,
  input  logic                                 rst,
  input  logic                                 core_ready,

  // Context state
  input  logic [CONTEXTS-1:0]                  ctx_valid,
  input  logic [CONTEXTS-1:0][CONTEXTS-1:0]    ctx_older,
  input  logic [63:0]                          table_mask,
  output logic [CONTEXTS-1:0]                  retire_ready,

  // Issue qualifiers
  input  logic                                 issue_run,
  input  logic                                 credits_ok,

  // Descriptor registers by port
  input  logic [1:0]                           desc_valid,
  input  logic [1:0][COPIES-1:0][63:0]         desc_table_onehot,
  input  logic [1:0][COPIES-1:0][63:0]         desc_pred_mask,
  input  logic [1:0][COPIES-1:0][63:0]         desc_key_mask,
  input  logic [1:0][5:0]                      desc_table,
  input  logic [1:0][7:0]                      desc_target,
  input  logic [1:0][47:0]                     desc_key_select,

  // Action completions
  input  logic [CONTEXTS-1:0]                  cpl_hit,
  input  logic [63:0]                          cpl_table_onehot,
  input  logic [COPIES-1:0][63:0]              cpl_wmask,

  // Datapath completions
  input  logic                                 dp_done_valid,
  input  logic [4:0]                           dp_done_context,
  output logic                                 err_done_unexpected,

  // Result lookups by port
  input  logic [1:0][CONTEXTS-1:0]             lookup_select,
  input  logic [1:0][63:0]                     lookup_table,
  output logic [1:0]                           lookup_outstanding,

  // Match requests by port
  output logic [1:0]                           match_valid,
  output logic [1:0][4:0]                      match_context,
  output logic [1:0][5:0]                      match_table,
  output logic [1:0][7:0]                      match_target,
  output logic [1:0][47:0]                     match_key_select
);

  localparam int PORTS = 2;

  logic [PORTS-1:0][CONTEXTS-1:0] eligible;
  logic [PORTS-1:0][CONTEXTS-1:0] grant;
  logic [PORTS-1:0][CONTEXTS-1:0] take;
  logic [PORTS-1:0]               port_ok;
  logic [PORTS-1:0]               picked;
  logic [PORTS-1:0][COPIES-1:0][63:0] port_table;
  logic [CONTEXTS-1:0][63:0]      outstanding;
  logic [CONTEXTS-1:0]            count_zero;
  logic [CONTEXTS-1:0]            done_select;
  logic [CONTEXTS-1:0]            done_hit;
  logic                           done_valid_q;
  logic [4:0]                     done_context_q;

  // Register datapath completions
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid_q <= 1'b0;
    end
    else begin
      done_valid_q <= dp_done_valid & core_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (dp_done_valid) begin
      done_context_q <= dp_done_context;
    end
  end

  // Decode the datapath completion
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      done_select[c] = done_valid_q && done_context_q == 5'(c);
    end
  end

  assign done_hit = done_select & ~count_zero;

  // Flag a completion that no context takes
  always_ff @(posedge clk) begin
    if (rst) begin
      err_done_unexpected <= 1'b0;
    end
    else begin
      err_done_unexpected <= done_valid_q & ~|done_hit;
    end
  end

  // Per-context state and eligibility
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_ctx
    localparam int COPY = c / 6;

    logic [63:0] issued_q;
    logic [63:0] complete_q;
    logic [63:0] pending_q;
    logic [6:0]  count_q;
    logic [63:0] issue_bits;
    logic        clear;
    logic        release_pending;

    // Check both ports against this context
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      logic issued_already;
      logic waits_predecessor;
      logic waits_write;

      assign issued_already = |(desc_table_onehot[p][COPY] & issued_q);
      assign waits_predecessor = |(desc_pred_mask[p][COPY] & ~complete_q);
      assign waits_write = |(desc_key_mask[p][COPY] & pending_q);
      assign eligible[p][c] = ctx_valid[c] & ~issued_already & ~waits_predecessor & ~waits_write;
    end

    // Clear the rows of a free context so that it is clean when admitted
    assign clear = rst | ~ctx_valid[c];

    assign issue_bits = ({64{grant[0][c]}} & port_table[0][COPY]) | ({64{grant[1][c]}} & port_table[1][COPY]);
    assign release_pending = done_hit[c] & ~cpl_hit[c] & (count_q == 7'd1);

    // Update on the pick and completion edge
    always_ff @(posedge ctx_clk[c]) begin
      if (clear) begin
        issued_q <= '0;
        complete_q <= '0;
        pending_q <= '0;
        count_q <= '0;
      end
      else begin
        issued_q <= issued_q | issue_bits;
        if (cpl_hit[c]) begin
          complete_q <= complete_q | cpl_table_onehot;
        end
        if (release_pending) begin
          pending_q <= '0;
        end
        else if (cpl_hit[c]) begin
          pending_q <= pending_q | cpl_wmask[COPY];
        end
        if (cpl_hit[c] & ~done_hit[c]) begin
          count_q <= count_q + 7'd1;
        end
        else if (done_hit[c] & ~cpl_hit[c]) begin
          count_q <= count_q - 7'd1;
        end
      end
    end

    // Report state to the lookups and retirement
    assign outstanding[c] = issued_q & ~complete_q;
    assign count_zero[c] = count_q == 7'd0;
    assign retire_ready[c] = count_zero[c] & (&(complete_q | ~table_mask));
  end

  // Pick the oldest eligible context per port
  for (genvar p = 0; p < PORTS; p++) begin : g_pick
    assign port_ok[p] = desc_valid[p] & issue_run & credits_ok;

    for (genvar c = 0; c < CONTEXTS; c++) begin : g_ctx
      logic [CONTEXTS-1:0] older;

      always_comb begin
        for (int j = 0; j < CONTEXTS; j++) begin
          older[j] = ctx_older[j][c];
        end
      end

      assign grant[p][c] = eligible[p][c] & ~|(eligible[p] & older);
    end

    // Apply the port qualifiers after the pick, off its critical path
    // The issued bits take them on the table side, which is ready early.
    assign take[p] = grant[p] & {CONTEXTS{port_ok[p]}};
    assign picked[p] = |take[p];

    for (genvar k = 0; k < COPIES; k++) begin : g_copy
      assign port_table[p][k] = desc_table_onehot[p][k] & {64{port_ok[p]}};
    end
  end

  // Load the request registers
  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= '0;
    end
    else begin
      match_valid <= picked;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_request
    logic [4:0] pick_context;

    always_comb begin
      pick_context = '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        pick_context = pick_context | ({5{grant[p][c]}} & 5'(c));
      end
    end

    // Load on the port qualifiers, which are early, and not on the pick
    // The request fields are read only with the valid bit.
    always_ff @(posedge match_clk) begin
      if (port_ok[p]) begin
        match_context[p] <= pick_context;
        match_table[p] <= desc_table[p];
        match_target[p] <= desc_target[p];
        match_key_select[p] <= desc_key_select[p];
      end
    end
  end

  // Answer the result lookups
  for (genvar p = 0; p < PORTS; p++) begin : g_lookup
    logic [CONTEXTS-1:0] table_hit;

    for (genvar c = 0; c < CONTEXTS; c++) begin : g_ctx
      assign table_hit[c] = |(outstanding[c] & lookup_table[p]);
    end

    assign lookup_outstanding[p] = |(table_hit & lookup_select[p]);
  end

endmodule
