// Configuration and status registers

module config_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reg_strobe,
  input  logic              reg_write,
  input  logic [12:2]       reg_addr,
  input  logic [31:0]       reg_wdata,
  input  logic [31:0]       geometry_low,
  output logic              reg_done,
  output logic [31:0]       reg_rdata,
  output logic              reg_error,
  output logic              table_request,
  output logic              table_write,
  output logic [8:0]        table_entry,
  output logic [63:0]       table_wdata,
  input  logic              table_done,
  input  logic [63:0]       table_rdata,
  input  logic              tile_open,
  input  logic              footprint_open,
  input  logic              row_open,
  input  logic              drain_active,
  input  logic              filter_active,
  input  logic              output_pending,
  input  logic              overflow_event,
  input  logic              length_event,
  input  logic              tile_done,
  input  logic              issue_active,
  output logic              mode_bp,
  output logic [5:0]        proj_count,
  output logic [4:0]        fir_shift,
  output logic [16:0][15:0] fir_coef,
  output logic              irq
);

  localparam logic [31:0] ID_VALUE = 32'h4E4B_4642;

  localparam logic [10:0] ADDR_ID           = 11'h000;
  localparam logic [10:0] ADDR_MODE         = 11'h001;
  localparam logic [10:0] ADDR_STATUS       = 11'h002;
  localparam logic [10:0] ADDR_IRQ_STATUS   = 11'h003;
  localparam logic [10:0] ADDR_IRQ_ENABLE   = 11'h004;
  localparam logic [10:0] ADDR_PROJ_COUNT   = 11'h005;
  localparam logic [10:0] ADDR_FIR_SHIFT    = 11'h006;
  localparam logic [10:0] ADDR_ISSUE_CYCLES = 11'h007;
  localparam logic [10:0] ADDR_TILES        = 11'h008;

  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [31:0] issue_cycles;
  logic [31:0] tiles;
  logic        busy;
  logic        draining;
  logic [3:0]  status;
  logic        is_geometry;
  logic        is_coef;
  logic        is_control;
  logic        known;
  logic        read_only;
  logic        changes_operation;
  logic        count_valid;
  logic        refused;
  logic        table_access;
  logic        table_high;
  logic [31:0] control_value;
  logic [15:0] coef_value;
  logic        read_pending;
  logic        read_error;
  logic        read_control;
  logic        read_coef;
  logic [31:0] read_control_value;
  logic [15:0] read_coef_value;
  logic [2:0]  irq_clear;

  // Status bits
  assign busy     = mode_bp ? (tile_open || drain_active || output_pending) : (filter_active || output_pending);
  assign draining = drain_active || (mode_bp && output_pending);
  assign status   = {row_open, draining, footprint_open, busy};

  // Address decode
  assign is_geometry = reg_addr[12];
  assign is_coef     = reg_addr[12:2] >= 11'd16 && reg_addr[12:2] <= 11'd32;
  assign is_control  = reg_addr[12:2] <= ADDR_TILES;
  assign known       = is_geometry || is_coef || is_control;
  assign read_only   = reg_addr[12:2] == ADDR_ID || reg_addr[12:2] == ADDR_STATUS
                    || reg_addr[12:2] == ADDR_ISSUE_CYCLES || reg_addr[12:2] == ADDR_TILES;
  assign changes_operation = is_geometry || is_coef || reg_addr[12:2] == ADDR_MODE
                    || reg_addr[12:2] == ADDR_PROJ_COUNT || reg_addr[12:2] == ADDR_FIR_SHIFT;
  assign count_valid = reg_wdata[5:0] >= 6'd1 && reg_wdata[5:0] <= 6'd32;

  // Refused accesses
  always_comb begin
    refused = !known;
    if (reg_write && read_only) begin
      refused = 1'b1;
    end
    if (reg_write && changes_operation && busy) begin
      refused = 1'b1;
    end
    if (!reg_write && is_geometry && busy) begin
      refused = 1'b1;
    end
    if (reg_write && reg_addr[12:2] == ADDR_PROJ_COUNT && !count_valid) begin
      refused = 1'b1;
    end
  end

  // A high-word write or any read of the geometry goes to the table; a low-word write stays in the bridge
  assign table_access = is_geometry && !refused && !(reg_write && !reg_addr[2]);

  // Select within each group by the low address bits alone
  always_comb begin
    control_value = '0;
    case (reg_addr[5:2])
      4'(ADDR_ID):           control_value = ID_VALUE;
      4'(ADDR_MODE):         control_value[0] = mode_bp;
      4'(ADDR_STATUS):       control_value[3:0] = status;
      4'(ADDR_IRQ_STATUS):   control_value[2:0] = irq_status;
      4'(ADDR_IRQ_ENABLE):   control_value[2:0] = irq_enable;
      4'(ADDR_PROJ_COUNT):   control_value[5:0] = proj_count;
      4'(ADDR_FIR_SHIFT):    control_value[4:0] = fir_shift;
      4'(ADDR_ISSUE_CYCLES): control_value = issue_cycles;
      4'(ADDR_TILES):        control_value = tiles;
      default:               control_value = '0;
    endcase
  end

  // Coefficient k lies at word 16 + k, so bit 7 marks k = 16 and bits 5:2 give every lower k
  assign coef_value = reg_addr[7] ? fir_coef[16] : fir_coef[reg_addr[5:2]];

  // Register the read's group and first-level values in the strobe cycle. The answer follows one cycle
  // later, because the multiplexer over the spread-out registers does not settle in one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending       <= 1'b0;
      read_error         <= 1'b0;
      read_control       <= 1'b0;
      read_coef          <= 1'b0;
      read_control_value <= '0;
      read_coef_value    <= '0;
    end else begin
      read_pending <= reg_strobe && !reg_write && !table_access;
      if (reg_strobe && !reg_write) begin
        read_error         <= refused;
        read_control       <= is_control;
        read_coef          <= is_coef;
        read_control_value <= control_value;
        read_coef_value    <= coef_value;
      end
    end
  end

  // Bridge response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_done      <= 1'b0;
      reg_error     <= 1'b0;
      table_request <= 1'b0;
      table_high    <= 1'b0;
    end else begin
      reg_done      <= 1'b0;
      table_request <= 1'b0;
      if (reg_strobe && table_access) begin
        table_request <= 1'b1;
        table_high    <= reg_addr[2];
      end else if (reg_strobe && reg_write) begin
        reg_done  <= 1'b1;
        reg_error <= refused;
      end else if (read_pending) begin
        reg_done  <= 1'b1;
        reg_error <= read_error;
      end else if (table_done) begin
        reg_done  <= 1'b1;
        reg_error <= 1'b0;
      end
    end
  end

  // Load the read data apart from the decode, so that no address path reaches it. A write clears it at its
  // strobe, a table write too, which is harmless because the bridge takes the data only with reg_done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_strobe && reg_write) begin
      reg_rdata <= '0;
    end else if (read_pending) begin
      reg_rdata <= read_control ? read_control_value : read_coef ? {16'd0, read_coef_value} : '0;
    end else if (table_done) begin
      reg_rdata <= reg_write ? '0 : (table_high ? table_rdata[63:32] : table_rdata[31:0]);
    end
  end

  assign table_write = reg_write;
  assign table_entry = reg_addr[11:3];
  assign table_wdata = {reg_wdata, geometry_low};

  // Settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_bp    <= 1'b0;
      proj_count <= 6'd1;
      fir_shift  <= '0;
      fir_coef   <= '0;
      irq_enable <= '0;
    end else if (reg_strobe && reg_write && !refused) begin
      for (int k = 0; k < 17; k++) begin
        if (reg_addr[12:2] == 11'(16 + k)) begin
          fir_coef[k] <= reg_wdata[15:0];
        end
      end
      case (reg_addr[12:2])
        ADDR_MODE:       mode_bp    <= reg_wdata[0];
        ADDR_IRQ_ENABLE: irq_enable <= reg_wdata[2:0];
        ADDR_PROJ_COUNT: proj_count <= reg_wdata[5:0];
        ADDR_FIR_SHIFT:  fir_shift  <= reg_wdata[4:0];
        default: ;
      endcase
    end
  end

  assign irq_clear = (reg_strobe && reg_write && reg_addr[12:2] == ADDR_IRQ_STATUS) ? reg_wdata[2:0] : 3'd0;

  // Interrupt status, set over clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {tile_done, length_event, overflow_event};
      irq        <= |(irq_status & irq_enable);
    end
  end

  // Counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_cycles <= '0;
      tiles        <= '0;
    end else begin
      issue_cycles <= issue_cycles + {31'd0, issue_active};
      tiles        <= tiles + {31'd0, tile_done};
    end
  end

endmodule
