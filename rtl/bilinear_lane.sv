// Bilinear interpolation of one sample, eight channels, with 6-bit weights.
module bilinear_lane (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              grant_valid,
  input  logic [3:0][63:0]  taps,
  input  logic [5:0]        fx,
  input  logic [5:0]        fy,
  input  logic              x_odd,
  input  logic              y_odd,
  input  logic              parity,
  input  logic              last_box,
  output logic              result_valid,
  output logic [7:0][19:0]  result,
  output logic              result_parity,
  output logic              result_last_box
);

  logic                rst_n_q;
  logic                tap_valid;
  logic                row_valid;
  logic                tap_clk;
  logic                row_clk;
  logic                sample_clk;

  // Tap 2 r + e is row parity r, column parity e
  logic [3:0][63:0]    tap_q;
  logic [5:0]          fx_q;
  logic [5:0]          fy_q;
  logic                x_odd_q;
  logic                y_odd_q;
  logic                parity_q;
  logic                last_box_q;

  // Horizontal results by row parity
  logic signed [14:0]  row_q [2][8];
  logic [5:0]          row_fy;
  logic                row_y_odd;
  logic                row_parity;
  logic                row_last_box;

  logic signed [14:0]  row_next [2][8];
  logic signed [19:0]  sample_next [8];

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      tap_valid <= 1'b0;
      row_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      tap_valid <= grant_valid;
      row_valid <= tap_valid;
      result_valid <= row_valid;
    end
  end

  // LANE REGISTERS
  clock_gate u_tap_gate (
    .clk       (clk),
    .enable    (grant_valid),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap_q <= taps;
    fx_q <= fx;
    fy_q <= fy;
    x_odd_q <= x_odd;
    y_odd_q <= y_odd;
    parity_q <= parity;
    last_box_q <= last_box;
  end

  // HORIZONTAL: (64 - fx) left + fx right, formed as 64 left + fx (right - left)
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 8; c++) begin
        logic signed [7:0]  left;
        logic signed [7:0]  right;
        logic signed [8:0]  difference;
        left = tap_q[2 * r + (x_odd_q ? 1 : 0)][8 * c +: 8];
        right = tap_q[2 * r + (x_odd_q ? 0 : 1)][8 * c +: 8];
        difference = 9'(right) - 9'(left);
        row_next[r][c] = (15'(left) <<< 6) + 15'($signed({1'b0, fx_q}) * difference);
      end
    end
  end

  clock_gate u_row_gate (
    .clk       (clk),
    .enable    (tap_valid),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_q <= row_next;
    row_fy <= fy_q;
    row_y_odd <= y_odd_q;
    row_parity <= parity_q;
    row_last_box <= last_box_q;
  end

  // VERTICAL: 64 top + fy (bottom - top), in units of 1/4096
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic signed [14:0] top;
      logic signed [14:0] bottom;
      logic signed [15:0] difference;
      top = row_y_odd ? row_q[1][c] : row_q[0][c];
      bottom = row_y_odd ? row_q[0][c] : row_q[1][c];
      difference = 16'(bottom) - 16'(top);
      sample_next[c] = 20'((22'(top) <<< 6) + $signed({1'b0, row_fy}) * difference);
    end
  end

  clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (row_valid),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    for (int c = 0; c < 8; c++)
      result[c] <= sample_next[c];
    result_parity <= row_parity;
    result_last_box <= row_last_box;
  end

endmodule
