// Dual-port 10GBASE-W to 10GBASE-R converter block.
module ondangwa_wis #(
  parameter int IDLE_STAGE_DEPTH = 4,
  parameter int SCAN_CHAINS      = 40
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   rx_clk0,
  input  logic                   rx_rst0_n,
  input  logic                   rx_clk1,
  input  logic                   rx_rst1_n,
  input  logic                   tx_clk,
  input  logic                   tx_rst_n,
  input  logic                   hclk,
  input  logic                   scan_clk,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic [15:0]            xsbi_rx0_data,
  input  logic [15:0]            xsbi_rx1_data,
  output logic [15:0]            xsbi_tx0_data,
  output logic [15:0]            xsbi_tx1_data,
  output logic [65:0]            map_rx0_data,
  output logic                   map_rx0_valid,
  input  logic                   map_rx0_ready,
  input  logic [65:0]            map_tx0_data,
  input  logic                   map_tx0_valid,
  output logic                   map_tx0_ready,
  output logic [65:0]            map_rx1_data,
  output logic                   map_rx1_valid,
  input  logic                   map_rx1_ready,
  input  logic [65:0]            map_tx1_data,
  input  logic                   map_tx1_valid,
  output logic                   map_tx1_ready,
  input  logic                   ahb_hresetn,
  input  logic                   ahb_hsel,
  input  logic                   ahb_hwrite,
  input  logic                   ahb_hready,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic [2:0]             ahb_hsize,    // ignored, every transfer is a word
  input  logic [31:0]            ahb_hwdata,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic                   ahb_irq
);

  // Scan chains are stitched by location after placement.
  assign scan_out = '0;

  // CLOCKS

  logic core_clock;
  logic rx0_clock;
  logic rx1_clock;
  logic tx_clock;
  logic ahb_clock;

  wis_clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  wis_clock_mux u_rx0_clock_mux (
    .clk       (rx_clk0),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx0_clock)
  );

  wis_clock_mux u_rx1_clock_mux (
    .clk       (rx_clk1),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx1_clock)
  );

  wis_clock_mux u_tx_clock_mux (
    .clk       (tx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (tx_clock)
  );

  wis_clock_mux u_hclk_clock_mux (
    .clk       (hclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ahb_clock)
  );

  // RESETS

  logic core_rst;
  logic rx0_rst;
  logic rx1_rst;
  logic tx_rst;
  logic ahb_rst;

  wis_reset_sync u_core_reset_sync (
    .clk        (core_clock),
    .reset_n_in (core_rst_n),
    .rst        (core_rst)
  );

  // MAPPER HANDSHAKE DURING RESET
  // The synchronizer asserts core_rst on core_clk edges, so the raw core_rst_n holds the port valids and
  // readies at 0 from the moment that it is asserted, power-up included. Its release reaches them only
  // while core_rst still holds the engines, so the port sees no glitch.
  logic rx0_map_valid;
  logic rx1_map_valid;
  logic tx0_map_ready;
  logic tx1_map_ready;

  assign map_rx0_valid = rx0_map_valid & core_rst_n;
  assign map_rx1_valid = rx1_map_valid & core_rst_n;
  assign map_tx0_ready = tx0_map_ready & core_rst_n;
  assign map_tx1_ready = tx1_map_ready & core_rst_n;

  wis_reset_sync u_rx0_reset_sync (
    .clk        (rx0_clock),
    .reset_n_in (rx_rst0_n),
    .rst        (rx0_rst)
  );

  wis_reset_sync u_rx1_reset_sync (
    .clk        (rx1_clock),
    .reset_n_in (rx_rst1_n),
    .rst        (rx1_rst)
  );

  wis_reset_sync u_tx_reset_sync (
    .clk        (tx_clock),
    .reset_n_in (tx_rst_n),
    .rst        (tx_rst)
  );

  // The AHB reset is released by the fabric on an hclk edge and is timed as a bus input.
  assign ahb_rst = ~ahb_hresetn;

  // Each line and core reset as seen in hclk, from the raw pin, so that it is true while the domain's
  // clock is stopped. The counter transfers use it to discard a request that a source raised before its
  // reset acted (wis_count_xfer), and the alarms read their reset values while it is set (ALARMS). Four stages
  // delay the release by at least three hclk cycles.
  logic core_rst_seen;
  logic rx0_rst_seen;
  logic rx1_rst_seen;
  logic tx_rst_seen;

  wis_reset_sync #(.STAGES(4)) u_core_reset_seen (
    .clk        (ahb_clock),
    .reset_n_in (core_rst_n),
    .rst        (core_rst_seen)
  );

  wis_reset_sync #(.STAGES(4)) u_rx0_reset_seen (
    .clk        (ahb_clock),
    .reset_n_in (rx_rst0_n),
    .rst        (rx0_rst_seen)
  );

  wis_reset_sync #(.STAGES(4)) u_rx1_reset_seen (
    .clk        (ahb_clock),
    .reset_n_in (rx_rst1_n),
    .rst        (rx1_rst_seen)
  );

  wis_reset_sync #(.STAGES(4)) u_tx_reset_seen (
    .clk        (ahb_clock),
    .reset_n_in (tx_rst_n),
    .rst        (tx_rst_seen)
  );

  // CLOCK MONITORS

  logic [1:0] rx_clock_lost;
  logic       tx_clock_lost;

  wis_clock_monitor u_clock_monitor_rx0 (
    .line_clk   (rx0_clock),
    .clk        (core_clock),
    .rst        (core_rst),
    .clock_lost (rx_clock_lost[0])
  );

  wis_clock_monitor u_clock_monitor_rx1 (
    .line_clk   (rx1_clock),
    .clk        (core_clock),
    .rst        (core_rst),
    .clock_lost (rx_clock_lost[1])
  );

  wis_clock_monitor u_clock_monitor_tx (
    .line_clk   (tx_clock),
    .clk        (core_clock),
    .rst        (core_rst),
    .clock_lost (tx_clock_lost)
  );

  // CONFIGURATION

  logic [1:0][8:0]  start_fill_ahb;
  logic [1:0][10:0] max_blocks_ahb;
  logic [1:0][9:0]  admit_blocks_ahb;
  logic [1:0][9:0]  target_fill_ahb;
  logic [1:0][8:0]  start_fill;
  logic [1:0][10:0] max_blocks;
  logic [1:0][9:0]  admit_blocks;
  logic [1:0][9:0]  target_fill;

  wis_config_xfer #(.WIDTH(9), .RESET_VALUE(9'd176)) u_xfer_start_fill0 (
    .src_clk   (ahb_clock),
    .src_rst   (ahb_rst),
    .src_value (start_fill_ahb[0]),
    .dst_clk   (core_clock),
    .dst_rst   (core_rst),
    .dst_value (start_fill[0])
  );

  wis_config_xfer #(.WIDTH(11), .RESET_VALUE(11'd1130)) u_xfer_max_blocks0 (
    .src_clk   (ahb_clock),
    .src_rst   (ahb_rst),
    .src_value (max_blocks_ahb[0]),
    .dst_clk   (core_clock),
    .dst_rst   (core_rst),
    .dst_value (max_blocks[0])
  );

  wis_config_xfer #(.WIDTH(10), .RESET_VALUE(10'd119)) u_xfer_admit_blocks0 (
    .src_clk   (ahb_clock),
    .src_rst   (ahb_rst),
    .src_value (admit_blocks_ahb[0]),
    .dst_clk   (core_clock),
    .dst_rst   (core_rst),
    .dst_value (admit_blocks[0])
  );

  wis_config_xfer #(.WIDTH(10), .RESET_VALUE(10'd35)) u_xfer_target_fill0 (
    .src_clk   (ahb_clock),
    .src_rst   (ahb_rst),
    .src_value (target_fill_ahb[0]),
    .dst_clk   (core_clock),
    .dst_rst   (core_rst),
    .dst_value (target_fill[0])
  );

  wis_config_xfer #(.WIDTH(9), .RESET_VALUE(9'd176)) u_xfer_start_fill1 (
    .src_clk   (ahb_clock),
    .src_rst   (ahb_rst),
    .src_value (start_fill_ahb[1]),
    .dst_clk   (core_clock),
    .dst_rst   (core_rst),
    .dst_value (start_fill[1])
  );

  wis_config_xfer #(.WIDTH(11), .RESET_VALUE(11'd1130)) u_xfer_max_blocks1 (
    .src_clk   (ahb_clock),
    .src_rst   (ahb_rst),
    .src_value (max_blocks_ahb[1]),
    .dst_clk   (core_clock),
    .dst_rst   (core_rst),
    .dst_value (max_blocks[1])
  );

  wis_config_xfer #(.WIDTH(10), .RESET_VALUE(10'd119)) u_xfer_admit_blocks1 (
    .src_clk   (ahb_clock),
    .src_rst   (ahb_rst),
    .src_value (admit_blocks_ahb[1]),
    .dst_clk   (core_clock),
    .dst_rst   (core_rst),
    .dst_value (admit_blocks[1])
  );

  wis_config_xfer #(.WIDTH(10), .RESET_VALUE(10'd35)) u_xfer_target_fill1 (
    .src_clk   (ahb_clock),
    .src_rst   (ahb_rst),
    .src_value (target_fill_ahb[1]),
    .dst_clk   (core_clock),
    .dst_rst   (core_rst),
    .dst_value (target_fill[1])
  );

  // PORT 0 RECEIVE

  logic [1:0]       rx_fifo_write;
  logic [1:0][63:0] rx_fifo_write_data;
  logic [1:0]       rx_payload_break;
  logic [1:0]       rx_write_flush;
  logic [1:0]       rx_overflow;
  logic [1:0]       rx_fifo_read;
  logic [1:0]       rx_fifo_valid;
  logic [1:0][63:0] rx_fifo_read_data;
  logic [1:0][8:0]  rx_fifo_fill;
  logic [1:0]       rx_read_hold;
  logic [1:0]       rx_read_flush;
  logic [1:0]       oof;
  logic [1:0]       lof;
  logic [1:0]       lop;
  logic [1:0]       ais_p;
  logic [1:0][3:0]  b1_errors;
  logic [1:0]       b1_valid;
  logic [1:0][7:0]  b2_errors;
  logic [1:0][3:0]  b3_errors;
  logic [1:0]       b3_valid;
  logic [1:0]       pointer_increment;
  logic [1:0]       pointer_decrement;
  logic [1:0]       pointer_new_data;
  logic [1:0][2:0]  path_alarms;       // LOF, LOP-P and AIS-P in core_clk
  logic [1:0]       line_lost;
  logic [1:0]       block_lock;
  logic [1:0]       rx_frame_dropped;
  logic [1:0]       rx_frame_errored;
  logic [1:0]       rx_idle_inserted;

  wis_rx_term u_rx_term0 (
    .clk               (rx0_clock),
    .rst               (rx0_rst),
    .xsbi_data         (xsbi_rx0_data),
    .flush             (rx_write_flush[0]),
    .fifo_write        (rx_fifo_write[0]),
    .fifo_data         (rx_fifo_write_data[0]),
    .payload_break     (rx_payload_break[0]),
    .oof               (oof[0]),
    .lof               (lof[0]),
    .lop               (lop[0]),
    .ais_p             (ais_p[0]),
    .b1_errors         (b1_errors[0]),
    .b1_valid          (b1_valid[0]),
    .b2_errors         (b2_errors[0]),
    .b3_errors         (b3_errors[0]),
    .b3_valid          (b3_valid[0]),
    .pointer_increment (pointer_increment[0]),
    .pointer_decrement (pointer_decrement[0]),
    .pointer_new_data  (pointer_new_data[0])
  );

  wis_rx_fifo u_rx_fifo0 (
    .write_clk        (rx0_clock),
    .write_rst        (rx0_rst),
    .write_enable     (rx_fifo_write[0]),
    .write_data       (rx_fifo_write_data[0]),
    .write_break      (rx_payload_break[0]),
    .write_flush      (rx_write_flush[0]),
    .overflow         (rx_overflow[0]),
    .read_clk         (core_clock),
    .read_rst         (core_rst),
    .write_clock_lost (rx_clock_lost[0]),
    .read_enable      (rx_fifo_read[0]),
    .read_valid       (rx_fifo_valid[0]),
    .read_data        (rx_fifo_read_data[0]),
    .read_fill        (rx_fifo_fill[0]),
    .read_hold        (rx_read_hold[0]),
    .read_flush       (rx_read_flush[0])
  );

  wis_sync #(.WIDTH(3)) u_sync_path_alarms0 (
    .clk      (core_clock),
    .rst      (1'b0),
    .data_in  ({ais_p[0], lop[0], lof[0]}),
    .data_out (path_alarms[0])
  );

  assign line_lost[0] = rx_clock_lost[0] | (|path_alarms[0]);

  wis_rx_engine #(.IDLE_STAGE_DEPTH(IDLE_STAGE_DEPTH)) u_rx_engine0 (
    .clk           (core_clock),
    .rst           (core_rst),
    .fifo_hold     (rx_read_hold[0]),
    .fifo_flush    (rx_read_flush[0]),
    .fifo_fill     (rx_fifo_fill[0]),
    .fifo_read     (rx_fifo_read[0]),
    .fifo_valid    (rx_fifo_valid[0]),
    .fifo_data     (rx_fifo_read_data[0]),
    .line_lost     (line_lost[0]),
    .start_fill    (start_fill[0]),
    .map_data      (map_rx0_data),
    .map_valid     (rx0_map_valid),
    .map_ready     (map_rx0_ready),
    .block_lock    (block_lock[0]),
    .frame_dropped (rx_frame_dropped[0]),
    .frame_errored (rx_frame_errored[0]),
    .idle_inserted (rx_idle_inserted[0])
  );

  // PORT 1 RECEIVE

  wis_rx_term u_rx_term1 (
    .clk               (rx1_clock),
    .rst               (rx1_rst),
    .xsbi_data         (xsbi_rx1_data),
    .flush             (rx_write_flush[1]),
    .fifo_write        (rx_fifo_write[1]),
    .fifo_data         (rx_fifo_write_data[1]),
    .payload_break     (rx_payload_break[1]),
    .oof               (oof[1]),
    .lof               (lof[1]),
    .lop               (lop[1]),
    .ais_p             (ais_p[1]),
    .b1_errors         (b1_errors[1]),
    .b1_valid          (b1_valid[1]),
    .b2_errors         (b2_errors[1]),
    .b3_errors         (b3_errors[1]),
    .b3_valid          (b3_valid[1]),
    .pointer_increment (pointer_increment[1]),
    .pointer_decrement (pointer_decrement[1]),
    .pointer_new_data  (pointer_new_data[1])
  );

  wis_rx_fifo u_rx_fifo1 (
    .write_clk        (rx1_clock),
    .write_rst        (rx1_rst),
    .write_enable     (rx_fifo_write[1]),
    .write_data       (rx_fifo_write_data[1]),
    .write_break      (rx_payload_break[1]),
    .write_flush      (rx_write_flush[1]),
    .overflow         (rx_overflow[1]),
    .read_clk         (core_clock),
    .read_rst         (core_rst),
    .write_clock_lost (rx_clock_lost[1]),
    .read_enable      (rx_fifo_read[1]),
    .read_valid       (rx_fifo_valid[1]),
    .read_data        (rx_fifo_read_data[1]),
    .read_fill        (rx_fifo_fill[1]),
    .read_hold        (rx_read_hold[1]),
    .read_flush       (rx_read_flush[1])
  );

  wis_sync #(.WIDTH(3)) u_sync_path_alarms1 (
    .clk      (core_clock),
    .rst      (1'b0),
    .data_in  ({ais_p[1], lop[1], lof[1]}),
    .data_out (path_alarms[1])
  );

  assign line_lost[1] = rx_clock_lost[1] | (|path_alarms[1]);

  wis_rx_engine #(.IDLE_STAGE_DEPTH(IDLE_STAGE_DEPTH)) u_rx_engine1 (
    .clk           (core_clock),
    .rst           (core_rst),
    .fifo_hold     (rx_read_hold[1]),
    .fifo_flush    (rx_read_flush[1]),
    .fifo_fill     (rx_fifo_fill[1]),
    .fifo_read     (rx_fifo_read[1]),
    .fifo_valid    (rx_fifo_valid[1]),
    .fifo_data     (rx_fifo_read_data[1]),
    .line_lost     (line_lost[1]),
    .start_fill    (start_fill[1]),
    .map_data      (map_rx1_data),
    .map_valid     (rx1_map_valid),
    .map_ready     (map_rx1_ready),
    .block_lock    (block_lock[1]),
    .frame_dropped (rx_frame_dropped[1]),
    .frame_errored (rx_frame_errored[1]),
    .idle_inserted (rx_idle_inserted[1])
  );

  // PORT 0 TRANSMIT

  logic [1:0]       tx_fifo_write;
  logic [1:0][63:0] tx_fifo_write_data;
  logic [1:0][9:0]  tx_fifo_free;
  logic [1:0]       tx_write_flush;
  logic [1:0]       tx_fifo_read;
  logic [1:0]       tx_fifo_valid;
  logic [1:0][63:0] tx_fifo_read_data;
  logic [1:0][9:0]  tx_fifo_fill;
  logic [1:0]       tx_read_flush;
  logic [1:0]       tx_underflow;
  logic [1:0]       tx_frame_dropped;
  logic [1:0]       tx_frame_cut;
  logic [1:0]       tx_idle_deleted;
  logic [1:0]       tx_idle_inserted;

  wis_tx_engine #(.IDLE_STAGE_DEPTH(IDLE_STAGE_DEPTH)) u_tx_engine0 (
    .clk           (core_clock),
    .rst           (core_rst),
    .map_data      (map_tx0_data),
    .map_valid     (map_tx0_valid),
    .map_ready     (tx0_map_ready),
    .fifo_flush    (tx_write_flush[0]),
    .fifo_free     (tx_fifo_free[0]),
    .fifo_write    (tx_fifo_write[0]),
    .fifo_data     (tx_fifo_write_data[0]),
    .max_blocks    (max_blocks[0]),
    .admit_blocks  (admit_blocks[0]),
    .target_fill   (target_fill[0]),
    .frame_dropped (tx_frame_dropped[0]),
    .frame_cut     (tx_frame_cut[0]),
    .idle_deleted  (tx_idle_deleted[0]),
    .idle_inserted (tx_idle_inserted[0])
  );

  wis_tx_fifo u_tx_fifo0 (
    .write_clk       (core_clock),
    .write_rst       (core_rst),
    .write_enable    (tx_fifo_write[0]),
    .write_data      (tx_fifo_write_data[0]),
    .write_free      (tx_fifo_free[0]),
    .write_flush     (tx_write_flush[0]),
    .read_clock_lost (tx_clock_lost),
    .read_clk        (tx_clock),
    .read_rst        (tx_rst),
    .read_enable     (tx_fifo_read[0]),
    .read_valid      (tx_fifo_valid[0]),
    .read_data       (tx_fifo_read_data[0]),
    .read_fill       (tx_fifo_fill[0]),
    .read_flush      (tx_read_flush[0]),
    .underflow       (tx_underflow[0])
  );

  wis_tx_build u_tx_build0 (
    .clk        (tx_clock),
    .rst        (tx_rst),
    .fifo_flush (tx_read_flush[0]),
    .fifo_fill  (tx_fifo_fill[0]),
    .fifo_read  (tx_fifo_read[0]),
    .fifo_valid (tx_fifo_valid[0]),
    .fifo_data  (tx_fifo_read_data[0]),
    .xsbi_data  (xsbi_tx0_data)
  );

  // PORT 1 TRANSMIT

  wis_tx_engine #(.IDLE_STAGE_DEPTH(IDLE_STAGE_DEPTH)) u_tx_engine1 (
    .clk           (core_clock),
    .rst           (core_rst),
    .map_data      (map_tx1_data),
    .map_valid     (map_tx1_valid),
    .map_ready     (tx1_map_ready),
    .fifo_flush    (tx_write_flush[1]),
    .fifo_free     (tx_fifo_free[1]),
    .fifo_write    (tx_fifo_write[1]),
    .fifo_data     (tx_fifo_write_data[1]),
    .max_blocks    (max_blocks[1]),
    .admit_blocks  (admit_blocks[1]),
    .target_fill   (target_fill[1]),
    .frame_dropped (tx_frame_dropped[1]),
    .frame_cut     (tx_frame_cut[1]),
    .idle_deleted  (tx_idle_deleted[1]),
    .idle_inserted (tx_idle_inserted[1])
  );

  wis_tx_fifo u_tx_fifo1 (
    .write_clk       (core_clock),
    .write_rst       (core_rst),
    .write_enable    (tx_fifo_write[1]),
    .write_data      (tx_fifo_write_data[1]),
    .write_free      (tx_fifo_free[1]),
    .write_flush     (tx_write_flush[1]),
    .read_clock_lost (tx_clock_lost),
    .read_clk        (tx_clock),
    .read_rst        (tx_rst),
    .read_enable     (tx_fifo_read[1]),
    .read_valid      (tx_fifo_valid[1]),
    .read_data       (tx_fifo_read_data[1]),
    .read_fill       (tx_fifo_fill[1]),
    .read_flush      (tx_read_flush[1]),
    .underflow       (tx_underflow[1])
  );

  wis_tx_build u_tx_build1 (
    .clk        (tx_clock),
    .rst        (tx_rst),
    .fifo_flush (tx_read_flush[1]),
    .fifo_fill  (tx_fifo_fill[1]),
    .fifo_read  (tx_fifo_read[1]),
    .fifo_valid (tx_fifo_valid[1]),
    .fifo_data  (tx_fifo_read_data[1]),
    .xsbi_data  (xsbi_tx1_data)
  );

  // ALARMS

  logic [1:0][3:0] line_alarms_ahb;     // OOF, LOF, LOP-P and AIS-P in hclk
  logic [1:0][1:0] core_alarms_ahb;     // LOS and block lock in hclk
  logic            tx_clock_lost_ahb;
  logic [1:0][6:0] alarm;

  wis_sync #(.WIDTH(4)) u_sync_line_alarms0 (
    .clk      (ahb_clock),
    .rst      (1'b0),
    .data_in  ({ais_p[0], lop[0], lof[0], oof[0]}),
    .data_out (line_alarms_ahb[0])
  );

  wis_sync #(.WIDTH(4)) u_sync_line_alarms1 (
    .clk      (ahb_clock),
    .rst      (1'b0),
    .data_in  ({ais_p[1], lop[1], lof[1], oof[1]}),
    .data_out (line_alarms_ahb[1])
  );

  wis_sync #(.WIDTH(2)) u_sync_core_alarms0 (
    .clk      (ahb_clock),
    .rst      (1'b0),
    .data_in  ({block_lock[0], rx_clock_lost[0]}),
    .data_out (core_alarms_ahb[0])
  );

  wis_sync #(.WIDTH(2)) u_sync_core_alarms1 (
    .clk      (ahb_clock),
    .rst      (1'b0),
    .data_in  ({block_lock[1], rx_clock_lost[1]}),
    .data_out (core_alarms_ahb[1])
  );

  wis_sync #(.WIDTH(1)) u_sync_tx_clock_lost (
    .clk      (ahb_clock),
    .rst      (1'b0),
    .data_in  (tx_clock_lost),
    .data_out (tx_clock_lost_ahb)
  );

  // A domain whose clock starts after ahb_hresetn keeps its power-up alarm state until that clock runs, and
  // steps from it in the first edges before its own reset acts. While the domain's reset is seen in hclk (from
  // the raw pin, released at least three hclk cycles after it), its alarms therefore read their reset values:
  // OOF and LOP-P set, LOF, AIS-P, LOS, block lock and tx clock lost clear. A reset lasts at least 8 edges of a
  // running clock, so the domain's alarm flops hold their reset values before the pin is released, and the
  // synchronizer carries them, or what follows them, by the time the release is seen. No state from before a
  // domain's reset reaches ALARM or a latch, however late its clock starts.
  localparam logic [3:0] LINE_ALARMS_RESET = 4'b0101;   // AIS-P, LOP-P, LOF, OOF

  logic [1:0][3:0] line_alarms_live;
  logic [1:0][1:0] core_alarms_live;
  logic            tx_clock_lost_live;

  assign line_alarms_live[0] = rx0_rst_seen ? LINE_ALARMS_RESET : line_alarms_ahb[0];
  assign line_alarms_live[1] = rx1_rst_seen ? LINE_ALARMS_RESET : line_alarms_ahb[1];
  assign core_alarms_live[0] = core_rst_seen ? 2'b00 : core_alarms_ahb[0];
  assign core_alarms_live[1] = core_rst_seen ? 2'b00 : core_alarms_ahb[1];
  assign tx_clock_lost_live  = ~core_rst_seen & tx_clock_lost_ahb;

  assign alarm[0] = {tx_clock_lost_live, ~core_alarms_live[0][1], line_alarms_live[0], core_alarms_live[0][0]};
  assign alarm[1] = {tx_clock_lost_live, ~core_alarms_live[1][1], line_alarms_live[1], core_alarms_live[1][0]};

  // COUNTERS

  // Each counter accumulates in the domain of its events. Deltas are padded to 16 bits in the
  // register file's order, from B1_ERRORS to TX_IDLES_INSERTED.
  wire [1:0][14:0]       count_valid;
  wire [1:0][14:0][15:0] count_delta;
  logic [1:0][14:0]      count_accept;
  logic [1:0][3:0]       b1_increment;
  logic [1:0][3:0]       b3_increment;
  logic                  ahb_settling;
  logic                  count_rst;

  // The hclk sides stay in reset while the register file settles. After that, each transfer answers
  // without taking any request that its source raised before its own reset acted, however late that
  // source's clock starts (wis_count_xfer).
  assign count_rst = ahb_rst | ahb_settling;

  assign b1_increment[0] = b1_valid[0] ? b1_errors[0] : 4'd0;
  assign b1_increment[1] = b1_valid[1] ? b1_errors[1] : 4'd0;
  assign b3_increment[0] = b3_valid[0] ? b3_errors[0] : 4'd0;
  assign b3_increment[1] = b3_valid[1] ? b3_errors[1] : 4'd0;

  wis_count_xfer #(.INC_WIDTH(4), .ACC_WIDTH(4)) u_xfer_b1_errors0 (
    .src_clk         (rx0_clock),
    .src_rst         (rx0_rst),
    .src_increment   (b1_increment[0]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (rx0_rst_seen),
    .dst_delta       (count_delta[0][0][3:0]),
    .dst_delta_valid (count_valid[0][0]),
    .dst_accept      (count_accept[0][0])
  );

  // An 11-bit B2 accumulator holds 16 errors a word for a whole transfer round of 69 rx_clk cycles.
  wis_count_xfer #(.INC_WIDTH(8), .ACC_WIDTH(11)) u_xfer_b2_errors0 (
    .src_clk         (rx0_clock),
    .src_rst         (rx0_rst),
    .src_increment   (b2_errors[0]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (rx0_rst_seen),
    .dst_delta       (count_delta[0][1][10:0]),
    .dst_delta_valid (count_valid[0][1]),
    .dst_accept      (count_accept[0][1])
  );

  wis_count_xfer #(.INC_WIDTH(4), .ACC_WIDTH(4)) u_xfer_b3_errors0 (
    .src_clk         (rx0_clock),
    .src_rst         (rx0_rst),
    .src_increment   (b3_increment[0]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (rx0_rst_seen),
    .dst_delta       (count_delta[0][2][3:0]),
    .dst_delta_valid (count_valid[0][2]),
    .dst_accept      (count_accept[0][2])
  );

  wis_count_xfer #(.ACC_WIDTH(4)) u_xfer_pointer_increments0 (
    .src_clk         (rx0_clock),
    .src_rst         (rx0_rst),
    .src_increment   (pointer_increment[0]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (rx0_rst_seen),
    .dst_delta       (count_delta[0][3][3:0]),
    .dst_delta_valid (count_valid[0][3]),
    .dst_accept      (count_accept[0][3])
  );

  wis_count_xfer #(.ACC_WIDTH(4)) u_xfer_pointer_decrements0 (
    .src_clk         (rx0_clock),
    .src_rst         (rx0_rst),
    .src_increment   (pointer_decrement[0]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (rx0_rst_seen),
    .dst_delta       (count_delta[0][4][3:0]),
    .dst_delta_valid (count_valid[0][4]),
    .dst_accept      (count_accept[0][4])
  );

  wis_count_xfer #(.ACC_WIDTH(4)) u_xfer_pointer_new_data0 (
    .src_clk         (rx0_clock),
    .src_rst         (rx0_rst),
    .src_increment   (pointer_new_data[0]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (rx0_rst_seen),
    .dst_delta       (count_delta[0][5][3:0]),
    .dst_delta_valid (count_valid[0][5]),
    .dst_accept      (count_accept[0][5])
  );

  wis_count_xfer #(.ACC_WIDTH(8)) u_xfer_rx_frames_dropped0 (
    .src_clk         (core_clock),
    .src_rst         (core_rst),
    .src_increment   (rx_frame_dropped[0]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (core_rst_seen),
    .dst_delta       (count_delta[0][6][7:0]),
    .dst_delta_valid (count_valid[0][6]),
    .dst_accept      (count_accept[0][6])
  );

  wis_count_xfer #(.ACC_WIDTH(8)) u_xfer_rx_frames_errored0 (
    .src_clk         (core_clock),
    .src_rst         (core_rst),
    .src_increment   (rx_frame_errored[0]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (core_rst_seen),
    .dst_delta       (count_delta[0][7][7:0]),
    .dst_delta_valid (count_valid[0][7]),
    .dst_accept      (count_accept[0][7])
  );

  wis_count_xfer #(.ACC_WIDTH(8)) u_xfer_tx_frames_dropped0 (
    .src_clk         (core_clock),
    .src_rst         (core_rst),
    .src_increment   (tx_frame_dropped[0]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (core_rst_seen),
    .dst_delta       (count_delta[0][8][7:0]),
    .dst_delta_valid (count_valid[0][8]),
    .dst_accept      (count_accept[0][8])
  );

  wis_count_xfer #(.ACC_WIDTH(8)) u_xfer_tx_frames_cut0 (
    .src_clk         (core_clock),
    .src_rst         (core_rst),
    .src_increment   (tx_frame_cut[0]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (core_rst_seen),
    .dst_delta       (count_delta[0][9][7:0]),
    .dst_delta_valid (count_valid[0][9]),
    .dst_accept      (count_accept[0][9])
  );

  wis_count_xfer #(.ACC_WIDTH(8)) u_xfer_rx_fifo_overflows0 (
    .src_clk         (rx0_clock),
    .src_rst         (rx0_rst),
    .src_increment   (rx_overflow[0]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (rx0_rst_seen),
    .dst_delta       (count_delta[0][10][7:0]),
    .dst_delta_valid (count_valid[0][10]),
    .dst_accept      (count_accept[0][10])
  );

  wis_count_xfer #(.ACC_WIDTH(8)) u_xfer_tx_fifo_underflows0 (
    .src_clk         (tx_clock),
    .src_rst         (tx_rst),
    .src_increment   (tx_underflow[0]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (tx_rst_seen),
    .dst_delta       (count_delta[0][11][7:0]),
    .dst_delta_valid (count_valid[0][11]),
    .dst_accept      (count_accept[0][11])
  );

  wis_count_xfer #(.ACC_WIDTH(8)) u_xfer_rx_idles_inserted0 (
    .src_clk         (core_clock),
    .src_rst         (core_rst),
    .src_increment   (rx_idle_inserted[0]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (core_rst_seen),
    .dst_delta       (count_delta[0][12][7:0]),
    .dst_delta_valid (count_valid[0][12]),
    .dst_accept      (count_accept[0][12])
  );

  wis_count_xfer #(.ACC_WIDTH(8)) u_xfer_tx_idles_deleted0 (
    .src_clk         (core_clock),
    .src_rst         (core_rst),
    .src_increment   (tx_idle_deleted[0]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (core_rst_seen),
    .dst_delta       (count_delta[0][13][7:0]),
    .dst_delta_valid (count_valid[0][13]),
    .dst_accept      (count_accept[0][13])
  );

  wis_count_xfer #(.ACC_WIDTH(8)) u_xfer_tx_idles_inserted0 (
    .src_clk         (core_clock),
    .src_rst         (core_rst),
    .src_increment   (tx_idle_inserted[0]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (core_rst_seen),
    .dst_delta       (count_delta[0][14][7:0]),
    .dst_delta_valid (count_valid[0][14]),
    .dst_accept      (count_accept[0][14])
  );

  wis_count_xfer #(.INC_WIDTH(4), .ACC_WIDTH(4)) u_xfer_b1_errors1 (
    .src_clk         (rx1_clock),
    .src_rst         (rx1_rst),
    .src_increment   (b1_increment[1]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (rx1_rst_seen),
    .dst_delta       (count_delta[1][0][3:0]),
    .dst_delta_valid (count_valid[1][0]),
    .dst_accept      (count_accept[1][0])
  );

  wis_count_xfer #(.INC_WIDTH(8), .ACC_WIDTH(11)) u_xfer_b2_errors1 (
    .src_clk         (rx1_clock),
    .src_rst         (rx1_rst),
    .src_increment   (b2_errors[1]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (rx1_rst_seen),
    .dst_delta       (count_delta[1][1][10:0]),
    .dst_delta_valid (count_valid[1][1]),
    .dst_accept      (count_accept[1][1])
  );

  wis_count_xfer #(.INC_WIDTH(4), .ACC_WIDTH(4)) u_xfer_b3_errors1 (
    .src_clk         (rx1_clock),
    .src_rst         (rx1_rst),
    .src_increment   (b3_increment[1]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (rx1_rst_seen),
    .dst_delta       (count_delta[1][2][3:0]),
    .dst_delta_valid (count_valid[1][2]),
    .dst_accept      (count_accept[1][2])
  );

  wis_count_xfer #(.ACC_WIDTH(4)) u_xfer_pointer_increments1 (
    .src_clk         (rx1_clock),
    .src_rst         (rx1_rst),
    .src_increment   (pointer_increment[1]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (rx1_rst_seen),
    .dst_delta       (count_delta[1][3][3:0]),
    .dst_delta_valid (count_valid[1][3]),
    .dst_accept      (count_accept[1][3])
  );

  wis_count_xfer #(.ACC_WIDTH(4)) u_xfer_pointer_decrements1 (
    .src_clk         (rx1_clock),
    .src_rst         (rx1_rst),
    .src_increment   (pointer_decrement[1]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (rx1_rst_seen),
    .dst_delta       (count_delta[1][4][3:0]),
    .dst_delta_valid (count_valid[1][4]),
    .dst_accept      (count_accept[1][4])
  );

  wis_count_xfer #(.ACC_WIDTH(4)) u_xfer_pointer_new_data1 (
    .src_clk         (rx1_clock),
    .src_rst         (rx1_rst),
    .src_increment   (pointer_new_data[1]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (rx1_rst_seen),
    .dst_delta       (count_delta[1][5][3:0]),
    .dst_delta_valid (count_valid[1][5]),
    .dst_accept      (count_accept[1][5])
  );

  wis_count_xfer #(.ACC_WIDTH(8)) u_xfer_rx_frames_dropped1 (
    .src_clk         (core_clock),
    .src_rst         (core_rst),
    .src_increment   (rx_frame_dropped[1]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (core_rst_seen),
    .dst_delta       (count_delta[1][6][7:0]),
    .dst_delta_valid (count_valid[1][6]),
    .dst_accept      (count_accept[1][6])
  );

  wis_count_xfer #(.ACC_WIDTH(8)) u_xfer_rx_frames_errored1 (
    .src_clk         (core_clock),
    .src_rst         (core_rst),
    .src_increment   (rx_frame_errored[1]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (core_rst_seen),
    .dst_delta       (count_delta[1][7][7:0]),
    .dst_delta_valid (count_valid[1][7]),
    .dst_accept      (count_accept[1][7])
  );

  wis_count_xfer #(.ACC_WIDTH(8)) u_xfer_tx_frames_dropped1 (
    .src_clk         (core_clock),
    .src_rst         (core_rst),
    .src_increment   (tx_frame_dropped[1]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (core_rst_seen),
    .dst_delta       (count_delta[1][8][7:0]),
    .dst_delta_valid (count_valid[1][8]),
    .dst_accept      (count_accept[1][8])
  );

  wis_count_xfer #(.ACC_WIDTH(8)) u_xfer_tx_frames_cut1 (
    .src_clk         (core_clock),
    .src_rst         (core_rst),
    .src_increment   (tx_frame_cut[1]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (core_rst_seen),
    .dst_delta       (count_delta[1][9][7:0]),
    .dst_delta_valid (count_valid[1][9]),
    .dst_accept      (count_accept[1][9])
  );

  wis_count_xfer #(.ACC_WIDTH(8)) u_xfer_rx_fifo_overflows1 (
    .src_clk         (rx1_clock),
    .src_rst         (rx1_rst),
    .src_increment   (rx_overflow[1]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (rx1_rst_seen),
    .dst_delta       (count_delta[1][10][7:0]),
    .dst_delta_valid (count_valid[1][10]),
    .dst_accept      (count_accept[1][10])
  );

  wis_count_xfer #(.ACC_WIDTH(8)) u_xfer_tx_fifo_underflows1 (
    .src_clk         (tx_clock),
    .src_rst         (tx_rst),
    .src_increment   (tx_underflow[1]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (tx_rst_seen),
    .dst_delta       (count_delta[1][11][7:0]),
    .dst_delta_valid (count_valid[1][11]),
    .dst_accept      (count_accept[1][11])
  );

  wis_count_xfer #(.ACC_WIDTH(8)) u_xfer_rx_idles_inserted1 (
    .src_clk         (core_clock),
    .src_rst         (core_rst),
    .src_increment   (rx_idle_inserted[1]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (core_rst_seen),
    .dst_delta       (count_delta[1][12][7:0]),
    .dst_delta_valid (count_valid[1][12]),
    .dst_accept      (count_accept[1][12])
  );

  wis_count_xfer #(.ACC_WIDTH(8)) u_xfer_tx_idles_deleted1 (
    .src_clk         (core_clock),
    .src_rst         (core_rst),
    .src_increment   (tx_idle_deleted[1]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (core_rst_seen),
    .dst_delta       (count_delta[1][13][7:0]),
    .dst_delta_valid (count_valid[1][13]),
    .dst_accept      (count_accept[1][13])
  );

  wis_count_xfer #(.ACC_WIDTH(8)) u_xfer_tx_idles_inserted1 (
    .src_clk         (core_clock),
    .src_rst         (core_rst),
    .src_increment   (tx_idle_inserted[1]),
    .dst_clk         (ahb_clock),
    .dst_rst         (count_rst),
    .dst_src_reset   (core_rst_seen),
    .dst_delta       (count_delta[1][14][7:0]),
    .dst_delta_valid (count_valid[1][14]),
    .dst_accept      (count_accept[1][14])
  );

  for (genvar p = 0; p < 2; p++) begin : gen_delta_pad
    assign count_delta[p][0][15:4] = '0;
    assign count_delta[p][1][15:11] = '0;
    assign count_delta[p][2][15:4] = '0;
    assign count_delta[p][3][15:4] = '0;
    assign count_delta[p][4][15:4] = '0;
    assign count_delta[p][5][15:4] = '0;
    for (genvar k = 6; k < 15; k++) begin : gen_counter
      assign count_delta[p][k][15:8] = '0;
    end
  end

  // REGISTER FILE

  wis_regs u_regs (
    .clk             (ahb_clock),
    .rst             (ahb_rst),
    .ahb_hsel        (ahb_hsel),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hready      (ahb_hready),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_irq         (ahb_irq),
    .settling        (ahb_settling),
    .alarm           (alarm),
    .count_valid     (count_valid),
    .count_delta     (count_delta),
    .count_accept    (count_accept),
    .rx_start_fill   (start_fill_ahb),
    .tx_max_blocks   (max_blocks_ahb),
    .tx_admit_blocks (admit_blocks_ahb),
    .tx_target_fill  (target_fill_ahb)
  );

endmodule
