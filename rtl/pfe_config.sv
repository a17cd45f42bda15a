module pfe_config (
    input  logic         clk,
    input  logic         rst,

    input  logic         cfg_toggle,
    input  logic [3:0]   cfg_enable,
    input  logic [31:0]  cfg_quantum_fold,
    input  logic [31:0]  cfg_quantum_native,
    input  logic         snap_req,

    input  logic [3:0]   fold_in_event,
    input  logic [3:0]   native_in_event,
    input  logic [3:0]   fold_out_event,
    input  logic [3:0]   native_out_event,

    output logic [3:0]   enable,
    output logic [31:0]  quantum_fold,
    output logic [31:0]  quantum_native,
    output logic         stale,
    output logic         snap_ack,
    output logic [511:0] snap_hold
);

    logic              toggle_sync;
    logic              toggle_seen;
    logic              toggle_edge;
    logic              request_sync;
    logic [15:0]       events;
    logic [15:0][31:0] counts;
    logic [15:0]       events_near;
    logic [15:0][31:0] carry;

    // configuration load
    pfe_sync u_sync_toggle (
        .clk (clk),
        .d   (cfg_toggle),
        .q   (toggle_sync)
    );

    // toggle_seen has no reset and follows the synchronizer through reset,
    // so every load follows a toggle edge and the ring registers are stable
    always_ff @(posedge clk) begin
        toggle_seen <= toggle_sync;
    end

    assign toggle_edge = toggle_sync ^ toggle_seen;

    always_ff @(posedge clk) begin
        if (rst) begin
            enable <= 4'hF;
            quantum_fold <= {4{8'd1}};
            quantum_native <= {4{8'd1}};
            stale <= 1'b1;
        end else if (toggle_edge) begin
            enable <= cfg_enable;
            quantum_fold <= cfg_quantum_fold;
            quantum_native <= cfg_quantum_native;
            stale <= 1'b0;
        end
    end

    // event counters
    always_comb begin
        for (int pipe = 0; pipe < 4; pipe++) begin
            events[4*pipe] = fold_in_event[pipe];
            events[4*pipe+1] = native_in_event[pipe];
            events[4*pipe+2] = fold_out_event[pipe];
            events[4*pipe+3] = native_out_event[pipe];
        end
    end

    // The pulses come from the far regions, so they are registered here
    // first, and the increment is a balanced AND prefix rather than an adder
    // carry chain, to keep the counters inside one cycle.
    always_ff @(posedge clk) begin
        if (rst) begin
            events_near <= '0;
        end else begin
            events_near <= events;
        end
    end

    always_comb begin
        for (int index = 0; index < 16; index++) begin
            for (int position = 0; position < 32; position++) begin
                carry[index][position] = events_near[index] & (&(counts[index] | ~((32'd1 << position) - 32'd1)));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            counts <= '0;
        end else begin
            counts <= counts ^ carry;
        end
    end

    // snapshot handshake
    pfe_sync u_sync_req (
        .clk (clk),
        .d   (snap_req),
        .q   (request_sync)
    );

    // the acknowledge holds its value through a core reset instead of
    // clearing, so a waiting ring node keeps waiting and gets counts taken
    // after the reset
    always_ff @(posedge clk) begin
        if (!rst) begin
            snap_ack <= request_sync;
        end
    end

    // copy taken as the acknowledge falls
    always_ff @(posedge clk) begin
        if (!rst && snap_ack && !request_sync) begin
            snap_hold <= counts;
        end
    end

endmodule
