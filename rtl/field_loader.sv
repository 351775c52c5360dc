// ============================================================================
// field_loader.sv : charge record intake and bank dispatch
// ============================================================================

module field_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        chg_valid,
  output logic        chg_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] chg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        load_enable,
  input  logic        configured,
  output logic        field_open,
  output logic [3:0]  record_valid,
  input  logic [3:0]  record_ready,
  output logic [7:0]  record_address,
  output logic [15:0] record_charge,
  output logic [7:0]  record_shots,
  input  logic [3:0]  record_idle,
  output logic        field_loaded
);

  typedef struct packed {
    logic        field_end;
    logic [1:0]  bank;
    logic [7:0]  address;
    logic [15:0] charge;
    logic [7:0]  shots;
  } record_t;

  logic        input_valid;
  logic        input_ready;
  logic        input_field_end;
  logic [9:0]  input_index;
  logic [15:0] input_charge;
  logic [7:0]  input_shots;
  logic        input_taken;
  record_t     input_record;

  record_t     head;
  record_t     tail;
  logic        head_valid;
  logic        tail_valid;
  logic        queue_push;
  logic        queue_pop;
  logic [1:0]  queue_count_next;
  logic        queue_room;

  record_t     output_record;
  logic        output_field_end;
  logic        output_taken;
  logic        output_free;
  logic        output_load;

  logic        load_ready;
  logic        ready_next;
  logic        end_arriving;
  logic        end_accepted;
  logic        end_accepted_next;
  logic        end_passed;
  logic        open_held;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      input_valid <= chg_valid;
      input_ready <= load_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_field_end <= chg_data[47];
    input_index     <= chg_data[33:24];
    input_shots     <= chg_data[23:16];
    input_charge    <= chg_data[15:0];
  end

  assign input_taken = input_valid & input_ready;

  // Bank decode
  assign input_record.field_end = input_field_end;
  assign input_record.bank      = {input_index[5], input_index[0]};
  assign input_record.address   = {input_index[9:6], input_index[4:1]};
  assign input_record.charge    = input_charge;
  assign input_record.shots     = input_shots;

  // ==========================================================================
  // Queue
  // ==========================================================================

  // A record goes straight to the output register when the queue is empty
  assign output_taken = |(record_valid & record_ready);
  assign output_free  = ~(|record_valid) | output_taken;
  assign queue_pop    = output_free & head_valid;
  assign queue_push   = input_taken & (head_valid | ~output_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (queue_pop) begin
        head_valid <= tail_valid | queue_push;
        tail_valid <= tail_valid & queue_push;
      end else if (queue_push) begin
        head_valid <= 1'b1;
        tail_valid <= head_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      if (tail_valid) begin
        head <= tail;
      end else if (queue_push) begin
        head <= input_record;
      end
      if (tail_valid & queue_push) begin
        tail <= input_record;
      end
    end else if (queue_push) begin
      if (head_valid) begin
        tail <= input_record;
      end else begin
        head <= input_record;
      end
    end
  end

  assign queue_count_next = 2'(head_valid) + 2'(tail_valid) + 2'(queue_push) - 2'(queue_pop);

  // Ready is granted before the loader sees whether the cycle brings a record,
  // so room is kept for one arriving on every cycle that ready is high. Two
  // entries are then the least that still take a record on every cycle.
  assign queue_room = (queue_count_next == 2'd0) | ((queue_count_next == 2'd1) & ~load_ready);

  // ==========================================================================
  // Bank hand-off
  // ==========================================================================

  assign output_record = head_valid ? head : input_record;
  assign output_load   = output_free & (head_valid | input_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= '0;
    end else if (output_load) begin
      record_valid <= 4'b0001 << output_record.bank;
    end else if (output_free) begin
      record_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      output_field_end <= output_record.field_end;
      record_address   <= output_record.address;
      record_charge    <= output_record.charge;
      record_shots     <= output_record.shots;
    end
  end

  // ==========================================================================
  // Field state
  // ==========================================================================

  assign end_accepted_next = end_accepted | (input_taken & input_field_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_accepted <= 1'b0;
      end_passed   <= 1'b0;
      open_held    <= 1'b0;
      field_loaded <= 1'b0;
    end else if (!load_enable) begin
      end_accepted <= 1'b0;
      end_passed   <= 1'b0;
      open_held    <= 1'b0;
      field_loaded <= 1'b0;
    end else begin
      end_accepted <= end_accepted_next;
      end_passed   <= end_passed | (output_taken & output_field_end);
      open_held    <= field_open;
      field_loaded <= end_passed & (&record_idle);
    end
  end

  // Open from the cycle after the first handshake, so that no pending frame
  // becomes active once a record of the field is in
  assign field_open = open_held | input_taken;

  // ==========================================================================
  // Ready
  // ==========================================================================

  // The field-end bit is also read at the pins, because ready must fall on
  // the cycle after the last record and the port register shows it a cycle
  // too late. The one gate fits in the west input budget.
  assign end_arriving = chg_valid & load_ready & chg_data[47];

  assign ready_next = load_enable & ~end_accepted_next & ~end_arriving & (configured | field_open) & queue_room;

  // load_ready is the loader's own copy of ready. chg_ready drives the pin
  // alone and takes the port reset, which core_rst_n asserts at once. Out of
  // reset the two are equal, and only the pin sees the early assertion.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_ready <= 1'b0;
    end else begin
      load_ready <= ready_next;
    end
  end

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      chg_ready <= 1'b0;
    end else begin
      chg_ready <= ready_next;
    end
  end

endmodule
