// Checks that a generated sequential cell model stores on the edge or level its kind requires.
`timescale 1ns/1ps

module cell_check_tb;
  reg clk = 1'b0;
  reg d = 1'b0;
  reg se = 1'b0;
  reg si = 1'b0;
  wire out;
  integer errors = 0;

`ifdef KIND_ICG
  `CELL dut (.CLK(clk), .ENA(d), .SE(se), .GCLK(out));
`elsif KIND_SDF
  wire qn;
  `CELL dut (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn));
  assign out = ~qn;
`elsif KIND_INVERTED
  wire qn;
  `CELL dut (.CLK(clk), .D(d), .QN(qn));
  assign out = ~qn;
`else
  `CELL dut (.CLK(clk), .D(d), .Q(out));
`endif

  task expect;
    input value;
    input [8*40-1:0] what;
    begin
      #1;
      if (out !== value) begin
        $display("FAIL %0s, output %b", what, out);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
`ifdef KIND_ICG
    d = 1'b1; expect(1'b0, "gated clock low while CLK low");
    clk = 1'b1; expect(1'b1, "enabled clock passes");
    d = 1'b0; expect(1'b1, "enable held while CLK high");
    clk = 1'b0; expect(1'b0, "gated clock falls with CLK");
    clk = 1'b1; expect(1'b0, "disabled clock blocked");
    d = 1'b1; expect(1'b0, "no pulse from enable while CLK high");
    clk = 1'b0; se = 1'b1; d = 1'b0; #1;
    clk = 1'b1; expect(1'b1, "test enable passes clock");
    clk = 1'b0; expect(1'b0, "test enable low phase");
`elsif KIND_LOW_LATCH
    d = 1'b1; expect(1'b1, "transparent while CLK low");
    clk = 1'b1; d = 1'b0; expect(1'b1, "holds while CLK high");
    clk = 1'b0; expect(1'b0, "follows after CLK falls");
`elsif KIND_HIGH_LATCH
    clk = 1'b1; d = 1'b1; expect(1'b1, "transparent while CLK high");
    clk = 1'b0; d = 1'b0; expect(1'b1, "holds while CLK low");
    clk = 1'b1; expect(1'b0, "follows after CLK rises");
`elsif KIND_NEGEDGE
    clk = 1'b1; d = 1'b1; #1;
    clk = 1'b0; expect(1'b1, "stores on falling edge");
    d = 1'b0; expect(1'b1, "holds while CLK low");
    clk = 1'b1; expect(1'b1, "ignores rising edge");
    clk = 1'b0; expect(1'b0, "stores next falling edge");
`else
    d = 1'b1; #1;
    clk = 1'b1; expect(1'b1, "stores on rising edge");
    d = 1'b0; expect(1'b1, "holds while CLK high");
    clk = 1'b0; expect(1'b1, "ignores falling edge");
    clk = 1'b1; expect(1'b0, "stores next rising edge");
  `ifdef KIND_SDF
    clk = 1'b0; se = 1'b1; si = 1'b1; d = 1'b0; #1;
    clk = 1'b1; expect(1'b1, "stores SI in shift");
    clk = 1'b0; si = 1'b0; d = 1'b1; #1;
    clk = 1'b1; expect(1'b0, "ignores D in shift");
  `endif
`endif
    if (errors == 0)
      $display("PASS");
    $finish;
  end
endmodule
