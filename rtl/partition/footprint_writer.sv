// Footprint writer

module footprint_writer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            fp_valid,
  input  logic            fp_bank,
  input  logic [7:0]      fp_addr,
  input  logic [63:0]     fp_data,
  input  logic [1:0]      read_valid,
  input  logic [1:0][7:0] read_addr,
  output logic [1:0]      bank_enable,
  output logic [1:0]      bank_write,
  output logic [1:0][7:0] bank_address,
  output logic [63:0]     bank_data
);

  logic [1:0] write_request;
  logic [7:0] bank_addr;

  assign write_request = {fp_valid & fp_bank, fp_valid & ~fp_bank};

  // Register the port straight into the bank inputs, so a word on the
  // ports is written at the end of the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write  <= '0;
    end else begin
      bank_enable <= write_request | read_valid;
      bank_write  <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_address[bank] <= write_request[bank] ? fp_addr : read_addr[bank];
    end
    bank_data <= fp_data;
  end

  // Address of the bank being written
  assign bank_addr = bank_write[1] ? bank_address[1] : bank_address[0];

  // Write each port word into its bank one cycle after the port register
  fill_latency: assert property (@(posedge clk) disable iff (!rst_n)
    fp_valid |=> bank_write == $past(write_request) && bank_addr == $past(fp_addr) && bank_data == $past(fp_data));

  // Fills and window reads never share a cycle
  fill_read_exclusive: assert property (@(posedge clk) disable iff (!rst_n)
    !(fp_valid && (read_valid != 2'b00)));

endmodule
