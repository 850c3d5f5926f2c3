// MTU and rewrite profiles held in clock-gated flops.
module profile_table
  import eir_pkg::*;
#(
  parameter int PROFILE_DEPTH = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // MAINTENANCE
  input  logic write_enable,
  input  logic [PROFILE_INDEX_BITS-1:0] write_index,
  input  logic [PROFILE_BITS-1:0] write_data,
  input  logic [PROFILE_INDEX_BITS-1:0] read_index,
  output logic [PROFILE_BITS:0] read_data,   // {valid, profile}, zero when not valid

  // LOOKUP
  input  logic [PROFILE_INDEX_BITS-1:0] lookup_index,
  output logic [13:0] lookup_mtu,
  output logic [13:0] lookup_rewrite
);

  localparam int INDEXES = 1 << PROFILE_INDEX_BITS;

  // Nets, because every entry drives its own bits from its own gated clock.
  wire [INDEXES-1:0] entry_valid;
  wire [INDEXES-1:0][PROFILE_BITS-1:0] entry_profile;

  // ENTRIES
  // The gate also opens during reset, so that the valid bit clears. An index at or above the
  // depth has no entry and reads as not valid.
  for (genvar k = 0; k < INDEXES; k++) begin : g_entry
    if (k < PROFILE_DEPTH) begin : g_present
      logic gate_enable;
      logic gated_clock;
      logic valid;
      logic [PROFILE_BITS-1:0] profile;

      assign gate_enable = !rst_n || (write_enable && write_index == k);

      clock_gate u_clock_gate (
        .clock(clk),
        .enable(gate_enable),
        .test_enable(scan_en),
        .gated_clock(gated_clock)
      );

      always_ff @(posedge gated_clock) begin
        if (!rst_n) begin
          valid <= 1'b0;
        end else begin
          valid <= 1'b1;
        end
      end

      always_ff @(posedge gated_clock) begin
        profile <= write_data;
      end

      assign entry_valid[k] = valid;
      assign entry_profile[k] = profile;
    end else begin : g_absent
      assign entry_valid[k] = 1'b0;
      assign entry_profile[k] = '0;
    end
  end

  // LOOKUP READ
  logic [PROFILE_BITS-1:0] lookup_profile;

  assign lookup_profile = entry_valid[lookup_index] ? entry_profile[lookup_index] : {DEFAULT_MTU, DEFAULT_REWRITE};
  assign lookup_mtu = lookup_profile[27:14];
  assign lookup_rewrite = lookup_profile[13:0];

  // MAINTENANCE READ
  assign read_data = entry_valid[read_index] ? {1'b1, entry_profile[read_index]} : '0;

endmodule
