module pfe_ring_node #(
    parameter logic [7:0] NODE_ID = 8'h50
) (
    input  logic         clk,
    input  logic         rst,

    input  logic         ring_in_valid,
    input  logic         ring_in_write,
    input  logic [15:0]  ring_in_addr,
    input  logic [31:0]  ring_in_data,
    input  logic         ring_in_ack,
    output logic         ring_out_valid,
    output logic         ring_out_write,
    output logic [15:0]  ring_out_addr,
    output logic [31:0]  ring_out_data,
    output logic         ring_out_ack,

    input  logic         stale,
    input  logic         snap_ack,
    input  logic [511:0] snap_hold,

    output logic         cfg_toggle,
    output logic [3:0]   cfg_enable,
    output logic [31:0]  cfg_quantum_fold,
    output logic [31:0]  cfg_quantum_native,
    output logic         snap_req
);

    logic [7:0]        offset;
    logic [1:0]        quantum_index;
    logic [3:0]        counter_index;
    logic              selected;
    logic              is_enable;
    logic              is_snapshot;
    logic              is_quantum;
    logic              is_counter;
    logic              served;
    logic              write_served;
    logic              read_served;
    logic [31:0]       read_data;

    logic              stale_sync;
    logic              ack_sync;
    logic              reset_reload;
    logic              snap_release;
    logic              busy;
    logic              snapshot_start;
    logic              copy_load;
    logic [15:0][31:0] copy;
    logic              copy_valid;

    logic              out_valid;
    logic              out_write;
    logic [15:0]       out_addr;
    logic [31:0]       out_data;
    logic              out_ack;
    logic              out_live;

    // address decode
    assign offset = ring_in_addr[7:0];
    assign quantum_index = offset[1:0];
    assign counter_index = offset[3:0];
    assign selected = ring_in_valid && ring_in_addr[15:8] == NODE_ID;
    assign is_enable = offset == 8'h00;
    assign is_snapshot = offset == 8'h01;
    assign is_quantum = offset[7:2] == 6'b000010;
    assign is_counter = offset[7:4] == 4'h4;
    assign served = selected && (is_enable || is_snapshot || is_quantum || (is_counter && !ring_in_write));
    assign write_served = served && ring_in_write;
    assign read_served = served && !ring_in_write;

    // configuration registers
    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_enable <= 4'hF;
            cfg_quantum_fold <= {4{8'd1}};
            cfg_quantum_native <= {4{8'd1}};
        end else if (write_served) begin
            if (is_enable) begin
                cfg_enable <= ring_in_data[3:0];
            end
            for (int destination = 0; destination < 4; destination++) begin
                if (is_quantum && quantum_index == 2'(destination)) begin
                    cfg_quantum_fold[8*destination +: 8] <= ring_in_data[7:0];
                    cfg_quantum_native[8*destination +: 8] <= ring_in_data[15:8];
                end
            end
        end
    end

    // configuration toggle
    pfe_sync u_sync_stale (
        .clk (clk),
        .d   (stale),
        .q   (stale_sync)
    );

    // flips also in the first cycle after reset and in every cycle of a
    // stale core copy, so the core reloads whatever the number of writes
    always_ff @(posedge clk) begin
        if (rst) begin
            reset_reload <= 1'b1;
            cfg_toggle <= 1'b0;
        end else begin
            reset_reload <= 1'b0;
            cfg_toggle <= cfg_toggle ^ ((write_served && !is_snapshot) || reset_reload || stale_sync);
        end
    end

    // snapshot handshake
    pfe_sync u_sync_ack (
        .clk (clk),
        .d   (snap_ack),
        .q   (ack_sync)
    );

    assign busy = snap_req || snap_release;
    assign snapshot_start = write_served && is_snapshot && !busy;
    assign copy_load = snap_release && !ack_sync;

    always_ff @(posedge clk) begin
        if (rst) begin
            snap_req <= 1'b0;
            snap_release <= 1'b0;
        end else if (snapshot_start) begin
            snap_req <= 1'b1;
        end else if (snap_req && ack_sync) begin
            snap_req <= 1'b0;
            snap_release <= 1'b1;
        end else if (copy_load) begin
            snap_release <= 1'b0;
        end
    end

    // copy_valid stands in for a reset of the 512 copy bits
    always_ff @(posedge clk) begin
        if (copy_load) begin
            copy <= snap_hold;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            copy_valid <= 1'b0;
        end else if (copy_load) begin
            copy_valid <= 1'b1;
        end
    end

    // read data
    always_comb begin
        if (is_enable) begin
            read_data = {28'd0, cfg_enable};
        end else if (is_snapshot) begin
            read_data = {31'd0, busy};
        end else if (is_quantum) begin
            case (quantum_index)
                2'd0: read_data = {16'd0, cfg_quantum_native[7:0], cfg_quantum_fold[7:0]};
                2'd1: read_data = {16'd0, cfg_quantum_native[15:8], cfg_quantum_fold[15:8]};
                2'd2: read_data = {16'd0, cfg_quantum_native[23:16], cfg_quantum_fold[23:16]};
                default: read_data = {16'd0, cfg_quantum_native[31:24], cfg_quantum_fold[31:24]};
            endcase
        end else begin
            read_data = copy[counter_index] & {32{copy_valid}};
        end
    end

    // output register
    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= ring_in_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_write <= ring_in_write;
        out_addr <= ring_in_addr;
        out_data <= read_served ? read_data : ring_in_data;
        out_ack <= ring_in_ack || served;
    end

    // fields are masked instead of reset, and the mask also clears the
    // outputs in the first cycle of reset
    assign out_live = out_valid && !rst;
    assign ring_out_valid = out_live;
    assign ring_out_write = out_write && out_live;
    assign ring_out_addr = out_addr & {16{out_live}};
    assign ring_out_data = out_data & {32{out_live}};
    assign ring_out_ack = out_ack && out_live;

endmodule
