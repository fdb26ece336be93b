// APB half of the configuration bridge

module apb_slave_half (
  input  logic        apb_clk,
  input  logic        rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [12:2] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request,
  output logic        apb_up,
  output logic        held_write,
  output logic [12:2] held_addr,
  output logic [31:0] held_wdata,
  input  logic        acknowledge,
  input  logic        core_down,
  input  logic        apb_down_seen,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  logic acknowledge_sync;
  logic core_down_sync;
  logic down_seen_sync;
  logic down_seen_last;
  logic access;
  logic launch;

  sync_2ff u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // The core reset reaches this half only as a synchronous clear
  sync_2ff u_core_down_sync (
    .clk   (apb_clk),
    .rst_n (rst_n),
    .d     (core_down),
    .q     (core_down_sync)
  );

  // Come up only once the core half has seen this half down and idle. Two samples in a row are needed,
  // since the first may resolve to the level that the core half left as it started an access.
  sync_2ff u_down_seen_sync (
    .clk   (apb_clk),
    .rst_n (rst_n),
    .d     (apb_down_seen),
    .q     (down_seen_sync)
  );

  always_ff @(posedge apb_clk or negedge rst_n) begin
    if (!rst_n) begin
      down_seen_last <= 1'b0;
    end else begin
      down_seen_last <= down_seen_sync;
    end
  end

  assign access = psel && penable && !pready;
  assign launch = access && apb_up && !request && !acknowledge_sync && !core_down_sync;

  // Hold the access without reset, loaded only while the handshake is idle
  always_ff @(posedge apb_clk) begin
    if (launch) begin
      held_write <= pwrite;
      held_addr  <= paddr;
      held_wdata <= pwdata;
    end
  end

  // Four-phase request
  always_ff @(posedge apb_clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_up  <= 1'b0;
      request <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      apb_up  <= apb_up || (down_seen_sync && down_seen_last);
      pready  <= 1'b0;
      pslverr <= 1'b0;
      if (request) begin
        if (core_down_sync) begin
          request <= 1'b0;
          pready  <= 1'b1;
          pslverr <= 1'b1;
          prdata  <= '0;
        end else if (acknowledge_sync) begin
          request <= 1'b0;
          pready  <= 1'b1;
          pslverr <= response_error;
          prdata  <= response_rdata;
        end
      end else if (access && core_down_sync) begin
        pready  <= 1'b1;
        pslverr <= 1'b1;
        prdata  <= '0;
      end else if (launch) begin
        request <= 1'b1;
      end
    end
  end

endmodule
