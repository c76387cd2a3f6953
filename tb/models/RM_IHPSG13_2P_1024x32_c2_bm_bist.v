// ============================================================================
// RM_IHPSG13_2P_1024x32_c2_bm_bist.v
// Bank macro model with read collisions and pin timing checks
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Pin timing errors, port B enables and BIST words
// ----------------------------------------------------------------------------
// The SRAM models count pins that change between clock edges here, and every
// bench adds the count to its own errors. Only the first few are printed.
// With +sram_pin_check=off the changes are printed but not counted, so that
// the checks behind a failing pin check can be seen on their own.
package sram_pin_check;
    localparam int REPORTS = 8;

    int errors  = 0;
    int changes = 0;

    function automatic void report(input string path, input string moved, input string port, input real after_ns);
        string setting;
        bit    counted;
        counted = !($value$plusargs("sram_pin_check=%s", setting) && setting == "off");
        changes++;
        if (counted)
            errors++;
        if (changes <= REPORTS)
            $display("%0.3f ns  %s: SRAM pin between clock edges: %s%s changed %0.3f ns after the %s_CLK edge%s",
                     $realtime, counted ? "error" : "note", path, moved, after_ns, port, counted ? "" : " (not counted)");
    endfunction

    // Port B enables as each bank model took them at its last B_CLK edge.
    // Benches find a macro here by a part of its path, because a synthesised
    // partition keeps no register names that a bench could probe instead.
    localparam int MACROS = 64;

    int    macro_count = 0;
    string macro_path [MACROS];
    real   b_taken_ns [MACROS];
    logic  b_men [MACROS];
    logic  b_ren [MACROS];

    function automatic int enter(input string path);
        if (macro_count == MACROS)
            $fatal(1, "sram_pin_check: more than %0d bank macros", MACROS);
        macro_path[macro_count] = path;
        b_taken_ns[macro_count] = -1.0;
        b_men[macro_count] = 1'bx;
        b_ren[macro_count] = 1'bx;
        macro_count++;
        return macro_count - 1;
    endfunction

    function automatic void port_b_taken(input int index, input logic men, input logic ren);
        b_taken_ns[index] = $realtime;
        b_men[index] = men;
        b_ren[index] = ren;
    endfunction

    // BIST words written through port A since the last clear, one bit per
    // word of the address's parity: solid 0, solid 1, checkerboard 0 and
    // checkerboard 1. Any other word is counted as a stray.
    localparam int WORDS = 1024;

    bit [3:0] bist_words [MACROS][WORDS];
    int       bist_strays [MACROS];

    function automatic void bist_write_taken(input int index, input logic [9:0] address, input logic [31:0] word);
        logic [31:0] checkerboard;
        checkerboard = address[0] ? 32'h5555_5555 : 32'hAAAA_AAAA;
        if (word == 32'h0000_0000)
            bist_words[index][address][0] = 1'b1;
        else if (word == 32'hFFFF_FFFF)
            bist_words[index][address][1] = 1'b1;
        else if (word == checkerboard)
            bist_words[index][address][2] = 1'b1;
        else if (word == ~checkerboard)
            bist_words[index][address][3] = 1'b1;
        else
            bist_strays[index]++;
    endfunction

    function automatic void bist_words_clear();
        for (int m = 0; m < macro_count; m++) begin
            for (int a = 0; a < WORDS; a++)
                bist_words[m][a] = 4'h0;
            bist_strays[m] = 0;
        end
    endfunction

    // Addresses of one macro that lack one of the four words
    function automatic int bist_words_missing(input int index);
        int missing;
        missing = 0;
        for (int a = 0; a < WORDS; a++)
            if (bist_words[index][a] != 4'hF)
                missing++;
        return missing;
    endfunction

    // Addresses without all four words and stray words of one macro, as a
    // line for the bench's error report, or empty
    function automatic string bist_words_problem(input int index);
        int missing;
        missing = bist_words_missing(index);
        if (missing == 0 && bist_strays[index] == 0)
            return "";
        return $sformatf("%s: %0d addresses not written with all four BIST words, %0d other words written",
                         macro_path[index], missing, bist_strays[index]);
    endfunction

    function automatic bit path_has(input string path, input string part);
        for (int i = 0; i + part.len() <= path.len(); i++)
            if (path.substr(i, i + part.len() - 1) == part)
                return 1'b1;
        return 1'b0;
    endfunction

    // First macro whose path contains part, -1 if none
    function automatic int find(input string part);
        for (int m = 0; m < macro_count; m++)
            if (path_has(macro_path[m], part))
                return m;
        return -1;
    endfunction
endpackage

module RM_IHPSG13_2P_1024x32_c2_bm_bist (
    A_CLK,
    A_MEN,
    A_WEN,
    A_REN,
    A_ADDR,
    A_DIN,
    A_DLY,
    A_DOUT,
    A_BM,
    A_BIST_CLK,
    A_BIST_EN,
    A_BIST_MEN,
    A_BIST_WEN,
    A_BIST_REN,
    A_BIST_ADDR,
    A_BIST_DIN,
    A_BIST_BM,
    B_CLK,
    B_MEN,
    B_WEN,
    B_REN,
    B_ADDR,
    B_DIN,
    B_DLY,
    B_DOUT,
    B_BM,
    B_BIST_CLK,
    B_BIST_EN,
    B_BIST_MEN,
    B_BIST_WEN,
    B_BIST_REN,
    B_BIST_ADDR,
    B_BIST_DIN,
    B_BIST_BM
);

    input         A_CLK;
    input         A_MEN;
    input         A_WEN;
    input         A_REN;
    input  [9:0]  A_ADDR;
    input  [31:0] A_DIN;
    input         A_DLY;
    output [31:0] A_DOUT;
    input  [31:0] A_BM;
    input         A_BIST_CLK;
    input         A_BIST_EN;
    input         A_BIST_MEN;
    input         A_BIST_WEN;
    input         A_BIST_REN;
    input  [9:0]  A_BIST_ADDR;
    input  [31:0] A_BIST_DIN;
    input  [31:0] A_BIST_BM;
    input         B_CLK;
    input         B_MEN;
    input         B_WEN;
    input         B_REN;
    input  [9:0]  B_ADDR;
    input  [31:0] B_DIN;
    input         B_DLY;
    output [31:0] B_DOUT;
    input  [31:0] B_BM;
    input         B_BIST_CLK;
    input         B_BIST_EN;
    input         B_BIST_MEN;
    input         B_BIST_WEN;
    input         B_BIST_REN;
    input  [9:0]  B_BIST_ADDR;
    input  [31:0] B_BIST_DIN;
    input  [31:0] B_BIST_BM;

    // Reads and writes of one word whose edges lie this close are corrupted
    localparam real COLLISION_NS = 1.0;

    reg [31:0] memory [0:1023];
    reg [31:0] a_read_data;
    reg [31:0] b_read_data;

    real       a_write_time;
    reg [9:0]  a_write_address;
    real       b_read_time;
    reg [9:0]  b_read_address;
    reg [31:0] b_read_word;

    initial begin
        a_write_time    = -1.0e9;
        a_write_address = 10'd0;
        b_read_time     = -1.0e9;
        b_read_address  = 10'd0;
    end

    // ------------------------------------------------------------------------
    // Stuck-at fault
    // ------------------------------------------------------------------------
    // +bank_fault=INSTANCE:ADDRESS:BIT:VALUE holds one bit of one word at VALUE
    // on every read, in the instances whose path contains INSTANCE. A list of
    // faults is separated by commas, and the first one that matches is used.
    // Without the plusarg the model is fault free.
    reg     fault_on;
    integer fault_address;
    integer fault_bit;
    integer fault_value;

    initial begin : fault_setup
        string text;
        string path;
        string field [4];
        int    count;
        int    start;
        path          = $sformatf("%m");
        fault_on      = 1'b0;
        fault_address = 0;
        fault_bit     = 0;
        fault_value   = 0;
        if ($value$plusargs("bank_fault=%s", text)) begin
            count = 0;
            start = 0;
            for (int i = 0; i <= text.len(); i++) begin
                if (i == text.len() || text[i] == "," || text[i] == ":") begin
                    if (count > 3)
                        $fatal(1, "bad +bank_fault=%s, expected INSTANCE:ADDRESS:BIT:VALUE", text);
                    field[count] = i > start ? text.substr(start, i - 1) : "";
                    count++;
                    start = i + 1;
                end
                if (i == text.len() || text[i] == ",") begin
                    if (count != 4 || field[0] == "" || field[1].atoi() > 1023 || field[2].atoi() > 31)
                        $fatal(1, "bad +bank_fault=%s, expected INSTANCE:ADDRESS:BIT:VALUE", text);
                    if (!fault_on && sram_pin_check::path_has(path, field[0])) begin
                        fault_on      = 1'b1;
                        fault_address = field[1].atoi();
                        fault_bit     = field[2].atoi();
                        fault_value   = field[3].atoi();
                        $display("%s: word %0d bit %0d stuck at %0d", path, fault_address, fault_bit, fault_value & 1);
                    end
                    count = 0;
                end
            end
        end
    end

    function automatic [31:0] stored(input [9:0] address, input [31:0] word);
        stored = word;
        if (fault_on && address == fault_address)
            stored[fault_bit] = fault_value[0];
    endfunction

    // ------------------------------------------------------------------------
    // BIST multiplexers
    // ------------------------------------------------------------------------
    wire [9:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] a_din     = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    wire [31:0] a_bm      = A_BIST_EN ? A_BIST_BM   : A_BM;
    wire        a_men     = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    wire        a_wen     = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    wire        a_ren     = A_BIST_EN ? A_BIST_REN  : A_REN;
    wire        a_clk     = A_BIST_EN ? A_BIST_CLK  : A_CLK;

    wire [9:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    wire [31:0] b_din     = B_BIST_EN ? B_BIST_DIN  : B_DIN;
    wire [31:0] b_bm      = B_BIST_EN ? B_BIST_BM   : B_BM;
    wire        b_men     = B_BIST_EN ? B_BIST_MEN  : B_MEN;
    wire        b_wen     = B_BIST_EN ? B_BIST_WEN  : B_WEN;
    wire        b_ren     = B_BIST_EN ? B_BIST_REN  : B_REN;
    wire        b_clk     = B_BIST_EN ? B_BIST_CLK  : B_CLK;

    // ------------------------------------------------------------------------
    // Port A
    // ------------------------------------------------------------------------
    // A write within the window after a port-B read of the same word spoils
    // the data that read returned.
    always @(posedge a_clk) begin
        if (a_men && a_wen) begin
            memory[a_address] <= (memory[a_address] & ~a_bm) | (a_din & a_bm);
            if (A_BIST_EN)
                sram_pin_check::bist_write_taken(macro_index, a_address, a_din);
            if (a_ren)
                a_read_data <= stored(a_address, (memory[a_address] & ~a_bm) | (a_din & a_bm));
            a_write_time    = $realtime;
            a_write_address = a_address;
            if (($realtime - b_read_time) <= COLLISION_NS && b_read_address == a_address)
                b_read_data <= ~b_read_word;
        end
        else if (a_men && a_ren) begin
            a_read_data <= stored(a_address, memory[a_address]);
        end
    end

    // ------------------------------------------------------------------------
    // Port B
    // ------------------------------------------------------------------------
    always @(posedge b_clk) begin
        if (b_men && b_wen) begin
            memory[b_address] <= (memory[b_address] & ~b_bm) | (b_din & b_bm);
            if (b_ren)
                b_read_data <= stored(b_address, (memory[b_address] & ~b_bm) | (b_din & b_bm));
        end
        else if (b_men && b_ren) begin
            b_read_word    = stored(b_address, memory[b_address]);
            b_read_time    = $realtime;
            b_read_address = b_address;
            if (($realtime - a_write_time) <= COLLISION_NS && a_write_address == b_address)
                b_read_data <= ~b_read_word;
            else
                b_read_data <= b_read_word;
        end
    end

    // ------------------------------------------------------------------------
    // Pin timing
    // ------------------------------------------------------------------------
    // In zero-delay simulation a pin that changes outside the time step of its
    // port's clock edge stands for a change inside the macro's setup and hold
    // window. Every enable, address and data pin of all four ports is held to
    // that, from the first edge of the port's clock on.
    typedef struct packed {
        logic        men;
        logic        wen;
        logic [9:0]  addr;
        logic [31:0] din;
    } pins_t;

    string instance_path;
    int    macro_index;
    real   a_edge_ns;
    real   b_edge_ns;
    real   a_bist_edge_ns;
    real   b_bist_edge_ns;
    pins_t a_last;
    pins_t b_last;
    pins_t a_bist_last;
    pins_t b_bist_last;

    initial begin
        instance_path  = $sformatf("%m");
        macro_index    = sram_pin_check::enter(instance_path);
        a_edge_ns      = -1.0;
        b_edge_ns      = -1.0;
        a_bist_edge_ns = -1.0;
        b_bist_edge_ns = -1.0;
    end

    always @(posedge A_CLK)      a_edge_ns = $realtime;
    always @(posedge B_CLK)      b_edge_ns = $realtime;
    always @(posedge A_BIST_CLK) a_bist_edge_ns = $realtime;
    always @(posedge B_BIST_CLK) b_bist_edge_ns = $realtime;

    always @(posedge B_CLK)
        sram_pin_check::port_b_taken(macro_index, B_MEN, B_REN);

    function automatic void pin_check(input string port, input real edge_ns, input pins_t previous, input pins_t current);
        string moved;
        if (edge_ns < 0.0 || $realtime == edge_ns)
            return;
        moved = "";
        if (previous.men !== current.men)
            moved = {moved, " ", port, "_MEN"};
        if (previous.wen !== current.wen)
            moved = {moved, " ", port, "_WEN"};
        if (previous.addr !== current.addr)
            moved = {moved, " ", port, "_ADDR"};
        if (previous.din !== current.din)
            moved = {moved, " ", port, "_DIN"};
        sram_pin_check::report(instance_path, moved, port, $realtime - edge_ns);
    endfunction

    always @(A_MEN or A_WEN or A_ADDR or A_DIN) begin
        pin_check("A", a_edge_ns, a_last, {A_MEN, A_WEN, A_ADDR, A_DIN});
        a_last = {A_MEN, A_WEN, A_ADDR, A_DIN};
    end

    always @(B_MEN or B_WEN or B_ADDR or B_DIN) begin
        pin_check("B", b_edge_ns, b_last, {B_MEN, B_WEN, B_ADDR, B_DIN});
        b_last = {B_MEN, B_WEN, B_ADDR, B_DIN};
    end

    always @(A_BIST_MEN or A_BIST_WEN or A_BIST_ADDR or A_BIST_DIN) begin
        pin_check("A_BIST", a_bist_edge_ns, a_bist_last, {A_BIST_MEN, A_BIST_WEN, A_BIST_ADDR, A_BIST_DIN});
        a_bist_last = {A_BIST_MEN, A_BIST_WEN, A_BIST_ADDR, A_BIST_DIN};
    end

    always @(B_BIST_MEN or B_BIST_WEN or B_BIST_ADDR or B_BIST_DIN) begin
        pin_check("B_BIST", b_bist_edge_ns, b_bist_last, {B_BIST_MEN, B_BIST_WEN, B_BIST_ADDR, B_BIST_DIN});
        b_bist_last = {B_BIST_MEN, B_BIST_WEN, B_BIST_ADDR, B_BIST_DIN};
    end

    assign A_DOUT = a_read_data;
    assign B_DOUT = b_read_data;

endmodule
