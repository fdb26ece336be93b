// Geometry table and plane shifts

module geometry_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        header_load,
  input  logic [4:0]  header_projection,
  input  logic [11:0] header_u0,
  input  logic [11:0] header_v0,
  input  logic [11:0] header_x0,
  input  logic [11:0] header_y0,
  input  logic        geometry_go,
  input  logic        footprint_handed,
  output logic        geometry_ready,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [8:0]  table_entry,
  input  logic [63:0] table_wdata,
  output logic        table_done,
  output logic [63:0] table_rdata,
  output logic [3:0]  geo_valid,
  output logic [1:0]  geo_plane,
  output logic [13:0] geo_scale,
  output logic [23:0] geo_shift_u,
  output logic [23:0] geo_shift_v,
  output logic [11:0] geo_weight
);

  localparam logic signed [27:0] SHIFT_MAX = 28'sd8388607;
  localparam logic signed [27:0] SHIFT_MIN = -28'sd8388608;

  logic               header_valid;
  logic               fill_started;
  logic               fill_active;
  logic [3:0]         fill_plane;
  logic               table_busy;
  logic [1:0]         sram_enable;
  logic               sram_write;
  logic [7:0]         sram_addr;
  logic [63:0]        sram_wdata;
  logic [63:0]        sram_rdata [2];
  logic [63:0]        capture [2];
  logic [3:0]         read_valid;
  logic [3:0]         read_table;
  logic [2:0]         read_sram;
  logic [3:0][3:0]    read_plane;
  logic [63:0]        entry;
  logic               product_valid;
  logic [3:0]         product_plane;
  logic [13:0]        product_scale;
  logic [11:0]        product_weight;
  logic signed [18:0] product_offset_u;
  logic signed [18:0] product_offset_v;
  logic [25:0]        product_u;
  logic [25:0]        product_v;
  logic signed [27:0] sum_u;
  logic signed [27:0] sum_v;

  // Fill sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      fill_started <= 1'b0;
      fill_active  <= 1'b0;
      fill_plane   <= '0;
    end else begin
      if (header_load) begin
        header_valid <= 1'b1;
      end else if (footprint_handed) begin
        header_valid <= 1'b0;
      end
      if (header_valid && !fill_started && geometry_go && !table_busy) begin
        fill_started <= 1'b1;
        fill_active  <= 1'b1;
      end else if (footprint_handed) begin
        fill_started <= 1'b0;
      end
      if (fill_active) begin
        fill_plane <= fill_plane + 4'd1;
        if (fill_plane == 4'd15) begin
          fill_active <= 1'b0;
        end
      end
    end
  end

  // Drive the macros from flops; APB and fill never meet, since both need the engine idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write  <= 1'b0;
    end else begin
      sram_enable <= '0;
      sram_write  <= 1'b0;
      if (table_request) begin
        sram_enable[table_entry[8]] <= 1'b1;
        sram_write                  <= table_write;
      end else if (fill_active) begin
        sram_enable[header_projection[4]] <= 1'b1;
      end
    end
  end

  // Keep the address free of the reset. A reset that meets a write can then only cancel or spoil that
  // entry's write, while a cleared address bit would put the data in another entry.
  always_ff @(posedge clk) begin
    if (table_request) begin
      sram_addr <= table_entry[7:0];
    end else if (fill_active) begin
      sram_addr <= {header_projection[3:0], fill_plane};
    end
  end

  always_ff @(posedge clk) begin
    if (table_request && table_write) begin
      sram_wdata <= table_wdata;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_1p_256x64 u_sram (
      .clk    (clk),
      .enable (sram_enable[bank]),
      .write  (sram_write),
      .addr   (sram_addr),
      .wdata  (sram_wdata),
      .rdata  (sram_rdata[bank])
    );

    // Capture at the macro with no logic in front, since its data arrives late in the cycle
    always_ff @(posedge clk) begin
      capture[bank] <= sram_rdata[bank];
    end
  end

  // Read tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_table <= '0;
      read_sram  <= '0;
      read_plane <= '0;
    end else begin
      read_valid <= {read_valid[2:0], table_request || fill_active};
      read_table <= {read_table[2:0], table_request};
      read_sram  <= {read_sram[1:0], table_request ? table_entry[8] : header_projection[4]};
      read_plane <= {read_plane[2:0], fill_plane};
    end
  end

  // Select the macro in a stage of its own, since the two macros lie far apart along the spine
  always_ff @(posedge clk) begin
    entry <= capture[read_sram[2]];
  end

  assign table_busy = table_request || read_table != 4'd0;

  // APB response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_done  <= 1'b0;
      table_rdata <= '0;
    end else begin
      table_done <= read_valid[3] && read_table[3];
      if (read_valid[3] && read_table[3]) begin
        table_rdata <= entry;
      end
    end
  end

  // Scale times tile origin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= read_valid[3] && !read_table[3];
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid[3] && !read_table[3]) begin
      product_plane    <= read_plane[3];
      product_scale    <= entry[13:0];
      product_weight   <= entry[63:52];
      product_offset_u <= entry[32:14];
      product_offset_v <= entry[51:33];
      product_u        <= entry[13:0] * header_x0;
      product_v        <= entry[13:0] * header_y0;
    end
  end

  // Shifts, clipped to 24 bits
  assign sum_u = (28'(product_offset_u) <<< 6) + 28'(product_u) - 28'({header_u0, 12'd0});
  assign sum_v = (28'(product_offset_v) <<< 6) + 28'(product_v) - 28'({header_v0, 12'd0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geo_valid      <= '0;
      geo_plane      <= '0;
      geo_scale      <= '0;
      geo_shift_u    <= '0;
      geo_shift_v    <= '0;
      geo_weight     <= '0;
      geometry_ready <= 1'b0;
    end else begin
      geo_valid <= '0;
      if (product_valid) begin
        geo_valid[product_plane[3:2]] <= 1'b1;
        geo_plane   <= product_plane[1:0];
        geo_scale   <= product_scale;
        geo_weight  <= product_weight;
        geo_shift_u <= (sum_u > SHIFT_MAX) ? SHIFT_MAX[23:0] : (sum_u < SHIFT_MIN) ? SHIFT_MIN[23:0] : sum_u[23:0];
        geo_shift_v <= (sum_v > SHIFT_MAX) ? SHIFT_MAX[23:0] : (sum_v < SHIFT_MIN) ? SHIFT_MIN[23:0] : sum_v[23:0];
      end
      if (product_valid && product_plane == 4'd15) begin
        geometry_ready <= 1'b1;
      end else if (footprint_handed) begin
        geometry_ready <= 1'b0;
      end
    end
  end

endmodule
