// Backprojection lane

module bp_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        active,
  input  logic [15:0] even_here,
  input  logic [15:0] even_next,
  input  logic [15:0] odd_here,
  input  logic [15:0] odd_next,
  input  logic        parity,
  input  logic [7:0]  fraction_u,
  input  logic [7:0]  fraction_v,
  input  logic [11:0] weight,
  input  logic        first,
  input  logic [31:0] accumulator,
  output logic [31:0] write_data
);

  // Gate the lane from its first issue until its last write has left
  logic lane_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Stage 1: the four neighbours, row r first, and their differences
  // along u
  logic signed [15:0] s00;
  logic signed [15:0] s01;
  logic signed [15:0] s10;
  logic signed [15:0] s11;
  logic signed [16:0] delta0;
  logic signed [16:0] delta1;
  logic signed [15:0] s00_1;
  logic signed [15:0] s10_1;
  logic [7:0]         fu1;
  logic [7:0]         fv1;

  assign s00 = parity ? odd_here : even_here;
  assign s01 = parity ? odd_next : even_next;
  assign s10 = parity ? even_here : odd_here;
  assign s11 = parity ? even_next : odd_next;

  always_ff @(posedge lane_clk) begin
    delta0 <= 17'(s01) - 17'(s00);
    delta1 <= 17'(s11) - 17'(s10);
    s00_1  <= s00;
    s10_1  <= s10;
    fu1    <= fraction_u;
    fv1    <= fraction_v;
  end

  // Stage 2: a0 and a1, 8 fraction bits
  logic signed [23:0] scaled00;
  logic signed [23:0] scaled10;
  logic signed [23:0] product0;
  logic signed [23:0] product1;
  logic signed [23:0] a0;
  logic signed [23:0] a1;
  logic [7:0]         fv2;

  assign scaled00 = $signed({s00_1, 8'd0});
  assign scaled10 = $signed({s10_1, 8'd0});
  assign product0 = $signed({1'b0, fu1}) * delta0;
  assign product1 = $signed({1'b0, fu1}) * delta1;

  always_ff @(posedge lane_clk) begin
    a0  <= scaled00 + product0;
    a1  <= scaled10 + product1;
    fv2 <= fv1;
  end

  // Stage 3: difference along v
  logic signed [23:0] a0_3;
  logic signed [24:0] delta_v;
  logic [7:0]         fv3;

  always_ff @(posedge lane_clk) begin
    a0_3    <= a0;
    delta_v <= 25'(a1) - 25'(a0);
    fv3     <= fv2;
  end

  // Stage 4: t with 16 fraction bits, rounded to i with 4
  logic signed [33:0] scaled_a0;
  logic signed [33:0] product_v;
  logic signed [19:0] sample;

  assign scaled_a0 = 34'($signed({a0_3, 8'd0}));
  assign product_v = $signed({1'b0, fv3}) * delta_v;

  always_ff @(posedge lane_clk) begin
    sample <= 20'((scaled_a0 + product_v + 34'sd2048) >>> 12);
  end

  // Stage 5: weighting, two halves of the weight
  logic signed [25:0] weighted_low;
  logic signed [25:0] weighted_high;

  always_ff @(posedge lane_clk) begin
    weighted_low  <= sample * $signed({1'b0, weight[5:0]});
    weighted_high <= sample * $signed({1'b0, weight[11:6]});
  end

  // Stage 6: the update d with 4 fraction bits
  logic signed [32:0] scaled_low;
  logic signed [32:0] scaled_high;
  logic signed [21:0] update;

  assign scaled_low  = 33'(weighted_low);
  assign scaled_high = 33'($signed({weighted_high, 6'd0}));

  always_ff @(posedge lane_clk) begin
    update <= 22'((scaled_low + scaled_high + 33'sd1024) >>> 11);
  end

  // Write in place on the tile's first computed projection, else add
  assign write_data = first ? 32'(update) : accumulator + 32'(update);

endmodule
