// ============================================================================
// scan_shift_cells.v    Scan flip-flop model with a clock-to-Q delay
// ============================================================================

`timescale 1ns/1ps

// The kit's model changes Q in the time step of the clock edge, so in a
// zero-delay simulation a flop whose clock passes more tree cells than the
// flop before it takes the new bit. A Q delay of 100 ps, below any tree
// delay of the layout and far above the simulation's zero-delay buffers,
// keeps every link of a chain to one bit a cycle.
module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);

    output reg Q;
    input      CLK;
    input      D;
    input      RESET_B;
    input      SCD;
    input      SCE;

    always @(posedge CLK or negedge RESET_B) begin
        if (!RESET_B)
            Q <= #0.1 1'b0;
        else
            Q <= #0.1 (SCE ? SCD : D);
    end

endmodule
