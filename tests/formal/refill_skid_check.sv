// One immediate assertion of the refill skid proof
module refill_skid_check (
  input logic bad
);

  always @* begin
    assert (!bad);
  end

endmodule
