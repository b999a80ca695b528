// ============================================================
// ssim_transform.sv
// Butterfly sequencing, address generation and beam count
// ============================================================

module ssim_transform (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       xf_start,
  input  logic       pause,
  input  logic       saturation,
  output logic [3:0] xf_beams_done,
  output logic       xf_saturated,
  output logic       busy,
  output logic [3:0] issue_read,
  output logic [7:0] issue_address_even,
  output logic [7:0] issue_address_odd,
  output logic       issue_parity,
  output logic       issue_channel,
  output logic [4:0] issue_twiddle
);

  logic       start;
  logic       running;
  logic [2:0] stage;
  logic [3:0] transform;
  logic [4:0] butterfly;
  logic       last_butterfly;
  logic       issue;
  logic [5:0] index0;
  logic [4:0] word_step;
  logic [4:0] twiddle;
  logic       parity;
  logic [7:0] address0;
  logic [7:0] address1;
  logic       beam_last;
  logic [5:0] valid;
  logic [5:0] beam_last_pipe;

  // ============================================================
  // Start and sequence counters
  // ============================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= xf_start;
    end
  end

  assign last_butterfly = (stage == 3'd5) & (transform == 4'd15) & (butterfly == 5'd31);
  assign issue = running & ~pause;

  // Stages run stage-major over the sixteen transforms, so a stage reads a
  // word hundreds of cycles after the previous stage wrote it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      stage <= 3'd0;
      transform <= 4'd0;
      butterfly <= 5'd0;
    end else if (start) begin
      running <= 1'b1;
      stage <= 3'd0;
      transform <= 4'd0;
      butterfly <= 5'd0;
    end else if (issue) begin
      running <= ~last_butterfly;
      {stage, transform, butterfly} <= last_butterfly ? 12'd0 : {stage, transform, butterfly} + 12'd1;
    end
  end

  // ============================================================
  // Address generation
  // ============================================================

  always_comb begin
    case (stage)
      3'd0: begin
        index0 = {1'b0, butterfly};
        word_step = 5'b10000;
        twiddle = butterfly;
      end
      3'd1: begin
        index0 = {butterfly[4], 1'b0, butterfly[3:0]};
        word_step = 5'b01000;
        twiddle = {butterfly[3:0], 1'b0};
      end
      3'd2: begin
        index0 = {butterfly[4:3], 1'b0, butterfly[2:0]};
        word_step = 5'b00100;
        twiddle = {butterfly[2:0], 2'b00};
      end
      3'd3: begin
        index0 = {butterfly[4:2], 1'b0, butterfly[1:0]};
        word_step = 5'b00010;
        twiddle = {butterfly[1:0], 3'b000};
      end
      3'd4: begin
        index0 = {butterfly[4:1], 1'b0, butterfly[0]};
        word_step = 5'b00001;
        twiddle = {butterfly[0], 4'b0000};
      end
      default: begin
        index0 = {butterfly, 1'b0};
        word_step = 5'b00000;
        twiddle = 5'd0;
      end
    endcase
  end

  // The two operands differ in one bit, so they sit in opposite banks. In
  // the last stage that bit is bit 0 and both share one word address.
  assign parity = ^index0;
  assign address0 = {transform[3:1], index0[5:1]};
  assign address1 = address0 | {3'b000, word_step};
  assign beam_last = (stage == 3'd5) & (butterfly == 5'd31) & transform[0];

  // ============================================================
  // Issue register
  // ============================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_read <= 4'd0;
      issue_address_even <= 8'd0;
      issue_address_odd <= 8'd0;
      issue_parity <= 1'b0;
      issue_channel <= 1'b0;
      issue_twiddle <= 5'd0;
    end else begin
      issue_read <= {4{issue}} & (transform[0] ? 4'b1100 : 4'b0011);
      issue_address_even <= parity ? address1 : address0;
      issue_address_odd <= parity ? address0 : address1;
      issue_parity <= parity;
      issue_channel <= transform[0];
      issue_twiddle <= twiddle;
    end
  end

  // ============================================================
  // Butterfly pipeline control
  // ============================================================

  // Index 0 is the issue register and index 5 the result register, whose
  // words are written on the next edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 6'd0;
      beam_last_pipe <= 6'd0;
    end else begin
      valid <= {valid[4:0], issue};
      beam_last_pipe <= {beam_last_pipe[4:0], beam_last};
    end
  end

  // ============================================================
  // Beam count and saturation
  // ============================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      xf_beams_done <= 4'd0;
      xf_saturated <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      xf_beams_done <= 4'd0;
      xf_saturated <= 1'b0;
    end else begin
      if (valid[5] & beam_last_pipe[5]) begin
        busy <= (xf_beams_done != 4'd7);
        xf_beams_done <= xf_beams_done + 4'd1;
      end
      if (valid[5] & saturation) begin
        xf_saturated <= 1'b1;
      end
    end
  end

  no_start_in_transform : assert property (@(posedge clk) disable iff (!rst_n) !(start && busy));

endmodule
