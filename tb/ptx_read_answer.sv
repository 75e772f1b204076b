// Read answer of the register file against the SPI side that loads it
`timescale 1ns / 1ps

module ptx_read_answer #(
    parameter int ANSWER_CYCLES = 60
) (
    input logic        clk_core,
    input logic        rst_core_n,
    input logic        clk_spi,
    input logic        req_toggle,
    input logic        req_write,
    input logic        taken_toggle,
    input logic        busy,
    input logic [31:0] rdata,
    input logic        load
);

    // A read request is the toggle of req_toggle with req_write low. The register file has answered once it has
    // taken the toggle (taken_toggle follows it) and is no longer busy, and rdata was written at the core edge
    // before that. From then until the rising clk_spi edge at which load is high, rdata must not change.
    longint  core_edges = 0;
    longint  edges_at_sclk = 0;
    realtime t_core_edge = 0;
    realtime t_sclk_edge = 0;

    logic        seen_toggle = 1'b0;
    bit          watching = 1'b0;
    bit          answered = 1'b0;
    bit          late_reported = 1'b0;
    bit          changed = 1'b0;
    bit          load_next = 1'b0;
    longint      request_edge;
    longint      answer_edge;
    realtime     t_answer;
    realtime     t_changed;
    realtime     t_load;
    logic [31:0] answer;

    int reads = 0;
    int loads = 0;
    int errors = 0;
    int slowest = 0;
    int least_held = -1;

    function automatic void report(string problem);
        errors++;
        $error("read answer: %s", problem);
    endfunction

    always @(posedge clk_core) begin
        core_edges++;
        t_core_edge = $realtime;
    end

    always @(posedge clk_spi) begin
        edges_at_sclk = core_edges;
        t_sclk_edge = $realtime;
    end

    // requests and answers, seen between the core edges
    always @(negedge clk_core) begin
        if (rst_core_n !== 1'b1) begin
            seen_toggle = req_toggle;
            watching = 1'b0;
        end else begin
            if (req_toggle !== seen_toggle) begin
                seen_toggle = req_toggle;
                watching = (req_write === 1'b0);
                answered = 1'b0;
                late_reported = 1'b0;
                changed = 1'b0;
                request_edge = edges_at_sclk;
                if (watching) reads++;
            end
            if (watching && !answered && taken_toggle === seen_toggle && busy === 1'b0) begin
                answered = 1'b1;
                answer_edge = core_edges;
                t_answer = t_core_edge;
                answer = rdata;
                if (answer_edge - request_edge > slowest) slowest = int'(answer_edge - request_edge);
            end
            if (watching && !answered && !late_reported && core_edges - request_edge > ANSWER_CYCLES) begin
                late_reported = 1'b1;
                report($sformatf("no answer %0d core cycles after the read request at %0.1f ns", ANSWER_CYCLES,
                                 t_sclk_edge));
            end
        end
    end

    always @(rdata) begin
        if (watching && answered && $realtime > t_answer && !changed) begin
            changed = 1'b1;
            t_changed = $realtime;
        end
    end

    // The load is decided during the low phase of clk_spi and happens at its next rising edge, and it is judged
    // half an SPI clock later, when every write of rdata in that time step has been seen.
    always @(negedge clk_spi) begin
        if (t_load > 0 && t_load == t_sclk_edge) begin
            loads++;
            if (!watching) begin
                report($sformatf("the SPI side loaded rdata at %0.1f ns with no read request pending", t_load));
            end else if (!answered) begin
                report($sformatf("the SPI side loaded rdata at %0.1f ns, %0d core cycles after the request and before the answer",
                                 t_load, edges_at_sclk - request_edge));
            end else if (changed && t_changed <= t_load) begin
                report($sformatf("rdata changed at %0.1f ns, after the answer at %0.1f ns and before the load at %0.1f ns",
                                 t_changed, t_answer, t_load));
            end else begin
                if (least_held < 0 || edges_at_sclk - answer_edge < least_held)
                    least_held = int'(edges_at_sclk - answer_edge);
            end
            watching = 1'b0;
            t_load = 0;
        end
        load_next = (load === 1'b1);
    end

    always @(posedge clk_spi) begin
        if (load_next) t_load = $realtime;
    end

    final begin
        if (least_held < 0)
            $display("read answer: %0d reads, %0d loads, answers within %0d core cycles, %0d faults", reads, loads,
                     slowest, errors);
        else
            $display("read answer: %0d reads, %0d loads, answers within %0d core cycles, held %0d core cycles or more before the load, %0d faults",
                     reads, loads, slowest, least_held, errors);
    end

endmodule
