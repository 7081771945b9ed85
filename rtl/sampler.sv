// Crop path from the kept list and the feature tile to the crop output port.
module sampler
  import shad_rroi_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run,
  input  logic [63:0]  feat_tdata,
  input  logic         feat_tvalid,
  input  logic         feat_tlast,
  output logic         feat_tready,
  output logic [63:0]  crop_tdata,
  output logic         crop_tvalid,
  output logic         crop_tlast,
  input  logic         crop_tready,
  input  logic         crop_start,
  input  logic [7:0]   crop_groups,
  input  logic [7:0]   crop_kept_count,
  input  logic [15:0]  crop_gain,
  output logic         crop_done,
  output logic         tile_complete,
  output logic         kept_read,
  output logic [6:0]   kept_read_index,
  input  logic [127:0] kept_read_data
);

  localparam int POS_W = 29;               // Q13.16 pixels
  localparam int FIFO_DEPTH = LANES <= 2 ? 8 : 16;
  localparam int FILL_W = $clog2(FIFO_DEPTH) + 1;
  localparam int QUEUE_DEPTH = 3;

  logic                           tile_free;
  logic                           box_valid;
  logic                           box_take;
  logic [3:0][POS_W-1:0]          box_start_x;
  logic [3:0][POS_W-1:0]          box_start_y;
  logic [POS_W-1:0]               box_step_x;
  logic [POS_W-1:0]               box_step_y;
  logic [POS_W-1:0]               box_wrap_x;
  logic [POS_W-1:0]               box_wrap_y;
  logic                           box_last;
  logic                           bin_valid;
  logic                           bin_take;
  logic [3:0][POS_W-1:0]          bin_x;
  logic [3:0][POS_W-1:0]          bin_y;
  logic                           bin_last_box;
  logic                           bin_last_pass;
  logic [BANKS-1:0]               bank_enable;
  logic [BANKS-1:0][BANK_AW-1:0]  bank_address;
  logic [BANKS-1:0][63:0]         bank_data;
  logic [LANES-1:0]               grant_valid;
  logic [LANES-1:0][3:0][63:0]    lane_taps;
  logic [LANES-1:0][5:0]          lane_fx;
  logic [LANES-1:0][5:0]          lane_fy;
  logic [LANES-1:0]               lane_x_odd;
  logic [LANES-1:0]               lane_y_odd;
  logic [LANES-1:0]               grant_parity;
  logic [LANES-1:0]               grant_last_box;
  logic [LANES-1:0]               result_valid;
  logic [LANES-1:0][7:0][19:0]    result;
  logic [LANES-1:0]               result_parity;
  logic [LANES-1:0]               result_last_box;
  logic                           beat_valid;
  logic [63:0]                    beat_data;
  logic                           beat_last;
  logic [FILL_W-1:0]              fifo_fill;
  logic                           output_empty;
  logic                           pass_issued;
  logic                           arbiter_idle;
  logic                           unused_feat_tlast;

  // The tile closes on its 2,048th beat.
  assign unused_feat_tlast = feat_tlast;

  crop_scheduler #(.POS_W(POS_W)) u_scheduler (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .crop_start      (crop_start),
    .crop_groups     (crop_groups),
    .crop_kept_count (crop_kept_count),
    .crop_done       (crop_done),
    .tile_complete   (tile_complete),
    .tile_free       (tile_free),
    .kept_read       (kept_read),
    .kept_read_index (kept_read_index),
    .kept_read_data  (kept_read_data),
    .box_valid       (box_valid),
    .box_take        (box_take),
    .box_start_x     (box_start_x),
    .box_start_y     (box_start_y),
    .box_step_x      (box_step_x),
    .box_step_y      (box_step_y),
    .box_wrap_x      (box_wrap_x),
    .box_wrap_y      (box_wrap_y),
    .box_last        (box_last),
    .pass_issued     (pass_issued),
    .pipeline_idle   (arbiter_idle && output_empty)
  );

  grid_generator #(.POS_W(POS_W)) u_grid (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .box_valid     (box_valid),
    .box_take      (box_take),
    .box_start_x   (box_start_x),
    .box_start_y   (box_start_y),
    .box_step_x    (box_step_x),
    .box_step_y    (box_step_y),
    .box_wrap_x    (box_wrap_x),
    .box_wrap_y    (box_wrap_y),
    .box_last      (box_last),
    .bin_valid     (bin_valid),
    .bin_take      (bin_take),
    .bin_x         (bin_x),
    .bin_y         (bin_y),
    .bin_last_box  (bin_last_box),
    .bin_last_pass (bin_last_pass)
  );

  feature_tile u_tile (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .run           (run),
    .feat_tdata    (feat_tdata),
    .feat_tvalid   (feat_tvalid),
    .feat_tready   (feat_tready),
    .tile_free     (tile_free),
    .tile_complete (tile_complete),
    .read_enable   (bank_enable),
    .read_address  (bank_address),
    .read_data     (bank_data)
  );

  bank_arbiter #(
    .POS_W      (POS_W),
    .FIFO_DEPTH (FIFO_DEPTH),
    .FILL_W     (FILL_W)
  ) u_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bin_valid     (bin_valid),
    .bin_take      (bin_take),
    .bin_x         (bin_x),
    .bin_y         (bin_y),
    .bin_last_box  (bin_last_box),
    .bin_last_pass (bin_last_pass),
    .bank_enable   (bank_enable),
    .bank_address  (bank_address),
    .bank_data     (bank_data),
    .lane_valid    (grant_valid),
    .lane_taps     (lane_taps),
    .lane_fx       (lane_fx),
    .lane_fy       (lane_fy),
    .lane_x_odd    (lane_x_odd),
    .lane_y_odd    (lane_y_odd),
    .lane_parity   (grant_parity),
    .lane_last_box (grant_last_box),
    .fifo_write    (beat_valid),
    .fifo_fill     (fifo_fill),
    .pass_issued   (pass_issued),
    .idle          (arbiter_idle)
  );

  for (genvar m = 0; m < LANES; m++) begin : lane
    bilinear_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .grant_valid     (grant_valid[m]),
      .taps            (lane_taps[m]),
      .fx              (lane_fx[m]),
      .fy              (lane_fy[m]),
      .x_odd           (lane_x_odd[m]),
      .y_odd           (lane_y_odd[m]),
      .parity          (grant_parity[m]),
      .last_box        (grant_last_box[m]),
      .result_valid    (result_valid[m]),
      .result          (result[m]),
      .result_parity   (result_parity[m]),
      .result_last_box (result_last_box[m])
    );
  end

  bin_accumulator #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_accumulator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .crop_start    (crop_start),
    .crop_gain     (crop_gain),
    .lane_valid    (result_valid),
    .lane_result   (result),
    .lane_parity   (result_parity),
    .lane_last_box (result_last_box),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last)
  );

  crop_output #(
    .DEPTH  (FIFO_DEPTH),
    .FILL_W (FILL_W)
  ) u_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (beat_valid),
    .write_data  (beat_data),
    .write_last  (beat_last),
    .fill        (fifo_fill),
    .empty       (output_empty),
    .crop_tdata  (crop_tdata),
    .crop_tvalid (crop_tvalid),
    .crop_tlast  (crop_tlast),
    .crop_tready (crop_tready)
  );

endmodule
