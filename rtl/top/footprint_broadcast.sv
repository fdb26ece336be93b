// Footprint spine register

module footprint_broadcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_write,
  input  logic        sample_bank,
  input  logic [7:0]  sample_addr,
  input  logic [63:0] beat_data,
  output logic        fp_valid,
  output logic        fp_bank,
  output logic [7:0]  fp_addr,
  output logic [63:0] fp_data
);

  // Register the write beside the beat, which ingest registers at the port in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fp_valid <= 1'b0;
      fp_bank  <= 1'b0;
      fp_addr  <= '0;
    end else begin
      fp_valid <= sample_write;
      fp_bank  <= sample_bank;
      fp_addr  <= sample_addr;
    end
  end

  assign fp_data = beat_data;

endmodule
