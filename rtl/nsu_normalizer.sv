// Normaliser of a 48-bit row-scaling sum to a 24-bit mantissa and its shift.
module nsu_normalizer (
    input  logic [47:0] value,
    output logic [23:0] mantissa,
    output logic [4:0]  shift
);

    logic [23:0] differs;                        // differs[i]: bit 23 + i differs from the sign
    logic [47:0] shifted;

    assign differs = value[46:23] ^ {24{value[47]}};

    always_comb begin
        shift = '0;
        for (int i = 0; i < 24; i++) begin
            if (differs[i]) begin
                shift = 5'(i + 1);
            end
        end
    end

    assign shifted = $signed(value) >>> shift;
    assign mantissa = shifted[23:0];

endmodule
