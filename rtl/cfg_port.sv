// Register port front end in the cfg_clk domain.
module cfg_port (
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,

  output logic        request,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_data,
  input  logic        acknowledge,
  input  logic [31:0] read_hold
);

  logic rst_n_q;

  always_ff @(posedge cfg_clk) begin
    rst_n_q <= rst_n;
  end

  // REQUEST
  always_ff @(posedge cfg_clk) begin
    if (!rst_n_q)
      request <= 1'b0;
    else
      request <= cfg_req;
  end

  // Address, direction and data are captured with the request and then held
  // while it is high, because the core samples them in its own clock.
  logic access_clk;

  clock_gate u_access_gate (
    .clk       (cfg_clk),
    .enable    (~request),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= cfg_we;
    access_address <= cfg_addr;
    access_data <= cfg_wdata;
  end

  // ACKNOWLEDGE
  logic acknowledge_sync;

  sync_2ff u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (rst_n_q),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  always_ff @(posedge cfg_clk) begin
    if (!rst_n_q)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= acknowledge_sync;
  end

  // READ DATA
  // The core holds its read data from before it raises the acknowledge, so
  // the synchronized acknowledge qualifies the capture.
  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk       (cfg_clk),
    .enable    (acknowledge_sync & ~cfg_ack),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    cfg_rdata <= read_hold;
  end

endmodule
