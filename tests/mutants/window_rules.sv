// Register window rules

// Bank reads of one partition's window against the running projection
module window_read_rules (
  input logic                 clk,
  input logic                 rst_n,
  input logic [6:0]           pitch,
  input logic [9:0]           rows,
  input logic [3:0][13:0]     scale,
  input logic [3:0][23:0]     shift_u,
  input logic [3:0][23:0]     shift_v,
  input logic [1:0]           read_valid,
  input logic [1:0][7:0]      read_addr
);

  int reads = 0;

  // Find a row of some plane in this bank that lies inside the footprint
  // and a word of that plane's columns inside the row, at this address
  function automatic bit footprint_word(input int bank, input int address);
    for (int plane = 0; plane < 4; plane++) begin
      longint u_first = longint'($signed(shift_u[plane]));
      longint u_last  = u_first + 63 * longint'(scale[plane]);
      longint word_low = (u_first >>> 12) >>> 2;
      longint word_high = ((u_last >>> 12) + 1) >>> 2;
      for (int y = 0; y < 4; y++) begin
        longint row_low = (longint'($signed(shift_v[plane])) + y * longint'(scale[plane])) >>> 12;
        for (longint row = row_low; row <= row_low + 1; row++) begin
          longint word = address - (row >>> 1) * pitch;
          if ((row & 1) == bank && row >= 0 && row < rows
              && word >= word_low && word <= word_high && word >= 0 && word < pitch)
            return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Hold every read to the rule that a word outside the footprint is not read
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (read_valid[bank]) begin
          reads++;
          if (!footprint_word(bank, int'(read_addr[bank])))
            $error("window rule: read bank %0d at address %0d, which holds no word of the projection's rows inside the footprint (pitch %0d, rows %0d)",
                   bank, read_addr[bank], pitch, rows);
        end
      end
    end
  end

  final $display("window rules: %m checked %0d bank reads", reads);

endmodule

// Loads of one bank's window words against the edges of clk
module window_load_rules (
  input logic                       clk,
  input logic                       rst_n,
  input logic [1:0][3:0][2:0][63:0] entry
);

  int loads = 0;
  bit reset_seen = 1'b0;
  bit armed = 1'b0;

  // Start once the window has been reset and released
  always @(posedge clk) begin
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;
    armed <= reset_seen && rst_n === 1'b1;
  end

  // Flag a word that changes while clk is low, which only a load away from
  // the rising edge can do
  always @(entry) begin
    if (armed) begin
      loads++;
      if (clk !== 1'b1)
        $error("window rule: a window word changed at %0.3f ns while clk was low, away from its rising edge",
               $realtime);
    end
  end

  final $display("window rules: %m saw %0d changes of its words", loads);

endmodule

bind projection_window window_read_rules u_window_read_rules (.*);
bind window_bank window_load_rules u_window_load_rules (.*);
