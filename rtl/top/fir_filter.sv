// Symmetric 33-tap FIR

module fir_filter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [16:0][15:0] fir_coef,
  input  logic [4:0]        fir_shift,
  input  logic              sample_valid,
  input  logic [15:0]       sample_data,
  input  logic              sample_last,
  output logic              sample_take,
  input  logic              credit_available,
  output logic              credit_take,
  output logic              filter_push,
  output logic [63:0]       filter_data,
  output logic              filter_last,
  output logic              filter_active
);

  localparam int TAPS   = 33;
  localparam int STAGES = 9;

  logic                     row_active;
  logic                     run_on;
  logic [3:0]               run_on_count;
  logic [1:0]               step;
  logic [2:0]               groups;
  logic                     warm;
  logic                     credit_ok;
  logic                     issue_sample;
  logic                     issue_zero;
  logic                     issue;
  logic [STAGES-1:0]        tag_output;
  logic [STAGES-1:0]        tag_beat_end;
  logic [STAGES-1:0]        tag_row_end;
  logic signed [15:0]       delay [TAPS];
  logic signed [16:0]       folded [17];
  logic signed [25:0]       partial_low [17];
  logic signed [24:0]       partial_high [17];
  logic signed [32:0]       product [17];
  logic signed [34:0]       group_sum [5];
  logic signed [36:0]       pair_sum_0;
  logic signed [35:0]       pair_sum_1;
  logic signed [37:0]       rounded;
  logic signed [37:0]       round_value;
  logic signed [37:0]       shifted;
  logic signed [15:0]       result;
  logic [47:0]              packed_samples;

  // Issue one time step a cycle; a step that completes an output beat takes an output FIFO credit
  assign warm         = groups[2];
  assign credit_ok    = !(warm && step == 2'd3) || credit_available;
  assign issue_sample = !run_on && sample_valid && credit_ok;
  assign issue_zero   = run_on && credit_ok;
  assign issue        = issue_sample || issue_zero;
  assign sample_take  = issue_sample;
  assign credit_take  = issue && warm && step == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_active   <= 1'b0;
      run_on       <= 1'b0;
      run_on_count <= '0;
      step         <= '0;
      groups       <= '0;
    end else if (issue) begin
      step <= step + 2'd1;
      if (step == 2'd3 && !warm) begin
        groups <= groups + 3'd1;
      end
      if (issue_sample) begin
        row_active <= !sample_last;
        run_on     <= sample_last;
      end else begin
        run_on_count <= run_on_count + 4'd1;
        if (run_on_count == 4'd15) begin
          run_on <= 1'b0;
          groups <= '0;
        end
      end
    end
  end

  // Delay line, cleared at row start
  always_ff @(posedge clk) begin
    if (issue) begin
      delay[0] <= issue_zero ? 16'sd0 : sample_data;
      for (int i = 1; i < TAPS; i++) begin
        delay[i] <= (issue_sample && !row_active) ? 16'sd0 : delay[i-1];
      end
    end
  end

  // Output tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_output   <= '0;
      tag_beat_end <= '0;
      tag_row_end  <= '0;
    end else begin
      tag_output   <= {tag_output[STAGES-2:0], issue && warm};
      tag_beat_end <= {tag_beat_end[STAGES-2:0], credit_take};
      tag_row_end  <= {tag_row_end[STAGES-2:0], issue_zero && run_on_count == 4'd15};
    end
  end

  // Fold mirrored taps
  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      folded[k] <= 17'(delay[k]) + 17'(delay[TAPS-1-k]);
    end
    folded[16] <= 17'(delay[16]);
  end

  // Multiply by coefficient bytes
  always_ff @(posedge clk) begin
    for (int k = 0; k < 17; k++) begin
      partial_low[k]  <= folded[k] * $signed({1'b0, fir_coef[k][7:0]});
      partial_high[k] <= folded[k] * $signed(fir_coef[k][15:8]);
    end
  end

  // Combine the byte products
  always_ff @(posedge clk) begin
    for (int k = 0; k < 17; k++) begin
      product[k] <= (33'(partial_high[k]) <<< 8) + 33'(partial_low[k]);
    end
  end

  // Adder tree
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      group_sum[g] <= 35'(product[4*g]) + 35'(product[4*g+1]) + 35'(product[4*g+2]) + 35'(product[4*g+3]);
    end
    group_sum[4] <= 35'(product[16]);
  end

  always_ff @(posedge clk) begin
    pair_sum_0 <= 37'(group_sum[0]) + 37'(group_sum[1]) + 37'(group_sum[2]);
    pair_sum_1 <= 36'(group_sum[3]) + 36'(group_sum[4]);
  end

  assign round_value = (fir_shift == 5'd0) ? 38'sd0 : 38'sd1 <<< (fir_shift - 5'd1);

  always_ff @(posedge clk) begin
    rounded <= 38'(pair_sum_0) + 38'(pair_sum_1) + round_value;
  end

  // Shift and saturate
  always_ff @(posedge clk) begin
    shifted <= rounded >>> fir_shift;
  end

  always_ff @(posedge clk) begin
    if (shifted > 38'sd32767) begin
      result <= 16'sh7FFF;
    end else if (shifted < -38'sd32768) begin
      result <= 16'sh8000;
    end else begin
      result <= shifted[15:0];
    end
  end

  // Pack four outputs per beat
  always_ff @(posedge clk) begin
    if (tag_output[STAGES-1]) begin
      packed_samples <= {result, packed_samples[47:16]};
    end
  end

  assign filter_push   = tag_beat_end[STAGES-1];
  assign filter_data   = {result, packed_samples};
  assign filter_last   = tag_row_end[STAGES-1];
  assign filter_active = row_active || run_on || tag_output != '0;

endmodule
