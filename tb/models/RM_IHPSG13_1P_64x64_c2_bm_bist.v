// ============================================================================
// RM_IHPSG13_1P_64x64_c2_bm_bist.v
// Kernel table macro model with pin timing checks
// ============================================================================

`timescale 1ns/1ps

module RM_IHPSG13_1P_64x64_c2_bm_bist (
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
    A_BIST_BM
);

    input         A_CLK;
    input         A_MEN;
    input         A_WEN;
    input         A_REN;
    input  [5:0]  A_ADDR;
    input  [63:0] A_DIN;
    input         A_DLY;
    output [63:0] A_DOUT;
    input  [63:0] A_BM;
    input         A_BIST_CLK;
    input         A_BIST_EN;
    input         A_BIST_MEN;
    input         A_BIST_WEN;
    input         A_BIST_REN;
    input  [5:0]  A_BIST_ADDR;
    input  [63:0] A_BIST_DIN;
    input  [63:0] A_BIST_BM;

    reg [63:0] memory [0:63];
    reg [63:0] read_data;

    // ------------------------------------------------------------------------
    // BIST multiplexers
    // ------------------------------------------------------------------------
    wire [5:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [63:0] din     = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    wire [63:0] bm      = A_BIST_EN ? A_BIST_BM   : A_BM;
    wire        men     = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    wire        wen     = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    wire        ren     = A_BIST_EN ? A_BIST_REN  : A_REN;
    wire        clk     = A_BIST_EN ? A_BIST_CLK  : A_CLK;

    // ------------------------------------------------------------------------
    // Access
    // ------------------------------------------------------------------------
    // A write with REN high also returns the written word, as in the kit's model.
    always @(posedge clk) begin
        if (men && wen) begin
            memory[address] <= (memory[address] & ~bm) | (din & bm);
            if (ren)
                read_data <= (memory[address] & ~bm) | (din & bm);
        end
        else if (men && ren) begin
            read_data <= memory[address];
        end
    end

    assign A_DOUT = read_data;

    // ------------------------------------------------------------------------
    // Pin timing
    // ------------------------------------------------------------------------
    // Every enable, the address and the write data of both ports must change
    // in the time step of their clock edge, reads included, in reset too.
    typedef struct packed {
        logic        men;
        logic        wen;
        logic        ren;
        logic [5:0]  addr;
        logic [63:0] din;
    } pins_t;

    string instance_path;
    real   edge_ns;
    real   bist_edge_ns;
    pins_t last;
    pins_t bist_last;

    initial begin
        instance_path = $sformatf("%m");
        edge_ns       = -1.0;
        bist_edge_ns  = -1.0;
    end

    always @(posedge A_CLK)      edge_ns = $realtime;
    always @(posedge A_BIST_CLK) bist_edge_ns = $realtime;

    function automatic void pin_check(input string port, input real last_edge_ns, input pins_t previous,
                                      input pins_t current);
        string moved;
        if (last_edge_ns < 0.0 || $realtime == last_edge_ns)
            return;
        moved = "";
        if (previous.men !== current.men)
            moved = {moved, " ", port, "_MEN"};
        if (previous.wen !== current.wen)
            moved = {moved, " ", port, "_WEN"};
        if (previous.ren !== current.ren)
            moved = {moved, " ", port, "_REN"};
        if (previous.addr !== current.addr)
            moved = {moved, " ", port, "_ADDR"};
        if (previous.din !== current.din)
            moved = {moved, " ", port, "_DIN"};
        if (moved == "")
            return;
        sram_pin_check::report(instance_path, moved, port, $realtime - last_edge_ns);
    endfunction

    always @(A_MEN or A_WEN or A_REN or A_ADDR or A_DIN) begin
        pin_check("A", edge_ns, last, {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN});
        last = {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN};
    end

    always @(A_BIST_MEN or A_BIST_WEN or A_BIST_REN or A_BIST_ADDR or A_BIST_DIN) begin
        pin_check("A_BIST", bist_edge_ns, bist_last,
                  {A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN});
        bist_last = {A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN};
    end

endmodule
