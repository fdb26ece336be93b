// Backprojection partition

module bp_partition #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fp_valid,
  input  logic        fp_bank,
  input  logic [7:0]  fp_addr,
  input  logic [63:0] fp_data,
  input  logic        geo_valid,
  input  logic [1:0]  geo_plane,
  input  logic [13:0] geo_scale,
  input  logic [23:0] geo_shift_u,
  input  logic [23:0] geo_shift_v,
  input  logic [11:0] geo_weight,
  input  logic        ctl_start,
  input  logic        ctl_first,
  input  logic [6:0]  ctl_pitch,
  input  logic [9:0]  ctl_rows,
  input  logic        ctl_drain,
  output logic        ctl_taken,
  output logic        ctl_released,
  output logic        ctl_busy,
  input  logic        drain_credit,
  output logic        drain_valid,
  output logic        drain_last,
  output logic [63:0] drain_data,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam int ADDRESS_WIDTH = LANES == 4 ? 8 : 9;

  // Issue to the accumulator write, in cycles
  localparam int LANE_DEPTH = 7;

  // Chains are stitched after synthesis
  assign scan_out = 4'd0;

  // Lint takes the assertions' disable iff for a synchronous use of the reset
  /* verilator lint_off SYNCASYNCNET */
  logic reset_n;
  /* verilator lint_on SYNCASYNCNET */

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_n)
  );

  // Projection banks
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [63:0]      bank_data;
  logic [1:0][63:0] bank_read_data;
  logic [1:0]       window_read;
  logic [1:0][7:0]  window_addr;

  footprint_writer u_footprint_writer (
    .clk         (clk),
    .rst_n       (reset_n),
    .fp_valid    (fp_valid),
    .fp_bank     (fp_bank),
    .fp_addr     (fp_addr),
    .fp_data     (fp_data),
    .read_valid  (window_read),
    .read_addr   (window_addr),
    .bank_enable (bank_enable),
    .bank_write  (bank_write),
    .bank_address (bank_address),
    .bank_data   (bank_data)
  );

  sram_1p_256x64 u_bank_even (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_address[0]),
    .wdata  (bank_data),
    .rdata  (bank_read_data[0])
  );

  sram_1p_256x64 u_bank_odd (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_address[1]),
    .wdata  (bank_data),
    .rdata  (bank_read_data[1])
  );

  // Control and step sequencing
  logic             drain_request;
  logic             drain_zero;
  logic             drain_active;
  logic             compute_idle;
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
  logic             row;
  logic [7:0]       fraction_u;
  logic             lanes_active;
  logic             lanes_idle;
  logic [11:0]      stage_weight;
  logic             read_valid;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic             write_valid;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [LANES-1:0] write_first;
  // Unused with four lanes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]       write_upper;
  /* verilator lint_on UNUSEDSIGNAL */

  partition_control #(
    .LANES         (LANES),
    .ADDRESS_WIDTH (ADDRESS_WIDTH)
  ) u_partition_control (
    .clk            (clk),
    .rst_n          (reset_n),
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

  // Register window
  logic [3:0][15:0] even_here;
  logic [3:0][15:0] even_next;
  logic [3:0][15:0] odd_here;
  logic [3:0][15:0] odd_next;
  logic [3:0][7:0]  fraction_v;
  logic [3:0]       parity;

  projection_window u_projection_window (
    .clk            (clk),
    .rst_n          (reset_n),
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

  // Lanes: with two lanes, lane l takes tile rows l and l + 2 in turn.
  // The row is 0 with four lanes, and the top bit of a two-lane address.
  logic [LANES-1:0][31:0] lane_accumulator;
  logic [LANES-1:0][31:0] lane_write_data;
  logic [3:0][31:0]       accumulator;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0] slot;

    assign slot = 2'(lane) + {row, 1'b0};

    if (LANES == 2) begin : g_alternate
      assign lane_accumulator[lane] = accumulator[lane + 2 * write_upper[lane]];
    end else begin : g_direct
      assign lane_accumulator[lane] = accumulator[lane];
    end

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

  // Accumulator bank ports
  logic             drain_read;
  logic [7:0]       drain_address;
  logic [3:0]       acc_read_enable;
  logic [3:0][7:0]  acc_read_address;
  logic [3:0][31:0] acc_sram_data;
  logic [3:0]       acc_write_enable;
  logic [3:0][7:0]  acc_write_address;
  logic [3:0][31:0] acc_write_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_port
    logic port_read;
    logic port_write;

    if (LANES == 2) begin : g_alternate
      assign port_read  = read_valid && read_address[8] == 1'(bank / 2);
      assign port_write = write_valid && write_address[8] == 1'(bank / 2);
    end else begin : g_direct
      assign port_read  = read_valid;
      assign port_write = write_valid;
    end

    accumulator_port #(
      .SPACING (LANE_DEPTH)
    ) u_port (
      .clk                (clk),
      .rst_n              (reset_n),
      .lane_read          (port_read),
      .lane_read_address  (read_address[7:0]),
      .lane_write         (port_write),
      .lane_write_address (write_address[7:0]),
      .lane_write_data    (lane_write_data[bank % LANES]),
      .drain_read         (drain_read),
      .drain_address      (drain_address),
      .read_enable        (acc_read_enable[bank]),
      .read_address       (acc_read_address[bank]),
      .sram_read_data     (acc_sram_data[bank]),
      .read_data          (accumulator[bank]),
      .write_enable       (acc_write_enable[bank]),
      .write_address      (acc_write_address[bank]),
      .write_data         (acc_write_data[bank])
    );
  end

  sram_2p_256x32 u_acc_0 (
    .clk          (clk),
    .read_enable  (acc_read_enable[0]),
    .read_addr    (acc_read_address[0]),
    .read_data    (acc_sram_data[0]),
    .write_enable (acc_write_enable[0]),
    .write_addr   (acc_write_address[0]),
    .write_data   (acc_write_data[0])
  );

  sram_2p_256x32 u_acc_1 (
    .clk          (clk),
    .read_enable  (acc_read_enable[1]),
    .read_addr    (acc_read_address[1]),
    .read_data    (acc_sram_data[1]),
    .write_enable (acc_write_enable[1]),
    .write_addr   (acc_write_address[1]),
    .write_data   (acc_write_data[1])
  );

  sram_2p_256x32 u_acc_2 (
    .clk          (clk),
    .read_enable  (acc_read_enable[2]),
    .read_addr    (acc_read_address[2]),
    .read_data    (acc_sram_data[2]),
    .write_enable (acc_write_enable[2]),
    .write_addr   (acc_write_address[2]),
    .write_data   (acc_write_data[2])
  );

  sram_2p_256x32 u_acc_3 (
    .clk          (clk),
    .read_enable  (acc_read_enable[3]),
    .read_addr    (acc_read_address[3]),
    .read_data    (acc_sram_data[3]),
    .write_enable (acc_write_enable[3]),
    .write_addr   (acc_write_address[3]),
    .write_data   (acc_write_data[3])
  );

  // Drain
  drain_unit u_drain_unit (
    .clk           (clk),
    .rst_n         (reset_n),
    .drain_credit  (drain_credit),
    .drain_request (drain_request),
    .drain_zero    (drain_zero),
    .compute_idle  (compute_idle),
    .lanes_idle    (lanes_idle),
    .active        (drain_active),
    .read          (drain_read),
    .address       (drain_address),
    .accumulator   (accumulator),
    .drain_valid   (drain_valid),
    .drain_last    (drain_last),
    .drain_data    (drain_data)
  );

endmodule
