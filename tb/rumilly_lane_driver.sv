// One converter lane: forwarded DDR clock, 32 data bits and the sync strobe
module rumilly_lane_driver (
    input  var real     period_ns,
    input  var real     phase_ns,
    input  logic        running,
    input  logic        strobe_enable,
    input  var real     align_ns,
    input  int          align_period,
    input  int          align_request,
    input  int          epoch,
    input  logic [63:0] word,
    output logic [6:0]  word_index,
    output logic        lclk,
    output logic [31:0] data,
    output logic        sync,
    output var real     strobe_ns,
    output int          strobe_period
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int CYCLES_PER_PERIOD = 32;

    real first_edge_ns;
    real rise_ns;
    longint half_cycles;
    int  position;
    int  period;
    int  seen_request;
    bit  align_pending;
    bit  strobe_cycle;

    function automatic real now_ns();
        real t;
        t = $realtime;
        return t;
    endfunction

    task automatic wait_until(input real target_ns);
        real delay;
        delay = target_ns - now_ns();
        if (delay > 0.0)
            #(delay);
    endtask

    // Choose the cycle that rises at rise_ns: a strobe at the first rising edge at or after the
    // requested alignment time, else every 32 cycles. Word n of the case follows the strobe of
    // the period that epoch names.
    task automatic plan_cycle();
        if (align_request != seen_request) begin
            seen_request = align_request;
            align_pending = 1'b1;
        end

        if (align_pending && rise_ns >= align_ns) begin
            align_pending = 1'b0;
            strobe_cycle = 1'b1;
            period = align_period;
            position = 0;
        end else if (position == CYCLES_PER_PERIOD - 1) begin
            strobe_cycle = 1'b1;
            period = period + 1;
            position = 0;
        end else begin
            strobe_cycle = 1'b0;
            position = position + 1;
        end

        if (strobe_cycle) begin
            strobe_ns = rise_ns;
            strobe_period = period;
        end
        word_index = 7'(((period - epoch) & 3) * CYCLES_PER_PERIOD + position);
    endtask

    initial begin
        lclk = 1'b0;
        data = '0;
        sync = 1'b0;
        word_index = '0;
        strobe_ns = 0.0;
        strobe_period = 0;
        position = 0;
        period = 0;
        seen_request = 0;
        align_pending = 1'b0;
        strobe_cycle = 1'b0;
        first_edge_ns = 0.0;
        rise_ns = 0.0;
        half_cycles = 0;

        forever begin
            wait (running === 1'b1);
            first_edge_ns = now_ns() + phase_ns;
            half_cycles = 0;

            // Edges are placed from the first one, so rounding never accumulates.
            while (running === 1'b1) begin
                rise_ns = first_edge_ns + real'(half_cycles) * period_ns * 0.5;
                wait_until(rise_ns - period_ns * 0.5);
                plan_cycle();

                // low half ahead of the rising edge
                wait_until(rise_ns - period_ns * 0.25);
                data = word[31:0];
                sync = strobe_cycle && strobe_enable;
                wait_until(rise_ns);
                lclk = 1'b1;

                // high half ahead of the falling edge
                wait_until(rise_ns + period_ns * 0.25);
                data = word[63:32];
                wait_until(rise_ns + period_ns * 0.5);
                lclk = 1'b0;
                half_cycles = half_cycles + 2;
            end
        end
    end

endmodule
