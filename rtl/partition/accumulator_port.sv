// Accumulator bank port registers

module accumulator_port #(
  parameter int SPACING = 8
) (
  input  logic        clk,
  // Lint takes the assertions' disable iff for a synchronous use of the reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        lane_read,
  input  logic [7:0]  lane_read_address,
  input  logic        lane_write,
  input  logic [7:0]  lane_write_address,
  input  logic [31:0] lane_write_data,
  input  logic        drain_read,
  input  logic [7:0]  drain_address,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] sram_read_data,
  output logic [31:0] read_data,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data
);

  // Drive the macro pins from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      read_enable  <= lane_read | drain_read;
      write_enable <= lane_write;
    end
  end

  always_ff @(posedge clk) begin
    read_address  <= lane_read ? lane_read_address : drain_address;
    write_address <= lane_write_address;
    write_data    <= lane_write_data;
  end

  // Capture the macro output with no logic in front
  always_ff @(posedge clk) begin
    read_data <= sram_read_data;
  end

  // The drain starts only after the last update is written
  rmw_drain_exclusive: assert property (@(posedge clk) disable iff (!rst_n)
    !(lane_read && drain_read));

  // Check that no voxel is read again while its update is in flight or
  // within the lane pipeline depth of its last write, since there is no
  // forwarding between the write port and the read port
  rmw_spacing_now: assert property (@(posedge clk) disable iff (!rst_n)
    read_enable && write_enable |-> write_address != read_address);

  for (genvar age = 1; age <= SPACING; age++) begin : g_spacing
    rmw_spacing_write: assert property (@(posedge clk) disable iff (!rst_n)
      read_enable && $past(write_enable, age) |-> $past(write_address, age) != read_address);
    rmw_spacing_read: assert property (@(posedge clk) disable iff (!rst_n)
      read_enable && $past(read_enable, age) |-> $past(read_address, age) != read_address);
  end

endmodule
