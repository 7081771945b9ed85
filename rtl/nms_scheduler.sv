// Suppression scheduler: candidate passes over the kept list, appends, kept-box output and frame control.
module nms_scheduler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [7:0]   threshold_setting,
  input  logic [7:0]   groups_setting,
  input  logic [15:0]  gain_setting,

  input  logic         frame_first,
  output logic         frame_release,

  input  logic         next_valid,
  input  logic [127:0] next_box,
  input  logic [11:0]  next_score,
  input  logic         next_last,
  output logic         next_ready,

  output logic         pair_valid,
  output logic [3:0]   pair_tag,
  output logic [127:0] cand_box,
  output logic [7:0]   threshold,
  input  logic         decision_valid,
  input  logic         decision_suppress,
  input  logic [3:0]   decision_tag,

  output logic         ram_enable,
  output logic         ram_write,
  output logic [6:0]   ram_address,

  output logic [63:0]  kept_tdata,
  output logic         kept_tvalid,
  output logic         kept_tlast,
  input  logic         kept_tready,

  output logic         crop_start,
  output logic [7:0]   crop_groups,
  output logic [7:0]   crop_kept_count,
  output logic [15:0]  crop_gain,
  input  logic         crop_done,

  output logic         frame_busy,
  output logic         crop_phase,
  output logic [7:0]   kept_count
);

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // STATES
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CHECK = 3'd1;
  localparam logic [2:0] PASS = 3'd2;
  localparam logic [2:0] APPEND = 3'd3;
  localparam logic [2:0] FINISH = 3'd4;
  localparam logic [2:0] CROP = 3'd5;

  localparam logic [2:0] SEND_NONE = 3'd0;
  localparam logic [2:0] SEND_BOX_FIRST = 3'd1;
  localparam logic [2:0] SEND_BOX_SECOND = 3'd2;
  localparam logic [2:0] SEND_END_FIRST = 3'd3;
  localparam logic [2:0] SEND_END_SECOND = 3'd4;

  logic [2:0]  state;
  logic [2:0]  send;
  logic [11:0] cand_score;
  logic        cand_last;
  logic [3:0]  tag;
  logic [1:0]  phase;
  logic [6:0]  issue_index;
  logic [7:0]  issue_left;
  logic [7:0]  decide_left;
  logic [6:0]  record_index;
  logic        crop_pending;
  logic        kept_valid_q;

  // FRAME SETTINGS
  // Copied when the frame's first beat is accepted and held until the frame is released.
  logic frame_clk;

  clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (frame_first),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    threshold <= threshold_setting;
    crop_groups <= groups_setting;
    crop_gain <= gain_setting;
  end

  assign crop_kept_count = kept_count;

  // CANDIDATE REGISTER
  logic load;
  logic cand_clk;

  assign next_ready = (state == IDLE) & (send == SEND_NONE);
  assign load = next_valid & next_ready;

  clock_gate u_cand_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    cand_box <= next_box;
    cand_score <= next_score;
    cand_last <= next_last;
  end

  // DECISIONS
  logic       match;
  logic       suppressed;
  logic       all_kept;
  logic       issue;
  logic [2:0] after_candidate;

  assign match = (state == PASS) & decision_valid & (decision_tag == tag);
  assign suppressed = match & decision_suppress;
  assign all_kept = match & ~decision_suppress & (decide_left == 8'd1);
  assign issue = (state == PASS) & (phase == 2'd3) & (issue_left != 8'd0) & ~suppressed;
  assign after_candidate = cand_last ? FINISH : IDLE;

  // FRAME AND PASS CONTROL
  logic output_idle;

  assign output_idle = (send == SEND_NONE) & ~kept_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      state <= IDLE;
      tag <= 4'd0;
      phase <= 2'd0;
      issue_index <= 7'd0;
      issue_left <= 8'd0;
      decide_left <= 8'd0;
      kept_count <= 8'd0;
      record_index <= 7'd0;
      pair_valid <= 1'b0;
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= 7'd0;
      crop_start <= 1'b0;
      crop_pending <= 1'b0;
      frame_release <= 1'b0;
      frame_busy <= 1'b0;
    end else begin
      pair_valid <= 1'b0;
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      crop_start <= 1'b0;
      frame_release <= 1'b0;

      if (frame_first) begin
        kept_count <= 8'd0;
        frame_busy <= 1'b1;
      end

      if (crop_done)
        crop_pending <= 1'b0;

      case (state)
        IDLE: begin
          if (load)
            state <= CHECK;
        end

        CHECK: begin
          if (cand_score == 12'd0 || kept_count[7]) begin
            state <= after_candidate;
          end else if (kept_count == 8'd0) begin
            ram_enable <= 1'b1;
            ram_write <= 1'b1;
            ram_address <= 7'd0;
            state <= APPEND;
          end else begin
            pair_valid <= 1'b1;
            ram_enable <= 1'b1;
            ram_address <= 7'd0;
            issue_index <= 7'd1;
            issue_left <= kept_count - 8'd1;
            decide_left <= kept_count;
            phase <= 2'd0;
            state <= PASS;
          end
        end

        PASS: begin
          phase <= phase + 2'd1;
          if (issue) begin
            pair_valid <= 1'b1;
            ram_enable <= 1'b1;
            ram_address <= issue_index;
            issue_index <= issue_index + 7'd1;
            issue_left <= issue_left - 8'd1;
          end
          if (match)
            decide_left <= decide_left - 8'd1;
          if (suppressed) begin
            tag <= tag + 4'd1;
            state <= after_candidate;
          end else if (all_kept) begin
            tag <= tag + 4'd1;
            ram_enable <= 1'b1;
            ram_write <= 1'b1;
            ram_address <= kept_count[6:0];
            state <= APPEND;
          end
        end

        APPEND: begin
          kept_count <= kept_count + 8'd1;
          record_index <= kept_count[6:0];
          state <= after_candidate;
        end

        FINISH: begin
          if (send == SEND_NONE) begin
            crop_start <= crop_groups != 8'd0;
            crop_pending <= crop_groups != 8'd0;
            state <= CROP;
          end
        end

        CROP: begin
          if (!crop_pending && output_idle) begin
            frame_release <= 1'b1;
            frame_busy <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign pair_tag = tag;
  assign crop_phase = (state == CROP);

  // KEPT-BOX OUTPUT
  // kept_tready reaches only the output register and the beat pointer.
  logic        out_load;
  logic        out_clk;
  logic [63:0] beat_data;

  assign out_load = ~kept_valid_q | kept_tready;

  always_comb begin
    case (send)
      SEND_BOX_FIRST:  beat_data = cand_box[63:0];
      SEND_BOX_SECOND: beat_data = {8'h00, cand_box[91:64], 1'b0, record_index, cand_score, cand_box[127:120]};
      SEND_END_SECOND: beat_data = {1'b1, 35'h0, kept_count, 20'h0};
      default:         beat_data = 64'h0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      send <= SEND_NONE;
      kept_valid_q <= 1'b0;
      kept_tlast <= 1'b0;
    end else begin
      if (state == APPEND)
        send <= SEND_BOX_FIRST;
      else if (state == FINISH && send == SEND_NONE)
        send <= SEND_END_FIRST;
      else if (out_load) begin
        case (send)
          SEND_BOX_FIRST:  send <= SEND_BOX_SECOND;
          SEND_END_FIRST:  send <= SEND_END_SECOND;
          default:         send <= SEND_NONE;
        endcase
      end
      if (out_load) begin
        kept_valid_q <= send != SEND_NONE;
        kept_tlast <= send == SEND_END_SECOND;
      end
    end
  end

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load & (send != SEND_NONE)),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    kept_tdata <= beat_data;
  end

  assign kept_tvalid = kept_valid_q & rst_n_q;

endmodule
