// Measures the clk edges from each kept-list read of a pair to the IoU unit's registered decision.
`timescale 1ns/1ps

// A netlist run defines the probe paths in a file read before this one.
`ifndef DECISION_VALID
`define DECISION_VALID dut.u_iou.decision_valid
`define KEPT_ENABLE dut.u_kept.ram[0].u_sram.u_macro.ce_in
`define KEPT_WRITE dut.u_kept.ram[0].u_sram.u_macro.we_in
`endif

module latency_tb;
  localparam int CANDIDATES = 4;
  localparam int PAIRS = CANDIDATES * (CANDIDATES - 1) / 2;
  localparam int CYCLE_LIMIT = 3000;

  // CLOCKS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #0.5 clk = ~clk;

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
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  wire          box_tready;
  wire          feat_tready;
  wire  [63:0]  crop_tdata;
  wire          crop_tvalid;
  wire          crop_tlast;
  wire  [63:0]  kept_tdata;
  wire          kept_tvalid;
  wire          kept_tlast;
  wire  [31:0]  cfg_rdata;
  wire          cfg_ack;
  wire  [15:0]  scan_out;

  shad_rroi dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .box_tdata   (box_tdata),
    .box_tvalid  (box_tvalid),
    .box_tlast   (box_tlast),
    .box_tready  (box_tready),
    .feat_tdata  (64'd0),
    .feat_tvalid (1'b0),
    .feat_tlast  (1'b0),
    .feat_tready (feat_tready),
    .crop_tdata  (crop_tdata),
    .crop_tvalid (crop_tvalid),
    .crop_tlast  (crop_tlast),
    .crop_tready (1'b1),
    .kept_tdata  (kept_tdata),
    .kept_tvalid (kept_tvalid),
    .kept_tlast  (kept_tlast),
    .kept_tready (1'b1),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .cfg_ack     (cfg_ack),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // PROBES
  // Probes are sampled between edges: an enable seen there is registered at the next edge,
  // a decision seen there was registered at the last one.
  int edges = 0;
  int read_edge [PAIRS];
  int decision_edge [PAIRS];
  int reads = 0;
  int decisions = 0;
  int extra = 0;

  always @(posedge clk)
    edges <= edges + 1;

  always @(negedge clk) begin
    if (`KEPT_ENABLE === 1'b1 && `KEPT_WRITE === 1'b0) begin
      if (reads < PAIRS)
        read_edge[reads] = edges + 1;
      else
        extra = extra + 1;
      reads = reads + 1;
    end
    if (`DECISION_VALID === 1'b1) begin
      if (decisions < PAIRS)
        decision_edge[decisions] = edges;
      else
        extra = extra + 1;
      decisions = decisions + 1;
    end
  end

  // STIMULUS
  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge cfg_clk);
    cfg_addr = address;
    cfg_wdata = data;
    cfg_we = 1'b1;
    cfg_req = 1'b1;
    wait (cfg_ack === 1'b1);
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    wait (cfg_ack === 1'b0);
  endtask

  // Boxes of 4 x 4 pixels far apart, so no candidate is suppressed and each is compared with all before it.
  function automatic logic [127:0] box(input int x, input int y, input int score);
    logic [127:0] beat;
    beat = '0;
    beat[15:0] = 16'(x * 16);
    beat[31:16] = 16'(y * 16);
    beat[47:32] = 16'd64;
    beat[63:48] = 16'd64;
    beat[101:96] = 6'd32;
    beat[107:102] = 6'd32;
    beat[127:116] = 12'(score);
    return beat;
  endfunction

  initial begin
    repeat (8) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    cfg_write(8'h0C, 32'd0);
    cfg_write(8'h00, 32'd1);

    for (int i = 0; i < CANDIDATES; i++) begin
      @(negedge clk);
      box_tdata = box(8 + 32 * (i % 2), 8 + 16 * (i / 2), 100 - i);
      box_tlast = i == CANDIDATES - 1;
      box_tvalid = 1'b1;
      do
        @(posedge clk);
      while (box_tready !== 1'b1);
      #0.2;
      box_tvalid = 1'b0;
      box_tlast = 1'b0;
    end
  end

  // RESULT
  initial begin
    int low;
    int high;
    wait (decisions >= PAIRS || edges >= CYCLE_LIMIT);
    repeat (40) @(posedge clk);
    #0.6;
    low = 1 << 30;
    high = 0;
    for (int i = 0; i < PAIRS && i < reads && i < decisions; i++) begin
      $display("pair %0d read edge %0d decision edge %0d latency %0d",
               i, read_edge[i], decision_edge[i], decision_edge[i] - read_edge[i]);
      if (decision_edge[i] - read_edge[i] < low)
        low = decision_edge[i] - read_edge[i];
      if (decision_edge[i] - read_edge[i] > high)
        high = decision_edge[i] - read_edge[i];
    end
    if (reads != PAIRS || decisions != PAIRS || extra != 0)
      $display("LATENCY FAIL reads %0d decisions %0d expected %0d each", reads, decisions, PAIRS);
    else if (low != high)
      $display("LATENCY FAIL latency varies from %0d to %0d", low, high);
    else
      $display("LATENCY %0d pairs %0d", high, PAIRS);
    $finish;
  end
endmodule
