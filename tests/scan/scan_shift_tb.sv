// Scan shift test

`timescale 1ns/1ps

`include "chains.svh"

module scan_shift_tb;

    localparam int CHAINS = `SCAN_CHAINS;
    localparam int LENGTHS [CHAINS] = `SCAN_LENGTHS;
    localparam int INVERTED [CHAINS] = `SCAN_INVERTED;

    // longest chain, and a run that fills it twice
    function automatic int longest_chain();
        int longest = 0;
        for (int chain = 0; chain < CHAINS; chain++)
            if (LENGTHS[chain] > longest)
                longest = LENGTHS[chain];
        return longest;
    endfunction

    localparam int LONGEST = longest_chain();
    localparam int QUIET = 16;
    localparam int CYCLES = 2 * LONGEST + CHAINS + 4 + 2 * QUIET;

    logic              shift_clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    logic sent [CHAINS][CYCLES];
    logic seen [CHAINS][CYCLES];

    `SCAN_DUT

    // Alternating bits until the longest chain is full, then zeros with one
    // walking one, placed apart on each chain so that crossed chains differ
    function automatic logic pattern(int chain, int cycle);
        if (cycle < LONGEST)
            return cycle % 2;
        return cycle == walk_cycle(chain);
    endfunction

    function automatic int walk_cycle(int chain);
        return LONGEST + 4 + chain;
    endfunction

    function automatic string polarity(int inverted);
        return inverted ? "inverted" : "not inverted";
    endfunction

    // Each cycle: new scan inputs 1 ns after the falling edge, outputs read
    // 1 ns before the rising edge, which shifts every chain by one flop
    initial begin
        $display("scan: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, LONGEST, CYCLES);
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            #1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent[chain][cycle] = pattern(chain, cycle);
                scan_in[chain] = sent[chain][cycle];
            end
            #3;
            for (int chain = 0; chain < CHAINS; chain++)
                seen[chain][cycle] = scan_out[chain];
            #1 shift_clock = 1'b1;
            #5 shift_clock = 1'b0;
        end
        check_chains();
        $finish;
    end

    task automatic check_chains();
        int failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int    length = LENGTHS[chain];
            logic  settled;
            int    found = -1;
            int    mismatch = -1;
            string result;

            // Walking one, found back from the end, where the output rests
            // at the value that a zero leaves. It counts only with steady
            // zeros on both sides, which the alternating bits never give.
            settled = seen[chain][CYCLES - 1];
            if (!$isunknown(settled))
                for (int cycle = CYCLES - 2; cycle >= walk_cycle(chain) && found < 0; cycle--)
                    if (seen[chain][cycle] !== settled)
                        found = cycle;
            if (found >= 0 && (CYCLES - 1 - found < QUIET || seen[chain][found - 1] !== settled
                               || seen[chain][found - 2] !== settled || seen[chain][found - 3] !== settled))
                found = -1;

            // Every output from the expected length on
            for (int cycle = length; cycle < CYCLES && mismatch < 0; cycle++)
                if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ INVERTED[chain][0]))
                    mismatch = cycle;

            if ($isunknown(settled))
                result = $sformatf("FAIL: scan_out[%0d] is %b at the end", chain, settled);
            else if (found < 0)
                result = "FAIL: walking one never seen";
            else if (found - walk_cycle(chain) != length)
                result = $sformatf("FAIL: walking one after %0d cycles, expected %0d", found - walk_cycle(chain), length);
            else if (settled != INVERTED[chain][0])
                result = $sformatf("FAIL: %s, expected %s", polarity(settled), polarity(INVERTED[chain]));
            else if (mismatch >= 0)
                result = $sformatf("FAIL: cycle %0d read %b where bit %0d was sent as %b",
                                   mismatch, seen[chain][mismatch], mismatch - length, sent[chain][mismatch - length]);
            else
                result = "PASS";
            if (result != "PASS")
                failed++;
            $display("scan: chain %0d scan_in[%0d] to scan_out[%0d]: %0d flops expected, %s, %s, %s",
                     chain, chain, chain, length, found < 0 ? "length not measured" : $sformatf("%0d measured", found - walk_cycle(chain)),
                     $isunknown(settled) ? "polarity unknown" : polarity(settled), result);
        end
        if (failed)
            $error("scan: FAIL, %0d of %0d chains", failed, CHAINS);
        else
            $display("scan: PASS, %0d chains", CHAINS);
    endtask

endmodule
