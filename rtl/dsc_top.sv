// ============================================================================
// dsc_top.sv       Sector scan converter top level
// ============================================================================

module dsc_top #(
    parameter int CORDIC_ITERATIONS = 14
) (
    input  logic        pix_clk,
    input  logic        pix_rst_n,
    input  logic        acq_clk,
    input  logic        acq_rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    input  logic [15:0] s_acq_tdata,
    input  logic [6:0]  s_acq_tuser,
    input  logic        s_acq_tlast,
    input  logic        s_acq_tvalid,
    output logic        s_acq_tready,

    output logic [15:0] m_pix_tdata,
    output logic        m_pix_tuser,
    output logic        m_pix_tlast,
    output logic        m_pix_tvalid,
    input  logic        m_pix_tready,

    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_strobe,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_strobe,

    input  logic        scan_enable,
    input  logic        test_mode,
    input  logic [23:0] scan_in,
    output logic [23:0] scan_out,

    input  logic        mbist_mode,
    output logic        mbist_done,
    output logic        mbist_fail
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Each domain's synchronised reset goes to the partitions, which add one
    // reset register of their own. The top adds the same register so that
    // both levels leave reset on the same edge.
    logic pix_rst_sync_n;
    logic acq_rst_sync_n;
    logic ring_rst_sync_n;
    logic pix_reset_n;
    logic acq_reset_n;
    logic ring_reset_n;

    dsc_reset_sync #(
        .STAGES (2)
    ) u_pix_reset_sync (
        .clk       (pix_clk),
        .rst_n_in  (pix_rst_n),
        .test_mode (test_mode),
        .rst_n_out (pix_rst_sync_n)
    );

    dsc_reset_sync #(
        .STAGES (1)
    ) u_pix_reset_local (
        .clk       (pix_clk),
        .rst_n_in  (pix_rst_sync_n),
        .test_mode (test_mode),
        .rst_n_out (pix_reset_n)
    );

    dsc_reset_sync #(
        .STAGES (2)
    ) u_acq_reset_sync (
        .clk       (acq_clk),
        .rst_n_in  (acq_rst_n),
        .test_mode (test_mode),
        .rst_n_out (acq_rst_sync_n)
    );

    dsc_reset_sync #(
        .STAGES (1)
    ) u_acq_reset_local (
        .clk       (acq_clk),
        .rst_n_in  (acq_rst_sync_n),
        .test_mode (test_mode),
        .rst_n_out (acq_reset_n)
    );

    dsc_reset_sync #(
        .STAGES (2)
    ) u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_rst_sync_n)
    );

    dsc_reset_sync #(
        .STAGES (1)
    ) u_ring_reset_local (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_sync_n),
        .test_mode (test_mode),
        .rst_n_out (ring_reset_n)
    );

    // ------------------------------------------------------------------------
    // Acquisition input
    // ------------------------------------------------------------------------

    logic [3:0]  wr_valid;
    logic [15:0] wr_data;
    logic [4:0]  wr_beam;
    logic [7:0]  wr_range;
    logic        acq_error;

    dsc_acq_in u_acq_in (
        .clk          (acq_clk),
        .rst_n        (acq_reset_n),
        .mbist_mode   (mbist_mode),
        .s_acq_tdata  (s_acq_tdata),
        .s_acq_tuser  (s_acq_tuser),
        .s_acq_tlast  (s_acq_tlast),
        .s_acq_tvalid (s_acq_tvalid),
        .s_acq_tready (s_acq_tready),
        .wr_valid     (wr_valid),
        .wr_data      (wr_data),
        .wr_beam      (wr_beam),
        .wr_range     (wr_range),
        .acq_error    (acq_error)
    );

    // ------------------------------------------------------------------------
    // Ring node and configuration crossing
    // ------------------------------------------------------------------------

    logic        launch;
    logic [1:0]  launch_kind;
    logic [7:0]  launch_addr;
    logic [63:0] launch_data;
    logic        transfer_busy;
    logic        transfer_id;
    logic [1:0]  transfer_kind;
    logic [7:0]  transfer_addr;
    logic [15:0] transfer_value;
    logic        result_valid;
    logic        result_done;
    logic        pix_reset_status;
    logic        idle_status;
    logic        commit_pending_status;
    logic        mbist_done_status;
    logic        mbist_fail_status;
    logic        acq_error_status;

    dsc_ring_node u_ring_node (
        .clk                   (ring_clk),
        .rst_n                 (ring_reset_n),
        .test_mode             (test_mode),
        .scan_enable           (scan_enable),
        .ring_in_data          (ring_in_data),
        .ring_in_strobe        (ring_in_strobe),
        .ring_out_data         (ring_out_data),
        .ring_out_strobe       (ring_out_strobe),
        .launch                (launch),
        .launch_kind           (launch_kind),
        .launch_addr           (launch_addr),
        .launch_data           (launch_data),
        .transfer_busy         (transfer_busy),
        .transfer_id           (transfer_id),
        .transfer_kind         (transfer_kind),
        .transfer_addr         (transfer_addr),
        .transfer_value        (transfer_value),
        .result_valid          (result_valid),
        .result_done           (result_done),
        .pix_reset_status      (pix_reset_status),
        .idle_status           (idle_status),
        .commit_pending_status (commit_pending_status),
        .mbist_done_status     (mbist_done_status),
        .mbist_fail_status     (mbist_fail_status),
        .acq_error_status      (acq_error_status)
    );

    logic               enable;
    logic signed [11:0] apex_x;
    logic signed [11:0] apex_y;
    logic        [15:0] range_scale;
    logic signed [15:0] angle_start;
    logic        [15:0] beam_scale;
    logic        [15:0] background;
    logic               table_write;
    logic               table_select;
    logic        [5:0]  table_phase;
    logic        [63:0] table_data;
    logic               frame_start;
    logic               idle;

    dsc_config_cdc u_config_cdc (
        .ring_clk              (ring_clk),
        .ring_rst_n            (ring_reset_n),
        .launch                (launch),
        .launch_kind           (launch_kind),
        .launch_addr           (launch_addr),
        .launch_data           (launch_data),
        .transfer_busy         (transfer_busy),
        .transfer_id           (transfer_id),
        .transfer_kind         (transfer_kind),
        .transfer_addr         (transfer_addr),
        .transfer_value        (transfer_value),
        .result_valid          (result_valid),
        .result_done           (result_done),
        .pix_reset_status      (pix_reset_status),
        .idle_status           (idle_status),
        .commit_pending_status (commit_pending_status),
        .mbist_done_status     (mbist_done_status),
        .mbist_fail_status     (mbist_fail_status),
        .acq_error_status      (acq_error_status),
        .pix_clk               (pix_clk),
        .pix_rst_n             (pix_reset_n),
        .test_mode             (test_mode),
        .scan_enable           (scan_enable),
        .frame_start           (frame_start),
        .idle                  (idle),
        .mbist_done            (mbist_done),
        .mbist_fail            (mbist_fail),
        .enable                (enable),
        .apex_x                (apex_x),
        .apex_y                (apex_y),
        .range_scale           (range_scale),
        .angle_start           (angle_start),
        .beam_scale            (beam_scale),
        .background            (background),
        .table_write           (table_write),
        .table_select          (table_select),
        .table_phase           (table_phase),
        .table_data            (table_data),
        .acq_error             (acq_error)
    );

    // ------------------------------------------------------------------------
    // Raster, CORDIC and scaling
    // ------------------------------------------------------------------------

    logic       fifo_write;
    logic       fifo_read;
    logic       pixel_valid;
    logic [9:0] pixel_x;
    logic [9:0] pixel_y;
    logic       pixel_sof;
    logic       pixel_eol;

    dsc_raster u_raster (
        .clk         (pix_clk),
        .rst_n       (pix_reset_n),
        .enable      (enable),
        .mbist_mode  (mbist_mode),
        .fifo_write  (fifo_write),
        .fifo_read   (fifo_read),
        .pixel_valid (pixel_valid),
        .pixel_x     (pixel_x),
        .pixel_y     (pixel_y),
        .pixel_sof   (pixel_sof),
        .pixel_eol   (pixel_eol),
        .frame_start (frame_start),
        .idle        (idle)
    );

    logic               polar_valid;
    logic               polar_sof;
    logic               polar_eol;
    logic               polar_in_sector;
    logic signed [19:0] polar_magnitude;
    logic signed [17:0] polar_angle;

    dsc_cordic #(
        .CORDIC_ITERATIONS (CORDIC_ITERATIONS)
    ) u_cordic (
        .clk           (pix_clk),
        .rst_n         (pix_reset_n),
        .in_valid      (pixel_valid),
        .in_sof        (pixel_sof),
        .in_eol        (pixel_eol),
        .in_x          (pixel_x),
        .in_y          (pixel_y),
        .apex_x        (apex_x),
        .apex_y        (apex_y),
        .out_valid     (polar_valid),
        .out_sof       (polar_sof),
        .out_eol       (polar_eol),
        .out_in_sector (polar_in_sector),
        .out_magnitude (polar_magnitude),
        .out_angle     (polar_angle)
    );

    logic       index_valid;
    logic       index_read;
    logic       index_sof;
    logic       index_eol;
    logic       index_in_sector;
    logic [7:0] range_index;
    logic [5:0] range_phase;
    logic [6:0] beam_index;
    logic [5:0] beam_phase;

    dsc_scale u_scale (
        .clk             (pix_clk),
        .rst_n           (pix_reset_n),
        .in_valid        (polar_valid),
        .in_sof          (polar_sof),
        .in_eol          (polar_eol),
        .in_in_sector    (polar_in_sector),
        .in_magnitude    (polar_magnitude),
        .in_angle        (polar_angle),
        .range_scale     (range_scale),
        .angle_start     (angle_start),
        .beam_scale      (beam_scale),
        .out_valid       (index_valid),
        .out_read        (index_read),
        .out_sof         (index_sof),
        .out_eol         (index_eol),
        .out_in_sector   (index_in_sector),
        .out_range_index (range_index),
        .out_range_phase (range_phase),
        .out_beam_index  (beam_index),
        .out_beam_phase  (beam_phase)
    );

    // ------------------------------------------------------------------------
    // Coefficient tables and requests
    // ------------------------------------------------------------------------

    logic        table_bist_write;
    logic        table_bist_read;
    logic [5:0]  table_bist_addr;
    logic [63:0] table_bist_data;
    logic [63:0] range_word;
    logic [63:0] lateral_word;

    dsc_kernel_table u_kernel_table (
        .clk                (pix_clk),
        .rst_n              (pix_reset_n),
        .mbist_mode         (mbist_mode),
        .read_enable        (index_read),
        .read_range_phase   (range_phase),
        .read_lateral_phase (beam_phase),
        .range_word         (range_word),
        .lateral_word       (lateral_word),
        .table_write        (table_write),
        .table_select       (table_select),
        .table_phase        (table_phase),
        .table_data         (table_data),
        .bist_write         (table_bist_write),
        .bist_read          (table_bist_read),
        .bist_addr          (table_bist_addr),
        .bist_data          (table_bist_data)
    );

    logic [3:0]   req_valid;
    logic [159:0] req_addr;
    logic [15:0]  req_half;
    logic [255:0] req_range_coef;
    logic [63:0]  req_lateral_coef;
    logic         request_valid;
    logic         request_sof;
    logic         request_eol;
    logic         request_in_sector;

    dsc_request u_request (
        .clk              (pix_clk),
        .rst_n            (pix_reset_n),
        .in_valid         (index_valid),
        .in_sof           (index_sof),
        .in_eol           (index_eol),
        .in_in_sector     (index_in_sector),
        .in_range_index   (range_index),
        .in_beam_index    (beam_index),
        .range_word       (range_word),
        .lateral_word     (lateral_word),
        .req_valid        (req_valid),
        .req_addr         (req_addr),
        .req_half         (req_half),
        .req_range_coef   (req_range_coef),
        .req_lateral_coef (req_lateral_coef),
        .out_valid        (request_valid),
        .out_sof          (request_sof),
        .out_eol          (request_eol),
        .out_in_sector    (request_in_sector)
    );

    // ------------------------------------------------------------------------
    // Partitions
    // ------------------------------------------------------------------------

    logic        bist_write;
    logic        bist_read;
    logic [9:0]  bist_addr;
    logic        bist_checker;
    logic        bist_invert;
    logic [15:0] bist_fail;
    logic [3:0]  partial_valid;
    logic [91:0] partial_data;

    dsc_partition u_part0 (
        .pix_clk          (pix_clk),
        .acq_clk          (acq_clk),
        .pix_rst_n        (pix_rst_sync_n),
        .acq_rst_n        (acq_rst_sync_n),
        .scan_enable      (scan_enable),
        .test_mode        (test_mode),
        .mbist_mode       (mbist_mode),
        .scan_in          (scan_in[3:0]),
        .scan_out         (scan_out[3:0]),
        .req_valid        (req_valid[0]),
        .req_addr         (req_addr[39:0]),
        .req_half         (req_half[3:0]),
        .req_range_coef   (req_range_coef[63:0]),
        .req_lateral_coef (req_lateral_coef[15:0]),
        .wr_valid         (wr_valid[0]),
        .wr_data          (wr_data),
        .wr_beam          (wr_beam),
        .wr_range         (wr_range),
        .bist_write       (bist_write),
        .bist_read        (bist_read),
        .bist_addr        (bist_addr),
        .bist_checker     (bist_checker),
        .bist_invert      (bist_invert),
        .bist_fail        (bist_fail[3:0]),
        .partial_valid    (partial_valid[0]),
        .partial_data     (partial_data[22:0])
    );

    dsc_partition u_part1 (
        .pix_clk          (pix_clk),
        .acq_clk          (acq_clk),
        .pix_rst_n        (pix_rst_sync_n),
        .acq_rst_n        (acq_rst_sync_n),
        .scan_enable      (scan_enable),
        .test_mode        (test_mode),
        .mbist_mode       (mbist_mode),
        .scan_in          (scan_in[7:4]),
        .scan_out         (scan_out[7:4]),
        .req_valid        (req_valid[1]),
        .req_addr         (req_addr[79:40]),
        .req_half         (req_half[7:4]),
        .req_range_coef   (req_range_coef[127:64]),
        .req_lateral_coef (req_lateral_coef[31:16]),
        .wr_valid         (wr_valid[1]),
        .wr_data          (wr_data),
        .wr_beam          (wr_beam),
        .wr_range         (wr_range),
        .bist_write       (bist_write),
        .bist_read        (bist_read),
        .bist_addr        (bist_addr),
        .bist_checker     (bist_checker),
        .bist_invert      (bist_invert),
        .bist_fail        (bist_fail[7:4]),
        .partial_valid    (partial_valid[1]),
        .partial_data     (partial_data[45:23])
    );

    dsc_partition u_part2 (
        .pix_clk          (pix_clk),
        .acq_clk          (acq_clk),
        .pix_rst_n        (pix_rst_sync_n),
        .acq_rst_n        (acq_rst_sync_n),
        .scan_enable      (scan_enable),
        .test_mode        (test_mode),
        .mbist_mode       (mbist_mode),
        .scan_in          (scan_in[11:8]),
        .scan_out         (scan_out[11:8]),
        .req_valid        (req_valid[2]),
        .req_addr         (req_addr[119:80]),
        .req_half         (req_half[11:8]),
        .req_range_coef   (req_range_coef[191:128]),
        .req_lateral_coef (req_lateral_coef[47:32]),
        .wr_valid         (wr_valid[2]),
        .wr_data          (wr_data),
        .wr_beam          (wr_beam),
        .wr_range         (wr_range),
        .bist_write       (bist_write),
        .bist_read        (bist_read),
        .bist_addr        (bist_addr),
        .bist_checker     (bist_checker),
        .bist_invert      (bist_invert),
        .bist_fail        (bist_fail[11:8]),
        .partial_valid    (partial_valid[2]),
        .partial_data     (partial_data[68:46])
    );

    dsc_partition u_part3 (
        .pix_clk          (pix_clk),
        .acq_clk          (acq_clk),
        .pix_rst_n        (pix_rst_sync_n),
        .acq_rst_n        (acq_rst_sync_n),
        .scan_enable      (scan_enable),
        .test_mode        (test_mode),
        .mbist_mode       (mbist_mode),
        .scan_in          (scan_in[15:12]),
        .scan_out         (scan_out[15:12]),
        .req_valid        (req_valid[3]),
        .req_addr         (req_addr[159:120]),
        .req_half         (req_half[15:12]),
        .req_range_coef   (req_range_coef[255:192]),
        .req_lateral_coef (req_lateral_coef[63:48]),
        .wr_valid         (wr_valid[3]),
        .wr_data          (wr_data),
        .wr_beam          (wr_beam),
        .wr_range         (wr_range),
        .bist_write       (bist_write),
        .bist_read        (bist_read),
        .bist_addr        (bist_addr),
        .bist_checker     (bist_checker),
        .bist_invert      (bist_invert),
        .bist_fail        (bist_fail[15:12]),
        .partial_valid    (partial_valid[3]),
        .partial_data     (partial_data[91:69])
    );

    // Top chains are stitched after synthesis.
    logic [7:0] unused_scan_in;

    assign scan_out[23:16] = '0;
    assign unused_scan_in  = scan_in[23:16];

    // ------------------------------------------------------------------------
    // Sum and output FIFO
    // ------------------------------------------------------------------------

    logic        sum_valid;
    logic        sum_sof;
    logic        sum_eol;
    logic [15:0] sum_pixel;

    dsc_sum u_sum (
        .clk          (pix_clk),
        .rst_n        (pix_reset_n),
        .in_valid     (request_valid),
        .in_sof       (request_sof),
        .in_eol       (request_eol),
        .in_in_sector (request_in_sector),
        .partial_data (partial_data),
        .background   (background),
        .out_valid    (sum_valid),
        .out_sof      (sum_sof),
        .out_eol      (sum_eol),
        .out_pixel    (sum_pixel)
    );

    logic        fifo_bist_write;
    logic        fifo_bist_read;
    logic [8:0]  fifo_bist_addr;
    logic [31:0] fifo_bist_data;
    logic [31:0] fifo_read_data;

    dsc_out_fifo u_out_fifo (
        .clk          (pix_clk),
        .rst_n        (pix_reset_n),
        .mbist_mode   (mbist_mode),
        .in_valid     (sum_valid),
        .in_sof       (sum_sof),
        .in_eol       (sum_eol),
        .in_pixel     (sum_pixel),
        .m_pix_tdata  (m_pix_tdata),
        .m_pix_tuser  (m_pix_tuser),
        .m_pix_tlast  (m_pix_tlast),
        .m_pix_tvalid (m_pix_tvalid),
        .m_pix_tready (m_pix_tready),
        .fifo_write   (fifo_write),
        .fifo_read    (fifo_read),
        .bist_write   (fifo_bist_write),
        .bist_read    (fifo_bist_read),
        .bist_addr    (fifo_bist_addr),
        .bist_data    (fifo_bist_data),
        .read_data    (fifo_read_data)
    );

    // ------------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------------

    dsc_mbist u_mbist (
        .clk               (pix_clk),
        .rst_n             (pix_reset_n),
        .mbist_mode        (mbist_mode),
        .test_mode         (test_mode),
        .scan_enable       (scan_enable),
        .bist_write        (bist_write),
        .bist_read         (bist_read),
        .bist_addr         (bist_addr),
        .bist_checker      (bist_checker),
        .bist_invert       (bist_invert),
        .bist_fail         (bist_fail),
        .fifo_bist_write   (fifo_bist_write),
        .fifo_bist_read    (fifo_bist_read),
        .fifo_bist_addr    (fifo_bist_addr),
        .fifo_bist_data    (fifo_bist_data),
        .fifo_read_data    (fifo_read_data),
        .table_bist_write  (table_bist_write),
        .table_bist_read   (table_bist_read),
        .table_bist_addr   (table_bist_addr),
        .table_bist_data   (table_bist_data),
        .range_read_data   (range_word),
        .lateral_read_data (lateral_word),
        .mbist_done        (mbist_done),
        .mbist_fail        (mbist_fail)
    );

    // ------------------------------------------------------------------------
    // Read path latency check
    // ------------------------------------------------------------------------

    // Request register (edge 0) to partial output (edge 8) and to the sum
    // register (edge 10). The shift registers feed only the assertions.
    logic [9:0] request_history [4];

    always_ff @(posedge pix_clk or negedge pix_reset_n) begin
        if (!pix_reset_n) begin
            for (int p = 0; p < 4; p++) begin
                request_history[p] <= '0;
            end
        end else begin
            for (int p = 0; p < 4; p++) begin
                request_history[p] <= {request_history[p][8:0], req_valid[p]};
                assert (partial_valid[p] == request_history[p][7])
                    else $error("partition %0d partial not at edge 8", p);
            end
            assert (sum_valid == request_history[0][9])
                else $error("sum register not at edge 10");
        end
    end

endmodule
