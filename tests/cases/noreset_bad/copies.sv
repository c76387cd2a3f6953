// ============================================================================
// copies.sv   Deliberate bad input: two registers without reset, same value
// ============================================================================

module copies (
    input  logic       clk,
    input  logic [3:0] value,
    output logic [3:0] first,
    output logic [3:0] second
);

    always_ff @(posedge clk) begin
        first  <= value;
        second <= value;
    end

endmodule
