module syndrome_ram (
  input          clk,
  input          scan_en,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output [127:0] rd_out
);

  // the macro charges its clock pin on every edge, so it is clocked only in the cycles that access it.
  // ce_in comes straight from the bank port's register, and rd_out then holds the last read.
  wire macro_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce_in),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
