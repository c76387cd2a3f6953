// ============================================================================
// dsc_pack.sv
// Sample packing, bank writes and read collision interlock
// ============================================================================

module dsc_pack
  import dsc_pkg::*;
(
  input  logic                                  acq_clk,
  input  logic                                  acq_rst_n,
  input  logic                                  test_enable,
  input  logic                                  wr_valid_e1,
  input  logic [SAMPLE_WIDTH-1:0]               wr_data_e1,
  input  logic [4:0]                            wr_beam_e1,
  input  logic [7:0]                            wr_range_e1,
  output logic [BANKS-1:0]                      bank_write_enable,
  output logic [BANKS-1:0][BANK_ADDR_WIDTH-1:0] bank_write_addr,
  output logic [BANKS-1:0][BANK_DATA_WIDTH-1:0] bank_write_data,

  input  logic                                  pix_clk,
  input  logic                                  pix_rst_n,
  input  logic [BANKS-1:0][BANK_ADDR_WIDTH-1:0] read_addr_e1,
  output logic [BANKS-1:0]                      collision_match_e3,
  output logic [BANKS-1:0][BANK_DATA_WIDTH-1:0] collision_word_e3
);

  // Write sequence steps, counted from the write register load
  localparam logic [2:0] STEP_IDLE  = 3'd0;
  localparam logic [2:0] STEP_LOAD  = 3'd1;
  localparam logic [2:0] STEP_WRITE = 3'd3;
  localparam logic [2:0] STEP_LAST  = 3'd5;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    logic                       bank_select;
    logic                       hold_load;
    logic                       word_load;
    logic                       hold_clk;
    logic                       word_clk;
    logic [SAMPLE_WIDTH-1:0]    holding;
    logic [BANK_ADDR_WIDTH-1:0] write_addr;
    logic [BANK_DATA_WIDTH-1:0] write_data;
    logic [2:0]                 step;
    logic [2:0]                 step_next;
    logic                       write_flag;
    logic                       write_strobe;
    logic                       flag_sync;
    logic                       match_e2;
    logic [BANK_DATA_WIDTH-1:0] copy_e2;

    // ------------------------------------------------------------------------
    // Holding and write registers (acq_clk)
    // ------------------------------------------------------------------------

    assign bank_select = wr_valid_e1 && (wr_range_e1[1:0] == 2'(bank));
    assign hold_load   = bank_select && !wr_range_e1[2];
    assign word_load   = bank_select && wr_range_e1[2];

    dsc_clock_gate u_hold_gate (
      .clk         (acq_clk),
      .enable      (hold_load),
      .test_enable (test_enable),
      .gated_clk   (hold_clk)
    );

    dsc_clock_gate u_word_gate (
      .clk         (acq_clk),
      .enable      (word_load),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge hold_clk or negedge acq_rst_n) begin
      if (!acq_rst_n) begin
        holding <= '0;
      end else begin
        holding <= wr_data_e1;
      end
    end

    // The write register has no reset. An acquisition reset then cannot
    // change a word that the pixel side may be copying.
    always_ff @(posedge word_clk) begin
      write_addr <= {wr_beam_e1, wr_range_e1[7:3]};
      write_data <= {wr_data_e1, holding};
    end

    // ------------------------------------------------------------------------
    // Write sequence (acq_clk)
    // ------------------------------------------------------------------------

    always_comb begin
      if (word_load) begin
        step_next = STEP_LOAD;
      end else if (step == STEP_LAST) begin
        step_next = STEP_IDLE;
      end else if (step != STEP_IDLE) begin
        step_next = step + 3'd1;
      end else begin
        step_next = STEP_IDLE;
      end
    end

    // The strobe rises two edges after the load, so the write lands on the
    // third, after the flag has crossed into pix_clk. The flag drops two
    // edges after the write.
    always_ff @(posedge acq_clk or negedge acq_rst_n) begin
      if (!acq_rst_n) begin
        step       <= STEP_IDLE;
        write_flag <= 1'b0;
      end else begin
        step       <= step_next;
        write_flag <= (step_next != STEP_IDLE);
      end
    end

    // The strobe is the bank's write enable and has no asynchronous reset,
    // so an acquisition reset never moves it between clock edges. A write
    // that it has started is carried out whole, and the idle step clears it
    // on the next edge.
    always_ff @(posedge acq_clk) begin
      write_strobe <= (step_next == STEP_WRITE);
    end

    assign bank_write_enable[bank] = write_strobe;
    assign bank_write_addr[bank]   = write_addr;
    assign bank_write_data[bank]   = write_data;

    // ------------------------------------------------------------------------
    // Collision match and word copy (pix_clk)
    // ------------------------------------------------------------------------

    dsc_sync #(
      .WIDTH  (1),
      .STAGES (2)
    ) u_flag_sync (
      .clk (pix_clk),
      .d   (write_flag),
      .q   (flag_sync)
    );

    // The write register is stable while flag_sync is high, so the address
    // compare and the copy take it only then.
    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
      if (!pix_rst_n) begin
        match_e2 <= 1'b0;
        copy_e2  <= '0;
      end else begin
        match_e2 <= flag_sync ? (read_addr_e1[bank] == write_addr) : 1'b0;
        if (flag_sync) begin
          copy_e2 <= write_data;
        end
      end
    end

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
      if (!pix_rst_n) begin
        collision_match_e3[bank] <= 1'b0;
        collision_word_e3[bank]  <= '0;
      end else begin
        collision_match_e3[bank] <= match_e2;
        collision_word_e3[bank]  <= copy_e2;
      end
    end

  end

endmodule
