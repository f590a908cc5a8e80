// Check-line buffers

module iecc_line_buffers
  import iecc_pkg::*;
#(
  parameter int LINE_BUFFERS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   slice_id,
  input  logic         map_hash_enable,

  // Lookup for the oldest read without check bytes
  input  logic         lookup_valid,
  input  logic [29:0]  lookup_line,
  output logic         lookup_hit,
  output logic [63:0]  lookup_bytes,
  output logic         lookup_bad,

  // Fetches to the banks
  output logic         fetch_valid,
  input  logic         fetch_ready,
  output logic [159:0] fetch_flit,

  // Read data from the banks
  input  logic         data_valid,
  input  logic [7:0]   data_tag,
  input  logic         data_row,
  input  logic [1:0]   data_status,
  input  logic [127:0] data_payload,

  // Own updates as they leave
  input  logic         merge_valid,
  input  logic [27:0]  merge_key,
  input  logic [31:0]  merge_mask,
  input  logic [255:0] merge_bytes,

  // Failed updates
  input  logic         invalidate_valid,
  input  logic [27:0]  invalidate_key,

  output logic         idle
);

  localparam int INDEX_BITS = LINE_BUFFERS > 2 ? 2 : 1;

  typedef enum logic [1:0] {
    BUFFER_EMPTY,
    BUFFER_PENDING,
    BUFFER_FETCHING,
    BUFFER_VALID
  } buffer_state_t;

  // Buffer state
  buffer_state_t                  state [LINE_BUFFERS];
  logic [LINE_BUFFERS-1:0]        discard;
  logic [LINE_BUFFERS-1:0]        bad;
  logic [LINE_BUFFERS-1:0][27:0]  key;
  logic [LINE_BUFFERS-1:0][255:0] bytes;
  logic [LINE_BUFFERS-1:0][31:0]  merged;
  logic [INDEX_BITS-1:0]          current;

  // Prefetch of the next granule
  logic                           prefetch_request;
  logic [27:0]                    prefetch_key;

  logic [27:0]                    lookup_key;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [29:0]                    next_line;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LINE_BUFFERS-1:0]        match;
  logic [LINE_BUFFERS-1:0]        arriving;
  logic                           match_any;
  logic                           match_ready;
  logic [INDEX_BITS-1:0]          match_index;
  logic [LINE_BUFFERS-1:0][63:0]  offered_bytes;
  logic                           miss;
  logic                           demand_found;
  logic [INDEX_BITS-1:0]          demand_victim;
  logic                           demand_allocate;
  logic                           promote;
  logic                           prefetch_present;
  logic                           prefetch_found;
  logic [INDEX_BITS-1:0]          prefetch_victim;
  logic                           prefetch_allocate;
  logic                           fetch_found;
  logic                           fetch_direct;
  logic [INDEX_BITS-1:0]          fetch_index;
  logic [27:0]                    fetch_key;
  logic                           fetch_take;

  // Compare the leaving update with both keys that may be allocated now
  logic merge_lookup;
  logic merge_prefetch;

  assign lookup_key = lookup_line[29:2];
  assign merge_lookup = merge_key == lookup_key;
  assign merge_prefetch = merge_key == prefetch_key;
  assign next_line = granule_ahead(lookup_line, slice_id, map_hash_enable, 26'd1);

  // Match the lookup, never against a buffer whose fetch is discarded. A fetch
  // whose row with the lookup's bytes arrives in this cycle counts as loaded,
  // unless the row is uncorrectable, which takes the slower way through the buffer.
  always_comb begin
    match_any = 1'b0;
    match_ready = 1'b0;
    match_index = '0;
    for (int b = 0; b < LINE_BUFFERS; b++) begin
      match[b] = state[b] != BUFFER_EMPTY && !discard[b] && key[b] == lookup_key;
      arriving[b] = state[b] == BUFFER_FETCHING && data_valid && data_tag == 8'(b) &&
                    data_row == lookup_line[1] && data_status != STATUS_UNCORRECTABLE && !bad[b];
      if (match[b]) begin
        match_any = 1'b1;
        match_ready = state[b] == BUFFER_VALID || arriving[b];
        match_index = INDEX_BITS'(b);
      end
    end
  end

  // Offer each buffer's bytes of the lookup's line, arriving bytes where they
  // are not merged from own updates, and select by the match last
  always_comb begin
    for (int b = 0; b < LINE_BUFFERS; b++) begin
      for (int k = 0; k < 8; k++) begin
        if (arriving[b] && !merged[b][8*lookup_line[1:0] + k]) begin
          offered_bytes[b][8*k +: 8] = data_payload[64*lookup_line[0] + 8*k +: 8];
        end else begin
          offered_bytes[b][8*k +: 8] = bytes[b][64*lookup_line[1:0] + 8*k +: 8];
        end
      end
    end
  end

  assign lookup_hit = lookup_valid && match_ready;
  assign lookup_bytes = offered_bytes[match_index];
  assign lookup_bad = bad[match_index];
  assign miss = lookup_valid && !match_any;
  assign promote = lookup_hit && match_index != current;

  // Choose a demand victim, an empty buffer first, else one not current, never one fetching
  always_comb begin
    demand_found = 1'b0;
    demand_victim = '0;
    for (int b = 0; b < LINE_BUFFERS; b++) begin
      if (!demand_found && state[b] == BUFFER_EMPTY) begin
        demand_found = 1'b1;
        demand_victim = INDEX_BITS'(b);
      end
    end
    for (int b = 0; b < LINE_BUFFERS; b++) begin
      if (!demand_found && state[b] == BUFFER_VALID && INDEX_BITS'(b) != current) begin
        demand_found = 1'b1;
        demand_victim = INDEX_BITS'(b);
      end
    end
    for (int b = 0; b < LINE_BUFFERS; b++) begin
      if (!demand_found && state[b] == BUFFER_VALID) begin
        demand_found = 1'b1;
        demand_victim = INDEX_BITS'(b);
      end
    end
  end

  assign demand_allocate = miss && demand_found;

  // Choose a prefetch victim, never the current buffer
  always_comb begin
    prefetch_present = 1'b0;
    prefetch_found = 1'b0;
    prefetch_victim = '0;
    for (int b = 0; b < LINE_BUFFERS; b++) begin
      if (state[b] != BUFFER_EMPTY && !discard[b] && key[b] == prefetch_key) prefetch_present = 1'b1;
    end
    for (int b = 0; b < LINE_BUFFERS; b++) begin
      if (!prefetch_found && state[b] == BUFFER_EMPTY && INDEX_BITS'(b) != current) begin
        prefetch_found = 1'b1;
        prefetch_victim = INDEX_BITS'(b);
      end
    end
    for (int b = 0; b < LINE_BUFFERS; b++) begin
      if (!prefetch_found && state[b] == BUFFER_VALID && INDEX_BITS'(b) != current) begin
        prefetch_found = 1'b1;
        prefetch_victim = INDEX_BITS'(b);
      end
    end
  end

  // A miss or a promotion in the same cycle takes precedence and renews the request
  assign prefetch_allocate = prefetch_request && !demand_allocate && !promote &&
                             !prefetch_present && prefetch_found;

  // Hold one prefetch request, dropped when no buffer is free for it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_request <= 1'b0;
      current <= '0;
    end else begin
      if (demand_allocate || promote) begin
        prefetch_request <= LINE_BUFFERS > 1;
      end else if (prefetch_allocate || prefetch_present || !prefetch_found) begin
        prefetch_request <= 1'b0;
      end
      if (demand_allocate) current <= demand_victim;
      else if (promote) current <= match_index;
    end
  end

  iecc_gated_register #(.WIDTH(28)) u_prefetch_key (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (demand_allocate || promote),
    .data_in (next_line[29:2]),
    .data_out(prefetch_key)
  );

  // Send a buffer left pending, the current one first, or else a demand miss
  // straight from the lookup, so that it needs no cycle as a pending buffer.
  // The pending one goes first because the miss is known only late in the cycle.
  always_comb begin
    fetch_found = 1'b0;
    fetch_index = '0;
    if (state[current] == BUFFER_PENDING) begin
      fetch_found = 1'b1;
      fetch_index = current;
    end
    for (int b = 0; b < LINE_BUFFERS; b++) begin
      if (!fetch_found && state[b] == BUFFER_PENDING) begin
        fetch_found = 1'b1;
        fetch_index = INDEX_BITS'(b);
      end
    end
  end

  assign fetch_direct = demand_allocate && !fetch_found;
  assign fetch_valid = fetch_found || demand_allocate;
  assign fetch_take = fetch_valid && fetch_ready;
  assign fetch_key = fetch_found ? key[fetch_index] : lookup_key;

  always_comb begin
    fetch_flit = '0;
    fetch_flit[159:157] = OP_READ;
    fetch_flit[156:155] = fetch_key[2:1];
    fetch_flit[154] = 1'b1;
    fetch_flit[153:128] = {fetch_key[0], fetch_key[27:3]};
    fetch_flit[7:0] = 8'(fetch_found ? fetch_index : demand_victim);
  end

  // Per-buffer state and contents
  for (genvar b = 0; b < LINE_BUFFERS; b++) begin : g_buffer
    logic        demand_here;
    logic        allocate_here;
    logic [27:0] allocate_key;
    logic        allocate_merge;
    logic        copy_here;
    logic        fill_here;
    logic        fill_end;
    logic        merge_here;
    logic        invalidate_here;
    logic        buffer_clk;
    logic [27:0]  key_stored;
    logic [255:0] bytes_stored;
    logic [31:0]  merged_stored;

    assign demand_here = demand_allocate && demand_victim == INDEX_BITS'(b);
    assign allocate_here = demand_here || (prefetch_allocate && prefetch_victim == INDEX_BITS'(b));
    assign allocate_key = demand_here ? lookup_key : prefetch_key;
    assign allocate_merge = merge_valid && (demand_here ? merge_lookup : merge_prefetch);
    assign copy_here = lookup_hit && match_index == INDEX_BITS'(b);
    assign fill_here = data_valid && data_tag == 8'(b) && state[b] == BUFFER_FETCHING;
    assign fill_end = fill_here && data_row;
    assign merge_here = merge_valid && state[b] != BUFFER_EMPTY && key[b] == merge_key;
    assign invalidate_here = invalidate_valid && state[b] != BUFFER_EMPTY && key[b] == invalidate_key;

    // A failed update empties a loaded buffer, drops the merged bytes of one not
    // yet sent (its read follows the update), and discards a fetch in flight
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[b] <= BUFFER_EMPTY;
        discard[b] <= 1'b0;
        bad[b] <= 1'b0;
      end else if (allocate_here) begin
        state[b] <= (demand_here && fetch_direct && fetch_take) ? BUFFER_FETCHING : BUFFER_PENDING;
        discard[b] <= 1'b0;
        bad[b] <= 1'b0;
      end else begin
        if (fetch_take && !fetch_direct && fetch_index == INDEX_BITS'(b)) state[b] <= BUFFER_FETCHING;
        if (fill_end) begin
          state[b] <= (discard[b] || invalidate_here) ? BUFFER_EMPTY : BUFFER_VALID;
          discard[b] <= 1'b0;
        end else if (invalidate_here && state[b] == BUFFER_FETCHING) begin
          discard[b] <= 1'b1;
        end
        if (fill_here && data_status == STATUS_UNCORRECTABLE) bad[b] <= 1'b1;
        if (invalidate_here && state[b] == BUFFER_VALID) state[b] <= BUFFER_EMPTY;
        if (copy_here && bad[b]) state[b] <= BUFFER_EMPTY;
      end
    end

    iecc_clock_gate u_gate (
      .clk      (clk),
      .enable   (allocate_here || fill_here || merge_here || invalidate_here),
      .scan_en  (scan_en),
      .gated_clk(buffer_clk)
    );

    // Merged bytes win over fetched ones
    always_ff @(posedge buffer_clk) begin
      if (allocate_here) begin
        key_stored <= allocate_key;
        merged_stored <= allocate_merge ? merge_mask : 32'd0;
        for (int k = 0; k < 32; k++) begin
          if (allocate_merge && merge_mask[k]) bytes_stored[8*k +: 8] <= merge_bytes[8*k +: 8];
        end
      end else begin
        // Select the row by condition. A part-select target with a variable base
        // becomes a negative shift in the netlist, which the simulator reads wrongly.
        for (int r = 0; r < 2; r++) begin
          for (int k = 0; k < 16; k++) begin
            if (fill_here && data_row == 1'(r) && !merged_stored[16*r + k]) begin
              bytes_stored[128*r + 8*k +: 8] <= data_payload[8*k +: 8];
            end
          end
        end
        for (int k = 0; k < 32; k++) begin
          if (merge_here && merge_mask[k]) bytes_stored[8*k +: 8] <= merge_bytes[8*k +: 8];
        end
        if (merge_here) merged_stored <= merged_stored | merge_mask;
        if (invalidate_here && state[b] == BUFFER_PENDING) merged_stored <= 32'd0;
      end
    end

    assign key[b] = key_stored;
    assign bytes[b] = bytes_stored;
    assign merged[b] = merged_stored;
  end

  // Nothing outstanding at the banks
  always_comb begin
    idle = 1'b1;
    for (int b = 0; b < LINE_BUFFERS; b++) begin
      if (state[b] == BUFFER_PENDING || state[b] == BUFFER_FETCHING) idle = 1'b0;
    end
  end

endmodule
