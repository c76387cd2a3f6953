// ============================================================================
// dsc_partition.sv
// Beam partition: four banks, packing, interpolation, BIST compare
// ============================================================================

module dsc_partition
  import dsc_pkg::*;
(
  input  logic        pix_clk,
  input  logic        acq_clk,
  input  logic        pix_rst_n,
  input  logic        acq_rst_n,
  input  logic        scan_enable,
  input  logic        test_mode,
  input  logic        mbist_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        req_valid,
  input  logic [39:0] req_addr,
  input  logic [3:0]  req_half,
  input  logic [63:0] req_range_coef,
  input  logic [15:0] req_lateral_coef,

  input  logic        wr_valid,
  input  logic [15:0] wr_data,
  input  logic [4:0]  wr_beam,
  input  logic [7:0]  wr_range,

  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [9:0]  bist_addr,
  input  logic        bist_checker,
  input  logic        bist_invert,
  output logic [3:0]  bist_fail,

  output logic        partial_valid,
  output logic [22:0] partial_data
);

  // A suffix _eN names a register loaded at pipeline edge N, where edge 0 is
  // the request register in front of the partition.
  logic                                  pix_reset_n;
  logic                                  acq_reset_n;
  logic                                  test_enable;
  logic                                  bist_clk;

  logic                                  req_valid_e1;
  logic                                  read_enable_e1;
  logic [BANKS-1:0][BANK_ADDR_WIDTH-1:0] req_addr_e1;
  logic [BANKS-1:0]                      req_half_e1;
  logic [BANKS-1:0][COEF_WIDTH-1:0]      req_range_coef_e1;
  logic [COEF_WIDTH-1:0]                 req_lateral_coef_e1;

  logic                                  wr_valid_e1;
  logic [SAMPLE_WIDTH-1:0]               wr_data_e1;
  logic [4:0]                            wr_beam_e1;
  logic [7:0]                            wr_range_e1;

  logic                                  bist_write_e1;
  logic                                  bist_read_e1;
  logic [BANK_ADDR_WIDTH-1:0]            bist_addr_e1;
  logic                                  bist_checker_e1;
  logic                                  bist_invert_e1;
  logic [BANK_DATA_WIDTH-1:0]            bist_pattern_e1;

  logic [BANKS-1:0]                      bank_write_enable;
  logic [BANKS-1:0][BANK_ADDR_WIDTH-1:0] bank_write_addr;
  logic [BANKS-1:0][BANK_DATA_WIDTH-1:0] bank_write_data;
  logic [BANKS-1:0][BANK_DATA_WIDTH-1:0] bank_read_data;
  logic [BANKS-1:0][BANK_DATA_WIDTH-1:0] read_word_e3;
  logic [BANKS-1:0]                      collision_match_e3;
  logic [BANKS-1:0][BANK_DATA_WIDTH-1:0] collision_word_e3;

  logic                                  valid_e6;
  logic [RANGE_SUM_WIDTH-1:0]            range_sum_e6;
  logic [COEF_WIDTH-1:0]                 lateral_coef_e6;

  logic [3:0]                            unused_scan_in;

  // --------------------------------------------------------------------------
  // Reset registers, test enable, scan
  // --------------------------------------------------------------------------

  dsc_reset_sync #(
    .STAGES (1)
  ) u_pix_reset (
    .clk       (pix_clk),
    .rst_n_in  (pix_rst_n),
    .test_mode (test_mode),
    .rst_n_out (pix_reset_n)
  );

  dsc_reset_sync #(
    .STAGES (1)
  ) u_acq_reset (
    .clk       (acq_clk),
    .rst_n_in  (acq_rst_n),
    .test_mode (test_mode),
    .rst_n_out (acq_reset_n)
  );

  assign test_enable = test_mode | scan_enable;

  // Chains are stitched after synthesis.
  assign scan_out       = '0;
  assign unused_scan_in = scan_in;

  // --------------------------------------------------------------------------
  // Partition input registers
  // --------------------------------------------------------------------------

  // The bank read enable and addresses have no asynchronous reset, so a
  // pixel reset ends a read only at a clock edge. The pipeline takes its
  // valid from a copy that the reset clears.
  always_ff @(posedge pix_clk) begin
    read_enable_e1 <= req_valid;
    req_addr_e1    <= req_addr;
  end

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      req_valid_e1        <= 1'b0;
      req_half_e1         <= '0;
      req_range_coef_e1   <= '0;
      req_lateral_coef_e1 <= '0;
    end else begin
      req_valid_e1        <= req_valid;
      req_half_e1         <= req_half;
      req_range_coef_e1   <= req_range_coef;
      req_lateral_coef_e1 <= req_lateral_coef;
    end
  end

  always_ff @(posedge acq_clk or negedge acq_reset_n) begin
    if (!acq_reset_n) begin
      wr_valid_e1 <= 1'b0;
      wr_data_e1  <= '0;
      wr_beam_e1  <= '0;
      wr_range_e1 <= '0;
    end else begin
      wr_valid_e1 <= wr_valid;
      wr_data_e1  <= wr_data;
      wr_beam_e1  <= wr_beam;
      wr_range_e1 <= wr_range;
    end
  end

  // The BIST registers and compare run only in BIST mode. mbist_mode is
  // static, so it can gate their clock directly. The gate also opens in
  // reset, because the BIST registers drive the bank pins and have no
  // asynchronous reset: they load the controller's cleared operation there.
  logic bist_clock_enable;

  assign bist_clock_enable = mbist_mode || !pix_reset_n;

  dsc_clock_gate u_bist_gate (
    .clk         (pix_clk),
    .enable      (bist_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (bist_clk)
  );

  always_ff @(posedge bist_clk) begin
    bist_write_e1   <= bist_write;
    bist_read_e1    <= bist_read;
    bist_addr_e1    <= bist_addr;
    bist_checker_e1 <= bist_checker;
    bist_invert_e1  <= bist_invert;
  end

  // --------------------------------------------------------------------------
  // Packing and bank writes
  // --------------------------------------------------------------------------

  dsc_pack u_pack (
    .acq_clk            (acq_clk),
    .acq_rst_n          (acq_reset_n),
    .test_enable        (test_enable),
    .wr_valid_e1        (wr_valid_e1),
    .wr_data_e1         (wr_data_e1),
    .wr_beam_e1         (wr_beam_e1),
    .wr_range_e1        (wr_range_e1),
    .bank_write_enable  (bank_write_enable),
    .bank_write_addr    (bank_write_addr),
    .bank_write_data    (bank_write_data),
    .pix_clk            (pix_clk),
    .pix_rst_n          (pix_reset_n),
    .read_addr_e1       (req_addr_e1),
    .collision_match_e3 (collision_match_e3),
    .collision_word_e3  (collision_word_e3)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  dsc_sram_bank u_bank0 (
    .write_clk    (acq_clk),
    .write_enable (bank_write_enable[0]),
    .write_addr   (bank_write_addr[0]),
    .write_data   (bank_write_data[0]),
    .read_clk     (pix_clk),
    .read_enable  (read_enable_e1),
    .read_addr    (req_addr_e1[0]),
    .read_data    (bank_read_data[0]),
    .mbist_mode   (mbist_mode),
    .bist_write   (bist_write_e1),
    .bist_read    (bist_read_e1),
    .bist_addr    (bist_addr_e1),
    .bist_din     (bist_pattern_e1)
  );

  dsc_sram_bank u_bank1 (
    .write_clk    (acq_clk),
    .write_enable (bank_write_enable[1]),
    .write_addr   (bank_write_addr[1]),
    .write_data   (bank_write_data[1]),
    .read_clk     (pix_clk),
    .read_enable  (read_enable_e1),
    .read_addr    (req_addr_e1[1]),
    .read_data    (bank_read_data[1]),
    .mbist_mode   (mbist_mode),
    .bist_write   (bist_write_e1),
    .bist_read    (bist_read_e1),
    .bist_addr    (bist_addr_e1),
    .bist_din     (bist_pattern_e1)
  );

  dsc_sram_bank u_bank2 (
    .write_clk    (acq_clk),
    .write_enable (bank_write_enable[2]),
    .write_addr   (bank_write_addr[2]),
    .write_data   (bank_write_data[2]),
    .read_clk     (pix_clk),
    .read_enable  (read_enable_e1),
    .read_addr    (req_addr_e1[2]),
    .read_data    (bank_read_data[2]),
    .mbist_mode   (mbist_mode),
    .bist_write   (bist_write_e1),
    .bist_read    (bist_read_e1),
    .bist_addr    (bist_addr_e1),
    .bist_din     (bist_pattern_e1)
  );

  dsc_sram_bank u_bank3 (
    .write_clk    (acq_clk),
    .write_enable (bank_write_enable[3]),
    .write_addr   (bank_write_addr[3]),
    .write_data   (bank_write_data[3]),
    .read_clk     (pix_clk),
    .read_enable  (read_enable_e1),
    .read_addr    (req_addr_e1[3]),
    .read_data    (bank_read_data[3]),
    .mbist_mode   (mbist_mode),
    .bist_write   (bist_write_e1),
    .bist_read    (bist_read_e1),
    .bist_addr    (bist_addr_e1),
    .bist_din     (bist_pattern_e1)
  );

  // --------------------------------------------------------------------------
  // Read data capture
  // --------------------------------------------------------------------------

  // These flops take the macro outputs with nothing in between, because the
  // bank access time leaves little of the cycle. Function and BIST share them.
  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      read_word_e3 <= '0;
    end else begin
      read_word_e3 <= bank_read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Interpolation
  // --------------------------------------------------------------------------

  dsc_range_interp u_range_interp (
    .clk                (pix_clk),
    .rst_n              (pix_reset_n),
    .valid_e1           (req_valid_e1),
    .half_e1            (req_half_e1),
    .range_coef_e1      (req_range_coef_e1),
    .lateral_coef_e1    (req_lateral_coef_e1),
    .read_word_e3       (read_word_e3),
    .collision_match_e3 (collision_match_e3),
    .collision_word_e3  (collision_word_e3),
    .valid_e6           (valid_e6),
    .range_sum_e6       (range_sum_e6),
    .lateral_coef_e6    (lateral_coef_e6)
  );

  dsc_lateral u_lateral (
    .clk             (pix_clk),
    .rst_n           (pix_reset_n),
    .valid_e6        (valid_e6),
    .range_sum_e6    (range_sum_e6),
    .lateral_coef_e6 (lateral_coef_e6),
    .partial_valid   (partial_valid),
    .partial_data    (partial_data)
  );

  // --------------------------------------------------------------------------
  // BIST compare
  // --------------------------------------------------------------------------

  dsc_bist_compare u_bist_compare (
    .clk              (bist_clk),
    .rst_n            (pix_reset_n),
    .bist_read_e1     (bist_read_e1),
    .bist_addr_lsb_e1 (bist_addr_e1[0]),
    .bist_checker_e1  (bist_checker_e1),
    .bist_invert_e1   (bist_invert_e1),
    .write_pattern_e1 (bist_pattern_e1),
    .read_word_e3     (read_word_e3),
    .bist_fail        (bist_fail)
  );

endmodule
