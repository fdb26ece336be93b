// nokomis_fbp testbench

module nokomis_fbp_tb;

  localparam int MAX_SEGMENTS = 64;
  localparam int SEGMENT_WORDS = 20;
  localparam int MAX_APB = 4096;
  localparam int MAX_BEATS = 16384;
  localparam int NEVER = 32'h7FFF_FFFF;

  localparam logic [12:0] REG_ID = 13'h000;
  localparam logic [12:0] REG_MODE = 13'h004;
  localparam logic [12:0] REG_STATUS = 13'h008;
  localparam logic [12:0] REG_IRQ_STATUS = 13'h00C;
  localparam logic [12:0] REG_IRQ_ENABLE = 13'h010;
  localparam logic [12:0] REG_PROJ_COUNT = 13'h014;
  localparam logic [12:0] REG_FIR_SHIFT = 13'h018;
  localparam logic [12:0] REG_ISSUE_CYCLES = 13'h01C;
  localparam logic [12:0] REG_TILES = 13'h020;
  localparam logic [12:0] REG_FIR_COEF = 13'h040;
  localparam logic [12:0] REG_GEOMETRY = 13'h1000;
  localparam logic [31:0] ID_VALUE = 32'h4E4B_4642;

  localparam int FLAG_BP = 1;
  localparam int FLAG_CUT = 2;
  localparam int FLAG_BENCH = 4;
  localparam int FLAG_PAUSE = 8;
  localparam int FLAG_OPEN = 16;
  localparam int FLAG_WINDOW = 32;

  localparam logic [2:0] IRQ_TILE_DONE = 3'b100;

  // Clocks, resets and ports
  real period_ns = 6.45;
  real nominal_ns = 6.45;
  real apb_half_ns = 10.0;
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic pix_rst_n = 1'b1;

  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;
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
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  nokomis_fbp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .irq           (irq),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .pix_data_in   (pix_data_in),
    .pix_data_out  (pix_data_out),
    .pix_clk_out   (pix_clk_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Vectors
  string test = "workload";
  int seed = 1;
  int lanes = 2;
  logic [31:0] segment_words [MAX_SEGMENTS * SEGMENT_WORDS];
  logic [127:0] apb_ops [MAX_APB];
  logic [67:0] ingest [MAX_BEATS];
  logic [64:0] expected [MAX_BEATS];
  int segment_count = 0;

  // Bench state
  int errors = 0;
  longint cycle = 0;
  longint last_progress = 0;
  int in_next = 0;
  int in_end = 0;
  int in_stop = NEVER;
  bit in_restart = 1'b0;
  int out_next = 0;
  int out_end = 0;
  int out_hold_at = NEVER;
  int in_gap_percent = 0;
  int out_stall_percent = 0;
  int in_burst = 0;
  int out_burst = 0;
  int last_stalls [2] = '{0, 0};
  int last_held = -1;
  int in_gaps [2] = '{0, 0};
  bit segment_bp = 1'b0;
  longint first_in_cycle = -1;
  longint last_out_cycle = -1;
  longint last_filter_accept = -100;
  int window_first = NEVER;
  int window_last = NEVER;
  bit window_closed = 1'b0;
  logic [31:0] random_state = 32'h1234_5678;

  bit core_checks = 1'b0;
  bit apb_checks = 1'b0;
  bit pix_checks = 1'b0;
  int core_reset_edges = 0;
  int apb_reset_edges = 0;
  int pix_reset_edges = 0;
  int core_quiet = 0;

  logic [2:0] irq_enable = '0;
  logic [2:0] irq_known = '0;
  int irq_settle = 0;
  bit irq_unknown = 1'b0;
  longint event_due [3] = '{0, 0, 0};
  int tiles_done = 0;
  bit mode_bp = 1'b0;

  bit previous_stalled = 1'b0;
  logic [64:0] previous_beat = '0;

  // Report a mismatch and stop after many
  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 20) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Draw from the bench's own generator
  function automatic int unsigned draw(input int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (range == 0) ? 0 : random_state % range;
  endfunction

  // Generate clocks with unrelated phases
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    nominal_ns = period_ns;
    #(1.37);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(4.91);
    forever #(apb_half_ns) apb_clk = ~apb_clk;
  end

  initial begin
    #(2.23);
    forever #(5.0) pix_clk = ~pix_clk;
  end

  // Count core cycles and watch progress
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle - last_progress > 40000) begin
      $display("ERROR at %0.1f ns: no progress for 40000 cycles (in %0d/%0d, out %0d/%0d)",
               $realtime, in_next, in_end, out_next, out_end);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Bound the power window by the beats that the segment names, and require
  // a beat exactly every four cycles within it
  longint window_cycle = 0;

  task automatic window_beat();
    if (in_next == window_first)
      $display("FIGURE filter_window_start_ns %0.3f", $realtime);
    else if (cycle - window_cycle != 4)
      fail($sformatf("window beat %0d accepted %0d cycles after the one before, expected 4",
                     in_next - window_first, cycle - window_cycle));
    window_cycle = cycle;
    if (in_next == window_last) begin
      $display("FIGURE filter_window_end_ns %0.3f", $realtime);
      $display("power window closed after %0d beats", window_last - window_first + 1);
      window_closed = 1'b1;
    end
  endtask

  // Drive the ingest stream
  always @(posedge clk) begin
    automatic bit accepted = s_axis_tvalid && s_axis_tready;
    if (accepted) begin
      if (core_checks && rst_n && !segment_bp) begin
        if (cycle - last_filter_accept < 4)
          fail($sformatf("filter ingest accepted beats %0d cycles apart", cycle - last_filter_accept));
        last_filter_accept = cycle;
      end
      if (in_next >= window_first && in_next <= window_last)
        window_beat();
      if (first_in_cycle < 0)
        first_in_cycle = cycle;
      raise_events(ingest[in_next][67:65]);
      in_next = in_next + 1;
      last_progress = cycle;
    end
    if (in_restart) begin
      in_restart = 1'b0;
      s_axis_tvalid <= 1'b0;
    end else if (s_axis_tvalid && !accepted) begin
      s_axis_tvalid <= 1'b1;
    end else if (in_burst > 0) begin
      in_burst = in_burst - 1;
      in_gaps[segment_bp] = in_gaps[segment_bp] + 1;
      s_axis_tvalid <= 1'b0;
    end else if (in_gap_percent > 0 && draw(1000) < 8) begin
      in_burst = draw(40);
      s_axis_tvalid <= 1'b0;
    end else if (in_next < in_end && in_next < in_stop && draw(100) >= in_gap_percent) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= ingest[in_next][63:0];
      s_axis_tlast <= ingest[in_next][64];
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= {draw(32'hFFFF_FFFF), draw(32'hFFFF_FFFF)};
      s_axis_tlast <= draw(2) == 1;
    end
  end

  // Check the output stream
  always @(posedge clk) begin
    automatic bit stalled = m_axis_tvalid && !m_axis_tready;
    if (stalled && m_axis_tlast)
      last_stalls[segment_bp] = last_stalls[segment_bp] + 1;
    if (core_checks && rst_n) begin
      if (previous_stalled && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== previous_beat))
        fail($sformatf("m_axis changed while stalled: valid %0d beat %h, held %h",
                       m_axis_tvalid, {m_axis_tlast, m_axis_tdata}, previous_beat));
      if (m_axis_tvalid && m_axis_tready) begin
        last_progress = cycle;
        if (out_next >= out_end) begin
          fail($sformatf("unexpected m_axis beat %h (tlast %0d)", m_axis_tdata, m_axis_tlast));
        end else begin
          if ({m_axis_tlast, m_axis_tdata} !== expected[out_next])
            fail($sformatf("m_axis beat %0d: seen %h tlast %0d, expected %h tlast %0d",
                           out_next, m_axis_tdata, m_axis_tlast,
                           expected[out_next][63:0], expected[out_next][64]));
          if (segment_bp && m_axis_tlast)
            raise_events(IRQ_TILE_DONE);
          out_next = out_next + 1;
          last_out_cycle = cycle;
        end
      end
    end
    previous_stalled = core_checks && rst_n && stalled;
    previous_beat = {m_axis_tlast, m_axis_tdata};
    if (out_burst > 0)
      out_burst = out_burst - 1;
    else if (out_stall_percent > 0 && draw(1000) < 8)
      out_burst = 1 + draw(48);


    // Hold every last beat for three cycles in the stall run
    if (out_stall_percent > 0 && out_next < out_end && expected[out_next][64]) begin
      if (m_axis_tvalid)
        last_held = last_held + 1;
    end else begin
      last_held = -1;
    end
    if (out_next >= out_hold_at || out_burst > 0 || (last_held >= 0 && last_held < 3))
      m_axis_tready <= 1'b0;
    else
      m_axis_tready <= draw(100) >= out_stall_percent;
  end

  // Check the core reset rules at every edge
  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges = core_reset_edges + 1;
      core_quiet = 0;
      if (core_reset_edges >= 3)
        core_checks = 1'b1;
    end else begin
      core_reset_edges = 0;
      if (core_quiet < 1000)
        core_quiet = core_quiet + 1;
    end
    if (core_checks && $isunknown({s_axis_tready, m_axis_tvalid, irq}))
      fail($sformatf("unknown control output: s_axis_tready %b m_axis_tvalid %b irq %b",
                     s_axis_tready, m_axis_tvalid, irq));
    if (core_checks && (!rst_n || core_quiet <= 10)) begin
      if (s_axis_tready)
        fail($sformatf("s_axis_tready high %0d cycles after the core reset", core_quiet));
      if (m_axis_tvalid)
        fail($sformatf("m_axis_tvalid high %0d cycles after the core reset", core_quiet));
    end
  end

  // Expect an event's status bit at the first edge after its handshake and
  // irq at the second, so irq is seen high from the third edge on
  task automatic raise_events(input logic [2:0] events);
    for (int bit_index = 0; bit_index < 3; bit_index++)
      if (events[bit_index])
        event_due[bit_index] = cycle + 3;
  endtask

  // Check irq against the status bits at every edge
  always @(posedge clk) begin
    for (int bit_index = 0; bit_index < 3; bit_index++)
      if (event_due[bit_index] != 0 && cycle >= event_due[bit_index]) begin
        irq_known[bit_index] = 1'b1;
        event_due[bit_index] = 0;
      end
    if (irq_settle > 0)
      irq_settle = irq_settle - 1;
    else if (core_checks && rst_n && core_quiet > 2 && !irq_unknown) begin
      if (irq !== ((irq_known & irq_enable) != 0))
        fail($sformatf("irq %b with status %b and enable %b", irq, irq_known, irq_enable));
    end
  end

  // Check the APB reset rule
  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_reset_edges = apb_reset_edges + 1;
      if (apb_reset_edges >= 3)
        apb_checks = 1'b1;
      if (apb_checks && apb_pready)
        fail("apb_pready high during the APB reset");
    end else begin
      apb_reset_edges = 0;
      if (apb_checks && ($isunknown(apb_pready) || (apb_pready && $isunknown({apb_pslverr, apb_prdata}))))
        fail($sformatf("unknown APB response: pready %b pslverr %b prdata %h", apb_pready, apb_pslverr, apb_prdata));
    end
  end

  // Drive and check the pixel bus
  logic [143:0] pix_history [2] = '{default: '0};
  int pix_since_release = 0;

  always @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      pix_reset_edges = pix_reset_edges + 1;
      pix_since_release = 0;
      if (pix_reset_edges >= 3)
        pix_checks = 1'b1;
      if (pix_checks && pix_data_out !== '0)
        fail($sformatf("pix_data_out %h during the pixel reset", pix_data_out));
    end else begin
      pix_reset_edges = 0;
      if (pix_since_release < 1000)
        pix_since_release = pix_since_release + 1;
      if (pix_checks) begin
        if (pix_since_release <= 6) begin
          if (pix_data_out !== '0 && pix_data_out !== pix_history[1])
            fail($sformatf("pix_data_out %h after the pixel reset, expected 0 or %h",
                           pix_data_out, pix_history[1]));
        end else if (pix_data_out !== pix_history[1]) begin
          fail($sformatf("pix_data_out %h, expected %h", pix_data_out, pix_history[1]));
        end
      end
    end
    pix_history[1] = pix_history[0];
    pix_history[0] = pix_data_in;
    pix_data_in <= {draw(32'hFFFF_FFFF), draw(32'hFFFF_FFFF), draw(32'hFFFF_FFFF),
                    draw(32'hFFFF_FFFF), draw(32'hFFFF)};
  end

  always @(pix_clk) begin
    #(2.0);
    if (pix_checks && pix_clk_out !== pix_clk)
      fail($sformatf("pix_clk_out %b while pix_clk is %b", pix_clk_out, pix_clk));
  end

  // Carry out one APB access; done is 0 when the APB reset cut it. Half of
  // the accesses that follow another at once start in its last cycle, with
  // no idle cycle between the transfers. The transfer is dropped as soon as
  // apb_rst_n falls, as a master on the same reset would drop it, because a
  // pulse shorter than a cycle may never be seen at an apb_clk edge.
  realtime apb_end_time = -1.0;

  task automatic apb_access(input bit write, input logic [12:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit done,
                            output int wait_cycles);
    int waited = 0;
    read_data = '0;
    error = 1'b0;
    done = 1'b0;
    wait_cycles = 0;
    if ($realtime != apb_end_time || draw(2) == 0)
      @(posedge apb_clk);
    if (!apb_rst_n)
      return;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : draw(32'hFFFF_FFFF);
    @(posedge apb_clk or negedge apb_rst_n);
    if (!apb_rst_n) begin
      apb_psel <= 1'b0;
      return;
    end
    apb_penable <= 1'b1;
    forever begin
      @(posedge apb_clk or negedge apb_rst_n);
      if (!apb_rst_n) begin
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        return;
      end
      if (apb_pready) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        done = 1'b1;
        wait_cycles = waited;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_end_time = $realtime;
        last_progress = cycle;
        return;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("APB access to %h got no pready in 200 cycles", address));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // Track what the bench's own writes change
  task automatic note_write(input logic [12:0] address, input logic [31:0] data);
    if (address == REG_IRQ_ENABLE) begin
      irq_enable = data[2:0];
      irq_settle = 6;
    end else if (address == REG_IRQ_STATUS) begin
      irq_known = irq_known & ~data[2:0];
      irq_settle = 6;
    end else if (address == REG_MODE) begin
      mode_bp = data[0];
    end
  endtask

  task automatic apb_write(input logic [12:0] address, input logic [31:0] data, input bit want_error);
    logic [31:0] read_data;
    bit error;
    bit done;
    int wait_cycles;
    bit irq_write = address == REG_IRQ_ENABLE || address == REG_IRQ_STATUS;

    // Leave irq unjudged while the write may have taken effect
    if (irq_write)
      irq_unknown = 1'b1;
    apb_access(1'b1, address, data, read_data, error, done, wait_cycles);
    if (!done)
      fail($sformatf("APB write to %h cut", address));
    else if (error != want_error)
      fail($sformatf("APB write %h to %h: pslverr %0d, expected %0d", data, address, error, want_error));
    else if (!error)
      note_write(address, data);
    if (irq_write) begin
      irq_settle = 6;
      irq_unknown = 1'b0;
    end
  endtask

  task automatic apb_read(input logic [12:0] address, input logic [31:0] want, input logic [31:0] mask,
                          input bit want_error, output logic [31:0] data);
    bit error;
    bit done;
    int wait_cycles;
    apb_access(1'b0, address, '0, data, error, done, wait_cycles);
    if (!done)
      fail($sformatf("APB read of %h cut", address));
    else if (error != want_error)
      fail($sformatf("APB read of %h: pslverr %0d, expected %0d", address, error, want_error));
    else if (((data ^ want) & mask) != 0)
      fail($sformatf("APB read of %h: %h, expected %h under mask %h", address, data, want, mask));
  endtask

  function automatic logic [31:0] segment_word(input int segment, input int index);
    return segment_words[(segment + 1) * SEGMENT_WORDS + index];
  endfunction

  // Run a segment's APB operations
  task automatic run_operations(input int segment);
    int first = segment_word(segment, 1);
    int count = segment_word(segment, 2);
    logic [31:0] data;
    for (int index = first; index < first + count; index++) begin
      automatic logic [127:0] op = apb_ops[index];
      automatic bit want_error = op[112];
      automatic logic [12:0] address = op[108:96];
      if (op[127:120] == 8'h01)
        apb_write(address, op[95:64], want_error);
      else
        apb_read(address, op[95:64], op[63:32], want_error, data);
    end
  endtask

  // Point the stream driver and checker at a segment
  task automatic load_stream(input int segment);
    in_next = segment_word(segment, 3);
    in_end = in_next + segment_word(segment, 4);
    out_next = segment_word(segment, 5);
    out_end = out_next + segment_word(segment, 6);
    segment_bp = segment_word(segment, 0) & FLAG_BP;
  endtask

  task automatic wait_stream(input int segment);
    while (in_next < in_end || out_next < out_end)
      @(posedge clk);
  endtask

  // Wait until the engine is idle, then check status, counters and irq
  longint issue_start = 0;
  int carry_computed = 0;
  int carry_bound = 0;
  int carry_steep = 0;
  int computed_total = 0;
  longint issue_total = 0;

  task automatic finish_segment(input int segment);
    logic [31:0] status;
    logic [31:0] issue;
    int polls = 0;
    int computed = segment_word(segment, 8) + carry_computed;
    int bound = segment_word(segment, lanes == 4 ? 9 : 15) + carry_bound;
    int steep = segment_word(segment, 16) + carry_steep;
    bit has_stream = segment_word(segment, 4) != 0 || segment_word(segment, 6) != 0;
    wait_stream(segment);
    if (!has_stream)
      return;

    // Leave a tile open and judge only its error bits
    if (segment_word(segment, 0) & FLAG_OPEN) begin
      carry_computed = computed;
      carry_bound = bound;
      carry_steep = steep;
      repeat (16) @(posedge clk);
      return;
    end
    carry_computed = 0;
    carry_bound = 0;
    carry_steep = 0;
    repeat (4) @(posedge clk);
    do begin
      apb_read(REG_STATUS, '0, '0, 1'b0, status);
      polls++;
    end while (status[0] && polls < 50);
    if (status != 0)
      fail($sformatf("STATUS %h after segment %0d, expected 0", status, segment));
    tiles_done = tiles_done + segment_word(segment, 10);
    apb_read(REG_TILES, tiles_done, '1, 1'b0, status);
    apb_read(REG_ISSUE_CYCLES, '0, '0, 1'b0, issue);
    if (issue - issue_start < 256 * computed)
      fail($sformatf("ISSUE_CYCLES grew by %0d for %0d projections", issue - issue_start, computed));
    if (computed > 0 && issue - issue_start > bound)
      fail($sformatf("ISSUE_CYCLES grew by %0d, above the bound of %0d", issue - issue_start, bound));

    // Expect no stall at all when every plane's scale is at most 9/8
    if (steep == 0 && issue - issue_start != 1024 / lanes * computed)
      fail($sformatf("ISSUE_CYCLES grew by %0d for %0d projections at full rate, expected %0d",
                     issue - issue_start, computed, 1024 / lanes * computed));
    if (computed > 0)
      $display("segment %0d: %0d projections in %0d issue cycles (bound %0d)",
               segment, computed, issue - issue_start, bound);
    computed_total = computed_total + computed;
    issue_total = issue_total + (issue - issue_start);
    issue_start = issue;
    repeat (6) @(posedge clk);
    if (!irq_unknown && irq != ((irq_known & irq_enable) != 0))
      fail($sformatf("irq %0d at the end of segment %0d, status %b enable %b",
                     irq, segment, irq_known, irq_enable));
  endtask

  // Note what a core reset clears
  task automatic core_reset_state();
    irq_enable = '0;
    irq_known = '0;
    event_due = '{0, 0, 0};
    tiles_done = 0;
    issue_start = 0;
    carry_computed = 0;
    carry_bound = 0;
    carry_steep = 0;
    mode_bp = 1'b0;
  endtask

  // Release a reset at a phase unrelated to the clocks
  task automatic pulse_core_reset(input int cycles);
    rst_n = 1'b0;
    core_reset_state();
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
  endtask

  // Probe the register rules while the engine is busy
  task automatic probe_busy(input logic [31:0] want_status, input logic [31:0] status_mask);
    logic [31:0] data;
    int entry = 6 * 16 + draw(16);
    apb_read(REG_STATUS, want_status, status_mask, 1'b0, data);
    apb_write(REG_MODE, {31'b0, !mode_bp}, 1'b1);
    apb_write(REG_FIR_COEF + 13'(4 * draw(17)), draw(32'hFFFF_FFFF), 1'b1);
    apb_write(REG_FIR_SHIFT, 32'h1F, 1'b1);
    apb_write(REG_PROJ_COUNT, 32'd7, 1'b1);
    apb_write(REG_GEOMETRY + 13'(8 * entry), draw(32'hFFFF_FFFF), 1'b1);
    apb_write(REG_GEOMETRY + 13'(8 * entry + 4), draw(32'hFFFF_FFFF), 1'b1);
    apb_read(REG_GEOMETRY + 13'(8 * entry + 4), '0, '1, 1'b1, data);
    apb_read(REG_MODE, {31'b0, mode_bp}, '1, 1'b0, data);
    apb_read(REG_ISSUE_CYCLES, '0, '0, 1'b0, data);
    apb_write(REG_IRQ_ENABLE, {29'b0, irq_enable}, 1'b0);
    apb_write(REG_IRQ_STATUS, '0, 1'b0);
    apb_read(REG_STATUS, want_status, status_mask, 1'b0, data);
  endtask

  // Pause a backprojection tile mid-footprint, between footprints, in compute and in the drain
  task automatic pause_tile(input int segment);
    int pause [4];
    for (int index = 0; index < 4; index++)
      pause[index] = segment_word(segment, 11 + index);
    in_stop = pause[0];
    while (in_next < pause[0]) @(posedge clk);
    repeat (8) @(posedge clk);
    $display("busy probe mid-footprint");
    probe_busy(32'h3, 32'hF);
    in_stop = pause[1];
    while (in_next < pause[1]) @(posedge clk);
    repeat (8) @(posedge clk);
    $display("busy probe between footprints");
    probe_busy(32'h1, 32'hF);
    in_stop = NEVER;
    while (in_next < pause[2]) @(posedge clk);
    $display("busy probe in compute");
    probe_busy(32'h1, 32'hB);
    out_hold_at = out_next + pause[3] - (out_next - segment_word(segment, 5));
    while (out_next < out_hold_at) @(posedge clk);
    repeat (40) @(posedge clk);
    $display("busy probe in the drain");
    probe_busy(32'h5, 32'hF);
    out_hold_at = NEVER;
  endtask

  // Pause a filter row and clear TILE_DONE while it is open
  task automatic pause_row(input int segment);
    logic [31:0] data;
    int pause = segment_word(segment, 11);
    in_stop = pause;
    while (in_next < pause) @(posedge clk);
    repeat (8) @(posedge clk);
    $display("busy probe mid-row");
    probe_busy(32'h9, 32'hF);
    apb_write(REG_IRQ_STATUS, {29'b0, IRQ_TILE_DONE}, 1'b0);
    apb_read(REG_IRQ_STATUS, '0, 32'h4, 1'b0, data);
    in_stop = NEVER;
  endtask

  // Cut a segment with the core reset, then offer the next one at once
  task automatic cut_segment(input int segment);
    logic [31:0] data;
    bit error;
    bit done;
    int wait_cycles;
    int trigger_in = segment_word(segment, 11);
    int trigger_out = segment_word(segment, 12);
    if (trigger_in != 0) begin
      while (in_next < trigger_in) @(posedge clk);
    end else begin
      out_hold_at = segment_word(segment, 5) + trigger_out;
      while (out_next < out_hold_at) @(posedge clk);
      repeat (50) @(posedge clk);
    end
    #(period_ns * 0.61);
    $display("core reset at input beat %0d, output beat %0d", in_next, out_next);
    rst_n = 1'b0;
    core_reset_state();
    out_hold_at = NEVER;
    in_restart = 1'b1;
    @(posedge clk);
    if (segment_word(segment + 1, 2) == 0) begin
      load_stream(segment + 1);
    end else begin
      in_end = in_next;
      out_end = out_next;
    end

    // Access the registers while the core is in reset
    repeat (4) @(posedge apb_clk);
    apb_access(1'b1, REG_MODE, 32'h1, data, error, done, wait_cycles);
    if (!error || wait_cycles > 3)
      fail($sformatf("write in core reset: pslverr %0d after %0d wait cycles", error, wait_cycles));
    apb_access(1'b0, REG_PROJ_COUNT, '0, data, error, done, wait_cycles);
    if (!error || data != 0 || wait_cycles > 3)
      fail($sformatf("read in core reset: pslverr %0d data %h after %0d wait cycles", error, data, wait_cycles));
    repeat (20) @(posedge clk);

    // Release, then read in the first APB cycle
    @(posedge apb_clk);
    #(7.3);
    rst_n = 1'b1;
    apb_access(1'b0, REG_MODE, '0, data, error, done, wait_cycles);
    if (data != 0)
      fail($sformatf("MODE read %h right after the core reset (pslverr %0d)", data, error));
    $display("first access after the core reset: pslverr %0d", error);

    // Wait out the quiet cycles and the APB half's synchronizer
    repeat (40) @(posedge clk);
  endtask

  // Cut APB accesses with the core reset in every handshake phase. The first
  // two pulses of every four last one and two cycles, shorter than the APB
  // half's synchronizer, so that the core can come up under a request.
  function automatic int pulse_cycles(input int step);
    return (step % 4 == 0) ? 1 : (step % 4 == 1) ? 2 : 24;
  endfunction

  task automatic core_reset_phases(input int steps, input real spacing, input bit geometry);
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    bit error;
    bit done;
    int wait_cycles;
    for (int step = 0; step < (geometry ? steps : 0); step++) begin
      automatic int entry = 496 + step % 12;
      automatic logic [63:0] old_value = {draw(32'hFFFF_FFFF), draw(32'hFFFF_FFFF)};
      automatic logic [63:0] new_value = {draw(32'hFFFF_FFFF), draw(32'hFFFF_FFFF)};
      apb_write(REG_GEOMETRY + 13'(8 * entry), old_value[31:0], 1'b0);
      apb_write(REG_GEOMETRY + 13'(8 * entry + 4), old_value[63:32], 1'b0);
      apb_write(REG_GEOMETRY + 13'(8 * entry), new_value[31:0], 1'b0);
      fork
        apb_access(1'b1, REG_GEOMETRY + 13'(8 * entry + 4), new_value[63:32], data, error, done, wait_cycles);
        begin
          @(posedge apb_clk);
          #(step * spacing + 3.1);
          pulse_core_reset(pulse_cycles(step));
        end
      join
      repeat (40) @(posedge clk);
      apb_read(REG_GEOMETRY + 13'(8 * entry), '0, '0, 1'b0, low);
      apb_read(REG_GEOMETRY + 13'(8 * entry + 4), '0, '0, 1'b0, high);
      if ({high, low} != new_value && ({high, low} != old_value || !error))
        fail($sformatf("geometry entry %0d is %h after a cut write (pslverr %0d), expected %h or %h",
                       entry, {high, low}, error, new_value, old_value));
    end
    for (int step = 0; step < steps; step++) begin
      fork
        apb_access(1'b0, REG_ID, '0, data, error, done, wait_cycles);
        begin
          @(posedge apb_clk);
          #(step * spacing + 5.3);
          pulse_core_reset(pulse_cycles(step + 1));
        end
      join
      if (data != (error ? 32'h0 : ID_VALUE))
        fail($sformatf("ID read cut by the core reset: %h with pslverr %0d", data, error));
      repeat (40) @(posedge clk);
    end
  endtask

  // Cut APB accesses with the APB reset in every handshake phase
  localparam int APB_RESET_STEPS = 36;

  task automatic apb_reset_pulse(input int step);
    @(posedge apb_clk);
    #(step * 3.3 + 2.3);
    apb_rst_n = 1'b0;
    repeat (3) @(posedge apb_clk);
    #(7.1);
    apb_rst_n = 1'b1;
  endtask

  task automatic apb_reset_busy();
    logic [31:0] data;
    bit error;
    bit done;
    int wait_cycles;
    for (int step = 0; step < APB_RESET_STEPS; step++) begin
      automatic logic [2:0] old_enable = irq_enable;
      automatic logic [2:0] new_enable = 3'(step + 1);
      irq_unknown = 1'b1;
      fork
        apb_access(step % 3 != 2, step % 3 != 2 ? REG_IRQ_ENABLE : REG_STATUS, {29'b0, new_enable},
                   data, error, done, wait_cycles);
        apb_reset_pulse(step);
      join
      if (done && error)
        fail("IRQ_ENABLE write or STATUS read completed with pslverr");
      apb_access(1'b0, REG_IRQ_ENABLE, '0, data, error, done, wait_cycles);
      if (!done || error)
        fail($sformatf("first access after the APB reset: done %0d pslverr %0d", done, error));
      else if (data[2:0] != old_enable && (data[2:0] != new_enable || step % 3 == 2) || data[31:3] != 0)
        fail($sformatf("IRQ_ENABLE %h after a cut write of %0d over %0d", data, new_enable, old_enable));
      irq_enable = data[2:0];
      irq_settle = 6;
      irq_unknown = 1'b0;
    end
  endtask

  task automatic apb_reset_idle();
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    bit error;
    bit done;
    int wait_cycles;
    for (int step = 0; step < APB_RESET_STEPS; step++) begin
      automatic int entry = 464 + step % 32;
      automatic logic [63:0] old_value = {draw(32'hFFFF_FFFF), draw(32'hFFFF_FFFF)};
      automatic logic [63:0] new_value = {draw(32'hFFFF_FFFF), draw(32'hFFFF_FFFF)};
      apb_write(REG_GEOMETRY + 13'(8 * entry), old_value[31:0], 1'b0);
      apb_write(REG_GEOMETRY + 13'(8 * entry + 4), old_value[63:32], 1'b0);
      apb_write(REG_GEOMETRY + 13'(8 * entry), new_value[31:0], 1'b0);
      fork
        apb_access(1'b1, REG_GEOMETRY + 13'(8 * entry + 4), new_value[63:32], data, error, done, wait_cycles);
        apb_reset_pulse(step);
      join
      apb_read(REG_GEOMETRY + 13'(8 * entry), '0, '0, 1'b0, low);
      apb_read(REG_GEOMETRY + 13'(8 * entry + 4), '0, '0, 1'b0, high);
      if ({high, low} != new_value && ({high, low} != old_value || done))
        fail($sformatf("geometry entry %0d is %h after a cut write (done %0d), expected %h or %h",
                       entry, {high, low}, done, new_value, old_value));
    end
    for (int step = 0; step < APB_RESET_STEPS; step++) begin
      fork
        apb_access(1'b1, REG_MODE, 32'h0, data, error, done, wait_cycles);
        apb_reset_pulse(step);
      join
      apb_read(REG_MODE, '0, '0, 1'b0, data);
      if (data > 1 || (done && data != 0))
        fail($sformatf("MODE %h after a cut write of 0 (done %0d)", data, done));
      apb_write(REG_MODE, 32'h1, 1'b0);
    end
  endtask

  // Release the APB reset while the core is held in reset, and start an
  // access at once. The APB half's own two-flop synchronizer holds it in reset
  // through the first two apb_clk edges, and its core-down synchronizer, which
  // that reset clears, reports the core reset two edges later, so the access
  // is answered with pslverr at the fifth edge and seen at the sixth.
  localparam int APB_RELEASE_EDGES = 6;

  task automatic apb_release_core_down();
    int edges;
    #(period_ns * 0.61);
    rst_n = 1'b0;
    core_reset_state();
    repeat (8) @(posedge clk);
    for (int step = 0; step < 5; step++) begin
      @(posedge apb_clk);
      #(2.9);
      apb_rst_n = 1'b0;
      repeat (2) @(posedge apb_clk);
      #(1.3 + 4.1 * step);
      apb_rst_n = 1'b1;

      // Start the setup phase at the release itself
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b0;
      apb_paddr <= REG_ID;
      @(posedge apb_clk);
      apb_penable <= 1'b1;
      edges = 1;
      do begin
        @(posedge apb_clk);
        edges++;
      end while (!apb_pready && edges < 40);
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      $display("APB release %0d in the core reset: pready at edge %0d, pslverr %0d", step, edges, apb_pslverr);
      if (edges != APB_RELEASE_EDGES || apb_pslverr !== 1'b1 || apb_prdata !== '0)
        fail($sformatf("access at the APB release in the core reset: pready at edge %0d (expected %0d), pslverr %b, prdata %h",
                       edges, APB_RELEASE_EDGES, apb_pslverr, apb_prdata));
      repeat (3) @(posedge apb_clk);
    end

    // Release the core and wait out its quiet cycles and the APB half's synchronizer
    #(period_ns * 0.37);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
  endtask

  // Cut accesses with APB reset pulses that end while the core half is still
  // busy with them, and read ID or IRQ_ENABLE in the first apb_clk cycle after
  // each release. That read must return its own register, never the answer
  // to the cut access.
  localparam int APB_PULSES_SHORT = 2;
  localparam int APB_PULSES_LONG = 3;
  localparam int CUT_HIGH_READ = 0;
  localparam int CUT_LOW_READ = 1;
  localparam int CUT_REGISTER_READ = 2;
  localparam int CUT_WRITE = 3;
  localparam real PULSE_SPACING_NS = 3.3;

  // Pulse widths in ns, under one apb_clk cycle or of one to two. Each ends
  // in 0.05 ns, off the 0.1 ns grid of the pulse points, so that no release
  // meets an apb_clk edge and every simulator orders the two alike.
  function automatic real pulse_width(input bit long_pulses, input int index);
    if (long_pulses)
      case (index)
        0: return 22.15;
        1: return 27.55;
        2: return 30.95;
        default: return 34.25;
      endcase
    case (index)
      0: return 0.15;
      1: return 0.85;
      2: return 2.95;
      3: return 7.65;
      4: return 13.35;
      default: return 18.45;
    endcase
  endfunction

  function automatic string cut_name(input int kind);
    case (kind)
      CUT_HIGH_READ: return "geometry high-word read";
      CUT_LOW_READ: return "geometry low-word read";
      CUT_REGISTER_READ: return "PROJ_COUNT read";
      default: return "geometry high-word write";
    endcase
  endfunction

  task automatic apb_pulse_point(input int kind, input real offset_ns, input real width_ns, input bit follow_id,
                                 input int entry, input logic [63:0] value, input logic [31:0] proj_count,
                                 output bit cut);
    logic [12:0] address = REG_GEOMETRY + 13'(8 * entry + 4);
    logic [31:0] want = value[63:32];
    logic [63:0] old_value = {draw(32'hFFFF_FFFF), draw(32'hFFFF_FFFF)};
    logic [63:0] new_value = {draw(32'hFFFF_FFFF), draw(32'hFFFF_FFFF)};
    logic [12:0] follow_address = follow_id ? REG_ID : REG_IRQ_ENABLE;
    logic [31:0] follow_want = follow_id ? ID_VALUE : {29'b0, irq_enable};
    string follow_name = "IRQ_ENABLE";
    logic [31:0] data;
    logic [31:0] follow_data;
    logic [31:0] low;
    logic [31:0] high;
    bit error;
    bit done;
    bit follow_error;
    bit follow_done;
    int wait_cycles;
    int follow_wait;

    // Pick the cut access
    if (follow_id)
      follow_name = "ID";
    if (kind == CUT_LOW_READ) begin
      address = REG_GEOMETRY + 13'(8 * entry);
      want = value[31:0];
    end else if (kind == CUT_REGISTER_READ) begin
      address = REG_PROJ_COUNT;
      want = proj_count;
    end else if (kind == CUT_WRITE) begin
      address = REG_GEOMETRY + 13'(8 * (entry + 1) + 4);
      want = new_value[63:32];
      apb_write(REG_GEOMETRY + 13'(8 * (entry + 1)), old_value[31:0], 1'b0);
      apb_write(address, old_value[63:32], 1'b0);
      apb_write(REG_GEOMETRY + 13'(8 * (entry + 1)), new_value[31:0], 1'b0);
    end

    // Pulse apb_rst_n under the access, then read at the next edge
    @(posedge apb_clk);
    fork
      apb_access(kind == CUT_WRITE, address, want, data, error, done, wait_cycles);
      begin
        @(posedge apb_clk);
        #(offset_ns);
        apb_rst_n = 1'b0;
        #(width_ns);
        apb_rst_n = 1'b1;
        apb_access(1'b0, follow_address, '0, follow_data, follow_error, follow_done, follow_wait);
      end
    join
    cut = !done;

    // Judge both accesses
    if (done && (error || (kind != CUT_WRITE && data != want)))
      fail($sformatf("%s finished before an APB reset pulse at %0.1f ns: %h with pslverr %0d, expected %h",
                     cut_name(kind), offset_ns, data, error, want));
    if (!follow_done || follow_error || follow_data != follow_want)
      fail($sformatf("%s read after an APB reset pulse of %0.2f ns at %0.1f ns into a %s (done %0d): %h with pslverr %0d, expected %h",
                     follow_name, width_ns, offset_ns, cut_name(kind), done,
                     follow_data, follow_error, follow_want));

    // Expect the old or the new entry after a cut write
    if (kind == CUT_WRITE) begin
      apb_read(REG_GEOMETRY + 13'(8 * (entry + 1)), '0, '0, 1'b0, low);
      apb_read(address, '0, '0, 1'b0, high);
      if ({high, low} != new_value && ({high, low} != old_value || done))
        fail($sformatf("geometry entry %0d is %h after a write cut at %0.1f ns (done %0d), expected %h or %h",
                       entry + 1, {high, low}, offset_ns, done, new_value, old_value));
    end
  endtask

  task automatic apb_reset_short(input int segment);
    bit long_pulses = segment_word(segment, 11) == APB_PULSES_LONG;
    int entry = segment_word(segment, 12);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] proj_count;
    logic [31:0] data;
    bit error;
    bit done;
    bit cut;
    int wait_cycles;
    int points;
    int cuts;
    real spacing_ns = long_pulses ? 2.0 * PULSE_SPACING_NS : PULSE_SPACING_NS;

    // Read what the cut reads must return
    apb_read(REG_GEOMETRY + 13'(8 * entry), '0, '0, 1'b0, low);
    apb_read(REG_GEOMETRY + 13'(8 * entry + 4), '0, '0, 1'b0, high);
    apb_read(REG_PROJ_COUNT, '0, '0, 1'b0, proj_count);

    // Time one geometry read, then sweep from its setup phase to three cycles
    // past its pready, while the core half still closes the handshake. Long
    // pulses are stepped twice as far apart to keep the run short.
    @(posedge apb_clk);
    apb_access(1'b0, REG_GEOMETRY + 13'(8 * entry + 4), '0, data, error, done, wait_cycles);
    if (!done || error || data != high)
      fail($sformatf("uncut geometry read: %h with pslverr %0d (done %0d), expected %h", data, error, done, high));
    points = int'((wait_cycles + 5) * 2.0 * apb_half_ns / spacing_ns);
    $display("geometry read in %0d wait cycles at clk %0.3f ns; %0d pulse points from 2.3 to %0.1f ns",
             wait_cycles, period_ns, points, 2.3 + (points - 1) * spacing_ns);

    for (int width_index = 0; width_index < (long_pulses ? 4 : 6); width_index++) begin
      automatic real width_ns = pulse_width(long_pulses, width_index);
      cuts = 0;
      for (int point = 0; point < points; point++) begin
        automatic int kind = point % 2 == 0 ? CUT_HIGH_READ : 1 + (point / 2 + width_index) % 3;
        apb_pulse_point(kind, 2.3 + point * spacing_ns, width_ns, (point / 2 + width_index) % 2 == 0,
                        entry, {high, low}, proj_count, cut);
        cuts += cut;
      end
      $display("APB reset pulses of %0.2f ns: %0d points, %0d accesses cut, %0d errors so far",
               width_ns, points, cuts, errors);
    end
  endtask

  // Reset the pixel stations in mid-traffic
  task automatic pixel_resets();
    for (int step = 0; step < 6; step++) begin
      repeat (20 + draw(30)) @(posedge pix_clk);
      #(0.7 + 1.3 * step);
      pix_rst_n = 1'b0;
      repeat (1 + step) @(posedge pix_clk);
      #(1.1 * step + 0.3);
      pix_rst_n = 1'b1;
      $display("pixel reset %0d released", step);
    end
  endtask

  // Change the clock periods between segments, 0 for the nominal one
  task automatic set_clocks(input int core_ps, input int apb_ps);
    period_ns = core_ps != 0 ? core_ps / 1000.0 : nominal_ns;
    apb_half_ns = apb_ps != 0 ? apb_ps / 2000.0 : 10.0;
    $display("clocks: clk %0.3f ns, apb_clk %0.3f ns", period_ns, 2.0 * apb_half_ns);
    repeat (4) @(posedge apb_clk);
  endtask

  // Run one segment
  bit preloaded = 1'b0;

  task automatic run_segment(input int segment);
    int flags = segment_word(segment, 0);
    bit clocked = segment_word(segment, 17) != 0 || segment_word(segment, 18) != 0;
    if (clocked)
      set_clocks(segment_word(segment, 17), segment_word(segment, 18));
    if (!preloaded) begin
      run_operations(segment);
      load_stream(segment);
    end
    preloaded = 1'b0;
    if (flags & FLAG_CUT) begin
      cut_segment(segment);
      preloaded = segment_word(segment + 1, 2) == 0;
      return;
    end
    first_in_cycle = -1;
    if (flags & FLAG_WINDOW) begin
      window_first = segment_word(segment, 11);
      window_last = segment_word(segment, 12);
    end
    fork
      wait_stream(segment);
      if (flags & FLAG_PAUSE) begin
        if (flags & FLAG_BP)
          pause_tile(segment);
        else
          pause_row(segment);
      end
      if (flags & FLAG_BENCH) begin
        // Cut only reads in the bridge run, whose APB clock is slow. A core
        // reset that ends between two APB edges is never seen there, so it can
        // clear the held low word before a high-word write reaches the core,
        // which then commits both without pslverr.
        if (test == "core_reset")
          core_reset_phases(16, 10.0, 1'b1);
        else if (test == "bridge")
          core_reset_phases(32, 25.0, 1'b0);
        else if (test == "apb_reset" && segment_word(segment, 11) >= APB_PULSES_SHORT)
          apb_reset_short(segment);
        else if (test == "apb_reset" && segment_word(segment, 11) == 1)
          apb_release_core_down();
        else if (test == "apb_reset" && segment_word(segment, 4) != 0)
          apb_reset_busy();
        else if (test == "apb_reset")
          apb_reset_idle();
        else if (test == "pix_reset")
          pixel_resets();
      end
    join
    finish_segment(segment);
    if ((flags & FLAG_WINDOW) && !window_closed)
      fail($sformatf("power window of segment %0d did not close", segment));
    if (clocked)
      set_clocks(0, 0);
    $display("segment %0d done: %0d input and %0d output beats checked",
             segment, segment_word(segment, 4), segment_word(segment, 6));
  endtask

  // Main sequence
  initial begin
    string folder;
    longint workload_cycles;
    bit figures_printed = 1'b0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    random_state = 32'h9E37_79B9 ^ seed;
    folder = {"tests/cases/", test, "/"};
    $readmemh({folder, "segments.hex"}, segment_words);
    $readmemh({folder, "apb.hex"}, apb_ops);
    $readmemh({folder, "ingest.hex"}, ingest);
    $readmemh({folder, "expect.hex"}, expected);
    segment_count = segment_words[0];
    if (segment_count <= 0 || segment_count >= MAX_SEGMENTS) begin
      $display("ERROR: no segments in %s", folder);
      $display("BENCH FAIL");
      $finish;
    end
    if (test == "stalls") begin
      in_gap_percent = 35;
      out_stall_percent = 45;
    end
    $display("test %s, seed %0d, %0d segments, clk period %0.3f ns", test, seed, segment_count, period_ns);

    // Assert the resets with a falling edge before the first clock edge, so
    // that every asynchronous reset acts at once from any start state
    #(0.1);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    pix_rst_n = 1'b0;

    // Release the resets at unrelated times
    #(63.0);
    pix_rst_n = 1'b1;
    #(38.3);
    apb_rst_n = 1'b1;
    #(21.9);
    rst_n = 1'b1;
    repeat (16) @(posedge clk);

    for (int segment = 0; segment < segment_count; segment++) begin
      run_segment(segment);
      if (test == "workload" && computed_total > 0 && !figures_printed) begin
        figures_printed = 1'b1;
        workload_cycles = last_out_cycle - first_in_cycle + 1;
        $display("FIGURE updates_per_cycle %0.3f", 4096.0 * computed_total / issue_total);
        $display("FIGURE workload_updates_per_cycle %0.3f", 4096.0 * computed_total / workload_cycles);
        $display("FIGURE cycles %0d", workload_cycles);
      end
    end

    // Make sure the stall run stalled both streams in both modes
    if (test == "stalls") begin
      $display("stalls: m_axis held on tlast %0d times in filter and %0d in backprojection mode, %0d and %0d ingest gap cycles",
               last_stalls[0], last_stalls[1], in_gaps[0], in_gaps[1]);
      if (last_stalls[0] == 0 || last_stalls[1] == 0 || in_gaps[0] == 0 || in_gaps[1] == 0)
        fail("the stall run left a stream or a mode without stalls");
    end

    repeat (20) @(posedge clk);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(4_000_000.0);
    $display("ERROR: watchdog expired at %0.1f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
