// ============================================================================
// dsc_kernel_table.sv  Range and lateral coefficient tables
// ============================================================================

module dsc_kernel_table (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        mbist_mode,
    input  logic        read_enable,
    input  logic [5:0]  read_range_phase,
    input  logic [5:0]  read_lateral_phase,
    output logic [63:0] range_word,
    output logic [63:0] lateral_word,
    input  logic        table_write,
    input  logic        table_select,
    input  logic [5:0]  table_phase,
    input  logic [63:0] table_data,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [5:0]  bist_addr,
    input  logic [63:0] bist_data
);

    // ------------------------------------------------------------------------
    // Port selection
    // ------------------------------------------------------------------------

    // The crossing accepts a load only while idle, and its verdict follows
    // table_write, so every write that table_write starts is carried out. A
    // frame that starts meanwhile reads its first coefficients more than
    // twenty cycles later.
    logic       load;
    logic       range_load;
    logic       lateral_load;
    logic [5:0] range_addr;
    logic [5:0] lateral_addr;
    logic       bist_enable;

    assign load         = table_write;
    assign range_load   = load && !table_select;
    assign lateral_load = load && table_select;
    assign range_addr   = range_load ? table_phase : read_range_phase;
    assign lateral_addr = lateral_load ? table_phase : read_lateral_phase;
    assign bist_enable  = bist_write || bist_read;

    // ------------------------------------------------------------------------
    // Tables
    // ------------------------------------------------------------------------

    logic [63:0] range_dout;
    logic [63:0] lateral_dout;

    dsc_sram_table u_range_table (
        .clk          (clk),
        .mbist_mode   (mbist_mode),
        .write_enable (range_load),
        .read_enable  (read_enable && !range_load),
        .addr         (range_addr),
        .write_data   (table_data),
        .read_data    (range_dout),
        .bist_men     (bist_enable),
        .bist_wen     (bist_write),
        .bist_ren     (bist_read),
        .bist_addr    (bist_addr),
        .bist_din     (bist_data)
    );

    dsc_sram_table u_lateral_table (
        .clk          (clk),
        .mbist_mode   (mbist_mode),
        .write_enable (lateral_load),
        .read_enable  (read_enable && !lateral_load),
        .addr         (lateral_addr),
        .write_data   (table_data),
        .read_data    (lateral_dout),
        .bist_men     (bist_enable),
        .bist_wen     (bist_write),
        .bist_ren     (bist_read),
        .bist_addr    (bist_addr),
        .bist_din     (bist_data)
    );

    // ------------------------------------------------------------------------
    // Read data capture
    // ------------------------------------------------------------------------

    // Capture flops sit against the macro pins with nothing before them, so
    // they load every cycle and the reader keeps its own valid.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            range_word   <= '0;
            lateral_word <= '0;
        end else begin
            range_word   <= range_dout;
            lateral_word <= lateral_dout;
        end
    end

endmodule
