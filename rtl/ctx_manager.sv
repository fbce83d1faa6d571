// Packet context manager

module ctx_manager #(
  parameter int CONTEXTS = 24
) (
  input  logic                              clk,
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
  logic [CONTEXTS-1:0]        valid_next;
  logic [CONTEXTS-1:0]        free_now;
  logic [CONTEXTS-1:0]        free_next;
  logic [CONTEXTS-1:0][15:0]  id_q;
  logic [6:0]                 drain_q;
  logic                       handshake;
  logic [4:0]                 admit_context;
  logic [4:0]                 retire_context;
  logic [15:0]                retire_id;

  // Hold admission through reset and drain
  assign pd_admit_ready = enable & core_ready & free_any_q & ~rst;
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

  always_comb begin
    retire = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (retire_candidates[c]) begin
        retire = '0;
        retire[c] = 1'b1;
      end
    end
  end

  // Update the valid contexts
  assign valid_next = (ctx_valid | admit) & ~retire;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_valid <= '0;
    end
    else begin
      ctx_valid <= valid_next;
    end
  end

  // Choose the next free context a cycle ahead, so that its clock gate is open at admission
  assign free_now = ~ctx_valid & ~admit;

  always_comb begin
    free_next = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (free_now[c]) begin
        free_next = '0;
        free_next[c] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_next_q <= '0;
      free_any_q <= 1'b0;
    end
    else begin
      free_next_q <= free_next;
      free_any_q <= |free_now;
    end
  end

  // Hold every gate open in reset. The match gate stays open one cycle past the
  // last valid context, so that the descriptor read already in flight lands.
  always_ff @(posedge clk) begin
    ctx_gate_en <= {CONTEXTS{rst}} | valid_next | free_next;
    match_gate_en <= rst | (|valid_next) | (|ctx_valid);
  end

  // Store the packet tags
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_id
    always_ff @(posedge clk) begin
      if (admit[c]) begin
        id_q[c] <= pd_admit_id;
      end
    end
  end

  // Update the age matrix, the admitted context is the youngest
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_row
    assign ctx_older[i][i] = 1'b0;

    for (genvar j = i + 1; j < CONTEXTS; j++) begin : g_column
      logic older_q;

      always_ff @(posedge clk) begin
        if (admit[i] | admit[j]) begin
          older_q <= admit[j];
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
      retire_id = retire_id | ({16{retire[c]}} & id_q[c]);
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
      ctx_any_valid <= |valid_next;
    end
  end

endmodule
