// Control and status registers of the resolver behind the register port.
module control_regs
  import eir_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // REGISTER OPERATION
  input  logic op_valid,
  input  logic op_write,
  input  logic [15:2] op_addr,
  input  logic [31:0] op_wdata,
  output logic op_done,
  output logic [31:0] op_rdata,

  // ENGINE
  output logic engine_start,
  output logic [2:0] engine_op,
  output logic [2:0] engine_pipe,
  output logic [33:0] engine_key,
  output logic [29:0] engine_data,
  input  logic engine_busy,
  input  logic [3:0] engine_code,
  input  logic [4:0] engine_moves,
  input  logic engine_stashed,
  input  logic [29:0] engine_result,

  // BIST
  output logic bist_start,
  input  logic bist_running,
  input  logic bist_done,
  input  logic [31:0] bist_fail,

  // COUNTED EVENTS
  input  logic [7:0] lookup_pulse,
  input  logic [7:0] hit_pulse,
  input  logic [7:0] drop_pulse,

  // MAINTENANCE SOURCE
  output logic src_valid,
  input  logic src_ready,
  output mnt_cmd_t src_cmd,
  input  logic rsp_valid,
  input  logic [28:0] rsp_profile          // {valid, profile} of a profile read beat
);

  // ADDRESS DECODE
  localparam logic [13:0] WORD_ID = 14'h0000;
  localparam logic [13:0] WORD_LOOKUP_EN = 14'h0001;
  localparam logic [13:0] WORD_ERROR = 14'h0002;
  localparam logic [13:0] WORD_ENG_KEY_LO = 14'h0004;
  localparam logic [13:0] WORD_ENG_KEY_HI = 14'h0005;
  localparam logic [13:0] WORD_ENG_DATA = 14'h0006;
  localparam logic [13:0] WORD_ENG_CMD = 14'h0007;
  localparam logic [13:0] WORD_ENG_STATUS = 14'h0008;
  localparam logic [13:0] WORD_ENG_RESULT = 14'h0009;
  localparam logic [13:0] WORD_BIST_CTRL = 14'h000C;
  localparam logic [13:0] WORD_BIST_STATUS = 14'h000D;
  localparam logic [13:0] WORD_BIST_FAIL = 14'h000E;
  localparam logic [31:0] ID_VALUE = 32'hCA7E_0001;

  // OPERATION REGISTER
  // The bridge stands at the west end of the band, so its operation is registered here before any decode.
  logic operation_valid;
  logic operation_write;
  logic [15:2] operation_addr;
  logic [31:0] operation_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation_valid <= 1'b0;
    end else begin
      operation_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      operation_write <= op_write;
      operation_addr <= op_addr;
      operation_wdata <= op_wdata;
    end
  end

  logic [13:0] word;
  logic [7:0] enable_value;
  logic counter_space;
  logic profile_space;
  logic [2:0] pipe;

  assign word = operation_addr[15:2];
  assign enable_value = operation_wdata[7:0];
  assign counter_space = operation_addr[15:7] == 9'h002;     // 0x0100 to 0x017F
  assign profile_space = operation_addr[15:11] == 5'h02;     // 0x1000 to 0x17FF
  assign pipe = counter_space ? operation_addr[6:4] : operation_addr[10:8];

  // COUNTERS
  logic [7:0][31:0] lookup_count;
  logic [7:0][31:0] hit_count;
  logic [7:0][31:0] drop_count;
  logic [7:0] lookup_event;                 // pulses from the pair regions, registered before the adders
  logic [7:0] hit_event;
  logic [7:0] drop_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_event <= '0;
      hit_event <= '0;
      drop_event <= '0;
    end else begin
      lookup_event <= lookup_pulse;
      hit_event <= hit_pulse;
      drop_event <= drop_pulse;
    end
  end

  // The 768 counter flops take their reset from a local register, a cycle after the rest. No event can reach them
  // in that cycle, because requests are ignored for the first cycles after reset.
  logic counter_rst_n;

  always_ff @(posedge clk) begin
    counter_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!counter_rst_n) begin
      lookup_count <= '0;
      hit_count <= '0;
      drop_count <= '0;
    end else begin
      for (int k = 0; k < PIPES; k++) begin
        lookup_count[k] <= lookup_count[k] + 32'(lookup_event[k]);
        hit_count[k] <= hit_count[k] + 32'(hit_event[k]);
        drop_count[k] <= drop_count[k] + 32'(drop_event[k]);
      end
    end
  end

  // REGISTERS
  logic [7:0] lookup_enable;
  logic [2:0] error;
  logic [31:0] key_low;
  logic [1:0] key_high;
  logic [29:0] entry_data;

  assign engine_key = {key_high, key_low};
  assign engine_data = entry_data;

  // COUNTER READ
  // The counters spread along the band, so their multiplexer gets a cycle of its own after a registered select.
  // Every operation therefore starts two cycles after it is registered (operation_go).
  logic operation_pending;
  logic operation_go;
  logic [7:0][2:0] counter_select;
  logic [31:0] counter_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation_pending <= 1'b0;
      operation_go <= 1'b0;
    end else begin
      operation_pending <= operation_valid;
      operation_go <= operation_pending;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PIPES; k++) begin
      for (int field = 0; field < 3; field++) begin
        counter_select[k][field] <= counter_space && pipe == 3'(k) && operation_addr[3:2] == 2'(field);
      end
    end
  end

  logic [31:0] counter_next;

  always_comb begin
    counter_next = '0;
    for (int k = 0; k < PIPES; k++) begin
      counter_next = counter_next | ({32{counter_select[k][0]}} & lookup_count[k]);
      counter_next = counter_next | ({32{counter_select[k][1]}} & hit_count[k]);
      counter_next = counter_next | ({32{counter_select[k][2]}} & drop_count[k]);
    end
  end

  always_ff @(posedge clk) begin
    counter_value <= counter_next;
  end

  // READ MULTIPLEXER
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (counter_space) begin
      read_value = counter_value;
    end else begin
      case (word)
        WORD_ID: read_value = ID_VALUE;
        WORD_LOOKUP_EN: read_value = {24'd0, lookup_enable};
        WORD_ERROR: read_value = {29'd0, error};
        WORD_ENG_KEY_LO: read_value = key_low;
        WORD_ENG_KEY_HI: read_value = {30'd0, key_high};
        WORD_ENG_DATA: read_value = {2'd0, entry_data};
        WORD_ENG_STATUS: read_value = {18'd0, engine_stashed, engine_moves, engine_code, 3'd0, engine_busy};
        WORD_ENG_RESULT: read_value = {2'd0, engine_result};
        WORD_BIST_STATUS: read_value = {29'd0, bist_done && bist_fail == '0, bist_done, bist_running};
        WORD_BIST_FAIL: read_value = bist_fail;
        default: read_value = '0;
      endcase
    end
  end

  // OPERATION SEQUENCE
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ENABLE,
    STATE_PROFILE,
    STATE_PROFILE_ISSUE,
    STATE_PROFILE_WAIT
  } state_t;

  state_t state;
  logic [7:0] enable_pending;
  logic [2:0] enable_pipe;
  logic engine_op_known;
  logic bist_start_allowed;
  logic accepted;

  always_comb begin
    enable_pipe = 3'd0;
    for (int k = PIPES - 1; k >= 0; k--) begin
      if (enable_pending[k]) begin
        enable_pipe = 3'(k);
      end
    end
  end

  assign engine_op_known = operation_wdata[2:0] >= 3'd1 && operation_wdata[2:0] <= 3'd5;
  assign bist_start_allowed = !bist_running && !engine_busy && lookup_enable == 8'd0;
  assign accepted = src_valid && src_ready;

  // The issuer's holding register is empty again (src_ready) once a taken command has been issued, and only then
  // is a profile or enable write acknowledged or the next enable command offered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      op_done <= 1'b0;
      engine_start <= 1'b0;
      bist_start <= 1'b0;
      src_valid <= 1'b0;
      lookup_enable <= '0;
      error <= '0;
      key_low <= '0;
      key_high <= '0;
      entry_data <= '0;
    end else begin
      op_done <= 1'b0;
      engine_start <= 1'b0;
      bist_start <= 1'b0;
      if (accepted) begin
        src_valid <= 1'b0;
      end

      case (state)
        STATE_IDLE: begin
          if (operation_go && profile_space) begin
            src_valid <= 1'b1;
            state <= STATE_PROFILE;
          end else if (operation_go && operation_write && word == WORD_LOOKUP_EN && !bist_running) begin
            state <= STATE_ENABLE;
          end else if (operation_go) begin
            op_done <= 1'b1;
          end

          if (operation_go && operation_write && !profile_space) begin
            case (word)
              WORD_LOOKUP_EN: begin
                if (bist_running) begin
                  error[0] <= 1'b1;
                end
              end
              WORD_ERROR: error <= error & ~operation_wdata[2:0];
              WORD_ENG_KEY_LO: key_low <= operation_wdata;
              WORD_ENG_KEY_HI: key_high <= operation_wdata[1:0];
              WORD_ENG_DATA: entry_data <= operation_wdata[29:0];
              WORD_ENG_CMD: begin
                if (engine_op_known && (engine_busy || bist_running)) begin
                  error[1] <= 1'b1;
                end else if (engine_op_known) begin
                  engine_start <= 1'b1;
                end
              end
              WORD_BIST_CTRL: begin
                if (operation_wdata[0] && bist_start_allowed) begin
                  bist_start <= 1'b1;
                end else if (operation_wdata[0]) begin
                  error[2] <= 1'b1;
                end
              end
              default: begin
              end
            endcase
          end
        end

        // One OP_ENABLE_WRITE per pipe whose bit changes, lowest pipe first.
        STATE_ENABLE: begin
          if (accepted) begin
            lookup_enable[src_cmd.partition] <= src_cmd.data[0];
          end
          if (!src_valid && src_ready && enable_pending != 8'd0) begin
            src_valid <= 1'b1;
          end else if (!src_valid && src_ready) begin
            op_done <= 1'b1;
            state <= STATE_IDLE;
          end
        end

        STATE_PROFILE: begin
          if (accepted) begin
            state <= STATE_PROFILE_ISSUE;
          end
        end

        STATE_PROFILE_ISSUE: begin
          if (src_ready && operation_write) begin
            op_done <= 1'b1;
            state <= STATE_IDLE;
          end else if (src_ready) begin
            state <= STATE_PROFILE_WAIT;
          end
        end

        STATE_PROFILE_WAIT: begin
          if (rsp_valid) begin
            op_done <= 1'b1;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // OPERATION DATA
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && operation_go) begin
      enable_pending <= enable_value ^ lookup_enable;
    end else if (state == STATE_ENABLE && !src_valid && src_ready) begin
      enable_pending[enable_pipe] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && operation_go && word == WORD_ENG_CMD) begin
      engine_op <= operation_wdata[2:0];
      engine_pipe <= operation_wdata[10:8];
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && operation_go) begin
      op_rdata <= operation_write ? 32'd0 : read_value;
    end else if (state == STATE_PROFILE_WAIT && rsp_valid) begin
      op_rdata <= {rsp_profile[28], 3'd0, rsp_profile[27:0]};
    end
  end

  // MAINTENANCE COMMAND
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE) begin
      src_cmd <= '0;
      src_cmd.partition <= operation_addr[10:8];
      src_cmd.op <= operation_write ? OP_PROFILE_WRITE : OP_PROFILE_READ;
      src_cmd.bucket <= {2'd0, operation_addr[7:2]};
      src_cmd.data[27:0] <= operation_wdata[27:0];
    end else if (state == STATE_ENABLE && !src_valid && src_ready) begin
      src_cmd <= '0;
      src_cmd.partition <= enable_pipe;
      src_cmd.op <= OP_ENABLE_WRITE;
      src_cmd.data[0] <= enable_value[enable_pipe];
    end
  end

endmodule
