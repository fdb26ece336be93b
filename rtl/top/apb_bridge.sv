// APB to core bridge

module apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [12:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        engine_ready,
  output logic        reg_strobe,
  output logic        reg_write,
  output logic [12:2] reg_addr,
  output logic [31:0] reg_wdata,
  output logic [31:0] geometry_low,
  output logic        ingest_hold,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic        request;
  logic        apb_up;
  logic        held_write;
  logic [12:2] held_addr;
  logic [31:0] held_wdata;
  logic        acknowledge;
  logic        core_down;
  logic        apb_down_seen;
  logic [31:0] response_rdata;
  logic        response_error;

  apb_slave_half u_apb_slave_half (
    .apb_clk        (apb_clk),
    .rst_n          (apb_rst_n),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .request        (request),
    .apb_up         (apb_up),
    .held_write     (held_write),
    .held_addr      (held_addr),
    .held_wdata     (held_wdata),
    .acknowledge    (acknowledge),
    .core_down      (core_down),
    .apb_down_seen  (apb_down_seen),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  apb_core_half u_apb_core_half (
    .clk            (clk),
    .rst_n          (rst_n),
    .request        (request),
    .apb_up         (apb_up),
    .held_write     (held_write),
    .held_addr      (held_addr),
    .held_wdata     (held_wdata),
    .engine_ready   (engine_ready),
    .core_down      (core_down),
    .apb_down_seen  (apb_down_seen),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .reg_strobe     (reg_strobe),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .geometry_low   (geometry_low),
    .ingest_hold    (ingest_hold),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

endmodule
