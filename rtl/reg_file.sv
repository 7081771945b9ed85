// Core-domain registers and the core side of the register handshake.
module reg_file
  import shad_rroi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_data,
  output logic        acknowledge,
  output logic [31:0] read_hold,

  output logic        run,
  output logic [7:0]  threshold,
  output logic [7:0]  groups,
  output logic [15:0] gain,

  input  logic        frame_busy,
  input  logic        crop_phase,
  input  logic        tile_complete,
  input  logic [7:0]  kept_count,
  input  logic        frame_done
);

  logic rst_n_q;
  logic handshake_rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    handshake_rst_n_q <= handshake_rst_n;
  end

  // HANDSHAKE
  // The request synchronizer and the acknowledge follow cfg_rst_n, not rst_n.
  // A core reset only blocks serving, so the acknowledge can fall during it
  // but never rise, and a held request is served once after it.
  logic request_sync;
  logic serve;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n_q),
    .d     (request),
    .q     (request_sync)
  );

  assign serve = request_sync & ~acknowledge & rst_n_q & handshake_rst_n_q;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n_q)
      acknowledge <= 1'b0;
    else if (serve)
      acknowledge <= 1'b1;
    else if (!request_sync)
      acknowledge <= 1'b0;
  end

  // REGISTERS
  logic [15:0] frames;
  logic        write_strobe;

  assign write_strobe = serve & access_write;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      run <= 1'b0;
      threshold <= 8'h80;
      groups <= 8'h01;
      gain <= 16'h0100;
      frames <= 16'h0000;
    end else begin
      if (write_strobe) begin
        case (access_address)
          ADDR_CTRL:      run <= access_data[0];
          ADDR_THRESHOLD: threshold <= access_data[7:0];
          ADDR_GROUPS:    groups <= access_data[7:0];
          ADDR_GAIN:      gain <= access_data[15:0];
          default:        ;
        endcase
      end
      if (frame_done)
        frames <= frames + 16'd1;
    end
  end

  // READ DATA
  logic [31:0] read_value;
  logic [15:0] unused_access_data;

  assign unused_access_data = access_data[31:16];

  always_comb begin
    case (access_address)
      ADDR_CTRL:      read_value = {31'h0, run};
      ADDR_STATUS:    read_value = {16'h0, kept_count, 5'h0, tile_complete, crop_phase, frame_busy};
      ADDR_THRESHOLD: read_value = {24'h0, threshold};
      ADDR_GROUPS:    read_value = {24'h0, groups};
      ADDR_GAIN:      read_value = {16'h0, gain};
      ADDR_CONFIG:    read_value = {16'h0, 8'(KEPT_DEPTH), 5'h0, 3'(LANES)};
      ADDR_FRAMES:    read_value = {16'h0, frames};
      ADDR_ID:        read_value = BLOCK_ID;
      default:        read_value = 32'h0;
    endcase
  end

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (serve),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  // Writes answer with 0.
  always_ff @(posedge hold_clk) begin
    read_hold <= access_write ? 32'h0 : read_value;
  end

endmodule
