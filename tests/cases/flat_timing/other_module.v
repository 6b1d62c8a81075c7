// A netlist without nsu_partition, which leaves every copy unlinked
module nsu_spare (
    input  a,
    output y
);
    assign y = a;
endmodule
