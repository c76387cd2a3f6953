// ============================================================================
// dsc_config_cdc.sv  Ring to pixel configuration crossing
// ============================================================================

module dsc_config_cdc (
    // ring side
    input  logic               ring_clk,
    input  logic               ring_rst_n,
    input  logic               launch,
    input  logic [1:0]         launch_kind,
    input  logic [7:0]         launch_addr,
    input  logic [63:0]        launch_data,
    output logic               transfer_busy,
    output logic               transfer_id,
    output logic [1:0]         transfer_kind,
    output logic [7:0]         transfer_addr,
    output logic [15:0]        transfer_value,
    output logic               result_valid,
    output logic               result_done,
    output logic               pix_reset_status,
    output logic               idle_status,
    output logic               commit_pending_status,
    output logic               mbist_done_status,
    output logic               mbist_fail_status,
    output logic               acq_error_status,

    // pixel side
    input  logic               pix_clk,
    input  logic               pix_rst_n,
    input  logic               test_mode,
    input  logic               scan_enable,
    input  logic               frame_start,
    input  logic               idle,
    input  logic               mbist_done,
    input  logic               mbist_fail,
    output logic               enable,
    output logic signed [11:0] apex_x,
    output logic signed [11:0] apex_y,
    output logic        [15:0] range_scale,
    output logic signed [15:0] angle_start,
    output logic        [15:0] beam_scale,
    output logic        [15:0] background,
    output logic               table_write,
    output logic               table_select,
    output logic        [5:0]  table_phase,
    output logic        [63:0] table_data,

    // acquisition side
    input  logic               acq_error
);

    localparam logic [1:0] KIND_REGISTER = 2'd2;
    localparam logic [1:0] KIND_TABLE    = 2'd3;

    localparam logic [7:0] ADDR_CONTROL     = 8'h01;
    localparam logic [7:0] ADDR_APEX_X      = 8'h10;
    localparam logic [7:0] ADDR_APEX_Y      = 8'h11;
    localparam logic [7:0] ADDR_RANGE_SCALE = 8'h12;
    localparam logic [7:0] ADDR_ANGLE_START = 8'h13;
    localparam logic [7:0] ADDR_BEAM_SCALE  = 8'h14;
    localparam logic [7:0] ADDR_BACKGROUND  = 8'h15;
    localparam logic [7:0] ADDR_COMMIT      = 8'h1F;

    logic        req;
    logic        transfer_tag;
    logic        ack;
    logic [63:0] transfer_data;
    logic        commit_pending;
    logic        req_sync;
    logic        ack_sync;
    logic        awaiting;
    logic        verdict;
    logic        pix_running;
    logic        idle_reg;

    // ------------------------------------------------------------------------
    // Ring side request and payload
    // ------------------------------------------------------------------------

    // A ring reset returns the request toggle to 0, which the pixel side can
    // see as one more toggle. The tag holds the toggle value of the last launch
    // and that falling edge never matches it, because a request at 1 has a tag
    // at 1. The tag and the rest of the payload have no reset, so a ring reset
    // never changes a value that the pixel side compares while it decides.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            req <= 1'b0;
        end else if (launch) begin
            req <= !req;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (launch) begin
            transfer_tag  <= !req;
            transfer_kind <= launch_kind;
            transfer_addr <= launch_addr;
            transfer_data <= launch_data;
        end
    end

    dsc_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk (ring_clk),
        .d   (ack),
        .q   (ack_sync)
    );

    assign transfer_id    = req;
    assign transfer_value = transfer_data[15:0];
    assign transfer_busy  = req != ack_sync;
    assign result_valid   = awaiting && !transfer_busy;
    assign result_done    = verdict;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            awaiting <= 1'b0;
        end else if (launch) begin
            awaiting <= 1'b1;
        end else if (result_valid) begin
            awaiting <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Pixel side perform and acknowledge
    // ------------------------------------------------------------------------

    dsc_sync #(
        .WIDTH (1)
    ) u_req_sync (
        .clk (pix_clk),
        .d   (req),
        .q   (req_sync)
    );

    // The acknowledge follows the request in every cycle, in reset too, so a
    // transfer in flight when the pixel domain enters reset is absorbed and
    // never carried out after the release.
    always_ff @(posedge pix_clk) begin
        ack <= req_sync;
    end

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            pix_running <= 1'b0;
        end else begin
            pix_running <= 1'b1;
        end
    end

    logic arrived;
    logic perform;
    logic perform_register;
    logic perform_table;
    logic perform_geometry;
    logic table_accepted;

    assign arrived          = req_sync != ack && transfer_tag == req_sync;
    assign perform          = arrived && pix_running;
    assign perform_register = perform && transfer_kind == KIND_REGISTER;
    assign perform_table    = perform && transfer_kind == KIND_TABLE;
    assign perform_geometry = perform_register && transfer_addr >= ADDR_APEX_X && transfer_addr <= ADDR_BACKGROUND;
    assign table_accepted   = perform_table && idle;

    // The verdict follows one edge after the acknowledge, from the single
    // flops that took the decision, and has no reset. A pixel reset that
    // meets the decision edge therefore gives the same answer to the ring as
    // to the table port, and a later one cannot rewrite it. A transfer that
    // arrives in reset is acknowledged with a refusal.
    logic decided;
    logic register_done;

    always_ff @(posedge pix_clk) begin
        decided       <= req_sync != ack;
        register_done <= perform_register;
        if (decided) begin
            verdict <= register_done || table_write;
        end
    end

    // ------------------------------------------------------------------------
    // Control and commit
    // ------------------------------------------------------------------------

    logic perform_commit;
    logic apply_commit;

    assign perform_commit = perform_register && transfer_addr == ADDR_COMMIT;
    assign apply_commit   = frame_start && commit_pending;

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            enable         <= 1'b0;
            commit_pending <= 1'b0;
        end else begin
            if (perform_register && transfer_addr == ADDR_CONTROL) begin
                enable <= transfer_data[0];
            end
            if (perform_commit) begin
                commit_pending <= 1'b1;
            end else if (frame_start) begin
                commit_pending <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pending geometry
    // ------------------------------------------------------------------------

    logic               clock_test_enable;
    logic               pending_clk;
    logic signed [11:0] pending_apex_x;
    logic signed [11:0] pending_apex_y;
    logic        [15:0] pending_range_scale;
    logic signed [15:0] pending_angle_start;
    logic        [15:0] pending_beam_scale;
    logic        [15:0] pending_background;

    logic               pending_clock_enable;

    // Both gates also open during reset. The flops behind them then see a
    // clock edge while the reset is low, which clears them in a simulation
    // that starts from random state with the reset already asserted.
    assign clock_test_enable    = test_mode || scan_enable;
    assign pending_clock_enable = perform_geometry || !pix_rst_n;

    dsc_clock_gate u_pending_gate (
        .clk         (pix_clk),
        .enable      (pending_clock_enable),
        .test_enable (clock_test_enable),
        .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            pending_apex_x      <= '0;
            pending_apex_y      <= '0;
            pending_range_scale <= '0;
            pending_angle_start <= '0;
            pending_beam_scale  <= '0;
            pending_background  <= '0;
        end else if (perform_geometry) begin
            if (transfer_addr == ADDR_APEX_X) begin
                pending_apex_x <= transfer_data[11:0];
            end
            if (transfer_addr == ADDR_APEX_Y) begin
                pending_apex_y <= transfer_data[11:0];
            end
            if (transfer_addr == ADDR_RANGE_SCALE) begin
                pending_range_scale <= transfer_data[15:0];
            end
            if (transfer_addr == ADDR_ANGLE_START) begin
                pending_angle_start <= transfer_data[15:0];
            end
            if (transfer_addr == ADDR_BEAM_SCALE) begin
                pending_beam_scale <= transfer_data[15:0];
            end
            if (transfer_addr == ADDR_BACKGROUND) begin
                pending_background <= transfer_data[15:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Active geometry
    // ------------------------------------------------------------------------

    logic active_clk;
    logic active_clock_enable;

    assign active_clock_enable = apply_commit || !pix_rst_n;

    dsc_clock_gate u_active_gate (
        .clk         (pix_clk),
        .enable      (active_clock_enable),
        .test_enable (clock_test_enable),
        .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            apex_x      <= '0;
            apex_y      <= '0;
            range_scale <= '0;
            angle_start <= '0;
            beam_scale  <= '0;
            background  <= '0;
        end else if (apply_commit) begin
            apex_x      <= pending_apex_x;
            apex_y      <= pending_apex_y;
            range_scale <= pending_range_scale;
            angle_start <= pending_angle_start;
            beam_scale  <= pending_beam_scale;
            background  <= pending_background;
        end
    end

    // ------------------------------------------------------------------------
    // Table write port
    // ------------------------------------------------------------------------

    // No reset, so a pixel reset neither stops a write that the verdict
    // reports nor moves an SRAM pin between clock edges. The word is taken on
    // every arrival of a table transfer, so it is whole whenever table_write
    // is set.
    always_ff @(posedge pix_clk) begin
        table_write <= table_accepted;
        if (arrived && transfer_kind == KIND_TABLE) begin
            table_select <= transfer_addr[6];
            table_phase  <= transfer_addr[5:0];
            table_data   <= transfer_data;
        end
    end

    // ------------------------------------------------------------------------
    // Status into the ring domain
    // ------------------------------------------------------------------------

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            idle_reg <= 1'b0;
        end else begin
            idle_reg <= idle;
        end
    end

    // The BIST result crosses as two exclusive levels, passed and failed, so
    // that only one bit changes at a time and the ring never reads a done
    // without the fail of that run.
    logic bist_passed;
    logic bist_failed;

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            bist_passed <= 1'b0;
            bist_failed <= 1'b0;
        end else begin
            bist_passed <= mbist_done && !mbist_fail;
            bist_failed <= mbist_done && mbist_fail;
        end
    end

    logic pix_running_sync;
    logic idle_sync;
    logic bist_passed_sync;
    logic bist_failed_sync;

    dsc_sync #(
        .WIDTH (5)
    ) u_pix_status_sync (
        .clk (ring_clk),
        .d   ({pix_running, idle_reg, commit_pending, bist_passed, bist_failed}),
        .q   ({pix_running_sync, idle_sync, commit_pending_status, bist_passed_sync, bist_failed_sync})
    );

    // IDLE and PIX_RESET change on the same pixel edge, so IDLE is read only
    // while the synchronised running flag agrees.
    assign pix_reset_status  = !pix_running_sync;
    assign idle_status       = idle_sync && pix_running_sync;
    assign mbist_done_status = bist_passed_sync || bist_failed_sync;
    assign mbist_fail_status = bist_failed_sync;

    dsc_sync #(
        .WIDTH (1)
    ) u_acq_status_sync (
        .clk (ring_clk),
        .d   (acq_error),
        .q   (acq_error_status)
    );

endmodule
