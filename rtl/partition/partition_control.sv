// Partition control

module partition_control #(
  parameter int LANES         = 4,
  parameter int ADDRESS_WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             geo_valid,
  input  logic [1:0]       geo_plane,
  input  logic [13:0]      geo_scale,
  input  logic [23:0]      geo_shift_u,
  input  logic [23:0]      geo_shift_v,
  input  logic [11:0]      geo_weight,
  input  logic             ctl_start,
  input  logic             ctl_first,
  input  logic [6:0]       ctl_pitch,
  input  logic [9:0]       ctl_rows,
  input  logic             ctl_drain,
  output logic             ctl_taken,
  output logic             ctl_released,
  output logic             ctl_busy,
  output logic             drain_request,
  output logic             drain_zero,
  input  logic             drain_active,
  output logic             compute_idle,
  output logic             start,
  output logic [6:0]       pitch,
  output logic [9:0]       rows,
  output logic [3:0][13:0] scale,
  output logic [3:0][23:0] shift_u,
  output logic [3:0][23:0] shift_v,
  input  logic             record_ready,
  input  logic [13:0]      origin_current,
  input  logic [13:0]      origin_next,
  input  logic             step_ready,
  input  logic             reads_done,
  output logic [1:0]       plane,
  output logic             plane_end,
  output logic             shift,
  output logic [1:0]       column,
  output logic             priming,
  output logic             row,
  output logic [7:0]       fraction_u,
  output logic             lanes_active,
  output logic             lanes_idle,
  output logic [11:0]      stage_weight,
  output logic             read_valid,
  output logic [ADDRESS_WIDTH-1:0] read_address,
  output logic             write_valid,
  output logic [ADDRESS_WIDTH-1:0] write_address,
  output logic [LANES-1:0] write_first,
  output logic [1:0]       write_upper
);

  // Port registers
  logic        geo_valid_q;
  logic [1:0]  geo_plane_q;
  logic [13:0] geo_scale_q;
  logic [23:0] geo_shift_u_q;
  logic [23:0] geo_shift_v_q;
  logic [11:0] geo_weight_q;
  logic        ctl_start_q;
  logic        ctl_first_q;
  logic [6:0]  ctl_pitch_q;
  logic [9:0]  ctl_rows_q;
  logic        ctl_drain_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geo_valid_q <= 1'b0;
      ctl_start_q <= 1'b0;
      ctl_drain_q <= 1'b0;
    end else begin
      geo_valid_q <= geo_valid;
      ctl_start_q <= ctl_start;
      ctl_drain_q <= ctl_drain;
    end
  end

  always_ff @(posedge clk) begin
    geo_plane_q   <= geo_plane;
    geo_scale_q   <= geo_scale;
    geo_shift_u_q <= geo_shift_u;
    geo_shift_v_q <= geo_shift_v;
    geo_weight_q  <= geo_weight;
    ctl_first_q   <= ctl_first;
    ctl_pitch_q   <= ctl_pitch;
    ctl_rows_q    <= ctl_rows;
  end

  assign drain_request = ctl_drain_q;
  assign drain_zero    = ctl_first_q;

  // Pending set, written between a ctl_taken and the next ctl_start. Each
  // plane, the command fields and the active set load through a clock gate
  // of their own, since they change once a projection or less
  logic [3:0][13:0] pending_scale;
  logic [3:0][23:0] pending_shift_u;
  logic [3:0][23:0] pending_shift_v;
  logic [3:0][11:0] pending_weight;
  logic             pending_first;
  logic [6:0]       pending_pitch;
  logic [9:0]       pending_rows;

  for (genvar index = 0; index < 4; index++) begin : g_pending
    logic        plane_clk;
    logic [13:0] plane_scale;
    logic [23:0] plane_shift_u;
    logic [23:0] plane_shift_v;
    logic [11:0] plane_weight;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (geo_valid_q && geo_plane_q == 2'(index)),
      .test_enable (scan_en),
      .gated_clk   (plane_clk)
    );

    always_ff @(posedge plane_clk) begin
      plane_scale   <= geo_scale_q;
      plane_shift_u <= geo_shift_u_q;
      plane_shift_v <= geo_shift_v_q;
      plane_weight  <= geo_weight_q;
    end

    assign pending_scale[index]   = plane_scale;
    assign pending_shift_u[index] = plane_shift_u;
    assign pending_shift_v[index] = plane_shift_v;
    assign pending_weight[index]  = plane_weight;
  end

  logic command_clk;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (ctl_start_q),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    pending_first <= ctl_first_q;
    pending_pitch <= ctl_pitch_q;
    pending_rows  <= ctl_rows_q;
  end

  // Projection sequence: waiting for its record, then issuing
  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    RUN
  } state_t;

  state_t     state;
  logic       start_pending;
  logic       released_sent;
  logic       open;
  logic       issue;
  logic       advance;
  logic       last_step;
  logic [5:0] x;
  logic [3:0][11:0] active_weight;
  logic             first;
  logic [ADDRESS_WIDTH-1:0] address;

  assign start        = start_pending && state == IDLE && !drain_active;
  assign compute_idle = !start_pending && state == IDLE;

  logic active_clk;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    scale         <= pending_scale;
    shift_u       <= pending_shift_u;
    shift_v       <= pending_shift_v;
    active_weight <= pending_weight;
    first         <= pending_first;
    pitch         <= pending_pitch;
    rows          <= pending_rows;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      released_sent <= 1'b0;
      state         <= IDLE;
      open          <= 1'b0;
      ctl_taken     <= 1'b0;
      ctl_released  <= 1'b0;
      ctl_busy      <= 1'b0;
    end else begin
      if (ctl_start_q) begin
        start_pending <= 1'b1;
      end else if (start) begin
        start_pending <= 1'b0;
      end
      if (start) begin
        released_sent <= 1'b0;
        state         <= LOAD;
      end else if (state == LOAD && record_ready) begin
        state <= RUN;
      end else if (advance && last_step) begin
        state <= IDLE;
      end
      if (reads_done && !released_sent) begin
        released_sent <= 1'b1;
      end
      open         <= (open || issue) && !(advance && last_step);
      ctl_taken    <= start;
      ctl_released <= reads_done && !released_sent;
      ctl_busy     <= issue || open;
    end
  end

  // Step generator: u of the step and of the next step, 12 fraction bits
  // relative to the plane's first word
  logic [19:4] u_step;
  logic [19:0] u_ahead;
  logic [13:0] step_scale;
  logic [13:0] next_scale;

  assign step_scale = scale[plane];
  assign next_scale = scale[plane + 2'd1];
  assign last_step  = plane == 2'd3 && x == 6'd63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane <= '0;
      x     <= '0;
    end else if (start) begin
      plane <= '0;
      x     <= '0;
    end else if (advance) begin
      x <= x + 6'd1;
      if (x == 6'd63) begin
        plane <= plane + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      u_step  <= {6'd0, origin_current[13:4]};
      u_ahead <= {6'd0, origin_current} + {6'd0, step_scale};
    end else if (advance && x == 6'd63) begin
      u_step  <= {6'd0, origin_next[13:4]};
      u_ahead <= {6'd0, origin_next} + {6'd0, next_scale};
    end else if (advance) begin
      u_step  <= u_ahead[19:4];
      u_ahead <= u_ahead + {6'd0, step_scale};
    end
  end

  // Hold the first issue until FILL_CYCLES after start. That is the longest
  // fill up to a scale of 9/8 (the record in 8 cycles, nine reads a bank and
  // 4 cycles to the window), so the four partitions open their issue windows
  // on the same cycle whatever the rows of their first planes.
  localparam int FILL_CYCLES = 20;

  logic [4:0] fill_count;
  logic       filled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else if (start) begin
      fill_count <= 5'(FILL_CYCLES - 1);
    end else if (!filled) begin
      fill_count <= fill_count - 5'd1;
    end
  end

  assign filled = fill_count == 5'd0;

  // Check the timer against the window
  fill_covers_priming: assert property (@(posedge clk) disable iff (!rst_n)
    fill_count == 5'd1 && scale[0] <= 14'd4608 |=> step_ready);

  assign plane_end  = advance && x == 6'd63;
  assign shift      = advance && x != 6'd63 && u_ahead[19:14] != u_step[19:14];
  assign column     = u_step[13:12];
  assign fraction_u = u_step[11:4];
  assign priming    = !open;

  // Issue: with two lanes, rows 0 and 1 then rows 2 and 3 of each step
  if (LANES == 2) begin : g_two_lanes
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row <= 1'b0;
      end else if (issue) begin
        row <= !row;
      end
    end

    assign issue   = state == RUN && (row || (filled && step_ready));
    assign advance = issue && row;
    assign address = {row, plane, x};
  end else begin : g_four_lanes
    assign row     = 1'b0;
    assign issue   = state == RUN && filled && step_ready;
    assign advance = issue;
    assign address = {plane, x};
  end

  // Step pipeline beside the lanes, which run in lockstep: the weight
  // meets stage 5, the read leaves from stage 3 and the write from stage 6
  logic [6:1]                          stage_valid;
  logic [6:1][ADDRESS_WIDTH-1:0]       stage_address;
  logic [5:1]                          stage_first;
  logic [4:1][11:0]                    weights;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_address <= {stage_address[5:1], address};
    stage_first   <= {stage_first[4:1], first};
    weights       <= {weights[3:1], active_weight[plane]};
  end

  assign lanes_active  = issue || stage_valid[5:1] != 5'd0;
  assign lanes_idle    = stage_valid == 6'd0;
  assign stage_weight  = weights[4];
  assign read_valid    = stage_valid[3];
  assign read_address  = stage_address[3];
  assign write_valid   = stage_valid[6];
  assign write_address = stage_address[6];

  // Give each lane a copy of the first-projection flag of its own, since one
  // flop drove the write-in-place select of every lane's accumulator adder:
  // at sign-off its wire to both lanes left 0.17 ns of setup short
  always_ff @(posedge clk) begin
    write_first <= {LANES{stage_first[5]}};
  end

  // Give each lane a copy of the write row of its own for its accumulator
  // select, since one flop drove all 64 select pins and the read-modify-write
  // adder behind them
  if (LANES == 2) begin : g_write_upper
    always_ff @(posedge clk) begin
      write_upper <= {2{stage_address[5][ADDRESS_WIDTH-1]}};
    end
  end else begin : g_no_upper
    assign write_upper = '0;
  end

endmodule
