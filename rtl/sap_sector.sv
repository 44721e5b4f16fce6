// ============================================================================
// sap_sector.sv : sector partition, beamforming to soundings
// ============================================================================

module sap_sector #(
  parameter int LANES = 1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        sec_valid,
  output logic        sec_ready,
  input  logic [63:0] sec_data,

  input  logic        txs_strobe,
  input  logic [3:0]  txs_ping,

  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic        cfg_write,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  output logic        sdg_valid,
  input  logic        sdg_ready,
  output logic [63:0] sdg_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  logic rst_n;

  sap_reset_sync #(
    .ASSERT_AT_EDGE (1'b1)
  ) u_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // --------------------------------------------------------------------------
  // Snapshot buffer
  // --------------------------------------------------------------------------

  logic [1:0]       half_full;
  logic [1:0][3:0]  half_ping;
  logic [1:0][7:0]  half_sidx;
  logic [1:0][7:0]  half_empty_pings;
  logic             release_valid;
  logic             release_half;
  logic             read_valid;
  logic             read_half;
  logic [4:0]       read_element;
  logic             write_next;
  logic [63:0]      element_pair;
  logic [3:0]       strobe_ping;
  logic             strobe_seen;

  sap_snapshot_buffer u_snapshot_buffer (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .sec_valid        (sec_valid),
    .sec_ready        (sec_ready),
    .sec_data         (sec_data),
    .txs_strobe       (txs_strobe),
    .txs_ping         (txs_ping),
    .half_full        (half_full),
    .half_ping        (half_ping),
    .half_sidx        (half_sidx),
    .half_empty_pings (half_empty_pings),
    .release_valid    (release_valid),
    .release_half     (release_half),
    .read_valid       (read_valid),
    .read_half        (read_half),
    .read_element     (read_element),
    .write_next       (write_next),
    .read_data        (element_pair),
    .strobe_ping      (strobe_ping),
    .strobe_seen      (strobe_seen)
  );

  // --------------------------------------------------------------------------
  // Beam sequencer
  // --------------------------------------------------------------------------

  logic                   shade_read;
  logic                   issue;
  logic [4:0]             element;
  logic [5:0]             fetch_beam;
  logic                   step_ready;
  logic                   accumulate_valid;
  logic                   accumulate_first;
  logic                   result_load;
  logic [LANES-1:0][63:0] result_data;
  logic                   pair_valid;
  logic                   pair_ready;
  logic [5:0]             pair_beam;
  logic [63:0]            pair_data;
  logic [3:0]             pair_ping;
  logic [7:0]             pair_sidx;
  logic [4:0]             pair_slot;
  logic                   sweep_start;
  logic                   sweep_empty;
  logic [3:0]             sweep_ping;
  logic                   sweep_done;
  logic                   detector_idle;
  logic [15:0]            stalls;
  logic [15:0]            snapshots;
  logic [7:0]             last_sidx;

  sap_beam_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .half_full        (half_full),
    .half_ping        (half_ping),
    .half_sidx        (half_sidx),
    .half_empty_pings (half_empty_pings),
    .release_valid    (release_valid),
    .release_half     (release_half),
    .read_valid       (read_valid),
    .read_half        (read_half),
    .read_element     (read_element),
    .write_next       (write_next),
    .shade_read       (shade_read),
    .issue            (issue),
    .element          (element),
    .fetch_beam       (fetch_beam),
    .step_ready       (step_ready),
    .accumulate_valid (accumulate_valid),
    .accumulate_first (accumulate_first),
    .result_load      (result_load),
    .result_data      (result_data),
    .pair_valid       (pair_valid),
    .pair_ready       (pair_ready),
    .pair_beam        (pair_beam),
    .pair_data        (pair_data),
    .pair_ping        (pair_ping),
    .pair_sidx        (pair_sidx),
    .pair_slot        (pair_slot),
    .sweep_start      (sweep_start),
    .sweep_empty      (sweep_empty),
    .sweep_ping       (sweep_ping),
    .sweep_done       (sweep_done),
    .detector_idle    (detector_idle),
    .stalls           (stalls),
    .snapshots        (snapshots),
    .last_sidx        (last_sidx)
  );

  // --------------------------------------------------------------------------
  // Weight generator
  // --------------------------------------------------------------------------

  logic                   step_request;
  logic [5:0]             step_beam;
  logic                   step_grant;
  logic [31:0]            table_rdata;
  logic                   snoop_valid;
  logic [7:0]             snoop_address;
  logic [15:0]            snoop_data;
  logic                   shade_write;
  logic [4:0]             shade_index;
  logic [15:0]            shade_wdata;
  logic [15:0]            shade_rdata;
  logic [LANES-1:0][15:0] weight_re;
  logic [LANES-1:0][16:0] weight_sum;
  logic [LANES-1:0][16:0] weight_difference;

  sap_weight_gen #(
    .LANES (LANES)
  ) u_weight_gen (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .issue             (issue),
    .element           (element),
    .fetch_beam        (fetch_beam),
    .step_ready        (step_ready),
    .step_request      (step_request),
    .step_beam         (step_beam),
    .step_grant        (step_grant),
    .table_rdata       (table_rdata),
    .snoop_valid       (snoop_valid),
    .snoop_address     (snoop_address),
    .snoop_data        (snoop_data),
    .shade_write       (shade_write),
    .shade_read        (shade_read),
    .shade_index       (shade_index),
    .shade_wdata       (shade_wdata),
    .shade_rdata       (shade_rdata),
    .weight_re         (weight_re),
    .weight_sum        (weight_sum),
    .weight_difference (weight_difference)
  );

  // --------------------------------------------------------------------------
  // MAC lanes
  // --------------------------------------------------------------------------

  for (genvar j = 0; j < LANES; j++) begin : g_beam
    logic [15:0] a_i;
    logic [15:0] a_q;
    logic [15:0] b_i;
    logic [15:0] b_q;

    sap_mac_lane u_lane_a (
      .clk               (core_clk),
      .scan_en           (scan_en),
      .sample_i          (element_pair[15:0]),
      .sample_q          (element_pair[31:16]),
      .weight_re         (weight_re[j]),
      .weight_sum        (weight_sum[j]),
      .weight_difference (weight_difference[j]),
      .accumulate_valid  (accumulate_valid),
      .accumulate_first  (accumulate_first),
      .result_load       (result_load),
      .beam_i            (a_i),
      .beam_q            (a_q)
    );

    sap_mac_lane u_lane_b (
      .clk               (core_clk),
      .scan_en           (scan_en),
      .sample_i          (element_pair[47:32]),
      .sample_q          (element_pair[63:48]),
      .weight_re         (weight_re[j]),
      .weight_sum        (weight_sum[j]),
      .weight_difference (weight_difference[j]),
      .accumulate_valid  (accumulate_valid),
      .accumulate_first  (accumulate_first),
      .result_load       (result_load),
      .beam_i            (b_i),
      .beam_q            (b_q)
    );

    assign result_data[j] = {b_q, b_i, a_q, a_i};
  end

  // --------------------------------------------------------------------------
  // Detector and search queue
  // --------------------------------------------------------------------------

  logic [17:0] det_on;
  logic [17:0] det_off;
  logic [7:0]  det_blank;
  logic [7:0]  window;
  logic        detector_read_request;
  logic        detector_read_low_priority;
  logic [5:0]  detector_read_beam;
  logic        detector_read_grant;
  logic        detector_write_request;
  logic [5:0]  detector_write_beam;
  logic [18:0] detector_write_data;
  logic        detector_write_grant;
  logic        detector_lock;
  logic        push_valid;
  logic [29:0] push_entry;
  logic        queue_full;
  logic        queue_overflow;

  sap_detector u_detector (
    .clk               (core_clk),
    .scan_en           (scan_en),
    .rst_n             (rst_n),
    .det_on            (det_on),
    .det_off           (det_off),
    .det_blank         (det_blank),
    .window            (window),
    .pair_valid        (pair_valid),
    .pair_ready        (pair_ready),
    .pair_beam         (pair_beam),
    .pair_data         (pair_data),
    .pair_ping         (pair_ping),
    .pair_sidx         (pair_sidx),
    .pair_slot         (pair_slot),
    .sweep_start       (sweep_start),
    .sweep_empty       (sweep_empty),
    .sweep_ping        (sweep_ping),
    .sweep_done        (sweep_done),
    .idle              (detector_idle),
    .read_request      (detector_read_request),
    .read_low_priority (detector_read_low_priority),
    .read_beam         (detector_read_beam),
    .read_grant        (detector_read_grant),
    .write_request     (detector_write_request),
    .write_beam        (detector_write_beam),
    .write_data        (detector_write_data),
    .write_grant       (detector_write_grant),
    .table_lock        (detector_lock),
    .table_rdata       (table_rdata),
    .push_valid        (push_valid),
    .push_entry        (push_entry),
    .queue_full        (queue_full)
  );

  logic        entry_valid;
  logic        entry_ready;
  logic        entry_detected;
  logic        entry_truncated;
  logic [5:0]  entry_beam;
  logic [3:0]  entry_ping;
  logic [4:0]  entry_slot0;
  logic [7:0]  entry_t0;
  logic [4:0]  entry_len;

  sap_search_queue u_search_queue (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push_valid      (push_valid),
    .push_entry      (push_entry),
    .full            (queue_full),
    .overflow        (queue_overflow),
    .entry_valid     (entry_valid),
    .entry_ready     (entry_ready),
    .entry_detected  (entry_detected),
    .entry_truncated (entry_truncated),
    .entry_beam      (entry_beam),
    .entry_ping      (entry_ping),
    .entry_slot0     (entry_slot0),
    .entry_t0        (entry_t0),
    .entry_len       (entry_len)
  );

  // --------------------------------------------------------------------------
  // Beam table
  // --------------------------------------------------------------------------

  logic        config_table_request;
  logic        config_table_write;
  logic [7:0]  config_table_address;
  logic [31:0] config_table_wdata;
  logic        config_table_grant;

  sap_beam_table u_beam_table (
    .clk                        (core_clk),
    .step_request               (step_request),
    .step_beam                  (step_beam),
    .step_grant                 (step_grant),
    .detector_read_request      (detector_read_request),
    .detector_read_low_priority (detector_read_low_priority),
    .detector_read_beam         (detector_read_beam),
    .detector_read_grant        (detector_read_grant),
    .detector_write_request     (detector_write_request),
    .detector_write_beam        (detector_write_beam),
    .detector_write_data        (detector_write_data),
    .detector_write_grant       (detector_write_grant),
    .detector_lock              (detector_lock),
    .config_request             (config_table_request),
    .config_write               (config_table_write),
    .config_address             (config_table_address),
    .config_wdata               (config_table_wdata),
    .config_grant               (config_table_grant),
    .snoop_valid                (snoop_valid),
    .snoop_address              (snoop_address),
    .snoop_data                 (snoop_data),
    .rdata                      (table_rdata)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  sap_sector_config #(
    .LANES (LANES)
  ) u_config (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .table_request  (config_table_request),
    .table_write    (config_table_write),
    .table_address  (config_table_address),
    .table_wdata    (config_table_wdata),
    .table_grant    (config_table_grant),
    .table_rdata    (table_rdata),
    .shade_write    (shade_write),
    .shade_read     (shade_read),
    .shade_index    (shade_index),
    .shade_wdata    (shade_wdata),
    .shade_rdata    (shade_rdata),
    .det_on         (det_on),
    .det_off        (det_off),
    .det_blank      (det_blank),
    .window         (window),
    .strobe_ping    (strobe_ping),
    .strobe_seen    (strobe_seen),
    .queue_overflow (queue_overflow),
    .last_sidx      (last_sidx),
    .stalls         (stalls),
    .snapshots      (snapshots)
  );

  // --------------------------------------------------------------------------
  // Series store and search
  // --------------------------------------------------------------------------

  logic        series_write;
  logic        series_read_valid;
  logic        series_read_ready;
  logic [5:0]  series_read_beam;
  logic [4:0]  series_read_slot;
  logic        series_data_valid;
  logic [98:0] series_data;

  assign series_write = pair_valid & pair_ready;

  sap_series_store u_series_store (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .wr_valid      (series_write),
    .wr_beam       (pair_beam),
    .wr_slot       (pair_slot),
    .wr_data       (pair_data),
    .rd_valid      (series_read_valid),
    .rd_ready      (series_read_ready),
    .rd_beam       (series_read_beam),
    .rd_slot       (series_read_slot),
    .rd_data_valid (series_data_valid),
    .rd_data       (series_data)
  );

  sap_zpc_search u_search (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .entry_valid     (entry_valid),
    .entry_ready     (entry_ready),
    .entry_detected  (entry_detected),
    .entry_truncated (entry_truncated),
    .entry_beam      (entry_beam),
    .entry_ping      (entry_ping),
    .entry_slot0     (entry_slot0),
    .entry_t0        (entry_t0),
    .entry_len       (entry_len),
    .rd_valid        (series_read_valid),
    .rd_ready        (series_read_ready),
    .rd_beam         (series_read_beam),
    .rd_slot         (series_read_slot),
    .rd_data_valid   (series_data_valid),
    .rd_data         (series_data),
    .sdg_valid       (sdg_valid),
    .sdg_ready       (sdg_ready),
    .sdg_data        (sdg_data)
  );

endmodule
