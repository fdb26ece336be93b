// nokomis-fbp top level

module nokomis_fbp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  output logic         irq,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [12:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         pix_clk,
  input  logic         pix_rst_n,
  input  logic [143:0] pix_data_in,
  output logic [143:0] pix_data_out,
  output logic         pix_clk_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  logic              core_rst_n;
  logic              apb_domain_rst_n;
  logic              pix_domain_rst_n;
  logic              engine_ready;
  logic              reg_strobe;
  logic              reg_write;
  logic [12:2]       reg_addr;
  logic [31:0]       reg_wdata;
  logic [31:0]       geometry_low;
  logic              ingest_hold;
  logic              reg_done;
  logic [31:0]       reg_rdata;
  logic              reg_error;
  logic              table_request;
  logic              table_write;
  logic [8:0]        table_entry;
  logic [63:0]       table_wdata;
  logic              table_done;
  logic [63:0]       table_rdata;
  logic              mode_bp;
  logic [5:0]        proj_count;
  logic [4:0]        fir_shift;
  logic [16:0][15:0] fir_coef;
  logic              header_ok;
  logic              sample_ok;
  logic [63:0]       beat_data;
  logic              header_accept;
  logic              header_load;
  logic [4:0]        header_projection;
  logic [11:0]       header_u0;
  logic [11:0]       header_v0;
  logic [11:0]       header_x0;
  logic [11:0]       header_y0;
  logic              sample_write;
  logic              sample_bank;
  logic [7:0]        sample_addr;
  logic              footprint_open;
  logic              row_open;
  logic              footprint_end;
  logic              footprint_dropped;
  logic [9:0]        footprint_rows;
  logic [6:0]        footprint_pitch;
  logic              overflow_event;
  logic              length_event;
  logic              sample_valid;
  logic [15:0]       sample_data;
  logic              sample_last;
  logic              sample_take;
  logic              beat_pending;
  logic              credit_available;
  logic              credit_take;
  logic              filter_push;
  logic [63:0]       filter_data;
  logic              filter_last;
  logic              fir_active;
  logic              geometry_go;
  logic              geometry_ready;
  logic              footprint_handed;
  logic              tile_open;
  logic              drain_active;
  logic              drain_complete;
  logic              tile_done;
  logic              output_pending;
  logic              fp_valid;
  logic              fp_bank;
  logic [7:0]        fp_addr;
  logic [63:0]       fp_data;
  logic [3:0]        geo_valid;
  logic [1:0]        geo_plane;
  logic [13:0]       geo_scale;
  logic [23:0]       geo_shift_u;
  logic [23:0]       geo_shift_v;
  logic [11:0]       geo_weight;
  logic              ctl_start;
  logic              ctl_first;
  logic [6:0]        ctl_pitch;
  logic [9:0]        ctl_rows;
  logic              ctl_drain;
  logic [3:0]        ctl_taken;
  logic [3:0]        ctl_released;
  logic [3:0]        ctl_busy;
  logic [3:0]        drain_credit;
  logic [3:0]        drain_valid;
  logic [3:0]        drain_last;
  logic [3:0][63:0]  drain_data;

  // Reset synchronizers, one per clock
  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_domain_rst_n)
  );

  reset_sync u_pix_reset_sync (
    .clk       (pix_clk),
    .rst_n_in  (pix_rst_n),
    .test_mode (test_mode),
    .rst_n_out (pix_domain_rst_n)
  );

  // Configuration
  apb_bridge u_apb_bridge (
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_domain_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr[12:2]),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .engine_ready (engine_ready),
    .reg_strobe   (reg_strobe),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .geometry_low (geometry_low),
    .ingest_hold  (ingest_hold),
    .reg_done     (reg_done),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error)
  );

  config_regs u_config_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .reg_strobe     (reg_strobe),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .geometry_low   (geometry_low),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .table_request  (table_request),
    .table_write    (table_write),
    .table_entry    (table_entry),
    .table_wdata    (table_wdata),
    .table_done     (table_done),
    .table_rdata    (table_rdata),
    .tile_open      (tile_open),
    .footprint_open (footprint_open),
    .row_open       (row_open),
    .drain_active   (drain_active),
    .filter_active  (beat_pending || fir_active),
    .output_pending (output_pending),
    .overflow_event (overflow_event),
    .length_event   (length_event),
    .tile_done      (tile_done),
    .issue_active   (ctl_busy != 4'd0),
    .mode_bp        (mode_bp),
    .proj_count     (proj_count),
    .fir_shift      (fir_shift),
    .fir_coef       (fir_coef),
    .irq            (irq)
  );

  // Ingest and filter
  stream_ingest u_stream_ingest (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (s_axis_tready),
    .mode_bp           (mode_bp),
    .engine_ready      (engine_ready),
    .ingest_hold       (ingest_hold),
    .header_ok         (header_ok),
    .sample_ok         (sample_ok),
    .beat_data         (beat_data),
    .header_accept     (header_accept),
    .header_load       (header_load),
    .header_projection (header_projection),
    .header_u0         (header_u0),
    .header_v0         (header_v0),
    .header_x0         (header_x0),
    .header_y0         (header_y0),
    .sample_write      (sample_write),
    .sample_bank       (sample_bank),
    .sample_addr       (sample_addr),
    .footprint_open    (footprint_open),
    .row_open          (row_open),
    .footprint_end     (footprint_end),
    .footprint_dropped (footprint_dropped),
    .footprint_rows    (footprint_rows),
    .footprint_pitch   (footprint_pitch),
    .overflow_event    (overflow_event),
    .length_event      (length_event),
    .sample_valid      (sample_valid),
    .sample_data       (sample_data),
    .sample_last       (sample_last),
    .sample_take       (sample_take),
    .beat_pending      (beat_pending)
  );

  fir_filter u_fir_filter (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .fir_coef         (fir_coef),
    .fir_shift        (fir_shift),
    .sample_valid     (sample_valid),
    .sample_data      (sample_data),
    .sample_last      (sample_last),
    .sample_take      (sample_take),
    .credit_available (credit_available),
    .credit_take      (credit_take),
    .filter_push      (filter_push),
    .filter_data      (filter_data),
    .filter_last      (filter_last),
    .filter_active    (fir_active)
  );

  // Footprint, geometry and commands to the partitions
  footprint_broadcast u_footprint_broadcast (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sample_write (sample_write),
    .sample_bank  (sample_bank),
    .sample_addr  (sample_addr),
    .beat_data    (beat_data),
    .fp_valid     (fp_valid),
    .fp_bank      (fp_bank),
    .fp_addr      (fp_addr),
    .fp_data      (fp_data)
  );

  geometry_table u_geometry_table (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .header_load       (header_load),
    .header_projection (header_projection),
    .header_u0         (header_u0),
    .header_v0         (header_v0),
    .header_x0         (header_x0),
    .header_y0         (header_y0),
    .geometry_go       (geometry_go),
    .footprint_handed  (footprint_handed),
    .geometry_ready    (geometry_ready),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_entry       (table_entry),
    .table_wdata       (table_wdata),
    .table_done        (table_done),
    .table_rdata       (table_rdata),
    .geo_valid         (geo_valid),
    .geo_plane         (geo_plane),
    .geo_scale         (geo_scale),
    .geo_shift_u       (geo_shift_u),
    .geo_shift_v       (geo_shift_v),
    .geo_weight        (geo_weight)
  );

  bp_sequencer u_bp_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .proj_count        (proj_count),
    .header_accept     (header_accept),
    .footprint_end     (footprint_end),
    .footprint_dropped (footprint_dropped),
    .footprint_rows    (footprint_rows),
    .footprint_pitch   (footprint_pitch),
    .geometry_ready    (geometry_ready),
    .ctl_taken         (ctl_taken),
    .ctl_released      (ctl_released),
    .drain_complete    (drain_complete),
    .engine_ready      (engine_ready),
    .header_ok         (header_ok),
    .sample_ok         (sample_ok),
    .geometry_go       (geometry_go),
    .footprint_handed  (footprint_handed),
    .tile_open         (tile_open),
    .drain_active      (drain_active),
    .ctl_start         (ctl_start),
    .ctl_first         (ctl_first),
    .ctl_pitch         (ctl_pitch),
    .ctl_rows          (ctl_rows),
    .ctl_drain         (ctl_drain)
  );

  // Output stream
  stream_output u_stream_output (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .mode_bp          (mode_bp),
    .filter_push      (filter_push),
    .filter_data      (filter_data),
    .filter_last      (filter_last),
    .credit_take      (credit_take),
    .credit_available (credit_available),
    .drain_begin      (ctl_drain),
    .drain_valid      (drain_valid),
    .drain_last       (drain_last),
    .drain_data       (drain_data),
    .drain_credit     (drain_credit),
    .drain_complete   (drain_complete),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tready    (m_axis_tready),
    .tile_done        (tile_done),
    .output_pending   (output_pending)
  );

  // Partitions, planes 0-3, 4-7, 8-11 and 12-15
  bp_partition u_partition_nw (
    .clk          (clk),
    .rst_n        (rst_n),
    .fp_valid     (fp_valid),
    .fp_bank      (fp_bank),
    .fp_addr      (fp_addr),
    .fp_data      (fp_data),
    .geo_valid    (geo_valid[0]),
    .geo_plane    (geo_plane),
    .geo_scale    (geo_scale),
    .geo_shift_u  (geo_shift_u),
    .geo_shift_v  (geo_shift_v),
    .geo_weight   (geo_weight),
    .ctl_start    (ctl_start),
    .ctl_first    (ctl_first),
    .ctl_pitch    (ctl_pitch),
    .ctl_rows     (ctl_rows),
    .ctl_drain    (ctl_drain),
    .ctl_taken    (ctl_taken[0]),
    .ctl_released (ctl_released[0]),
    .ctl_busy     (ctl_busy[0]),
    .drain_credit (drain_credit[0]),
    .drain_valid  (drain_valid[0]),
    .drain_last   (drain_last[0]),
    .drain_data   (drain_data[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  bp_partition u_partition_ne (
    .clk          (clk),
    .rst_n        (rst_n),
    .fp_valid     (fp_valid),
    .fp_bank      (fp_bank),
    .fp_addr      (fp_addr),
    .fp_data      (fp_data),
    .geo_valid    (geo_valid[1]),
    .geo_plane    (geo_plane),
    .geo_scale    (geo_scale),
    .geo_shift_u  (geo_shift_u),
    .geo_shift_v  (geo_shift_v),
    .geo_weight   (geo_weight),
    .ctl_start    (ctl_start),
    .ctl_first    (ctl_first),
    .ctl_pitch    (ctl_pitch),
    .ctl_rows     (ctl_rows),
    .ctl_drain    (ctl_drain),
    .ctl_taken    (ctl_taken[1]),
    .ctl_released (ctl_released[1]),
    .ctl_busy     (ctl_busy[1]),
    .drain_credit (drain_credit[1]),
    .drain_valid  (drain_valid[1]),
    .drain_last   (drain_last[1]),
    .drain_data   (drain_data[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  bp_partition u_partition_sw (
    .clk          (clk),
    .rst_n        (rst_n),
    .fp_valid     (fp_valid),
    .fp_bank      (fp_bank),
    .fp_addr      (fp_addr),
    .fp_data      (fp_data),
    .geo_valid    (geo_valid[2]),
    .geo_plane    (geo_plane),
    .geo_scale    (geo_scale),
    .geo_shift_u  (geo_shift_u),
    .geo_shift_v  (geo_shift_v),
    .geo_weight   (geo_weight),
    .ctl_start    (ctl_start),
    .ctl_first    (ctl_first),
    .ctl_pitch    (ctl_pitch),
    .ctl_rows     (ctl_rows),
    .ctl_drain    (ctl_drain),
    .ctl_taken    (ctl_taken[2]),
    .ctl_released (ctl_released[2]),
    .ctl_busy     (ctl_busy[2]),
    .drain_credit (drain_credit[2]),
    .drain_valid  (drain_valid[2]),
    .drain_last   (drain_last[2]),
    .drain_data   (drain_data[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  bp_partition u_partition_se (
    .clk          (clk),
    .rst_n        (rst_n),
    .fp_valid     (fp_valid),
    .fp_bank      (fp_bank),
    .fp_addr      (fp_addr),
    .fp_data      (fp_data),
    .geo_valid    (geo_valid[3]),
    .geo_plane    (geo_plane),
    .geo_scale    (geo_scale),
    .geo_shift_u  (geo_shift_u),
    .geo_shift_v  (geo_shift_v),
    .geo_weight   (geo_weight),
    .ctl_start    (ctl_start),
    .ctl_first    (ctl_first),
    .ctl_pitch    (ctl_pitch),
    .ctl_rows     (ctl_rows),
    .ctl_drain    (ctl_drain),
    .ctl_taken    (ctl_taken[3]),
    .ctl_released (ctl_released[3]),
    .ctl_busy     (ctl_busy[3]),
    .drain_credit (drain_credit[3]),
    .drain_valid  (drain_valid[3]),
    .drain_last   (drain_last[3]),
    .drain_data   (drain_data[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[23:16] = '0;

  // Pixel bus
  pixel_stations u_pixel_stations (
    .pix_clk      (pix_clk),
    .rst_n        (pix_domain_rst_n),
    .pix_data_in  (pix_data_in),
    .pix_data_out (pix_data_out),
    .pix_clk_out  (pix_clk_out)
  );

  // Every accepted footprint word is in the spine register one cycle later. Each partition's own
  // fill assertion then carries it from its ports into the projection banks in the next cycle,
  // so a word is written at most three cycles after acceptance. The check stays on the top's own
  // nets, so that it holds with a partition's netlist in place of its RTL.
  footprint_spine: assert property (@(posedge clk) disable iff (!core_rst_n)
    sample_write |=> fp_valid && fp_bank == $past(sample_bank) && fp_addr == $past(sample_addr)
      && fp_data == $past(s_axis_tdata));

endmodule
