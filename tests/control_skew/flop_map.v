// Maps the generic flip-flops left by dfflegalize onto the skew models
module \$_DFF_P_ (input C, input D, output Q);
  skew_flop _TECHMAP_REPLACE_ (.C(C), .D(D), .Q(Q));
endmodule

module \$_DFF_PN0_ (input C, input D, input R, output Q);
  skew_flop_clear _TECHMAP_REPLACE_ (.C(C), .D(D), .R(R), .Q(Q));
endmodule

module \$_DFF_PN1_ (input C, input D, input R, output Q);
  skew_flop_preset _TECHMAP_REPLACE_ (.C(C), .D(D), .R(R), .Q(Q));
endmodule
