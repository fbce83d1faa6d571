// Packet context manager

module ctx_manager #(
  parameter int CONTEXTS = 32
) (
  input  logic                              clk,
  input  logic                              match_clk,
  input  logic                              rst,
  input  logic                              enable,

  // Packet distributor
  input  logic                              pd_admit_valid,
  input  logic [15:0]                       pd_admit_id,
  output logic                              pd_admit_ready,

  // Datapath admission and retirement
  output logic                              dp_admit_valid,
  output logic [4:0]                        dp_admit_context,
  output logic [15:0]                       dp_admit_id,
  output logic                              dp_retire_valid,
  output logic [4:0]                        dp_retire_context,
  output logic [15:0]                       dp_retire_id,

  // Context state
  input  logic [CONTEXTS-1:0]               retire_ready,
  output logic [CONTEXTS-1:0]               ctx_valid,
  output logic [CONTEXTS-1:0][CONTEXTS-1:0] ctx_older,
  output logic                              ctx_any_valid,
  output logic                              core_ready,

  // Clock gate enables
  output logic [CONTEXTS-1:0]               ctx_gate_en,
  output logic                              match_gate_en
);

  logic [CONTEXTS-1:0]        free_next_q;
  logic                       free_any_q;
  logic [CONTEXTS-1:0]        admit;
  logic [CONTEXTS-1:0]        retire;
  logic [CONTEXTS-1:0]        retire_candidates;
  logic [CONTEXTS-1:0]        kept;
  logic [CONTEXTS-1:0]        valid_next;
  logic [CONTEXTS-1:0]        free;
  logic [CONTEXTS-1:0]        free_other;
  logic [CONTEXTS-1:0]        lowest_free;
  logic [CONTEXTS-1:0]        lowest_other;
  logic                       free_two;
  logic [CONTEXTS-1:0]        free_next;
  logic [CONTEXTS-1:0][15:0]  id_q;
  logic [CONTEXTS-1:0]        fresh;
  logic [CONTEXTS-1:0][15:0]  tag;
  logic [6:0]                 drain_q;
  logic                       admit_open;
  logic                       handshake;
  logic [4:0]                 admit_context;
  logic [4:0]                 retire_context;
  logic [15:0]                retire_id;

  // Hold admission through reset and drain
  assign admit_open = enable & core_ready & ~rst;
  assign pd_admit_ready = admit_open & free_any_q;
  assign handshake = pd_admit_valid & pd_admit_ready;
  assign admit = handshake ? free_next_q : '0;

  // Count out the drain after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_q <= '0;
      core_ready <= 1'b0;
    end
    else if (~core_ready) begin
      drain_q <= drain_q + 7'd1;
      core_ready <= drain_q == 7'd127;
    end
  end

  // Choose one ready context to retire
  assign retire_candidates = ctx_valid & retire_ready;

  assign retire[0] = retire_candidates[0];

  for (genvar c = 1; c < CONTEXTS; c++) begin : g_retire
    assign retire[c] = retire_candidates[c] & ~|retire_candidates[c-1:0];
  end

  // Update the valid contexts
  // A retiring context is valid and the admitted one is free, so the two
  // never meet and the handshake only adds the admitted context.
  assign kept = ctx_valid & ~retire;
  assign valid_next = kept | admit;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_valid <= '0;
    end
    else begin
      ctx_valid <= valid_next;
    end
  end

  // Find the lowest free context, and the lowest besides the one offered now
  // Each is a prefix OR, so that neither search waits for the other.
  assign free = ~ctx_valid;
  assign free_other = free & ~free_next_q;

  assign lowest_free[0] = free[0];
  assign lowest_other[0] = free_other[0];

  for (genvar c = 1; c < CONTEXTS; c++) begin : g_lowest
    assign lowest_free[c] = free[c] & ~|free[c-1:0];
    assign lowest_other[c] = free_other[c] & ~|free_other[c-1:0];
  end

  // Choose the next free context a cycle ahead, so that its clock gate is open at admission
  // Both outcomes of the handshake are formed from registers, so that the
  // late handshake only selects between them.
  assign free_next = handshake ? lowest_other : lowest_free;

  // Tell whether a context stays free after an admission
  // The offered context is free and one-hot, so this is any free context
  // besides the lowest, which leaves the offered register's fan-out alone.
  assign free_two = |(free & ~lowest_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_next_q <= '0;
      free_any_q <= 1'b0;
    end
    else begin
      free_next_q <= free_next;
      free_any_q <= handshake ? free_two : (|free);
    end
  end

  // Hold every gate open in reset. The match gate stays open one cycle past the
  // last valid context, so that the descriptor read already in flight lands.
  // A context gate stays open one cycle past retirement to clear the context's
  // scoreboard rows, so a free context needs no clock. The offered context is
  // opened ahead only while the match path runs, since an empty engine picks
  // a new context no earlier than its valid bit opens the gate.
  always_ff @(posedge clk) begin
    ctx_gate_en <= {CONTEXTS{rst}} | ctx_valid | (free_next_q & {CONTEXTS{match_gate_en}});
    match_gate_en <= rst | (|ctx_valid) | handshake;
  end

  // Store the packet tags a cycle after admission, from the admission outputs
  // The match path clock is open in every cycle after a handshake. A context
  // that retires in that cycle (an empty program) takes its tag from the
  // admission output, which the store does not hold yet.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_id
    assign fresh[c] = dp_admit_valid & (dp_admit_context == 5'(c));
    assign tag[c] = fresh[c] ? dp_admit_id : id_q[c];

    always_ff @(posedge match_clk) begin
      if (fresh[c]) begin
        id_q[c] <= dp_admit_id;
      end
    end
  end

  // Make the offered context the youngest in every cycle that it is offered
  // A free context's pairs are never read, so the write needs no handshake and
  // the distributor's valid stays off the matrix. The match path clock can miss
  // an offer into an empty engine, which is harmless because every such pair
  // is written again when its other context is admitted.
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_row
    assign ctx_older[i][i] = 1'b0;

    for (genvar j = i + 1; j < CONTEXTS; j++) begin : g_column
      logic older_q;

      always_ff @(posedge match_clk) begin
        if (free_next_q[i] | free_next_q[j]) begin
          older_q <= free_next_q[j];
        end
      end

      assign ctx_older[i][j] = older_q;
      assign ctx_older[j][i] = ~older_q;
    end
  end

  // Encode the admitted and retired contexts
  always_comb begin
    admit_context = '0;
    retire_context = '0;
    retire_id = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      admit_context = admit_context | ({5{free_next_q[c]}} & 5'(c));
      retire_context = retire_context | ({5{retire[c]}} & 5'(c));
      retire_id = retire_id | ({16{retire[c]}} & tag[c]);
    end
  end

  // Register the datapath outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      dp_admit_valid <= 1'b0;
      dp_retire_valid <= 1'b0;
    end
    else begin
      dp_admit_valid <= handshake;
      dp_retire_valid <= |retire;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      dp_admit_context <= admit_context;
      dp_admit_id <= pd_admit_id;
    end
  end

  always_ff @(posedge clk) begin
    if (|retire) begin
      dp_retire_context <= retire_context;
      dp_retire_id <= retire_id;
    end
  end

  // Flag any valid context for the lookahead
  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_any_valid <= 1'b0;
    end
    else begin
      ctx_any_valid <= (|kept) | handshake;
    end
  end

endmodule
