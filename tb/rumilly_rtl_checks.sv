// Checks on internal signals that no port shows, bound into the RTL by the bench scripts
package rumilly_rtl_checks;

    timeunit 1ns;
    timeprecision 1ps;

    int bound = 0;
    int releases = 0;
    int lane_resets = 0;
    int failures = 0;

    function automatic void fail(input string message);
        failures++;
        $display("BENCH FAIL at %t: %s", $realtime, message);
    endfunction

endpackage

// A domain's synchronized reset begins two to three of its clock edges after the reset pin falls
// and ends four to five edges after it rises. A lane whose clock was stopped through the low time
// starts its reset only when the clock returns, after the pin has risen, but must still be in reset
// on the third edge. A pin change in the same time step as a clock edge is left unjudged, since
// either count is then legal.
module rumilly_reset_sync_check (
    input logic clock,
    input logic reset_n,
    input logic scan_mode,
    input logic reset
);

    timeunit 1ns;
    timeprecision 1ps;

    int  edges_low = -1;
    int  edges_high = -1;
    bit  was_reset = 1'b0;
    bit  asserted = 1'b0;
    bit  met_edge = 1'b0;
    real changed_ns = -1.0;
    real edge_ns = -1.0;

    initial begin
        rumilly_rtl_checks::bound++;
        #0;
        if (reset_n === 1'b0) begin
            edges_low = 0;
            was_reset = 1'b1;
        end
    end

    always @(negedge reset_n) begin
        edges_low = 0;
        edges_high = -1;
        was_reset = (reset === 1'b1);
        asserted = was_reset;
        changed_ns = $realtime;
        met_edge = (edge_ns == changed_ns);
    end

    always @(posedge reset_n) begin
        if (edges_low >= 0)
            edges_high = 0;
        edges_low = -1;
        changed_ns = $realtime;
        met_edge = (edge_ns == changed_ns);
    end

    // Edges are counted on the rising edge and the output is judged at the falling edge, after the
    // flops have settled.
    always @(posedge clock) begin
        edge_ns = $realtime;
        if (edge_ns == changed_ns)
            met_edge = 1'b1;
        if (edges_low >= 0)
            edges_low++;
        if (edges_high >= 0)
            edges_high++;
    end

    always @(negedge clock) begin
        if (reset === 1'b1)
            asserted = 1'b1;
        if (scan_mode === 1'b0 && !met_edge && edges_low >= 0 && reset_n === 1'b0) begin
            if (edges_low >= 3 && reset !== 1'b1)
                rumilly_rtl_checks::fail($sformatf("%m: reset not asserted %0d edges after the pin fell", edges_low));
            if (edges_low == 1 && !was_reset && reset !== 1'b0)
                rumilly_rtl_checks::fail($sformatf("%m: reset asserted on the first edge after the pin fell"));
        end
        if (scan_mode === 1'b0 && !met_edge && edges_high >= 0 && reset_n === 1'b1) begin
            if ((edges_high == 3 || asserted) && edges_high <= 3 && reset !== 1'b1)
                rumilly_rtl_checks::fail($sformatf("%m: reset released %0d edges after the pin rose, before the fourth",
                                                   edges_high));
            if (edges_high >= 5 && reset !== 1'b0)
                rumilly_rtl_checks::fail($sformatf("%m: reset still asserted %0d edges after the pin rose", edges_high));
            if (edges_high >= 5) begin
                rumilly_rtl_checks::releases++;
                edges_high = -1;
            end
        end
    end

endmodule

// A lane's reset clears its three toggles to 0.
module rumilly_toggle_check (
    input logic clock,
    input logic reset,
    input logic strobe_toggle,
    input logic heartbeat_toggle,
    input logic start_toggle
);

    bit reset_seen = 1'b0;

    initial rumilly_rtl_checks::bound++;

    always @(posedge clock)
        reset_seen = (reset === 1'b1);

    always @(negedge clock) begin
        if (reset_seen) begin
            if ({strobe_toggle, heartbeat_toggle, start_toggle} !== 3'b000)
                rumilly_rtl_checks::fail($sformatf("%m: toggles strobe %b heartbeat %b start %b after a reset edge",
                                                   strobe_toggle, heartbeat_toggle, start_toggle));
            rumilly_rtl_checks::lane_resets++;
        end
    end

endmodule

bind rumilly_reset_sync rumilly_reset_sync_check u_reset_sync_check (
    .clock     (clock),
    .reset_n   (reset_n),
    .scan_mode (scan_mode),
    .reset     (reset)
);

bind rumilly_lane_capture rumilly_toggle_check u_toggle_check (
    .clock            (clock),
    .reset            (reset),
    .strobe_toggle    (strobe_toggle),
    .heartbeat_toggle (heartbeat_toggle),
    .start_toggle     (start_toggle)
);
