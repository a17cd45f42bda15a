module pfe_xbar (
    input  logic [3:0]   slot_valid,
    input  logic [7:0]   slot_dest,
    input  logic [999:0] slot_data,
    output logic [3:0]   write_valid,
    output logic [999:0] write_slot
);

    // the allocator matches at most one source to each destination, so each
    // multiplexer is an AND-OR on one-hot selects
    for (genvar dest = 0; dest < 4; dest++) begin : gen_dest
        logic [3:0]   route;
        logic [249:0] selected;

        for (genvar source = 0; source < 4; source++) begin : gen_source
            assign route[source] = slot_valid[source] & (slot_dest[2*source +: 2] == 2'(dest));
        end

        always_comb begin
            selected = '0;
            for (int source = 0; source < 4; source++) begin
                selected = selected | ({250{route[source]}} & slot_data[250*source +: 250]);
            end
        end

        assign write_valid[dest] = |route;
        assign write_slot[250*dest +: 250] = selected;
    end

endmodule
