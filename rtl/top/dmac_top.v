// Top level of the delta-encoded sparse-input MAC array.
module dmac_top (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        isp_clk,
  input  wire        isp_rst_n,

  // INPUT STREAM
  input  wire [63:0] s_axis_tdata,
  input  wire        s_axis_tvalid,
  input  wire [0:0]  s_axis_tuser,
  input  wire        s_axis_tlast,
  output wire        s_axis_tready,

  // OUTPUT STREAM
  output wire [63:0] m_axis_tdata,
  output wire        m_axis_tvalid,
  output wire        m_axis_tlast,
  input  wire        m_axis_tready,

  // TEST
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [11:0] scan_in,
  output wire [11:0] scan_out
);

  // RESETS
  wire       core_reset;
  wire       stream_core_reset;
  wire       stream_reset;
  wire [3:0] tile_rst_n;

  dmac_reset u_reset (
    .clk               (clk),
    .isp_clk           (isp_clk),
    .rst_n             (rst_n),
    .isp_rst_n         (isp_rst_n),
    .test_mode         (test_mode),
    .core_reset        (core_reset),
    .stream_core_reset (stream_core_reset),
    .stream_reset      (stream_reset),
    .tile_rst_n        (tile_rst_n)
  );

  // STREAM INPUT
  wire        core_ready;
  wire        beat_valid;
  wire [63:0] beat_data;
  wire        beat_user;
  wire        beat_last;
  wire        beat_start;
  wire        beat_pop;
  wire        flush;

  dmac_stream_in u_stream_in (
    .isp_clk           (isp_clk),
    .stream_reset      (stream_reset),
    .stream_core_reset (stream_core_reset),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tuser      (s_axis_tuser[0]),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (s_axis_tready),
    .clk               (clk),
    .core_reset        (core_reset),
    .core_ready        (core_ready),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_user         (beat_user),
    .beat_last         (beat_last),
    .beat_start        (beat_start),
    .beat_pop          (beat_pop),
    .flush             (flush),
    .scan_en           (scan_en)
  );

  // PARSER
  wire        issue_valid;
  wire [9:0]  issue_index;
  wire [63:0] issue_data;
  wire [7:0]  issue_threshold;
  wire        beat_dropped;
  wire        beat_taken;
  wire [7:0]  base;
  wire        pipeline_busy;
  wire        clear_busy;
  wire        readout_hold;
  wire        clear_start;
  wire        readout_start;
  wire [4:0]  readout_shift;
  wire        weight_valid;
  wire [1:0]  weight_tile;
  wire [7:0]  weight_column;
  wire [63:0] weight_data;

  dmac_parser u_parser (
    .clk             (clk),
    .core_reset      (core_reset),
    .flush           (flush),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_user       (beat_user),
    .beat_last       (beat_last),
    .beat_start      (beat_start),
    .beat_pop        (beat_pop),
    .issue_valid     (issue_valid),
    .issue_index     (issue_index),
    .issue_data      (issue_data),
    .issue_threshold (issue_threshold),
    .beat_dropped    (beat_dropped),
    .beat_taken      (beat_taken),
    .base            (base),
    .pipeline_busy   (pipeline_busy),
    .clear_busy      (clear_busy),
    .readout_hold    (readout_hold),
    .clear_start     (clear_start),
    .readout_start   (readout_start),
    .readout_shift   (readout_shift),
    .weight_valid    (weight_valid),
    .weight_tile     (weight_tile),
    .weight_column   (weight_column),
    .weight_data     (weight_data)
  );

  // CLEAR SEQUENCE
  wire [6:0] clear_index;
  wire       clear_row_valid;
  wire [5:0] clear_row;

  dmac_clear u_clear (
    .clk        (clk),
    .core_reset (core_reset),
    .start      (clear_start),
    .busy       (clear_busy),
    .index      (clear_index),
    .row_valid  (clear_row_valid),
    .row        (clear_row),
    .ready      (core_ready)
  );

  // DELTA ENCODER
  wire        survivor_valid;
  wire [9:0]  survivor_index;
  wire [7:0]  survivor_mask;
  wire [71:0] survivor_deltas;
  wire        encoder_busy;

  dmac_encoder u_encoder (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid),
    .issue_index     (issue_index),
    .issue_data      (issue_data),
    .issue_threshold (issue_threshold),
    .clear_busy      (clear_busy),
    .clear_index     (clear_index),
    .beat_valid      (survivor_valid),
    .beat_index      (survivor_index),
    .beat_mask       (survivor_mask),
    .beat_deltas     (survivor_deltas),
    .beat_dropped    (beat_dropped),
    .busy            (encoder_busy)
  );

  // COMPACTOR
  wire        room_a;
  wire        room_b;
  wire        push_a_valid;
  wire [24:0] push_a_entry;
  wire        push_b_valid;
  wire [24:0] push_b_entry;
  wire        compactor_busy;

  dmac_compactor u_compactor (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .base         (base),
    .beat_valid   (survivor_valid),
    .beat_index   (survivor_index),
    .beat_mask    (survivor_mask),
    .beat_deltas  (survivor_deltas),
    .beat_taken   (beat_taken),
    .room_a       (room_a),
    .room_b       (room_b),
    .push_a_valid (push_a_valid),
    .push_a_entry (push_a_entry),
    .push_b_valid (push_b_valid),
    .push_b_entry (push_b_entry),
    .busy         (compactor_busy)
  );

  // LISTS
  wire        head_a_valid;
  wire [24:0] head_a_entry;
  wire        head_b_valid;
  wire [24:0] head_b_entry;
  wire        grant_a;
  wire        grant_b;
  wire        list_a_busy;
  wire        list_b_busy;

  dmac_list u_list_a (
    .clk        (clk),
    .core_reset (core_reset),
    .clear_busy (clear_busy),
    .scan_en    (scan_en),
    .push_valid (push_a_valid),
    .push_entry (push_a_entry),
    .room       (room_a),
    .head_valid (head_a_valid),
    .head_entry (head_a_entry),
    .pop        (grant_a),
    .busy       (list_a_busy)
  );

  dmac_list u_list_b (
    .clk        (clk),
    .core_reset (core_reset),
    .clear_busy (clear_busy),
    .scan_en    (scan_en),
    .push_valid (push_b_valid),
    .push_entry (push_b_entry),
    .room       (room_b),
    .head_valid (head_b_valid),
    .head_entry (head_b_entry),
    .pop        (grant_b),
    .busy       (list_b_busy)
  );

  // BANK ARBITER
  dmac_arbiter u_arbiter (
    .clk          (clk),
    .core_reset   (core_reset),
    .head_a_valid (head_a_valid),
    .head_a_bank  (head_a_entry[1:0]),
    .head_b_valid (head_b_valid),
    .head_b_bank  (head_b_entry[1:0]),
    .grant_a      (grant_a),
    .grant_b      (grant_b)
  );

  // READOUT
  wire         request_valid;
  wire [7:0]   request_position;
  wire [4:0]   request_shift;
  wire [3:0]   tile_return_valid;
  wire [255:0] tile_return_data;

  dmac_readout u_readout (
    .clk              (clk),
    .core_reset       (core_reset),
    .clear_busy       (clear_busy),
    .scan_en          (scan_en),
    .start            (readout_start),
    .shift            (readout_shift),
    .hold             (readout_hold),
    .request_valid    (request_valid),
    .request_position (request_position),
    .request_shift    (request_shift),
    .tile_valid       (tile_return_valid),
    .tile_data        (tile_return_data),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tready    (m_axis_tready)
  );

  // BROADCAST
  wire [3:0]   tile_a_valid;
  wire [31:0]  tile_a_position;
  wire [31:0]  tile_a_column;
  wire [35:0]  tile_a_delta;
  wire [3:0]   tile_b_valid;
  wire [31:0]  tile_b_position;
  wire [31:0]  tile_b_column;
  wire [35:0]  tile_b_delta;
  wire [3:0]   tile_weight_valid;
  wire [7:0]   tile_weight_tile;
  wire [31:0]  tile_weight_column;
  wire [255:0] tile_weight_data;
  wire [3:0]   tile_clear_valid;
  wire [23:0]  tile_clear_row;
  wire [3:0]   tile_request_valid;
  wire [31:0]  tile_request_position;
  wire [19:0]  tile_request_shift;
  wire         broadcast_busy;

  dmac_broadcast u_broadcast (
    .clk                   (clk),
    .core_reset            (core_reset),
    .grant_a               (grant_a),
    .head_a_entry          (head_a_entry),
    .grant_b               (grant_b),
    .head_b_entry          (head_b_entry),
    .weight_valid          (weight_valid),
    .weight_tile           (weight_tile),
    .weight_column         (weight_column),
    .weight_data           (weight_data),
    .clear_valid           (clear_row_valid),
    .clear_row             (clear_row),
    .request_valid         (request_valid),
    .request_position      (request_position),
    .request_shift         (request_shift),
    .tile_a_valid          (tile_a_valid),
    .tile_a_position       (tile_a_position),
    .tile_a_column         (tile_a_column),
    .tile_a_delta          (tile_a_delta),
    .tile_b_valid          (tile_b_valid),
    .tile_b_position       (tile_b_position),
    .tile_b_column         (tile_b_column),
    .tile_b_delta          (tile_b_delta),
    .tile_weight_valid     (tile_weight_valid),
    .tile_weight_tile      (tile_weight_tile),
    .tile_weight_column    (tile_weight_column),
    .tile_weight_data      (tile_weight_data),
    .tile_clear_valid      (tile_clear_valid),
    .tile_clear_row        (tile_clear_row),
    .tile_request_valid    (tile_request_valid),
    .tile_request_position (tile_request_position),
    .tile_request_shift    (tile_request_shift),
    .busy                  (broadcast_busy)
  );

  // BARRIER
  assign pipeline_busy = encoder_busy | compactor_busy | list_a_busy | list_b_busy | broadcast_busy;

  // TILES

  dmac_tile u_tile0 (
    .clk             (clk),
    .rst_n           (tile_rst_n[0]),
    .tile_id         (2'd0),
    .bc_a_valid      (tile_a_valid[0]),
    .bc_a_pos        (tile_a_position[7:0]),
    .bc_a_col        (tile_a_column[7:0]),
    .bc_a_delta      (tile_a_delta[8:0]),
    .bc_b_valid      (tile_b_valid[0]),
    .bc_b_pos        (tile_b_position[7:0]),
    .bc_b_col        (tile_b_column[7:0]),
    .bc_b_delta      (tile_b_delta[8:0]),
    .cfg_wr_valid    (tile_weight_valid[0]),
    .cfg_wr_tile     (tile_weight_tile[1:0]),
    .cfg_wr_col      (tile_weight_column[7:0]),
    .cfg_wr_data     (tile_weight_data[63:0]),
    .cfg_clear_valid (tile_clear_valid[0]),
    .cfg_clear_row   (tile_clear_row[5:0]),
    .cfg_ro_valid    (tile_request_valid[0]),
    .cfg_ro_pos      (tile_request_position[7:0]),
    .cfg_ro_shift    (tile_request_shift[4:0]),
    .ro_valid        (tile_return_valid[0]),
    .ro_data         (tile_return_data[63:0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  dmac_tile u_tile1 (
    .clk             (clk),
    .rst_n           (tile_rst_n[1]),
    .tile_id         (2'd1),
    .bc_a_valid      (tile_a_valid[1]),
    .bc_a_pos        (tile_a_position[15:8]),
    .bc_a_col        (tile_a_column[15:8]),
    .bc_a_delta      (tile_a_delta[17:9]),
    .bc_b_valid      (tile_b_valid[1]),
    .bc_b_pos        (tile_b_position[15:8]),
    .bc_b_col        (tile_b_column[15:8]),
    .bc_b_delta      (tile_b_delta[17:9]),
    .cfg_wr_valid    (tile_weight_valid[1]),
    .cfg_wr_tile     (tile_weight_tile[3:2]),
    .cfg_wr_col      (tile_weight_column[15:8]),
    .cfg_wr_data     (tile_weight_data[127:64]),
    .cfg_clear_valid (tile_clear_valid[1]),
    .cfg_clear_row   (tile_clear_row[11:6]),
    .cfg_ro_valid    (tile_request_valid[1]),
    .cfg_ro_pos      (tile_request_position[15:8]),
    .cfg_ro_shift    (tile_request_shift[9:5]),
    .ro_valid        (tile_return_valid[1]),
    .ro_data         (tile_return_data[127:64]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  dmac_tile u_tile2 (
    .clk             (clk),
    .rst_n           (tile_rst_n[2]),
    .tile_id         (2'd2),
    .bc_a_valid      (tile_a_valid[2]),
    .bc_a_pos        (tile_a_position[23:16]),
    .bc_a_col        (tile_a_column[23:16]),
    .bc_a_delta      (tile_a_delta[26:18]),
    .bc_b_valid      (tile_b_valid[2]),
    .bc_b_pos        (tile_b_position[23:16]),
    .bc_b_col        (tile_b_column[23:16]),
    .bc_b_delta      (tile_b_delta[26:18]),
    .cfg_wr_valid    (tile_weight_valid[2]),
    .cfg_wr_tile     (tile_weight_tile[5:4]),
    .cfg_wr_col      (tile_weight_column[23:16]),
    .cfg_wr_data     (tile_weight_data[191:128]),
    .cfg_clear_valid (tile_clear_valid[2]),
    .cfg_clear_row   (tile_clear_row[17:12]),
    .cfg_ro_valid    (tile_request_valid[2]),
    .cfg_ro_pos      (tile_request_position[23:16]),
    .cfg_ro_shift    (tile_request_shift[14:10]),
    .ro_valid        (tile_return_valid[2]),
    .ro_data         (tile_return_data[191:128]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  dmac_tile u_tile3 (
    .clk             (clk),
    .rst_n           (tile_rst_n[3]),
    .tile_id         (2'd3),
    .bc_a_valid      (tile_a_valid[3]),
    .bc_a_pos        (tile_a_position[31:24]),
    .bc_a_col        (tile_a_column[31:24]),
    .bc_a_delta      (tile_a_delta[35:27]),
    .bc_b_valid      (tile_b_valid[3]),
    .bc_b_pos        (tile_b_position[31:24]),
    .bc_b_col        (tile_b_column[31:24]),
    .bc_b_delta      (tile_b_delta[35:27]),
    .cfg_wr_valid    (tile_weight_valid[3]),
    .cfg_wr_tile     (tile_weight_tile[7:6]),
    .cfg_wr_col      (tile_weight_column[31:24]),
    .cfg_wr_data     (tile_weight_data[255:192]),
    .cfg_clear_valid (tile_clear_valid[3]),
    .cfg_clear_row   (tile_clear_row[23:18]),
    .cfg_ro_valid    (tile_request_valid[3]),
    .cfg_ro_pos      (tile_request_position[31:24]),
    .cfg_ro_shift    (tile_request_shift[19:15]),
    .ro_valid        (tile_return_valid[3]),
    .ro_data         (tile_return_data[255:192]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  // Chains 8 to 11 of the top are stitched after synthesis
  assign scan_out[11:8] = 4'd0;

endmodule
