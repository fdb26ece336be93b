// Plane records of the register window

module plane_setup (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic                      plane_end,
  input  logic [1:0]                plane,
  input  logic [6:0]                pitch,
  input  logic [9:0]                rows,
  input  logic [3:0][13:0]          scale,
  input  logic [3:0][23:0]          shift_u,
  input  logic [3:0][23:0]          shift_v,
  output logic [1:0]                valid,
  output logic [1:0][13:0]          origin,
  output logic [1:0][9:0]           word_first,
  output logic [1:0][10:0]          word_end,
  output logic [1:0][1:0]           prime,
  output logic [1:0][3:0][7:0]      fraction_v,
  output logic [1:0][3:0]           parity,
  output logic [1:0][1:0][3:0][7:0] base,
  output logic [1:0][1:0][3:0]      leader,
  output logic [1:0][1:0][3:1]      shared,
  output logic [1:0][1:0][3:0]      outside
);

  // Record under construction: set = target[0]
  logic        busy;
  logic        queued;
  logic [1:0]  target;
  logic [2:0]  step;
  logic        set;
  logic [24:0] v;
  logic [13:0] step_scale;
  logic [7:0]  u_end;

  assign set = target[0];

  // Sequence the record: u range in steps 0 and 1, rows in steps 1 to 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      queued <= 1'b0;
      target <= '0;
      step   <= '0;
      valid  <= '0;
    end else if (start) begin
      busy   <= 1'b1;
      queued <= 1'b1;
      target <= 2'd0;
      step   <= '0;
      valid  <= '0;
    end else if (plane_end) begin
      valid[plane[0]] <= 1'b0;
      if (!plane[1]) begin
        busy   <= 1'b1;
        target <= plane + 2'd2;
        step   <= '0;
      end
    end else if (busy) begin
      step <= step + 3'd1;
      if (step == 3'd6) begin
        valid[set] <= 1'b1;
        step       <= '0;
        target     <= 2'd1;
        queued     <= 1'b0;
        busy       <= queued;
      end
    end
  end

  // Latch the plane's geometry and walk v over the four tile rows
  logic [19:0] scale_times_63;

  assign scale_times_63 = {scale[target], 6'd0} - {6'd0, scale[target]};

  always_ff @(posedge clk) begin
    if (busy && step == 3'd0) begin
      v          <= {shift_v[target][23], shift_v[target]};
      step_scale <= scale[target];
      u_end      <= 8'(({6'd0, shift_u[target][13:0]} + scale_times_63) >> 12);
    end else if (busy) begin
      v <= v + {11'd0, step_scale};
    end
  end

  // Columns: word range of the plane and the words to hold before issue
  logic [6:0] word_count;

  assign word_count = 7'(({1'b0, u_end} + 9'd1) >> 2) + 7'd1;

  always_ff @(posedge clk) begin
    if (busy && step == 3'd0) begin
      origin[set]      <= shift_u[target][13:0];
      word_first[set]  <= shift_u[target][23:14];
    end
    if (busy && step == 3'd1) begin
      word_end[set] <= {word_first[set][9], word_first[set]} + {4'd0, word_count};
      prime[set]    <= word_count > 7'd2 ? 2'd3 : word_count[1:0];
    end
  end

  // Rows of the slot in steps 1 to 4: the even row is r or r + 1 and the
  // odd row is r or r + 1, so each lane has one row in each bank
  logic               rows_active;
  logic [1:0]         rows_slot;
  logic [12:0]        row;
  logic [11:0]        even_half;
  logic [12:0]        even_row;
  logic [12:0]        odd_row;
  logic [1:0][11:0]   row_index;
  logic [1:0]         row_inside;
  logic [1:0][11:0]   previous_index;

  assign rows_active  = busy && step >= 3'd1 && step <= 3'd4;
  assign rows_slot    = 2'(step - 3'd1);
  assign row          = v[24:12];
  assign even_half    = 12'((row + 13'd1) >> 1);
  assign even_row     = {even_half, 1'b0};
  assign odd_row      = {row[12:1], 1'b1};
  assign row_index[0] = even_half;
  assign row_index[1] = row[12:1];
  assign row_inside[0] = !even_row[12] && even_row < {3'd0, rows};
  assign row_inside[1] = !odd_row[12] && odd_row < {3'd0, rows};

  always_ff @(posedge clk) begin
    if (rows_active) begin
      previous_index                   <= row_index;
      fraction_v[set][rows_slot]       <= v[11:4];
      parity[set][rows_slot]           <= row[0];
      for (int bank = 0; bank < 2; bank++) begin
        outside[set][bank][rows_slot] <= !row_inside[bank];
        if (rows_slot == 2'd0) begin
          leader[set][bank][0] <= row_inside[bank];
        end else begin
          leader[set][bank][rows_slot] <= row_inside[bank] && row_index[bank] != previous_index[bank];
          shared[set][bank][rows_slot] <= row_index[bank] == previous_index[bank];
        end
      end
    end
  end

  // Base addresses in steps 2 to 5: the odd row sits one bank row below
  // the even row when r is odd
  logic       base_active;
  logic [1:0] base_slot;
  logic [7:0] base_index;
  logic       base_parity;
  logic [7:0] even_base;

  always_ff @(posedge clk) begin
    base_slot   <= rows_slot;
    base_index  <= row_index[0][7:0];
    base_parity <= row[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_active <= 1'b0;
    end else begin
      base_active <= rows_active;
    end
  end

  assign even_base = 8'(base_index * {1'b0, pitch});

  always_ff @(posedge clk) begin
    if (base_active) begin
      base[set][0][base_slot] <= even_base;
      base[set][1][base_slot] <= even_base - (base_parity ? {1'b0, pitch} : 8'd0);
    end
  end

endmodule
