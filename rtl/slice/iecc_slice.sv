// Channel slice

module iecc_slice
  import iecc_pkg::*;
#(
  parameter int LINE_BUFFERS = 2,
  parameter int PREFETCH_DISTANCE = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,
  input  logic [1:0]   slice_id,

  // NoC reads
  input  logic         noc_rd_valid,
  output logic         noc_rd_ready,
  input  logic [35:6]  noc_rd_addr,
  input  logic [7:0]   noc_rd_id,
  input  logic         noc_rd_config,

  // NoC writes
  input  logic         noc_wr_valid,
  output logic         noc_wr_ready,
  input  logic [35:6]  noc_wr_addr,
  input  logic [7:0]   noc_wr_id,
  input  logic         noc_wr_config,
  input  logic [127:0] noc_wr_data,
  input  logic [1:0]   noc_wr_mask,
  input  logic         noc_wr_last,

  // NoC read data
  output logic         noc_rsp_valid,
  input  logic         noc_rsp_ready,
  output logic [7:0]   noc_rsp_id,
  output logic [127:0] noc_rsp_data,
  output logic [1:0]   noc_rsp_status,
  output logic         noc_rsp_last,

  // NoC write acknowledgements
  output logic         noc_ack_valid,
  input  logic         noc_ack_ready,
  output logic [7:0]   noc_ack_id,
  output logic [1:0]   noc_ack_status,

  // Controller reads
  output logic         mc_rd_valid,
  input  logic         mc_rd_ready,
  output logic [33:6]  mc_rd_addr,
  output logic [5:0]   mc_rd_id,

  // Controller writes
  output logic         mc_wr_valid,
  input  logic         mc_wr_ready,
  output logic [33:6]  mc_wr_addr,
  output logic [127:0] mc_wr_data,
  output logic [1:0]   mc_wr_mask,
  output logic         mc_wr_last,

  // Controller read data
  input  logic         mc_rsp_valid,
  output logic         mc_rsp_ready,
  input  logic [5:0]   mc_rsp_id,
  input  logic [127:0] mc_rsp_data,
  input  logic         mc_rsp_error,
  input  logic         mc_rsp_last,

  // Crossbar
  output logic         xbar_out_valid,
  input  logic         xbar_out_ready,
  output logic         xbar_out_class,
  output logic [159:0] xbar_out_flit,
  output logic [3:0]   xbar_out_credit,
  input  logic         xbar_in_valid,
  input  logic         xbar_in_class,
  input  logic [159:0] xbar_in_flit,
  input  logic [3:0]   xbar_in_credit,

  // Configuration unit
  output logic         cfg_req_valid,
  input  logic         cfg_req_ready,
  output logic         cfg_req_write,
  output logic [7:0]   cfg_req_index,
  output logic [63:0]  cfg_req_data,
  input  logic         cfg_rsp_valid,
  input  logic [63:0]  cfg_rsp_data,
  input  logic [1:0]   cfg_rsp_status,

  // Map registers
  input  logic         map_hash_enable,
  input  logic [27:0]  map_check_base,
  input  logic [29:0]  map_prot_base,
  input  logic [29:0]  map_prot_limit,
  input  logic         map_hold,

  output logic         idle,

  // Error events
  output logic         err_valid,
  output logic [2:0]   err_type,
  output logic [35:6]  err_addr
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Register the map, which changes only while intake is held and the block idle
  logic        hash_enable;
  logic [27:0] check_base;
  logic [29:0] prot_base;
  logic [29:0] prot_limit;

  always_ff @(posedge clk) begin
    hash_enable <= map_hash_enable;
    check_base <= map_check_base;
    prot_base <= map_prot_base;
    prot_limit <= map_prot_limit;
  end

  // Intake to the read and write paths
  logic [5:0]        read_room;
  logic [4:0]        write_room;
  logic              read_valid;
  logic              read_ready;
  logic [1:0]        read_kind;
  logic [29:0]       read_line;
  logic [7:0]        read_id;
  logic              beat_valid;
  logic              beat_ready;
  logic [1:0]        beat_kind;
  logic              beat_first;
  logic              beat_last;
  logic [1:0]        beat_index;
  logic [29:0]       beat_line;
  logic [7:0]        beat_id;
  logic [127:0]      beat_data;
  logic [1:0]        beat_mask;
  logic [15:0]       beat_check;
  logic              config_write_go;
  logic              config_write_done;
  logic [1:0]        config_write_status;
  logic              config_read_valid;
  logic [63:0]       config_read_data;
  logic [1:0]        config_read_status;
  logic              config_read_taken;
  logic              line_event_valid;
  logic [2:0]        line_event_type;
  logic [29:0]       line_event_line;

  // Ordering between reads and writes
  logic [15:0][29:0] tracker_line;
  logic [15:0]       tracker_pending;
  logic [3:0]        tracker_tail;
  logic [3:0]        write_tail;
  logic [15:0]       read_issue;
  logic [15:0]       write_match;
  logic [15:0]       write_release;

  // Check-line buffers
  logic              lookup_valid;
  logic [29:0]       lookup_line;
  logic              lookup_hit;
  logic [63:0]       lookup_bytes;
  logic              lookup_bad;
  logic              fetch_valid;
  logic              fetch_ready;
  logic [159:0]      fetch_flit;
  logic              data_valid;
  logic [7:0]        data_tag;
  logic              data_row;
  logic [1:0]        data_status;
  logic [127:0]      data_payload;
  logic              merge_valid;
  logic [27:0]       merge_key;
  logic [31:0]       merge_mask;
  logic [255:0]      merge_bytes;
  logic              invalidate_valid;
  logic [27:0]       invalidate_key;

  // Updates and touches
  logic              update_valid;
  logic              update_ready;
  logic [159:0]      update_flit;
  logic              ack_valid;
  logic [7:0]        ack_tag;
  logic [1:0]        ack_status;
  logic              touch_valid;
  logic              touch_ready;
  logic [159:0]      touch_flit;

  // Home agent
  logic              home_valid;
  logic [159:0]      home_flit;
  logic [3:0]        home_credit;
  logic              fill_valid;
  logic              fill_ready;
  logic [159:0]      fill_flit;

  // Controller ports of the units
  logic              own_rd_valid;
  logic              own_rd_ready;
  logic [33:6]       own_rd_addr;
  logic [5:0]        own_rd_id;
  logic              own_wr_valid;
  logic              own_wr_ready;
  logic [33:6]       own_wr_addr;
  logic [127:0]      own_wr_data;
  logic [1:0]        own_wr_mask;
  logic              own_wr_last;
  logic              own_wr_sent;
  logic              own_rsp_valid;
  logic              own_rsp_ready;
  logic [5:0]        own_rsp_id;
  logic [127:0]      own_rsp_data;
  logic              own_rsp_error;
  logic              own_rsp_last;
  logic              home_rd_valid;
  logic              home_rd_ready;
  logic [33:6]       home_rd_addr;
  logic [5:0]        home_rd_id;
  logic              home_wr_valid;
  logic              home_wr_ready;
  logic [33:6]       home_wr_addr;
  logic [127:0]      home_wr_data;
  logic [1:0]        home_wr_mask;
  logic              home_wr_last;
  logic              home_wr_sent;
  logic              home_rsp_valid;
  logic              home_rsp_ready;
  logic [5:0]        home_rsp_id;
  logic [127:0]      home_rsp_data;
  logic              home_rsp_error;
  logic              home_rsp_last;

  // Unit idle flags
  logic              intake_idle;
  logic              read_idle;
  logic              write_idle;
  logic              buffers_idle;
  logic              prefetch_idle;
  logic              port_idle;
  logic              home_idle;
  logic              arbiter_idle;

  iecc_intake u_intake (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .slice_id           (slice_id),
    .noc_rd_valid       (noc_rd_valid),
    .noc_rd_ready       (noc_rd_ready),
    .noc_rd_addr        (noc_rd_addr),
    .noc_rd_id          (noc_rd_id),
    .noc_rd_config      (noc_rd_config),
    .noc_wr_valid       (noc_wr_valid),
    .noc_wr_ready       (noc_wr_ready),
    .noc_wr_addr        (noc_wr_addr),
    .noc_wr_id          (noc_wr_id),
    .noc_wr_config      (noc_wr_config),
    .noc_wr_data        (noc_wr_data),
    .noc_wr_mask        (noc_wr_mask),
    .noc_wr_last        (noc_wr_last),
    .map_hash_enable    (hash_enable),
    .map_prot_base      (prot_base),
    .map_prot_limit     (prot_limit),
    .map_hold           (map_hold),
    .read_room          (read_room),
    .write_room         (write_room),
    .read_valid         (read_valid),
    .read_ready         (read_ready),
    .read_kind          (read_kind),
    .read_line          (read_line),
    .read_id            (read_id),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_kind          (beat_kind),
    .beat_first         (beat_first),
    .beat_last          (beat_last),
    .beat_index         (beat_index),
    .beat_line          (beat_line),
    .beat_id            (beat_id),
    .beat_data          (beat_data),
    .beat_mask          (beat_mask),
    .beat_check         (beat_check),
    .config_write_go    (config_write_go),
    .config_write_done  (config_write_done),
    .config_write_status(config_write_status),
    .config_read_valid  (config_read_valid),
    .config_read_data   (config_read_data),
    .config_read_status (config_read_status),
    .config_read_taken  (config_read_taken),
    .cfg_req_valid      (cfg_req_valid),
    .cfg_req_ready      (cfg_req_ready),
    .cfg_req_write      (cfg_req_write),
    .cfg_req_index      (cfg_req_index),
    .cfg_req_data       (cfg_req_data),
    .cfg_rsp_valid      (cfg_rsp_valid),
    .cfg_rsp_data       (cfg_rsp_data),
    .cfg_rsp_status     (cfg_rsp_status),
    .line_event_valid   (line_event_valid),
    .line_event_type    (line_event_type),
    .line_event_line    (line_event_line),
    .err_valid          (err_valid),
    .err_type           (err_type),
    .err_addr           (err_addr),
    .idle               (intake_idle)
  );

  iecc_read_path u_read_path (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .read_room         (read_room),
    .read_valid        (read_valid),
    .read_ready        (read_ready),
    .read_kind         (read_kind),
    .read_line         (read_line),
    .read_id           (read_id),
    .write_match       (write_match),
    .write_tail        (write_tail),
    .write_release     (write_release),
    .tracker_line      (tracker_line),
    .tracker_pending   (tracker_pending),
    .tracker_tail      (tracker_tail),
    .read_issue        (read_issue),
    .lookup_valid      (lookup_valid),
    .lookup_line       (lookup_line),
    .lookup_hit        (lookup_hit),
    .lookup_bytes      (lookup_bytes),
    .lookup_bad        (lookup_bad),
    .own_rd_valid      (own_rd_valid),
    .own_rd_ready      (own_rd_ready),
    .own_rd_addr       (own_rd_addr),
    .own_rd_id         (own_rd_id),
    .own_rsp_valid     (own_rsp_valid),
    .own_rsp_ready     (own_rsp_ready),
    .own_rsp_id        (own_rsp_id),
    .own_rsp_data      (own_rsp_data),
    .own_rsp_error     (own_rsp_error),
    .own_rsp_last      (own_rsp_last),
    .config_read_valid (config_read_valid),
    .config_read_data  (config_read_data),
    .config_read_status(config_read_status),
    .config_read_taken (config_read_taken),
    .noc_rsp_valid     (noc_rsp_valid),
    .noc_rsp_ready     (noc_rsp_ready),
    .noc_rsp_id        (noc_rsp_id),
    .noc_rsp_data      (noc_rsp_data),
    .noc_rsp_status    (noc_rsp_status),
    .noc_rsp_last      (noc_rsp_last),
    .event_valid       (line_event_valid),
    .event_type        (line_event_type),
    .event_line        (line_event_line),
    .idle              (read_idle)
  );

  iecc_write_path u_write_path (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .write_room         (write_room),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_kind          (beat_kind),
    .beat_first         (beat_first),
    .beat_last          (beat_last),
    .beat_index         (beat_index),
    .beat_line          (beat_line),
    .beat_id            (beat_id),
    .beat_data          (beat_data),
    .beat_mask          (beat_mask),
    .beat_check         (beat_check),
    .config_write_go    (config_write_go),
    .config_write_done  (config_write_done),
    .config_write_status(config_write_status),
    .tracker_line       (tracker_line),
    .tracker_pending    (tracker_pending),
    .tracker_tail       (tracker_tail),
    .read_issue         (read_issue),
    .compare_line       (read_line),
    .compare_match      (write_match),
    .write_tail         (write_tail),
    .write_release      (write_release),
    .update_valid       (update_valid),
    .update_ready       (update_ready),
    .update_flit        (update_flit),
    .merge_valid        (merge_valid),
    .merge_key          (merge_key),
    .merge_mask         (merge_mask),
    .merge_bytes        (merge_bytes),
    .ack_valid          (ack_valid),
    .ack_tag            (ack_tag),
    .ack_status         (ack_status),
    .invalidate_valid   (invalidate_valid),
    .invalidate_key     (invalidate_key),
    .own_wr_valid       (own_wr_valid),
    .own_wr_ready       (own_wr_ready),
    .own_wr_addr        (own_wr_addr),
    .own_wr_data        (own_wr_data),
    .own_wr_mask        (own_wr_mask),
    .own_wr_last        (own_wr_last),
    .own_wr_sent        (own_wr_sent),
    .noc_ack_valid      (noc_ack_valid),
    .noc_ack_ready      (noc_ack_ready),
    .noc_ack_id         (noc_ack_id),
    .noc_ack_status     (noc_ack_status),
    .idle               (write_idle)
  );

  iecc_line_buffers #(.LINE_BUFFERS(LINE_BUFFERS)) u_line_buffers (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slice_id        (slice_id),
    .map_hash_enable (hash_enable),
    .lookup_valid    (lookup_valid),
    .lookup_line     (lookup_line),
    .lookup_hit      (lookup_hit),
    .lookup_bytes    (lookup_bytes),
    .lookup_bad      (lookup_bad),
    .fetch_valid     (fetch_valid),
    .fetch_ready     (fetch_ready),
    .fetch_flit      (fetch_flit),
    .data_valid      (data_valid),
    .data_tag        (data_tag),
    .data_row        (data_row),
    .data_status     (data_status),
    .data_payload    (data_payload),
    .merge_valid     (merge_valid),
    .merge_key       (merge_key),
    .merge_mask      (merge_mask),
    .merge_bytes     (merge_bytes),
    .invalidate_valid(invalidate_valid),
    .invalidate_key  (invalidate_key),
    .idle            (buffers_idle)
  );

  iecc_prefetch #(.PREFETCH_DISTANCE(PREFETCH_DISTANCE)) u_prefetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .slice_id       (slice_id),
    .map_hash_enable(hash_enable),
    .read_seen      (read_valid && read_ready && read_kind == 2'd0),
    .read_line      (read_line),
    .write_seen     (beat_valid && beat_ready && beat_first && beat_kind == 2'd0),
    .write_line     (beat_line),
    .touch_valid    (touch_valid),
    .touch_ready    (touch_ready),
    .touch_flit     (touch_flit),
    .idle           (prefetch_idle)
  );

  iecc_xbar_port u_xbar_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .xbar_out_valid (xbar_out_valid),
    .xbar_out_ready (xbar_out_ready),
    .xbar_out_class (xbar_out_class),
    .xbar_out_flit  (xbar_out_flit),
    .xbar_out_credit(xbar_out_credit),
    .xbar_in_valid  (xbar_in_valid),
    .xbar_in_class  (xbar_in_class),
    .xbar_in_flit   (xbar_in_flit),
    .xbar_in_credit (xbar_in_credit),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_flit      (fill_flit),
    .home_credit    (home_credit),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_flit     (fetch_flit),
    .update_valid   (update_valid),
    .update_ready   (update_ready),
    .update_flit    (update_flit),
    .touch_valid    (touch_valid),
    .touch_ready    (touch_ready),
    .touch_flit     (touch_flit),
    .home_valid     (home_valid),
    .home_flit      (home_flit),
    .data_valid     (data_valid),
    .data_tag       (data_tag),
    .data_row       (data_row),
    .data_status    (data_status),
    .data_payload   (data_payload),
    .ack_valid      (ack_valid),
    .ack_tag        (ack_tag),
    .ack_status     (ack_status),
    .idle           (port_idle)
  );

  iecc_home_agent u_home_agent (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slice_id      (slice_id),
    .map_check_base(check_base),
    .home_valid    (home_valid),
    .home_flit     (home_flit),
    .home_credit   (home_credit),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_flit     (fill_flit),
    .rd_valid      (home_rd_valid),
    .rd_ready      (home_rd_ready),
    .rd_addr       (home_rd_addr),
    .rd_id         (home_rd_id),
    .wr_valid      (home_wr_valid),
    .wr_ready      (home_wr_ready),
    .wr_addr       (home_wr_addr),
    .wr_data       (home_wr_data),
    .wr_mask       (home_wr_mask),
    .wr_last       (home_wr_last),
    .wr_sent       (home_wr_sent),
    .rsp_valid     (home_rsp_valid),
    .rsp_ready     (home_rsp_ready),
    .rsp_id        (home_rsp_id),
    .rsp_data      (home_rsp_data),
    .rsp_error     (home_rsp_error),
    .rsp_last      (home_rsp_last),
    .idle          (home_idle)
  );

  iecc_mc_arbiter u_mc_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .own_rd_valid  (own_rd_valid),
    .own_rd_ready  (own_rd_ready),
    .own_rd_addr   (own_rd_addr),
    .own_rd_id     (own_rd_id),
    .home_rd_valid (home_rd_valid),
    .home_rd_ready (home_rd_ready),
    .home_rd_addr  (home_rd_addr),
    .home_rd_id    (home_rd_id),
    .mc_rd_valid   (mc_rd_valid),
    .mc_rd_ready   (mc_rd_ready),
    .mc_rd_addr    (mc_rd_addr),
    .mc_rd_id      (mc_rd_id),
    .own_wr_valid  (own_wr_valid),
    .own_wr_ready  (own_wr_ready),
    .own_wr_addr   (own_wr_addr),
    .own_wr_data   (own_wr_data),
    .own_wr_mask   (own_wr_mask),
    .own_wr_last   (own_wr_last),
    .home_wr_valid (home_wr_valid),
    .home_wr_ready (home_wr_ready),
    .home_wr_addr  (home_wr_addr),
    .home_wr_data  (home_wr_data),
    .home_wr_mask  (home_wr_mask),
    .home_wr_last  (home_wr_last),
    .mc_wr_valid   (mc_wr_valid),
    .mc_wr_ready   (mc_wr_ready),
    .mc_wr_addr    (mc_wr_addr),
    .mc_wr_data    (mc_wr_data),
    .mc_wr_mask    (mc_wr_mask),
    .mc_wr_last    (mc_wr_last),
    .own_wr_sent   (own_wr_sent),
    .home_wr_sent  (home_wr_sent),
    .mc_rsp_valid  (mc_rsp_valid),
    .mc_rsp_ready  (mc_rsp_ready),
    .mc_rsp_id     (mc_rsp_id),
    .mc_rsp_data   (mc_rsp_data),
    .mc_rsp_error  (mc_rsp_error),
    .mc_rsp_last   (mc_rsp_last),
    .own_rsp_valid (own_rsp_valid),
    .own_rsp_ready (own_rsp_ready),
    .own_rsp_id    (own_rsp_id),
    .own_rsp_data  (own_rsp_data),
    .own_rsp_error (own_rsp_error),
    .own_rsp_last  (own_rsp_last),
    .home_rsp_valid(home_rsp_valid),
    .home_rsp_ready(home_rsp_ready),
    .home_rsp_id   (home_rsp_id),
    .home_rsp_data (home_rsp_data),
    .home_rsp_error(home_rsp_error),
    .home_rsp_last (home_rsp_last),
    .idle          (arbiter_idle)
  );

  // Idle once nothing accepted is outstanding, counting a request taken this
  // cycle. The units and the ports are sampled together one cycle ahead, so
  // that the reset stays off the long AND. The configuration unit waits 8
  // cycles after raising map_hold, which covers the two cycles.
  logic units_idle;
  logic port_taken;

  always_ff @(posedge clk) begin
    units_idle <= intake_idle && read_idle && write_idle && buffers_idle && prefetch_idle && port_idle &&
                  home_idle && arbiter_idle;
    port_taken <= (noc_rd_valid && noc_rd_ready) || (noc_wr_valid && noc_wr_ready);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= units_idle && !port_taken;
    end
  end

endmodule
