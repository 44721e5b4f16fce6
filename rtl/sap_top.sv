// ============================================================================
// sap_top.sv : Cromerel-SAP top with four sector partitions
// ============================================================================

module sap_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        sec0_valid,
  output logic        sec0_ready,
  input  logic [63:0] sec0_data,
  input  logic        sec1_valid,
  output logic        sec1_ready,
  input  logic [63:0] sec1_data,
  input  logic        sec2_valid,
  output logic        sec2_ready,
  input  logic [63:0] sec2_data,
  input  logic        sec3_valid,
  output logic        sec3_ready,
  input  logic [63:0] sec3_data,

  input  logic [3:0]  txs_strobe,

  output logic        snd_tvalid,
  input  logic        snd_tready,
  output logic [63:0] snd_tdata,
  output logic        snd_tlast,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [55:0] scan_in,
  output logic [55:0] scan_out
);

  logic             core_reset_n;
  logic             reg_reset_n;

  logic             reg_request;
  logic             core_request;
  logic             core_acknowledge;
  logic             reg_acknowledge;
  logic             access_write;
  logic [11:0]      access_addr;
  logic [31:0]      access_wdata;
  logic [31:0]      response_data;

  logic             strobe_enable;
  logic [3:0]       sector_strobe;
  logic [3:0][3:0]  sector_ping;

  logic [3:0]       cfg_valid;
  logic [3:0]       cfg_ready;
  logic [3:0]       cfg_write;
  logic [3:0][8:0]  cfg_addr;
  logic [3:0][31:0] cfg_wdata;
  logic [3:0]       cfg_rvalid;
  logic [3:0][31:0] cfg_rdata;

  logic [3:0]       sdg_valid;
  logic [3:0]       sdg_ready;
  logic [3:0][63:0] sdg_data;

  logic             sounding_valid;
  logic [63:0]      sounding_data;
  logic [1:0]       sounding_sector;

  logic             offer_valid;
  logic             offer_store;
  logic             stream_start;
  logic             stream_done;
  logic             read_enable;
  logic             read_store;
  logic [7:0]       read_addr;
  logic [63:0]      read_data;

  logic             write_valid;
  logic             write_store;
  logic [7:0]       write_addr;
  logic [63:0]      write_data;
  logic [1:0][2:0]  lower_left;

  logic [3:0]       oldest_ping;
  logic [1:0][1:0]  store_state;
  logic             dropped_event;
  logic             discarded_event;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  sap_reset_sync #(
    .ASSERT_AT_EDGE (1'b1)
  ) u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  sap_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_reset_n)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  sap_reg_frontend u_reg_frontend (
    .clk           (reg_clk),
    .rst_n         (reg_reset_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (reg_request),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .acknowledge   (reg_acknowledge),
    .response_data (response_data)
  );

  // Access fields and response data cross between the clocks without
  // synchronizers. Each is held stable while its request or acknowledge is up.
  sap_reg_crossing u_reg_crossing (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_reset_n),
    .reg_request      (reg_request),
    .core_request     (core_request),
    .core_acknowledge (core_acknowledge),
    .reg_acknowledge  (reg_acknowledge)
  );

  sap_top_config u_top_config (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .request         (core_request),
    .acknowledge     (core_acknowledge),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .response_data   (response_data),
    .strobe_enable   (strobe_enable),
    .oldest_ping     (oldest_ping),
    .store0_state    (store_state[0]),
    .store1_state    (store_state[1]),
    .dropped_event   (dropped_event),
    .discarded_event (discarded_event),
    .sent_event      (stream_done),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata)
  );

  // --------------------------------------------------------------------------
  // Strobe pipeline
  // --------------------------------------------------------------------------

  sap_strobe_pipe u_strobe_pipe (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .strobe_enable (strobe_enable),
    .txs_strobe    (txs_strobe),
    .sector_strobe (sector_strobe),
    .sector_ping   (sector_ping)
  );

  // --------------------------------------------------------------------------
  // Sector partitions
  // --------------------------------------------------------------------------

  sap_sector u_sector0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .sec_valid  (sec0_valid),
    .sec_ready  (sec0_ready),
    .sec_data   (sec0_data),
    .txs_strobe (sector_strobe[0]),
    .txs_ping   (sector_ping[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_ready  (cfg_ready[0]),
    .cfg_write  (cfg_write[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_wdata  (cfg_wdata[0]),
    .cfg_rvalid (cfg_rvalid[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .sdg_valid  (sdg_valid[0]),
    .sdg_ready  (sdg_ready[0]),
    .sdg_data   (sdg_data[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:0]),
    .scan_out   (scan_out[11:0])
  );

  sap_sector u_sector1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .sec_valid  (sec1_valid),
    .sec_ready  (sec1_ready),
    .sec_data   (sec1_data),
    .txs_strobe (sector_strobe[1]),
    .txs_ping   (sector_ping[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_ready  (cfg_ready[1]),
    .cfg_write  (cfg_write[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_wdata  (cfg_wdata[1]),
    .cfg_rvalid (cfg_rvalid[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .sdg_valid  (sdg_valid[1]),
    .sdg_ready  (sdg_ready[1]),
    .sdg_data   (sdg_data[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:12]),
    .scan_out   (scan_out[23:12])
  );

  sap_sector u_sector2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .sec_valid  (sec2_valid),
    .sec_ready  (sec2_ready),
    .sec_data   (sec2_data),
    .txs_strobe (sector_strobe[2]),
    .txs_ping   (sector_ping[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_ready  (cfg_ready[2]),
    .cfg_write  (cfg_write[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_wdata  (cfg_wdata[2]),
    .cfg_rvalid (cfg_rvalid[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .sdg_valid  (sdg_valid[2]),
    .sdg_ready  (sdg_ready[2]),
    .sdg_data   (sdg_data[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[35:24]),
    .scan_out   (scan_out[35:24])
  );

  sap_sector u_sector3 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .sec_valid  (sec3_valid),
    .sec_ready  (sec3_ready),
    .sec_data   (sec3_data),
    .txs_strobe (sector_strobe[3]),
    .txs_ping   (sector_ping[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_ready  (cfg_ready[3]),
    .cfg_write  (cfg_write[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_wdata  (cfg_wdata[3]),
    .cfg_rvalid (cfg_rvalid[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .sdg_valid  (sdg_valid[3]),
    .sdg_ready  (sdg_ready[3]),
    .sdg_data   (sdg_data[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[47:36]),
    .scan_out   (scan_out[47:36])
  );

  // Top chains are stitched after placement
  assign scan_out[55:48] = '0;

  // --------------------------------------------------------------------------
  // Sounding path
  // --------------------------------------------------------------------------

  sap_sounding_collect u_sounding_collect (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .sdg_valid       (sdg_valid),
    .sdg_ready       (sdg_ready),
    .sdg_data        (sdg_data),
    .sounding_valid  (sounding_valid),
    .sounding_data   (sounding_data),
    .sounding_sector (sounding_sector)
  );

  sap_sounding_store u_sounding_store (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .sounding_valid  (sounding_valid),
    .sounding_data   (sounding_data),
    .sounding_sector (sounding_sector),
    .offer_valid     (offer_valid),
    .offer_store     (offer_store),
    .stream_start    (stream_start),
    .stream_done     (stream_done),
    .read_enable     (read_enable),
    .read_store      (read_store),
    .read_addr       (read_addr),
    .read_data       (read_data),
    .write_valid     (write_valid),
    .write_store     (write_store),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .oldest_ping     (oldest_ping),
    .store_state     (store_state),
    .dropped_event   (dropped_event),
    .discarded_event (discarded_event)
  );

  sap_handover u_handover (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_store   (write_store),
    .write_addr    (write_addr),
    .write_fit     (write_data[51]),
    .write_quality (write_data[31:16]),
    .lower_left    (lower_left)
  );

  sap_stream_formatter u_stream_formatter (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .offer_valid  (offer_valid),
    .offer_store  (offer_store),
    .stream_start (stream_start),
    .stream_done  (stream_done),
    .read_enable  (read_enable),
    .read_store   (read_store),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .lower_left   (lower_left),
    .snd_tvalid   (snd_tvalid),
    .snd_tready   (snd_tready),
    .snd_tdata    (snd_tdata),
    .snd_tlast    (snd_tlast)
  );

endmodule
