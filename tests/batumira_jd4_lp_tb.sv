// ============================================================================
// batumira_jd4_lp_tb.sv    SRAM enable rules of release 2.1
// ============================================================================

`timescale 1ns/1ps

module batumira_jd4_lp_tb;

    localparam int MACROS     = 8;
    localparam int LLR        = 7;
    localparam int RULES      = 4;
    localparam int FAIL_LINES = 20;

    // ------------------------------------------------------------------------
    // Bench and design
    // ------------------------------------------------------------------------

    batumira_jd_tb u_bench ();

    wire clk     = u_bench.dut.clk;
    wire scan_en = u_bench.dut.scan_en;

    wire apr_transfer = u_bench.dut.dec_apr_valid && u_bench.dut.dec_apr_ready;
    wire apr_last     = u_bench.dut.dec_apr_last;

    string macro_name [MACROS] = '{"tap", "mf0", "mf1", "c0a", "c0b", "c1a", "c1b", "llr"};

    // ------------------------------------------------------------------------
    // Counts
    // ------------------------------------------------------------------------

    string rule_name [RULES] = '{
        "rule 1, read or write",
        "rule 2, one LLR read a word",
        "rule 3, no LLR read in a first pass",
        "rule 4, no access in shift"
    };

    string rule_unit [RULES] = '{"accesses", "LLR reads", "LLR reads", "shift cycles"};

    int checked    [RULES];
    int violations [RULES];
    int fail_lines;

    int clock_cycles;
    int watchers    [MACROS];
    int clock_edges [MACROS];
    int reads       [MACROS];
    int writes      [MACROS];

    function automatic void violation(int rule, string macro, string detail);
        violations[rule]++;
        if (fail_lines < FAIL_LINES) begin
            fail_lines++;
            $display("BENCH FAIL %s: %s at %0t, clk cycle %0d: %s",
                     rule_name[rule], macro, $time, clock_cycles, detail);
        end
    endfunction

    function automatic int macro_index(string path);
        for (int i = 0; i + 10 <= path.len(); i++) begin
            if (path.substr(i, i + 6) == "u_sram_") begin
                for (int m = 0; m < MACROS; m++)
                    if (path.substr(i + 7, i + 9) == macro_name[m])
                        return m;
            end
        end
        return -1;
    endfunction

    // ------------------------------------------------------------------------
    // Slot and pass position
    // ------------------------------------------------------------------------

    // Every expected pass is followed by one a-priori set, so the reads after
    // the n-th set belong to the n-th expected pass. The bench pops a pass
    // only when its last extrinsic word leaves, which can be after the next
    // pass has begun to read. A core reset in mid-traffic drops sets and
    // passes unevenly, so the runs of this bench have none.
    int sets_ended;
    bit set_open;
    bit pass_reads_llr;
    int pass_reads;
    int reading_passes;

    function automatic int pass_index();
        return sets_ended - u_bench.passes_done;
    endfunction

    function automatic bit first_pass(int index);
        return u_bench.expect_queue[index].pass == 0;
    endfunction

    always @(posedge clk) begin
        int index;

        clock_cycles <= clock_cycles + 1;

        if (apr_transfer && apr_last) begin
            if (pass_reads_llr && pass_reads == 0)
                violation(1, "u_sram_llr", $sformatf("no read in the pass after a-priori set %0d", sets_ended));
            index          = pass_index() + 1;
            pass_reads_llr = index >= 0 && index < u_bench.expect_queue.size() && !first_pass(index);
            pass_reads     = 0;
            if (pass_reads_llr)
                reading_passes++;
        end

        if (apr_transfer) begin
            set_open   <= !apr_last;
            sets_ended <= sets_ended + int'(apr_last);
        end
    end

    // ------------------------------------------------------------------------
    // Rules at every macro clock edge
    // ------------------------------------------------------------------------

    int last_read_cycle = -1;
    int accesses_since_read;

    function automatic void sram_edge(int macro, logic enable, logic write, logic read);
        string name;
        int    index;

        name = {"u_sram_", macro_name[macro]};
        clock_edges[macro]++;
        if (enable && read)
            reads[macro]++;
        if (enable && write)
            writes[macro]++;

        // rule 1
        if (enable || write || read)
            checked[0]++;
        if (write && read)
            violation(0, name, "A_WEN and A_REN both high");
        else if (!enable && (write || read))
            violation(0, name, $sformatf("A_WEN %0d and A_REN %0d with A_MEN low", write, read));

        // rule 4
        if (scan_en && enable)
            violation(3, name, "A_MEN high with scan_en high");

        if (macro != LLR)
            return;

        // rule 2
        if (enable && read) begin
            checked[1]++;
            if (last_read_cycle >= 0 && accesses_since_read >= clock_cycles - last_read_cycle - 1)
                violation(1, name, $sformatf("read %0d cycles after the read before, with an access in every cycle between",
                                             clock_cycles - last_read_cycle));
            last_read_cycle     = clock_cycles;
            accesses_since_read = 0;
            pass_reads++;
        end else if (enable && write) begin
            accesses_since_read++;
        end

        // rule 3
        if (enable && read) begin
            checked[2]++;
            index = pass_index();
            if (set_open)
                violation(2, name, "read while an a-priori set arrives");
            else if (index < 0 || index >= u_bench.expect_queue.size())
                violation(2, name, "read with no pass expected");
            else if (first_pass(index))
                violation(2, name, "read in the first pass of a slot");
        end
    endfunction

    always @(posedge clk) begin
        if (scan_en)
            checked[3]++;
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------

    // A probe that sees no clock or no access fails the run, as does a run
    // with passes after the first of a slot but no LLR read.
    final begin
        int accesses;

        accesses = 0;
        for (int m = 0; m < MACROS; m++) begin
            accesses += reads[m] + writes[m];
            if (watchers[m] != 1)
                violation(0, {"u_sram_", macro_name[m]}, $sformatf("%0d pin watchers found, expected 1", watchers[m]));
            else if (clock_edges[m] == 0)
                violation(0, {"u_sram_", macro_name[m]}, "no A_CLK edge seen");
        end
        if (clock_cycles == 0)
            violation(0, "every macro", "no clk edge seen");
        else if (accesses == 0)
            violation(0, "every macro", "no access seen");
        if (reading_passes > 0 && reads[LLR] == 0)
            violation(1, "u_sram_llr", $sformatf("no read in %0d passes that read", reading_passes));

        for (int m = 0; m < MACROS; m++)
            $display("SRAM u_sram_%s: %0d reads, %0d writes", macro_name[m], reads[m], writes[m]);
        for (int r = 0; r < RULES; r++)
            $display("SRAM %s: %0d %s checked, %0d violations", rule_name[r], checked[r], rule_unit[r], violations[r]);
        $display("SRAM %0d clk cycles, %0d passes with LLR reads", clock_cycles, reading_passes);
    end

endmodule

// ----------------------------------------------------------------------------
// Pin watch, bound into every SRAM macro
// ----------------------------------------------------------------------------

// The watch is bound to the macro cells because the flat netlist of a mutant
// run names them u_sram_ROLE.u_macro as one escaped identifier, which no
// hierarchical path from the bench can reach in both builds. Pins are taken
// on the macro's own clock edge, as the macro takes them.
module batumira_jd4_lp_watch (
    input wire A_CLK,
    input wire A_MEN,
    input wire A_WEN,
    input wire A_REN
);

    int macro = -1;

    initial begin
        macro = batumira_jd4_lp_tb.macro_index($sformatf("%m"));
        if (macro < 0)
            batumira_jd4_lp_tb.violation(0, $sformatf("%m"), "macro of no known role");
        else
            batumira_jd4_lp_tb.watchers[macro]++;
    end

    always @(posedge A_CLK) begin
        if (macro >= 0)
            batumira_jd4_lp_tb.sram_edge(macro, A_MEN, A_WEN, A_REN);
    end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist batumira_jd4_lp_watch u_watch (.*);
bind RM_IHPSG13_1P_512x32_c2_bm_bist batumira_jd4_lp_watch u_watch (.*);
