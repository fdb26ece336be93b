// Ingest stream

module stream_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  input  logic        mode_bp,
  input  logic        engine_ready,
  input  logic        ingest_hold,
  input  logic        header_ok,
  input  logic        sample_ok,
  output logic [63:0] beat_data,
  output logic        header_accept,
  output logic        header_load,
  output logic [4:0]  header_projection,
  output logic [11:0] header_u0,
  output logic [11:0] header_v0,
  output logic [11:0] header_x0,
  output logic [11:0] header_y0,
  output logic        sample_write,
  output logic        sample_bank,
  output logic [7:0]  sample_addr,
  output logic        footprint_open,
  output logic        row_open,
  output logic        footprint_end,
  output logic        footprint_dropped,
  output logic [9:0]  footprint_rows,
  output logic [6:0]  footprint_pitch,
  output logic        overflow_event,
  output logic        length_event,
  output logic        sample_valid,
  output logic [15:0] sample_data,
  output logic        sample_last,
  input  logic        sample_take,
  output logic        beat_pending
);

  logic        accept;
  logic        transfer_open;
  logic        accept_sample;
  logic        incoming_pitch_bad;
  logic        pitch_bad;
  logic [5:0]  word;
  logic [9:0]  row;
  logic [9:0]  addr;
  logic [9:0]  row_base;
  logic        addr_overflow;
  logic        row_end;
  logic        beat_overflow;
  logic        overflow_final;
  logic        length_final;
  logic        beat_valid;
  logic        beat_header;
  logic        beat_last;
  logic        main_valid;
  logic [63:0] main_data;
  logic        main_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic [1:0]  sample_index;
  logic        main_free;
  logic        skid_next;
  logic [1:0]  spacing;
  logic        bp_ready;
  logic        filter_ready;

  assign accept         = s_axis_tvalid && s_axis_tready;
  assign header_accept  = accept && mode_bp && !transfer_open;
  assign accept_sample  = accept && mode_bp && transfer_open;
  assign footprint_open = mode_bp && transfer_open;
  assign row_open       = !mode_bp && transfer_open;

  // Open from a footprint's header or a row's first beat until the tlast beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_open <= 1'b0;
    end else if (accept) begin
      transfer_open <= !s_axis_tlast;
    end
  end

  // Register the port every cycle with no logic in front; this is the spine register of the footprint path
  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
    beat_last <= s_axis_tlast;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      beat_header <= 1'b0;
    end else begin
      beat_valid  <= accept;
      beat_header <= header_accept;
    end
  end

  // Footprint counters
  assign incoming_pitch_bad = s_axis_tdata[14:8] == 7'd0 || s_axis_tdata[14:8] > 7'd64;
  assign row_end            = {1'b0, word} == footprint_pitch - 7'd1;
  assign beat_overflow      = addr > 10'd255;
  assign sample_write       = accept_sample && !pitch_bad && !addr_overflow && !beat_overflow;
  assign sample_bank        = row[0];
  assign sample_addr        = addr[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      footprint_pitch <= '0;
      pitch_bad       <= 1'b0;
      word            <= '0;
      row             <= '0;
      addr            <= '0;
      row_base        <= '0;
      addr_overflow   <= 1'b0;
    end else if (header_accept) begin
      footprint_pitch <= s_axis_tdata[14:8];
      pitch_bad       <= incoming_pitch_bad;
      word            <= '0;
      row             <= '0;
      addr            <= '0;
      row_base        <= '0;
      addr_overflow   <= 1'b0;
    end else if (accept_sample) begin
      if (beat_overflow) begin
        addr_overflow <= 1'b1;
      end
      if (row_end) begin
        word <= '0;
        row  <= row + 10'd1;
        if (row[0]) begin
          addr     <= addr + 10'd1;
          row_base <= addr + 10'd1;
        end else begin
          addr <= row_base;
        end
      end else begin
        word <= word + 6'd1;
        addr <= addr + 10'd1;
      end
    end
  end

  // Drop decision; an illegal pitch sets OVERFLOW alone, otherwise each rule sets its own bit
  assign overflow_final = header_accept ? incoming_pitch_bad : (pitch_bad || addr_overflow || beat_overflow);
  assign length_final   = header_accept ? !incoming_pitch_bad : (!pitch_bad && !row_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      footprint_end     <= 1'b0;
      footprint_dropped <= 1'b0;
      footprint_rows    <= '0;
      overflow_event    <= 1'b0;
      length_event      <= 1'b0;
    end else begin
      footprint_end  <= 1'b0;
      overflow_event <= 1'b0;
      length_event   <= 1'b0;
      if ((header_accept || accept_sample) && s_axis_tlast) begin
        footprint_end     <= 1'b1;
        footprint_dropped <= overflow_final || length_final;
        footprint_rows    <= row + 10'd1;
        overflow_event    <= overflow_final;
        length_event      <= length_final;
      end
    end
  end

  // Main and skid registers
  assign main_free = !main_valid || (sample_take && sample_index == 2'd3);
  assign skid_next = main_free ? (skid_valid && beat_valid) : (skid_valid || beat_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid   <= 1'b0;
      skid_valid   <= 1'b0;
      sample_index <= '0;
    end else begin
      if (sample_take) begin
        sample_index <= sample_index + 2'd1;
      end
      if (main_free) begin
        main_valid <= skid_valid || (beat_valid && !mode_bp);
      end
      skid_valid <= skid_next && !mode_bp;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free && skid_valid) begin
      main_data <= skid_data;
      main_last <= skid_last;
    end else if ((main_free && beat_valid && !mode_bp) || beat_header) begin
      main_data <= beat_data;
      main_last <= beat_last;
    end
    if (beat_valid && (skid_valid || !main_free)) begin
      skid_data <= beat_data;
      skid_last <= beat_last;
    end
  end

  // The header stays in the main register until the next header, which waits for the footprint's hand-off
  assign header_load       = beat_header;
  assign header_projection = main_data[4:0];
  assign header_u0         = main_data[27:16];
  assign header_v0         = main_data[39:28];
  assign header_x0         = main_data[51:40];
  assign header_y0         = main_data[63:52];

  // Filter samples
  assign sample_valid = main_valid;
  assign sample_data  = main_data[16*sample_index +: 16];
  assign sample_last  = main_last && sample_index == 2'd3;
  assign beat_pending = beat_valid || main_valid || skid_valid;

  // Filter beat pacing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing <= '0;
    end else if (accept) begin
      spacing <= 2'd3;
    end else if (spacing != 2'd0) begin
      spacing <= spacing - 2'd1;
    end
  end

  // Decide tready a cycle ahead; a footprint's last beat closes it until the hand-off
  assign bp_ready     = accept ? (!s_axis_tlast && sample_ok) : (transfer_open ? sample_ok : header_ok);
  assign filter_ready = !accept && spacing <= 2'd1 && !skid_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= engine_ready && !ingest_hold && (mode_bp ? bp_ready : filter_ready);
    end
  end

endmodule
