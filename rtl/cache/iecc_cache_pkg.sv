// Check-cache bank definitions

package iecc_cache_pkg;

  // Request slots of a bank, one for every credit the slices hold
  localparam int REQUEST_SLOTS = iecc_pkg::SLICES * iecc_pkg::REQ_CREDITS;

  // Lookup candidate kinds
  localparam logic [1:0] KIND_REQUEST = 2'd0;
  localparam logic [1:0] KIND_REPLAY = 2'd1;
  localparam logic [1:0] KIND_PROBE = 2'd2;

  // Outcomes of the resolve stage
  localparam logic [2:0] RESOLVE_COMPLETE = 3'd0;
  localparam logic [2:0] RESOLVE_MISS = 3'd1;
  localparam logic [2:0] RESOLVE_WAIT = 3'd2;
  localparam logic [2:0] RESOLVE_RETRY = 3'd3;
  localparam logic [2:0] RESOLVE_PROBE = 3'd4;
  localparam logic [2:0] RESOLVE_RESTART = 3'd5;
  localparam logic [2:0] RESOLVE_HOLD = 3'd6;

  // Lock entry kinds
  localparam logic [1:0] ENTRY_SPARE = 2'd0;
  localparam logic [1:0] ENTRY_ACCESS = 2'd1;
  localparam logic [1:0] ENTRY_VICTIM = 2'd2;

  // Request slot states
  localparam logic [2:0] SLOT_FREE = 3'd0;
  localparam logic [2:0] SLOT_ARRIVING = 3'd1;
  localparam logic [2:0] SLOT_QUEUED = 3'd2;
  localparam logic [2:0] SLOT_PARKED = 3'd3;
  localparam logic [2:0] SLOT_READY = 3'd4;
  localparam logic [2:0] SLOT_WAIT = 3'd5;
  localparam logic [2:0] SLOT_REPLAY = 3'd6;
  localparam logic [2:0] SLOT_ACTIVE = 3'd7;

  // Lowest set bit of an eight-bit vector
  function automatic logic [2:0] lowest_index(input logic [7:0] members);
    logic [2:0] result;
    result = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (members[i]) result = 3'(i);
    end
    return result;
  endfunction

  // Index of a one-hot vector
  function automatic logic [2:0] onehot_index(input logic [7:0] onehot);
    logic [2:0] result;
    result = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) result = result | 3'(i);
    end
    return result;
  endfunction

  // Oldest member, where older[i][j] marks slot j as older than slot i
  function automatic logic [7:0] oldest_of(input logic [7:0] members, input logic [7:0][7:0] older);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = members[i] & ~|(members & older[i]);
    end
    return result;
  endfunction

  // Byte-masked row merge
  function automatic logic [127:0] merge_row(input logic [127:0] old_row, input logic [127:0] new_row,
                                             input logic [15:0] mask);
    logic [127:0] result;
    for (int k = 0; k < 16; k++) begin
      result[8*k +: 8] = mask[k] ? new_row[8*k +: 8] : old_row[8*k +: 8];
    end
    return result;
  endfunction

  // Tag entry with its code
  function automatic logic [27:0] tag_code_word(input logic [21:0] data);
    return {iecc_pkg::secded22_encode(data), data};
  endfunction

endpackage
