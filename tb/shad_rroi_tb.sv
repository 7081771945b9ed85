`timescale 1ns/1ps

module shad_rroi_tb;

  // SIZES
  localparam int TILE_BEATS     = 2048;
  localparam int BIN_BEATS      = 49;
  localparam int KEPT_CAPACITY  = 128;
  localparam int MAX_BOX_BEATS  = 16384;
  localparam int MAX_FRAMES     = 256;
  localparam int MAX_TILE_BEATS = 64 * TILE_BEATS;
  localparam int MAX_KEPT_BEATS = 16384;
  localparam int MAX_CROP_BEATS = 1 << 19;
  localparam int ERROR_LIMIT    = 20;
  localparam int IDLE_LIMIT     = 50000;       // clk cycles with no transfer and no acknowledge
  localparam longint CYCLE_LIMIT = 64'd20_000_000;

  // REGISTER MAP
  localparam logic [7:0] ADDR_CTRL      = 8'h00;
  localparam logic [7:0] ADDR_STATUS    = 8'h04;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h08;
  localparam logic [7:0] ADDR_GROUPS    = 8'h0C;
  localparam logic [7:0] ADDR_GAIN      = 8'h10;
  localparam logic [7:0] ADDR_CONFIG    = 8'h14;
  localparam logic [7:0] ADDR_FRAMES    = 8'h18;
  localparam logic [7:0] ADDR_ID        = 8'h3C;

  localparam logic [31:0] ID_VALUE        = 32'h5352_0100;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0080;
  localparam logic [31:0] GROUPS_RESET    = 32'h0000_0001;
  localparam logic [31:0] GAIN_RESET      = 32'h0000_0100;

  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_RANDOM = 2;

  localparam int RESET_CORE = 0;
  localparam int RESET_CFG  = 1;
  localparam int RESET_BOTH = 2;

  // CLOCKS
  real  period_ns = 1.0;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      /* verilator lint_off ZERODLY */
      #(period_ns / 2.0) clk = ~clk;
      /* verilator lint_on ZERODLY */
    end
  end

  // 200 MHz with a phase that never lines up with clk
  initial begin
    #1.37;
    forever begin
      cfg_clk = 1'b1;
      #2.5;
      cfg_clk = 1'b0;
      #2.5;
    end
  end

  // PORTS
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;

  logic [127:0] box_tdata = '0;
  logic         box_tvalid = 1'b0;
  logic         box_tlast = 1'b0;
  wire          box_tready;

  logic [63:0]  feat_tdata = '0;
  logic         feat_tvalid = 1'b0;
  logic         feat_tlast = 1'b0;
  wire          feat_tready;

  wire  [63:0]  crop_tdata;
  wire          crop_tvalid;
  wire          crop_tlast;
  logic         crop_tready = 1'b0;

  wire  [63:0]  kept_tdata;
  wire          kept_tvalid;
  wire          kept_tlast;
  logic         kept_tready = 1'b0;

  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = 8'h00;
  logic [31:0]  cfg_wdata = 32'h0;
  wire  [31:0]  cfg_rdata;
  wire          cfg_ack;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'h0;
  wire  [15:0]  scan_out;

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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN OPTIONS
  string test_name = "workload";
  string cases_dir = "tests/cases";
  int    seed = 1;
  bit    backpressure = 1'b0;

  // ERRORS AND SUMMARY
  int errors = 0;
  int kept_checked = 0;
  int crops_checked = 0;
  int boxes_sent = 0;
  int features_sent = 0;
  int resets_applied = 0;

  function automatic string now_ns();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH FAIL: %s (at %s)", message, now_ns());
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL: stopping %s after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %s: %s", test_name, message);
  endfunction

  function automatic void report_and_finish();
    $display("SUMMARY %s seed %0d: kept beats %0d, crop beats %0d, box beats %0d, feature beats %0d, register accesses %0d, resets %0d",
             test_name, seed, kept_checked, crops_checked, boxes_sent, features_sent, cfg_accesses, resets_applied);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s ended with %0d errors", test_name, errors);
    $finish;
  endfunction

  // RANDOM NUMBERS
  // A private generator keeps every run repeatable whatever the simulator does to $urandom.
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  // CASE DATA
  logic [31:0]  meta [0:7];
  logic [128:0] box_mem [0:MAX_BOX_BEATS-1];
  logic [31:0]  frame_mem [0:MAX_FRAMES-1];
  logic [63:0]  tile_mem [0:MAX_TILE_BEATS-1];
  logic [64:0]  kept_mem [0:MAX_KEPT_BEATS-1];
  logic [64:0]  crop_mem [0:MAX_CROP_BEATS-1];

  string case_name = "";
  int box_total = 0;
  int frame_total = 0;
  int tile_total = 0;
  int kept_total = 0;
  int crop_total = 0;

  int box_frame [MAX_BOX_BEATS];
  int frame_box_first [MAX_FRAMES];
  int frame_box_count [MAX_FRAMES];
  int frame_kept_start [MAX_FRAMES];
  int frame_kept_end [MAX_FRAMES];
  int frame_kept_boxes [MAX_FRAMES];
  int frame_crop_start [MAX_FRAMES];
  int frame_crop_end [MAX_FRAMES];
  int frame_tile_start [MAX_FRAMES];
  int frame_tile_end [MAX_FRAMES];
  logic [7:0]  frame_threshold [MAX_FRAMES];
  logic [7:0]  frame_groups [MAX_FRAMES];
  logic [15:0] frame_gain [MAX_FRAMES];

  // $finish takes effect at the end of the time step, so the caller is parked until then.
  task automatic case_error(string message);
    $display("BENCH FAIL: case %s: %s", case_name, message);
    errors++;
    report_and_finish();
    #1;
  endtask

  task automatic load_case(string name);
    string dir;
    int frame;
    int start;
    int tiles;
    int crops;
    int beats;

    case_name = name;
    dir = {cases_dir, "/", name};
    foreach (meta[i]) meta[i] = '1;
    $readmemh({dir, "/meta.hex"}, meta);
    if (meta[0] === '1 || meta[1] === '1)
      case_error($sformatf("cannot read %s/meta.hex", dir));

    box_total = int'(meta[0]);
    frame_total = int'(meta[1]);
    tile_total = int'(meta[2]);
    kept_total = int'(meta[3]);
    crop_total = int'(meta[4]);
    if (box_total < 1 || box_total > MAX_BOX_BEATS) case_error($sformatf("%0d box beats", box_total));
    if (frame_total < 1 || frame_total > MAX_FRAMES - 1) case_error($sformatf("%0d frames", frame_total));
    if (tile_total * TILE_BEATS > MAX_TILE_BEATS) case_error($sformatf("%0d tiles", tile_total));
    if (kept_total < 2 || kept_total > MAX_KEPT_BEATS) case_error($sformatf("%0d kept beats", kept_total));
    if (crop_total > MAX_CROP_BEATS) case_error($sformatf("%0d crop beats", crop_total));

    // Each file's last line is preset so that a short file shows up.
    box_mem[box_total - 1] = '1;
    $readmemh({dir, "/boxes.hex"}, box_mem, 0, box_total - 1);
    frame_mem[frame_total - 1] = '1;
    $readmemh({dir, "/frames.hex"}, frame_mem, 0, frame_total - 1);
    kept_mem[kept_total - 1] = '1;
    $readmemh({dir, "/kept.hex"}, kept_mem, 0, kept_total - 1);
    if (tile_total > 0) begin
      tile_mem[tile_total * TILE_BEATS - 1] = '1;
      $readmemh({dir, "/tiles.hex"}, tile_mem, 0, tile_total * TILE_BEATS - 1);
      if (tile_mem[tile_total * TILE_BEATS - 1] === '1) case_error("tiles.hex is short");
    end
    if (crop_total > 0) begin
      crop_mem[crop_total - 1] = '1;
      $readmemh({dir, "/crops.hex"}, crop_mem, 0, crop_total - 1);
      if (crop_mem[crop_total - 1] === '1) case_error("crops.hex is short");
    end
    if (box_mem[box_total - 1] === '1) case_error("boxes.hex is short");
    if (frame_mem[frame_total - 1] === '1) case_error("frames.hex is short");
    if (kept_mem[kept_total - 1] === '1) case_error("kept.hex is short");

    // frames of the box stream
    frame = 0;
    start = 0;
    for (int i = 0; i < box_total; i++) begin
      if (frame >= frame_total) case_error("boxes.hex has more frames than meta.hex");
      box_frame[i] = frame;
      if (box_mem[i][128]) begin
        frame_box_first[frame] = start;
        frame_box_count[frame] = i - start + 1;
        frame++;
        start = i + 1;
      end
    end
    if (frame != frame_total || start != box_total)
      case_error($sformatf("boxes.hex closes %0d frames, meta.hex gives %0d", frame, frame_total));

    // kept lists and end records
    frame = 0;
    start = 0;
    for (int i = 0; i < kept_total; i++) begin
      if (kept_mem[i][64]) begin
        if (frame >= frame_total) case_error("kept.hex has more end records than frames");
        frame_kept_start[frame] = start;
        frame_kept_end[frame] = i + 1;
        frame_kept_boxes[frame] = int'(kept_mem[i][27:20]);
        beats = i + 1 - start;
        if (beats != 2 * frame_kept_boxes[frame] + 2 || kept_mem[i][63] !== 1'b1)
          case_error($sformatf("frame %0d: %0d kept beats for an end record of %0d boxes",
                               frame, beats, frame_kept_boxes[frame]));
        frame++;
        start = i + 1;
      end
    end
    if (frame != frame_total || start != kept_total)
      case_error($sformatf("kept.hex closes %0d frames, meta.hex gives %0d", frame, frame_total));

    // crop passes and tiles
    tiles = 0;
    crops = 0;
    for (int f = 0; f < frame_total; f++) begin
      frame_threshold[f] = frame_mem[f][7:0];
      frame_groups[f] = frame_mem[f][15:8];
      frame_gain[f] = frame_mem[f][31:16];
      frame_tile_start[f] = tiles;
      frame_crop_start[f] = crops;
      tiles += int'(frame_groups[f]);
      crops += frame_kept_boxes[f] * BIN_BEATS * int'(frame_groups[f]);
      frame_tile_end[f] = tiles;
      frame_crop_end[f] = crops;
    end
    if (tiles != tile_total) case_error($sformatf("frames.hex needs %0d tiles, meta.hex gives %0d", tiles, tile_total));
    if (crops != crop_total) case_error($sformatf("kept.hex and frames.hex give %0d crop beats, meta.hex %0d", crops, crop_total));
    if (int'(meta[5]) != frame_kept_boxes[0] || int'(meta[6]) != int'(frame_groups[0]))
      case_error("meta.hex frame 0 fields disagree with kept.hex or frames.hex");
    for (int i = 0; i < crop_total; i++)
      if (crop_mem[i][64] !== (i % BIN_BEATS == BIN_BEATS - 1))
        case_error($sformatf("crops.hex beat %0d has a misplaced tlast", i));

    note($sformatf("case %s: %0d frames, %0d box beats, %0d tiles, %0d kept beats, %0d crop beats",
                   name, frame_total, box_total, tile_total, kept_total, crop_total));
  endtask

  // SEQUENCE STATE
  // A sequence is frames 0 to seq_last_frame of the case, started after a reset or at power-on.
  int seq_last_frame = 0;
  int seq_kept_total = 0;
  int seq_crop_total = 0;
  int seq_feat_total = 0;

  int kept_seen = 0;
  int crop_seen = 0;
  int box_seen = 0;
  int feat_seen = 0;
  int kept_frame = 0;
  int crop_frame = 0;
  int frame_started = -1;
  int frame_closed = -1;
  int frame_armed = -1;
  int box_offered_index = 0;

  bit traffic_stop = 1'b0;
  bit programmer_hold = 1'b0;
  bit box_driver_busy = 1'b0;
  bit feat_driver_busy = 1'b0;
  bit programmer_busy = 1'b0;
  bit input_gaps = 1'b0;
  bit scramble_last = 1'b0;
  int crop_ready_mode = READY_HIGH;
  int kept_ready_mode = READY_HIGH;

  // workload timing
  longint first_box_cycle = -1;
  longint end_record_cycle = -1;
  longint pass_end_cycle = -1;
  longint frame_end_cycle = -1;

  // CORE RESET AND RUN TRACKING
  longint  cycle = 0;
  int      reset_low_edges = 0;
  bit      checks_on = 1'b0;
  bit      core_quiet = 1'b0;          // readies and valids must be low
  bit      run_allowed = 1'b0;         // RUN may be 1
  bit      run_confirmed = 1'b0;       // RUN is certainly 1
  realtime core_reset_fall_time = 0.0;
  realtime core_reset_e4_time = 0.0;
  realtime core_reset_release_time = -1000.0;
  int      frames_done = 0;            // frames completed since the last core reset
  int      idle_cycles = 0;
  int      cfg_events = 0;
  int      cfg_events_seen = 0;

  logic        kept_hold = 1'b0;
  logic        crop_hold = 1'b0;
  logic [64:0] kept_previous = '0;
  logic [64:0] crop_previous = '0;

  // CLOCK-DOMAIN MONITOR
  function automatic void check_kept_beat();
    logic [64:0] seen;
    logic [64:0] expected;
    int frame;

    seen = {kept_tlast, kept_tdata};
    if (kept_seen >= seq_kept_total) begin
      fail($sformatf("extra kept beat %0d (only %0d expected): last=%0d data=%016h",
                     kept_seen, seq_kept_total, seen[64], seen[63:0]));
      kept_seen++;
      return;
    end
    while (kept_frame < seq_last_frame && kept_seen >= frame_kept_end[kept_frame]) kept_frame++;
    frame = kept_frame;
    expected = kept_mem[kept_seen];
    if (frame > frame_started)
      fail($sformatf("kept beat %0d of frame %0d sent before that frame's first box beat was accepted",
                     kept_seen, frame));
    if (seen !== expected)
      fail($sformatf("kept beat %0d (frame %0d, beat %0d): expected last=%0d data=%016h, seen last=%0d data=%016h",
                     kept_seen, frame, kept_seen - frame_kept_start[frame],
                     expected[64], expected[63:0], seen[64], seen[63:0]));
    if (seen[64] && frame == 0) end_record_cycle = cycle;
    kept_seen++;
    kept_checked++;
  endfunction

  function automatic void check_crop_beat();
    logic [64:0] seen;
    logic [64:0] expected;
    int frame;
    int local_beat;
    int boxes;
    int pass;
    int box;
    int bin;

    seen = {crop_tlast, crop_tdata};
    if (crop_seen >= seq_crop_total) begin
      fail($sformatf("extra crop beat %0d (only %0d expected): last=%0d data=%016h",
                     crop_seen, seq_crop_total, seen[64], seen[63:0]));
      crop_seen++;
      return;
    end
    while (crop_frame < seq_last_frame && crop_seen >= frame_crop_end[crop_frame]) crop_frame++;
    frame = crop_frame;
    boxes = frame_kept_boxes[frame];
    local_beat = crop_seen - frame_crop_start[frame];
    pass = local_beat / (boxes * BIN_BEATS);
    box = (local_beat % (boxes * BIN_BEATS)) / BIN_BEATS;
    bin = local_beat % BIN_BEATS;
    expected = crop_mem[crop_seen];
    if (frame > frame_started)
      fail($sformatf("crop beat %0d of frame %0d sent before that frame's first box beat was accepted",
                     crop_seen, frame));
    if (feat_seen < (frame_tile_start[frame] + pass + 1) * TILE_BEATS)
      fail($sformatf("crop beat %0d (frame %0d pass %0d) sent with only %0d feature beats accepted, its tile ends at beat %0d",
                     crop_seen, frame, pass, feat_seen, (frame_tile_start[frame] + pass + 1) * TILE_BEATS));
    if (seen !== expected)
      fail($sformatf("crop beat %0d (frame %0d pass %0d box %0d bin %0d): expected last=%0d data=%016h, seen last=%0d data=%016h",
                     crop_seen, frame, pass, box, bin, expected[64], expected[63:0], seen[64], seen[63:0]));
    if (frame == 0 && local_beat == boxes * BIN_BEATS - 1) pass_end_cycle = cycle;
    if (frame == 0 && crop_seen == frame_crop_end[0] - 1) frame_end_cycle = cycle;
    crop_seen++;
    crops_checked++;
  endfunction

  function automatic void accept_box_beat();
    int index;
    int frame;

    index = box_offered_index;
    frame = box_frame[index];
    if (index == frame_box_first[frame]) begin
      if (frame > 0 && frame_closed != frame - 1)
        fail($sformatf("box beat %0d (first of frame %0d) accepted before frame %0d was closed", index, frame, frame - 1));
      if (frame_armed < frame)
        fail($sformatf("bench error: frame %0d started before its registers were written", frame));
      frame_started = frame;
      if (frame == 0) first_box_cycle = cycle;
    end else if (frame != frame_started) begin
      fail($sformatf("box beat %0d of frame %0d accepted while frame %0d is current", index, frame, frame_started));
    end
    if (box_mem[index][128]) frame_closed = frame;
    box_seen++;
    boxes_sent++;
  endfunction

  always @(posedge clk) begin
    int held_tiles;
    bit moved;

    cycle++;

    // edges since rst_n was sampled low
    if (!rst_n) begin
      reset_low_edges++;
      if (reset_low_edges == 4) begin
        core_quiet = 1'b1;
        run_allowed = 1'b0;
        run_confirmed = 1'b0;
        core_reset_e4_time = $realtime;
        core_reset_release_time = 1.0e12;
        frames_done = 0;
        checks_on = 1'b1;
      end
    end else if (reset_low_edges > 0) begin
      reset_low_edges = 0;
      core_reset_release_time = $realtime;
    end

    if (checks_on) begin
      // stream interfaces held low by a core reset
      if (core_quiet) begin
        if (box_tready) fail("box_tready high during or after a core reset, before RUN was set again");
        if (feat_tready) fail("feat_tready high during or after a core reset, before RUN was set again");
        if (kept_tvalid) fail("kept_tvalid high during or after a core reset, before any new box beat");
        if (crop_tvalid) fail("crop_tvalid high during or after a core reset, before any new box beat");
      end

      if (!run_allowed && !core_quiet) begin
        if (box_tready) fail("box_tready high while RUN is 0");
        if (feat_tready) fail("feat_tready high while RUN is 0");
      end
      if (run_confirmed && reset_low_edges == 0 && feat_seen % TILE_BEATS != 0 && !feat_tready)
        fail($sformatf("feat_tready low in the middle of a tile (%0d beats accepted) while RUN is 1", feat_seen));

      // output beats held while stalled
      if (reset_low_edges == 0 && !core_quiet) begin
        if (kept_hold) begin
          if (!kept_tvalid)
            fail($sformatf("kept_tvalid fell before kept beat %0d was accepted", kept_seen));
          else if ({kept_tlast, kept_tdata} !== kept_previous)
            fail($sformatf("kept beat %0d changed while stalled: was last=%0d data=%016h, now last=%0d data=%016h",
                           kept_seen, kept_previous[64], kept_previous[63:0], kept_tlast, kept_tdata));
        end
        if (crop_hold) begin
          if (!crop_tvalid)
            fail($sformatf("crop_tvalid fell before crop beat %0d was accepted", crop_seen));
          else if ({crop_tlast, crop_tdata} !== crop_previous)
            fail($sformatf("crop beat %0d changed while stalled: was last=%0d data=%016h, now last=%0d data=%016h",
                           crop_seen, crop_previous[64], crop_previous[63:0], crop_tlast, crop_tdata));
        end
      end

      // closed frame holds off the next
      if (box_tready && frame_closed >= 0 && frame_closed == frame_started &&
          (kept_seen < frame_kept_end[frame_closed] || crop_seen < frame_crop_end[frame_closed]))
        fail($sformatf("box_tready high after frame %0d closed, with %0d of %0d kept beats and %0d of %0d crop beats sent",
                       frame_closed, kept_seen, frame_kept_end[frame_closed], crop_seen, frame_crop_end[frame_closed]));

      moved = 1'b0;
      if (crop_tvalid && crop_tready) begin
        check_crop_beat();
        moved = 1'b1;
      end
      if (kept_tvalid && kept_tready) begin
        check_kept_beat();
        moved = 1'b1;
      end
      if (box_tvalid && box_tready) begin
        accept_box_beat();
        moved = 1'b1;
      end
      if (feat_tvalid && feat_tready) begin
        feat_seen++;
        features_sent++;
        moved = 1'b1;
      end

      // The single tile buffer lets at most one tile run ahead of the current frame's passes.
      held_tiles = (frame_started < 0) ? 1 : frame_tile_end[frame_started] + 1;
      if (feat_seen > held_tiles * TILE_BEATS)
        fail($sformatf("feature beat %0d accepted with frame %0d current, more than one tile ahead of its passes",
                       feat_seen - 1, frame_started));

      // watchdog
      if (moved || cfg_events != cfg_events_seen) idle_cycles = 0;
      else idle_cycles++;
      cfg_events_seen = cfg_events;
      if (idle_cycles == IDLE_LIMIT) begin
        fail($sformatf("no progress for %0d cycles: kept %0d of %0d, crop %0d of %0d, box %0d, feature %0d of %0d, frame %0d started, %0d closed",
                       IDLE_LIMIT, kept_seen, seq_kept_total, crop_seen, seq_crop_total, box_seen, feat_seen,
                       seq_feat_total, frame_started, frame_closed));
        report_and_finish();
      end
    end
    if (cycle == CYCLE_LIMIT) begin
      fail("cycle limit reached");
      report_and_finish();
    end

    kept_hold = kept_tvalid && !kept_tready;
    crop_hold = crop_tvalid && !crop_tready;
    kept_previous = {kept_tlast, kept_tdata};
    crop_previous = {crop_tlast, crop_tdata};
  end

  // OUTPUT READIES
  int crop_stall = 0;
  int kept_stall = 0;

  always @(posedge clk) begin
    case (crop_ready_mode)
      READY_LOW: crop_tready <= 1'b0;
      READY_HIGH: crop_tready <= 1'b1;
      default: begin
        if (crop_stall > 0) begin
          crop_stall--;
          crop_tready <= 1'b0;
        end else if (pick(0, 999) < 3) begin
          crop_stall = pick(100, 700);
          crop_tready <= 1'b0;
        end else begin
          crop_tready <= pick(0, 9) < 6;
        end
      end
    endcase
    case (kept_ready_mode)
      READY_LOW: kept_tready <= 1'b0;
      READY_HIGH: kept_tready <= 1'b1;
      default: begin
        if (kept_stall > 0) begin
          kept_stall--;
          kept_tready <= 1'b0;
        end else if (pick(0, 999) < 3) begin
          kept_stall = pick(100, 700);
          kept_tready <= 1'b0;
        end else begin
          kept_tready <= pick(0, 9) < 5;
        end
      end
    endcase
  end

  // INPUT DRIVERS
  function automatic int input_gap();
    int draw;
    if (!input_gaps) return 0;
    draw = pick(0, 999);
    if (draw < 2) return pick(50, 300);
    if (draw < 300) return pick(1, 4);
    return 0;
  endfunction

  // Inputs change a quarter period after the edge and are sampled at the edge. A bench process's
  // non-blocking write at the edge itself can reach the flops in the same edge under this simulator.
  real drive_skew = 0.25;

  task automatic drive_point();
    @(posedge clk);
    #(drive_skew);
  endtask

  // Box beats first_index to end_index - 1; a frame's first beat waits for its registers.
  task automatic drive_boxes(int first_index, int end_index);
    int frame;
    int gap;
    box_driver_busy = 1'b1;
    drive_point();
    for (int i = first_index; i < end_index && !traffic_stop; i++) begin
      frame = box_frame[i];
      gap = (i == first_index) ? 0 : input_gap();
      if (gap > 0 || (i == frame_box_first[frame] && frame_armed < frame)) box_tvalid = 1'b0;
      for (; gap > 0 && !traffic_stop; gap--) drive_point();
      if (i == frame_box_first[frame])
        while (frame_armed < frame && !traffic_stop) drive_point();
      if (traffic_stop) break;
      box_tdata = box_mem[i][127:0];
      box_tlast = box_mem[i][128];
      box_offered_index = i;
      box_tvalid = 1'b1;
      do @(posedge clk); while (!box_tready && !traffic_stop);
      #(drive_skew);
    end
    box_tvalid = 1'b0;
    box_driver_busy = 1'b0;
  endtask

  task automatic drive_tiles(int first_beat, int end_beat);
    int gap;
    feat_driver_busy = 1'b1;
    drive_point();
    for (int i = first_beat; i < end_beat && !traffic_stop; i++) begin
      gap = (i == first_beat) ? 0 : input_gap();
      if (gap > 0) feat_tvalid = 1'b0;
      for (; gap > 0 && !traffic_stop; gap--) drive_point();
      if (traffic_stop) break;
      feat_tdata = tile_mem[i];
      // feat_tlast carries no meaning, so with gaps on it is driven at random
      feat_tlast = input_gaps ? next_random() % 7 == 0 : i % TILE_BEATS == TILE_BEATS - 1;
      feat_tvalid = 1'b1;
      do @(posedge clk); while (!feat_tready && !traffic_stop);
      #(drive_skew);
    end
    feat_tvalid = 1'b0;
    feat_driver_busy = 1'b0;
  endtask

  // REGISTER PORT
  localparam real CFG_SKEW = 0.5;

  bit          cfg_lock = 1'b0;
  realtime     cfg_idle_edge = -1.0;    // edge at which the last access saw cfg_ack low
  realtime     cfg_req_time = 0.0;
  realtime     cfg_ack_time = 0.0;
  int          cfg_accesses = 0;
  int          cfg_back_to_back = 0;
  logic [31:0] shadow_ctrl = 32'h0;
  logic [31:0] shadow_threshold = THRESHOLD_RESET;
  logic [31:0] shadow_groups = GROUPS_RESET;
  logic [31:0] shadow_gain = GAIN_RESET;

  // The requester belongs to the register-port domain, so cfg_rst_n cuts its access short.
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit served);
    served = 1'b0;
    read_data = '0;
    while (cfg_lock) @(posedge cfg_clk);
    cfg_lock = 1'b1;
    if ($realtime != cfg_idle_edge) @(posedge cfg_clk);
    while (!cfg_rst_n || cfg_ack) @(posedge cfg_clk);
    if ($realtime == cfg_idle_edge) cfg_back_to_back++;

    #(CFG_SKEW);
    cfg_addr = address;
    cfg_we = write;
    cfg_wdata = data;
    cfg_req = 1'b1;
    cfg_req_time = $realtime;
    cfg_accesses++;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) break;
      if (cfg_ack) begin
        served = 1'b1;
        cfg_ack_time = $realtime;
        read_data = cfg_rdata;
        break;
      end
    end
    if (served && write && read_data !== 32'h0)
      fail($sformatf("cfg_rdata 0x%08h after a write to 0x%02h, expected 0", read_data, address));

    // address and data are free once acknowledged, so they get junk
    #(CFG_SKEW);
    cfg_req = 1'b0;
    cfg_addr = 8'(next_random());
    cfg_wdata = next_random();
    cfg_we = next_random() % 2 == 1;
    if (!served) begin
      cfg_idle_edge = -1.0;
      cfg_lock = 1'b0;
      return;
    end

    do @(posedge cfg_clk); while (cfg_ack && cfg_rst_n);
    cfg_idle_edge = cfg_rst_n ? $realtime : -1.0;
    cfg_lock = 1'b0;
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit served;
    if (address == ADDR_CTRL) begin
      if (data[0]) begin
        run_allowed = 1'b1;
        core_quiet = 1'b0;
      end else begin
        run_confirmed = 1'b0;
      end
    end
    do cfg_access(1'b1, address, data, unused, served); while (!served);
    case (address)
      ADDR_CTRL: begin
        shadow_ctrl = data & 32'h1;
        if (data[0]) run_confirmed = 1'b1;
        else run_allowed = 1'b0;
      end
      ADDR_THRESHOLD: shadow_threshold = data & 32'hFF;
      ADDR_GROUPS: shadow_groups = data & 32'hFF;
      ADDR_GAIN: shadow_gain = data & 32'hFFFF;
      default: ;
    endcase
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    bit served;
    do cfg_access(1'b0, address, 32'h0, data, served); while (!served);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h read 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, value, expected, mask));
  endtask

  // CTRL, THRESHOLD, GROUPS and GAIN as last written
  task automatic expect_core_registers(string what);
    reg_expect(ADDR_CTRL, shadow_ctrl, '1, what);
    reg_expect(ADDR_THRESHOLD, shadow_threshold, '1, what);
    reg_expect(ADDR_GROUPS, shadow_groups, '1, what);
    reg_expect(ADDR_GAIN, shadow_gain, '1, what);
  endtask

  logic [31:0] config_value = '0;

  task automatic expect_reset_values(string what);
    reg_expect(ADDR_CTRL, 32'h0, '1, what);
    reg_expect(ADDR_STATUS, 32'h0, '1, what);
    reg_expect(ADDR_THRESHOLD, THRESHOLD_RESET, '1, what);
    reg_expect(ADDR_GROUPS, GROUPS_RESET, '1, what);
    reg_expect(ADDR_GAIN, GAIN_RESET, '1, what);
    reg_expect(ADDR_CONFIG, config_value, '1, what);
    reg_expect(ADDR_FRAMES, 32'h0, '1, what);
    reg_expect(ADDR_ID, ID_VALUE, '1, what);
    shadow_ctrl = 32'h0;
    shadow_threshold = THRESHOLD_RESET;
    shadow_groups = GROUPS_RESET;
    shadow_gain = GAIN_RESET;
  endtask

  // cfg_ack and cfg_rdata seen from the requester
  logic        cfg_req_previous = 1'b0;
  logic        cfg_ack_previous = 1'b0;
  logic [31:0] cfg_rdata_previous = '0;
  int          cfg_reset_edges = 0;       // edges since cfg_rst_n was last sampled low
  bit          cfg_checks_on = 1'b0;

  always @(posedge cfg_clk) begin
    bit core_reset_near;
    if (!cfg_rst_n) begin
      cfg_reset_edges = 0;
    end else begin
      if (cfg_reset_edges == 0) begin
        if (cfg_ack) fail("cfg_ack high at the first cfg_clk edge after cfg_rst_n was released");
        cfg_checks_on = 1'b1;
      end
      if (cfg_reset_edges < 1000) cfg_reset_edges++;
    end

    core_reset_near = !rst_n || $realtime - core_reset_release_time < 60.0;
    if (cfg_checks_on && cfg_rst_n && cfg_reset_edges > 4) begin
      if (cfg_ack && !cfg_ack_previous && !cfg_req_previous)
        fail("cfg_ack rose with no request pending");
      // The core-side acknowledge behind a rise seen now went high 10 to 20 ns ago, after
      // two or three cfg_clk flops, and must not have done so while the core was in reset.
      if (cfg_ack && !cfg_ack_previous && $realtime - 20.0 >= core_reset_e4_time &&
          $realtime - 10.0 <= core_reset_release_time + 2.0 * period_ns)
        fail($sformatf("cfg_ack rose while the core was held in reset (from %0.3f ns%0s)", core_reset_e4_time,
                       rst_n ? $sformatf(" to %0.3f ns", core_reset_release_time) : ""));
      if (cfg_ack && cfg_ack_previous && cfg_rdata !== cfg_rdata_previous)
        fail($sformatf("cfg_rdata changed from 0x%08h to 0x%08h while cfg_ack was high", cfg_rdata_previous, cfg_rdata));
      if (!cfg_ack && cfg_ack_previous && cfg_req_previous && !core_reset_near)
        fail("cfg_ack fell while cfg_req was still high");
    end
    if (cfg_ack != cfg_ack_previous) cfg_events++;
    cfg_req_previous = cfg_req;
    cfg_ack_previous = cfg_ack;
    cfg_rdata_previous = cfg_rdata;
  end

  // FRAME PROGRAMMING
  task automatic program_write(logic [7:0] address, logic [31:0] data);
    while (programmer_hold && !traffic_stop) @(posedge cfg_clk);
    if (!traffic_stop) reg_write(address, data);
  endtask

  // Frame f's registers go in after frame f-1's first beat was accepted, so a late copy shows.
  task automatic program_frames(int last_frame, bit set_run);
    programmer_busy = 1'b1;
    for (int f = 0; f <= last_frame && !traffic_stop; f++) begin
      if (f > 0) wait (frame_started >= f - 1 || traffic_stop);
      program_write(ADDR_THRESHOLD, {24'h0, frame_threshold[f]});
      program_write(ADDR_GROUPS, {24'h0, frame_groups[f]});
      program_write(ADDR_GAIN, {16'h0, frame_gain[f]});
      if (traffic_stop) break;
      frame_armed = f;
      if (f == 0 && set_run) program_write(ADDR_CTRL, 32'h1);
    end
    if (scramble_last && !traffic_stop) begin
      wait (frame_started >= last_frame || traffic_stop);
      program_write(ADDR_THRESHOLD, {24'h0, ~frame_threshold[last_frame]});
      program_write(ADDR_GAIN, {16'h0, frame_gain[last_frame] ^ 16'hA5C3});
      program_write(ADDR_GROUPS, {24'h0, frame_groups[last_frame] ^ 8'h03});
    end
    programmer_busy = 1'b0;
  endtask

  // SEQUENCES
  task automatic begin_sequence(int last_frame);
    seq_last_frame = last_frame;
    seq_kept_total = frame_kept_end[last_frame];
    seq_crop_total = frame_crop_end[last_frame];
    seq_feat_total = frame_tile_end[last_frame] * TILE_BEATS;
    kept_seen = 0;
    crop_seen = 0;
    box_seen = 0;
    feat_seen = 0;
    kept_frame = 0;
    crop_frame = 0;
    frame_started = -1;
    frame_closed = -1;
    frame_armed = -1;
    traffic_stop = 1'b0;
  endtask

  task automatic start_traffic(bit set_run);
    fork
      drive_boxes(0, frame_box_first[seq_last_frame] + frame_box_count[seq_last_frame]);
      drive_tiles(0, seq_feat_total);
      program_frames(seq_last_frame, set_run);
    join_none
    #0;
  endtask

  task automatic settle(int cycles);
    int crop_mode;
    int kept_mode;
    crop_mode = crop_ready_mode;
    kept_mode = kept_ready_mode;
    crop_ready_mode = READY_HIGH;
    kept_ready_mode = READY_HIGH;
    repeat (cycles) @(posedge clk);
    crop_ready_mode = crop_mode;
    kept_ready_mode = kept_mode;
  endtask

  // Waits for every expected beat, then looks for extra ones and checks the idle state.
  task automatic finish_sequence();
    int last;
    last = seq_last_frame;
    wait (kept_seen >= seq_kept_total && crop_seen >= seq_crop_total &&
          !box_driver_busy && !feat_driver_busy && !programmer_busy);
    settle(300);
    if (feat_seen != seq_feat_total)
      fail($sformatf("%0d feature beats accepted, expected %0d", feat_seen, seq_feat_total));
    if (box_seen != frame_box_first[last] + frame_box_count[last])
      fail($sformatf("%0d box beats accepted, expected %0d", box_seen, frame_box_first[last] + frame_box_count[last]));
    reg_expect(ADDR_STATUS, frame_kept_boxes[last] << 8, 32'h0000_FF07, "STATUS after the last frame");
    reg_expect(ADDR_FRAMES, (frames_done + last + 1) & 32'hFFFF, '1, "FRAMES after the last frame");
    frames_done += last + 1;
  endtask

  task automatic run_sequence(int last_frame);
    begin_sequence(last_frame);
    start_traffic(1'b1);
    finish_sequence();
  endtask

  // RESETS
  task automatic power_on_reset();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (6) @(posedge cfg_clk);
    #1.1 cfg_rst_n = 1'b1;
    @(posedge clk);
    #(0.3 * period_ns) rst_n = 1'b1;
    repeat (8) @(posedge clk);
    if (!checks_on) fail("bench error: monitors never enabled");
  endtask

  function automatic real reset_fraction();
    return 0.1 + 0.8 * real'(pick(0, 1000)) / 1000.0;
  endfunction

  // rst_n low for exactly `edges` rising edges of clk
  task automatic pulse_core_reset(int edges);
    @(posedge clk);
    #(reset_fraction() * period_ns);
    core_reset_fall_time = $realtime;
    rst_n = 1'b0;
    #(edges * period_ns);
    rst_n = 1'b1;
    resets_applied++;
  endtask

  // cfg_rst_n low for exactly four rising edges of cfg_clk
  task automatic pulse_cfg_reset();
    cfg_rst_n = 1'b0;
    #20.0;
    cfg_rst_n = 1'b1;
    resets_applied++;
  endtask

  // Stops the drivers at the reset and expects every register to read its reset value.
  task automatic reset_in_traffic(int kind);
    programmer_hold = 1'b1;
    while (cfg_lock) @(posedge cfg_clk);
    @(posedge clk);
    #(reset_fraction() * period_ns);
    traffic_stop = 1'b1;
    core_reset_fall_time = $realtime;
    rst_n = 1'b0;
    if (kind == RESET_BOTH) cfg_rst_n = 1'b0;
    fork
      begin
        #(4 * period_ns);
        rst_n = 1'b1;
      end
      if (kind == RESET_BOTH) begin
        #20.0;
        cfg_rst_n = 1'b1;
      end
    join
    resets_applied += (kind == RESET_BOTH) ? 2 : 1;
    note($sformatf("core reset at %0.3f ns with %0d kept and %0d crop beats received", core_reset_fall_time, kept_seen, crop_seen));

    // registers read while the core may still be leaving reset
    expect_reset_values("after a core reset");
    wait (!box_driver_busy && !feat_driver_busy && !programmer_busy);
    programmer_hold = 1'b0;
    if (!core_quiet) fail("bench error: core reset not seen by the monitor");
  endtask

  // REVIEW CASES IN MIXED
  task automatic check_mixed_contents();
    bit empty_frame;
    bit suppressed_frame;
    bit zero_group_reuse;
    bit inner_blank;
    bit gain_high;
    bit gain_low;
    bit threshold_zero;
    bit threshold_full;
    int scored;
    empty_frame = 1'b0;
    suppressed_frame = 1'b0;
    zero_group_reuse = 1'b0;
    inner_blank = 1'b0;
    gain_high = 1'b0;
    gain_low = 1'b0;
    threshold_zero = 1'b0;
    threshold_full = 1'b0;
    for (int f = 0; f < frame_total; f++) begin
      scored = 0;
      for (int i = frame_box_first[f]; i < frame_box_first[f] + frame_box_count[f]; i++) begin
        if (box_mem[i][127:116] != 0) scored++;
        else if (frame_box_count[f] > 1) inner_blank = 1'b1;
      end
      if (frame_box_count[f] == 1 && scored == 0 && frame_kept_boxes[f] == 0) empty_frame = 1'b1;
      if (scored >= 2 && frame_kept_boxes[f] == 1) suppressed_frame = 1'b1;
      if (f + 1 < frame_total && frame_groups[f] == 0 && frame_groups[f + 1] != 0 && frame_kept_boxes[f + 1] != 0)
        zero_group_reuse = 1'b1;
      if (frame_crop_end[f] > frame_crop_start[f]) begin
        if (frame_gain[f] == 16'h4000) gain_high = 1'b1;
        if (frame_gain[f] == 16'h0010) gain_low = 1'b1;
      end
      if (frame_threshold[f] == 8'd0) threshold_zero = 1'b1;
      if (frame_threshold[f] == 8'd255) threshold_full = 1'b1;
    end
    if (!empty_frame) fail("mixed case has no empty frame");
    if (!suppressed_frame) fail("mixed case has no frame whose candidates are all suppressed but the first");
    if (!zero_group_reuse) fail("mixed case has no zero-group frame followed by a frame with crops");
    if (!inner_blank) fail("mixed case has no score-0 beat inside a frame");
    if (!gain_high || !gain_low) fail("mixed case lacks the saturating gains 0x4000 and 0x0010");
    if (!threshold_zero || !threshold_full) fail("mixed case lacks the thresholds 0 and 255");
  endtask

  // TESTS
  task automatic set_stream_modes();
    input_gaps = backpressure;
    crop_ready_mode = backpressure ? READY_RANDOM : READY_HIGH;
    kept_ready_mode = backpressure ? READY_RANDOM : READY_HIGH;
  endtask

  task automatic run_workload();
    int boxes;
    int groups;
    load_case("workload");
    power_on_reset();
    input_gaps = 1'b0;
    crop_ready_mode = READY_HIGH;
    kept_ready_mode = READY_HIGH;
    reg_read(ADDR_CONFIG, config_value);
    $display("FIGURE sampler_lanes %0d", config_value[2:0]);
    run_sequence(frame_total - 1);

    boxes = frame_kept_boxes[0];
    groups = int'(frame_groups[0]);
    if (boxes == 0 || groups == 0 || end_record_cycle < 0 || pass_end_cycle < end_record_cycle ||
        frame_end_cycle < pass_end_cycle) begin
      fail($sformatf("workload timing not measurable: K=%0d groups=%0d end record %0d, pass 0 end %0d, frame end %0d",
                     boxes, groups, end_record_cycle, pass_end_cycle, frame_end_cycle));
    end else begin
      $display("FIGURE crop_cycles %0d", (pass_end_cycle - end_record_cycle + longint'(boxes) - 1) / longint'(boxes));
      $display("FIGURE frame_crop_cycles %0d",
               (frame_end_cycle - end_record_cycle + longint'(boxes * groups) - 1) / longint'(boxes * groups));
      $display("FIGURE cycles %0d", frame_end_cycle - first_box_cycle + 1);
    end
  endtask

  task automatic run_stream(string name);
    load_case(name);
    if (name == "mixed") check_mixed_contents();
    power_on_reset();
    reg_read(ADDR_CONFIG, config_value);
    set_stream_modes();
    scramble_last = 1'b1;
    run_sequence(frame_total - 1);
  endtask

  task automatic run_registers();
    logic [31:0] patterns [6];
    logic [7:0]  unaligned [6];
    int          back_to_back;
    int          run_frame;
    int          boxes;
    int          boxes_before;
    int          features_before;

    load_case("small");
    power_on_reset();
    reg_read(ADDR_CONFIG, config_value);
    if (config_value[2:0] < 1 || config_value[2:0] > 4 || config_value[15:8] != 8'(KEPT_CAPACITY) ||
        config_value[31:16] != 0 || config_value[7:3] != 0)
      fail($sformatf("CONFIG reads 0x%08h, expected 1 to 4 lanes and a capacity of 128", config_value));
    expect_reset_values("after power-on reset");

    // read and write
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_8001, 32'h1234_5678};
    foreach (patterns[i]) begin
      reg_write(ADDR_THRESHOLD, patterns[i]);
      reg_write(ADDR_GROUPS, patterns[i]);
      reg_write(ADDR_GAIN, patterns[i]);
      reg_expect(ADDR_THRESHOLD, patterns[i] & 32'hFF, '1, "THRESHOLD read back");
      reg_expect(ADDR_GROUPS, patterns[i] & 32'hFF, '1, "GROUPS read back");
      reg_expect(ADDR_GAIN, patterns[i] & 32'hFFFF, '1, "GAIN read back");
    end

    // RUN opens both inputs of an idle block
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, 32'h1, '1, "CTRL read back");
    repeat (4) @(posedge clk);
    if (!box_tready || !feat_tready)
      fail($sformatf("idle block with RUN set: box_tready=%0d feat_tready=%0d, expected both 1", box_tready, feat_tready));
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CTRL, 32'h0, '1, "CTRL read back");
    repeat (4) @(posedge clk);

    // read-only registers ignore writes
    reg_write(ADDR_THRESHOLD, 32'h3C);
    reg_write(ADDR_GROUPS, 32'h02);
    reg_write(ADDR_GAIN, 32'h0123);
    foreach (patterns[i]) begin
      reg_write(ADDR_STATUS, patterns[i]);
      reg_write(ADDR_CONFIG, patterns[i]);
      reg_write(ADDR_FRAMES, patterns[i]);
      reg_write(ADDR_ID, patterns[i]);
    end
    reg_expect(ADDR_STATUS, 32'h0, '1, "STATUS after writes");
    reg_expect(ADDR_CONFIG, config_value, '1, "CONFIG after writes");
    reg_expect(ADDR_FRAMES, 32'h0, '1, "FRAMES after writes");
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID after writes");

    // unmapped addresses read 0 and ignore writes
    unaligned = '{8'h01, 8'h02, 8'h03, 8'h09, 8'h0E, 8'h3F};
    for (int address = 0; address < 256; address += 4) begin
      if (address <= 'h18 || address == 'h3C) continue;
      reg_write(8'(address), 32'hFFFF_FFFF);
      reg_expect(8'(address), 32'h0, '1, "unmapped address");
    end
    foreach (unaligned[i]) begin
      reg_write(unaligned[i], 32'hFFFF_FFFF);
      reg_expect(unaligned[i], 32'h0, '1, "unaligned address");
    end
    expect_core_registers("after writes to unmapped addresses");
    reg_expect(ADDR_STATUS, 32'h0, '1, "STATUS after writes to unmapped addresses");
    reg_expect(ADDR_FRAMES, 32'h0, '1, "FRAMES after writes to unmapped addresses");

    // back-to-back accesses, two writes to one register in order
    back_to_back = cfg_back_to_back;
    reg_write(ADDR_THRESHOLD, 32'h11);
    reg_write(ADDR_THRESHOLD, 32'h22);
    reg_expect(ADDR_THRESHOLD, 32'h22, '1, "second of two back-to-back writes");
    reg_write(ADDR_GAIN, 32'h4455);
    reg_expect(ADDR_GAIN, 32'h4455, '1, "back-to-back write and read");
    reg_write(ADDR_GROUPS, 32'h07);
    reg_expect(ADDR_GROUPS, 32'h07, '1, "back-to-back write and read");
    reg_expect(ADDR_THRESHOLD, 32'h22, '1, "back-to-back reads");
    if (cfg_back_to_back - back_to_back != 8)
      fail($sformatf("bench error: %0d of 8 accesses went back to back", cfg_back_to_back - back_to_back));

    // STATUS and FRAMES over the frames of the small case
    if (frame_kept_boxes[0] == 0 || frame_groups[0] == 0)
      case_error("the small case must start with a frame that has kept boxes and a crop pass");
    boxes = frame_kept_boxes[0];
    run_frame = -1;
    for (int f = 1; f < frame_total && run_frame < 0; f++)
      if (frame_box_count[f] >= 3) run_frame = f;
    if (run_frame < 0) case_error("the small case needs a later frame of at least three box beats");

    begin_sequence(frame_total - 1);
    scramble_last = 1'b1;
    kept_ready_mode = READY_HIGH;
    crop_ready_mode = READY_LOW;
    fork
      program_frames(frame_total - 1, 1'b1);
    join_none
    wait (run_confirmed);
    reg_expect(ADDR_STATUS, 32'h0, '1, "STATUS with RUN set and no tile");

    // one tile alone is held complete
    drive_tiles(0, TILE_BEATS);
    repeat (20) @(posedge clk);
    if (feat_tready) fail("feat_tready high with a complete tile held and no pass");
    reg_expect(ADDR_STATUS, 32'h4, '1, "STATUS with a complete tile and no frame");

    // frame 0 finishes with RUN cleared after its last beat, stalled first in its crop phase
    drive_boxes(0, frame_box_count[0]);
    reg_write(ADDR_CTRL, 32'h0);
    wait (kept_seen >= frame_kept_end[0]);
    repeat (2000) begin
      @(posedge clk);
      if (crop_tvalid) break;
    end
    if (!crop_tvalid) fail("no crop beat offered within 2000 cycles of frame 0's end record");
    reg_expect(ADDR_STATUS, (boxes << 8) | 32'h3, 32'h0000_FF03, "STATUS in frame 0's crop phase");
    reg_expect(ADDR_FRAMES, 32'h0, '1, "FRAMES during frame 0");
    crop_ready_mode = READY_HIGH;
    if (frame_groups[0] > 1) begin
      reg_write(ADDR_CTRL, 32'h1);
      drive_tiles(TILE_BEATS, frame_tile_end[0] * TILE_BEATS);
    end
    wait (crop_seen >= frame_crop_end[0]);
    repeat (50) @(posedge clk);
    reg_expect(ADDR_STATUS, boxes << 8, '1, "STATUS after frame 0 with no tile offered");
    reg_expect(ADDR_FRAMES, 32'h1, '1, "FRAMES after frame 0");
    reg_write(ADDR_CTRL, 32'h1);

    // RUN cleared inside a frame
    fork
      drive_tiles(frame_tile_end[0] * TILE_BEATS, seq_feat_total);
    join_none
    drive_boxes(frame_box_first[1], frame_box_first[run_frame] + 1);
    reg_write(ADDR_CTRL, 32'h0);
    fork
      drive_boxes(frame_box_first[run_frame] + 1, box_total);
    join_none
    boxes_before = box_seen;
    features_before = feat_seen;
    repeat (200) @(posedge clk);
    if (box_seen != boxes_before || feat_seen != features_before)
      fail($sformatf("%0d box and %0d feature beats accepted after RUN was cleared",
                     box_seen - boxes_before, feat_seen - features_before));
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS busy with RUN cleared in a frame");
    reg_write(ADDR_CTRL, 32'h1);
    finish_sequence();
  endtask

  task automatic run_reset_core(int kind);
    int frame;
    int target;
    int mode;

    load_case("small");
    power_on_reset();
    reg_read(ADDR_CONFIG, config_value);
    set_stream_modes();

    // in a crop pass
    frame = 0;
    while (frame < frame_total - 1 && frame_crop_end[frame] == frame_crop_start[frame]) frame++;
    begin_sequence(frame_total - 1);
    start_traffic(1'b1);
    target = frame_crop_start[frame] + pick(0, frame_crop_end[frame] - frame_crop_start[frame] - 2);
    wait (crop_seen > target);
    mode = crop_ready_mode;
    crop_ready_mode = READY_LOW;
    for (int i = 0; i < 500 && !crop_tvalid; i++) @(posedge clk);
    if (!crop_tvalid) note("no crop beat waiting at the output when the reset started");
    repeat (pick(0, 3)) @(posedge clk);
    reset_in_traffic(kind);
    crop_ready_mode = mode;
    run_sequence(0);

    // in suppression
    frame = 0;
    while (frame < frame_total - 1 && frame_box_count[frame] < 3) frame++;
    begin_sequence(frame_total - 1);
    start_traffic(1'b1);
    wait (box_seen >= frame_box_first[frame] + 1);
    mode = kept_ready_mode;
    kept_ready_mode = READY_LOW;
    for (int i = 0; i < 200 && !kept_tvalid; i++) @(posedge clk);
    if (!kept_tvalid) note("no kept beat waiting at the output when the reset started");
    repeat (pick(0, 2)) @(posedge clk);
    if (box_seen >= frame_box_first[frame] + frame_box_count[frame])
      note("the frame closed before the reset, so this reset fell after suppression");
    reset_in_traffic(kind);
    kept_ready_mode = mode;
    run_sequence(0);

    run_sequence(frame_total - 1);
  endtask

  task automatic run_reset_cfg();
    int target;

    load_case("small");
    power_on_reset();
    reg_read(ADDR_CONFIG, config_value);
    set_stream_modes();
    scramble_last = 1'b1;
    begin_sequence(frame_total - 1);
    start_traffic(1'b1);

    // during frame 1's register writes
    wait (frame_started >= 0);
    @(posedge cfg_req);
    repeat (pick(0, 4)) @(posedge cfg_clk);
    #(0.4 + 4.2 * real'(pick(0, 100)) / 100.0);
    note($sformatf("register-port reset at %0.3f ns, request %0s", $realtime, cfg_req ? "high" : "low"));
    pulse_cfg_reset();

    // idle port in a crop pass
    target = pick(1, frame_crop_end[0] - 1);
    wait (crop_seen >= target);
    programmer_hold = 1'b1;
    while (cfg_lock) @(posedge cfg_clk);
    @(posedge cfg_clk);
    #1.9;
    note($sformatf("register-port reset at %0.3f ns with the port idle and %0d crop beats received", $realtime, crop_seen));
    pulse_cfg_reset();
    expect_core_registers("after a register-port reset in a crop pass");
    programmer_hold = 1'b0;

    finish_sequence();
  endtask

  // Resets start at each cfg_clk cycle of one write to THRESHOLD.
  task automatic run_sweep(int kind);
    realtime request_time;
    realtime reset_time;
    realtime ack_time;
    logic [31:0] value;
    logic [31:0] seen;
    int aborted;
    int accesses;
    bit reset_started;
    int access_cycles;
    int points;
    int k;
    int edges;
    real phase;
    string label;

    load_case("small");
    power_on_reset();
    reg_read(ADDR_CONFIG, config_value);
    phase = 0.2 + 0.8 * real'(seed % 4);

    reg_write(ADDR_THRESHOLD, 32'h11);
    request_time = cfg_req_time;
    reg_write(ADDR_THRESHOLD, 32'h12);
    access_cycles = int'((cfg_idle_edge - cfg_req_time) / 5.0 + 0.5);
    note($sformatf("one write takes %0d cfg_clk cycles from request to idle", access_cycles));

    // Every cycle at the minimum length, then long core resets that start up to two cycles
    // before the request (negative k), so the request arrives while the core is held in reset.
    points = access_cycles + 2 + (kind == RESET_CFG ? 0 : 4);
    for (int point = 0; point < points; point++) begin
      k = point <= access_cycles + 1 ? point : point - access_cycles - 4;
      edges = point <= access_cycles + 1 ? 4 : 40;
      label = kind == RESET_CFG ? "cfg_rst_n" : $sformatf("%0s of %0d cycles", kind == RESET_CORE ? "rst_n" : "rst_n and cfg_rst_n", edges);
      value = 32'h40 + point;
      reg_write(ADDR_CTRL, 32'h1);
      reg_write(ADDR_GROUPS, 32'h05);
      reg_write(ADDR_GAIN, 32'h0321);
      reg_write(ADDR_THRESHOLD, 32'h11);
      aborted = 0;
      accesses = cfg_accesses;
      reset_started = 1'b0;
      fork
        begin
          logic [31:0] unused;
          bit served;
          if (k < 0) begin
            wait (reset_started);
            #(-k * 5.0);
          end
          do begin
            cfg_access(1'b1, ADDR_THRESHOLD, value, unused, served);
            if (!served) aborted++;
          end while (!served);
          ack_time = cfg_ack_time;
        end
        begin
          if (k >= 0) begin
            wait (cfg_accesses > accesses);
            #(k * 5.0 + phase);
          end
          @(posedge clk);
          #(reset_fraction() * period_ns);
          reset_time = $realtime;
          reset_started = 1'b1;
          if (kind == RESET_CFG) begin
            pulse_cfg_reset();
          end else begin
            core_reset_fall_time = $realtime;
            rst_n = 1'b0;
            if (kind == RESET_BOTH) cfg_rst_n = 1'b0;
            fork
              begin
                #(edges * period_ns);
                rst_n = 1'b1;
              end
              if (kind == RESET_BOTH) begin
                #20.0;
                cfg_rst_n = 1'b1;
              end
            join
            resets_applied += (kind == RESET_BOTH) ? 2 : 1;
          end
        end
      join
      request_time = cfg_req_time;
      if (kind != RESET_CFG) repeat (8) @(posedge clk);

      reg_read(ADDR_THRESHOLD, seen);
      if (kind == RESET_CFG) begin
        if (seen !== value)
          fail($sformatf("%s at cycle %0d of a write: THRESHOLD 0x%02h, expected the repeated write's 0x%02h",
                         label, k, seen, value));
        shadow_threshold = value;
        expect_core_registers($sformatf("core registers after %s at cycle %0d of a write", label, k));
      end else begin
        if (kind == RESET_BOTH && aborted > 0) begin
          if (seen !== value)
            fail($sformatf("%s at cycle %0d of a write: THRESHOLD 0x%02h, expected the repeated write's 0x%02h",
                           label, k, seen, value));
        end else if (ack_time < reset_time) begin
          if (seen !== THRESHOLD_RESET)
            fail($sformatf("%s at cycle %0d of a write acknowledged before the reset: THRESHOLD 0x%02h, expected 0x%02h",
                           label, k, seen, THRESHOLD_RESET));
        end else if (ack_time > core_reset_e4_time + 20.0) begin
          if (seen !== value)
            fail($sformatf("%s at cycle %0d of a write acknowledged after the reset: THRESHOLD 0x%02h, expected 0x%02h",
                           label, k, seen, value));
        end else if (seen !== value && seen !== THRESHOLD_RESET) begin
          fail($sformatf("%s at cycle %0d of a write: THRESHOLD 0x%02h, expected 0x%02h or 0x%02h",
                         label, k, seen, value, THRESHOLD_RESET));
        end
        reg_expect(ADDR_CTRL, 32'h0, '1, $sformatf("CTRL after %s at cycle %0d", label, k));
        reg_expect(ADDR_GROUPS, GROUPS_RESET, '1, $sformatf("GROUPS after %s at cycle %0d", label, k));
        reg_expect(ADDR_GAIN, GAIN_RESET, '1, $sformatf("GAIN after %s at cycle %0d", label, k));
        reg_expect(ADDR_FRAMES, 32'h0, '1, $sformatf("FRAMES after %s at cycle %0d", label, k));
        shadow_ctrl = 32'h0;
      end
      note($sformatf("%s at cycle %0d: request %0.3f, reset %0.3f, acknowledge %0.3f, %0d cut short, THRESHOLD 0x%02h",
                     label, k, request_time, reset_time, ack_time, aborted, seen));
      run_sequence(0);
    end

    set_stream_modes();
    scramble_last = 1'b1;
    run_sequence(frame_total - 1);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    backpressure = $test$plusargs("backpressure");
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    drive_skew = 0.25 * period_ns;
    if (random_state == 0) random_state = 32'h1;

    case (test_name)
      "workload": run_workload();
      "mixed": run_stream("mixed");
      "small": run_stream("small");
      "registers": run_registers();
      "reset_core": run_reset_core(RESET_CORE);
      "reset_both": run_reset_core(RESET_BOTH);
      "reset_cfg": run_reset_cfg();
      "sweep_core": run_sweep(RESET_CORE);
      "sweep_cfg": run_sweep(RESET_CFG);
      "sweep_both": run_sweep(RESET_BOTH);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    report_and_finish();
  end

endmodule
