// Smoke testbench: runs one case through shad_rroi and compares both output streams.
`timescale 1ps / 1ps

module top_smoke_tb;

  localparam int MAX_BOXES = 4096;
  localparam int MAX_FRAMES = 256;
  localparam int MAX_TILE_BEATS = 1 << 15;
  localparam int MAX_KEPT = 4096;
  localparam int MAX_CROPS = 1 << 16;
  localparam int TIMEOUT_CYCLES = 2_000_000;

  // CLOCKS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #500 clk = ~clk;
  always #2565 cfg_clk = ~cfg_clk;

  // DUT
  logic         rst_n = 1'b0;
  logic [127:0] box_tdata = '0;
  logic         box_tvalid = 1'b0;
  logic         box_tlast = 1'b0;
  logic         box_tready;
  logic [63:0]  feat_tdata = '0;
  logic         feat_tvalid = 1'b0;
  logic         feat_tlast = 1'b0;
  logic         feat_tready;
  logic [63:0]  crop_tdata;
  logic         crop_tvalid;
  logic         crop_tlast;
  logic         crop_tready = 1'b0;
  logic [63:0]  kept_tdata;
  logic         kept_tvalid;
  logic         kept_tlast;
  logic         kept_tready = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [31:0]  cfg_rdata;
  logic         cfg_ack;
  logic [15:0]  scan_out;

  shad_rroi dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .box_tdata   (box_tdata),
    .box_tvalid  (box_tvalid),
    .box_tlast   (box_tlast),
    .box_tready  (box_tready),
    .feat_tdata  (feat_tdata),
    .feat_tvalid (feat_tvalid),
    .feat_tlast  (feat_tlast),
    .feat_tready (feat_tready),
    .crop_tdata  (crop_tdata),
    .crop_tvalid (crop_tvalid),
    .crop_tlast  (crop_tlast),
    .crop_tready (crop_tready),
    .kept_tdata  (kept_tdata),
    .kept_tvalid (kept_tvalid),
    .kept_tlast  (kept_tlast),
    .kept_tready (kept_tready),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .cfg_ack     (cfg_ack),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  // CASE FILES
  string        case_dir;
  logic [31:0]  meta [8];
  logic [128:0] boxes [MAX_BOXES];
  logic [31:0]  frames [MAX_FRAMES];
  logic [63:0]  tiles [MAX_TILE_BEATS];
  logic [64:0]  kept_expected [MAX_KEPT];
  logic [64:0]  crop_expected [MAX_CROPS];
  int           box_count;
  int           frame_count;
  int           tile_beats;
  int           kept_count;
  int           crop_count;
  bit           stall;

  initial begin
    if (!$value$plusargs("case=%s", case_dir))
      $fatal(1, "no +case=DIR given");
    stall = $test$plusargs("stall");
    $readmemh({case_dir, "/meta.hex"}, meta);
    box_count = int'(meta[0]);
    frame_count = int'(meta[1]);
    tile_beats = int'(meta[2]) * 2048;
    kept_count = int'(meta[3]);
    crop_count = int'(meta[4]);
    if (box_count > MAX_BOXES || frame_count > MAX_FRAMES || tile_beats > MAX_TILE_BEATS
        || kept_count > MAX_KEPT || crop_count > MAX_CROPS)
      $fatal(1, "case %s is larger than the testbench arrays", case_dir);
    $readmemh({case_dir, "/boxes.hex"}, boxes, 0, box_count - 1);
    $readmemh({case_dir, "/frames.hex"}, frames, 0, frame_count - 1);
    if (tile_beats > 0)
      $readmemh({case_dir, "/tiles.hex"}, tiles, 0, tile_beats - 1);
    $readmemh({case_dir, "/kept.hex"}, kept_expected, 0, kept_count - 1);
    if (crop_count > 0)
      $readmemh({case_dir, "/crops.hex"}, crop_expected, 0, crop_count - 1);
  end

  // REGISTER PORT
  task automatic cfg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(posedge cfg_clk);
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_req <= 1'b1;
    do
      @(posedge cfg_clk);
    while (!cfg_ack);
    read_data = cfg_rdata;
    cfg_req <= 1'b0;
    do
      @(posedge cfg_clk);
    while (cfg_ack);
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'h0, data);
  endtask

  // BOX INPUT
  // A frame's beats are offered only after its settings have been written.
  int  frames_configured = 0;
  int  frames_sent = 0;
  int  box_beat = 0;
  bit  boxes_done;

  assign boxes_done = box_beat == box_count;

  initial begin
    wait (cfg_rst_n && rst_n);
    repeat (10) @(posedge cfg_clk);
    for (int frame = 0; frame < frame_count; frame++) begin
      wait (frames_sent == frame);
      cfg_write(8'h08, {24'h0, frames[frame][7:0]});
      cfg_write(8'h0C, {24'h0, frames[frame][15:8]});
      cfg_write(8'h10, {16'h0, frames[frame][31:16]});
      if (frame == 0)
        cfg_write(8'h00, 32'h1);
      frames_configured = frame + 1;
    end
  end

  always @(posedge clk) begin
    int next_beat;
    int next_frame;
    next_beat = box_beat;
    next_frame = frames_sent;
    if (box_tvalid && box_tready) begin
      next_beat = box_beat + 1;
      if (box_tlast)
        next_frame = frames_sent + 1;
    end
    box_beat <= next_beat;
    frames_sent <= next_frame;
    if (next_beat < box_count && next_frame < frames_configured && !(stall && ($urandom % 3 == 0))) begin
      box_tvalid <= 1'b1;
      {box_tlast, box_tdata} <= boxes[next_beat];
    end else begin
      box_tvalid <= 1'b0;
    end
  end

  // FEATURE INPUT
  int feat_beat = 0;

  always @(posedge clk) begin
    int next_beat;
    next_beat = feat_beat;
    if (feat_tvalid && feat_tready)
      next_beat = feat_beat + 1;
    feat_beat <= next_beat;
    if (rst_n && next_beat < tile_beats && !(stall && ($urandom % 4 == 0))) begin
      feat_tvalid <= 1'b1;
      feat_tdata <= tiles[next_beat];
      feat_tlast <= (next_beat % 2048) == 2047;
    end else begin
      feat_tvalid <= 1'b0;
    end
  end

  // OUTPUT CHECKS
  int kept_seen = 0;
  int crop_seen = 0;
  int kept_errors = 0;
  int crop_errors = 0;

  always @(posedge clk) begin
    kept_tready <= stall ? ($urandom % 3 != 0) : 1'b1;
    crop_tready <= stall ? ($urandom % 5 != 0) : 1'b1;

    if (kept_tvalid && kept_tready) begin
      if (kept_seen >= kept_count || {kept_tlast, kept_tdata} !== kept_expected[kept_seen]) begin
        if (kept_errors < 10)
          $display("kept beat %0d: got %h, expected %h", kept_seen, {kept_tlast, kept_tdata},
                   kept_seen < kept_count ? kept_expected[kept_seen] : 65'h0);
        kept_errors++;
      end
      kept_seen++;
    end

    if (crop_tvalid && crop_tready) begin
      if (crop_seen >= crop_count || {crop_tlast, crop_tdata} !== crop_expected[crop_seen]) begin
        if (crop_errors < 10)
          $display("crop beat %0d: got %h, expected %h", crop_seen, {crop_tlast, crop_tdata},
                   crop_seen < crop_count ? crop_expected[crop_seen] : 65'h0);
        crop_errors++;
      end
      crop_seen++;
    end
  end

  // SEQUENCE
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  initial begin
    logic [31:0] value;
    int cycles;
    repeat (6) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;

    cycles = 0;
    while ((kept_seen < kept_count || crop_seen < crop_count || !boxes_done) && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk);
      cycles++;
    end

    // The last frame can still be waiting for a tile after its last beat.
    value = 32'h0;
    while (value != meta[1] && cycles < TIMEOUT_CYCLES) begin
      cfg_read(8'h18, value);
      cycles += 26;
    end
    repeat (2000) @(posedge clk);

    check("kept stream", kept_seen == kept_count && kept_errors == 0);
    check("crop stream", crop_seen == crop_count && crop_errors == 0);
    cfg_read(8'h18, value);
    check("FRAMES", value == meta[1]);
    cfg_read(8'h04, value);
    check("STATUS idle", value[1:0] == 2'b00);
    cfg_read(8'h3C, value);
    check("ID", value == 32'h5352_0100);

    $display("top_smoke %s: kept %0d/%0d, crop %0d/%0d beats in %0d cycles", case_dir,
             kept_seen, kept_count, crop_seen, crop_count, cycles);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "top smoke test failed");
    $finish;
  end

endmodule
