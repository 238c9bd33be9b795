module gf_norm (
  input  wire [9:0] value,
  output wire [4:0] norm
);

  wire [9:0] composite;

  gf_to_composite basis (
    .value     (value),
    .composite (composite)
  );

  // a1^2 + a1 a0 + a0^2 = (a1 + a0)^2 + a1 a0
  wire [4:0] high = composite[9:5];
  wire [4:0] low = composite[4:0];
  wire [4:0] sum = high ^ low;
  wire [4:0] sum_square = {sum[2], sum[3] ^ sum[4], sum[1] ^ sum[4], sum[3], sum[0] ^ sum[4]};
  wire [4:0] mixed;

  gf_subfield_multiplier mixed_product (
    .a       (high),
    .b       (low),
    .product (mixed)
  );

  assign norm = sum_square ^ mixed;

endmodule
