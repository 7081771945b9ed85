// Shifts a random pattern through every scan chain of a shad_rroi netlist and checks what leaves it.
`timescale 1ns/1ps

module scan_shift_tb;
  localparam CHAINS = 16;
  localparam EXTRA = 40;          // shift cycles beyond the longest chain
  localparam HISTORY = 1 << 18;

  // CHAINS FROM THE NETLIST
  reg [31:0] chain_word [0:CHAINS-1];
  integer length [0:CHAINS-1];
  reg inverted [0:CHAINS-1];
  integer longest;
  integer k;
  reg [1023:0] chains_file;

  // CLOCKS
  // Both clocks shift in phase at 10 ns, as the lockup latches between domains expect.
  reg clk = 1'b0;

  always #5 clk = ~clk;

  // PORTS
  reg  [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  shad_rroi dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .box_tdata   (128'd0),
    .box_tvalid  (1'b0),
    .box_tlast   (1'b0),
    .feat_tdata  (64'd0),
    .feat_tvalid (1'b0),
    .feat_tlast  (1'b0),
    .crop_tready (1'b0),
    .kept_tready (1'b0),
    .cfg_clk     (clk),
    .cfg_rst_n   (1'b1),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (8'd0),
    .cfg_wdata   (32'd0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // PATTERN
  // A xorshift sequence gives every chain its own non-repeating bits, so a wrong
  // length or two swapped chains cannot line up by chance.
  reg [15:0] history [0:HISTORY-1];
  reg [31:0] state = 32'h2545f491;

  function [31:0] next_state;
    input [31:0] value;
    reg [31:0] x;
    begin
      x = value ^ (value << 13);
      x = x ^ (x >> 17);
      next_state = x ^ (x << 5);
    end
  endfunction

  // SHIFT AND COMPARE
  integer edges = 0;
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer first_mismatch [0:CHAINS-1];
  integer errors = 0;
  reg expected;

  initial begin
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("FAIL no +chains file");
      $finish;
    end
    $readmemh(chains_file, chain_word);
    longest = 0;
    for (k = 0; k < CHAINS; k = k + 1) begin
      if (^chain_word[k] === 1'bx) begin
        $display("FAIL chain %0d missing from %0s", k, chains_file);
        $finish;
      end
      length[k] = chain_word[k] >> 1;
      inverted[k] = chain_word[k][0];
      compared[k] = 0;
      mismatches[k] = 0;
      if (length[k] > longest)
        longest = length[k];
    end
    if (longest + EXTRA >= HISTORY) begin
      $display("FAIL longest chain %0d exceeds the pattern history", longest);
      $finish;
    end
    history[0] = state[15:0];
    scan_in = history[0];
  end

  // The output after edge e carries the bit shifted in before edge e - length + 1.
  always @(negedge clk) begin
    edges = edges + 1;
    for (k = 0; k < CHAINS; k = k + 1) begin
      if (edges >= length[k]) begin
        expected = history[edges - length[k]][k] ^ inverted[k];
        compared[k] = compared[k] + 1;
        if (scan_out[k] !== expected) begin
          if (mismatches[k] == 0)
            first_mismatch[k] = edges;
          mismatches[k] = mismatches[k] + 1;
        end
      end
    end
    state = next_state(state);
    history[edges] = state[15:0];
    scan_in = history[edges];

    if (edges == longest + EXTRA) begin
      for (k = 0; k < CHAINS; k = k + 1) begin
        if (mismatches[k] != 0) begin
          $display("FAIL chain %0d: %0d of %0d bits wrong, first after edge %0d (length %0d)",
                   k, mismatches[k], compared[k], first_mismatch[k], length[k]);
          errors = errors + 1;
        end else if (compared[k] <= EXTRA) begin
          $display("FAIL chain %0d: only %0d bits compared", k, compared[k]);
          errors = errors + 1;
        end
      end
      $display("scan_shift: %0d edges, longest chain %0d, %0d chains wrong", edges, longest, errors);
      $display("SCAN_SHIFT %0s", errors == 0 ? "PASS" : "FAIL");
      $finish;
    end
  end
endmodule
