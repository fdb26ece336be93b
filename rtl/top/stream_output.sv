// Output stream and drain credits

module stream_output (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mode_bp,
  input  logic             filter_push,
  input  logic [63:0]      filter_data,
  input  logic             filter_last,
  input  logic             credit_take,
  output logic             credit_available,
  input  logic             drain_begin,
  input  logic [3:0]       drain_valid,
  input  logic [3:0]       drain_last,
  input  logic [3:0][63:0] drain_data,
  output logic [3:0]       drain_credit,
  output logic             drain_complete,
  output logic [63:0]      m_axis_tdata,
  output logic             m_axis_tvalid,
  output logic             m_axis_tlast,
  input  logic             m_axis_tready,
  output logic             tile_done,
  output logic             output_pending
);

  localparam int DEPTH = 16;
  localparam int STORE = DEPTH - 2;

  logic [4:0]  promised;
  logic        granting;
  logic        partition_wait;
  logic [9:0]  credit_index;
  logic        grant;
  logic        partition_done;
  logic        push;
  logic [63:0] push_data;
  logic        push_last;
  logic        stage_valid;
  logic [63:0] stage_data;
  logic        stage_last;
  logic        pop;
  logic        from_store;
  logic [63:0] store_data [STORE];
  logic        store_last [STORE];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  store_count;
  logic [63:0] head_data;
  logic        head_last;
  logic [1:0]  slot_valid;
  logic [63:0] slot_data [2];
  logic [1:0]  slot_last;
  logic        fill_select;
  logic        port_select;

  // Credit count
  assign credit_available = promised < 5'(DEPTH);
  assign grant            = granting && !partition_wait && credit_available;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      promised <= '0;
    end else begin
      promised <= promised + 5'(grant || credit_take) - 5'(pop);
    end
  end

  // Give each partition in turn exactly 256 credits. A partition that got credits before its last update
  // was written answers them late, so the next partition's first credit waits for this one's last beat.
  assign partition_done = (drain_valid & drain_last) != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granting       <= 1'b0;
      partition_wait <= 1'b0;
      credit_index   <= '0;
      drain_credit   <= '0;
    end else begin
      drain_credit <= '0;
      if (drain_begin) begin
        granting <= 1'b1;
      end else if (grant) begin
        drain_credit[credit_index[9:8]] <= 1'b1;
        credit_index <= credit_index + 10'd1;
        if (credit_index == 10'd1023) begin
          granting <= 1'b0;
        end
      end
      if (grant && credit_index[7:0] == 8'd255) begin
        partition_wait <= 1'b1;
      end else if (partition_done) begin
        partition_wait <= 1'b0;
      end
    end
  end

  // Input mux
  always_comb begin
    push_data = filter_data;
    for (int i = 0; i < 4; i++) begin
      if (drain_valid[i]) begin
        push_data = drain_data[i];
      end
    end
  end

  assign push      = filter_push || drain_valid != 4'd0;
  assign push_last = filter_push ? filter_last : drain_valid[3] && drain_last[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_complete <= 1'b0;
    end else begin
      drain_complete <= drain_valid[3] && drain_last[3];
    end
  end

  // Register every beat once ahead of the store, so that the drain wires from the partitions and the
  // store's write decode fall in separate cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_data  <= '0;
      stage_last  <= 1'b0;
    end else begin
      stage_valid <= push;
      stage_data  <= push_data;
      stage_last  <= push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      store_data[write_pointer] <= stage_data;
      store_last[write_pointer] <= stage_last;
    end
  end

  // Read the store head
  always_comb begin
    head_data = store_data[0];
    head_last = store_last[0];
    for (int i = 1; i < STORE; i++) begin
      if (read_pointer == 4'(i)) begin
        head_data = store_data[i];
        head_last = store_last[i];
      end
    end
  end

  // Two output slots, filled and emptied in turn, take the last two of the 16 entries. The store fills a
  // slot only while it is empty, so m_axis_tready steps the slot flags alone and never enables the data.
  assign from_store = !slot_valid[fill_select] && store_count != 4'd0;
  assign pop        = m_axis_tvalid && m_axis_tready;

  assign m_axis_tvalid = slot_valid[port_select];
  assign m_axis_tdata  = slot_data[port_select];
  assign m_axis_tlast  = slot_last[port_select];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid  <= '0;
      fill_select <= 1'b0;
      port_select <= 1'b0;
    end else begin
      if (from_store) begin
        slot_valid[fill_select] <= 1'b1;
        fill_select             <= !fill_select;
      end
      if (pop) begin
        slot_valid[port_select] <= 1'b0;
        port_select             <= !port_select;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_data <= '{default: '0};
      slot_last <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (from_store && fill_select == 1'(i)) begin
          slot_data[i] <= head_data;
          slot_last[i] <= head_last;
        end
      end
    end
  end

  // Register the end of a tile, since tready arrives late in the cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_done <= 1'b0;
    end else begin
      tile_done <= pop && m_axis_tlast && mode_bp;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      store_count   <= '0;
    end else begin
      if (stage_valid) begin
        write_pointer <= (write_pointer == 4'(STORE - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (from_store) begin
        read_pointer <= (read_pointer == 4'(STORE - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      store_count <= store_count + 4'(stage_valid) - 4'(from_store);
    end
  end

  assign output_pending = stage_valid || store_count != 4'd0 || slot_valid != 2'd0;

  assert_drain_one_source: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({filter_push, drain_valid}));

  assert_drain_order: assert property (@(posedge clk) disable iff (!rst_n)
    drain_valid != 4'd0 |-> drain_valid == 4'd1 << (credit_index[9:8] - 2'(partition_wait)));

  assert_output_room: assert property (@(posedge clk) disable iff (!rst_n)
    stage_valid |-> store_count != 4'(STORE) || from_store);

  assert_output_stable: assert property (@(posedge clk) disable iff (!rst_n)
    m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tlast));

endmodule
