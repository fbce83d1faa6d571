// AHB-Lite slave of the program port

module ahb_slave (
  input  logic        fabric_clk,
  input  logic        ahb_hresetn,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  // Only bit 1 tells a transfer from IDLE or BUSY
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        req,
  output logic        cmd_write,
  output logic [15:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        ack,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  typedef enum logic [2:0] {
    IDLE,
    SEND,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t       state_q;
  state_t       state_next;
  logic         ack_sync;
  logic         accept;
  logic         bad_access;
  logic         raise;
  logic         settled;

  logic [15:0]  addr_q;
  logic         write_q;
  logic         req_q;
  logic [2:0]   settle_q;
  logic         cmd_write_q;
  logic [15:0]  cmd_addr_q;
  logic [31:0]  cmd_wdata_q;
  logic [31:0]  hrdata_q;
  logic         hreadyout_q;
  logic         hresp_q;

  // Synchronize the acknowledge
  sync_cell u_ack_sync (
    .clk (fabric_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // Take a transfer in its address phase
  assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign bad_access = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);

  always_ff @(posedge fabric_clk) begin
    if (accept) begin
      addr_q <= ahb_haddr;
      write_q <= ahb_hwrite;
    end
  end

  // Wait four cycles of low acknowledge before each request
  // After a reset the previous request may still be in the core, and the
  // wait covers the rest of its execution.
  assign settled = (settle_q == 3'd4);
  assign raise = (state_q == SEND) & settled & !req_q;

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn || req_q || ack_sync) begin
      settle_q <= '0;
    end
    else if (!settled) begin
      settle_q <= settle_q + 3'd1;
    end
  end

  // Hand the command to the core
  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      req_q <= 1'b0;
    end
    else if (raise) begin
      req_q <= 1'b1;
    end
    else if (ack_sync) begin
      req_q <= 1'b0;
    end
  end

  // Hold the command while the request is high
  always_ff @(posedge fabric_clk) begin
    if (raise) begin
      cmd_write_q <= write_q;
      cmd_addr_q <= addr_q;
      cmd_wdata_q <= ahb_hwdata;
    end
  end

  assign req = req_q;
  assign cmd_write = cmd_write_q;
  assign cmd_addr = cmd_addr_q;
  assign cmd_wdata = cmd_wdata_q;

  // Step the data phase
  always_comb begin
    state_next = state_q;
    case (state_q)
      SEND: begin
        if (raise) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (ack_sync) begin
          state_next = rsp_error ? ERROR_FIRST : IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        if (accept) begin
          state_next = bad_access ? ERROR_FIRST : SEND;
        end
        else begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      state_q <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end
    else begin
      state_q <= state_next;
      hreadyout_q <= (state_next == IDLE) | (state_next == ERROR_LAST);
      hresp_q <= (state_next == ERROR_FIRST) | (state_next == ERROR_LAST);
    end
  end

  // Take the response after the synchronized acknowledge
  always_ff @(posedge fabric_clk) begin
    if ((state_q == WAIT) && ack_sync) begin
      hrdata_q <= rsp_rdata;
    end
  end

  assign ahb_hrdata = hrdata_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;

endmodule
