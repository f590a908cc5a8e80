// SRAM access probe

module sram_port_counter #(
  parameter string MACRO = "",
  parameter string PORT = "",
  parameter int ADDRESS_BITS = 1,
  parameter int DATA_BITS = 1,
  parameter bit HAS_DATA = 1'b1
) (
  input logic                    clk,
  input logic                    enable,
  input logic [ADDRESS_BITS-1:0] address,
  input logic [DATA_BITS-1:0]    data
);

  // Counts of the whole run, then of the workload window
  longint unsigned cycles [2];
  longint unsigned enabled [2];
  longint unsigned address_changes [2][2];
  longint unsigned address_toggles [2][2];
  longint unsigned data_changes [2][2];
  longint unsigned data_toggles [2][2];

  logic [ADDRESS_BITS-1:0] last_address;
  logic [DATA_BITS-1:0]    last_data;
  bit started = 1'b0;
  real window_start_ns = -1.0;
  real window_end_ns = -1.0;

  initial begin
    void'($value$plusargs("sram_window_start_ns=%f", window_start_ns));
    void'($value$plusargs("sram_window_end_ns=%f", window_end_ns));
  end

  // Sample the pins as the macro does, at the rising edge. A change counts against the
  // cycle on whose edge the new value is taken, with or without an access.
  always @(posedge clk) begin
    automatic bit access = (enable === 1'b1);
    automatic real cycle_ns = real'(iecc_tb_pkg::cycle) * iecc_tb.period_ns;
    automatic bit in_window = (cycle_ns >= window_start_ns) && (cycle_ns < window_end_ns);

    for (int scope = 0; scope < 2; scope++) begin
      if (scope == 1 && !in_window) continue;
      cycles[scope]++;
      if (access) enabled[scope]++;
      if (started && address !== last_address) begin
        address_changes[scope][access]++;
        address_toggles[scope][access] += $countones(address ^ last_address);
      end
      if (started && HAS_DATA && data !== last_data) begin
        data_changes[scope][access]++;
        data_toggles[scope][access] += $countones(data ^ last_data);
      end
    end

    last_address <= address;
    last_data <= data;
    started <= 1'b1;
  end

  // Print one line for each scope
  final begin
    for (int scope = 0; scope < 2; scope++) begin
      $display("SRAM_ACCESS macro=%s port=%s scope=%s from_ns=%0.1f to_ns=%0.1f cycles=%0d enabled=%0d address_bits=%0d address_changes_enabled=%0d address_changes_idle=%0d address_toggles_enabled=%0d address_toggles_idle=%0d data_bits=%0d data_changes_enabled=%0d data_changes_idle=%0d data_toggles_enabled=%0d data_toggles_idle=%0d",
               MACRO, PORT, scope ? "window" : "run", scope ? window_start_ns : 0.0,
               scope ? window_end_ns : $realtime, cycles[scope], enabled[scope],
               ADDRESS_BITS, address_changes[scope][1], address_changes[scope][0],
               address_toggles[scope][1], address_toggles[scope][0],
               HAS_DATA ? DATA_BITS : 0, data_changes[scope][1], data_changes[scope][0],
               data_toggles[scope][1], data_toggles[scope][0]);
    end
  end

endmodule

// Hierarchical paths of the macros. Each count runs on its wrapper's free clock, ahead of the
// clock gate of release 1.2, so that the shares are of all cycles and an idle cycle is seen.
`define SRAM_DATA_WAY(bank, way) \
  sram_port_counter #( \
    .MACRO(`"u_check_cache.u_bank``bank.g_way[way].u_way.u_macro`"), .PORT("ce_in"), \
    .ADDRESS_BITS(8), .DATA_BITS(128) \
  ) u_bank``bank``_way``way ( \
    .clk    (iecc_tb.dut.u_check_cache.u_bank``bank.g_way[way].u_way.clk), \
    .enable (iecc_tb.dut.u_check_cache.u_bank``bank.g_way[way].u_way.u_macro.ce_in), \
    .address(iecc_tb.dut.u_check_cache.u_bank``bank.g_way[way].u_way.u_macro.addr_in), \
    .data   (iecc_tb.dut.u_check_cache.u_bank``bank.g_way[way].u_way.u_macro.wd_in) \
  );

`define SRAM_TAG(bank, way) \
  sram_port_counter #( \
    .MACRO(`"u_check_cache.u_bank``bank.g_tag[way].u_tag.u_macro`"), .PORT("ce_in"), \
    .ADDRESS_BITS(6), .DATA_BITS(28) \
  ) u_bank``bank``_tag``way ( \
    .clk    (iecc_tb.dut.u_check_cache.u_bank``bank.g_tag[way].u_tag.clk), \
    .enable (iecc_tb.dut.u_check_cache.u_bank``bank.g_tag[way].u_tag.u_macro.ce_in), \
    .address(iecc_tb.dut.u_check_cache.u_bank``bank.g_tag[way].u_tag.u_macro.addr_in), \
    .data   (iecc_tb.dut.u_check_cache.u_bank``bank.g_tag[way].u_tag.u_macro.wd_in) \
  );

`define SRAM_REGISTER_FILE(slice, half) \
  sram_port_counter #( \
    .MACRO(`"u_slice``slice.u_write_path.u_buffer.u_rf_``half.u_macro`"), .PORT("wen_in"), \
    .ADDRESS_BITS(6), .DATA_BITS(64) \
  ) u_slice``slice``_``half``_write ( \
    .clk    (iecc_tb.dut.u_slice``slice.u_write_path.u_buffer.u_rf_``half.clk), \
    .enable (iecc_tb.dut.u_slice``slice.u_write_path.u_buffer.u_rf_``half.u_macro.wen_in), \
    .address(iecc_tb.dut.u_slice``slice.u_write_path.u_buffer.u_rf_``half.u_macro.waddr_in), \
    .data   (iecc_tb.dut.u_slice``slice.u_write_path.u_buffer.u_rf_``half.u_macro.wdata_in) \
  ); \
  sram_port_counter #( \
    .MACRO(`"u_slice``slice.u_write_path.u_buffer.u_rf_``half.u_macro`"), .PORT("ren_in"), \
    .ADDRESS_BITS(6), .DATA_BITS(1), .HAS_DATA(1'b0) \
  ) u_slice``slice``_``half``_read ( \
    .clk    (iecc_tb.dut.u_slice``slice.u_write_path.u_buffer.u_rf_``half.clk), \
    .enable (iecc_tb.dut.u_slice``slice.u_write_path.u_buffer.u_rf_``half.u_macro.ren_in), \
    .address(iecc_tb.dut.u_slice``slice.u_write_path.u_buffer.u_rf_``half.u_macro.raddr_in), \
    .data   (1'b0) \
  );

module sram_access_probe;

  // Data ways and tags of the four banks
  `SRAM_DATA_WAY(0, 0)
  `SRAM_DATA_WAY(0, 1)
  `SRAM_DATA_WAY(1, 0)
  `SRAM_DATA_WAY(1, 1)
  `SRAM_DATA_WAY(2, 0)
  `SRAM_DATA_WAY(2, 1)
  `SRAM_DATA_WAY(3, 0)
  `SRAM_DATA_WAY(3, 1)
  `SRAM_TAG(0, 0)
  `SRAM_TAG(0, 1)
  `SRAM_TAG(1, 0)
  `SRAM_TAG(1, 1)
  `SRAM_TAG(2, 0)
  `SRAM_TAG(2, 1)
  `SRAM_TAG(3, 0)
  `SRAM_TAG(3, 1)

  // Write-buffer register files of the four slices, write and read ports
  `SRAM_REGISTER_FILE(0, low)
  `SRAM_REGISTER_FILE(0, high)
  `SRAM_REGISTER_FILE(1, low)
  `SRAM_REGISTER_FILE(1, high)
  `SRAM_REGISTER_FILE(2, low)
  `SRAM_REGISTER_FILE(2, high)
  `SRAM_REGISTER_FILE(3, low)
  `SRAM_REGISTER_FILE(3, high)

endmodule
