module gf_subfield_multiplier (
  input  wire [4:0] a,
  input  wire [4:0] b,
  output wire [4:0] product
);

  wire [8:0] full;

  genvar k;
  genvar i;

  // carry-less product
  generate
    for (k = 0; k < 9; k = k + 1) begin : column
      wire [4:0] terms;
      for (i = 0; i < 5; i = i + 1) begin : term
        if (k - i >= 0 && k - i < 5) begin : used
          assign terms[i] = a[i] & b[k - i];
        end else begin : unused
          assign terms[i] = 1'b0;
        end
      end
      assign full[k] = ^terms;
    end
  endgenerate

  // reduce by y^5 = y^2 + 1
  assign product[0] = full[0] ^ full[5] ^ full[8];
  assign product[1] = full[1] ^ full[6];
  assign product[2] = full[2] ^ full[5] ^ full[7] ^ full[8];
  assign product[3] = full[3] ^ full[6] ^ full[8];
  assign product[4] = full[4] ^ full[7];

endmodule
