// Write buffer

module iecc_write_buffer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Allocate an entry on the first beat of a line
  input  logic               allocate,
  input  logic [3:0]         allocate_entry,
  input  logic [29:0]        allocate_line,

  // Store a beat
  input  logic               write,
  input  logic [3:0]         write_entry,
  input  logic [1:0]         write_beat,
  input  logic [127:0]       write_data,
  input  logic [1:0]         write_mask,

  // Entries whose line has gone to the controller or was dropped
  input  logic [15:0]        release_entries,

  // Read a beat, data one cycle later and held until the next read
  input  logic               read,
  input  logic [3:0]         read_entry,
  input  logic [1:0]         read_beat,
  output logic [127:0]       read_data,

  // Match a read against the lines still held
  input  logic [29:0]        compare_line,
  output logic [15:0]        compare_match,

  // Address table
  output logic [15:0][29:0]  entry_line,
  output logic [15:0][7:0]   entry_mask
);

  logic [15:0] live;
  logic [5:0]  write_addr;
  logic [5:0]  write_addr_held;
  logic [5:0]  read_addr;
  logic [5:0]  read_addr_held;

  // Hold the register files' addresses between accesses
  assign write_addr = write ? {write_entry, write_beat} : write_addr_held;
  assign read_addr = read ? {read_entry, read_beat} : read_addr_held;

  iecc_gated_register #(.WIDTH(6)) u_write_addr_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (write),
    .data_in (write_addr),
    .data_out(write_addr_held)
  );

  iecc_gated_register #(.WIDTH(6)) u_read_addr_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (read),
    .data_in (read_addr),
    .data_out(read_addr_held)
  );

  // Two register files side by side, one beat per row
  iecc_rf_64x64 u_rf_low (
    .clk       (clk),
    .scan_en   (scan_en),
    .write     (write),
    .write_addr(write_addr),
    .write_data(write_data[63:0]),
    .read      (read),
    .read_addr (read_addr),
    .read_data (read_data[63:0])
  );

  iecc_rf_64x64 u_rf_high (
    .clk       (clk),
    .scan_en   (scan_en),
    .write     (write),
    .write_addr(write_addr),
    .write_data(write_data[127:64]),
    .read      (read),
    .read_addr (read_addr),
    .read_data (read_data[127:64])
  );

  // Mark lines held for the read-after-write check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      for (int e = 0; e < 16; e++) begin
        if (allocate && allocate_entry == 4'(e)) begin
          live[e] <= 1'b1;
        end else if (release_entries[e]) begin
          live[e] <= 1'b0;
        end
      end
    end
  end

  // Store the line on allocation and the word masks beat by beat
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic entry_allocate;
    logic entry_write;
    logic mask_clk;
    logic [7:0] mask_stored;

    assign entry_allocate = allocate && allocate_entry == 4'(e);
    assign entry_write = write && write_entry == 4'(e);

    iecc_gated_register #(.WIDTH(30)) u_line (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (entry_allocate),
      .data_in (allocate_line),
      .data_out(entry_line[e])
    );

    iecc_clock_gate u_mask_gate (
      .clk      (clk),
      .enable   (entry_allocate || entry_write),
      .scan_en  (scan_en),
      .gated_clk(mask_clk)
    );

    // Clear the masks on allocation, so that a missing beat is never written
    always_ff @(posedge mask_clk) begin
      if (entry_allocate) mask_stored <= '0;
      // Select the beat by condition to avoid a part-select target with a variable base
      for (int b = 0; b < 4; b++) begin
        if (entry_write && write_beat == 2'(b)) mask_stored[2*b +: 2] <= write_mask;
      end
    end

    assign entry_mask[e] = mask_stored;
    assign compare_match[e] = live[e] && entry_line[e] == compare_line;
  end

endmodule
