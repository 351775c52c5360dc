// ============================================================================
// predictor_lane.sv : peak and update arithmetic for one bank
// ============================================================================

module predictor_lane #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,

  // Configuration, model time and pick
  input  logic [2:0]  tshift,
  input  logic [15:0] kself,
  input  logic [16:0] time_stamp,
  input  logic [19:0] pick_charge,
  input  logic        scan_start,

  // Element from the bank port
  input  logic        element_valid,
  input  logic        element_update,
  input  logic [7:0]  element_address,
  input  logic [15:0] element_weight,
  input  logic        element_centre,
  input  logic [31:0] charge_word,
  input  logic [31:0] thermal_word,

  // Decay table port
  output logic [5:0]  decay_step,
  input  logic [15:0] decay_factor,

  // Write-back to the bank port
  output logic        write_valid,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,

  // Lane minimum
  output logic        minimum_valid,
  output logic [15:0] minimum_peak,
  output logic [9:0]  minimum_index,
  output logic [19:0] minimum_charge,
  output logic [11:0] minimum_shots
);

  // ==========================================================================
  // Model time
  // ==========================================================================

  logic [7:0]  shift_select;
  logic [16:0] time_shifted;
  logic [16:0] time_current;

  // A local one-hot copy of tshift keeps the shifter select off the long
  // wire from the configuration. It is static while a field is ordered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_select <= '0;
      time_shifted <= '0;
      time_current <= '0;
    end else begin
      shift_select <= 8'd1 << tshift;
      time_shifted <= time_stamp >> tshift;
      time_current <= time_stamp;
    end
  end

  // ==========================================================================
  // Stage 1: decay step
  // ==========================================================================

  logic [16:0] stamp_shifted;
  logic [16:0] elapsed;

  logic        step_valid;
  logic        step_update;
  logic        step_candidate;
  logic [7:0]  step_address;
  logic [15:0] step_weight;
  logic        step_centre;
  logic [13:0] step_temperature;
  logic        step_written;
  logic [19:0] step_charge;
  logic [11:0] step_shots;

  always_comb begin
    stamp_shifted = '0;
    for (int i = 0; i < 8; i++) begin
      stamp_shifted = stamp_shifted | ({17{shift_select[i]}} & (thermal_word[16:0] >> i));
    end
  end

  // Stamps never run ahead of model time within a field
  assign elapsed = time_shifted - stamp_shifted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decay_step       <= '0;
      step_valid       <= 1'b0;
      step_update      <= 1'b0;
      step_candidate   <= 1'b0;
      step_address     <= '0;
      step_weight      <= '0;
      step_centre      <= 1'b0;
      step_temperature <= '0;
      step_written     <= 1'b0;
      step_charge      <= '0;
      step_shots       <= '0;
    end else begin
      decay_step       <= (|elapsed[16:6]) ? 6'd63 : elapsed[5:0];
      step_valid       <= element_valid;
      step_update      <= element_update;
      step_candidate   <= element_valid && !element_update
                       && !thermal_word[17] && (|charge_word[11:0]);
      step_address     <= element_address;
      step_weight      <= element_weight;
      step_centre      <= element_centre;
      step_temperature <= thermal_word[31:18];
      step_written     <= thermal_word[17];
      step_charge      <= charge_word[31:12];
      step_shots       <= charge_word[11:0];
    end
  end

  // ==========================================================================
  // Stage 2: factor lookup and operand select
  // ==========================================================================

  // The decay factor is looked up outside the lane during this stage. In the
  // scan the multiplicand is the charge itself, so it also carries the charge
  // to the minimum.
  logic        factor_valid;
  logic        factor_update;
  logic        factor_candidate;
  logic [7:0]  factor_address;
  logic        factor_centre;
  logic [13:0] factor_temperature;
  logic        factor_written;
  logic [19:0] factor_multiplicand;
  logic [15:0] factor_multiplier;
  logic [11:0] factor_shots;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_valid        <= 1'b0;
      factor_update       <= 1'b0;
      factor_candidate    <= 1'b0;
      factor_address      <= '0;
      factor_centre       <= 1'b0;
      factor_temperature  <= '0;
      factor_written      <= 1'b0;
      factor_multiplicand <= '0;
      factor_multiplier   <= '0;
      factor_shots        <= '0;
    end else begin
      factor_valid        <= step_valid;
      factor_update       <= step_update;
      factor_candidate    <= step_candidate;
      factor_address      <= step_address;
      factor_centre       <= step_centre;
      factor_temperature  <= step_temperature;
      factor_written      <= step_written;
      factor_multiplicand <= step_update ? pick_charge : step_charge;
      factor_multiplier   <= step_update ? step_weight : kself;
      factor_shots        <= step_shots;
    end
  end

  // ==========================================================================
  // Stage 3: carry-save products
  // ==========================================================================

  // Both products leave this stage as a sum and a carry vector, so that the
  // only carry chain of the multiply lies in stage 4. T x (D + 1) is formed
  // as T x D + T, which adds one row.
  localparam int ROWS  = 17;
  localparam int WIDTH = 36;

  typedef logic [ROWS-1:0][WIDTH-1:0] rows_t;

  // One level of full adders: each group of three rows becomes a sum row and
  // a carry row, and the rows left over pass through
  function automatic rows_t compress(input rows_t rows, input int count);
    rows_t next;
    int    out;
    next = '0;
    out  = 0;
    for (int i = 0; i + 2 < count; i += 3) begin
      next[out]     = rows[i] ^ rows[i+1] ^ rows[i+2];
      next[out + 1] = ((rows[i] & rows[i+1]) | (rows[i] & rows[i+2]) | (rows[i+1] & rows[i+2])) << 1;
      out += 2;
    end
    for (int i = count - count % 3; i < count; i++) begin
      next[out] = rows[i];
      out += 1;
    end
    return next;
  endfunction

  // Six levels take 16 or 17 rows down to two
  function automatic logic [1:0][WIDTH-1:0] reduce(input rows_t rows, input int count);
    rows_t level;
    int    remaining;
    level     = rows;
    remaining = count;
    for (int depth = 0; depth < 6; depth++) begin
      level     = compress(level, remaining);
      remaining = remaining - remaining / 3;
    end
    return level[1:0];
  endfunction

  rows_t decay_rows;
  rows_t heat_rows;
  logic [1:0][WIDTH-1:0] decay_reduced;
  logic [1:0][WIDTH-1:0] heat_reduced;

  always_comb begin
    decay_rows = '0;
    heat_rows  = '0;
    for (int i = 0; i < 16; i++) begin
      decay_rows[i] = {22'd0, factor_temperature & {14{decay_factor[i]}}} << i;
      heat_rows[i]  = {16'd0, factor_multiplicand & {20{factor_multiplier[i]}}} << i;
    end
    decay_rows[16] = {22'd0, factor_temperature};
  end

  assign decay_reduced = reduce(decay_rows, 17);
  assign heat_reduced  = reduce(heat_rows, 16);

  logic        partial_valid;
  logic        partial_update;
  logic        partial_candidate;
  logic [7:0]  partial_address;
  logic        partial_centre;
  logic        partial_written;
  logic [19:0] partial_charge;
  logic [11:0] partial_shots;
  logic [1:0][29:0] partial_decay;
  logic [1:0][35:0] partial_heat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid     <= 1'b0;
      partial_update    <= 1'b0;
      partial_candidate <= 1'b0;
      partial_address   <= '0;
      partial_centre    <= 1'b0;
      partial_written   <= 1'b0;
      partial_charge    <= '0;
      partial_shots     <= '0;
      partial_decay     <= '0;
      partial_heat      <= '0;
    end else begin
      partial_valid     <= factor_valid;
      partial_update    <= factor_update;
      partial_candidate <= factor_candidate;
      partial_address   <= factor_address;
      partial_centre    <= factor_centre;
      partial_written   <= factor_written;
      partial_charge    <= factor_multiplicand;
      partial_shots     <= factor_shots;
      partial_decay[0]  <= decay_reduced[0][29:0];
      partial_decay[1]  <= decay_reduced[1][29:0];
      partial_heat[0]   <= heat_reduced[0];
      partial_heat[1]   <= heat_reduced[1];
    end
  end

  // ==========================================================================
  // Stage 4: products
  // ==========================================================================

  logic [29:0] decay_product;
  logic [35:0] heat_product;

  logic        product_valid;
  logic        product_update;
  logic        product_candidate;
  logic [7:0]  product_address;
  logic        product_centre;
  logic        product_written;
  logic [19:0] product_charge;
  logic [11:0] product_shots;
  logic [13:0] product_temperature;
  logic [15:0] product_heat;

  // Carries out of the top bit are dropped, as both products fit their width
  assign decay_product = partial_decay[0] + partial_decay[1];
  assign heat_product  = partial_heat[0] + partial_heat[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid       <= 1'b0;
      product_update      <= 1'b0;
      product_candidate   <= 1'b0;
      product_address     <= '0;
      product_centre      <= 1'b0;
      product_written     <= 1'b0;
      product_charge      <= '0;
      product_shots       <= '0;
      product_temperature <= '0;
      product_heat        <= '0;
    end else begin
      product_valid       <= partial_valid;
      product_update      <= partial_update;
      product_candidate   <= partial_candidate;
      product_address     <= partial_address;
      product_centre      <= partial_centre;
      product_written     <= partial_written;
      product_charge      <= partial_charge;
      product_shots       <= partial_shots;
      product_temperature <= decay_product[29:16];
      product_heat        <= heat_product[35:20];
    end
  end

  // ==========================================================================
  // Stage 5: saturating sum
  // ==========================================================================

  logic [16:0] sum;

  logic        result_valid;
  logic        result_update;
  logic        result_candidate;
  logic [7:0]  result_address;
  logic        result_centre;
  logic        result_written;
  logic [19:0] result_charge;
  logic [11:0] result_shots;
  logic [15:0] result_value;

  assign sum = {3'd0, product_temperature} + {1'b0, product_heat};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid     <= 1'b0;
      result_update    <= 1'b0;
      result_candidate <= 1'b0;
      result_address   <= '0;
      result_centre    <= 1'b0;
      result_written   <= 1'b0;
      result_charge    <= '0;
      result_shots     <= '0;
      result_value     <= '0;
    end else begin
      result_valid     <= product_valid;
      result_update    <= product_update;
      result_candidate <= product_candidate;
      result_address   <= product_address;
      result_centre    <= product_centre;
      result_written   <= product_written;
      result_charge    <= product_charge;
      result_shots     <= product_shots;
      if (product_update) begin
        result_value <= (|sum[16:14]) ? 16'h3FFF : {2'b00, sum[13:0]};
      end else begin
        result_value <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

  // ==========================================================================
  // Stage 6: lane minimum or write-back
  // ==========================================================================

  logic [9:0] result_index;
  logic       lower;

  assign result_index = {result_address[7:4], BANK[1], result_address[3:0], BANK[0]};

  // Comparing the index too keeps ties on the lower subfield in any order
  assign lower = !minimum_valid
              || {result_value, result_index} < {minimum_peak, minimum_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      minimum_valid  <= 1'b0;
      minimum_peak   <= '0;
      minimum_index  <= '0;
      minimum_charge <= '0;
      minimum_shots  <= '0;
    end else if (scan_start) begin
      minimum_valid  <= 1'b0;
    end else if (result_candidate && lower) begin
      minimum_valid  <= 1'b1;
      minimum_peak   <= result_value;
      minimum_index  <= result_index;
      minimum_charge <= result_charge;
      minimum_shots  <= result_shots;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
    end else begin
      write_valid   <= result_valid && result_update;
      write_address <= result_address;
      write_data    <= {result_value[13:0], result_written || result_centre, time_current};
    end
  end

endmodule
