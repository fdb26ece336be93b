// Core half of the configuration bridge

module apb_core_half (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        apb_up,
  input  logic        held_write,
  input  logic [12:2] held_addr,
  input  logic [31:0] held_wdata,
  input  logic        engine_ready,
  output logic        core_down,
  output logic        apb_down_seen,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,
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

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ACCESS,
    WAIT,
    ANSWER
  } state_t;

  state_t state;
  logic   request_sync;
  logic   apb_up_sync;
  logic   stale;
  logic   abandoned;
  logic   capture;
  logic   low_word_write;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The APB reset reaches this half only as a synchronous clear
  sync_2ff u_apb_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_up),
    .q     (apb_up_sync)
  );

  assign capture = state == IDLE && request_sync && apb_up_sync && !stale;

  // Capture the qualified access
  always_ff @(posedge clk) begin
    if (capture) begin
      reg_write <= held_write;
      reg_addr  <= held_addr;
      reg_wdata <= held_wdata;
    end
  end

  // Tell the APB half that the core is in reset or quiet. The flag is set by reset so that the APB half's
  // synchronizer, which clears with the APB reset, reads the core as up until it learns otherwise.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_down <= 1'b1;
    end else begin
      core_down <= !engine_ready;
    end
  end

  // Tell the APB half, after its reset, that this half has seen it down and is idle with no acknowledge
  // pending. The APB half starts no access until then, so an answer to an access that its reset cut can
  // never be taken for the answer to the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_down_seen <= 1'b0;
    end else if (apb_up_sync) begin
      apb_down_seen <= 1'b0;
    end else if (state == IDLE) begin
      apb_down_seen <= 1'b1;
    end
  end

  // Mark an access that the APB reset met, so that it finishes without an acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abandoned <= 1'b0;
    end else if (state == IDLE) begin
      abandoned <= 1'b0;
    end else if (!apb_up_sync) begin
      abandoned <= 1'b1;
    end
  end

  // Answer a request left over from before a core reset with an error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= 1'b1;
    end else if (engine_ready && !request_sync) begin
      stale <= 1'b0;
    end
  end

  assign low_word_write = reg_write && reg_addr[12] && !reg_addr[2];

  // Response, no reset
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync && apb_up_sync && stale) begin
      response_rdata <= '0;
      response_error <= 1'b1;
    end else if (state == WAIT && reg_done) begin
      response_rdata <= reg_rdata;
      response_error <= reg_error;
    end
  end

  // Geometry low word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geometry_low <= '0;
    end else if (state == WAIT && reg_done && low_word_write && !reg_error) begin
      geometry_low <= reg_wdata;
    end
  end

  // Access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync && apb_up_sync) begin
            if (stale) begin
              acknowledge <= 1'b1;
              state       <= ANSWER;
            end else begin
              state <= DECODE;
            end
          end
        end
        DECODE: begin
          state <= apb_up_sync ? ACCESS : IDLE;
        end
        ACCESS: begin
          state <= WAIT;
        end
        WAIT: begin
          if (reg_done && (abandoned || !apb_up_sync)) begin
            state <= IDLE;
          end else if (reg_done) begin
            acknowledge <= 1'b1;
            state       <= ANSWER;
          end
        end
        default: begin
          if (!request_sync || !apb_up_sync) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  assign reg_strobe = state == ACCESS;

  // Drop tready (a registered output) in the cycle that carries out a write, so that a beat waits for the new setting
  assign ingest_hold = state == DECODE && reg_write;

endmodule
