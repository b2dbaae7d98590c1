module \$_MUX_ (A, B, S, Y);
    input  A;
    input  B;
    input  S;
    output Y;

    wire   S_N;

    \$_NOT_ u_select_n (
        .A (S),
        .Y (S_N)
    );

    AO22x1_ASAP7_75t_R u_select (
        .A1 (B),
        .A2 (S),
        .B1 (A),
        .B2 (S_N),
        .Y  (Y)
    );
endmodule
