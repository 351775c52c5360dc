// ============================================================================
// field_power_probe.sv : bound monitor of scan reads and record writes
// ============================================================================

module field_power_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_valid,
  input logic [3:0] charge_enable,
  input logic [3:0] charge_write,
  input logic [3:0] thermal_enable,
  input logic [3:0] thermal_write,
  input logic [3:0] record_write,
  input logic [3:0] write_held
);

  localparam int BANKS = 4;

  longint charge_reads  [BANKS];
  longint thermal_reads [BANKS];
  longint paired_writes = 0;
  longint held_writes   = 0;
  bit     scan_before   = 1'b0;

  // Sampled mid-cycle. A scan cycle loads the request registers, and the
  // macro reads in the cycle after, so a read counts when the cycle before
  // it was a scan cycle.
  always @(negedge clk) begin
    int writing;
    bit held;

    // Scan reads of each bank
    for (int bank = 0; bank < BANKS; bank++) begin
      if (scan_before && charge_enable[bank] === 1'b1 && charge_write[bank] === 1'b0) begin
        charge_reads[bank]++;
      end
      if (scan_before && thermal_enable[bank] === 1'b1 && thermal_write[bank] === 1'b0) begin
        thermal_reads[bank]++;
      end
    end
    scan_before = rst_n === 1'b1 && scan_valid === 1'b1;

    // Record writes of two or more banks in one cycle
    writing = 0;
    held    = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (record_write[bank] === 1'b1 || write_held[bank] === 1'b1) writing++;
      if (write_held[bank] === 1'b1) held = 1'b1;
    end
    if (rst_n === 1'b1 && writing >= 2) begin
      paired_writes++;
      if (held) held_writes++;
    end
  end

  final begin
    $display("PROBE record writes of two banks in one cycle: %0d, with a held write: %0d",
             paired_writes, held_writes);
  end

endmodule

bind sfsched field_power_probe u_field_power_probe (
  .clk            (core_clk),
  .rst_n          (core_reset_n),
  .scan_valid     (scan_valid),
  .charge_enable  ({u_bank3.charge_enable,  u_bank2.charge_enable,
                    u_bank1.charge_enable,  u_bank0.charge_enable}),
  .charge_write   ({u_bank3.charge_write,   u_bank2.charge_write,
                    u_bank1.charge_write,   u_bank0.charge_write}),
  .thermal_enable ({u_bank3.thermal_enable, u_bank2.thermal_enable,
                    u_bank1.thermal_enable, u_bank0.thermal_enable}),
  .thermal_write  ({u_bank3.thermal_write,  u_bank2.thermal_write,
                    u_bank1.thermal_write,  u_bank0.thermal_write}),
  .record_write   ({u_bank3.record_write,   u_bank2.record_write,
                    u_bank1.record_write,   u_bank0.record_write}),
  .write_held     ({u_bank3.write_held,     u_bank2.write_held,
                    u_bank1.write_held,     u_bank0.write_held})
);
