// Table descriptor store

module desc_store #(
  parameter int CONTEXTS = 32,
  parameter int COPIES = (CONTEXTS + 5) / 6
) (
  input  logic                         clk,
  input  logic                         match_clk,
  input  logic                         rst,

  // Slot lookahead
  input  logic [1:0]                   la_valid,
  input  logic [5:0]                   la_table0,
  input  logic [5:0]                   la_table1,
  input  logic [63:0]                  table_mask,

  // Loader access
  input  logic                         desc_req,
  input  logic                         desc_we,
  input  logic [5:0]                   desc_addr,
  input  logic [255:0]                 desc_wdata,
  input  logic                         desc_read_copy,
  output logic [255:0]                 desc_rdata,

  // Descriptor registers by port
  output logic [1:0]                   desc_valid,
  output logic [1:0][COPIES-1:0][63:0] desc_table_onehot,
  output logic [1:0][COPIES-1:0][63:0] desc_pred_mask,
  output logic [1:0][COPIES-1:0][63:0] desc_key_mask,
  output logic [1:0][5:0]              desc_table,
  output logic [1:0][7:0]              desc_target,
  output logic [1:0][47:0]             desc_key_select
);

  logic [1:0][5:0]   la_table;
  logic [1:0][255:0] rdata;
  logic [1:0]        read_q;
  logic [1:0][5:0]   table_q;
  logic [1:0]        table_enabled;

  assign la_table[0] = la_table0;
  assign la_table[1] = la_table1;

  for (genvar k = 0; k < 2; k++) begin : g_copy
    logic       ce;
    logic [5:0] addr;

    // Give the loader the macro port while it asks
    assign ce = desc_req ? (desc_we | (desc_read_copy == 1'(k))) : la_valid[k];
    assign addr = desc_req ? desc_addr : la_table[k];

    sram_64x256 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (desc_req & desc_we),
      .addr  (addr),
      .wdata (desc_wdata),
      .rdata (rdata[k])
    );

    // Track the read in flight
    always_ff @(posedge clk) begin
      if (rst) begin
        read_q[k] <= 1'b0;
      end
      else begin
        read_q[k] <= la_valid[k] & ~desc_req;
      end
    end

    always_ff @(posedge match_clk) begin
      if (la_valid[k]) begin
        table_q[k] <= la_table[k];
      end
    end

    assign table_enabled[k] = table_mask[table_q[k]];

    // Qualify the descriptor registers on the free clock
    always_ff @(posedge clk) begin
      if (rst) begin
        desc_valid[k] <= 1'b0;
      end
      else begin
        desc_valid[k] <= read_q[k] & table_enabled[k];
      end
    end

    // Register rd_out, one mask copy for each six contexts
    always_ff @(posedge match_clk) begin
      if (read_q[k]) begin
        for (int r = 0; r < COPIES; r++) begin
          desc_table_onehot[k][r] <= 64'd1 << table_q[k];
          desc_pred_mask[k][r] <= rdata[k][63:0];
          desc_key_mask[k][r] <= rdata[k][127:64];
        end
        desc_table[k] <= table_q[k];
        desc_key_select[k] <= rdata[k][175:128];
        desc_target[k] <= rdata[k][183:176];
      end
    end
  end

  // Return loader reads the cycle after the request
  assign desc_rdata = desc_read_copy ? rdata[1] : rdata[0];

endmodule
