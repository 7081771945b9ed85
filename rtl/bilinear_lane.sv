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
  logic                edge_valid;
  logic                row_valid;
  logic                tap_clk;
  logic                edge_clk;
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

  // Top-left pixel and the differences along the edges of the cell
  logic signed [7:0]   corner [8];
  logic signed [8:0]   across [8];               // top right - top left
  logic signed [8:0]   down [8];                 // bottom left - top left
  logic signed [9:0]   twist [8];                // bottom edge difference - top edge difference
  logic [5:0]          edge_fx;
  logic [5:0]          edge_fy;
  logic                edge_parity;
  logic                edge_last_box;

  // Top row and the vertical difference
  logic signed [14:0]  top [8];
  logic signed [15:0]  rise [8];                 // bottom row - top row
  logic [5:0]          row_fy;
  logic                row_parity;
  logic                row_last_box;

  logic signed [7:0]   corner_next [8];
  logic signed [8:0]   across_next [8];
  logic signed [8:0]   down_next [8];
  logic signed [9:0]   twist_next [8];
  logic signed [14:0]  top_next [8];
  logic signed [15:0]  rise_next [8];
  logic signed [19:0]  sample_next [8];

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      tap_valid <= 1'b0;
      edge_valid <= 1'b0;
      row_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      tap_valid <= grant_valid;
      edge_valid <= tap_valid;
      row_valid <= edge_valid;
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

  // EDGE DIFFERENCES
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic signed [7:0]  top_left;
      logic signed [7:0]  top_right;
      logic signed [7:0]  bottom_left;
      logic signed [7:0]  bottom_right;
      top_left = tap_q[2 * (y_odd_q ? 1 : 0) + (x_odd_q ? 1 : 0)][8 * c +: 8];
      top_right = tap_q[2 * (y_odd_q ? 1 : 0) + (x_odd_q ? 0 : 1)][8 * c +: 8];
      bottom_left = tap_q[2 * (y_odd_q ? 0 : 1) + (x_odd_q ? 1 : 0)][8 * c +: 8];
      bottom_right = tap_q[2 * (y_odd_q ? 0 : 1) + (x_odd_q ? 0 : 1)][8 * c +: 8];
      corner_next[c] = top_left;
      across_next[c] = 9'(top_right) - 9'(top_left);
      down_next[c] = 9'(bottom_left) - 9'(top_left);
      twist_next[c] = 10'(bottom_right) - 10'(bottom_left) - 10'(top_right) + 10'(top_left);
    end
  end

  clock_gate u_edge_gate (
    .clk       (clk),
    .enable    (tap_valid),
    .scan_en   (scan_en),
    .gated_clk (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    corner <= corner_next;
    across <= across_next;
    down <= down_next;
    twist <= twist_next;
    edge_fx <= fx_q;
    edge_fy <= fy_q;
    edge_parity <= parity_q;
    edge_last_box <= last_box_q;
  end

  // HORIZONTAL: top = 64 top left + fx across, rise = 64 down + fx twist
  // The rise is bottom - top of the usual two-row form. It fits 16 bits
  // although its two terms do not, so it is formed modulo 2**16.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      top_next[c] = (15'(corner[c]) <<< 6) + 15'($signed({1'b0, edge_fx}) * across[c]);
      rise_next[c] = (16'(down[c]) <<< 6) + 16'($signed({1'b0, edge_fx}) * twist[c]);
    end
  end

  clock_gate u_row_gate (
    .clk       (clk),
    .enable    (edge_valid),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    top <= top_next;
    rise <= rise_next;
    row_fy <= edge_fy;
    row_parity <= edge_parity;
    row_last_box <= edge_last_box;
  end

  // VERTICAL: 64 top + fy rise, in units of 1/4096
  always_comb begin
    for (int c = 0; c < 8; c++)
      sample_next[c] = 20'((22'(top[c]) <<< 6) + $signed({1'b0, row_fy}) * rise[c]);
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
