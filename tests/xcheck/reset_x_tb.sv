// Reset X testbench

`timescale 1ns/10ps

module reset_x_tb;

  logic clk = 1'b0;
  always #3.225 clk = ~clk;

  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic checking = 1'b0;
  int errors = 0;

`ifdef XCHECK_TOP
  localparam int OUTPUTS = 7;
  localparam string NAMES[OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "irq", "apb_pready",
                                       "apb_pslverr", "pix_clk_out"};

  logic apb_clk = 1'b0;
  logic pix_clk = 1'b0;
  always #10 apb_clk = ~apb_clk;
  always #5 pix_clk = ~pix_clk;

  logic apb_rst_n = 1'b1;
  logic pix_rst_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b1;
  logic irq;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [12:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [143:0] pix_data_in = '0;
  logic [143:0] pix_data_out;
  logic pix_clk_out;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  nokomis_fbp dut (.*);

  // Sample each output away from its own clock edges
  always @(negedge clk) begin
    check(0, s_axis_tready);
    check(1, m_axis_tvalid);
    check(2, m_axis_tlast);
    check(3, irq);
  end
  always @(negedge apb_clk) begin
    check(4, apb_pready);
    check(5, apb_pslverr);
  end
  always @(posedge pix_clk or negedge pix_clk) #2.5 check(6, pix_clk_out);
`else
  localparam int OUTPUTS = 5;
  localparam string NAMES[OUTPUTS] = '{"ctl_taken", "ctl_released", "ctl_busy", "drain_valid", "drain_last"};

  logic fp_valid = 1'b0;
  logic fp_bank = 1'b0;
  logic [7:0] fp_addr = '0;
  logic [63:0] fp_data = '0;
  logic geo_valid = 1'b0;
  logic [1:0] geo_plane = '0;
  logic [13:0] geo_scale = '0;
  logic [23:0] geo_shift_u = '0;
  logic [23:0] geo_shift_v = '0;
  logic [11:0] geo_weight = '0;
  logic ctl_start = 1'b0;
  logic ctl_first = 1'b0;
  logic [6:0] ctl_pitch = '0;
  logic [9:0] ctl_rows = '0;
  logic ctl_drain = 1'b0;
  logic ctl_taken;
  logic ctl_released;
  logic ctl_busy;
  logic drain_credit = 1'b0;
  logic drain_valid;
  logic drain_last;
  logic [63:0] drain_data;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  bp_partition dut (.*);

  always @(negedge clk) begin
    check(0, ctl_taken);
    check(1, ctl_released);
    check(2, ctl_busy);
    check(3, drain_valid);
    check(4, drain_last);
  end
`endif

  // Count the samples and unknown values of every control output
  int samples[OUTPUTS];
  int unknown[OUTPUTS];
  int first_unknown[OUTPUTS];
  string phase = "start";

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = -1;
    end
  end

  function automatic void check(input int index, input logic value);
    if (!checking) return;
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] < 3) $display("xcheck: %s is %b at %0t ns (%s)", NAMES[index], value, $time, phase);
      if (first_unknown[index] < 0) first_unknown[index] = $time;
      unknown[index]++;
    end
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

`ifdef XCHECK_TOP
  // One APB transfer, which must complete within 64 APB cycles
  task automatic apb_access(input logic write, input logic [12:0] address, input logic [31:0] data);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) break;
    end
    if (apb_pready !== 1'b1) begin
      $error("xcheck: APB access to 0x%h got no pready", address);
      errors++;
    end else begin
      $display("xcheck: APB %s 0x%h: prdata 0x%h, pslverr %b (%s)", write ? "write" : "read", address,
               apb_prdata, apb_pslverr, phase);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  // Filter one row of four beats and collect it from m_axis
  task automatic filter_row();
    int sent = 0;
    int received = 0;
    int last_at = -1;
    for (int cycle = 0; cycle < 400 && last_at < 0; cycle++) begin
      s_axis_tvalid <= sent < 4;
      s_axis_tlast <= sent == 3;
      s_axis_tdata <= {16'(sent + 4), 16'(sent + 3), 16'(sent + 2), 16'(sent + 1)};
      @(posedge clk);
      if (s_axis_tvalid && s_axis_tready === 1'b1) sent++;
      if (m_axis_tvalid === 1'b1) begin
        received++;
        if (m_axis_tlast === 1'b1) last_at = received;
      end
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
    $display("xcheck: filter row of %0d beats came out in %0d beats, tlast on beat %0d", sent, received, last_at);
    if (sent != 4 || received != 4 || last_at != 4) begin
      $error("xcheck: the filter row did not come out as sent");
      errors++;
    end
  endtask
`else
  // Drain a tile against 256 credits
  task automatic drain(input logic zeros);
    int beats = 0;
    int last_at = -1;
    @(posedge clk);
    ctl_drain <= 1'b1;
    ctl_first <= zeros;
    @(posedge clk);
    ctl_drain <= 1'b0;
    ctl_first <= 1'b0;
    for (int cycle = 0; cycle < 2000 && beats < 256; cycle++) begin
      drain_credit <= cycle < 256;
      @(posedge clk);
      if (drain_valid === 1'b1) begin
        beats++;
        if (drain_last === 1'b1) last_at = beats;
      end
    end
    drain_credit <= 1'b0;
    $display("xcheck: drain gave %0d of 256 beats, drain_last on beat %0d (%s)", beats, last_at, phase);
  endtask

  // Compute one projection of a two-row footprint at unit scale
  task automatic projection();
    int taken = 0;
    int released = 0;
    int busy = 0;
    for (int plane = 0; plane < 4; plane++) begin
      @(posedge clk);
      geo_valid <= 1'b1;
      geo_plane <= 2'(plane);
      geo_scale <= 14'd4096;
      geo_shift_u <= '0;
      geo_shift_v <= '0;
      geo_weight <= 12'd2048;
    end
    for (int bank = 0; bank < 2; bank++) begin
      @(posedge clk);
      geo_valid <= 1'b0;
      fp_valid <= 1'b1;
      fp_bank <= 1'(bank);
      fp_addr <= '0;
      fp_data <= {16'd400, 16'd300, 16'd200, 16'(100 + bank)};
    end
    @(posedge clk);
    fp_valid <= 1'b0;
    ctl_start <= 1'b1;
    ctl_first <= 1'b1;
    ctl_pitch <= 7'd1;
    ctl_rows <= 10'd2;
    @(posedge clk);
    ctl_start <= 1'b0;
    ctl_first <= 1'b0;
    for (int cycle = 0; cycle < 4000 && !(released && busy && ctl_busy === 1'b0); cycle++) begin
      @(posedge clk);
      taken += ctl_taken === 1'b1;
      released += ctl_released === 1'b1;
      busy += ctl_busy === 1'b1;
    end
    $display("xcheck: projection gave %0d ctl_taken, %0d ctl_released and %0d busy cycles", taken, released, busy);
    if (taken != 1 || released != 1 || busy == 0) begin
      $error("xcheck: the projection did not run through");
      errors++;
    end
  endtask
`endif

  // Count the control outputs that are unknown before any reset
  function automatic int unknown_now();
    int count = 0;
`ifdef XCHECK_TOP
    logic [OUTPUTS-1:0] values = {pix_clk_out, apb_pslverr, apb_pready, irq, m_axis_tlast, m_axis_tvalid,
                                  s_axis_tready};
`else
    logic [OUTPUTS-1:0] values = {drain_last, drain_valid, ctl_busy, ctl_released, ctl_taken};
`endif
    for (int index = 0; index < OUTPUTS; index++) count += $isunknown(values[index]);
    return count;
  endfunction

  initial begin
    $display("xcheck: every register starts unknown; checking %0d control outputs", OUTPUTS);

    // Assert every reset from the unknown start, then release them
    #2;
    $display("xcheck: %0d of %0d control outputs unknown before reset", unknown_now(), OUTPUTS);
    phase = "all resets asserted";
    rst_n = 1'b0;
`ifdef XCHECK_TOP
    apb_rst_n = 1'b0;
    pix_rst_n = 1'b0;
`endif
    cycles(4);
    checking = 1'b1;
`ifdef XCHECK_TOP
    repeat (8) @(posedge apb_clk);
    fork
      begin @(negedge clk) rst_n = 1'b1; end
      begin @(negedge apb_clk) apb_rst_n = 1'b1; end
      begin @(negedge pix_clk) pix_rst_n = 1'b1; end
    join
    phase = "after release";
    cycles(60);
    filter_row();
    apb_access(1'b0, 13'h000, '0);
    apb_access(1'b1, 13'h010, 32'h7);
    apb_access(1'b0, 13'h008, '0);
    cycles(20);

    // Apply each reset alone while the other domains run
    phase = "rst_n alone";
    @(negedge clk) rst_n = 1'b0;
    cycles(6);
    @(negedge clk) rst_n = 1'b1;
    cycles(40);
    apb_access(1'b0, 13'h000, '0);
    filter_row();

    phase = "apb_rst_n alone";
    @(negedge apb_clk) apb_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    @(negedge apb_clk) apb_rst_n = 1'b1;
    repeat (8) @(posedge apb_clk);
    apb_access(1'b0, 13'h004, '0);

    phase = "pix_rst_n alone";
    @(negedge pix_clk) pix_rst_n = 1'b0;
    repeat (4) @(posedge pix_clk);
    @(negedge pix_clk) pix_rst_n = 1'b1;
    repeat (20) @(posedge pix_clk);
`else
    cycles(8);
    @(negedge clk) rst_n = 1'b1;
    phase = "after release";
    cycles(40);
    drain(1'b1);
    projection();
    drain(1'b0);
    cycles(20);

    // Reset again in the middle of a drain
    phase = "rst_n during a drain";
    fork
      drain(1'b1);
      begin
        cycles(100);
        @(negedge clk) rst_n = 1'b0;
        cycles(6);
        @(negedge clk) rst_n = 1'b1;
      end
    join
    cycles(40);
`endif
    checking = 1'b0;

    // Report each output
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index]) begin
        $error("xcheck: %s unknown in %0d of %0d samples, first at %0d ns", NAMES[index], unknown[index],
               samples[index], first_unknown[index]);
        errors++;
      end else begin
        $display("xcheck: %s known in all %0d samples", NAMES[index], samples[index]);
      end
    end
    if (errors) $error("XCHECK FAIL: %0d errors", errors);
    else $display("XCHECK PASS: %0d control outputs known after reset", OUTPUTS);
    $finish;
  end

endmodule
