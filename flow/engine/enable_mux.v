// Enable flop of the top

module \$_DFFE_PP_ (D, C, E, Q);
    input D;
    input C;
    input E;
    output Q;
    wire enable_n;
    wire data_n;
    wire next;
    wire held_n;

    // Select the next value with one AOI22 cell
    // The flop's D pin must carry the register's true next value, because the
    // rtl check compares each flop's state with the RTL register of its name. The
    // kit's flop drives only QN, so the AOI22 takes the inverted data and the held
    // QN, and the logic mapper folds both data inverters into the gates around them
    // where it can. The enable's inverter is shared by all flops on that enable.
    \$_NOT_ enable_inverter (.A(E), .Y(enable_n));
    \$_NOT_ data_inverter (.A(D), .Y(data_n));
    AOI22x1_ASAP7_75t_R enable_mux (.A1(data_n), .A2(E), .B1(held_n), .B2(enable_n), .Y(next));
    DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.D(next), .CLK(C), .QN(held_n));
    \$_NOT_ output_inverter (.A(held_n), .Y(Q));
endmodule
