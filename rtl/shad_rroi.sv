// Shad-RROI top level: rotated-region suppression and crop engine.
module shad_rroi
  import shad_rroi_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] box_tdata,
  input  logic         box_tvalid,
  input  logic         box_tlast,
  output logic         box_tready,

  input  logic [63:0]  feat_tdata,
  input  logic         feat_tvalid,
  input  logic         feat_tlast,
  output logic         feat_tready,

  output logic [63:0]  crop_tdata,
  output logic         crop_tvalid,
  output logic         crop_tlast,
  input  logic         crop_tready,

  output logic [63:0]  kept_tdata,
  output logic         kept_tvalid,
  output logic         kept_tlast,
  input  logic         kept_tready,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_ack,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic cfg_side_rst_n;
  logic handshake_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_pin_n  (cfg_rst_n),
    .rst_sync_n (cfg_side_rst_n)
  );

  reset_sync u_handshake_reset (
    .clk        (clk),
    .rst_pin_n  (cfg_rst_n),
    .rst_sync_n (handshake_rst_n)
  );

  // REGISTER PORT
  logic        request;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic        acknowledge;
  logic [31:0] read_hold;

  cfg_port u_cfg (
    .cfg_clk        (cfg_clk),
    .rst_n          (cfg_side_rst_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_ack        (cfg_ack),
    .request        (request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .acknowledge    (acknowledge),
    .read_hold      (read_hold)
  );

  logic        run;
  logic [7:0]  threshold_setting;
  logic [7:0]  groups_setting;
  logic [15:0] gain_setting;
  logic        frame_busy;
  logic        crop_phase;
  logic        tile_complete;
  logic [7:0]  kept_count;
  logic        frame_release;

  reg_file u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .handshake_rst_n (handshake_rst_n),
    .scan_en         (scan_en),
    .request         (request),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .acknowledge     (acknowledge),
    .read_hold       (read_hold),
    .run             (run),
    .threshold       (threshold_setting),
    .groups          (groups_setting),
    .gain            (gain_setting),
    .frame_busy      (frame_busy),
    .crop_phase      (crop_phase),
    .tile_complete   (tile_complete),
    .kept_count      (kept_count),
    .frame_done      (frame_release)
  );

  // DECODER
  logic         frame_first;
  logic         next_valid;
  logic [127:0] next_box;
  logic [11:0]  next_score;
  logic         next_last;
  logic         next_ready;

  box_decoder u_decoder (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .run           (run),
    .box_tdata     (box_tdata),
    .box_tvalid    (box_tvalid),
    .box_tlast     (box_tlast),
    .box_tready    (box_tready),
    .frame_release (frame_release),
    .frame_first   (frame_first),
    .cand_valid    (next_valid),
    .cand_box      (next_box),
    .cand_score    (next_score),
    .cand_last     (next_last),
    .cand_ready    (next_ready)
  );

  // SUPPRESSION
  logic         pair_valid;
  logic [3:0]   pair_tag;
  logic [127:0] cand_box;
  logic [7:0]   threshold;
  logic         decision_valid;
  logic         decision_suppress;
  logic [3:0]   decision_tag;
  logic         ram_enable;
  logic         ram_write;
  logic [6:0]   ram_address;
  logic         crop_start;
  logic [7:0]   crop_groups;
  logic [7:0]   crop_kept_count;
  logic [15:0]  crop_gain;
  logic         crop_done;

  nms_scheduler u_nms (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .threshold_setting (threshold_setting),
    .groups_setting    (groups_setting),
    .gain_setting      (gain_setting),
    .frame_first       (frame_first),
    .frame_release     (frame_release),
    .next_valid        (next_valid),
    .next_box          (next_box),
    .next_score        (next_score),
    .next_last         (next_last),
    .next_ready        (next_ready),
    .pair_valid        (pair_valid),
    .pair_tag          (pair_tag),
    .cand_box          (cand_box),
    .threshold         (threshold),
    .decision_valid    (decision_valid),
    .decision_suppress (decision_suppress),
    .decision_tag      (decision_tag),
    .ram_enable        (ram_enable),
    .ram_write         (ram_write),
    .ram_address       (ram_address),
    .kept_tdata        (kept_tdata),
    .kept_tvalid       (kept_tvalid),
    .kept_tlast        (kept_tlast),
    .kept_tready       (kept_tready),
    .crop_start        (crop_start),
    .crop_groups       (crop_groups),
    .crop_kept_count   (crop_kept_count),
    .crop_gain         (crop_gain),
    .crop_done         (crop_done),
    .frame_busy        (frame_busy),
    .crop_phase        (crop_phase),
    .kept_count        (kept_count)
  );

  // KEPT LIST
  logic         kept_read;
  logic [6:0]   kept_read_index;
  logic [127:0] kept_read_data;

  kept_list u_kept (
    .clk            (clk),
    .scan_en        (scan_en),
    .nms_enable     (ram_enable),
    .nms_write      (ram_write),
    .nms_address    (ram_address),
    .nms_write_data (cand_box),
    .crop_read      (kept_read),
    .crop_address   (kept_read_index),
    .read_data      (kept_read_data)
  );

  iou_unit u_iou (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .pair_valid        (pair_valid),
    .pair_tag          (pair_tag),
    .cand_box          (cand_box),
    .threshold         (threshold),
    .kept_box          (kept_read_data),
    .decision_valid    (decision_valid),
    .decision_suppress (decision_suppress),
    .decision_tag      (decision_tag)
  );

  // CROP
  sampler u_sampler (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .run             (run),
    .feat_tdata      (feat_tdata),
    .feat_tvalid     (feat_tvalid),
    .feat_tlast      (feat_tlast),
    .feat_tready     (feat_tready),
    .crop_tdata      (crop_tdata),
    .crop_tvalid     (crop_tvalid),
    .crop_tlast      (crop_tlast),
    .crop_tready     (crop_tready),
    .crop_start      (crop_start),
    .crop_groups     (crop_groups),
    .crop_kept_count (crop_kept_count),
    .crop_gain       (crop_gain),
    .crop_done       (crop_done),
    .tile_complete   (tile_complete),
    .kept_read       (kept_read),
    .kept_read_index (kept_read_index),
    .kept_read_data  (kept_read_data)
  );

  // SCAN
  // The chains are stitched after synthesis, so the ports are placeholders here.
  logic [15:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 16'h0000;

endmodule
