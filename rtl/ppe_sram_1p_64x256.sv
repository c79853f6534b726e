// Single-port 64x256 memory behind the kit's fakeram

module ppe_sram_1p_64x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_en,
  input  logic [5:0]   addr,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_64x256 u_macro (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write_en),
    .addr_in(addr),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
