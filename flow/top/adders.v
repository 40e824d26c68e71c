// Full adders of the divided-clock units on the kit's FAx1, whose outputs are inverted.
(* techmap_celltype = "$fa" *)
module _top_fa (A, B, C, X, Y);
  parameter WIDTH = 1;
  parameter _TECHMAP_CONSTMSK_A_ = 0;
  parameter _TECHMAP_CONSTMSK_B_ = 0;
  parameter _TECHMAP_CONSTMSK_C_ = 0;
  (* force_downto *) input [WIDTH-1:0] A, B, C;
  (* force_downto *) output [WIDTH-1:0] X, Y;

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : bits
      // A bit with a constant input is at most a half adder, so it is left to ABC.
      if (_TECHMAP_CONSTMSK_A_[i] || _TECHMAP_CONSTMSK_B_[i] || _TECHMAP_CONSTMSK_C_[i]) begin : gates
        assign X[i] = (A[i] & B[i]) | (C[i] & (A[i] | B[i]));
        assign Y[i] = A[i] ^ B[i] ^ C[i];
      end else begin : cell
        wire carry_n, sum_n;
        FAx1_ASAP7_75t_R adder (.A(A[i]), .B(B[i]), .CI(C[i]), .CON(carry_n), .SN(sum_n));
        assign X[i] = ~carry_n;
        assign Y[i] = ~sum_n;
      end
    end
  endgenerate
endmodule

// The same adder fed with inverted inputs. Majority and parity are self-dual, so the cell's outputs are then true.
(* techmap_celltype = "$__fa_dual" *)
module _top_fa_dual (A, B, C, X, Y);
  parameter WIDTH = 1;
  parameter _TECHMAP_CONSTMSK_A_ = 0;
  parameter _TECHMAP_CONSTMSK_B_ = 0;
  parameter _TECHMAP_CONSTMSK_C_ = 0;
  (* force_downto *) input [WIDTH-1:0] A, B, C;
  (* force_downto *) output [WIDTH-1:0] X, Y;

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : bits
      if (_TECHMAP_CONSTMSK_A_[i] || _TECHMAP_CONSTMSK_B_[i] || _TECHMAP_CONSTMSK_C_[i]) begin : gates
        assign X[i] = (A[i] & B[i]) | (C[i] & (A[i] | B[i]));
        assign Y[i] = A[i] ^ B[i] ^ C[i];
      end else begin : cell
        FAx1_ASAP7_75t_R adder (.A(~A[i]), .B(~B[i]), .CI(~C[i]), .CON(X[i]), .SN(Y[i]));
      end
    end
  endgenerate
endmodule
