// One way of the hash table with its port choice and BIST comparator.
module bucket_ram (
  input  logic clk,
  input  logic test_mode,

  // LOOKUP PORT
  input  logic lookup_read,
  input  logic [7:0] lookup_address,

  // MAINTENANCE PORT
  input  logic maintenance_access,
  input  logic maintenance_write,
  input  logic [7:0] maintenance_address,
  input  logic [127:0] maintenance_data,      // write word, or expected word of a BIST read

  output logic [127:0] read_data,
  output logic mismatch
);

  logic chip_enable;
  logic write_enable;
  logic [7:0] address;

  // PORT CHOICE
  assign chip_enable = (lookup_read || maintenance_access) && !test_mode;
  assign write_enable = maintenance_access && maintenance_write;
  assign address = maintenance_access ? maintenance_address : lookup_address;

  fakeram_256x128 u_sram (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(maintenance_data),
    .clk(clk),
    .ce_in(chip_enable)
  );

  // BIST COMPARE
  assign mismatch = read_data != maintenance_data;

  // CHECKS
  always_ff @(posedge clk) begin
    assert (!(lookup_read && maintenance_access));
  end

endmodule
