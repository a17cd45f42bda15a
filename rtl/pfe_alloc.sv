module pfe_alloc #(
    parameter int MERGE_DEPTH = 5
) (
    input  logic        clk,
    input  logic        rst,

    input  logic [15:0] queue_one,
    input  logic [15:0] queue_two,
    input  logic [3:0]  credit_return,

    output logic [3:0]  grant_valid,
    output logic [7:0]  grant_dest,
    output logic [3:0]  outstanding
);

    localparam int CREDIT_WIDTH = $clog2(MERGE_DEPTH + 1);

    function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] start);
        logic [1:0] index;
        round_robin = '0;
        for (int step = 3; step >= 0; step--) begin
            index = start + 2'(step);
            if (request[index]) begin
                round_robin = 4'b0001 << index;
            end
        end
    endfunction

    function automatic logic [1:0] encode(input logic [3:0] one_hot);
        encode = '0;
        for (int index = 0; index < 4; index++) begin
            encode = encode | ({2{one_hot[index]}} & 2'(index));
        end
    endfunction

    function automatic logic [1:0] encode_next(input logic [3:0] one_hot);
        encode_next = '0;
        for (int index = 0; index < 4; index++) begin
            encode_next = encode_next | ({2{one_hot[index]}} & 2'(index + 1));
        end
    endfunction

    logic [15:0]     granted_last;
    logic [15:0]     request;
    logic [3:0][3:0] offer;
    logic [3:0][3:0] match;

    // a queue granted last cycle is popped in this one while its count still
    // shows the entry, so it asks again only when it holds two
    assign request = queue_two | (queue_one & ~granted_last);

    // grant, one source per destination
    for (genvar dest = 0; dest < 4; dest++) begin : gen_dest
        logic [CREDIT_WIDTH-1:0] credit;
        logic [1:0]              pointer;
        logic                    has_credit;
        logic [3:0]              requesting;
        logic [3:0]              accepted;

        assign requesting = {request[12 + dest], request[8 + dest], request[4 + dest], request[dest]};
        assign has_credit = (credit != '0) | credit_return[dest];
        assign offer[dest] = round_robin(requesting & {4{has_credit}}, pointer);
        assign accepted = {match[3][dest], match[2][dest], match[1][dest], match[0][dest]};
        assign outstanding[dest] = credit != CREDIT_WIDTH'(MERGE_DEPTH);

        always_ff @(posedge clk) begin
            if (rst) begin
                credit <= CREDIT_WIDTH'(MERGE_DEPTH);
                pointer <= '0;
            end else begin
                if (|accepted & ~credit_return[dest]) begin
                    credit <= credit - 1'b1;
                end else if (~|accepted & credit_return[dest]) begin
                    credit <= credit + 1'b1;
                end
                if (|accepted) begin
                    pointer <= encode_next(accepted);
                end
            end
        end
    end

    // accept, one destination per source
    for (genvar source = 0; source < 4; source++) begin : gen_source
        logic [1:0] pointer;
        logic       valid;
        logic [1:0] dest_index;
        logic [3:0] offered;

        assign offered = {offer[3][source], offer[2][source], offer[1][source], offer[0][source]};
        assign match[source] = round_robin(offered, pointer);
        assign grant_valid[source] = valid;
        assign grant_dest[2*source +: 2] = dest_index;

        for (genvar dest = 0; dest < 4; dest++) begin : gen_last
            assign granted_last[4*source + dest] = valid & (dest_index == 2'(dest));
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                valid <= 1'b0;
                pointer <= '0;
            end else begin
                valid <= |match[source];
                if (|match[source]) begin
                    pointer <= encode_next(match[source]);
                end
            end
        end

        always_ff @(posedge clk) begin
            dest_index <= encode(match[source]);
        end
    end

endmodule
