// ============================================================================
// dsc_sram_bank.sv
// Beam bank, two-port 1024x32 SRAM wrapper
// ============================================================================

module dsc_sram_bank (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [9:0]  write_addr,
  input  logic [31:0] write_data,

  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [9:0]  read_addr,
  output logic [31:0] read_data,

  input  logic        mbist_mode,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [9:0]  bist_addr,
  input  logic [31:0] bist_din
);

  logic [31:0] unused_write_port_data;

  // No reset gates the enables. Each comes from a register without an
  // asynchronous reset, so it changes only after its port's clock edge and
  // never inside the macro's setup and hold. Both BIST ports run on read_clk.

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (write_clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_write_port_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (read_clk),
    .A_BIST_EN   (mbist_mode),
    .A_BIST_MEN  (bist_write),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (read_clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (read_clk),
    .B_BIST_EN   (mbist_mode),
    .B_BIST_MEN  (bist_read),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_read),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
