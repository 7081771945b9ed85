// Unit testbench of the sampler against the reference model's crop beats and pass cycles.
`timescale 1ns / 1ps

module sampler_tb;

  import shad_rroi_pkg::*;

  localparam int MAX_ENTRIES = 4096;
  localparam int MAX_TILES = 16;
  localparam int MAX_BEATS = 1 << 17;
  localparam int MODE_RANDOM_READY = 1;
  localparam int MODE_FEATURE_GAPS = 2;
  localparam int MODE_MEASURE = 4;

  logic         clk;
  logic         rst_n;
  logic         run;
  logic [63:0]  feat_tdata;
  logic         feat_tvalid;
  logic         feat_tlast;
  logic         feat_tready;
  logic [63:0]  crop_tdata;
  logic         crop_tvalid;
  logic         crop_tlast;
  logic         crop_tready;
  logic         crop_start;
  logic [7:0]   crop_groups;
  logic [7:0]   crop_kept_count;
  logic [15:0]  crop_gain;
  logic         crop_done;
  logic         tile_complete;
  logic         kept_read;
  logic [6:0]   kept_read_index;
  logic [127:0] kept_read_data;

  logic [31:0]  meta [8];
  logic [39:0]  phases [64];
  logic [127:0] entries [MAX_ENTRIES];
  logic [63:0]  tiles [MAX_TILES * TILE_BEATS];
  logic [64:0]  crops [MAX_BEATS];
  logic [127:0] kept_list [KEPT_DEPTH];

  string        case_dir;
  int           errors;
  longint       cycle;
  int           phase_mode;
  int           beats_seen;
  int           beats_expected;
  int           tiles_given;
  int           done_pulses;
  longint       start_cycle;
  longint       measured_cycles;
  int           measure_beats;
  logic         kept_pending;
  logic [6:0]   kept_pending_index;

  sampler dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // KEPT LIST: data only in the cycle after the read, noise otherwise
  always @(posedge clk) begin
    kept_pending <= kept_read;
    kept_pending_index <= kept_read_index;
  end

  always @(negedge clk) begin
    if (kept_pending)
      kept_read_data <= kept_list[kept_pending_index];
    else
      kept_read_data <= {$urandom, $urandom, $urandom, $urandom};
    if (kept_read && 8'(kept_read_index) >= crop_kept_count) begin
      $display("ERROR cycle %0d: kept_read of entry %0d beyond the kept count %0d",
               cycle, kept_read_index, crop_kept_count);
      errors++;
    end
  end

  // FEATURE WRITE: tiles in file order, with gaps when the phase asks for them
  initial begin
    int  beat;
    logic pending;
    feat_tvalid = 1'b0;
    feat_tdata = '0;
    feat_tlast = 1'b0;
    beat = 0;
    pending = 1'b0;
    tiles_given = 0;
    wait (rst_n);
    forever begin
      @(negedge clk);
      if (pending) begin
        beat++;
        if (beat % TILE_BEATS == 0)
          tiles_given++;
      end
      if (beat < int'(meta[2]) * TILE_BEATS) begin
        feat_tvalid = (phase_mode & MODE_FEATURE_GAPS) == 0 || $urandom_range(3) != 0;
        feat_tdata = tiles[beat];
        feat_tlast = beat % TILE_BEATS == TILE_BEATS - 1;
      end else begin
        feat_tvalid = 1'b0;
      end
      pending = feat_tvalid && feat_tready;
    end
  end

  // CROP OUTPUT: compare every beat, random ready when the phase asks for it
  initial begin
    crop_tready = 1'b0;
    beats_seen = 0;
    wait (rst_n);
    forever begin
      @(negedge clk);
      crop_tready = (phase_mode & MODE_RANDOM_READY) == 0 || $urandom_range(2) != 0;
      if (crop_tvalid && crop_tready) begin
        if (beats_seen >= beats_expected) begin
          $display("ERROR cycle %0d: unexpected crop beat %h", cycle, crop_tdata);
          errors++;
        end else if ({crop_tlast, crop_tdata} !== crops[beats_seen]) begin
          $display("ERROR cycle %0d: beat %0d is %b %h, expected %b %h", cycle, beats_seen,
                   crop_tlast, crop_tdata, crops[beats_seen][64], crops[beats_seen][63:0]);
          errors++;
        end
        beats_seen++;
        if (beats_seen == measure_beats)
          measured_cycles = cycle - start_cycle + 1;
      end
    end
  end

  always @(posedge clk) begin
    if (crop_done)
      done_pulses <= done_pulses + 1;
  end

  task automatic run_phase(input int number, inout int entry_base, inout int tiles_needed);
    logic [39:0] phase;
    int          kept;
    int          groups;
    int          timeout;
    phase = phases[number];
    kept = int'(phase[7:0]);
    groups = int'(phase[15:8]);
    phase_mode = int'(phase[39:32]);
    for (int k = 0; k < kept; k++)
      kept_list[k] = entries[entry_base + k];
    entry_base += kept;
    tiles_needed += groups;
    beats_expected += groups * kept * BIN_COUNT;

    @(negedge clk);
    if ((phase_mode & MODE_MEASURE) != 0) begin
      while (!tile_complete)
        @(negedge clk);
      measure_beats = beats_seen + kept * BIN_COUNT;
    end
    crop_groups = phase[15:8];
    crop_kept_count = phase[7:0];
    crop_gain = phase[31:16];
    crop_start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    crop_start = 1'b0;

    timeout = 0;
    while (done_pulses == number && timeout < 400000) begin
      @(negedge clk);
      timeout++;
    end
    if (done_pulses != number + 1) begin
      $display("ERROR phase %0d: no crop_done after %0d cycles", number, timeout);
      errors++;
    end
    if (beats_seen != beats_expected) begin
      $display("ERROR phase %0d: crop_done after %0d beats, expected %0d",
               number, beats_seen, beats_expected);
      errors++;
    end
    if (tiles_given < tiles_needed) begin
      $display("ERROR phase %0d: %0d tiles taken, expected %0d", number, tiles_given, tiles_needed);
      errors++;
    end

    // Control inputs may change once the phase is done.
    crop_groups = 8'($urandom);
    crop_kept_count = 8'($urandom);
    crop_gain = 16'($urandom);
    repeat (5) @(negedge clk);
    if (done_pulses != number + 1) begin
      $display("ERROR phase %0d: more than one crop_done", number);
      errors++;
    end
  endtask

  initial begin
    int entry_base;
    int tiles_needed;
    int seed;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("ERROR: +case=<folder> missing");
      $fatal(1);
    end
    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/phases.hex"}, phases);
    $readmemh({case_dir, "/entries.hex"}, entries);
    $readmemh({case_dir, "/tiles.hex"}, tiles);
    $readmemh({case_dir, "/crops.hex"}, crops);
    seed = int'(meta[7]);
    void'($urandom(seed));

    errors = 0;
    cycle = 0;
    done_pulses = 0;
    beats_expected = 0;
    measure_beats = -1;
    measured_cycles = 0;
    phase_mode = 0;
    rst_n = 1'b0;
    run = 1'b0;
    crop_start = 1'b0;
    crop_groups = '0;
    crop_kept_count = '0;
    crop_gain = '0;
    if (meta[0] != 32'(LANES)) begin
      $display("ERROR: case written for %0d lanes, RTL has %0d", meta[0], LANES);
      $fatal(1);
    end

    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    run = 1'b1;

    entry_base = 0;
    tiles_needed = 0;
    for (int number = 0; number < int'(meta[1]); number++)
      run_phase(number, entry_base, tiles_needed);

    if (beats_seen != int'(meta[4])) begin
      $display("ERROR: %0d crop beats, expected %0d", beats_seen, meta[4]);
      errors++;
    end
    if (tiles_given != int'(meta[2])) begin
      $display("ERROR: %0d tiles taken, expected %0d", tiles_given, meta[2]);
      errors++;
    end
    if (meta[5] != 0) begin
      $display("pass cycles %0d, model %0d, %.2f cycles a crop", measured_cycles, meta[5],
               real'(measured_cycles) / 128.0);
      if (measured_cycles != longint'(meta[5])) begin
        $display("ERROR: pass cycles differ from the model");
        errors++;
      end
    end
    if (meta[6] != 0 && measured_cycles > longint'(meta[6])) begin
      $display("ERROR: pass cycles %0d above the limit %0d", measured_cycles, meta[6]);
      errors++;
    end
    $display("%0d crop beats, %0d tiles, %0d errors", beats_seen, tiles_given, errors);
    if (errors != 0)
      $fatal(1);
    $finish;
  end

endmodule
