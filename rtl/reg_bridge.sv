// Register port crossing from reg_clk to the core clock by a four-phase level handshake.
module reg_bridge (
  // REGISTER SIDE
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_addr,            // byte address, [1:0] ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // CORE SIDE
  input  logic clk,
  input  logic rst_n,
  output logic op_valid,
  output logic op_write,
  output logic [15:2] op_addr,
  output logic [31:0] op_wdata,
  input  logic op_done,
  input  logic [31:0] op_rdata
);

  logic req_level;
  logic ack_level;
  logic req_seen;
  logic ack_seen;
  logic hold_write;
  logic [15:2] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] hold_rdata;
  logic reset_notice;
  logic notice_seen;
  logic notice_taken;
  logic taken_seen;

  // REGISTER SIDE
  // The acknowledge synchronizer restarts at 0 with this side. The core has dropped ack_level by then,
  // because it sees req_level low within four core cycles and a reset lasts at least two reg_clk cycles.
  sync_2ff u_sync_ack (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(ack_level),
    .q(ack_seen)
  );

  sync_2ff u_sync_notice (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(reset_notice),
    .q(notice_seen)
  );

  // Core reset notice, returned as a level
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      notice_taken <= 1'b0;
    end else begin
      notice_taken <= notice_seen;
    end
  end

  logic notice_event;
  logic ack_valid;
  logic ack_recent;
  logic [1:0] ack_age;
  logic replay;
  logic start;

  // The core reset clears ack_level at the edge that wipes the core, but an acknowledge already in u_sync_ack
  // still arrives and can give reg_ack at the first or second edge after it. From the edge at which the notice is
  // taken in until it has been returned, u_sync_ack is ignored; a transfer whose reg_ack came in the three cycles
  // before that edge runs again, because the reset may have wiped it.
  assign notice_event = notice_seen && !notice_taken;
  assign ack_valid = ack_seen && !notice_seen && !notice_taken;
  assign ack_recent = reg_ack || ack_age[0] || ack_age[1];

  assign start = !req_level && reg_req && !ack_seen && !reg_ack && !ack_age[0] && !notice_event;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
      ack_age <= 2'b00;
      replay <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      ack_age <= {ack_age[0], reg_ack};
      if (notice_event) begin
        if (ack_recent) begin
          req_level <= 1'b1;
          replay <= 1'b1;
        end
      end else if (start) begin
        req_level <= 1'b1;
      end else if (req_level && ack_valid) begin
        req_level <= 1'b0;
        replay <= 1'b0;
        reg_ack <= !replay;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (start) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr[15:2];
      hold_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (req_level && ack_valid && !replay) begin
      reg_rdata <= hold_rdata;
    end
  end

  // CORE SIDE
  sync_2ff u_sync_req (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_level),
    .q(req_seen)
  );

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ABANDON,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic accept;

  assign accept = core_state == CORE_IDLE && req_seen && !reset_notice && !taken_seen;

  // Every core reset raises the notice, and no transfer is taken until the register side has returned it
  sync_2ff u_sync_taken (
    .clk(clk),
    .rst_n(rst_n),
    .d(notice_taken),
    .q(taken_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_notice <= 1'b1;
    end else if (taken_seen) begin
      reset_notice <= 1'b0;
    end
  end

  // A request level that falls during an operation means the register side was reset. The operation
  // completes without an acknowledge, so a new request is later taken fresh from the holding registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      ack_level <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      op_valid <= accept;
      case (core_state)
        CORE_IDLE: begin
          if (accept) begin
            core_state <= CORE_BUSY;
          end
        end

        CORE_BUSY: begin
          if (op_done && req_seen) begin
            core_state <= CORE_ACK;
            ack_level <= 1'b1;
          end else if (op_done) begin
            core_state <= CORE_IDLE;
          end else if (!req_seen) begin
            core_state <= CORE_ABANDON;
          end
        end

        CORE_ABANDON: begin
          if (op_done) begin
            core_state <= CORE_IDLE;
          end
        end

        default: begin
          if (!req_seen) begin
            core_state <= CORE_IDLE;
            ack_level <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      op_write <= hold_write;
      op_addr <= hold_addr;
      op_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_BUSY && op_done) begin
      hold_rdata <= op_rdata;
    end
  end

endmodule
