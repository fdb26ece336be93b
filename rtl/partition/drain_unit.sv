// Drain unit

module drain_unit (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            drain_credit,
  input  logic            drain_request,
  input  logic            drain_zero,
  input  logic            compute_idle,
  input  logic            lanes_idle,
  output logic            active,
  output logic            read,
  output logic [7:0]      address,
  input  logic [3:0][31:0] accumulator,
  output logic            drain_valid,
  output logic            drain_last,
  output logic [63:0]     drain_data
);

  function automatic logic [15:0] voxel(input logic [31:0] sum);
    logic [28:0] scaled;
    scaled = 29'(({sum[31], sum} + 33'd8) >> 4);
    if (!scaled[28] && scaled[27:15] != 13'd0) begin
      return 16'h7fff;
    end else if (scaled[28] && scaled[27:15] != 13'h1fff) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  // Count credits from the moment they arrive, before or during the drain
  logic       credit_q;
  logic [8:0] credits;
  logic       pending;
  logic       zero;
  logic [7:0] beats;
  logic       issue;

  assign issue   = active && credits != 9'd0;
  assign read    = issue && !zero;
  assign address = beats;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits  <= '0;
      pending  <= 1'b0;
      zero     <= 1'b0;
      active   <= 1'b0;
      beats    <= '0;
    end else begin
      credit_q <= drain_credit;
      credits  <= credits + 9'(credit_q) - 9'(issue);
      if (drain_request) begin
        pending <= 1'b1;
        zero    <= drain_zero;
      end else if (pending && compute_idle && lanes_idle) begin
        pending <= 1'b0;
        active  <= 1'b1;
      end
      if (issue) begin
        beats <= beats + 8'd1;
        if (beats == 8'd255) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Follow each beat through the address flop, the macro and the capture
  // flops
  logic [3:1] beat_valid;
  logic [3:1] beat_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid  <= '0;
      beat_last   <= '0;
      drain_valid <= 1'b0;
      drain_last  <= 1'b0;
    end else begin
      beat_valid  <= {beat_valid[2:1], issue};
      beat_last   <= {beat_last[2:1], issue && beats == 8'd255};
      drain_valid <= beat_valid[3];
      drain_last  <= beat_last[3];
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      drain_data[16*row +: 16] <= zero ? 16'd0 : voxel(accumulator[row]);
    end
  end

endmodule
