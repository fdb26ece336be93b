// Scan capture testbench

`timescale 1ns/10ps

module scan_capture_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 24;
  localparam int SYNC_FLOPS = 14;
`else
  localparam int CHAINS = 4;
  localparam int SYNC_FLOPS = 2;
`endif

  // Shift and capture clock, 40 ns on every clock port
  logic clk = 1'b0;
  always #20 clk = ~clk;

  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  // Reset synchronizer flops, watched at their outputs
  logic [SYNC_FLOPS-1:0] sync_q;
  string sync_name[SYNC_FLOPS];

`ifdef SCAN_TOP
  assign sync_q[0] = dut.\u_core_reset_sync.stage1$_DFF_PN0_ .Q;
  assign sync_q[1] = dut.\u_core_reset_sync.stage2$_DFF_PN0_ .Q;
  assign sync_q[2] = dut.\u_apb_reset_sync.stage1$_DFF_PN0_ .Q;
  assign sync_q[3] = dut.\u_apb_reset_sync.stage2$_DFF_PN0_ .Q;
  assign sync_q[4] = dut.\u_pix_reset_sync.stage1$_DFF_PN0_ .Q;
  assign sync_q[5] = dut.\u_pix_reset_sync.stage2$_DFF_PN0_ .Q;
  assign sync_q[6] = dut.u_partition_ne.\u_reset_sync.stage1$_DFF_PN0_ .Q;
  assign sync_q[7] = dut.u_partition_ne.\u_reset_sync.stage2$_DFF_PN0_ .Q;
  assign sync_q[8] = dut.u_partition_nw.\u_reset_sync.stage1$_DFF_PN0_ .Q;
  assign sync_q[9] = dut.u_partition_nw.\u_reset_sync.stage2$_DFF_PN0_ .Q;
  assign sync_q[10] = dut.u_partition_se.\u_reset_sync.stage1$_DFF_PN0_ .Q;
  assign sync_q[11] = dut.u_partition_se.\u_reset_sync.stage2$_DFF_PN0_ .Q;
  assign sync_q[12] = dut.u_partition_sw.\u_reset_sync.stage1$_DFF_PN0_ .Q;
  assign sync_q[13] = dut.u_partition_sw.\u_reset_sync.stage2$_DFF_PN0_ .Q;
  initial sync_name = '{"u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_apb_reset_sync.stage1",
                        "u_apb_reset_sync.stage2", "u_pix_reset_sync.stage1", "u_pix_reset_sync.stage2",
                        "u_partition_ne.u_reset_sync.stage1", "u_partition_ne.u_reset_sync.stage2",
                        "u_partition_nw.u_reset_sync.stage1", "u_partition_nw.u_reset_sync.stage2",
                        "u_partition_se.u_reset_sync.stage1", "u_partition_se.u_reset_sync.stage2",
                        "u_partition_sw.u_reset_sync.stage1", "u_partition_sw.u_reset_sync.stage2"};
`else
  assign sync_q[0] = dut.\u_reset_sync.stage1$_DFF_PN0_ .Q;
  assign sync_q[1] = dut.\u_reset_sync.stage2$_DFF_PN0_ .Q;
  initial sync_name = '{"u_reset_sync.stage1", "u_reset_sync.stage2"};
`endif

  // Tie the read data of every SRAM to 0. The SRAMs are clocked in shift and
  // capture alike, so their read data depends on earlier patterns (unknown at
  // first), and the same pattern would capture differently twice.
`define HOLD_PARTITION_SRAMS(scope) \
  force scope.\u_acc_0.u_macro .A_DOUT = '0; \
  force scope.\u_acc_1.u_macro .A_DOUT = '0; \
  force scope.\u_acc_2.u_macro .A_DOUT = '0; \
  force scope.\u_acc_3.u_macro .A_DOUT = '0; \
  force scope.\u_bank_even.u_macro .A_DOUT = '0; \
  force scope.\u_bank_odd.u_macro .A_DOUT = '0;

  initial begin
`ifdef SCAN_TOP
    force dut.\u_geometry_table.g_bank[0].u_sram.u_macro .A_DOUT = '0;
    force dut.\u_geometry_table.g_bank[1].u_sram.u_macro .A_DOUT = '0;
    `HOLD_PARTITION_SRAMS(dut.u_partition_ne)
    `HOLD_PARTITION_SRAMS(dut.u_partition_nw)
    `HOLD_PARTITION_SRAMS(dut.u_partition_se)
    `HOLD_PARTITION_SRAMS(dut.u_partition_sw)
`else
    `HOLD_PARTITION_SRAMS(dut)
`endif
  end

  int length[CHAINS];
  int inversion[CHAINS];
  int longest = 0;
  int sync_chain[SYNC_FLOPS];
  int sync_position[SYNC_FLOPS];
  logic sync_parity[SYNC_FLOPS];
  int errors = 0;

  typedef logic [CHAINS-1:0] frames_t[];

  // Drive scan_in after the falling edge and sample scan_out before the rising one
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    @(negedge clk);
    scan_in = bits;
    #19;
    seen = scan_out;
    @(posedge clk);
    #1;
  endtask

  // Load a pattern of `longest` frames and unload the chains at the same time
  task automatic load(input frames_t pattern, output frames_t unloaded);
    unloaded = new[longest];
    for (int cycle = 0; cycle < longest; cycle++) shift(pattern[cycle], unloaded[cycle]);
  endtask

  // Give one capture clock with scan_en low. The clock's next fall comes 10 ns
  // after scan_en rises again, so no edge is lost or added.
  task automatic capture(input logic mode);
    @(negedge clk);
    scan_en = 1'b0;
    test_mode = mode;
    @(posedge clk);
    #10;
    scan_en = 1'b1;
    test_mode = 1'b1;
  endtask

  // Pulse every reset port between two shift edges, through the bypass
  task automatic pulse_resets();
    #4;
    rst_n = 1'b0;
`ifdef SCAN_TOP
    apb_rst_n = 1'b0;
    pix_rst_n = 1'b0;
`endif
    #4;
    rst_n = 1'b1;
`ifdef SCAN_TOP
    apb_rst_n = 1'b1;
    pix_rst_n = 1'b1;
`endif
  endtask

  // Read the traced chain lengths
  task automatic read_trace();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("capture: no traced length for chain %0d (+length%0d=N)", chain, chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("inversion%0d=%%d", chain), inversion[chain])) inversion[chain] = 0;
      if (length[chain] > longest) longest = length[chain];
    end
  endtask

  // Find each synchronizer flop's chain and position with walking ones. Pass
  // `bit` sends a one into the chains whose number plus one has that bit set.
  task automatic locate_synchronizers();
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] code;
    int found[SYNC_FLOPS];
    for (int flop = 0; flop < SYNC_FLOPS; flop++) begin
      sync_chain[flop] = 0;
      sync_position[flop] = -1;
    end
    for (int cycle = 0; cycle < longest; cycle++) shift('0, seen);
    for (int flop = 0; flop < SYNC_FLOPS; flop++) sync_parity[flop] = sync_q[flop];
    for (int bit_index = 0; (1 << bit_index) <= CHAINS; bit_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) code[chain] = 1'(((chain + 1) >> bit_index) & 1);
      for (int flop = 0; flop < SYNC_FLOPS; flop++) found[flop] = 0;
      for (int cycle = 0; cycle < longest; cycle++) begin
        shift(cycle == 0 ? code : '0, seen);
        for (int flop = 0; flop < SYNC_FLOPS; flop++) begin
          if (sync_q[flop] !== sync_parity[flop]) begin
            found[flop]++;
            if (sync_position[flop] >= 0 && sync_position[flop] != cycle)
              $error("capture: %s seen at flop %0d and %0d", sync_name[flop], sync_position[flop], cycle);
            sync_position[flop] = cycle;
          end
        end
      end
      for (int flop = 0; flop < SYNC_FLOPS; flop++) begin
        if (found[flop] > 1) $error("capture: %s held a walking one %0d cycles", sync_name[flop], found[flop]);
        if (found[flop]) sync_chain[flop] += 1 << bit_index;
      end
    end
    for (int flop = 0; flop < SYNC_FLOPS; flop++) begin
      sync_chain[flop] -= 1;
      if (sync_position[flop] < 0 || sync_chain[flop] < 0 || sync_chain[flop] >= CHAINS ||
          sync_position[flop] >= length[sync_chain[flop]]) begin
        $error("capture: %s is on no chain", sync_name[flop]);
        $finish;
      end
      $display("capture: %s is flop %0d of chain %0d", sync_name[flop], sync_position[flop], sync_chain[flop]);
    end
  endtask

  // Step a 32-bit Galois LFSR (x^32 + x^22 + x^2 + x + 1)
  function automatic logic lfsr_step(ref logic [31:0] state);
    logic bit_out;
    bit_out = state[0];
    state = state >> 1;
    if (bit_out) state ^= 32'h8020_0003;
    return bit_out;
  endfunction

  // Make the random pattern with every synchronizer flop set to `value`
  function automatic frames_t make_pattern(input logic value);
    frames_t pattern = new[longest];
    logic [31:0] state[CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h2468_ACE1 ^ (chain * 32'h0101_0101) | 32'd1;
    for (int cycle = 0; cycle < longest; cycle++)
      for (int chain = 0; chain < CHAINS; chain++) pattern[cycle][chain] = lfsr_step(state[chain]);
    for (int flop = 0; flop < SYNC_FLOPS; flop++)
      pattern[longest - 1 - sync_position[flop]][sync_chain[flop]] = value ^ sync_parity[flop];
    return pattern;
  endfunction

  // Unload frame of a flop: chain `chain` shows position `position` at this cycle
  function automatic int unload_cycle(input int chain, input int position);
    return length[chain] - 1 - position;
  endfunction

  function automatic bit is_sync(input int chain, input int cycle);
    for (int flop = 0; flop < SYNC_FLOPS; flop++)
      if (sync_chain[flop] == chain && unload_cycle(chain, sync_position[flop]) == cycle) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    frames_t set_pattern;
    frames_t clear_pattern;
    frames_t inverse_pattern;
    frames_t discard;
    frames_t reference;
    frames_t repeat_reference;
    frames_t result;
    frames_t reset_image;
    frames_t inverse_reset_image;
    logic mode;
    int total;
    int changed;
    int unknown;
    int reset_flops;
    int visible;
    int mismatches;
    int at_reset;
    int chain_changed[CHAINS];
    int chain_visible[CHAINS];
    int chain_mismatches[CHAINS];
    logic plain;

    read_trace();
    if (!$value$plusargs("capture_test_mode=%d", mode)) mode = 1'b1;
    $display("capture: %0d chains, longest %0d flops, test_mode %0d in capture", CHAINS, longest, mode);

    locate_synchronizers();
    set_pattern = make_pattern(1'b1);
    clear_pattern = make_pattern(1'b0);
    inverse_pattern = new[longest];
    foreach (set_pattern[cycle]) inverse_pattern[cycle] = ~set_pattern[cycle];

    // Capture the pattern with the synchronizers released, with them asserted,
    // and released again after another history
    load(set_pattern, discard);
    capture(mode);
    load(clear_pattern, reference);
    $display("capture: unloaded the capture with the synchronizers at 1");
    capture(mode);
    load(set_pattern, result);
    $display("capture: unloaded the capture with the synchronizers at 0");
    capture(mode);

    // Take the reset image through the reset ports alone, from a pattern and its inverse
    load(set_pattern, repeat_reference);
    pulse_resets();
    load(inverse_pattern, reset_image);
    pulse_resets();
    load(set_pattern, inverse_reset_image);
    $display("capture: unloaded the reset images");

    // Compare flop by flop, the synchronizers left out
    total = 0;
    changed = 0;
    unknown = 0;
    reset_flops = 0;
    visible = 0;
    mismatches = 0;
    at_reset = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_changed[chain] = 0;
      chain_visible[chain] = 0;
      chain_mismatches[chain] = 0;
      for (int cycle = 0; cycle < length[chain]; cycle++) begin
        if (is_sync(chain, cycle)) continue;
        total++;
        plain = set_pattern[cycle + longest - length[chain]][chain] ^ 1'(inversion[chain]);
        if (repeat_reference[cycle][chain] !== reference[cycle][chain]) begin
          $error("capture: chain %0d flop %0d captured %b, then %b from the same pattern", chain,
                 length[chain] - 1 - cycle, reference[cycle][chain], repeat_reference[cycle][chain]);
          errors++;
        end
        if ($isunknown(reference[cycle][chain])) unknown++;
        if (reference[cycle][chain] !== plain) begin
          changed++;
          chain_changed[chain]++;
        end
        if (reset_image[cycle][chain] === inverse_reset_image[cycle][chain] &&
            !$isunknown(reset_image[cycle][chain])) begin
          reset_flops++;
          if (reference[cycle][chain] !== reset_image[cycle][chain]) begin
            visible++;
            chain_visible[chain]++;
            if (result[cycle][chain] === reset_image[cycle][chain]) at_reset++;
          end
        end
        if (result[cycle][chain] !== reference[cycle][chain]) begin
          mismatches++;
          chain_mismatches[chain]++;
        end
      end
      $display("capture: chain %0d, %0d flops changed by capture, %0d away from reset, %0d differ", chain,
               chain_changed[chain], chain_visible[chain], chain_mismatches[chain]);
    end
    $display("capture: %0d flops, %0d changed by capture, %0d unknown, %0d reset by the ports", total, changed,
             unknown, reset_flops);
    $display("capture: %0d flops capture a value other than their reset value", visible);

    // The comparison shows a reset only if the capture moves flops and some leave their reset value
    if (changed == 0 || visible == 0 || reset_flops == 0) begin
      $error("capture: the capture cannot show a reset (%0d changed, %0d away from reset)", changed, visible);
      errors++;
    end
    if (mismatches) begin
      $error("capture: %0d flops differ from the capture with the synchronizers at 1, %0d of %0d at their reset value",
             mismatches, at_reset, visible);
      errors++;
    end else begin
      $display("capture: every flop captured as with the synchronizers at 1");
    end

    if (errors) $error("CAPTURE FAIL: %0d errors", errors);
    else $display("CAPTURE PASS: %0d chains, %0d synchronizer flops at 0", CHAINS, SYNC_FLOPS);
    $finish;
  end

endmodule
