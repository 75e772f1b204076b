// Scan test of the stitched gate-level netlist: chain flush, group clocks, SRAM enables and one capture
`timescale 1ns/1ps
module ptx_scan_tb;

    logic        clk_core = 1'b0;
    logic        clk_cnv = 1'b0;
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    logic        rst_n = 1'b1;
    logic        trigger = 1'b0;
    logic        fault = 1'b0;
    logic [15:0] adc_data = 16'd0;
    logic        adc_frame = 1'b0;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b0;
    wire  [15:0] dac_data;
    wire         dac_frame;
    wire         blank;
    wire         spi_miso;
    wire         pulse_active;
    wire         irq;

    ptx_top dut (
        .dac_data    (dac_data),
        .dac_frame   (dac_frame),
        .blank       (blank),
        .adc_data    (adc_data),
        .adc_frame   (adc_frame),
        .fault       (fault),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .rst_n       (rst_n),
        .trigger     (trigger),
        .pulse_active(pulse_active),
        .irq         (irq),
        .clk_core    (clk_core),
        .clk_cnv     (clk_cnv),
        .test_mode   (test_mode),
        .scan_en     (scan_en)
    );

    `include "scan_map.svh"

    localparam realtime PAD_PERIOD = 10.0;

    int              passed = 0;
    int              failed = 0;
    int              margin = 32;
    int unsigned     seed = 1;
    int              longest = 0;
    int              shortest = 0;
    logic     [15:0] scan_in[$];
    logic     [15:0] scan_out[$];

    function automatic void check(bit ok, string text);
        if (ok) begin
            passed++;
            $display("PASS %s", text);
        end else begin
            failed++;
            $display("FAIL %s", text);
        end
    endfunction

    // xorshift32, so that a seed gives the same patterns in every simulator
    function automatic logic [15:0] next_word();
        seed ^= seed << 13;
        seed ^= seed >> 17;
        seed ^= seed << 5;
        return seed[15:0];
    endfunction

    // Bit that chain c shows at its scan output after t shifts, if nothing but shifting happened
    function automatic logic expected_out(int chain, int t);
        return scan_in[t - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTED[chain];
    endfunction

    // Pad clock
    // Every pad cycle starts with the clock low, so the scan inputs and scan_en change 5 ns
    // before a rising edge and the outputs are read at the falling edge after group 3's edge.
    task automatic pad_pulse();
        #(PAD_PERIOD / 2) clk_core = 1'b1;
        #(PAD_PERIOD / 2) clk_core = 1'b0;
    endtask

    task automatic sample();
        scan_out.push_back(dac_data);
    endtask

    // One shift is four pad cycles, one for each group.
    task automatic shift(int count);
        logic [15:0] word;
        repeat (count) begin
            sample();
            word = next_word();
            scan_in.push_back(word);
            adc_data = word;
            repeat (4) pad_pulse();
        end
    endtask

    // Group clocks in shift
    // Each group edge must follow the previous group's by one pad period, starting with group 0
    // after scan_en rises, so every group runs at four pad periods.
    bit      shift_watch = 1'b0;
    int      expected_group = 0;
    realtime last_edge = -1.0;
    realtime group_last_edge [4];
    int      group_edges [4];
    int      group_errors [4];
    string   group_first_error [4];
    int      capture_edges [4];

    function automatic void group_edge(int group);
        realtime now = $realtime;
        string problem = "";
        if (!scan_en) begin
            capture_edges[group]++;
            return;
        end
        if (!shift_watch) begin
            return;
        end
        if (group != expected_group) begin
            problem = $sformatf("group %0d rose at %0.1f ns where group %0d was due", group, now, expected_group);
        end else if (last_edge >= 0.0 && now - last_edge != PAD_PERIOD) begin
            problem = $sformatf("rose %0.1f ns after the previous group's edge, at %0.1f ns", now - last_edge, now);
        end else if (group_last_edge[group] >= 0.0 && now - group_last_edge[group] != 4 * PAD_PERIOD) begin
            problem = $sformatf("period %0.1f ns at %0.1f ns", now - group_last_edge[group], now);
        end
        if (problem != "") begin
            if (group_errors[group] == 0) begin
                group_first_error[group] = problem;
            end
            group_errors[group]++;
        end
        group_edges[group]++;
        group_last_edge[group] = now;
        last_edge = now;
        expected_group = (group + 1) % 4;
    endfunction

    always @(posedge group_clock[0]) group_edge(0);
    always @(posedge group_clock[1]) group_edge(1);
    always @(posedge group_clock[2]) group_edge(2);
    always @(posedge group_clock[3]) group_edge(3);

    task automatic start_shift_watch();
        shift_watch = 1'b1;
        expected_group = 0;
        last_edge = -1.0;
        for (int group = 0; group < 4; group++) begin
            group_last_edge[group] = -1.0;
        end
    endtask

    task automatic clear_shift_clocks();
        for (int group = 0; group < 4; group++) begin
            group_edges[group] = 0;
            group_errors[group] = 0;
        end
    endtask

    task automatic report_shift_clocks(string when, int shifts);
        for (int group = 0; group < 4; group++) begin
            check(group_edges[group] == shifts && group_errors[group] == 0,
                $sformatf("group %0d shift clock %s: %0d edges for %0d shifts, %0d out of order or spacing%s",
                group, when, group_edges[group], shifts, group_errors[group],
                group_errors[group] == 0 ? "" : $sformatf(", first: %s", group_first_error[group])));
        end
    endtask

    // SRAM enables in shift
    // The pins are read at every falling pad edge, 5 ns after the flops switched, and 1 ns after
    // scan_en rises.
    int    sram_samples = 0;
    int    sram_errors = 0;
    string sram_first_error = "";

    function automatic void check_sram_pins();
        for (int sram = 0; sram < SRAM_COUNT; sram++) begin
            if (sram_men[sram] || sram_bist_en[sram]) begin
                if (sram_errors == 0) begin
                    sram_first_error = $sformatf("%s A_MEN=%b A_BIST_EN=%b at %0.1f ns", sram_name[sram],
                        sram_men[sram], sram_bist_en[sram], $realtime);
                end
                sram_errors++;
            end
        end
        sram_samples++;
    endfunction

    always @(negedge clk_core) begin
        if (scan_en) begin
            check_sram_pins();
        end
    end

    always @(posedge scan_en) begin
        #1;
        if (scan_en) begin
            check_sram_pins();
        end
    end

    // rst_n against the pad clock
    // In test mode rst_n reaches the registers without a synchronizer, and its hold checks are
    // waived on the rule that it moves only while clk_core is stopped. Stopped means that no
    // clk_core edge, rising or falling, lies less than one pad period before or after the rst_n edge.
    realtime last_pad_edge = -1.0;
    realtime last_reset_edge = -1.0;
    int      reset_edges = 0;
    int      reset_errors = 0;
    string   reset_first_error = "";

    function automatic void reset_error(string problem);
        if (reset_errors == 0) begin
            reset_first_error = problem;
        end
        reset_errors++;
    endfunction

    always @(posedge clk_core or negedge clk_core) begin
        if (last_reset_edge >= 0.0 && $realtime - last_reset_edge < PAD_PERIOD) begin
            reset_error($sformatf("clk_core edge at %0.1f ns, %0.1f ns after rst_n moved", $realtime,
                $realtime - last_reset_edge));
        end
        last_pad_edge = $realtime;
    end

    always @(posedge rst_n or negedge rst_n) begin
        reset_edges++;
        if (last_pad_edge >= 0.0 && $realtime - last_pad_edge < PAD_PERIOD) begin
            reset_error($sformatf("rst_n moved at %0.1f ns, %0.1f ns after a clk_core edge", $realtime,
                $realtime - last_pad_edge));
        end
        last_reset_edge = $realtime;
    end

    // Flush
    // The patterns run through every chain twice over its length, and every bit that has
    // crossed a whole chain is compared at its dac_data pin.
    task automatic flush();
        int load;
        int mismatches;
        int compared;
        int first;
        int chain;
        int probe_reads [CHAIN_COUNT];
        int probe_wrong [CHAIN_COUNT];
        int probe_first [CHAIN_COUNT];

        scan_in.delete();
        scan_out.delete();
        clear_shift_clocks();
        scan_en = 1'b1;
        start_shift_watch();
        #(PAD_PERIOD / 2);
        load = longest + margin;
        shift(load);

        // Probes along each chain confirm the chain map's order. They are read after every
        // unload shift, because two neighbours that trade places differ only where their bits do.
        for (chain = 0; chain < CHAIN_COUNT; chain++) begin
            probe_reads[chain] = 0;
            probe_wrong[chain] = 0;
            probe_first[chain] = -1;
        end
        for (int t = load; t < 2 * load; t++) begin
            for (int probe = 0; probe < PROBE_COUNT; probe++) begin
                chain = PROBE_CHAIN[probe];
                probe_reads[chain]++;
                if (probe_q[probe] !== (scan_in[t - 1 - PROBE_POSITION[probe]][chain] ^ PROBE_INVERTED[probe])) begin
                    probe_wrong[chain]++;
                    if (probe_first[chain] < 0) begin
                        probe_first[chain] = PROBE_POSITION[probe];
                    end
                end
            end
            shift(1);
        end
        for (chain = 0; chain < CHAIN_COUNT; chain++) begin
            check(probe_reads[chain] > 0 && probe_wrong[chain] == 0,
                $sformatf("chain %0d order: %0d reads of %0d probed flops, %0d wrong%s", chain, probe_reads[chain],
                probe_reads[chain] / load, probe_wrong[chain],
                probe_first[chain] < 0 ? "" : $sformatf(", first at position %0d", probe_first[chain])));
        end
        sample();
        shift_watch = 1'b0;

        for (chain = 0; chain < CHAIN_COUNT; chain++) begin
            mismatches = 0;
            compared = 0;
            first = -1;
            for (int t = CHAIN_LENGTH[chain]; t < scan_out.size(); t++) begin
                compared++;
                if (scan_out[t][chain] !== expected_out(chain, t)) begin
                    mismatches++;
                    if (first < 0) begin
                        first = t;
                    end
                end
            end
            check(compared > 0 && mismatches == 0, $sformatf("chain %0d flush: %0d flops, %0d bits compared at dac_data[%0d], %0d wrong%s",
                chain, CHAIN_LENGTH[chain], compared, chain, mismatches,
                first < 0 ? "" : $sformatf(", first after shift %0d", first)));
        end

        report_shift_clocks("in the flush", 2 * load);
    endtask

    // Capture
    // A random load leaves most flops with a D input unlike their Q, so each group must
    // unload some bits unlike those loaded. The captured values themselves are not judged.
    task automatic capture();
        int changed [4];
        int mismatches;
        int first;
        int t;

        scan_in.delete();
        scan_out.delete();
        for (int group = 0; group < 4; group++) begin
            changed[group] = 0;
            capture_edges[group] = 0;
        end
        clear_shift_clocks();
        scan_en = 1'b1;
        start_shift_watch();
        #(PAD_PERIOD / 2);
        shift(longest);

        scan_en = 1'b0;
        pad_pulse();
        scan_en = 1'b1;
        start_shift_watch();

        shift(longest + margin);
        sample();
        shift_watch = 1'b0;

        report_shift_clocks("around the capture", 2 * longest + margin);
        for (int group = 0; group < 4; group++) begin
            check(capture_edges[group] == 1, $sformatf("capture pulse reached group %0d clock: %0d edges",
                group, capture_edges[group]));
        end

        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            for (t = longest; t < longest + CHAIN_LENGTH[chain]; t++) begin
                if (scan_out[t][chain] !== expected_out(chain, t)) begin
                    changed[chain / 4]++;
                end
            end
            mismatches = 0;
            first = -1;
            for (t = longest + CHAIN_LENGTH[chain]; t < scan_out.size(); t++) begin
                if (scan_out[t][chain] !== expected_out(chain, t)) begin
                    mismatches++;
                    if (first < 0) begin
                        first = t;
                    end
                end
            end
            check(mismatches == 0, $sformatf("chain %0d shifts after capture: %0d bits compared, %0d wrong",
                chain, scan_out.size() - longest - CHAIN_LENGTH[chain], mismatches));
        end

        for (int group = 0; group < 4; group++) begin
            check(changed[group] > 0, $sformatf("group %0d captured: %0d of %0d unloaded bits differ from the load",
                group, changed[group], CHAIN_LENGTH[4 * group] + CHAIN_LENGTH[4 * group + 1]
                + CHAIN_LENGTH[4 * group + 2] + CHAIN_LENGTH[4 * group + 3]));
        end
    endtask

    initial begin
        void'($value$plusargs("margin=%d", margin));
        void'($value$plusargs("seed=%d", seed));
        if (seed == 0) begin
            seed = 1;
        end
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
            shortest = chain == 0 || CHAIN_LENGTH[chain] < shortest ? CHAIN_LENGTH[chain] : shortest;
        end
        $display("scan simulation: %0d chains of %0d to %0d flops, margin %0d, seed %0d, %0d SRAM macros",
            CHAIN_COUNT, shortest, longest, margin, seed, SRAM_COUNT);

        // reset in test mode, which clears the shift phase counter
        // The pin starts high and falls after time zero, because the flop models act only on an edge.
        #1 rst_n = 1'b0;
        #(PAD_PERIOD * 2);
        rst_n = 1'b1;
        #(PAD_PERIOD * 2);

        // The self-test's bad input: a second reset while the pad clock runs
        if ($test$plusargs("reset_while_clocked")) begin
            rst_n = 1'b0;
            repeat (2) pad_pulse();
            rst_n = 1'b1;
            repeat (2) pad_pulse();
            #(PAD_PERIOD * 2);
        end

        flush();
        #(PAD_PERIOD * 2);
        capture();

        check(sram_samples > 0 && sram_errors == 0, $sformatf("SRAM A_MEN and A_BIST_EN low while scan_en is high: %0d samples of %0d macros, %0d high%s",
            sram_samples, SRAM_COUNT, sram_errors, sram_errors == 0 ? "" : $sformatf(", first %s", sram_first_error)));

        check(reset_edges > 0 && reset_errors == 0, $sformatf("rst_n moved only while clk_core was stopped: %0d edges, %0d within one pad period of a clk_core edge%s",
            reset_edges, reset_errors, reset_errors == 0 ? "" : $sformatf(", first: %s", reset_first_error)));

        $display("NOTE the captured values are not compared with a golden model, only that every group captured");
        $display("%0d passed, %0d failed", passed, failed);
        if (failed > 0) begin
            $fatal(1, "scan simulation failed");
        end
        $finish;
    end

endmodule
