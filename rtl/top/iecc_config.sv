// Configuration unit

module iecc_config
  import iecc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Configuration packets from slice 0
  input  logic              cfg_req_valid,
  output logic              cfg_req_ready,
  input  logic              cfg_req_write,
  input  logic [7:0]        cfg_req_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]       cfg_req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              cfg_rsp_valid,
  output logic [63:0]       cfg_rsp_data,
  output logic [1:0]        cfg_rsp_status,

  // Map to every slice
  output logic              map_hash_enable,
  output logic [27:0]       map_check_base,
  output logic [29:0]       map_prot_base,
  output logic [29:0]       map_prot_limit,
  output logic              map_hold,

  // Quiesce and flush
  input  logic [3:0]        slice_idle,
  input  logic              cache_idle,
  input  logic              xbar_idle,
  output logic              flush_req,
  input  logic              flush_done,

  // Error events
  input  logic [3:0]        slice_err_valid,
  input  logic [3:0][2:0]   slice_err_type,
  input  logic [3:0][29:0]  slice_err_addr,
  input  logic [3:0]        bank_err_valid,
  input  logic [11:0]       bank_err_type,
  input  logic [107:0]      bank_err_line
);

  localparam int SOURCES = 8;

  // The slices sample map_hold and report idle through registers of their
  // own, so idle is only trusted after this many cycles of hold.
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;
  localparam logic [1:0] IDLE_WINDOW = 2'd3;
  localparam logic [3:0] RELEASE_CYCLES = 4'd4;

  typedef enum logic [2:0] {
    CONFIG_IDLE,
    CONFIG_EXECUTE,
    CONFIG_SETTLE,
    CONFIG_QUIESCE,
    CONFIG_RELEASE,
    CONFIG_FLUSH
  } config_state_t;

  config_state_t     state;
  config_state_t     state_next;
  logic              request_write;
  logic [7:0]        request_index;
  logic [29:0]       request_data;
  logic [3:0]        wait_count;
  logic [1:0]        idle_count;
  logic              all_idle;

  logic              index_map;
  logic              index_count;
  logic              index_last;
  logic              index_known;
  logic              apply;
  logic [63:0]       read_value;
  logic              answer;
  logic [1:0]        answer_status;

  logic              map_clk;

  logic [SOURCES-1:0]       event_valid_in;
  logic [SOURCES-1:0][2:0]  event_type_in;
  logic [SOURCES-1:0][29:0] event_addr_in;
  logic [SOURCES-1:0]       event_valid;
  logic [SOURCES-1:0][2:0]  event_type;
  logic [SOURCES-1:0][29:0] event_addr;
  logic                     flush_seen;
  logic [SOURCES-1:0][31:0] corrected_count;
  logic [SOURCES-1:0][31:0] failed_count;
  logic [SOURCES-1:0]       last_valid;
  logic [SOURCES-1:0][2:0]  last_type;
  logic [SOURCES-1:0][29:0] last_addr;

  // Decode the register index
  assign index_map = request_index >= REG_MAP_CTRL && request_index <= REG_PROT_LIMIT;
  assign index_count = request_index[7:3] == REG_ERR_COUNT[7:3];
  assign index_last = request_index[7:3] == REG_ERR_LAST[7:3];
  assign index_known = request_index <= REG_FLUSH || index_count || index_last;

  // Step through one request at a time
  always_comb begin
    state_next = state;
    answer = 1'b0;
    answer_status = STATUS_CLEAN;
    case (state)
      CONFIG_IDLE: begin
        if (cfg_req_valid && cfg_req_ready) state_next = CONFIG_EXECUTE;
      end
      CONFIG_EXECUTE: begin
        if (request_write && index_map) begin
          state_next = CONFIG_SETTLE;
        end else if (request_write && request_index == REG_FLUSH && request_data[0]) begin
          state_next = CONFIG_FLUSH;
        end else begin
          state_next = CONFIG_IDLE;
          answer = 1'b1;
          answer_status = index_known ? STATUS_CLEAN : STATUS_ERROR;
        end
      end
      CONFIG_SETTLE: begin
        if (wait_count == 4'd0) state_next = CONFIG_QUIESCE;
      end
      CONFIG_QUIESCE: begin
        if (all_idle && idle_count == IDLE_WINDOW) state_next = CONFIG_RELEASE;
      end
      CONFIG_RELEASE: begin
        if (wait_count == 4'd0) begin
          state_next = CONFIG_IDLE;
          answer = 1'b1;
        end
      end
      CONFIG_FLUSH: begin
        if (flush_seen) begin
          state_next = CONFIG_IDLE;
          answer = 1'b1;
        end
      end
      default: state_next = CONFIG_IDLE;
    endcase
  end

  assign apply = state == CONFIG_QUIESCE && state_next == CONFIG_RELEASE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CONFIG_IDLE;
      cfg_req_ready <= 1'b0;
      map_hold <= 1'b0;
      flush_req <= 1'b0;
      flush_seen <= 1'b0;
      wait_count <= 4'd0;
      idle_count <= 2'd0;
      all_idle <= 1'b0;
    end else begin
      state <= state_next;
      cfg_req_ready <= state_next == CONFIG_IDLE;
      all_idle <= &slice_idle && cache_idle && xbar_idle;

      // Hold intake from the start of a map write until it has settled
      if (state == CONFIG_EXECUTE && state_next == CONFIG_SETTLE) map_hold <= 1'b1;
      if (state == CONFIG_RELEASE && state_next == CONFIG_IDLE) map_hold <= 1'b0;

      // Keep flush_req high until the cache reports it done. The report is registered
      // here, because it comes from the far side of the band.
      flush_seen <= flush_done;
      if (state == CONFIG_EXECUTE && state_next == CONFIG_FLUSH) flush_req <= 1'b1;
      if (state == CONFIG_FLUSH && flush_seen) flush_req <= 1'b0;

      // Count settle and release cycles
      if (state_next == CONFIG_SETTLE && state != CONFIG_SETTLE) begin
        wait_count <= SETTLE_CYCLES;
      end else if (apply) begin
        wait_count <= RELEASE_CYCLES;
      end else if (wait_count != 4'd0) begin
        wait_count <= wait_count - 4'd1;
      end

      // Require the whole block idle for a window of cycles
      if (state != CONFIG_QUIESCE || !all_idle) begin
        idle_count <= 2'd0;
      end else if (idle_count != IDLE_WINDOW) begin
        idle_count <= idle_count + 2'd1;
      end
    end
  end

  // Capture the request
  always_ff @(posedge clk) begin
    if (cfg_req_valid && cfg_req_ready) begin
      request_write <= cfg_req_write;
      request_index <= cfg_req_index;
      request_data <= cfg_req_data[29:0];
    end
  end

  // Map registers, written only while the block is quiet
  iecc_clock_gate u_map_gate (
    .clk      (clk),
    .enable   (apply || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (!rst_n) begin
      map_hash_enable <= 1'b1;
      map_check_base <= CHECK_BASE_RESET;
      map_prot_base <= PROT_BASE_RESET;
      map_prot_limit <= PROT_LIMIT_RESET;
    end else begin
      if (request_index == REG_MAP_CTRL) map_hash_enable <= request_data[0];
      if (request_index == REG_CHECK_BASE) map_check_base <= request_data[27:0];
      if (request_index == REG_PROT_BASE) map_prot_base <= request_data[29:0];
      if (request_index == REG_PROT_LIMIT) map_prot_limit <= request_data[29:0];
    end
  end

  // Gather error events by source, slices first
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      event_valid_in[s] = slice_err_valid[s];
      event_type_in[s] = slice_err_type[s];
      event_addr_in[s] = slice_err_addr[s];
      event_valid_in[4 + s] = bank_err_valid[s];
      event_type_in[4 + s] = bank_err_type[3*s +: 3];
      event_addr_in[4 + s] = {bank_err_line[27*s +: 27], 3'b000};
    end
  end

  // Register the events where they enter, because the sources lie up to 200 um away
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= '0;
    end else begin
      event_valid <= event_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    event_type <= event_type_in;
    event_addr <= event_addr_in;
  end

  // Count and record events, one gated group per source
  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    logic record_clk;
    logic clear_count;
    logic clear_last;
    logic corrected;
    logic [31:0] corrected_base;
    logic [31:0] failed_base;
    logic [31:0] count_base;
    logic [31:0] count_next;
    logic [31:0] corrected_record;
    logic [31:0] failed_record;
    logic        valid_record;
    logic [2:0]  type_record;
    logic [29:0] addr_record;

    assign clear_count = state == CONFIG_EXECUTE && request_write && request_index == REG_ERR_COUNT + 8'(s);
    assign clear_last = state == CONFIG_EXECUTE && request_write && request_index == REG_ERR_LAST + 8'(s);
    assign corrected = event_type[s] == ERR_DATA_CORRECTED || event_type[s] == ERR_TAG_CORRECTED;

    // Clear first, so an event in the same cycle is still counted
    assign corrected_base = clear_count ? 32'd0 : corrected_count[s];
    assign failed_base = clear_count ? 32'd0 : failed_count[s];

    // Share one saturating incrementer between the two counts
    assign count_base = corrected ? corrected_base : failed_base;
    assign count_next = count_base == '1 ? count_base : count_base + 32'd1;

    iecc_clock_gate u_record_gate (
      .clk      (clk),
      .enable   (event_valid[s] || clear_count || clear_last || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      if (!rst_n) begin
        corrected_record <= 32'd0;
        failed_record <= 32'd0;
        valid_record <= 1'b0;
        type_record <= 3'd0;
        addr_record <= 30'd0;
      end else begin
        corrected_record <= corrected_base;
        failed_record <= failed_base;
        if (event_valid[s] && corrected) corrected_record <= count_next;
        if (event_valid[s] && !corrected) failed_record <= count_next;
        if (event_valid[s]) begin
          valid_record <= 1'b1;
          type_record <= event_type[s];
          addr_record <= event_addr[s];
        end else if (clear_last) begin
          valid_record <= 1'b0;
          type_record <= 3'd0;
          addr_record <= 30'd0;
        end
      end
    end

    assign corrected_count[s] = corrected_record;
    assign failed_count[s] = failed_record;
    assign last_valid[s] = valid_record;
    assign last_type[s] = type_record;
    assign last_addr[s] = addr_record;
  end

  // Select the register to read
  always_comb begin
    read_value = 64'd0;
    case (request_index)
      REG_ID: read_value = ID_VALUE;
      REG_MAP_CTRL: read_value[0] = map_hash_enable;
      REG_CHECK_BASE: read_value[27:0] = map_check_base;
      REG_PROT_BASE: read_value[29:0] = map_prot_base;
      REG_PROT_LIMIT: read_value[29:0] = map_prot_limit;
      REG_FLUSH: read_value[0] = flush_req;
      default: begin
        if (index_count) begin
          read_value = {failed_count[request_index[2:0]], corrected_count[request_index[2:0]]};
        end else if (index_last) begin
          read_value[63] = last_valid[request_index[2:0]];
          read_value[62:60] = last_type[request_index[2:0]];
          read_value[29:0] = last_addr[request_index[2:0]];
        end
      end
    endcase
  end

  // Answer the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_data <= 64'd0;
      cfg_rsp_status <= STATUS_CLEAN;
    end else begin
      cfg_rsp_valid <= answer;
      if (answer) begin
        cfg_rsp_data <= request_write || !index_known ? 64'd0 : read_value;
        cfg_rsp_status <= answer_status;
      end
    end
  end

endmodule
