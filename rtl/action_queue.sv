// Match result queue and credits

module action_queue #(
  parameter int CONTEXTS = 24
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

  output logic [4:0]          lookup0_context,
  output logic [5:0]          lookup0_table,
  input  logic                lookup0_outstanding,
  output logic [4:0]          lookup1_context,
  output logic [5:0]          lookup1_table,
  input  logic                lookup1_outstanding,

  output logic                head_valid,
  output logic [4:0]          head_context,
  output logic [5:0]          head_table,
  output logic [2:0]          head_action,
  output logic                head_marked,

  input  logic [1:0]          issue_count,
  input  logic                credit_return,
  output logic                credits_ok,
  output logic [5:0]          free_credits,

  output logic                queue_empty,
  output logic                queue_busy,
  output logic                err_result_context,
  output logic                err_result_overflow
);

  localparam int DEPTH = 32;
  localparam int ENTRY_BITS = 15;

  logic [1:0]            in_valid_q;
  logic [4:0]            in_context_q [2];
  logic [5:0]            in_table_q [2];
  logic [2:0]            in_action_q [2];

  logic [31:0]           ctx_valid_wide;
  logic [1:0]            context_ok;
  logic                  accept0;
  logic                  accept1;
  logic [ENTRY_BITS-1:0] entry0;
  logic [ENTRY_BITS-1:0] entry1;

  logic [ENTRY_BITS-1:0] storage_q [DEPTH];
  logic [4:0]            read_ptr_q;
  logic [4:0]            write_ptr_q;
  logic [5:0]            count_q;
  logic                  bypass;
  logic [ENTRY_BITS-1:0] head_entry;
  logic                  store_first;
  logic                  store_second;
  logic [ENTRY_BITS-1:0] first_data;
  logic [4:0]            second_ptr;
  logic [1:0]            store_count;

  logic [6:0]            credit_base;
  logic [6:0]            credit_next [3];
  logic [5:0]            free_q;
  logic                  credits_ok_q;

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

  always_ff @(posedge clk) begin
    if (mx_result0_valid) begin
      in_context_q[0] <= mx_result0_context;
      in_table_q[0] <= mx_result0_table;
      in_action_q[0] <= mx_result0_action;
    end
    if (mx_result1_valid) begin
      in_context_q[1] <= mx_result1_context;
      in_table_q[1] <= mx_result1_table;
      in_action_q[1] <= mx_result1_action;
    end
  end

  // Ask the scoreboard whether each table is outstanding
  assign lookup0_context = in_context_q[0];
  assign lookup0_table = in_table_q[0];
  assign lookup1_context = in_context_q[1];
  assign lookup1_table = in_table_q[1];

  // Check context range and validity
  always_comb begin
    ctx_valid_wide = '0;
    ctx_valid_wide[CONTEXTS-1:0] = ctx_valid;
  end

  assign context_ok[0] = in_valid_q[0] & ctx_valid_wide[in_context_q[0]];
  assign context_ok[1] = in_valid_q[1] & ctx_valid_wide[in_context_q[1]];

  // Drop results that find the queue full, port 0 first
  assign accept0 = context_ok[0] & (count_q < 6'd32);
  assign accept1 = context_ok[1] & ((count_q < 6'd31) | ((count_q == 6'd31) & !accept0));

  assign err_result_context = (in_valid_q[0] & !context_ok[0]) | (in_valid_q[1] & !context_ok[1]);
  assign err_result_overflow = (context_ok[0] & !accept0) | (context_ok[1] & !accept1);

  // Mark results whose table is not outstanding
  assign entry0 = {!lookup0_outstanding, in_context_q[0], in_table_q[0], in_action_q[0]};
  assign entry1 = {!lookup1_outstanding, in_context_q[1], in_table_q[1], in_action_q[1]};

  // Select the head, bypassing an empty queue
  assign bypass = (count_q == 6'd0);

  always_comb begin
    if (!bypass) begin
      head_entry = storage_q[read_ptr_q];
    end
    else if (accept0) begin
      head_entry = entry0;
    end
    else begin
      head_entry = entry1;
    end
  end

  assign head_valid = !bypass | accept0 | accept1;
  assign head_marked = head_entry[14];
  assign head_context = head_entry[13:9];
  assign head_table = head_entry[8:3];
  assign head_action = head_entry[2:0];

  // Store what the head does not take
  always_comb begin
    if (bypass) begin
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

  assign second_ptr = write_ptr_q + 5'd1;
  assign store_count = {1'b0, store_first} + {1'b0, store_second};

  always_ff @(posedge action_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (store_first && (write_ptr_q == 5'(i))) begin
        storage_q[i] <= first_data;
      end
      else if (store_second && (second_ptr == 5'(i))) begin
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
      if (!bypass) begin
        read_ptr_q <= read_ptr_q + 5'd1;
      end
      write_ptr_q <= write_ptr_q + 5'(store_count);
      count_q <= count_q + 6'(store_count) - 6'(!bypass);
    end
  end

  // Report activity for the action path gate
  assign queue_empty = bypass & !in_valid_q[0] & !in_valid_q[1];
  assign queue_busy = ((mx_result0_valid | mx_result1_valid) & core_ready) | !queue_empty;

  // Count free credits
  // Form the three possible next values first, so that the late issue count
  // from the pick passes only through the final select.
  assign credit_base = {1'b0, free_q} + {6'd0, credit_return};

  // Saturate at 32 against a stray return
  assign credit_next[0] = (credit_base > 7'd32) ? 7'd32 : credit_base;
  assign credit_next[1] = credit_base - 7'd1;
  assign credit_next[2] = credit_base - 7'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= 6'd32;
      credits_ok_q <= 1'b1;
    end
    else if ((issue_count != 2'd0) || credit_return) begin
      case (issue_count)
        2'd0: begin
          free_q <= credit_next[0][5:0];
          credits_ok_q <= (credit_next[0] >= 7'd2);
        end
        2'd1: begin
          free_q <= credit_next[1][5:0];
          credits_ok_q <= (credit_next[1] >= 7'd2);
        end
        default: begin
          free_q <= credit_next[2][5:0];
          credits_ok_q <= (credit_next[2] >= 7'd2);
        end
      endcase
    end
  end

  assign free_credits = free_q;
  assign credits_ok = credits_ok_q;

endmodule
