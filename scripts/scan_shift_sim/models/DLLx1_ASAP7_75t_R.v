module DLLx1_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(*) begin
    if (!CLK) begin
      Q = D;
    end
  end
endmodule
