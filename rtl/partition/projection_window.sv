// Projection window

module projection_window (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 start,
  input  logic                 plane_end,
  input  logic [1:0]           plane,
  input  logic                 shift,
  input  logic [1:0]           column,
  input  logic                 priming,
  input  logic [6:0]           pitch,
  input  logic [9:0]           rows,
  input  logic [3:0][13:0]     scale,
  input  logic [3:0][23:0]     shift_u,
  input  logic [3:0][23:0]     shift_v,
  output logic                 record_ready,
  output logic [13:0]          origin_current,
  output logic [13:0]          origin_next,
  output logic                 step_ready,
  output logic                 reads_done,
  output logic [1:0]           read_valid,
  output logic [1:0][7:0]      read_addr,
  input  logic [1:0][63:0]     read_data,
  output logic [3:0][15:0]     even_here,
  output logic [3:0][15:0]     even_next,
  output logic [3:0][15:0]     odd_here,
  output logic [3:0][15:0]     odd_next,
  output logic [3:0][7:0]      fraction_v,
  output logic [3:0]           parity
);

  // Planes alternate between the two sets, so the running plane's set is
  // its low bit
  logic current;

  assign current = plane[0];

  logic [1:0]                record_valid;
  logic [1:0][13:0]          origin;
  logic [1:0][9:0]           word_first;
  logic [1:0][10:0]          word_end;
  logic [1:0][1:0]           prime;
  logic [1:0][3:0][7:0]      record_fraction_v;
  logic [1:0][3:0]           record_parity;
  logic [1:0][1:0][3:0][7:0] base;
  logic [1:0][1:0][3:0]      leader;
  logic [1:0][1:0][3:1]      shared;
  logic [1:0][1:0][3:0]      outside;

  plane_setup u_plane_setup (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .plane_end   (plane_end),
    .plane       (plane),
    .pitch       (pitch),
    .rows        (rows),
    .scale       (scale),
    .shift_u     (shift_u),
    .shift_v     (shift_v),
    .valid       (record_valid),
    .origin      (origin),
    .word_first  (word_first),
    .word_end    (word_end),
    .prime       (prime),
    .fraction_v  (record_fraction_v),
    .parity      (record_parity),
    .base        (base),
    .leader      (leader),
    .shared      (shared),
    .outside     (outside)
  );

  // Entry of the head word in the running plane's set, one-hot
  logic [2:0] head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 3'b001;
    end else if (plane_end || start) begin
      head <= 3'b001;
    end else if (shift) begin
      head <= {head[1:0], head[2]};
    end
  end

  // One window per bank
  logic [1:0][1:0][1:0] ready;
  logic [1:0][1:0]      done;
  logic [1:0][3:0][15:0] sample_here;
  logic [1:0][3:0][15:0] sample_next;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [1:0][3:0][7:0] bank_base;
    logic [1:0][3:0]      bank_leader;
    logic [1:0][3:1]      bank_shared;
    logic [1:0][3:0]      bank_outside;

    for (genvar set = 0; set < 2; set++) begin : g_set
      assign bank_base[set]    = base[set][bank];
      assign bank_leader[set]  = leader[set][bank];
      assign bank_shared[set]  = shared[set][bank];
      assign bank_outside[set] = outside[set][bank];
    end

    window_bank u_window (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .pitch        (pitch),
      .current      (current),
      .shift        (shift),
      .head         (head),
      .column       (column),
      .record_valid (record_valid),
      .word_first   (word_first),
      .word_end     (word_end),
      .base         (bank_base),
      .leader       (bank_leader),
      .shared       (bank_shared),
      .outside      (bank_outside),
      .read_valid   (read_valid[bank]),
      .read_addr    (read_addr[bank]),
      .read_data    (read_data[bank]),
      .ready        (ready[bank]),
      .done         (done[bank]),
      .sample_here  (sample_here[bank]),
      .sample_next  (sample_next[bank])
    );
  end

  // The next plane's record is complete long before its plane starts
  next_record_ready: assert property (@(posedge clk) disable iff (!rst_n)
    plane_end && plane != 2'd3 |-> record_valid[!current]);

  // The second set holds plane 3 once plane 2 runs. Plane 3 can finish
  // first when it spans three words or fewer, so plane 2 must be done too.
  assign reads_done = plane[1] && record_valid[1] && done[0][1] && done[1][1]
                      && (plane[0] || (done[0][0] && done[1][0]));

  // Issue once both banks hold the words of columns c and c + 1, and at a
  // projection's first step once the first words are all present
  logic [1:0] needed;
  logic [1:0] bank_ready;

  assign needed = column == 2'd3 ? 2'd2 : 2'd1;

  for (genvar bank = 0; bank < 2; bank++) begin : g_ready
    assign bank_ready[bank] = ready[bank][current] >= needed
                              && (!priming || ready[bank][current] >= prime[current]);
  end

  assign record_ready   = record_valid[current];
  assign step_ready     = record_valid[current] && bank_ready == 2'b11;
  assign origin_current = origin[current];
  assign origin_next    = origin[!current];
  assign even_here      = sample_here[0];
  assign even_next      = sample_next[0];
  assign odd_here       = sample_here[1];
  assign odd_next       = sample_next[1];
  assign fraction_v     = record_fraction_v[current];
  assign parity         = record_parity[current];

endmodule
