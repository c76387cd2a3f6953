// ============================================================================
// dsc_mbist.sv     March C- controller for all SRAMs
// ============================================================================

module dsc_mbist
    import dsc_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        mbist_mode,
    input  logic        test_mode,
    input  logic        scan_enable,

    // partition banks
    output logic        bist_write,
    output logic        bist_read,
    output logic [9:0]  bist_addr,
    output logic        bist_checker,
    output logic        bist_invert,
    input  logic [15:0] bist_fail,

    // output FIFO
    output logic        fifo_bist_write,
    output logic        fifo_bist_read,
    output logic [8:0]  fifo_bist_addr,
    output logic [31:0] fifo_bist_data,
    input  logic [31:0] fifo_read_data,

    // kernel tables
    output logic        table_bist_write,
    output logic        table_bist_read,
    output logic [5:0]  table_bist_addr,
    output logic [63:0] table_bist_data,
    input  logic [63:0] range_read_data,
    input  logic [63:0] lateral_read_data,

    output logic        mbist_done,
    output logic        mbist_fail
);

    // Operation register to the capture flops behind the macro
    localparam int FIFO_READ_LATENCY  = 2;
    localparam int TABLE_READ_LATENCY = 2;

    localparam logic [2:0] START_CYCLES = 3'd7;
    localparam logic [4:0] DRAIN_CYCLES = 5'd31;
    localparam logic [2:0] LAST_ELEMENT = 3'd5;
    localparam logic [9:0] LAST_ADDRESS = 10'd1023;

    typedef enum logic [1:0] {
        STATE_START,
        STATE_RUN,
        STATE_DRAIN,
        STATE_DONE
    } state_t;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    logic bist_clk;
    logic bist_clock_enable;

    // Open during reset too, so that the reset reaches these flops from any
    // start state.
    assign bist_clock_enable = mbist_mode || !rst_n;

    dsc_clock_gate u_bist_gate (
        .clk         (clk),
        .enable      (bist_clock_enable),
        .test_enable (test_mode || scan_enable),
        .gated_clk   (bist_clk)
    );

    // ------------------------------------------------------------------------
    // March sequence
    // ------------------------------------------------------------------------

    state_t     state;
    logic [2:0] start_count;
    logic [4:0] drain_count;
    logic       background;
    logic [2:0] element;
    logic       step;
    logic [9:0] address;

    logic op_write;
    logic op_invert;
    logic descending;
    logic element_last_op;
    logic element_last_address;
    logic sequence_last;
    logic running;

    assign running              = state == STATE_RUN;
    assign op_write             = element == 3'd0 || step;
    assign descending           = element == 3'd3 || element == 3'd4;
    assign element_last_op      = element == 3'd0 || element == LAST_ELEMENT || step;
    assign element_last_address = descending ? address == 10'd0 : address == LAST_ADDRESS;
    assign sequence_last        = background && element == LAST_ELEMENT && element_last_address;

    // r0,w1 elements write the inverted pattern, r1,w0 elements read it
    always_comb begin
        case (element)
            3'd1,
            3'd3:    op_invert = step;
            3'd2,
            3'd4:    op_invert = !step;
            default: op_invert = 1'b0;
        endcase
    end

    always_ff @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= STATE_START;
            start_count <= '0;
            drain_count <= '0;
            background  <= 1'b0;
            element     <= '0;
            step        <= 1'b0;
            address     <= '0;
        end else begin
            case (state)
                STATE_START: begin
                    start_count <= start_count + 3'd1;
                    if (start_count == START_CYCLES) begin
                        state <= STATE_RUN;
                    end
                end

                STATE_RUN: begin
                    if (!element_last_op) begin
                        step <= 1'b1;
                    end else begin
                        step <= 1'b0;
                        if (!element_last_address) begin
                            address <= descending ? address - 10'd1 : address + 10'd1;
                        end else if (sequence_last) begin
                            state <= STATE_DRAIN;
                        end else if (element == LAST_ELEMENT) begin
                            background <= 1'b1;
                            element    <= '0;
                            address    <= '0;
                        end else begin
                            element <= element + 3'd1;
                            address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDRESS : 10'd0;
                        end
                    end
                end

                STATE_DRAIN: begin
                    drain_count <= drain_count + 5'd1;
                    if (drain_count == DRAIN_CYCLES) begin
                        state <= STATE_DONE;
                    end
                end

                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Operation registers
    // ------------------------------------------------------------------------

    logic        fifo_in_range;
    logic        table_in_range;

    assign fifo_in_range  = address[9] == 1'b0;
    assign table_in_range = address[9:6] == 4'd0;

    // The operation registers drive SRAM pins, so they have no asynchronous
    // reset. The gate is open in reset, where the sequence is held in its
    // start state and these registers load an idle operation.
    always_ff @(posedge bist_clk) begin
        bist_write       <= running && op_write;
        bist_read        <= running && !op_write;
        bist_addr        <= address;
        bist_checker     <= background;
        bist_invert      <= op_invert;
        fifo_bist_write  <= running && op_write && fifo_in_range;
        fifo_bist_read   <= running && !op_write && fifo_in_range;
        table_bist_write <= running && op_write && table_in_range;
        table_bist_read  <= running && !op_write && table_in_range;
    end

    // The FIFO and tables take address and word from the registers above.
    // Separate copies would load the same values with no reset to tell them
    // apart, and synthesis would merge them into one flop.
    assign fifo_bist_addr  = bist_addr[8:0];
    assign table_bist_addr = bist_addr[5:0];
    assign table_bist_data = bist_pattern(bist_addr[0], bist_checker, bist_invert);
    assign fifo_bist_data  = table_bist_data[31:0];

    // ------------------------------------------------------------------------
    // Expected data for the top SRAMs
    // ------------------------------------------------------------------------

    logic fifo_check    [FIFO_READ_LATENCY];
    logic fifo_lsb      [FIFO_READ_LATENCY];
    logic fifo_checker  [FIFO_READ_LATENCY];
    logic fifo_invert   [FIFO_READ_LATENCY];
    logic table_check   [TABLE_READ_LATENCY];
    logic table_lsb     [TABLE_READ_LATENCY];
    logic table_checker [TABLE_READ_LATENCY];
    logic table_invert  [TABLE_READ_LATENCY];

    always_ff @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < FIFO_READ_LATENCY; i++) begin
                fifo_check[i]   <= 1'b0;
                fifo_lsb[i]     <= 1'b0;
                fifo_checker[i] <= 1'b0;
                fifo_invert[i]  <= 1'b0;
            end
            for (int i = 0; i < TABLE_READ_LATENCY; i++) begin
                table_check[i]   <= 1'b0;
                table_lsb[i]     <= 1'b0;
                table_checker[i] <= 1'b0;
                table_invert[i]  <= 1'b0;
            end
        end else begin
            fifo_check[0]   <= fifo_bist_read;
            fifo_lsb[0]     <= fifo_bist_addr[0];
            fifo_checker[0] <= bist_checker;
            fifo_invert[0]  <= bist_invert;
            for (int i = 1; i < FIFO_READ_LATENCY; i++) begin
                fifo_check[i]   <= fifo_check[i-1];
                fifo_lsb[i]     <= fifo_lsb[i-1];
                fifo_checker[i] <= fifo_checker[i-1];
                fifo_invert[i]  <= fifo_invert[i-1];
            end

            table_check[0]   <= table_bist_read;
            table_lsb[0]     <= table_bist_addr[0];
            table_checker[0] <= bist_checker;
            table_invert[0]  <= bist_invert;
            for (int i = 1; i < TABLE_READ_LATENCY; i++) begin
                table_check[i]   <= table_check[i-1];
                table_lsb[i]     <= table_lsb[i-1];
                table_checker[i] <= table_checker[i-1];
                table_invert[i]  <= table_invert[i-1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Comparison and result
    // ------------------------------------------------------------------------

    logic [63:0] fifo_expected;
    logic [63:0] table_expected;
    logic        fifo_mismatch;
    logic        table_mismatch;
    logic        top_fail;
    logic        partition_fail;

    assign fifo_expected  = bist_pattern(fifo_lsb[FIFO_READ_LATENCY-1], fifo_checker[FIFO_READ_LATENCY-1],
                                         fifo_invert[FIFO_READ_LATENCY-1]);
    assign table_expected = bist_pattern(table_lsb[TABLE_READ_LATENCY-1], table_checker[TABLE_READ_LATENCY-1],
                                         table_invert[TABLE_READ_LATENCY-1]);
    assign fifo_mismatch  = fifo_check[FIFO_READ_LATENCY-1] && {2{fifo_read_data}} != fifo_expected;
    assign table_mismatch = table_check[TABLE_READ_LATENCY-1]
                            && (range_read_data != table_expected || lateral_read_data != table_expected);

    always_ff @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            top_fail       <= 1'b0;
            partition_fail <= 1'b0;
        end else begin
            if (fifo_mismatch || table_mismatch) begin
                top_fail <= 1'b1;
            end
            if (bist_fail != '0) begin
                partition_fail <= 1'b1;
            end
        end
    end

    // Result registers run on the free clock so that they follow mbist_mode
    // even while the gate is closed.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
        end else begin
            mbist_done <= mbist_mode && state == STATE_DONE;
            mbist_fail <= mbist_mode && state == STATE_DONE && (top_fail || partition_fail);
        end
    end

endmodule
