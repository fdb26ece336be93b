// Control, window and lanes of the partition

module window_lanes #(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              geo_valid,
  input  logic [1:0]        geo_plane,
  input  logic [13:0]       geo_scale,
  input  logic [23:0]       geo_shift_u,
  input  logic [23:0]       geo_shift_v,
  input  logic [11:0]       geo_weight,
  input  logic              ctl_start,
  input  logic              ctl_first,
  input  logic [6:0]        ctl_pitch,
  input  logic [9:0]        ctl_rows,
  input  logic              ctl_drain,
  output logic              ctl_taken,
  output logic              ctl_released,
  output logic              ctl_busy,
  output logic              drain_request,
  output logic              drain_zero,
  input  logic              drain_active,
  output logic              compute_idle,
  output logic              read_valid,
  output logic [8:0]        read_address,
  output logic              write_valid,
  output logic [8:0]        write_address,
  output logic [1:0]        write_upper,
  output logic [1:0]        window_read,
  output logic [1:0][7:0]   window_addr,
  input  logic [1:0][63:0]  bank_read_data,
  input  logic [LANES-1:0][31:0] lane_accumulator,
  output logic [LANES-1:0][31:0] lane_write_data
);

  logic             row;
  logic [7:0]       fraction_u;
  logic             lanes_active;
  logic             lanes_idle;
  logic [11:0]      stage_weight;
  logic [LANES-1:0] write_first;
  logic [3:0][15:0] even_here;
  logic [3:0][15:0] even_next;
  logic [3:0][15:0] odd_here;
  logic [3:0][15:0] odd_next;
  logic [3:0][7:0]  fraction_v;
  logic [3:0]       parity;

  window_control #(
    .LANES (LANES)
  ) u_window_control (
    .*
  );

  // Lanes, each with its own accumulator word
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0] slot;

    assign slot = 2'(lane) + {row, 1'b0};

    bp_lane u_lane (
      .clk         (clk),
      .scan_en     (scan_en),
      .active      (lanes_active),
      .even_here   (even_here[slot]),
      .even_next   (even_next[slot]),
      .odd_here    (odd_here[slot]),
      .odd_next    (odd_next[slot]),
      .parity      (parity[slot]),
      .fraction_u  (fraction_u),
      .fraction_v  (fraction_v[slot]),
      .weight      (stage_weight),
      .first       (write_first[lane]),
      .accumulator (lane_accumulator[lane]),
      .write_data  (lane_write_data[lane])
    );
  end

endmodule

// The same unit without the bank read strobe and address
module window_lanes_no_reads #(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              geo_valid,
  input  logic [1:0]        geo_plane,
  input  logic [13:0]       geo_scale,
  input  logic [23:0]       geo_shift_u,
  input  logic [23:0]       geo_shift_v,
  input  logic [11:0]       geo_weight,
  input  logic              ctl_start,
  input  logic              ctl_first,
  input  logic [6:0]        ctl_pitch,
  input  logic [9:0]        ctl_rows,
  input  logic              ctl_drain,
  output logic              ctl_taken,
  output logic              ctl_released,
  output logic              ctl_busy,
  output logic              drain_request,
  output logic              drain_zero,
  input  logic              drain_active,
  output logic              compute_idle,
  output logic              read_valid,
  output logic [8:0]        read_address,
  output logic              write_valid,
  output logic [8:0]        write_address,
  output logic [1:0]        write_upper,
  input  logic [1:0][63:0]  bank_read_data,
  input  logic [LANES-1:0][31:0] lane_accumulator,
  output logic [LANES-1:0][31:0] lane_write_data
);

  // Unused: the bank pins
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]      window_read;
  logic [1:0][7:0] window_addr;
  /* verilator lint_on UNUSEDSIGNAL */

  window_lanes #(
    .LANES (LANES)
  ) u_window_lanes (
    .*
  );

endmodule
