// March C- memory test of all 32 bucket SRAMs through broadcast maintenance commands.
module bist_controller
  import eir_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic running,
  output logic done,
  output logic [31:0] fail,
  output logic walk_block,
  input  logic walk_quiet,
  input  logic engine_busy,
  output logic src_valid,
  input  logic src_ready,
  output mnt_cmd_t src_cmd,
  input  logic [7:0] src_credit,
  input  logic rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] rsp_tag,              // last flag only
  input  logic [127:0] rsp_data            // fail bits in [3:0]
  /* verilator lint_on UNUSEDSIGNAL */
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_QUIET,
    STATE_CLEAR,
    STATE_MARCH,
    STATE_STASH,
    STATE_STATUS,
    STATE_FINISH
  } state_t;

  state_t state;
  logic [2:0] element;                     // march element 0 to 5
  logic [7:0] address;
  logic write_phase;
  logic [2:0] status_index;
  logic status_wait;
  logic [7:0][2:0] outstanding;

  // MARCH ELEMENTS
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic descending;
  logic data_one;
  logic last_address;
  logic element_last_step;

  assign descending = element == 3'd3 || element == 3'd4;
  assign data_one = write_phase ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign last_address = descending ? address == 8'd0 : address == 8'd255;
  assign element_last_step = write_phase || element == 3'd5;

  // COMMAND
  // The command is registered from the state of the cycle before. A taken command clears src_valid for one
  // cycle, in which the new state is decoded, so the register never offers a stale command.
  mnt_cmd_t command;
  logic command_valid;

  always_comb begin
    command = '0;
    command.broadcast = 1'b1;
    command.way = 4'b1111;
    command_valid = 1'b0;
    case (state)
      STATE_CLEAR: begin
        command_valid = 1'b1;
        command.op = OP_BIST_CLEAR;
      end
      STATE_MARCH: begin
        command_valid = 1'b1;
        command.op = write_phase ? OP_BUCKET_WRITE : OP_BIST_READ;
        command.bucket = address;
        command.data = {128{data_one}};
      end
      STATE_STASH: begin
        command_valid = 1'b1;
        command.op = OP_STASH_CLEAR;
      end
      STATE_STATUS: begin
        command_valid = !status_wait;
        command.op = OP_BIST_STATUS;
        command.broadcast = 1'b0;
        command.partition = status_index;
      end
      default: begin
      end
    endcase
  end

  // SEQUENCE
  logic accepted;
  logic status_beat;

  assign accepted = src_valid && src_ready;
  assign status_beat = rsp_valid && rsp_tag[2] && status_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_valid <= 1'b0;
    end else begin
      src_valid <= command_valid && !accepted;
    end
  end

  always_ff @(posedge clk) begin
    src_cmd <= command;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      running <= 1'b0;
      done <= 1'b0;
      walk_block <= 1'b0;
      status_wait <= 1'b0;
      fail <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_QUIET;
            running <= 1'b1;
            done <= 1'b0;
            walk_block <= 1'b1;
            fail <= '0;
          end
        end

        STATE_QUIET: begin
          if (walk_quiet && !engine_busy) begin
            state <= STATE_CLEAR;
          end
        end

        STATE_CLEAR: begin
          if (accepted) begin
            state <= STATE_MARCH;
          end
        end

        STATE_MARCH: begin
          if (accepted && element_last_step && last_address && element == 3'd5) begin
            state <= STATE_STASH;
          end
        end

        STATE_STASH: begin
          if (accepted) begin
            state <= STATE_STATUS;
          end
        end

        STATE_STATUS: begin
          if (accepted) begin
            status_wait <= 1'b1;
          end
          if (status_beat) begin
            status_wait <= 1'b0;
            for (int k = 0; k < PIPES; k++) begin
              if (status_index == 3'(k)) begin
                fail[4*k +: 4] <= rsp_data[3:0];
              end
            end
            if (status_index == 3'd7) begin
              state <= STATE_FINISH;
            end
          end
        end

        STATE_FINISH: begin
          if (outstanding == '0) begin
            state <= STATE_IDLE;
            running <= 1'b0;
            done <= 1'b1;
            walk_block <= 1'b0;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // MARCH POSITION
  always_ff @(posedge clk) begin
    if (state == STATE_CLEAR) begin
      element <= 3'd0;
      address <= 8'd0;
      write_phase <= 1'b1;
    end else if (state == STATE_MARCH && accepted) begin
      if (!element_last_step) begin
        write_phase <= 1'b1;
      end else if (!last_address) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
        write_phase <= element == 3'd0;
      end else begin
        element <= element + 3'd1;
        address <= element == 3'd2 || element == 3'd3 ? 8'd255 : 8'd0;
        write_phase <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_STASH) begin
      status_index <= 3'd0;
    end else if (status_beat) begin
      status_index <= status_index + 3'd1;
    end
  end

  // OUTSTANDING COMMANDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      for (int k = 0; k < PIPES; k++) begin
        outstanding[k] <= outstanding[k] + 3'(accepted && (src_cmd.broadcast || src_cmd.partition == 3'(k))) - 3'(src_credit[k]);
      end
    end
  end

endmodule
