// Revision number held by pairs of tie cells, one pair a bit, so that a metal change can flip a bit.
module revision_ties #(
    parameter logic [3:0] VALUE = 4'd0
) (
    output logic [3:0] revision
);

    // The unused cell of each pair stays in the layout beside the used one, so that a
    // change in Metal1 or above can take the bit from it.
    for (genvar index = 0; index < 4; index++) begin : g_bit
        logic high;
        logic low;

        (* keep, dont_touch = "true" *)
        sg13g2_tiehi u_high (.L_HI(high));

        (* keep, dont_touch = "true" *)
        sg13g2_tielo u_low (.L_LO(low));

        assign revision[index] = VALUE[index] ? high : low;
    end

endmodule
