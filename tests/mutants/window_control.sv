// Window and control of the partition

module window_control #(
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
  output logic              row,
  output logic [7:0]        fraction_u,
  output logic              lanes_active,
  output logic              lanes_idle,
  output logic [11:0]       stage_weight,
  output logic              read_valid,
  output logic [8:0]        read_address,
  output logic              write_valid,
  output logic [8:0]        write_address,
  output logic [LANES-1:0]  write_first,
  output logic [1:0]        write_upper,
  output logic [1:0]        window_read,
  output logic [1:0][7:0]   window_addr,
  input  logic [1:0][63:0]  bank_read_data,
  output logic [3:0][15:0]  even_here,
  output logic [3:0][15:0]  even_next,
  output logic [3:0][15:0]  odd_here,
  output logic [3:0][15:0]  odd_next,
  output logic [3:0][7:0]   fraction_v,
  output logic [3:0]        parity
);

  logic             start;
  logic [6:0]       pitch;
  logic [9:0]       rows;
  logic [3:0][13:0] scale;
  logic [3:0][23:0] shift_u;
  logic [3:0][23:0] shift_v;
  logic             record_ready;
  logic [13:0]      origin_current;
  logic [13:0]      origin_next;
  logic             step_ready;
  logic             reads_done;
  logic [1:0]       plane;
  logic             plane_end;
  logic             shift;
  logic [1:0]       column;
  logic             priming;

  partition_control #(
    .LANES         (LANES),
    .ADDRESS_WIDTH (9)
  ) u_partition_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .geo_valid      (geo_valid),
    .geo_plane      (geo_plane),
    .geo_scale      (geo_scale),
    .geo_shift_u    (geo_shift_u),
    .geo_shift_v    (geo_shift_v),
    .geo_weight     (geo_weight),
    .ctl_start      (ctl_start),
    .ctl_first      (ctl_first),
    .ctl_pitch      (ctl_pitch),
    .ctl_rows       (ctl_rows),
    .ctl_drain      (ctl_drain),
    .ctl_taken      (ctl_taken),
    .ctl_released   (ctl_released),
    .ctl_busy       (ctl_busy),
    .drain_request  (drain_request),
    .drain_zero     (drain_zero),
    .drain_active   (drain_active),
    .compute_idle   (compute_idle),
    .start          (start),
    .pitch          (pitch),
    .rows           (rows),
    .scale          (scale),
    .shift_u        (shift_u),
    .shift_v        (shift_v),
    .record_ready   (record_ready),
    .origin_current (origin_current),
    .origin_next    (origin_next),
    .step_ready     (step_ready),
    .reads_done     (reads_done),
    .plane          (plane),
    .plane_end      (plane_end),
    .shift          (shift),
    .column         (column),
    .priming        (priming),
    .row            (row),
    .fraction_u     (fraction_u),
    .lanes_active   (lanes_active),
    .lanes_idle     (lanes_idle),
    .stage_weight   (stage_weight),
    .read_valid     (read_valid),
    .read_address   (read_address),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_first    (write_first),
    .write_upper    (write_upper)
  );

  projection_window u_projection_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (start),
    .plane_end      (plane_end),
    .plane          (plane),
    .shift          (shift),
    .column         (column),
    .priming        (priming),
    .pitch          (pitch),
    .rows           (rows),
    .scale          (scale),
    .shift_u        (shift_u),
    .shift_v        (shift_v),
    .record_ready   (record_ready),
    .origin_current (origin_current),
    .origin_next    (origin_next),
    .step_ready     (step_ready),
    .reads_done     (reads_done),
    .read_valid     (window_read),
    .read_addr      (window_addr),
    .read_data      (bank_read_data),
    .even_here      (even_here),
    .even_next      (even_next),
    .odd_here       (odd_here),
    .odd_next       (odd_next),
    .fraction_v     (fraction_v),
    .parity         (parity)
  );

endmodule
