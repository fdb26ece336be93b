// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 24;
`else
  localparam int CHAINS = 4;
`endif

  // Shift clock, 40 ns on every clock port
  logic clk = 1'b0;
  always #20 clk = ~clk;

  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int expected_length[CHAINS];
  int expected_inversion[CHAINS];
  int measured_length[CHAINS];
  int limit;
  int seed;
  int errors = 0;

`ifdef SCAN_TOP
  // Top level, functional inputs idle and every reset released
  logic rst_n = 1'b1;
  logic apb_clk;
  logic apb_rst_n = 1'b1;
  logic pix_clk;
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

  assign apb_clk = clk;
  assign pix_clk = clk;

  nokomis_fbp dut (.*);
`else
  // Partition, functional inputs idle and the reset released
  logic rst_n = 1'b1;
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

  bp_partition dut (.*);
`endif

  // Drive scan_in after the falling edge and sample scan_out before the rising one
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    @(negedge clk);
    scan_in = bits;
    #19;
    seen = scan_out;
    @(posedge clk);
  endtask

  // Step a 32-bit Galois LFSR (x^32 + x^22 + x^2 + x + 1)
  function automatic logic lfsr_step(ref logic [31:0] state);
    logic bit_out;
    bit_out = state[0];
    state = state >> 1;
    if (bit_out) state ^= 32'h8020_0003;
    return bit_out;
  endfunction

  // Read the traced length and inversion parity of every chain
  task automatic read_trace(output int longest);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
        $error("scan: no traced length for chain %0d (+length%0d=N)", chain, chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("inversion%0d=%%d", chain), expected_inversion[chain]))
        expected_inversion[chain] = 0;
      if (expected_length[chain] > longest) longest = expected_length[chain];
      measured_length[chain] = -1;
    end
  endtask

  // Flush every chain with zeros from the unknown start state
  task automatic flush();
    logic [CHAINS-1:0] seen;
    for (int cycle = 0; cycle < limit; cycle++) shift('0, seen);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (seen[chain] !== 1'(expected_inversion[chain])) begin
        $error("scan: chain %0d reads %b after %0d zeros, expected %0d", chain, seen[chain], limit,
               expected_inversion[chain]);
        errors++;
      end
    end
    $display("scan: flushed after %0d cycles", limit);
  endtask

  // Walk a single one through every chain and time its arrival
  task automatic walk_one();
    logic [CHAINS-1:0] seen;
    logic value;
    int ones[CHAINS];
    int unknown[CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      ones[chain] = 0;
      unknown[chain] = 0;
    end
    shift('1, seen);
    for (int cycle = 1; cycle <= limit; cycle++) begin
      shift('0, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        value = seen[chain] ^ 1'(expected_inversion[chain]);
        if ($isunknown(value)) begin
          unknown[chain]++;
        end else if (value) begin
          ones[chain]++;
          if (measured_length[chain] < 0) measured_length[chain] = cycle;
        end
      end
      if (cycle % 1000 == 0) $display("scan: walking one, cycle %0d of %0d", cycle, limit);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (unknown[chain] || ones[chain] != 1) begin
        $error("scan: chain %0d shows %0d ones and %0d unknown bits for one walking one", chain, ones[chain],
               unknown[chain]);
        errors++;
      end
      if (measured_length[chain] != expected_length[chain]) begin
        $error("scan: chain %0d is %0d flops long, the trace says %0d", chain, measured_length[chain],
               expected_length[chain]);
        errors++;
      end else begin
        $display("scan: chain %0d is %0d flops long, as traced", chain, measured_length[chain]);
      end
    end
  endtask

  // Shift a pseudo-random stream and compare it one traced length later
  task automatic random_stream(input int cycles);
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] bits;
    logic [31:0] state[CHAINS];
    logic history[CHAINS][$];
    logic sent;
    int mismatches[CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 ^ (seed * 32'h9E37_79B9) ^ (chain * 32'h0101_0101) | 32'd1;
      mismatches[chain] = 0;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) bits[chain] = lfsr_step(state[chain]);
      shift(bits, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain].push_back(bits[chain]);
        if (cycle >= expected_length[chain]) begin
          sent = history[chain].pop_front();
          if (seen[chain] !== (sent ^ 1'(expected_inversion[chain]))) mismatches[chain]++;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain]) begin
        $error("scan: chain %0d corrupts %0d of %0d random bits", chain, mismatches[chain],
               cycles - expected_length[chain]);
        errors++;
      end else begin
        $display("scan: chain %0d passes %0d random bits intact", chain, cycles - expected_length[chain]);
      end
    end
  endtask

  initial begin
    int longest;
    read_trace(longest);
    if (!$value$plusargs("limit=%d", limit)) limit = 2 * longest + 64;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("scan: %0d chains, longest traced %0d flops, shift limit %0d cycles", CHAINS, longest, limit);

    flush();
    walk_one();
    random_stream(longest + limit);

    if (errors) $error("SCAN FAIL: %0d errors", errors);
    else $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
