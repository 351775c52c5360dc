// ============================================================================
// bank_port.sv : charge and thermal SRAM port of one bank
// ============================================================================

module bank_port (
  input  logic        clk,
  input  logic        rst_n,
  // The port reset serves the checks alone, so that they start once the
  // core reset has acted
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        port_rst_n,
  /* verilator lint_on UNUSEDSIGNAL */

  // Sweep from the sequencer
  input  logic        clear_valid,
  input  logic        scan_valid,
  input  logic [7:0]  sweep_address,

  // Records from the loader
  input  logic        record_valid,
  output logic        record_ready,
  input  logic [7:0]  record_address,
  input  logic [15:0] record_charge,
  input  logic [7:0]  record_shots,
  output logic        record_idle,

  // Neighbour reads from the updater
  input  logic        neighbour_valid,
  input  logic [7:0]  neighbour_address,
  input  logic [15:0] neighbour_weight,
  input  logic        neighbour_centre,

  // Write-back from the lane
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,

  // Element to the lane
  output logic        element_valid,
  output logic        element_update,
  output logic [7:0]  element_address,
  output logic [15:0] element_weight,
  output logic        element_centre,
  output logic [31:0] charge_word,
  output logic [31:0] thermal_word
);

  // ==========================================================================
  // Record read-modify-write
  // ==========================================================================

  // Stage 0 holds the read and stage 2 meets the captured word. A new read
  // takes the port from a write due in the same cycle, so that a bank takes a
  // record on any cycle after a free one. The write then waits one cycle, in
  // which no read can come.
  logic        record_take;
  logic [4:0]  record_stage_valid;
  logic [7:0]  record_stage_address [5];
  logic [15:0] record_stage_charge [3];
  logic [7:0]  record_stage_shots [3];
  logic [31:0] record_written;
  logic        record_write;
  logic        write_held;

  logic        forward;
  logic [31:0] record_base;
  logic [20:0] charge_sum;
  logic [12:0] shots_sum;
  logic [31:0] record_sum;

  assign record_ready = !record_stage_valid[0];
  assign record_take  = record_valid && record_ready;
  assign record_write = record_stage_valid[2] && !record_take;
  assign record_idle  = !(|record_stage_valid[3:0]) && !write_held;

  assign record_base = forward ? record_written : charge_word;

  assign charge_sum = {1'b0, record_base[31:12]} + {5'd0, record_stage_charge[2]};
  assign shots_sum  = {1'b0, record_base[11:0]}  + {5'd0, record_stage_shots[2]};

  assign record_sum[31:12] = charge_sum[20] ? 20'hFFFFF : charge_sum[19:0];
  assign record_sum[11:0]  = shots_sum[12]  ? 12'hFFF   : shots_sum[11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_stage_valid <= '0;
      for (int i = 0; i < 5; i++) begin
        record_stage_address[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        record_stage_charge[i] <= '0;
        record_stage_shots[i]  <= '0;
      end
      record_written <= '0;
      write_held     <= 1'b0;
      forward        <= 1'b0;
    end else if (clear_valid) begin
      record_stage_valid <= '0;
      write_held         <= 1'b0;
      forward            <= 1'b0;
    end else begin
      record_stage_valid      <= {record_stage_valid[3:0], record_take};
      record_stage_address[0] <= record_address;
      record_stage_charge[0]  <= record_charge;
      record_stage_shots[0]   <= record_shots;
      for (int i = 1; i < 5; i++) begin
        record_stage_address[i] <= record_stage_address[i-1];
      end
      for (int i = 1; i < 3; i++) begin
        record_stage_charge[i] <= record_stage_charge[i-1];
        record_stage_shots[i]  <= record_stage_shots[i-1];
      end
      if (record_stage_valid[2]) begin
        record_written <= record_sum;
      end
      write_held <= record_stage_valid[2] && record_take;

      // The previous record of this bank, two or three cycles older, reaches
      // the macro after this record's read, so its sum is taken instead. The
      // match is found a stage early to keep it off the adder path.
      forward <= record_stage_valid[1]
              && ((record_stage_valid[3] && record_stage_address[1] == record_stage_address[3])
               || (record_stage_valid[4] && record_stage_address[1] == record_stage_address[4]));
    end
  end

  // ==========================================================================
  // SRAM request registers
  // ==========================================================================

  logic        charge_read_request;
  logic        charge_write_request;
  logic        thermal_read_request;
  logic        thermal_write_request;

  logic        charge_enable;
  logic        charge_write;
  logic [7:0]  charge_address;
  logic [31:0] charge_data;
  logic        thermal_enable;
  logic        thermal_write;
  logic [7:0]  thermal_address;
  logic [31:0] thermal_data;

  assign charge_read_request   = record_take || scan_valid;
  assign charge_write_request  = clear_valid || record_write || write_held;
  assign thermal_read_request  = neighbour_valid || scan_valid;
  assign thermal_write_request = clear_valid || write_valid;

  // Charge RAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      charge_enable  <= 1'b0;
      charge_write   <= 1'b0;
      charge_address <= '0;
      charge_data    <= '0;
    end else begin
      charge_enable <= charge_read_request || charge_write_request;
      charge_write  <= charge_write_request;
      if (clear_valid) begin
        charge_address <= sweep_address;
        charge_data    <= '0;
      end else if (record_write) begin
        charge_address <= record_stage_address[2];
        charge_data    <= record_sum;
      end else if (write_held) begin
        charge_address <= record_stage_address[3];
        charge_data    <= record_written;
      end else if (record_take) begin
        charge_address <= record_address;
      end else if (scan_valid) begin
        charge_address <= sweep_address;
      end
    end
  end

  // Thermal RAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thermal_enable  <= 1'b0;
      thermal_write   <= 1'b0;
      thermal_address <= '0;
      thermal_data    <= '0;
    end else begin
      thermal_enable <= thermal_read_request || thermal_write_request;
      thermal_write  <= thermal_write_request;
      if (clear_valid) begin
        thermal_address <= sweep_address;
        thermal_data    <= '0;
      end else if (write_valid) begin
        thermal_address <= write_address;
        thermal_data    <= write_data;
      end else if (neighbour_valid) begin
        thermal_address <= neighbour_address;
      end else if (scan_valid) begin
        thermal_address <= sweep_address;
      end
    end
  end

  // Single port: a read and a write never share a cycle
  charge_port_shared : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_rst_n !== 1'b1)
    !(charge_read_request && charge_write_request))
    else $error("charge RAM read and write requested together");

  thermal_port_shared : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_rst_n !== 1'b1)
    !(thermal_read_request && thermal_write_request))
    else $error("thermal RAM read and write requested together");

  // ==========================================================================
  // Macros and capture
  // ==========================================================================

  logic [31:0] charge_read_data;
  logic [31:0] thermal_read_data;

  sram_256x32 u_charge_ram (
    .clk        (clk),
    .enable     (charge_enable),
    .write      (charge_write),
    .address    (charge_address),
    .write_data (charge_data),
    .read_data  (charge_read_data)
  );

  sram_256x32 u_thermal_ram (
    .clk        (clk),
    .enable     (thermal_enable),
    .write      (thermal_write),
    .address    (thermal_address),
    .write_data (thermal_data),
    .read_data  (thermal_read_data)
  );

  // The macro's clock to output leaves no room for logic before these
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      charge_word  <= '0;
      thermal_word <= '0;
    end else begin
      charge_word  <= charge_read_data;
      thermal_word <= thermal_read_data;
    end
  end

  // ==========================================================================
  // Element side-band
  // ==========================================================================

  // Follows each scan or neighbour read to the capture registers
  logic [1:0]  request_valid;
  logic [1:0]  request_update;
  logic [7:0]  request_address [2];
  logic [15:0] request_weight [2];
  logic [1:0]  request_centre;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid      <= '0;
      request_update     <= '0;
      request_address[0] <= '0;
      request_address[1] <= '0;
      request_weight[0]  <= '0;
      request_weight[1]  <= '0;
      request_centre     <= '0;
      element_valid      <= 1'b0;
      element_update     <= 1'b0;
      element_address    <= '0;
      element_weight     <= '0;
      element_centre     <= 1'b0;
    end else begin
      request_valid[0]   <= scan_valid || neighbour_valid;
      request_update[0]  <= neighbour_valid;
      request_address[0] <= neighbour_valid ? neighbour_address : sweep_address;
      request_weight[0]  <= neighbour_weight;
      request_centre[0]  <= neighbour_centre;

      request_valid[1]   <= request_valid[0];
      request_update[1]  <= request_update[0];
      request_address[1] <= request_address[0];
      request_weight[1]  <= request_weight[0];
      request_centre[1]  <= request_centre[0];

      element_valid      <= request_valid[1];
      element_update     <= request_update[1];
      element_address    <= request_address[1];
      element_weight     <= request_weight[1];
      element_centre     <= request_centre[1];
    end
  end

endmodule
