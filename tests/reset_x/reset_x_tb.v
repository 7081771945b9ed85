// Four-state reset check of the control outputs of a shad_rroi netlist.
`timescale 1ns/1ps

module reset_x_tb;
  localparam real CLK_PERIOD = 1.0;
  localparam real CFG_PERIOD = 5.0;
  localparam CORE_RESET_CYCLES = 4;
  localparam CFG_RESET_CYCLES = 4;
  localparam CORE_EFFECT_EDGE = 3;     // readies and valids low from this clk edge
  localparam CFG_EFFECT_EDGE = 4;      // cfg_ack register cleared at this cfg_clk edge
  localparam CHECK_AFTER_RELEASE = 64; // clk cycles checked after the later release

  // CLOCKS
  reg clk = 1'b0;
  reg cfg_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // The phase keeps cfg_clk edges away from clk edges.
  initial begin
    #1.37;
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2);
    end
  end

  // PORTS
  reg          rst_n = 1'b0;
  reg          cfg_rst_n = 1'b0;
  reg  [127:0] box_tdata = 128'd0;
  reg          box_tvalid = 1'b0;
  reg          box_tlast = 1'b0;
  reg  [63:0]  feat_tdata = 64'd0;
  reg          feat_tvalid = 1'b0;
  reg          feat_tlast = 1'b0;
  reg          crop_tready = 1'b1;
  reg          kept_tready = 1'b1;
  reg          cfg_req = 1'b0;
  reg          cfg_we = 1'b0;
  reg  [7:0]   cfg_addr = 8'd0;
  reg  [31:0]  cfg_wdata = 32'd0;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in = 16'd0;

  wire         box_tready;
  wire         feat_tready;
  wire [63:0]  crop_tdata;
  wire         crop_tvalid;
  wire         crop_tlast;
  wire [63:0]  kept_tdata;
  wire         kept_tvalid;
  wire         kept_tlast;
  wire [31:0]  cfg_rdata;
  wire         cfg_ack;
  wire [15:0]  scan_out;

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

  // RESETS
  // Both pins are low from time 0 for exactly their minimum length.
  integer clk_edges = 0;
  integer cfg_edges = 0;
  integer core_low_edge = 0;
  integer cfg_low_edge = 0;
  integer release_edge = 0;

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    if (!rst_n && core_low_edge == 0)
      core_low_edge = clk_edges;
  end

  always @(posedge cfg_clk) begin
    cfg_edges = cfg_edges + 1;
    if (!cfg_rst_n && cfg_low_edge == 0)
      cfg_low_edge = cfg_edges;
  end

  initial begin
    #(CORE_RESET_CYCLES * CLK_PERIOD) rst_n = 1'b1;
  end

  initial begin
    #(CFG_RESET_CYCLES * CFG_PERIOD) cfg_rst_n = 1'b1;
    release_edge = clk_edges;
  end

  // CHECKS
  // Outputs are sampled in the middle of each clk cycle, where zero-delay gates have settled.
  localparam OUTPUTS = 8;
  reg [8*12-1:0] names [0:OUTPUTS-1];
  integer unknown_count [0:OUTPUTS-1];
  real    first_unknown [0:OUTPUTS-1];
  integer samples [0:OUTPUTS-1];
  integer i;
  integer unknowns = 0;

  initial begin
    names[0] = "box_tready";
    names[1] = "feat_tready";
    names[2] = "crop_tvalid";
    names[3] = "kept_tvalid";
    names[4] = "crop_tlast";
    names[5] = "kept_tlast";
    names[6] = "scan_out";
    names[7] = "cfg_ack";
    for (i = 0; i < OUTPUTS; i = i + 1) begin
      unknown_count[i] = 0;
      samples[i] = 0;
    end
  end

  task sample;
    input integer index;
    input unknown;
    begin
      samples[index] = samples[index] + 1;
      if (unknown) begin
        if (unknown_count[index] == 0)
          first_unknown[index] = $realtime;
        unknown_count[index] = unknown_count[index] + 1;
        unknowns = unknowns + 1;
      end
    end
  endtask

  // Readies and valids are gated by the unit reset register, the tlast registers are cleared one edge later.
  always @(negedge clk) begin
    if (core_low_edge != 0 && clk_edges >= core_low_edge + CORE_EFFECT_EDGE - 1) begin
      sample(0, ^box_tready === 1'bx);
      sample(1, ^feat_tready === 1'bx);
      sample(2, ^crop_tvalid === 1'bx);
      sample(3, ^kept_tvalid === 1'bx);
      sample(6, ^scan_out === 1'bx);
    end
    if (core_low_edge != 0 && clk_edges >= core_low_edge + CORE_EFFECT_EDGE) begin
      sample(4, ^crop_tlast === 1'bx);
      sample(5, ^kept_tlast === 1'bx);
    end
    if (cfg_low_edge != 0 && cfg_edges >= cfg_low_edge + CFG_EFFECT_EDGE - 1)
      sample(7, ^cfg_ack === 1'bx);
  end

  initial begin
    wait (release_edge != 0 && rst_n);
    repeat (CHECK_AFTER_RELEASE) @(posedge clk);
    #0.6;
    for (i = 0; i < OUTPUTS; i = i + 1) begin
      if (unknown_count[i] != 0)
        $display("FAIL %0s unknown in %0d of %0d samples, first at %0.1f ns",
                 names[i], unknown_count[i], samples[i], first_unknown[i]);
      else if (samples[i] < 50)
        $display("FAIL %0s sampled only %0d times", names[i], samples[i]);
    end
    $display("reset_x samples: %0d to %0d an output, %0.1f ns simulated, %0d unknown",
             samples[7], samples[0], $realtime, unknowns);
    $display("reset_x final: box_tready %b feat_tready %b crop_tvalid %b crop_tlast %b kept_tvalid %b kept_tlast %b cfg_ack %b scan_out %h",
             box_tready, feat_tready, crop_tvalid, crop_tlast, kept_tvalid, kept_tlast, cfg_ack, scan_out);
    $display("RESET_X %0s", unknowns == 0 ? "PASS" : "FAIL");
    $finish;
  end
endmodule
