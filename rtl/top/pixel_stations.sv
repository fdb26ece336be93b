// Pixel bus stations

module pixel_stations (
  input  logic         pix_clk,
  input  logic         rst_n,
  input  logic [143:0] pix_data_in,
  output logic [143:0] pix_data_out,
  output logic         pix_clk_out
);

  logic [143:0] station1;
  logic [143:0] station2;

  always_ff @(posedge pix_clk or negedge rst_n) begin
    if (!rst_n) begin
      station1 <= '0;
      station2 <= '0;
    end else begin
      station1 <= pix_data_in;
      station2 <= station1;
    end
  end

  assign pix_data_out = station2;

  // Forward the clock without logic so that its tree can balance it with both stations
  assign pix_clk_out = pix_clk;

endmodule
