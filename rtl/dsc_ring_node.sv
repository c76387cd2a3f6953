// ============================================================================
// dsc_ring_node.sv  Register ring node and register file
// ============================================================================

module dsc_ring_node (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_enable,

    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_strobe,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_strobe,

    output logic        launch,
    output logic [1:0]  launch_kind,
    output logic [7:0]  launch_addr,
    output logic [63:0] launch_data,
    input  logic        transfer_busy,
    input  logic        transfer_id,
    input  logic [1:0]  transfer_kind,
    input  logic [7:0]  transfer_addr,
    input  logic [15:0] transfer_value,
    input  logic        result_valid,
    input  logic        result_done,

    input  logic        pix_reset_status,
    input  logic        idle_status,
    input  logic        commit_pending_status,
    input  logic        mbist_done_status,
    input  logic        mbist_fail_status,
    input  logic        acq_error_status
);

    localparam int         DEPTH     = 13;
    localparam logic [3:0] MAX_BYTES = 4'd12;

    localparam logic [7:0] CMD_READ        = 8'h01;
    localparam logic [7:0] CMD_WRITE       = 8'h02;
    localparam logic [7:0] CMD_TABLE_WRITE = 8'h03;

    localparam logic [7:0] STATUS_DONE    = 8'h01;
    localparam logic [7:0] STATUS_REFUSED = 8'h02;
    localparam logic [7:0] STATUS_ERROR   = 8'h03;

    localparam logic [7:0] ADDR_ID          = 8'h00;
    localparam logic [7:0] ADDR_CONTROL     = 8'h01;
    localparam logic [7:0] ADDR_STATUS      = 8'h02;
    localparam logic [7:0] ADDR_APEX_X      = 8'h10;
    localparam logic [7:0] ADDR_APEX_Y      = 8'h11;
    localparam logic [7:0] ADDR_RANGE_SCALE = 8'h12;
    localparam logic [7:0] ADDR_ANGLE_START = 8'h13;
    localparam logic [7:0] ADDR_BEAM_SCALE  = 8'h14;
    localparam logic [7:0] ADDR_BACKGROUND  = 8'h15;
    localparam logic [7:0] ADDR_COMMIT      = 8'h1F;

    localparam logic [15:0] ID_VALUE = 16'hD5C0;

    // ------------------------------------------------------------------------
    // Frame tracking
    // ------------------------------------------------------------------------

    logic        frame_active;
    logic        frame_drop;
    logic        frame_here;
    logic [3:0]  byte_count;
    logic [7:0]  frame_cmd;
    logic [7:0]  frame_addr;
    logic [63:0] frame_data;

    logic frame_accept;
    logic frame_too_long;
    logic frame_end;
    logic forward_byte;

    assign frame_accept   = ring_in_strobe && !frame_active && !frame_drop;
    assign frame_too_long = frame_active && ring_in_strobe && byte_count == MAX_BYTES;
    assign frame_end      = frame_active && !ring_in_strobe;
    assign forward_byte   = frame_accept || (frame_active && ring_in_strobe && !frame_too_long);

    // After reset the node ignores the input until the strobe has been seen
    // low, so a frame cut by the reset is never parsed from its middle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_active <= 1'b0;
            frame_drop   <= 1'b1;
            frame_here   <= 1'b0;
            byte_count   <= '0;
            frame_cmd    <= '0;
            frame_addr   <= '0;
            frame_data   <= '0;
        end else begin
            if (!ring_in_strobe) begin
                frame_active <= 1'b0;
                frame_drop   <= 1'b0;
            end else if (frame_too_long) begin
                frame_active <= 1'b0;
                frame_drop   <= 1'b1;
            end else if (frame_accept) begin
                frame_active <= 1'b1;
                frame_here   <= ring_in_data == 8'h00;
                byte_count   <= 4'd1;
            end else if (frame_active) begin
                byte_count <= byte_count + 4'd1;
                if (byte_count == 4'd1) begin
                    frame_cmd <= ring_in_data;
                end
                if (byte_count == 4'd2) begin
                    frame_addr <= ring_in_data;
                end
                if (byte_count >= 4'd3 && byte_count <= 4'd10) begin
                    frame_data <= {frame_data[55:0], ring_in_data};
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Command decode at the end of a frame
    // ------------------------------------------------------------------------

    logic        length_short;
    logic        length_six;
    logic        length_twelve;
    logic        is_read;
    logic        is_write;
    logic        is_table_write;
    logic        addr_readable;
    logic        addr_pixel;
    logic        write_status;
    logic        write_pixel;
    logic        table_legal;
    logic        pixel_request;
    logic        pixel_refused;
    logic [15:0] write_value;
    logic [15:0] read_value;

    assign length_short   = byte_count < 4'd4;
    assign length_six     = byte_count == 4'd6;
    assign length_twelve  = byte_count == 4'd12;
    assign is_read        = frame_cmd == CMD_READ && length_six;
    assign is_write       = frame_cmd == CMD_WRITE && length_six;
    assign is_table_write = frame_cmd == CMD_TABLE_WRITE && length_twelve;
    assign write_value    = frame_data[23:8];

    always_comb begin
        addr_pixel = 1'b0;
        case (frame_addr)
            ADDR_CONTROL,
            ADDR_APEX_X,
            ADDR_APEX_Y,
            ADDR_RANGE_SCALE,
            ADDR_ANGLE_START,
            ADDR_BEAM_SCALE,
            ADDR_BACKGROUND,
            ADDR_COMMIT: addr_pixel = 1'b1;
            default:     addr_pixel = 1'b0;
        endcase
    end

    assign addr_readable = addr_pixel || frame_addr == ADDR_ID || frame_addr == ADDR_STATUS;
    assign write_status  = is_write && frame_addr == ADDR_STATUS;
    assign write_pixel   = is_write && addr_pixel;
    assign table_legal   = is_table_write && !frame_addr[7];
    assign pixel_request = write_pixel || table_legal;
    assign pixel_refused = transfer_busy || pix_reset_status;

    logic end_here;
    logic end_status;
    logic end_error;
    logic end_read;

    assign end_here   = frame_end && frame_here;
    assign end_status = end_here && !length_short;
    assign end_read   = end_status && is_read;
    assign end_error  = end_status && !((is_read && addr_readable) || write_status || pixel_request);

    assign launch      = end_status && pixel_request && !pixel_refused;
    assign launch_kind = frame_cmd[1:0];
    assign launch_addr = frame_addr;
    assign launch_data = is_table_write ? frame_data : {48'd0, write_value};

    logic [7:0] status_code;

    always_comb begin
        if (end_error) begin
            status_code = STATUS_ERROR;
        end else if (pixel_request && pixel_refused) begin
            status_code = STATUS_REFUSED;
        end else begin
            status_code = STATUS_DONE;
        end
    end

    // ------------------------------------------------------------------------
    // Register file copies
    // ------------------------------------------------------------------------

    logic               copy_update;
    logic               copy_clk;
    logic               control_copy;
    logic signed [11:0] apex_x_copy;
    logic signed [11:0] apex_y_copy;
    logic        [15:0] range_scale_copy;
    logic        [15:0] angle_start_copy;
    logic        [15:0] beam_scale_copy;
    logic        [15:0] background_copy;
    logic               copy_clock_enable;

    // The gate opens during reset as well, so the copies are cleared even
    // where the reset is asserted from the first instant.
    assign copy_update       = result_valid && result_done && transfer_kind == CMD_WRITE[1:0];
    assign copy_clock_enable = copy_update || !rst_n;

    dsc_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (copy_clock_enable),
        .test_enable (test_mode || scan_enable),
        .gated_clk   (copy_clk)
    );

    // Copies follow accepted transfers only, so a read returns what the
    // pixel side holds unless that domain was reset since.
    always_ff @(posedge copy_clk or negedge rst_n) begin
        if (!rst_n) begin
            control_copy     <= 1'b0;
            apex_x_copy      <= '0;
            apex_y_copy      <= '0;
            range_scale_copy <= '0;
            angle_start_copy <= '0;
            beam_scale_copy  <= '0;
            background_copy  <= '0;
        end else if (copy_update) begin
            case (transfer_addr)
                ADDR_CONTROL:     control_copy     <= transfer_value[0];
                ADDR_APEX_X:      apex_x_copy      <= transfer_value[11:0];
                ADDR_APEX_Y:      apex_y_copy      <= transfer_value[11:0];
                ADDR_RANGE_SCALE: range_scale_copy <= transfer_value[15:0];
                ADDR_ANGLE_START: angle_start_copy <= transfer_value[15:0];
                ADDR_BEAM_SCALE:  beam_scale_copy  <= transfer_value[15:0];
                ADDR_BACKGROUND:  background_copy  <= transfer_value[15:0];
                default:          ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Sticky status bits
    // ------------------------------------------------------------------------

    logic sticky_refused;
    logic sticky_frame_error;
    logic sticky_acq_error;
    logic set_refused;
    logic set_frame_error;
    logic out_refused;

    assign set_refused     = (end_status && !end_error && pixel_request && pixel_refused) || out_refused;
    assign set_frame_error = frame_too_long || (end_here && length_short) || end_error;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky_refused     <= 1'b0;
            sticky_frame_error <= 1'b0;
            sticky_acq_error   <= 1'b0;
        end else begin
            if (set_refused) begin
                sticky_refused <= 1'b1;
            end else if (write_status && end_status && write_value[8]) begin
                sticky_refused <= 1'b0;
            end
            if (set_frame_error) begin
                sticky_frame_error <= 1'b1;
            end else if (write_status && end_status && write_value[9]) begin
                sticky_frame_error <= 1'b0;
            end
            if (acq_error_status) begin
                sticky_acq_error <= 1'b1;
            end else if (write_status && end_status && write_value[10]) begin
                sticky_acq_error <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register read
    // ------------------------------------------------------------------------

    logic [15:0] status_value;

    assign status_value = {5'd0, sticky_acq_error, sticky_frame_error, sticky_refused,
                           2'd0, mbist_fail_status, mbist_done_status, transfer_busy,
                           commit_pending_status, idle_status, pix_reset_status};

    always_comb begin
        case (frame_addr)
            ADDR_ID:          read_value = ID_VALUE;
            ADDR_CONTROL:     read_value = {15'd0, control_copy};
            ADDR_STATUS:      read_value = status_value;
            ADDR_APEX_X:      read_value = {{4{apex_x_copy[11]}}, apex_x_copy};
            ADDR_APEX_Y:      read_value = {{4{apex_y_copy[11]}}, apex_y_copy};
            ADDR_RANGE_SCALE: read_value = range_scale_copy;
            ADDR_ANGLE_START: read_value = angle_start_copy;
            ADDR_BEAM_SCALE:  read_value = beam_scale_copy;
            ADDR_BACKGROUND:  read_value = background_copy;
            default:          read_value = 16'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Transfer results
    // ------------------------------------------------------------------------

    // Two result slots, indexed by the request toggle, because the next
    // transfer can start before the status byte of the previous one leaves.
    logic [1:0] slot_valid;
    logic [1:0] slot_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= '0;
            slot_done  <= '0;
        end else begin
            if (result_valid) begin
                slot_valid[transfer_id] <= 1'b1;
                slot_done[transfer_id]  <= result_done;
            end
            if (launch) begin
                slot_valid[!transfer_id] <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Delay line
    // ------------------------------------------------------------------------

    logic [7:0] line_data    [DEPTH];
    logic       line_strobe  [DEPTH];
    logic       line_pending [DEPTH];
    logic       line_slot    [DEPTH];

    logic [7:0] entry_data;
    logic       pending_out;
    logic       pending_done;

    assign entry_data   = frame_accept ? ring_in_data - 8'd1 : ring_in_data;
    assign pending_out  = line_strobe[DEPTH-2] && line_pending[DEPTH-2];
    assign pending_done = slot_valid[line_slot[DEPTH-2]] && slot_done[line_slot[DEPTH-2]];
    assign out_refused  = pending_out && !pending_done;

    // A frame reaching its 13th byte still has its first byte inside the
    // line, so clearing the strobes of every stage drops it whole.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < DEPTH; i++) begin
                line_data[i]    <= '0;
                line_strobe[i]  <= 1'b0;
                line_pending[i] <= 1'b0;
                line_slot[i]    <= 1'b0;
            end
        end else begin
            line_data[0]    <= forward_byte ? entry_data : 8'd0;
            line_strobe[0]  <= forward_byte;
            line_pending[0] <= 1'b0;
            line_slot[0]    <= 1'b0;

            for (int i = 1; i < DEPTH; i++) begin
                line_data[i]    <= frame_too_long ? 8'd0 : line_data[i-1];
                line_strobe[i]  <= line_strobe[i-1] && !frame_too_long;
                line_pending[i] <= line_pending[i-1];
                line_slot[i]    <= line_slot[i-1];
            end

            if (end_status) begin
                line_data[1]    <= status_code;
                line_pending[1] <= launch;
                line_slot[1]    <= !transfer_id;
            end

            if (end_read) begin
                line_data[2] <= addr_readable ? read_value[7:0] : 8'd0;
                line_data[3] <= addr_readable ? read_value[15:8] : 8'd0;
            end

            if (pending_out) begin
                line_data[DEPTH-1]    <= pending_done ? STATUS_DONE : STATUS_REFUSED;
                line_pending[DEPTH-1] <= 1'b0;
            end
        end
    end

    assign ring_out_data   = line_data[DEPTH-1];
    assign ring_out_strobe = line_strobe[DEPTH-1];

endmodule
