// Captures one converter lane on both edges of its forwarded clock and writes 128 words of 16
// samples into the lane's capture buffer. A strobe event is a lane cycle whose sync strobe is high
// on both edges; the lane starts on the first event after it sees arm, writes that cycle's word as
// word 0, and holds done until arm falls. Strobe events, the start and a heartbeat every 8 lane
// cycles leave as toggles for the core, which also sees done as a level.
module rumilly_lane_capture (
    input  logic        clock,
    input  logic        reset,
    input  logic [31:0] lane_data,
    input  logic        lane_sync,
    input  logic        arm,
    output logic        strobe_toggle,
    output logic        heartbeat_toggle,
    output logic        start_toggle,
    output logic        done,
    output logic        write_enable,
    output logic [6:0]  write_address,
    output logic [63:0] write_data
);

    logic [31:0] rise_data;
    logic        rise_sync;
    logic [31:0] fall_data;
    logic        fall_sync;
    logic [63:0] word;
    logic        strobe_event;
    logic        arm_seen;
    logic [2:0]  heartbeat_count;

    // pin capture, rising edge
    always_ff @(posedge clock) begin
        rise_data <= lane_data;
        rise_sync <= lane_sync;
    end

    // pin capture, falling edge
    always_ff @(negedge clock) begin
        fall_data <= lane_data;
        fall_sync <= lane_sync;
    end

    // word assembly
    always_ff @(posedge clock) begin
        word <= {fall_data, rise_data};
        write_data <= word;
    end

    // strobe event
    always_ff @(posedge clock) begin
        if (reset)
            strobe_event <= 1'b0;
        else
            strobe_event <= rise_sync & fall_sync;
    end

    rumilly_sync u_arm_sync (
        .clock    (clock),
        .reset    (reset),
        .data_in  (arm),
        .data_out (arm_seen)
    );

    // toggles to the core
    always_ff @(posedge clock) begin
        if (reset) begin
            strobe_toggle <= 1'b0;
            heartbeat_count <= 3'd0;
            heartbeat_toggle <= 1'b0;
        end else begin
            if (strobe_event)
                strobe_toggle <= ~strobe_toggle;
            heartbeat_count <= heartbeat_count + 3'd1;
            if (heartbeat_count == 3'd7)
                heartbeat_toggle <= ~heartbeat_toggle;
        end
    end

    // start, 128 writes, done
    always_ff @(posedge clock) begin
        if (reset) begin
            write_enable <= 1'b0;
            done <= 1'b0;
            start_toggle <= 1'b0;
        end else if (!arm_seen) begin
            write_enable <= 1'b0;
            done <= 1'b0;
        end else if (write_enable) begin
            if (write_address == 7'd127) begin
                write_enable <= 1'b0;
                done <= 1'b1;
            end
        end else if (strobe_event && !done) begin
            write_enable <= 1'b1;
            start_toggle <= ~start_toggle;
        end
    end

    // buffer address
    always_ff @(posedge clock) begin
        if (write_enable)
            write_address <= write_address + 7'd1;
        else
            write_address <= 7'd0;
    end

endmodule
