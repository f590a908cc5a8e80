// Bank request store

module iecc_request_store
  import iecc_cache_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,

  input  logic         header_write,
  input  logic [2:0]   header_slot,
  input  logic [1:0]   header_slice,
  input  logic [7:0]   header_tag,
  input  logic [31:0]  header_mask,

  input  logic         row_write,
  input  logic [2:0]   row_slot,
  input  logic         row_index,
  input  logic [127:0] row_data,

  input  logic [2:0]   answer_slot,
  output logic [1:0]   answer_slice,
  output logic [7:0]   answer_tag,

  input  logic [2:0]   late_slot,
  output logic [1:0]   late_slice,

  input  logic [2:0]   drop_slot,
  output logic [1:0]   drop_slice,

  input  logic [2:0]   update_slot,
  input  logic         update_index,
  output logic [15:0]  update_mask,
  output logic [127:0] update_row
);

  logic [1:0]   slice [8];
  logic [7:0]   tag [8];
  logic [31:0]  mask [8];
  logic [127:0] row0 [8];
  logic [127:0] row1 [8];

  // Gate each slot's header and rows separately
  for (genvar i = 0; i < 8; i++) begin : g_slot
    if (i < REQUEST_SLOTS) begin : g_used
      logic         header_clock;
      logic         row0_clock;
      logic         row1_clock;
      logic [1:0]   stored_slice;
      logic [7:0]   stored_tag;
      logic [31:0]  stored_mask;
      logic [127:0] stored_row0;
      logic [127:0] stored_row1;

      iecc_clock_gate u_header_gate (
        .clk      (clk),
        .enable   (header_write && (header_slot == 3'(i))),
        .scan_en  (scan_en),
        .gated_clk(header_clock)
      );

      iecc_clock_gate u_row0_gate (
        .clk      (clk),
        .enable   (row_write && !row_index && (row_slot == 3'(i))),
        .scan_en  (scan_en),
        .gated_clk(row0_clock)
      );

      iecc_clock_gate u_row1_gate (
        .clk      (clk),
        .enable   (row_write && row_index && (row_slot == 3'(i))),
        .scan_en  (scan_en),
        .gated_clk(row1_clock)
      );

      always_ff @(posedge header_clock) begin
        stored_slice <= header_slice;
        stored_tag <= header_tag;
        stored_mask <= header_mask;
      end

      always_ff @(posedge row0_clock) begin
        stored_row0 <= row_data;
      end

      always_ff @(posedge row1_clock) begin
        stored_row1 <= row_data;
      end

      assign slice[i] = stored_slice;
      assign tag[i] = stored_tag;
      assign mask[i] = stored_mask;
      assign row0[i] = stored_row0;
      assign row1[i] = stored_row1;
    end else begin : g_unused
      assign slice[i] = 2'd0;
      assign tag[i] = 8'd0;
      assign mask[i] = 32'd0;
      assign row0[i] = 128'd0;
      assign row1[i] = 128'd0;
    end
  end

  // Read the answer fields, and the slice of a slot freed late or dropped
  assign answer_slice = slice[answer_slot];
  assign answer_tag = tag[answer_slot];
  assign late_slice = slice[late_slot];
  assign drop_slice = slice[drop_slot];

  // Read one row of an update and its half of the mask
  assign update_mask = update_index ? mask[update_slot][31:16] : mask[update_slot][15:0];
  assign update_row = update_index ? row1[update_slot] : row0[update_slot];

endmodule
