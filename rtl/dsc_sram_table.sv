// ============================================================================
// dsc_sram_table.sv
// Kernel table, single-port 64x64 SRAM wrapper
// ============================================================================

module dsc_sram_table (
  input  logic        clk,
  input  logic        mbist_mode,

  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [5:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_din
);

  logic men;

  // No reset gates the enables. Each enable, the address and the write data
  // come from registers without an asynchronous reset, through the kernel
  // table's port selection, so they change only after a clock edge and never
  // inside the macro's setup and hold.
  assign men = write_enable | read_enable;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (mbist_mode),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
