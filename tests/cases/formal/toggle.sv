module toggle (
  input logic clk,
  input logic flip
);

  logic [1:0] state = 2'b01;

  always_ff @(posedge clk) begin
    if (flip) begin
      state <= ~state;
    end
  end

  always_comb begin
`ifdef REACHABLE
    assert (state != 2'b10);
`else
    assert (state != 2'b00);
`endif
  end

endmodule
