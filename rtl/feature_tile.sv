// Feature tile buffer: eight SRAM banks, the feature write port and the tile state.
module feature_tile
  import shad_rroi_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           run,
  input  logic [63:0]                    feat_tdata,
  input  logic                           feat_tvalid,
  output logic                           feat_tready,
  input  logic                           tile_free,
  output logic                           tile_complete,
  input  logic [BANKS-1:0]               read_enable,
  input  logic [BANKS-1:0][BANK_AW-1:0]  read_address,
  output logic [BANKS-1:0][63:0]         read_data
);

  typedef enum logic [1:0] {
    TILE_FREE,
    TILE_LOADING,
    TILE_COMPLETE
  } tile_state_t;

  logic              rst_n_q;
  tile_state_t       state;
  tile_state_t       state_next;
  logic              ready_q;
  logic              accept;
  logic [10:0]       beat_count;
  logic              write_valid;
  logic [10:0]       write_pixel;
  logic [63:0]       write_data;
  logic              write_clk;
  logic [2:0]        write_bank;
  logic [BANK_AW-1:0] write_address;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign feat_tready = ready_q & rst_n_q;
  assign accept = feat_tvalid & feat_tready;

  // TILE STATE
  always_comb begin
    state_next = state;
    case (state)
      TILE_FREE: begin
        if (accept)
          state_next = TILE_LOADING;
      end
      TILE_LOADING: begin
        if (accept && beat_count == 11'(TILE_BEATS - 1))
          state_next = TILE_COMPLETE;
      end
      TILE_COMPLETE: begin
        if (tile_free)
          state_next = TILE_FREE;
      end
      default: begin
        state_next = TILE_FREE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      state <= TILE_FREE;
      ready_q <= 1'b0;
      beat_count <= '0;
      write_valid <= 1'b0;
    end else begin
      state <= state_next;
      ready_q <= run && state_next != TILE_COMPLETE;
      write_valid <= accept;
      if (accept)
        beat_count <= beat_count + 11'd1;
    end
  end

  assign tile_complete = state == TILE_COMPLETE;

  // BOUNDARY REGISTER
  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_pixel <= beat_count;
    write_data <= feat_tdata;
  end

  // Pixel (x, y) goes to bank 4 (y mod 2) + (x mod 4) at word 16 (y >> 1) + (x >> 2).
  assign write_bank = {write_pixel[6], write_pixel[1:0]};
  assign write_address = {write_pixel[10:7], write_pixel[5:2]};

  // BANKS
  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic write_here;

    assign write_here = write_valid && write_bank == 3'(b);

    sram_256x64 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (write_here | read_enable[b]),
      .write      (write_valid),
      .address    (write_valid ? write_address : read_address[b]),
      .write_data (write_data),
      .read_data  (read_data[b])
    );
  end

endmodule
