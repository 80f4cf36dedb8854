// Three buffers, two of them fed from pins on the edges of a notch.
module notch_case (input a, input b, input c, output x, output y, output z);
  sg13g2_buf_1 u_a (.A(a), .X(x));
  sg13g2_buf_1 u_b (.A(b), .X(y));
  sg13g2_buf_1 u_c (.A(c), .X(z));
endmodule
