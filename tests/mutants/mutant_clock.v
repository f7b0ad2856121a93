// Formal clock source

// Read with read_verilog -formal, which makes the global clock the formal time step.
module mutant_clock (
    output reg clk,
    output reg started
);

    initial clk = 1'b0;
    initial started = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
        started <= 1'b1;
    end

endmodule
