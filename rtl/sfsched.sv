// ============================================================================
// sfsched.sv : subfield heating-order scheduler, top level
// ============================================================================

module sfsched (
  // West: charge records
  input  logic        chg_valid,
  output logic        chg_ready,
  input  logic [47:0] chg_data,

  // East: picks
  output logic        pick_valid,
  input  logic        pick_ready,
  output logic [31:0] pick_data,

  // North: register ring
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  input  logic        ring_shift,
  input  logic        ring_commit,
  output logic        ring_busy,

  // South: clocks, resets and test
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_reset_n;
  logic port_reset_n;
  logic ring_reset_core_n;
  logic ring_domain_clk;
  logic ring_reset_n;

  reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // The registers that drive chg_ready and pick_valid take the core reset at
  // once, so that no port takes a transfer while core_rst_n is low, from
  // power-up on. They feed only the pins, and the core logic keeps copies
  // on core_reset_n.
  reset_sync #(.ASYNC_ASSERT(1'b1)) u_port_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_reset_n)
  );

  reset_sync #(.ASYNC_ASSERT(1'b0)) u_ring_reset_core (
    .clk       (core_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_core_n)
  );

  clock_mux u_ring_clock (
    .func_clk  (ring_clk),
    .test_clk  (core_clk),
    .test_mode (test_mode),
    .clk       (ring_domain_clk)
  );

  reset_sync #(.ASYNC_ASSERT(1'b1)) u_ring_reset (
    .clk       (ring_domain_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [1455:0] frame;
  logic          request;
  logic          acknowledge;
  logic          field_idle;
  logic          configured;
  logic [1023:0] decay_table;
  logic [399:0]  kernel;
  logic [15:0]   kself;
  logic [2:0]    tshift;

  config_ring u_ring (
    .clk         (ring_domain_clk),
    .rst_n       (ring_reset_n),
    .scan_en     (scan_en),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_commit (ring_commit),
    .ring_out    (ring_out),
    .ring_busy   (ring_busy),
    .frame       (frame),
    .request     (request),
    .acknowledge (acknowledge)
  );

  config_shadow u_shadow (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .ring_reset_n (ring_reset_core_n),
    .scan_en      (scan_en),
    .frame        (frame),
    .request      (request),
    .acknowledge  (acknowledge),
    .field_idle   (field_idle),
    .configured   (configured),
    .decay_table  (decay_table),
    .kernel       (kernel),
    .kself        (kself),
    .tshift       (tshift)
  );

  // ==========================================================================
  // Loader
  // ==========================================================================

  logic        load_enable;
  logic        field_open;
  logic        field_loaded;
  logic [3:0]  record_valid;
  logic [3:0]  record_ready;
  logic [7:0]  record_address;
  logic [15:0] record_charge;
  logic [7:0]  record_shots;
  logic [3:0]  record_idle;

  field_loader u_loader (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .port_rst_n     (port_reset_n),
    .chg_valid      (chg_valid),
    .chg_ready      (chg_ready),
    .chg_data       (chg_data),
    .load_enable    (load_enable),
    .configured     (configured),
    .field_open     (field_open),
    .record_valid   (record_valid),
    .record_ready   (record_ready),
    .record_address (record_address),
    .record_charge  (record_charge),
    .record_shots   (record_shots),
    .record_idle    (record_idle),
    .field_loaded   (field_loaded)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic        clear_valid;
  logic        scan_valid;
  logic [7:0]  sweep_address;
  logic        scan_start;
  logic [16:0] time_stamp;
  logic        take;
  logic        update_start;
  logic        push;
  logic [31:0] word;
  logic        full;

  logic        pick_found;
  logic [15:0] pick_peak;
  logic [9:0]  pick_index;
  logic [19:0] pick_charge;
  logic [11:0] pick_shots;

  field_sequencer u_sequencer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .load_enable   (load_enable),
    .field_open    (field_open),
    .field_loaded  (field_loaded),
    .field_idle    (field_idle),
    .clear_valid   (clear_valid),
    .scan_valid    (scan_valid),
    .sweep_address (sweep_address),
    .scan_start    (scan_start),
    .time_stamp    (time_stamp),
    .take          (take),
    .pick_valid    (pick_found),
    .pick_peak     (pick_peak),
    .pick_index    (pick_index),
    .pick_shots    (pick_shots),
    .update_start  (update_start),
    .push          (push),
    .word          (word),
    .full          (full)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [3:0]       neighbour_valid;
  logic [3:0][7:0]  neighbour_address;
  logic [3:0][15:0] neighbour_weight;
  logic [3:0]       neighbour_centre;

  logic [3:0]       write_valid;
  logic [3:0][7:0]  write_address;
  logic [3:0][31:0] write_data;

  logic [3:0]       element_valid;
  logic [3:0]       element_update;
  logic [3:0][7:0]  element_address;
  logic [3:0][15:0] element_weight;
  logic [3:0]       element_centre;
  logic [3:0][31:0] charge_word;
  logic [3:0][31:0] thermal_word;

  bank_port u_bank0 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .port_rst_n        (port_reset_n),
    .clear_valid       (clear_valid),
    .scan_valid        (scan_valid),
    .sweep_address     (sweep_address),
    .record_valid      (record_valid[0]),
    .record_ready      (record_ready[0]),
    .record_address    (record_address),
    .record_charge     (record_charge),
    .record_shots      (record_shots),
    .record_idle       (record_idle[0]),
    .neighbour_valid   (neighbour_valid[0]),
    .neighbour_address (neighbour_address[0]),
    .neighbour_weight  (neighbour_weight[0]),
    .neighbour_centre  (neighbour_centre[0]),
    .write_valid       (write_valid[0]),
    .write_address     (write_address[0]),
    .write_data        (write_data[0]),
    .element_valid     (element_valid[0]),
    .element_update    (element_update[0]),
    .element_address   (element_address[0]),
    .element_weight    (element_weight[0]),
    .element_centre    (element_centre[0]),
    .charge_word       (charge_word[0]),
    .thermal_word      (thermal_word[0])
  );

  bank_port u_bank1 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .port_rst_n        (port_reset_n),
    .clear_valid       (clear_valid),
    .scan_valid        (scan_valid),
    .sweep_address     (sweep_address),
    .record_valid      (record_valid[1]),
    .record_ready      (record_ready[1]),
    .record_address    (record_address),
    .record_charge     (record_charge),
    .record_shots      (record_shots),
    .record_idle       (record_idle[1]),
    .neighbour_valid   (neighbour_valid[1]),
    .neighbour_address (neighbour_address[1]),
    .neighbour_weight  (neighbour_weight[1]),
    .neighbour_centre  (neighbour_centre[1]),
    .write_valid       (write_valid[1]),
    .write_address     (write_address[1]),
    .write_data        (write_data[1]),
    .element_valid     (element_valid[1]),
    .element_update    (element_update[1]),
    .element_address   (element_address[1]),
    .element_weight    (element_weight[1]),
    .element_centre    (element_centre[1]),
    .charge_word       (charge_word[1]),
    .thermal_word      (thermal_word[1])
  );

  bank_port u_bank2 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .port_rst_n        (port_reset_n),
    .clear_valid       (clear_valid),
    .scan_valid        (scan_valid),
    .sweep_address     (sweep_address),
    .record_valid      (record_valid[2]),
    .record_ready      (record_ready[2]),
    .record_address    (record_address),
    .record_charge     (record_charge),
    .record_shots      (record_shots),
    .record_idle       (record_idle[2]),
    .neighbour_valid   (neighbour_valid[2]),
    .neighbour_address (neighbour_address[2]),
    .neighbour_weight  (neighbour_weight[2]),
    .neighbour_centre  (neighbour_centre[2]),
    .write_valid       (write_valid[2]),
    .write_address     (write_address[2]),
    .write_data        (write_data[2]),
    .element_valid     (element_valid[2]),
    .element_update    (element_update[2]),
    .element_address   (element_address[2]),
    .element_weight    (element_weight[2]),
    .element_centre    (element_centre[2]),
    .charge_word       (charge_word[2]),
    .thermal_word      (thermal_word[2])
  );

  bank_port u_bank3 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .port_rst_n        (port_reset_n),
    .clear_valid       (clear_valid),
    .scan_valid        (scan_valid),
    .sweep_address     (sweep_address),
    .record_valid      (record_valid[3]),
    .record_ready      (record_ready[3]),
    .record_address    (record_address),
    .record_charge     (record_charge),
    .record_shots      (record_shots),
    .record_idle       (record_idle[3]),
    .neighbour_valid   (neighbour_valid[3]),
    .neighbour_address (neighbour_address[3]),
    .neighbour_weight  (neighbour_weight[3]),
    .neighbour_centre  (neighbour_centre[3]),
    .write_valid       (write_valid[3]),
    .write_address     (write_address[3]),
    .write_data        (write_data[3]),
    .element_valid     (element_valid[3]),
    .element_update    (element_update[3]),
    .element_address   (element_address[3]),
    .element_weight    (element_weight[3]),
    .element_centre    (element_centre[3]),
    .charge_word       (charge_word[3]),
    .thermal_word      (thermal_word[3])
  );

  // ==========================================================================
  // Lanes and decay table
  // ==========================================================================

  logic [3:0][5:0]  decay_step;
  logic [3:0][15:0] decay_factor;

  logic [3:0]       lane_valid;
  logic [3:0][15:0] lane_peak;
  logic [3:0][9:0]  lane_index;
  logic [3:0][19:0] lane_charge;
  logic [3:0][11:0] lane_shots;

  predictor_lane #(.BANK(2'd0)) u_lane0 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .tshift          (tshift),
    .kself           (kself),
    .time_stamp      (time_stamp),
    .pick_charge     (pick_charge),
    .scan_start      (scan_start),
    .element_valid   (element_valid[0]),
    .element_update  (element_update[0]),
    .element_address (element_address[0]),
    .element_weight  (element_weight[0]),
    .element_centre  (element_centre[0]),
    .charge_word     (charge_word[0]),
    .thermal_word    (thermal_word[0]),
    .decay_step      (decay_step[0]),
    .decay_factor    (decay_factor[0]),
    .write_valid     (write_valid[0]),
    .write_address   (write_address[0]),
    .write_data      (write_data[0]),
    .minimum_valid   (lane_valid[0]),
    .minimum_peak    (lane_peak[0]),
    .minimum_index   (lane_index[0]),
    .minimum_charge  (lane_charge[0]),
    .minimum_shots   (lane_shots[0])
  );

  predictor_lane #(.BANK(2'd1)) u_lane1 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .tshift          (tshift),
    .kself           (kself),
    .time_stamp      (time_stamp),
    .pick_charge     (pick_charge),
    .scan_start      (scan_start),
    .element_valid   (element_valid[1]),
    .element_update  (element_update[1]),
    .element_address (element_address[1]),
    .element_weight  (element_weight[1]),
    .element_centre  (element_centre[1]),
    .charge_word     (charge_word[1]),
    .thermal_word    (thermal_word[1]),
    .decay_step      (decay_step[1]),
    .decay_factor    (decay_factor[1]),
    .write_valid     (write_valid[1]),
    .write_address   (write_address[1]),
    .write_data      (write_data[1]),
    .minimum_valid   (lane_valid[1]),
    .minimum_peak    (lane_peak[1]),
    .minimum_index   (lane_index[1]),
    .minimum_charge  (lane_charge[1]),
    .minimum_shots   (lane_shots[1])
  );

  predictor_lane #(.BANK(2'd2)) u_lane2 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .tshift          (tshift),
    .kself           (kself),
    .time_stamp      (time_stamp),
    .pick_charge     (pick_charge),
    .scan_start      (scan_start),
    .element_valid   (element_valid[2]),
    .element_update  (element_update[2]),
    .element_address (element_address[2]),
    .element_weight  (element_weight[2]),
    .element_centre  (element_centre[2]),
    .charge_word     (charge_word[2]),
    .thermal_word    (thermal_word[2]),
    .decay_step      (decay_step[2]),
    .decay_factor    (decay_factor[2]),
    .write_valid     (write_valid[2]),
    .write_address   (write_address[2]),
    .write_data      (write_data[2]),
    .minimum_valid   (lane_valid[2]),
    .minimum_peak    (lane_peak[2]),
    .minimum_index   (lane_index[2]),
    .minimum_charge  (lane_charge[2]),
    .minimum_shots   (lane_shots[2])
  );

  predictor_lane #(.BANK(2'd3)) u_lane3 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .tshift          (tshift),
    .kself           (kself),
    .time_stamp      (time_stamp),
    .pick_charge     (pick_charge),
    .scan_start      (scan_start),
    .element_valid   (element_valid[3]),
    .element_update  (element_update[3]),
    .element_address (element_address[3]),
    .element_weight  (element_weight[3]),
    .element_centre  (element_centre[3]),
    .charge_word     (charge_word[3]),
    .thermal_word    (thermal_word[3]),
    .decay_step      (decay_step[3]),
    .decay_factor    (decay_factor[3]),
    .write_valid     (write_valid[3]),
    .write_address   (write_address[3]),
    .write_data      (write_data[3]),
    .minimum_valid   (lane_valid[3]),
    .minimum_peak    (lane_peak[3]),
    .minimum_index   (lane_index[3]),
    .minimum_charge  (lane_charge[3]),
    .minimum_shots   (lane_shots[3])
  );

  decay_lookup u_decay (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .decay_table  (decay_table),
    .decay_step   (decay_step),
    .decay_factor (decay_factor)
  );

  // ==========================================================================
  // Pick and update
  // ==========================================================================

  argmin_unit u_argmin (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .lane_valid  (lane_valid),
    .lane_peak   (lane_peak),
    .lane_index  (lane_index),
    .lane_charge (lane_charge),
    .lane_shots  (lane_shots),
    .take        (take),
    .pick_valid  (pick_found),
    .pick_peak   (pick_peak),
    .pick_index  (pick_index),
    .pick_charge (pick_charge),
    .pick_shots  (pick_shots)
  );

  kernel_updater u_updater (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .kernel            (kernel),
    .start             (update_start),
    .pick_index        (pick_index),
    .neighbour_valid   (neighbour_valid),
    .neighbour_address (neighbour_address),
    .neighbour_weight  (neighbour_weight),
    .neighbour_centre  (neighbour_centre)
  );

  // ==========================================================================
  // Order output
  // ==========================================================================

  order_output u_output (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .port_rst_n (port_reset_n),
    .push       (push),
    .word       (word),
    .full       (full),
    .pick_valid (pick_valid),
    .pick_ready (pick_ready),
    .pick_data  (pick_data)
  );

endmodule
