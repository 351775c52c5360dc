// ============================================================================
// field_sequencer.sv : phases of a field and model time
// ============================================================================

module field_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // Loader
  output logic        load_enable,
  input  logic        field_open,
  input  logic        field_loaded,
  output logic        field_idle,

  // Sweep to the bank ports and lanes
  output logic        clear_valid,
  output logic        scan_valid,
  output logic [7:0]  sweep_address,
  output logic        scan_start,
  output logic [16:0] time_stamp,

  // Pick and update
  output logic        take,
  input  logic        pick_valid,
  input  logic [15:0] pick_peak,
  input  logic [9:0]  pick_index,
  input  logic [11:0] pick_shots,
  output logic        update_start,

  // Order output
  output logic        push,
  output logic [31:0] word,
  input  logic        full
);

  // Both counts follow the depth of the bank port and lane pipelines. The
  // drain ends as the last lane minimum has passed the argmin tree, and the
  // update ends on the cycle that issues the last write-back.
  localparam logic [7:0] DRAIN_LAST  = 8'd10;
  localparam logic [7:0] UPDATE_LAST = 8'd18;

  typedef enum logic [2:0] {
    CLEAR,
    LOAD,
    SCAN,
    DRAIN,
    PICK,
    UPDATE
  } phase_t;

  phase_t      phase;
  logic [7:0]  counter;
  logic [21:0] now;
  logic [10:0] picks;
  logic        counter_last;

  assign counter_last = phase == SCAN || phase == CLEAR ? counter == 8'd255
                      : phase == DRAIN                  ? counter == DRAIN_LAST
                      :                                   counter == UPDATE_LAST;

  // ==========================================================================
  // Phases
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= CLEAR;
      counter    <= '0;
      now        <= '0;
      picks      <= '0;
      scan_start <= 1'b0;
    end else begin
      scan_start <= 1'b0;
      counter    <= counter + 8'd1;
      case (phase)
        CLEAR: begin
          if (counter_last) begin
            phase <= LOAD;
          end
        end
        LOAD: begin
          now   <= '0;
          picks <= '0;
          if (field_loaded) begin
            phase      <= SCAN;
            counter    <= '0;
            scan_start <= 1'b1;
          end
        end
        SCAN: begin
          if (counter_last) begin
            phase   <= DRAIN;
            counter <= '0;
          end
        end
        DRAIN: begin
          if (counter_last) begin
            phase <= PICK;
          end
        end
        PICK: begin
          counter <= '0;
          if (push && pick_valid) begin
            phase <= UPDATE;
            picks <= picks + 11'd1;
          end else if (push) begin
            phase <= CLEAR;
          end
        end
        UPDATE: begin
          if (counter_last) begin
            phase      <= SCAN;
            counter    <= '0;
            now        <= now + {10'd0, pick_shots};
            scan_start <= 1'b1;
          end
        end
        default: begin
          phase <= CLEAR;
        end
      endcase
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign load_enable   = phase == LOAD;
  assign field_idle    = (phase == CLEAR || phase == LOAD) && !field_open;
  assign clear_valid   = phase == CLEAR;
  assign scan_valid    = phase == SCAN;
  assign sweep_address = counter;
  assign time_stamp    = now[21:5];

  assign take          = phase == DRAIN && counter_last;
  assign push          = phase == PICK && !full;
  assign update_start  = push && pick_valid;
  assign word          = pick_valid ? {6'd0, pick_peak, pick_index}
                                    : {1'b1, 20'd0, picks};

endmodule
