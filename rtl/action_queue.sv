// Match result queue and credits

module action_queue #(
  parameter int CONTEXTS = 32,
  parameter int DEPTH = 128,
  parameter int CREDITS = 131
) (
  input  logic                clk,
  input  logic                action_clk,
  input  logic                rst,
  input  logic                core_ready,

  input  logic                mx_result0_valid,
  input  logic [4:0]          mx_result0_context,
  input  logic [5:0]          mx_result0_table,
  input  logic [2:0]          mx_result0_action,
  input  logic                mx_result1_valid,
  input  logic [4:0]          mx_result1_context,
  input  logic [5:0]          mx_result1_table,
  input  logic [2:0]          mx_result1_action,

  input  logic [CONTEXTS-1:0] ctx_valid,

  output logic [CONTEXTS-1:0] lookup0_select,
  output logic [63:0]         lookup0_table,
  input  logic                lookup0_outstanding,
  output logic [CONTEXTS-1:0] lookup1_select,
  output logic [63:0]         lookup1_table,
  input  logic                lookup1_outstanding,

  output logic                head_valid,
  output logic [4:0]          head_context,
  output logic [5:0]          head_table,
  output logic                head_marked,
  output logic [1:0]          head_read,
  output logic [1:0][7:0]     head_address,

  input  logic [1:0]          request_valid,
  input  logic                credit_return,
  output logic                credits_ok,
  output logic [7:0]          free_credits,

  output logic                queue_empty,
  output logic                queue_busy,
  output logic                err_result_context,
  output logic                err_result_overflow,
  output logic                err_credit_overflow
);

  localparam int ENTRY_BITS = 15;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int BANKS = 2;

  logic [1:0]                 in_valid_q;
  logic [4:0]                 in_context_q [2];
  logic [5:0]                 in_table_q [2];
  logic [2:0]                 in_action_q [2];
  logic [31:0]                in_select_q [2];
  logic [63:0]                in_table_onehot_q [2];
  logic [BANKS-1:0][7:0]      in_address_q [2];
  logic [BANKS-1:0]           in_bank_q [2];

  logic [31:0]                ctx_valid_wide;
  logic [1:0]                 context_ok;
  logic                       accept0;
  logic                       accept1;
  logic [ENTRY_BITS-1:0]      entry0;
  logic [ENTRY_BITS-1:0]      entry1;

  logic [ENTRY_BITS-1:0]      storage_q [DEPTH];
  logic [POINTER_BITS-1:0]    read_ptr_q;
  logic [POINTER_BITS-1:0]    write_ptr_q;
  logic [7:0]                 count_q;
  logic                       stored_q;
  logic                       head_stored_q;
  logic [ENTRY_BITS-1:3]      front_q;
  logic [BANKS-1:0]           bank_stored_q;
  logic [BANKS-1:0]           bank_read_q;
  logic [BANKS-1:0][7:0]      bank_address_q;

  logic [ENTRY_BITS-1:3]      head_entry;
  logic                       store_first;
  logic                       store_second;
  logic [ENTRY_BITS-1:0]      first_data;
  logic [POINTER_BITS-1:0]    second_ptr;
  logic [1:0]                 store_count;
  logic                       refill;
  logic                       stored_next;
  logic [ENTRY_BITS-1:0]      front_next;

  logic [7:0]                 credit_up;
  logic [7:0]                 credit_down1;
  logic [7:0]                 credit_down2;
  logic [7:0]                 credit_next;
  logic                       credit_next_ok;
  logic [7:0]                 free_q;
  logic                       credits_ok_q;

  // Register results at the input
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= '0;
    end
    else begin
      in_valid_q[0] <= mx_result0_valid & core_ready;
      in_valid_q[1] <= mx_result1_valid & core_ready;
    end
  end

  // Decode context and table, and copy the address for each bank
  // The copies keep the lookup and the storage write off the macro address.
  always_ff @(posedge clk) begin
    if (mx_result0_valid) begin
      in_context_q[0] <= mx_result0_context;
      in_table_q[0] <= mx_result0_table;
      in_action_q[0] <= mx_result0_action;
      in_select_q[0] <= 32'd1 << mx_result0_context;
      in_table_onehot_q[0] <= 64'd1 << mx_result0_table;
      for (int b = 0; b < BANKS; b++) begin
        in_address_q[0][b] <= {mx_result0_table[4:0], mx_result0_action};
        in_bank_q[0][b] <= mx_result0_table[5];
      end
    end
    if (mx_result1_valid) begin
      in_context_q[1] <= mx_result1_context;
      in_table_q[1] <= mx_result1_table;
      in_action_q[1] <= mx_result1_action;
      in_select_q[1] <= 32'd1 << mx_result1_context;
      in_table_onehot_q[1] <= 64'd1 << mx_result1_table;
      for (int b = 0; b < BANKS; b++) begin
        in_address_q[1][b] <= {mx_result1_table[4:0], mx_result1_action};
        in_bank_q[1][b] <= mx_result1_table[5];
      end
    end
  end

  // Ask the scoreboard whether each table is outstanding
  assign lookup0_select = in_select_q[0][CONTEXTS-1:0];
  assign lookup0_table = in_table_onehot_q[0];
  assign lookup1_select = in_select_q[1][CONTEXTS-1:0];
  assign lookup1_table = in_table_onehot_q[1];

  // Check context range and validity
  always_comb begin
    ctx_valid_wide = '0;
    ctx_valid_wide[CONTEXTS-1:0] = ctx_valid;
  end

  assign context_ok[0] = in_valid_q[0] & (|(in_select_q[0] & ctx_valid_wide));
  assign context_ok[1] = in_valid_q[1] & (|(in_select_q[1] & ctx_valid_wide));

  // Drop results that find the queue full, port 0 first
  assign accept0 = context_ok[0] & (count_q < 8'(DEPTH));
  assign accept1 = context_ok[1] & ((count_q < 8'(DEPTH - 1)) | ((count_q == 8'(DEPTH - 1)) & !accept0));

  assign err_result_context = (in_valid_q[0] & !context_ok[0]) | (in_valid_q[1] & !context_ok[1]);
  assign err_result_overflow = (context_ok[0] & !accept0) | (context_ok[1] & !accept1);

  // Mark results whose table is not outstanding
  assign entry0 = {!lookup0_outstanding, in_context_q[0], in_table_q[0], in_action_q[0]};
  assign entry1 = {!lookup1_outstanding, in_context_q[1], in_table_q[1], in_action_q[1]};

  // Select the head, bypassing an empty queue
  always_comb begin
    if (head_stored_q) begin
      head_entry = front_q;
    end
    else if (accept0) begin
      head_entry = entry0[ENTRY_BITS-1:3];
    end
    else begin
      head_entry = entry1[ENTRY_BITS-1:3];
    end
  end

  assign head_valid = stored_q | accept0 | accept1;
  assign head_marked = head_entry[14];
  assign head_context = head_entry[13:9];
  assign head_table = head_entry[8:3];

  // Drive each bank from its own head copy or the incoming result
  // An empty queue takes no overflow check, so the bypass needs only the
  // context check of each port.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic bypass_read;

    assign bypass_read = context_ok[0] ? (in_bank_q[0][b] == b[0]) : (context_ok[1] & (in_bank_q[1][b] == b[0]));
    assign head_read[b] = bank_stored_q[b] ? bank_read_q[b] : bypass_read;
    assign head_address[b] = bank_stored_q[b] ? bank_address_q[b] : (context_ok[0] ? in_address_q[0][b] : in_address_q[1][b]);
  end

  // Store what the head does not take
  always_comb begin
    if (!head_stored_q) begin
      store_first = accept0 & accept1;
      store_second = 1'b0;
      first_data = entry1;
    end
    else begin
      store_first = accept0 | accept1;
      store_second = accept0 & accept1;
      first_data = accept0 ? entry0 : entry1;
    end
  end

  assign second_ptr = write_ptr_q + POINTER_BITS'(1);
  assign store_count = {1'b0, store_first} + {1'b0, store_second};

  always_ff @(posedge action_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (store_first && (write_ptr_q == POINTER_BITS'(i))) begin
        storage_q[i] <= first_data;
      end
      else if (store_second && (second_ptr == POINTER_BITS'(i))) begin
        storage_q[i] <= entry1;
      end
    end
  end

  // Advance pointers and count
  always_ff @(posedge action_clk) begin
    if (rst) begin
      read_ptr_q <= '0;
      write_ptr_q <= '0;
      count_q <= '0;
    end
    else begin
      if (stored_q) begin
        read_ptr_q <= read_ptr_q + POINTER_BITS'(1);
      end
      write_ptr_q <= write_ptr_q + POINTER_BITS'(store_count);
      count_q <= count_q + 8'(store_count) - 8'(stored_q);
    end
  end

  // Refill the front a cycle ahead
  // The front copies always hold the oldest stored entry, so that the macro
  // address leaves a register in the cycle the entry is read. The copy
  // head_stored_q steers the data and stored_q the pointers.
  assign refill = stored_q | store_first;
  assign stored_next = (count_q > 8'd1) | store_first;
  assign front_next = (count_q > 8'd1) ? storage_q[read_ptr_q + POINTER_BITS'(1)] : first_data;

  always_ff @(posedge action_clk) begin
    if (rst) begin
      stored_q <= 1'b0;
      head_stored_q <= 1'b0;
      bank_stored_q <= '0;
      bank_read_q <= '0;
    end
    else if (refill) begin
      stored_q <= stored_next;
      head_stored_q <= stored_next;
      for (int b = 0; b < BANKS; b++) begin
        bank_stored_q[b] <= stored_next;
        bank_read_q[b] <= stored_next & (front_next[8] == b[0]);
      end
    end
  end

  always_ff @(posedge action_clk) begin
    if (refill) begin
      front_q <= front_next[ENTRY_BITS-1:3];
      for (int b = 0; b < BANKS; b++) begin
        bank_address_q[b] <= front_next[7:0];
      end
    end
  end

  // Report activity for the action path gate
  assign queue_empty = !stored_q & !in_valid_q[0] & !in_valid_q[1];
  assign queue_busy = ((mx_result0_valid | mx_result1_valid) & core_ready) | !queue_empty;

  // Count free credits from the registered requests
  // The count lags the pick by a cycle, so a pick needs four free credits to
  // cover the requests of the cycle before. Every outcome is formed from the
  // count alone, and the requests and the return only select one.
  assign credit_up = (free_q == 8'(CREDITS)) ? 8'(CREDITS) : free_q + 8'd1;
  assign credit_down1 = free_q - 8'd1;
  assign credit_down2 = free_q - 8'd2;

  always_comb begin
    case ({credit_return, request_valid[1], request_valid[0]})
      3'b100: begin
        credit_next = credit_up;
        credit_next_ok = (credit_up >= 8'd4);
      end
      3'b101, 3'b110, 3'b000: begin
        credit_next = free_q;
        credit_next_ok = (free_q >= 8'd4);
      end
      3'b111, 3'b001, 3'b010: begin
        credit_next = credit_down1;
        credit_next_ok = (free_q >= 8'd5);
      end
      default: begin
        credit_next = credit_down2;
        credit_next_ok = (free_q >= 8'd6);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= 8'(CREDITS);
      credits_ok_q <= 1'b1;
    end
    else if ((request_valid != 2'd0) || credit_return) begin
      free_q <= credit_next;
      credits_ok_q <= credit_next_ok;
    end
  end

  assign free_credits = free_q;
  assign credits_ok = credits_ok_q;

  // Flag a credit that returns while every credit is free
  // No legitimate credit can return then, so the count already stands above
  // the true one, most often after a duplicate result.
  assign err_credit_overflow = credit_return & (free_q == 8'(CREDITS));

endmodule
