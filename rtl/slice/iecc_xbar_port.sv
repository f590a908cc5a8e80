// Crossbar port

module iecc_xbar_port
  import iecc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Crossbar, slice to bank
  output logic         xbar_out_valid,
  input  logic         xbar_out_ready,
  output logic         xbar_out_class,
  output logic [159:0] xbar_out_flit,
  output logic [3:0]   xbar_out_credit,

  // Crossbar, bank to slice
  input  logic         xbar_in_valid,
  input  logic         xbar_in_class,
  input  logic [159:0] xbar_in_flit,
  input  logic [3:0]   xbar_in_credit,

  // Data class from the home agent
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [159:0] fill_flit,
  input  logic [3:0]   home_credit,

  // Request class
  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [159:0] fetch_flit,
  input  logic         update_valid,
  output logic         update_ready,
  input  logic [159:0] update_flit,
  input  logic         touch_valid,
  output logic         touch_ready,
  input  logic [159:0] touch_flit,

  // Home class to the home agent
  output logic         home_valid,
  output logic [159:0] home_flit,

  // Read data for the check-line buffers
  output logic         data_valid,
  output logic [7:0]   data_tag,
  output logic         data_row,
  output logic [1:0]   data_status,
  output logic [127:0] data_payload,

  // Update acknowledgements
  output logic         ack_valid,
  output logic [7:0]   ack_tag,
  output logic [1:0]   ack_status,

  output logic         idle
);

  localparam logic [1:0] SOURCE_FILL = 2'd0;
  localparam logic [1:0] SOURCE_FETCH = 2'd1;
  localparam logic [1:0] SOURCE_UPDATE = 2'd2;
  localparam logic [1:0] SOURCE_TOUCH = 2'd3;

  // Request credits for each bank
  logic [3:0][1:0] credit;
  logic            locked;
  logic [1:0]      locked_source;
  logic            select_valid;
  logic [1:0]      select;
  logic [159:0]    select_flit;
  logic            load;
  logic [3:0]      credit_used;

  // Choose a source at message boundaries, the data class first, then reads, updates and touches.
  always_comb begin
    select_valid = 1'b0;
    select = SOURCE_FILL;
    if (locked) begin
      select = locked_source;
      case (locked_source)
        SOURCE_FILL: select_valid = fill_valid;
        SOURCE_FETCH: select_valid = fetch_valid;
        SOURCE_UPDATE: select_valid = update_valid;
        default: select_valid = touch_valid;
      endcase
    end else if (fill_valid) begin
      select_valid = 1'b1;
      select = SOURCE_FILL;
    end else if (fetch_valid && credit[fetch_flit[156:155]] != 2'd0) begin
      select_valid = 1'b1;
      select = SOURCE_FETCH;
    end else if (update_valid && credit[update_flit[156:155]] != 2'd0) begin
      select_valid = 1'b1;
      select = SOURCE_UPDATE;
    end else if (touch_valid && credit[touch_flit[156:155]] != 2'd0) begin
      select_valid = 1'b1;
      select = SOURCE_TOUCH;
    end
  end

  // Choose the flit among the other sources first, and the fetch last, because
  // a demand fetch is decided late in the cycle
  logic [1:0]   other_select;
  logic [159:0] other_flit;
  logic         fetch_chosen;

  always_comb begin
    other_select = SOURCE_TOUCH;
    if (locked) other_select = locked_source;
    else if (fill_valid) other_select = SOURCE_FILL;
    else if (update_valid && credit[update_flit[156:155]] != 2'd0) other_select = SOURCE_UPDATE;
  end

  always_comb begin
    case (other_select)
      SOURCE_FILL: other_flit = fill_flit;
      SOURCE_FETCH: other_flit = fetch_flit;
      SOURCE_UPDATE: other_flit = update_flit;
      default: other_flit = touch_flit;
    endcase
  end

  assign fetch_chosen = !locked && !fill_valid && fetch_valid && credit[fetch_flit[156:155]] != 2'd0;
  assign select_flit = fetch_chosen ? fetch_flit : other_flit;

  assign load = select_valid && (!xbar_out_valid || xbar_out_ready);
  assign fill_ready = load && select == SOURCE_FILL;
  assign fetch_ready = load && select == SOURCE_FETCH;
  assign update_ready = load && select == SOURCE_UPDATE;
  assign touch_ready = load && select == SOURCE_TOUCH;

  // Request register, the first crossbar cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_out_valid <= 1'b0;
      locked <= 1'b0;
      locked_source <= SOURCE_FILL;
    end else begin
      if (load) begin
        xbar_out_valid <= 1'b1;
        locked <= !select_flit[154];
        locked_source <= select;
      end else if (xbar_out_ready) begin
        xbar_out_valid <= 1'b0;
      end
    end
  end

  iecc_gated_register #(.WIDTH(161)) u_out (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load),
    .data_in ({select == SOURCE_FILL ? CLASS_DATA : CLASS_REQUEST, select_flit}),
    .data_out({xbar_out_class, xbar_out_flit})
  );

  // Spend a credit on the first flit of a request
  always_comb begin
    credit_used = 4'd0;
    if (load && !locked && select != SOURCE_FILL) credit_used[select_flit[156:155]] = 1'b1;
  end

  // Register arriving flits and credits
  logic         in_valid;
  logic         in_class;
  logic [159:0] in_flit;
  logic [3:0]   in_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_credit <= 4'd0;
      xbar_out_credit <= 4'd0;
    end else begin
      in_valid <= xbar_in_valid;
      in_credit <= xbar_in_credit;
      xbar_out_credit <= home_credit;
    end
  end

  iecc_gated_register #(.WIDTH(161)) u_in (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (xbar_in_valid),
    .data_in ({xbar_in_class, xbar_in_flit}),
    .data_out({in_class, in_flit})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        credit[b] <= credit[b] + 2'(in_credit[b]) - 2'(credit_used[b]);
      end
    end
  end

  // Split arriving flits by class and operation
  logic       response;
  logic [1:0] source_bank;
  logic [3:0] second_row;
  logic [3:0][7:0] row_tag;

  assign response = in_valid && in_class == CLASS_RESPONSE;
  assign source_bank = in_flit[156:155];

  assign home_valid = in_valid && in_class == CLASS_HOME;
  assign home_flit = in_flit;

  // Count the two rows of each bank's read data, whose tag comes with the first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_row <= 4'd0;
    end else if (data_valid) begin
      second_row[source_bank] <= !second_row[source_bank];
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid && !second_row[source_bank]) row_tag[source_bank] <= in_flit[135:128];
  end

  assign data_valid = response && in_flit[159:157] == OP_READ_DATA;
  assign data_row = second_row[source_bank];
  assign data_tag = data_row ? row_tag[source_bank] : in_flit[135:128];
  assign data_status = in_flit[137:136];
  assign data_payload = in_flit[127:0];

  assign ack_valid = response && in_flit[159:157] == OP_UPDATE_ACK;
  assign ack_tag = in_flit[135:128];
  assign ack_status = in_flit[137:136];

  // No flit waiting either way and every request credit back
  always_comb begin
    idle = !xbar_out_valid && !in_valid;
    for (int b = 0; b < BANKS; b++) begin
      if (credit[b] != 2'(REQ_CREDITS)) idle = 1'b0;
    end
  end

endmodule
