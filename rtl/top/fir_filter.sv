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

  localparam int TAPS        = 33;
  localparam int STAGES      = 7;
  localparam int TAP_GROUPS  = 9;
  localparam int GROUP_WIDTH = 35;
  localparam int ACC_WIDTH   = 38;

  // Every Booth row is stored with its sign bit inverted, which adds 2^18 at the row's weight and makes
  // it unsigned. A tap's eight rows then hold its product plus BIAS, never negative and below 2^34, so a
  // pair of taps is exact in 35 bits. The total removes the 17 biases again.
  localparam logic [ACC_WIDTH-1:0] BIAS   = 38'd21845 << 18;
  localparam logic [ACC_WIDTH-1:0] UNBIAS = 38'd0 - 38'd17 * BIAS;

  // Form the Booth radix-4 rows of one tap, with the negation carries in row 8
  function automatic logic [8:0][GROUP_WIDTH-1:0] booth_rows(input logic signed [16:0] multiplicand,
                                                             input logic [15:0] coefficient);
    logic [16:0]        window;
    logic               negative;
    logic               one;
    logic               two;
    logic signed [18:0] selected;
    logic [18:0]        row;

    booth_rows = '0;
    window     = {coefficient, 1'b0};
    for (int i = 0; i < 8; i++) begin
      negative = window[2*i+2];
      one      = window[2*i+1] ^ window[2*i];
      two      = (window[2*i+2] && !window[2*i+1] && !window[2*i]) || (!window[2*i+2] && window[2*i+1] && window[2*i]);
      selected = one ? 19'(multiplicand) : two ? 19'(multiplicand) <<< 1 : 19'sd0;
      row      = selected ^ {19{negative}};
      row[18]  = !row[18];
      booth_rows[i]       = GROUP_WIDTH'(row) << (2*i);
      booth_rows[8][2*i]  = negative;
    end
  endfunction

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
  logic [GROUP_WIDTH-1:0]   group_sum [TAP_GROUPS];
  logic [GROUP_WIDTH-1:1]   group_carry [TAP_GROUPS];
  logic [2*TAP_GROUPS+1:0][ACC_WIDTH-1:0] total_rows;
  logic [ACC_WIDTH-1:0]     total_sum;
  logic [ACC_WIDTH-1:0]     total_carry;
  logic [ACC_WIDTH-1:0]     tree_sum;
  logic [ACC_WIDTH-1:1]     tree_carry;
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

  // Fold mirrored taps, selecting the upper half by the carry of the lower one
  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      logic [8:0]        low;
      logic signed [8:0] high;
      logic signed [8:0] high_carry;

      low        = {1'b0, delay[k][7:0]} + {1'b0, delay[TAPS-1-k][7:0]};
      high       = {delay[k][15], delay[k][15:8]} + {delay[TAPS-1-k][15], delay[TAPS-1-k][15:8]};
      high_carry = {delay[k][15], delay[k][15:8]} + {delay[TAPS-1-k][15], delay[TAPS-1-k][15:8]} + 9'd1;
      folded[k] <= {low[8] ? high_carry : high, low[7:0]};
    end
    folded[16] <= 17'(delay[16]);
  end

  // Multiply taps in pairs into carry-save form
  for (genvar g = 0; g < 8; g++) begin : g_pair
    logic [17:0][GROUP_WIDTH-1:0] rows;
    logic [GROUP_WIDTH-1:0]       sum;
    logic [GROUP_WIDTH-1:0]       carry;

    assign rows = {booth_rows(folded[2*g+1], fir_coef[2*g+1]), booth_rows(folded[2*g], fir_coef[2*g])};

    carry_save_tree #(.ROWS(18), .WIDTH(GROUP_WIDTH)) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge clk) begin
      group_sum[g]   <= sum;
      group_carry[g] <= carry[GROUP_WIDTH-1:1];
    end
  end

  // Multiply the centre tap alone
  logic [8:0][GROUP_WIDTH-1:0] centre_rows;
  logic [GROUP_WIDTH-1:0]      centre_sum;
  logic [GROUP_WIDTH-1:0]      centre_carry;

  assign centre_rows = booth_rows(folded[16], fir_coef[16]);

  carry_save_tree #(.ROWS(9), .WIDTH(GROUP_WIDTH)) u_centre_tree (
    .rows  (centre_rows),
    .sum   (centre_sum),
    .carry (centre_carry)
  );

  always_ff @(posedge clk) begin
    group_sum[8]   <= centre_sum;
    group_carry[8] <= centre_carry[GROUP_WIDTH-1:1];
  end

  // Compress every group with the rounding term and the bias correction
  assign round_value = (fir_shift == 5'd0) ? 38'sd0 : 38'sd1 <<< (fir_shift - 5'd1);

  always_comb begin
    for (int g = 0; g < TAP_GROUPS; g++) begin
      total_rows[2*g]   = ACC_WIDTH'(group_sum[g]);
      total_rows[2*g+1] = ACC_WIDTH'({group_carry[g], 1'b0});
    end
    total_rows[2*TAP_GROUPS]   = round_value;
    total_rows[2*TAP_GROUPS+1] = UNBIAS;
  end

  carry_save_tree #(.ROWS(2*TAP_GROUPS+2), .WIDTH(ACC_WIDTH)) u_total_tree (
    .rows  (total_rows),
    .sum   (total_sum),
    .carry (total_carry)
  );

  always_ff @(posedge clk) begin
    tree_sum   <= total_sum;
    tree_carry <= total_carry[ACC_WIDTH-1:1];
  end

  // Resolve the carries, modulo 2^38
  always_ff @(posedge clk) begin
    rounded <= tree_sum + {tree_carry, 1'b0};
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

// Carry-save adder tree

module carry_save_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Count the rows left after some levels of 3:2 counters
  function automatic int rows_left(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_left(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  wire [WIDTH-1:0] node [LEVELS+1][ROWS];

  for (genvar i = 0; i < ROWS; i++) begin : g_input
    assign node[0][i] = rows[i];
  end

  // Reduce three rows to two at each level, passing the rest on
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT   = rows_left(level);
    localparam int ADDERS  = COUNT / 3;

    for (genvar j = 0; j < ADDERS; j++) begin : g_adder
      wire [WIDTH-1:0] a = node[level][3*j];
      wire [WIDTH-1:0] b = node[level][3*j+1];
      wire [WIDTH-1:0] c = node[level][3*j+2];

      assign node[level+1][2*j]   = a ^ b ^ c;
      assign node[level+1][2*j+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar j = 3 * ADDERS; j < COUNT; j++) begin : g_pass
      assign node[level+1][j - ADDERS] = node[level][j];
    end
  end

  assign sum   = node[LEVELS][0];
  assign carry = node[LEVELS][1];

endmodule
