// Four-phase request and acknowledge crossing between the register port and the core.
module awsb_reg_cdc (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  // CFG SIDE STATE
  // The read data is taken only after the core has dropped its acknowledge
  // with the request already low. The core cannot start another access then,
  // so the value taken is stable. This needs a cfg_clk period longer than
  // three clk_core periods, which holds in func mode (10 ns against 909 ps).
  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_REQUEST,
    CFG_RETURN,
    CFG_DONE
  } cfg_state_t;

  cfg_state_t cfg_state;
  logic       cfg_req;       // to the core synchronizer
  logic       cfg_ack_sync;  // core acknowledge, synchronized
  logic       cfg_idle;
  logic       reg_ack_reg;

  // Gated after the register so that reg_ack is low from the first instant of a cfg reset.
  assign reg_ack = reg_ack_reg && cfg_rst_n;

  assign cfg_idle = (cfg_state == CFG_IDLE);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_state   <= CFG_IDLE;
      cfg_req     <= 1'b0;
      reg_ack_reg <= 1'b0;
    end else begin
      case (cfg_state)
        CFG_IDLE: begin
          if (reg_req && !cfg_ack_sync) begin
            cfg_state <= CFG_REQUEST;
            cfg_req   <= 1'b1;
          end
        end
        CFG_REQUEST: begin
          if (cfg_ack_sync) begin
            cfg_state <= CFG_RETURN;
            cfg_req   <= 1'b0;
          end
        end
        CFG_RETURN: begin
          if (!cfg_ack_sync) begin
            cfg_state   <= CFG_DONE;
            reg_ack_reg <= 1'b1;
          end
        end
        default: begin
          if (!reg_req) begin
            cfg_state   <= CFG_IDLE;
            reg_ack_reg <= 1'b0;
          end
        end
      endcase
    end
  end

  // CFG HOLD REGISTERS
  // No reset, loaded only while idle. A cfg reset then cannot change the
  // fields of an access that the core may still be performing.
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;

  always_ff @(posedge cfg_clk) begin
    if (cfg_idle) begin
      hold_write <= reg_write;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // READ DATA RETURN
  logic [31:0] core_rdata_hold;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      reg_rdata <= '0;
    end else if ((cfg_state == CFG_RETURN) && !cfg_ack_sync) begin
      reg_rdata <= core_rdata_hold;
    end
  end

  // CORE SIDE
  // The request synchronizer, core_ack and stale have no core reset. A
  // request that is pending while the core is in reset is marked stale and
  // acknowledged after release without being performed, with zero read
  // data. core_ack stays high through a core reset while the request is high,
  // so an access performed before the reset is acknowledged once and never
  // performed again on the reset register file.
  logic core_req_sync;
  logic core_ack;
  logic core_idle;
  logic stale;
  logic core_take;

  awsb_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cfg_req),
    .q     (core_req_sync)
  );

  assign core_idle = !core_ack;
  assign core_take = core_req_sync && core_idle && rst_n;
  assign acc_valid = core_take && !stale;
  assign acc_write = hold_write;
  assign acc_addr  = hold_addr;
  assign acc_wdata = hold_wdata;

  always_ff @(posedge clk) begin
    core_ack <= core_req_sync && (rst_n || core_ack);
    stale    <= core_req_sync && (!rst_n || stale);
  end

  // ACKNOWLEDGE RETURN
  awsb_sync u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_ack),
    .q     (cfg_ack_sync)
  );

  // CORE HOLD REGISTER
  always_ff @(posedge clk) begin
    if (core_take) begin
      core_rdata_hold <= stale ? '0 : acc_rdata;
    end
  end

endmodule
