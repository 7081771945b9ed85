// Two-bin sample window, bank grants, read addresses and the read crossbar to the lanes.
module bank_arbiter
  import shad_rroi_pkg::*;
#(
  parameter int POS_W = 29,
  parameter int FIFO_DEPTH = 8,
  parameter int FILL_W = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           bin_valid,
  output logic                           bin_take,
  input  logic [3:0][POS_W-1:0]          bin_x,
  input  logic [3:0][POS_W-1:0]          bin_y,
  input  logic                           bin_last_box,
  input  logic                           bin_last_pass,
  output logic [BANKS-1:0]               bank_enable,
  output logic [BANKS-1:0][BANK_AW-1:0]  bank_address,
  input  logic [BANKS-1:0][63:0]         bank_data,
  output logic [LANES-1:0]               lane_valid,
  output logic [LANES-1:0][3:0][63:0]    lane_taps,
  output logic [LANES-1:0][5:0]          lane_fx,
  output logic [LANES-1:0][5:0]          lane_fy,
  output logic [LANES-1:0]               lane_x_odd,
  output logic [LANES-1:0]               lane_y_odd,
  output logic [LANES-1:0]               lane_parity,
  output logic [LANES-1:0]               lane_last_box,
  input  logic                           fifo_write,
  input  logic [FILL_W-1:0]              fifo_fill,
  output logic                           pass_issued,
  output logic                           idle
);

  localparam int INT_W = POS_W - 16;
  localparam int COUNT_W = FILL_W + 1;

  // Banks a sample reads: bank 4 r + c holds word {row_word[r], col_word[c]}
  typedef struct packed {
    logic [3:0]      col_use;
    logic [3:0][3:0] col_word;
    logic [1:0]      row_use;
    logic [1:0][3:0] row_word;
  } banks_t;

  typedef struct packed {
    banks_t          banks;
    logic [5:0]      fx;
    logic [5:0]      fy;
    logic            x_odd;
    logic            y_odd;
  } sample_t;

  function automatic sample_t decode(input logic [POS_W-1:10] x, input logic [POS_W-1:10] y);
    sample_t          s;
    logic [INT_W-1:0] x0;
    logic [INT_W-1:0] y0;
    logic [5:0]       x1;
    logic [4:0]       y1;
    logic             x0_in;
    logic             x1_in;
    logic             y0_in;
    logic             y1_in;
    x0 = x[POS_W-1:16];
    y0 = y[POS_W-1:16];
    x1 = x0[5:0] + 6'd1;
    y1 = y0[4:0] + 5'd1;
    x0_in = x0[INT_W-1:6] == '0;
    y0_in = y0[INT_W-1:5] == '0;
    x1_in = x0 == '1 || (x0_in && x0[5:0] != 6'h3F);
    y1_in = y0 == '1 || (y0_in && y0[4:0] != 5'h1F);
    for (int c = 0; c < 4; c++) begin
      s.banks.col_use[c] = (x0_in && x0[1:0] == 2'(c)) || (x1_in && x1[1:0] == 2'(c));
      s.banks.col_word[c] = x0[1:0] == 2'(c) ? x0[5:2] : x1[5:2];
    end
    for (int r = 0; r < 2; r++) begin
      s.banks.row_use[r] = (y0_in && y0[0] == 1'(r)) || (y1_in && y1[0] == 1'(r));
      s.banks.row_word[r] = y0[0] == 1'(r) ? y0[4:1] : y1[4:1];
    end
    s.fx = x[15:10];
    s.fy = y[15:10];
    s.x_odd = x0[0];
    s.y_odd = y0[0];
    return s;
  endfunction

  // Two samples may read together unless some bank would need two words.
  function automatic logic compatible(input banks_t a, input banks_t b);
    logic conflict;
    conflict = 1'b0;
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 4; c++) begin
        if (a.row_use[r] && b.row_use[r] && a.col_use[c] && b.col_use[c]
            && (a.row_word[r] != b.row_word[r] || a.col_word[c] != b.col_word[c]))
          conflict = 1'b1;
      end
    end
    return !conflict;
  endfunction

  function automatic int pair_index(input int i, input int j);
    return i * (7 - i) / 2 + j - i - 1;
  endfunction

  logic                rst_n_q;

  // DECODE STAGE
  logic                c_valid;
  sample_t             c_sample [4];
  logic                c_last_box;
  logic                c_last_pass;
  logic                c_clk;

  // WINDOW: slot A holds the older bin, slot B the next
  logic                a_valid;
  logic [3:0]          a_mask;
  sample_t             a_sample [4];
  logic                a_parity;
  logic                a_last_box;
  logic                a_last_pass;
  logic                b_valid;
  logic [3:0]          b_mask;
  sample_t             b_sample [4];
  logic                b_parity;
  logic                b_last_box;
  logic                b_last_pass;
  logic [5:0]          compat_aa;
  logic [15:0]         compat_ab;
  logic [5:0]          compat_bb;
  logic                window_clk;
  logic                admit_parity;
  logic [COUNT_W-1:0]  in_flight;

  logic [5:0]          compat_cc;
  logic [15:0]         compat_bc;
  sample_t             window_sample [8];
  logic [7:0]          compat [8];
  logic [7:0]          candidate;
  logic [7:0]          avail;
  logic [7:0]          row_mask;
  logic [7:0]          pick [LANES];
  logic [7:0]          taken;
  logic [3:0]          a_left;
  logic [3:0]          b_left;
  logic                shift;
  logic                credit_ok;
  logic                admit;
  logic                pass_issued_q;
  sample_t             chosen [LANES];
  logic [LANES-1:0]    chosen_parity;
  logic [LANES-1:0]    chosen_last_box;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // DECODE STAGE
  assign bin_take = bin_valid && (!c_valid || admit);

  clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (bin_take),
    .scan_en   (scan_en),
    .gated_clk (c_clk)
  );

  always_ff @(posedge c_clk) begin
    for (int q = 0; q < 4; q++)
      c_sample[q] <= decode(bin_x[q][POS_W-1:10], bin_y[q][POS_W-1:10]);
    c_last_box <= bin_last_box;
    c_last_pass <= bin_last_pass;
  end

  // COMPATIBILITY OF THE NEXT BIN
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++)
        compat_cc[pair_index(i, j)] = compatible(c_sample[i].banks, c_sample[j].banks);
      for (int j = 0; j < 4; j++)
        compat_bc[4 * i + j] = compatible(b_sample[i].banks, c_sample[j].banks);
    end
  end

  // CANDIDATES AND COMPATIBILITY MATRIX, A in bits 0 to 3
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      window_sample[i] = a_sample[i];
      window_sample[4 + i] = b_sample[i];
    end
    for (int i = 0; i < 8; i++)
      compat[i] = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        compat[i][j] = compat_aa[pair_index(i, j)];
        compat[j][i] = compat_aa[pair_index(i, j)];
        compat[4 + i][4 + j] = compat_bb[pair_index(i, j)];
        compat[4 + j][4 + i] = compat_bb[pair_index(i, j)];
      end
      for (int j = 0; j < 4; j++) begin
        compat[i][4 + j] = compat_ab[4 * i + j];
        compat[4 + j][i] = compat_ab[4 * i + j];
      end
    end
  end

  assign candidate = {b_valid ? b_mask : 4'd0, a_valid ? a_mask : 4'd0};

  // GRANT: oldest candidate first, then each next one compatible with all earlier grants
  always_comb begin
    avail = candidate;
    taken = '0;
    for (int m = 0; m < LANES; m++) begin
      pick[m] = avail & (~avail + 8'd1);
      row_mask = '0;
      for (int i = 0; i < 8; i++) begin
        if (pick[m][i])
          row_mask = row_mask | compat[i];
      end
      avail = avail & ~pick[m] & row_mask;
      taken = taken | pick[m];
    end
  end

  // WINDOW SHIFT AND ADMISSION
  assign a_left = a_mask & ~taken[3:0];
  assign b_left = b_mask & ~taken[7:4];
  assign shift = !a_valid || a_left == 4'd0;
  assign credit_ok = COUNT_W'(in_flight) + COUNT_W'(fifo_fill) < COUNT_W'(FIFO_DEPTH);
  assign admit = shift && c_valid && credit_ok;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      c_valid <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      a_mask <= '0;
      b_mask <= '0;
      a_parity <= 1'b0;
      b_parity <= 1'b0;
      a_last_box <= 1'b0;
      b_last_box <= 1'b0;
      a_last_pass <= 1'b0;
      b_last_pass <= 1'b0;
      admit_parity <= 1'b0;
      in_flight <= '0;
      pass_issued_q <= 1'b0;
    end else begin
      if (bin_take)
        c_valid <= 1'b1;
      else if (admit)
        c_valid <= 1'b0;
      if (shift) begin
        a_valid <= b_valid;
        a_mask <= b_left;
        a_parity <= b_parity;
        a_last_box <= b_last_box;
        a_last_pass <= b_last_pass;
        b_valid <= admit;
        b_mask <= 4'hF;
        b_parity <= admit_parity;
        b_last_box <= c_last_box;
        b_last_pass <= c_last_pass;
      end else begin
        a_mask <= a_left;
        b_mask <= b_left;
      end
      if (admit)
        admit_parity <= !admit_parity;
      in_flight <= in_flight + COUNT_W'(admit) - COUNT_W'(fifo_write);
      pass_issued_q <= shift && a_valid && a_last_pass;
    end
  end

  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    a_sample <= b_sample;
    b_sample <= c_sample;
    compat_aa <= compat_bb;
    compat_ab <= compat_bc;
    compat_bb <= compat_cc;
  end

  assign pass_issued = pass_issued_q;
  assign idle = !bin_valid && !c_valid && in_flight == '0;

  // BANK READS: banks shared by two grants are read at one word, so the words OR together
  always_comb begin
    bank_enable = '0;
    bank_address = '0;
    for (int i = 0; i < 8; i++) begin
      for (int r = 0; r < 2; r++) begin
        for (int c = 0; c < 4; c++) begin
          if (taken[i] && window_sample[i].banks.row_use[r] && window_sample[i].banks.col_use[c]) begin
            bank_enable[4 * r + c] = 1'b1;
            bank_address[4 * r + c] = bank_address[4 * r + c]
                                      | {window_sample[i].banks.row_word[r], window_sample[i].banks.col_word[c]};
          end
        end
      end
    end
  end

  // LANE SELECTION
  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      chosen[m] = '0;
      for (int i = 0; i < 8; i++) begin
        if (pick[m][i])
          chosen[m] = chosen[m] | window_sample[i];
      end
      chosen_parity[m] = pick[m][3:0] != 4'd0 ? a_parity : b_parity;
      chosen_last_box[m] = pick[m][3:0] != 4'd0 ? a_last_box : b_last_box;
    end
  end

  for (genvar m = 0; m < LANES; m++) begin : lane
    logic             grant_clk;
    logic             valid_q;
    logic [3:0][1:0]  select_q;
    logic [5:0]       fx_q;
    logic [5:0]       fy_q;
    logic             x_odd_q;
    logic             y_odd_q;
    logic             parity_q;
    logic             last_box_q;

    clock_gate u_grant_gate (
      .clk       (clk),
      .enable    (pick[m] != 8'd0),
      .scan_en   (scan_en),
      .gated_clk (grant_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n_q)
        valid_q <= 1'b0;
      else
        valid_q <= pick[m] != 8'd0;
    end

    // Tap 2 r + e is the pixel of row parity r and column parity e, from bank 4 r + e or 4 r + e + 2.
    always_ff @(posedge grant_clk) begin
      for (int r = 0; r < 2; r++) begin
        for (int e = 0; e < 2; e++) begin
          select_q[2 * r + e][0] <= chosen[m].banks.row_use[r] & chosen[m].banks.col_use[e];
          select_q[2 * r + e][1] <= chosen[m].banks.row_use[r] & chosen[m].banks.col_use[e + 2];
        end
      end
      fx_q <= chosen[m].fx;
      fy_q <= chosen[m].fy;
      x_odd_q <= chosen[m].x_odd;
      y_odd_q <= chosen[m].y_odd;
      parity_q <= chosen_parity[m];
      last_box_q <= chosen_last_box[m];
    end

    assign lane_valid[m] = valid_q;
    assign lane_fx[m] = fx_q;
    assign lane_fy[m] = fy_q;
    assign lane_x_odd[m] = x_odd_q;
    assign lane_y_odd[m] = y_odd_q;
    assign lane_parity[m] = parity_q;
    assign lane_last_box[m] = last_box_q;

    // READ CROSSBAR
    for (genvar t = 0; t < 4; t++) begin : tap
      assign lane_taps[m][t] = ({64{select_q[t][0]}} & bank_data[4 * (t / 2) + t % 2])
                             | ({64{select_q[t][1]}} & bank_data[4 * (t / 2) + t % 2 + 2]);
    end
  end

endmodule
