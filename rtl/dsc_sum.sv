// ============================================================================
// dsc_sum.sv       Sum of partials, rounding and clamping
// ============================================================================

module dsc_sum (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic        in_sof,
    input  logic        in_eol,
    input  logic        in_in_sector,
    input  logic [91:0] partial_data,
    input  logic [15:0] background,
    output logic        out_valid,
    output logic        out_sof,
    output logic        out_eol,
    output logic [15:0] out_pixel
);

    // Request register to partial capture, edges 0 to 9
    localparam int MARKER_STAGES = 9;

    // ------------------------------------------------------------------------
    // Marker delay
    // ------------------------------------------------------------------------

    logic marker_valid     [MARKER_STAGES];
    logic marker_sof       [MARKER_STAGES];
    logic marker_eol       [MARKER_STAGES];
    logic marker_in_sector [MARKER_STAGES];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < MARKER_STAGES; stage++) begin
                marker_valid[stage]     <= 1'b0;
                marker_sof[stage]       <= 1'b0;
                marker_eol[stage]       <= 1'b0;
                marker_in_sector[stage] <= 1'b0;
            end
        end else begin
            marker_valid[0]     <= in_valid;
            marker_sof[0]       <= in_sof;
            marker_eol[0]       <= in_eol;
            marker_in_sector[0] <= in_valid && in_in_sector;
            for (int stage = 1; stage < MARKER_STAGES; stage++) begin
                marker_valid[stage]     <= marker_valid[stage-1];
                marker_sof[stage]       <= marker_sof[stage-1];
                marker_eol[stage]       <= marker_eol[stage-1];
                marker_in_sector[stage] <= marker_in_sector[stage-1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Partial capture, edge 9
    // ------------------------------------------------------------------------

    logic signed [22:0] capture [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int p = 0; p < 4; p++) begin
                capture[p] <= '0;
            end
        end else begin
            for (int p = 0; p < 4; p++) begin
                capture[p] <= partial_data[23*p +: 23];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame background, edge 9
    // ------------------------------------------------------------------------

    // The copy is loaded while the first pixel of a frame is in the last but
    // one marker stage, so it changes on exactly the edge on which that pixel
    // reaches the output select. Loading it any earlier gives the last pixels
    // of the previous frame the new level when frames run back to back.
    logic [15:0] frame_background;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_background <= '0;
        end else if (marker_valid[MARKER_STAGES-2] && marker_sof[MARKER_STAGES-2]) begin
            frame_background <= background;
        end
    end

    // ------------------------------------------------------------------------
    // Add, round and clamp, edge 10
    // ------------------------------------------------------------------------

    logic signed [22:0] rounded;
    logic        [15:0] clamped;

    assign rounded = 23'((25'(capture[0]) + 25'(capture[1]) + 25'(capture[2]) + 25'(capture[3]) + 25'sd2) >>> 2);

    assign clamped = rounded[22]            ? 16'd0    :
                     rounded[21:16] != 6'd0 ? 16'hFFFF :
                     rounded[15:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_sof   <= 1'b0;
            out_eol   <= 1'b0;
            out_pixel <= '0;
        end else begin
            out_valid <= marker_valid[MARKER_STAGES-1];
            out_sof   <= marker_sof[MARKER_STAGES-1];
            out_eol   <= marker_eol[MARKER_STAGES-1];
            out_pixel <= marker_in_sector[MARKER_STAGES-1] ? clamped : frame_background;
        end
    end

endmodule
