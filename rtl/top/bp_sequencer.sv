// Backprojection sequencer

module bp_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [5:0] proj_count,
  input  logic       header_accept,
  input  logic       footprint_end,
  input  logic       footprint_dropped,
  input  logic [9:0] footprint_rows,
  input  logic [6:0] footprint_pitch,
  input  logic       geometry_ready,
  input  logic [3:0] ctl_taken,
  input  logic [3:0] ctl_released,
  input  logic       drain_complete,
  output logic       engine_ready,
  output logic       header_ok,
  output logic       sample_ok,
  output logic       geometry_go,
  output logic       footprint_handed,
  output logic       tile_open,
  output logic       drain_active,
  output logic       ctl_start,
  output logic       ctl_first,
  output logic [6:0] ctl_pitch,
  output logic [9:0] ctl_rows,
  output logic       ctl_drain
);

  logic [2:0] quiet;
  logic       footprint_pending;
  logic       footprint_done;
  logic       footprint_bad;
  logic [5:0] projections;
  logic       computed;
  logic       drain_request;
  logic [3:0] pending_free;
  logic [3:0] awaiting_release;
  logic       drain_issue;
  logic       last_projection;

  // Hold off the streams for 8 cycles after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet        <= '0;
      engine_ready <= 1'b0;
    end else if (!engine_ready) begin
      quiet        <= quiet + 3'd1;
      engine_ready <= quiet == 3'd7;
    end
  end

  // Footprint hand-off
  assign footprint_handed = footprint_done && geometry_ready && !drain_request && (footprint_bad || !drain_active);
  assign last_projection  = projections + 6'd1 == proj_count;
  assign drain_issue      = drain_request && !drain_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      footprint_pending <= 1'b0;
      footprint_done    <= 1'b0;
      footprint_bad     <= 1'b0;
      ctl_pitch         <= '0;
      ctl_rows          <= '0;
    end else begin
      if (header_accept) begin
        footprint_pending <= 1'b1;
      end else if (footprint_handed) begin
        footprint_pending <= 1'b0;
      end
      if (footprint_end) begin
        footprint_done <= 1'b1;
        footprint_bad  <= footprint_dropped;
        ctl_pitch      <= footprint_pitch;
        ctl_rows       <= footprint_rows;
      end else if (footprint_handed) begin
        footprint_done <= 1'b0;
      end
    end
  end

  // Start and drain commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_start     <= 1'b0;
      ctl_drain     <= 1'b0;
      ctl_first     <= 1'b0;
      projections   <= '0;
      computed      <= 1'b0;
      drain_request <= 1'b0;
      drain_active  <= 1'b0;
    end else begin
      ctl_start <= 1'b0;
      ctl_drain <= 1'b0;
      if (footprint_handed) begin
        projections   <= last_projection ? 6'd0 : projections + 6'd1;
        drain_request <= last_projection;
        if (!footprint_bad) begin
          ctl_start <= 1'b1;
          ctl_first <= !computed;
          computed  <= 1'b1;
        end
      end else if (drain_issue) begin
        drain_request <= 1'b0;
        ctl_drain     <= 1'b1;
        ctl_first     <= !computed;
        computed      <= 1'b0;
      end
      if (drain_issue) begin
        drain_active <= 1'b1;
      end else if (drain_complete) begin
        drain_active <= 1'b0;
      end
    end
  end

  // Pending sets and bank release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_free     <= '1;
      awaiting_release <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (footprint_handed && !footprint_bad) begin
          pending_free[i]     <= 1'b0;
          awaiting_release[i] <= 1'b1;
        end else begin
          if (ctl_taken[i]) begin
            pending_free[i] <= 1'b1;
          end
          if (ctl_released[i]) begin
            awaiting_release[i] <= 1'b0;
          end
        end
      end
    end
  end

  assign tile_open   = footprint_pending || projections != 6'd0 || drain_request;
  assign header_ok   = !footprint_pending;
  assign sample_ok   = awaiting_release == 4'd0;
  assign geometry_go = pending_free == 4'hF;

endmodule
