// ============================================================================
// dsc_scale.sv     Range and angle to sample and beam index
// ============================================================================

module dsc_scale (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               in_valid,
    input  logic               in_sof,
    input  logic               in_eol,
    input  logic               in_in_sector,
    input  logic signed [19:0] in_magnitude,
    input  logic signed [17:0] in_angle,
    input  logic        [15:0] range_scale,
    input  logic signed [15:0] angle_start,
    input  logic        [15:0] beam_scale,
    output logic               out_valid,
    output logic               out_read,
    output logic               out_sof,
    output logic               out_eol,
    output logic               out_in_sector,
    output logic        [7:0]  out_range_index,
    output logic        [5:0]  out_range_phase,
    output logic        [6:0]  out_beam_index,
    output logic        [5:0]  out_beam_phase
);

    localparam logic signed [24:0] RANGE_LIMIT = 25'sd16320;
    localparam logic signed [18:0] BEAM_LIMIT  = 19'sd8128;

    // ------------------------------------------------------------------------
    // Input register and frame geometry
    // ------------------------------------------------------------------------

    // Each geometry copy is taken from the active set as the first pixel of a
    // frame enters the stage that uses it. The active set only changes at a
    // frame start, so it is still the same when that pixel gets there.
    logic               s0_valid;
    logic               s0_sof;
    logic               s0_eol;
    logic               s0_in_sector;
    logic signed [19:0] s0_magnitude;
    logic signed [17:0] s0_angle;
    logic        [15:0] frame_range_scale;
    logic signed [15:0] frame_angle_start;
    logic        [15:0] frame_beam_scale;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s0_valid     <= 1'b0;
            s0_sof       <= 1'b0;
            s0_eol       <= 1'b0;
            s0_in_sector <= 1'b0;
            s0_magnitude <= '0;
            s0_angle     <= '0;
        end else begin
            s0_valid     <= in_valid;
            s0_sof       <= in_sof;
            s0_eol       <= in_eol;
            s0_in_sector <= in_valid && in_in_sector;
            s0_magnitude <= in_magnitude;
            s0_angle     <= in_angle;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_range_scale <= '0;
            frame_angle_start <= '0;
        end else if (in_valid && in_sof) begin
            frame_range_scale <= range_scale;
            frame_angle_start <= angle_start;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_beam_scale <= '0;
        end else if (s0_valid && s0_sof) begin
            frame_beam_scale <= beam_scale;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: angle offset, range partial products
    // ------------------------------------------------------------------------

    logic               s1_valid;
    logic               s1_sof;
    logic               s1_eol;
    logic               s1_in_sector;
    logic signed [18:0] s1_angle_offset;
    logic signed [28:0] s1_range_low;
    logic signed [28:0] s1_range_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid        <= 1'b0;
            s1_sof          <= 1'b0;
            s1_eol          <= 1'b0;
            s1_in_sector    <= 1'b0;
            s1_angle_offset <= '0;
            s1_range_low    <= '0;
            s1_range_high   <= '0;
        end else begin
            s1_valid        <= s0_valid;
            s1_sof          <= s0_sof;
            s1_eol          <= s0_eol;
            s1_in_sector    <= s0_in_sector;
            s1_angle_offset <= 19'(s0_angle) - 19'($signed({frame_angle_start, 2'b00}));
            s1_range_low    <= 29'(s0_magnitude) * $signed({1'b0, frame_range_scale[7:0]});
            s1_range_high   <= 29'(s0_magnitude) * $signed({1'b0, frame_range_scale[15:8]});
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: range sum, beam partial products
    // ------------------------------------------------------------------------

    logic signed [24:0] range_fix;

    assign range_fix = 25'((37'(s1_range_low) + (37'(s1_range_high) <<< 8)) >>> 12);

    logic               s2_valid;
    logic               s2_sof;
    logic               s2_eol;
    logic               s2_in_sector;
    logic signed [24:0] s2_range_fix;
    logic signed [27:0] s2_beam_low;
    logic signed [27:0] s2_beam_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid     <= 1'b0;
            s2_sof       <= 1'b0;
            s2_eol       <= 1'b0;
            s2_in_sector <= 1'b0;
            s2_range_fix <= '0;
            s2_beam_low  <= '0;
            s2_beam_high <= '0;
        end else begin
            s2_valid     <= s1_valid;
            s2_sof       <= s1_sof;
            s2_eol       <= s1_eol;
            s2_in_sector <= s1_in_sector;
            s2_range_fix <= range_fix;
            s2_beam_low  <= 28'(s1_angle_offset) * $signed({1'b0, frame_beam_scale[7:0]});
            s2_beam_high <= 28'(s1_angle_offset) * $signed({1'b0, frame_beam_scale[15:8]});
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: beam sum, range test
    // ------------------------------------------------------------------------

    logic signed [18:0] beam_fix;

    assign beam_fix = 19'((35'(s2_beam_low) + (35'(s2_beam_high) <<< 8)) >>> 16);

    logic               s3_valid;
    logic               s3_sof;
    logic               s3_eol;
    logic               s3_in_sector;
    logic        [13:0] s3_range_fix;
    logic signed [18:0] s3_beam_fix;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid     <= 1'b0;
            s3_sof       <= 1'b0;
            s3_eol       <= 1'b0;
            s3_in_sector <= 1'b0;
            s3_range_fix <= '0;
            s3_beam_fix  <= '0;
        end else begin
            s3_valid     <= s2_valid;
            s3_sof       <= s2_sof;
            s3_eol       <= s2_eol;
            s3_in_sector <= s2_in_sector && s2_range_fix >= 25'sd0 && s2_range_fix <= RANGE_LIMIT;
            s3_range_fix <= s2_range_fix[13:0];
            s3_beam_fix  <= beam_fix;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: beam test, index registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid       <= 1'b0;
            out_sof         <= 1'b0;
            out_eol         <= 1'b0;
            out_in_sector   <= 1'b0;
            out_range_index <= '0;
            out_beam_index  <= '0;
        end else begin
            out_valid       <= s3_valid;
            out_sof         <= s3_sof;
            out_eol         <= s3_eol;
            out_in_sector   <= s3_in_sector && s3_beam_fix >= 19'sd0 && s3_beam_fix <= BEAM_LIMIT;
            out_range_index <= s3_range_fix[13:6];
            out_beam_index  <= s3_beam_fix[12:6];
        end
    end

    // The table read enable and the phases drive the kernel tables' A_MEN,
    // A_REN and A_ADDR, so they have no asynchronous reset and change only
    // after a clock edge. In reset they load the cleared stage 3 on every
    // edge, so the read enable is low from the first edge of a pixel reset.
    // out_read is a copy of out_valid for the tables; the pipeline keeps
    // out_valid, which the reset clears.
    always_ff @(posedge clk) begin
        out_read        <= s3_valid;
        out_range_phase <= s3_range_fix[5:0];
        out_beam_phase  <= s3_beam_fix[5:0];
    end

endmodule
