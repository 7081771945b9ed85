// Self-checking bench of iou_unit against vectors from the bit-exact model.
module iou_unit_tb #(
  parameter int LATENCY = 22
);

  localparam int MAX_PAIRS = 65536;
  localparam int LINE_BITS = 340;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         pair_valid = 1'b0;
  logic [3:0]   pair_tag = '0;
  logic [127:0] cand_box = '0;
  logic [7:0]   threshold = '0;
  logic [127:0] kept_box = '0;
  logic         decision_valid;
  logic         decision_suppress;
  logic [3:0]   decision_tag;

  iou_unit dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .pair_valid        (pair_valid),
    .pair_tag          (pair_tag),
    .cand_box          (cand_box),
    .threshold         (threshold),
    .kept_box          (kept_box),
    .decision_valid    (decision_valid),
    .decision_suppress (decision_suppress),
    .decision_tag      (decision_tag)
  );

  always #0.5 clk = ~clk;

  // VECTORS
  logic [LINE_BITS-1:0] vectors [MAX_PAIRS];
  logic [31:0]          count_word [1];
  int                   pair_count;
  string                cases;

  initial begin
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/iou";
    $readmemh({cases, "/count.hex"}, count_word);
    pair_count = int'(count_word[0]);
    if (pair_count <= 0 || pair_count > MAX_PAIRS)
      $fatal(1, "bad pair count %0d in %s", pair_count, cases);
    $readmemh({cases, "/pairs.hex"}, vectors, 0, pair_count - 1);
  end

  function automatic logic [7:0] gap_of(int i);
    return vectors[i][339:332];
  endfunction

  function automatic logic [7:0] threshold_of(int i);
    return vectors[i][331:324];
  endfunction

  function automatic logic suppress_of(int i);
    return vectors[i][320];
  endfunction

  function automatic logic [31:0] intersection_of(int i);
    return vectors[i][319:288];
  endfunction

  function automatic logic [31:0] union_of(int i);
    return vectors[i][287:256];
  endfunction

  function automatic logic [127:0] cand_of(int i);
    return vectors[i][255:128];
  endfunction

  function automatic logic [127:0] kept_of(int i);
    return vectors[i][127:0];
  endfunction

  // CYCLE COUNT AND SCOREBOARD
  int cycle = 0;
  int issue_cycle [MAX_PAIRS];
  int issued = 0;
  int decided = 0;
  int passed = 0;
  int failed = 0;
  int errors = 0;
  int next_due = 0;
  bit pair_bad [MAX_PAIRS];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  task automatic fail_pair(input int i, input string message);
    pair_bad[i] = 1'b1;
    fail($sformatf("pair %0d %s", i, message));
  endtask

  // Outputs and internal results are sampled in the middle of the cycle.
  always @(negedge clk) begin
    if (rst_n) begin
      for (int i = next_due; i < issued; i++) begin
        if (cycle == issue_cycle[i] + LATENCY - 3 && 32'(dut.s18_intersection) != intersection_of(i))
          fail_pair(i, $sformatf("intersection %0d, model %0d", dut.s18_intersection, intersection_of(i)));
        if (cycle == issue_cycle[i] + LATENCY - 2 && 32'($signed(dut.s19_union)) != union_of(i))
          fail_pair(i, $sformatf("union %0d, model %0d", dut.s19_union, $signed(union_of(i))));
      end
      if (next_due < issued && cycle == issue_cycle[next_due] + LATENCY) begin
        if (!decision_valid)
          fail_pair(next_due, $sformatf("has no decision %0d cycles after issue", LATENCY));
        else if (decision_tag != next_due[3:0] || decision_suppress != suppress_of(next_due))
          fail_pair(next_due, $sformatf("tag %0h suppress %0d, model tag %0h suppress %0d",
                                        decision_tag, decision_suppress, next_due[3:0], suppress_of(next_due)));
        if (pair_bad[next_due])
          failed++;
        else
          passed++;
        decided++;
        next_due++;
      end else if (decision_valid) begin
        fail("decision without a pair due");
      end
    end else if (decision_valid) begin
      fail("decision during reset");
    end
  end

  // STIMULUS
  // Inputs change just after the rising edge. Outside their valid cycles the
  // boxes and threshold carry noise so a stray sample shows up as a mismatch.
  task automatic drive_noise();
    cand_box = {$urandom, $urandom, $urandom, $urandom};
    kept_box = {$urandom, $urandom, $urandom, $urandom};
    threshold = 8'($urandom);
  endtask

  initial begin
    drive_noise();
    repeat (3) @(posedge clk);
    #0.1;
    pair_valid = 1'b1;
    @(posedge clk);
    #0.1;
    pair_valid = 1'b0;
    repeat (30) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    for (int i = 0; i < pair_count; i++) begin
      #0.1;
      pair_valid = 1'b1;
      pair_tag = 4'(i);
      cand_box = cand_of(i);
      threshold = threshold_of(i);
      kept_box = {$urandom, $urandom, $urandom, $urandom};
      issue_cycle[i] = cycle;
      issued = i + 1;
      @(posedge clk);
      #0.1;
      pair_valid = 1'b0;
      pair_tag = 4'($urandom);
      kept_box = kept_of(i);
      @(posedge clk);
      #0.1;
      drive_noise();
      repeat (int'(gap_of(i)) - 2) @(posedge clk);
    end

    repeat (LATENCY + 4) @(posedge clk);
    if (decided != pair_count)
      fail($sformatf("%0d decisions for %0d pairs", decided, pair_count));
    $display("iou_unit: %0d pairs, latency %0d cycles", pair_count, LATENCY);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || errors != 0)
      $fatal(1, "iou_unit: %0d errors", errors);
    $finish;
  end

endmodule
