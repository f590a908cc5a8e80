// Check directory common definitions

package iecc_pkg;

  // Sizes
  localparam int SLICES = 4;
  localparam int BANKS = 4;
  localparam int FLIT_BITS = 160;
  localparam int ROW_BITS = 128;
  localparam int FIELD_BITS = 26;
  localparam int REQ_CREDITS = 2;
  localparam int HOME_CREDITS = 2;
  localparam int SLICE_SCAN_CHAINS = 14;
  localparam int CACHE_SCAN_CHAINS = 20;
  localparam int TOP_SCAN_CHAINS = 6;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + SLICES * SLICE_SCAN_CHAINS + CACHE_SCAN_CHAINS;

  // Response and acknowledgement status
  localparam logic [1:0] STATUS_CLEAN = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  // Crossbar message classes
  localparam logic CLASS_REQUEST = 1'b0;
  localparam logic CLASS_DATA = 1'b1;
  localparam logic CLASS_RESPONSE = 1'b0;
  localparam logic CLASS_HOME = 1'b1;

  // Slice to bank operations
  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_UPDATE = 3'd1;
  localparam logic [2:0] OP_TOUCH = 3'd2;
  localparam logic [2:0] OP_FILL = 3'd4;
  localparam logic [2:0] OP_WB_ACK = 3'd5;

  // Bank to slice operations
  localparam logic [2:0] OP_READ_DATA = 3'd0;
  localparam logic [2:0] OP_UPDATE_ACK = 3'd1;
  localparam logic [2:0] OP_FILL_REQ = 3'd2;
  localparam logic [2:0] OP_WB_DATA = 3'd3;

  // Error event types
  localparam logic [2:0] ERR_DATA_CORRECTED = 3'd1;
  localparam logic [2:0] ERR_DATA_UNCORRECTABLE = 3'd2;
  localparam logic [2:0] ERR_CONTROLLER = 3'd3;
  localparam logic [2:0] ERR_FILL_FAILED = 3'd4;
  localparam logic [2:0] ERR_TAG_CORRECTED = 3'd5;
  localparam logic [2:0] ERR_TAG_FATAL = 3'd6;
  localparam logic [2:0] ERR_REJECTED = 3'd7;

  // Configuration registers, by index
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_MAP_CTRL = 8'h01;
  localparam logic [7:0] REG_CHECK_BASE = 8'h02;
  localparam logic [7:0] REG_PROT_BASE = 8'h03;
  localparam logic [7:0] REG_PROT_LIMIT = 8'h04;
  localparam logic [7:0] REG_FLUSH = 8'h05;
  localparam logic [7:0] REG_ERR_COUNT = 8'h10;
  localparam logic [7:0] REG_ERR_LAST = 8'h18;

  // Reset values of the map
  localparam logic [63:0] ID_VALUE = 64'h0000_0001_1ECC_0002;
  localparam logic [27:0] CHECK_BASE_RESET = 28'hE00_0000;
  localparam logic [29:0] PROT_BASE_RESET = 30'h0000_0000;
  localparam logic [29:0] PROT_LIMIT_RESET = 30'h3800_0000;

  // Flit layout
  typedef struct packed {
    logic [2:0] op;
    logic [1:0] port;
    logic last;
    logic [FIELD_BITS-1:0] field;
    logic [ROW_BITS-1:0] payload;
  } flit_t;

  // Two-bit XOR fold, from bit 0 upward
  function automatic logic [1:0] fold2_26(input logic [25:0] value);
    logic [1:0] result;
    result = 2'b00;
    for (int i = 0; i < 13; i++) begin
      result = result ^ value[2*i +: 2];
    end
    return result;
  endfunction

  function automatic logic [1:0] fold2_25(input logic [24:0] value);
    return fold2_26({1'b0, value});
  endfunction

  // Channel of a line address A[35:6]
  function automatic logic [1:0] channel_of(input logic [29:0] line, input logic hash_enable);
    logic [1:0] fold;
    fold = hash_enable ? fold2_26(line[29:4]) : 2'b00;
    return line[3:2] ^ fold;
  endfunction

  // Channel-local line address {A[35:10], A[7:6]}
  function automatic logic [27:0] local_line_of(input logic [29:0] line);
    return {line[29:4], line[1:0]};
  endfunction

  // Check line C = A[35:9] and half A[8]
  function automatic logic [26:0] check_line_of(input logic [29:0] line);
    return line[29:3];
  endfunction

  function automatic logic half_of(input logic [29:0] line);
    return line[2];
  endfunction

  // Home channel of a check line
  function automatic logic [1:0] home_of(input logic [26:0] check_line);
    return check_line[1:0] ^ fold2_25(check_line[26:2]);
  endfunction

  // Line address of the granule that lies distance granules further on this channel
  function automatic logic [29:0] granule_ahead(input logic [29:0] line, input logic [1:0] channel,
                                                input logic hash_enable, input logic [25:0] distance);
    logic [25:0] upper;
    logic [1:0] low;
    upper = line[29:4] + distance;
    low = channel ^ (hash_enable ? fold2_26(upper) : 2'b00);
    return {upper, low, 2'b00};
  endfunction

  // Data check byte: extended Hamming code over positions 1 to 71
  function automatic logic [7:0] secded64_encode(input logic [63:0] data);
    logic [7:0] check;
    int position;
    int index;
    check = 8'h00;
    index = 0;
    for (position = 1; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int k = 0; k < 7; k++) begin
          if (position[k]) check[k] = check[k] ^ data[index];
        end
        index++;
      end
    end
    check[7] = ^data ^ ^check[6:0];
    return check;
  endfunction

  // Tag code: extended Hamming code over positions 1 to 27
  function automatic logic [5:0] secded22_encode(input logic [21:0] data);
    logic [5:0] check;
    int position;
    int index;
    check = 6'h00;
    index = 0;
    for (position = 1; position < 28; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int k = 0; k < 5; k++) begin
          if (position[k]) check[k] = check[k] ^ data[index];
        end
        index++;
      end
    end
    check[5] = ^data ^ ^check[4:0];
    return check;
  endfunction

endpackage
