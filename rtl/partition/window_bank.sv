// Register window of one projection bank

module window_bank (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [6:0]           pitch,
  input  logic                 current,
  input  logic                 shift,
  input  logic [2:0]           head,
  input  logic [1:0]           column,
  input  logic [1:0]           record_valid,
  input  logic [1:0][9:0]      word_first,
  input  logic [1:0][10:0]     word_end,
  input  logic [1:0][3:0][7:0] base,
  input  logic [1:0][3:0]      leader,
  input  logic [1:0][3:1]      shared,
  input  logic [1:0][3:0]      outside,
  output logic                 read_valid,
  output logic [7:0]           read_addr,
  input  logic [63:0]          read_data,
  output logic [1:0][1:0]      ready,
  output logic [1:0]           done,
  output logic [3:0][15:0]     sample_here,
  output logic [3:0][15:0]     sample_next
);

  function automatic logic [1:0] lowest(input logic [2:0] bits);
    if (bits[0]) begin
      return 2'd0;
    end else if (bits[1]) begin
      return 2'd1;
    end else if (bits[2]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  function automatic logic [3:0] row_group(input logic [1:0] first, input logic [3:1] same);
    logic [3:0] group;
    logic       chain;
    group = 4'b0001 << first;
    chain = 1'b1;
    for (int slot = 1; slot < 4; slot++) begin
      if (slot > first) begin
        chain       = chain & same[slot];
        group[slot] = chain;
      end
    end
    return group;
  endfunction

  // Fill cursor of each set: next word, whether it lies inside the
  // footprint, its entry, next row, its bank address and words decided
  // ahead of the head
  logic [1:0][10:0] cursor_word;
  logic [1:0]       cursor_inside;
  logic [1:0][1:0]  cursor_entry;
  logic [1:0][1:0]  cursor_slot;
  logic [1:0][7:0]  cursor_address;
  logic [1:0][1:0]  issued;

  // Work out each set's read and its successor from flops alone, so that
  // the choice between the sets is the only logic before the address flop
  logic [1:0]       candidate;
  logic [1:0]       shifted;
  logic [1:0]       reads;
  logic [1:0]       last;
  logic [1:0][3:0]  higher;
  logic [1:0][1:0]  first_slot;
  logic [1:0][1:0]  next_slot;
  logic [1:0][10:0] next_word;
  logic [1:0][1:0]  following_slot;
  logic [1:0][7:0]  following_word;
  logic [1:0][7:0]  next_address;
  logic [1:0][3:0]  slots;

  for (genvar set = 0; set < 2; set++) begin : g_cursor
    assign candidate[set]  = record_valid[set] && !done[set] && issued[set] != 2'd3;
    assign shifted[set]    = shift && current == 1'(set);
    assign reads[set]      = cursor_inside[set] && leader[set] != 4'd0;
    assign higher[set]     = leader[set] & (4'b1110 << cursor_slot[set]);
    assign last[set]       = !reads[set] || higher[set] == 4'd0;
    assign first_slot[set] = lowest(leader[set][2:0]);
    assign next_slot[set]  = lowest(higher[set][2:0]);
    assign next_word[set]  = cursor_word[set] + 11'd1;
    assign slots[set]      = reads[set] ? row_group(cursor_slot[set], shared[set]) : 4'd0;

    // Address of the set's read after this one
    assign following_slot[set] = last[set] ? first_slot[set] : next_slot[set];
    assign following_word[set] = last[set] ? next_word[set][7:0] : cursor_word[set][7:0];
    assign next_address[set]   = base[set][following_slot[set]] + following_word[set];
  end

  // Pick one read a cycle, the running plane first
  logic pick_valid;
  logic pick;
  logic word_last;

  assign pick_valid = candidate != 2'b00;
  assign pick       = candidate[current] ? current : !current;
  assign read_valid = pick_valid && reads[pick];
  assign read_addr  = cursor_address[pick];
  assign word_last  = last[pick];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
    end else begin
      for (int set = 0; set < 2; set++) begin
        if (!record_valid[set]) begin
          issued[set] <= '0;
        end else begin
          issued[set] <= issued[set] + 2'(pick_valid && pick == 1'(set) && word_last) - 2'(shifted[set]);
        end
      end
    end
  end

  function automatic logic word_in_row(input logic [10:0] column_word, input logic [6:0] width);
    return !column_word[10] && column_word < {4'd0, width};
  endfunction

  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      if (!record_valid[set]) begin
        cursor_word[set]    <= {word_first[set][9], word_first[set]};
        cursor_inside[set]  <= word_in_row({word_first[set][9], word_first[set]}, pitch);
        cursor_entry[set]   <= 2'd0;
        cursor_slot[set]    <= first_slot[set];
        cursor_address[set] <= base[set][first_slot[set]] + word_first[set][7:0];
        done[set]           <= 1'b0;
      end else if (pick_valid && pick == 1'(set)) begin
        if (last[set]) begin
          cursor_word[set]    <= next_word[set];
          cursor_inside[set]  <= word_in_row(next_word[set], pitch);
          cursor_entry[set]   <= cursor_entry[set] == 2'd2 ? 2'd0 : cursor_entry[set] + 2'd1;
          cursor_slot[set]    <= first_slot[set];
          cursor_address[set] <= next_address[set];
          done[set]           <= next_word[set] == word_end[set];
        end else begin
          cursor_slot[set]    <= next_slot[set];
          cursor_address[set] <= next_address[set];
        end
      end
    end
  end

  // Follow each decision through the address flop, the macro and the
  // capture flop
  logic [3:1]       fill_valid;
  logic [3:1]       fill_set;
  logic [3:1][1:0]  fill_entry;
  logic [3:1][3:0]  fill_slots;
  logic [3:1]       fill_outside;
  logic [3:1]       fill_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= {fill_valid[2:1], pick_valid};
    end
  end

  always_ff @(posedge clk) begin
    fill_set     <= {fill_set[2:1], pick};
    fill_entry   <= {fill_entry[2:1], cursor_entry[pick]};
    fill_slots   <= {fill_slots[2:1], slots[pick]};
    fill_outside <= {fill_outside[2:1], !cursor_inside[pick]};
    fill_last    <= {fill_last[2:1], word_last};
  end

  logic [63:0] capture;

  always_ff @(posedge clk) begin
    capture <= read_data;
  end

  // Count the words present from the head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      for (int set = 0; set < 2; set++) begin
        if (!record_valid[set]) begin
          ready[set] <= '0;
        end else begin
          ready[set] <= ready[set] + 2'(fill_valid[3] && fill_last[3] && fill_set[3] == 1'(set)) - 2'(shifted[set]);
        end
      end
    end
  end

  // Hold three words a slot in each set, word k in entry k mod 3. Each
  // word loads through a clock gate of its own, so that the 1536 flops
  // need no hold multiplexer
  logic [1:0][3:0][2:0][63:0] entry;
  logic [1:0][2:0]            column_outside;

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar position = 0; position < 3; position++) begin : g_position
      logic fill_here;

      assign fill_here = fill_valid[3] && fill_set[3] == 1'(set) && fill_entry[3] == 2'(position);

      always_ff @(posedge clk) begin
        if (fill_here) begin
          column_outside[set][position] <= fill_outside[3];
        end
      end

      for (genvar row = 0; row < 4; row++) begin : g_row
        logic        word_clk;
        logic [63:0] stored;

        clock_gate u_clock_gate (
          .clk         (clk),
          .enable      (fill_here && fill_slots[3][row]),
          .test_enable (scan_en),
          .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
          stored <= capture;
        end

        assign entry[set][row][position] = stored;
      end
    end
  end

  // Select columns c and c + 1 of the running plane, zero outside the
  // footprint; the head entry is one-hot
  logic [2:0] after_head;
  logic       here_outside;
  logic       next_outside;

  assign after_head   = {head[1:0], head[2]};
  assign here_outside = (column_outside[current] & head) != 3'd0;
  assign next_outside = column == 2'd3 ? (column_outside[current] & after_head) != 3'd0 : here_outside;

  for (genvar row = 0; row < 4; row++) begin : g_select
    logic [63:0] here_word;
    logic [15:0] after_word;
    logic [79:0] columns;

    always_comb begin
      here_word  = '0;
      after_word = '0;
      for (int position = 0; position < 3; position++) begin
        here_word  = here_word | (entry[current][row][position] & {64{head[position]}});
        after_word = after_word | (entry[current][row][position][15:0] & {16{after_head[position]}});
      end
    end

    assign columns = {after_word, here_word};

    assign sample_here[row] = outside[current][row] || here_outside ? 16'd0 : columns[16*column +: 16];
    assign sample_next[row] = outside[current][row] || next_outside ? 16'd0 : columns[16*column + 16 +: 16];
  end

endmodule
