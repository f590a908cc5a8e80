// Check directory reference model

package iecc_model;

  // Address types
  typedef logic [29:0] line_t;
  typedef logic [27:0] local_t;
  typedef logic [26:0] check_t;

  // A data line holds word i at bits [64i +: 64], so beat b carries words 2b and 2b+1
  typedef logic [511:0] data_line_t;

  // Check line rows 0 to 3, byte k of the line at bits [8k +: 8]
  typedef logic [511:0] check_line_t;

  // Response status, ordered from best to worst
  localparam logic [1:0] STATUS_CLEAN = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  // Error event types
  localparam logic [2:0] EVENT_DATA_CORRECTED = 3'd1;
  localparam logic [2:0] EVENT_DATA_UNCORRECTABLE = 3'd2;
  localparam logic [2:0] EVENT_CONTROLLER = 3'd3;
  localparam logic [2:0] EVENT_FILL_FAILED = 3'd4;
  localparam logic [2:0] EVENT_TAG_CORRECTED = 3'd5;
  localparam logic [2:0] EVENT_TAG_FATAL = 3'd6;
  localparam logic [2:0] EVENT_REJECTED = 3'd7;

  // Configuration registers
  localparam logic [7:0] REGISTER_ID = 8'h00;
  localparam logic [7:0] REGISTER_MAP_CTRL = 8'h01;
  localparam logic [7:0] REGISTER_CHECK_BASE = 8'h02;
  localparam logic [7:0] REGISTER_PROT_BASE = 8'h03;
  localparam logic [7:0] REGISTER_PROT_LIMIT = 8'h04;
  localparam logic [7:0] REGISTER_FLUSH = 8'h05;
  localparam logic [7:0] REGISTER_ERR_COUNT = 8'h10;
  localparam logic [7:0] REGISTER_ERR_LAST = 8'h18;

  // Register values after reset
  localparam logic [63:0] ID_VALUE = 64'h0000_0001_1ECC_0002;
  localparam logic HASH_ENABLE_RESET = 1'b1;
  localparam local_t CHECK_BASE_RESET = 28'hE00_0000;
  localparam line_t PROT_BASE_RESET = 30'h0000_0000;
  localparam line_t PROT_LIMIT_RESET = 30'h3800_0000;

  // Error-log sources
  localparam int SOURCE_SLICE0 = 0;
  localparam int SOURCE_BANK0 = 4;

  // Uncontended check-cache hit, from the slice request register to the last flit registered
  localparam int HIT_LIMIT_CYCLES = 12;

  // Uncontended reads from noc_rd to mc_rd acceptance, by the slice's stages (first and second row of a half)
  localparam int BUFFER_HIT_CYCLES = 7;
  localparam int CACHE_HIT_FIRST_ROW_CYCLES = 17;
  localparam int CACHE_HIT_SECOND_ROW_CYCLES = 18;

  // Remove the slice's own cycle from lookup to request register, which only the check-cache path has, so that
  // the difference of the two paths is the bank round trip alone
  localparam int HIT_PATH_ADJUST_CYCLES = -1;

  // Outcome of a read as the NoC must see it
  typedef struct packed {
    data_line_t data;
    logic [7:0] word_defined;
    logic [1:0] status;
  } read_outcome_t;

  typedef struct packed {
    logic [63:0] data;
    logic [1:0] status;
  } word_outcome_t;

  // Status order
  function automatic logic [1:0] worst(input logic [1:0] first, input logic [1:0] second);
    return (first > second) ? first : second;
  endfunction

  // Keep functions with loops out of line (no_inline_task), because the simulator would otherwise copy them into
  // every caller and the bench would take many minutes to compile

  // Fold upper address bits two at a time, starting at bit 0
  function automatic logic [1:0] fold(input logic [25:0] value);
    /* verilator no_inline_task */
    logic [1:0] result;
    result = 2'b00;
    for (int pair = 0; pair < 13; pair++) begin
      result ^= value[2*pair +: 2];
    end
    return result;
  endfunction

  // Channel of a line, with or without the hash
  function automatic logic [1:0] channel_of(input line_t line, input logic hash_enable);
    /* verilator no_inline_task */
    logic [1:0] granule_channel;
    granule_channel = line[3:2];
    if (hash_enable) begin
      granule_channel ^= fold(line[29:4]);
    end
    return granule_channel;
  endfunction

  // Channel-local line {A[35:10], A[7:6]}
  function automatic local_t local_of(input line_t line);
    return {line[29:4], line[1:0]};
  endfunction

  // Global line that a channel-local line holds under the map
  function automatic line_t line_of_local(input logic [1:0] channel, input local_t local_line,
                                          input logic hash_enable);
    /* verilator no_inline_task */
    logic [1:0] granule_bits;
    granule_bits = channel;
    if (hash_enable) begin
      granule_bits ^= fold(local_line[27:2]);
    end
    return {local_line[27:2], granule_bits, local_line[1:0]};
  endfunction

  // Check line, half and position of a data line
  function automatic check_t check_of(input line_t line);
    return line[29:3];
  endfunction

  function automatic logic half_of(input line_t line);
    return line[2];
  endfunction

  function automatic logic [1:0] position_of(input line_t line);
    return line[1:0];
  endfunction

  // Data line at a position within a check-line half
  function automatic line_t line_of_half(input check_t check, input logic half, input logic [1:0] position);
    return {check, half, position};
  endfunction

  // Check-cache placement
  function automatic logic [1:0] bank_of(input check_t check);
    return check[1:0];
  endfunction

  function automatic logic [5:0] set_of(input check_t check);
    return check[7:2];
  endfunction

  function automatic logic [18:0] tag_of(input check_t check);
    return check[26:8];
  endfunction

  // Home channel and home address of a check line
  function automatic logic [1:0] home_of(input check_t check);
    /* verilator no_inline_task */
    return check[1:0] ^ fold({1'b0, check[26:2]});
  endfunction

  function automatic local_t home_local(input check_t check, input local_t check_base);
    return check_base + local_t'(check[26:2]);
  endfunction

  // Whether a channel-local line lies in the check region, and which check line it holds
  function automatic logic in_check_region(input local_t local_line, input local_t check_base);
    local_t offset;
    offset = local_line - check_base;
    return offset[27:25] == 3'b000;
  endfunction

  function automatic check_t check_of_home(input logic [1:0] channel, input local_t local_line,
                                           input local_t check_base);
    /* verilator no_inline_task */
    local_t offset;
    logic [24:0] upper;
    offset = local_line - check_base;
    upper = offset[24:0];
    return {upper, channel ^ fold({1'b0, upper})};
  endfunction

  // Rejection of a request by the slice that receives it
  function automatic logic rejected(input line_t line, input logic config_packet, input logic [1:0] channel,
                                    input logic hash_enable, input line_t prot_base, input line_t prot_limit);
    if (config_packet) begin
      return channel != 2'd0;
    end
    if (channel_of(line, hash_enable) != channel) begin
      return 1'b1;
    end
    return (line < prot_base) || (line >= prot_limit);
  endfunction

  // Register index of a configuration packet
  function automatic logic [7:0] register_of(input line_t line);
    return line[7:0];
  endfunction

  // SEC-DED (72,64) check byte: data bits fill the code positions 1 to 71 that are not powers of two
  function automatic logic [7:0] secded_encode(input logic [63:0] word);
    /* verilator no_inline_task */
    logic [6:0] syndrome;
    int index;
    syndrome = 7'd0;
    index = 0;
    for (int position = 1; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (word[index]) begin
          syndrome ^= 7'(position);
        end
        index++;
      end
    end
    return {(^word) ^ (^syndrome), syndrome};
  endfunction

  // Data bit at a code position, or -1 for a check position or one beyond the code
  function automatic int data_index_of(input int position);
    /* verilator no_inline_task */
    int index;
    index = 0;
    for (int candidate = 1; candidate < 72; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (candidate == position) begin
          return index;
        end
        index++;
      end
    end
    return -1;
  endfunction

  // SEC-DED (72,64) decode of one word
  function automatic word_outcome_t secded_decode(input logic [63:0] word, input logic [7:0] check);
    /* verilator no_inline_task */
    word_outcome_t outcome;
    logic [7:0] expected;
    logic [6:0] syndrome;
    logic parity;
    int index;
    outcome.data = word;
    outcome.status = STATUS_CLEAN;
    expected = secded_encode(word);
    syndrome = expected[6:0] ^ check[6:0];
    parity = (^word) ^ (^check);

    // Even parity: clean, or two errors
    if (parity == 1'b0) begin
      if (syndrome != 7'd0) begin
        outcome.status = STATUS_UNCORRECTABLE;
      end
      return outcome;
    end

    // Odd parity: one error in the parity bit, a check bit or a data bit
    if (int'(syndrome) > 71) begin
      outcome.status = STATUS_UNCORRECTABLE;
      return outcome;
    end
    outcome.status = STATUS_CORRECTED;
    index = data_index_of(int'(syndrome));
    if (index >= 0) begin
      outcome.data[index] = ~word[index];
    end
    return outcome;
  endfunction

  // Check bytes of the eight words of a data line
  function automatic logic [63:0] encode_line(input data_line_t data);
    /* verilator no_inline_task */
    logic [63:0] checks;
    for (int word = 0; word < 8; word++) begin
      checks[8*word +: 8] = secded_encode(data[64*word +: 64]);
    end
    return checks;
  endfunction

  // Memory contents before anything was written, a function of the global address
  function automatic logic [63:0] default_word(input line_t line, input int word);
    /* verilator no_inline_task */
    logic [63:0] mixed;
    mixed = {31'h0, line, 3'(word)} + 64'h6A09_E667_F3BC_C908;
    mixed = mixed * 64'h9E37_79B9_7F4A_7C15;
    mixed ^= mixed >> 29;
    mixed = mixed * 64'hBF58_476D_1CE4_E5B9;
    mixed ^= mixed >> 32;
    return mixed;
  endfunction

  function automatic data_line_t default_line(input line_t line);
    /* verilator no_inline_task */
    data_line_t data;
    for (int word = 0; word < 8; word++) begin
      data[64*word +: 64] = default_word(line, word);
    end
    return data;
  endfunction

  // Check-line byte offset of the check byte of one word
  function automatic int check_byte_index(input line_t line, input int word);
    return 32 * int'(half_of(line)) + 8 * int'(position_of(line)) + word;
  endfunction

  // Check line that matches the default data of its eight data lines
  function automatic check_line_t default_check_line(input check_t check);
    /* verilator no_inline_task */
    check_line_t bytes;
    line_t line;
    for (int half = 0; half < 2; half++) begin
      for (int position = 0; position < 4; position++) begin
        line = line_of_half(check, 1'(half), 2'(position));
        bytes[256*half + 64*position +: 64] = encode_line(default_line(line));
      end
    end
    return bytes;
  endfunction

  // Default contents of a channel-local line in DRAM
  function automatic logic [511:0] default_memory(input logic [1:0] channel, input local_t local_line,
                                                  input logic hash_enable, input local_t check_base);
    /* verilator no_inline_task */
    if (in_check_region(local_line, check_base)) begin
      return default_check_line(check_of_home(channel, local_line, check_base));
    end
    return default_line(line_of_local(channel, local_line, hash_enable));
  endfunction

  // Merge a written line under its word mask
  function automatic data_line_t merge_line(input data_line_t old_data, input data_line_t new_data,
                                            input logic [7:0] mask);
    /* verilator no_inline_task */
    data_line_t merged;
    merged = old_data;
    for (int word = 0; word < 8; word++) begin
      if (mask[word]) begin
        merged[64*word +: 64] = new_data[64*word +: 64];
      end
    end
    return merged;
  endfunction

  // Expected read outcome from the words and check bytes that the block receives
  function automatic read_outcome_t read_outcome(input data_line_t raw_data, input logic [63:0] raw_checks,
                                                 input logic [3:0] beat_error);
    /* verilator no_inline_task */
    read_outcome_t outcome;
    word_outcome_t word_result;
    int word;
    outcome.status = STATUS_CLEAN;
    outcome.word_defined = 8'h00;
    outcome.data = raw_data;
    for (word = 0; word < 8; word++) begin
      word_result = secded_decode(raw_data[64*word +: 64], raw_checks[8*word +: 8]);
      outcome.data[64*word +: 64] = word_result.data;
      outcome.status = worst(outcome.status, word_result.status);
      outcome.word_defined[word] = !beat_error[word / 2] && word_result.status != STATUS_UNCORRECTABLE;
    end
    if (beat_error != 4'b0000) begin
      outcome.status = STATUS_ERROR;
    end
    return outcome;
  endfunction

  // Outcome of a clean read of known contents
  function automatic read_outcome_t clean_outcome(input data_line_t data);
    /* verilator no_inline_task */
    return read_outcome(data, encode_line(data), 4'b0000);
  endfunction

  // Outcome of a configuration read, the value in word 0 and zeros elsewhere
  function automatic read_outcome_t register_outcome(input logic [63:0] value, input logic [1:0] status);
    read_outcome_t outcome;
    outcome.data = '0;
    outcome.data[63:0] = value;
    outcome.word_defined = (status == STATUS_CLEAN) ? 8'hFF : 8'h00;
    outcome.status = status;
    return outcome;
  endfunction

  // Whether the hash moves a line to another channel
  function automatic logic hash_moves(input line_t line);
    return fold(line[29:4]) != 2'b00;
  endfunction

  // Outcome of a rejected read, four beats of zeros
  function automatic read_outcome_t rejected_outcome();
    read_outcome_t outcome;
    outcome.data = '0;
    outcome.word_defined = 8'hFF;
    outcome.status = STATUS_ERROR;
    return outcome;
  endfunction

  // Register values after reset, for registers that software can predict
  function automatic logic [63:0] register_reset_value(input logic [7:0] index);
    case (index)
      REGISTER_ID: return ID_VALUE;
      REGISTER_MAP_CTRL: return 64'(HASH_ENABLE_RESET);
      REGISTER_CHECK_BASE: return 64'(CHECK_BASE_RESET);
      REGISTER_PROT_BASE: return 64'(PROT_BASE_RESET);
      REGISTER_PROT_LIMIT: return 64'(PROT_LIMIT_RESET);
      default: return 64'h0;
    endcase
  endfunction

  // Error record fields
  function automatic line_t event_line_of_bank(input check_t check);
    return {check, 3'b000};
  endfunction

endpackage
