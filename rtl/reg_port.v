module reg_port (
  input             reg_clk,
  input             reg_reset,

  input             reg_req,
  input             reg_write,
  input      [7:0]  reg_addr,
  input      [31:0] reg_wdata,
  output reg        reg_ack,
  output reg [31:0] reg_rdata,

  output reg        xreq,
  output reg        access_write,
  output reg [7:0]  access_addr,
  output reg [31:0] access_wdata,
  input             xack,
  input      [31:0] rdata_hold
);

  wire       xack_sync;
  reg  [2:0] ack_age;

  sync_2ff u_xack_sync (
    .clk      (reg_clk),
    .data_in  (xack),
    .data_out (xack_sync)
  );

  // the request stays up until the acknowledge has been high for four cycles and reg_req has fallen. An
  // acknowledge that falls before that means a core reset after the access was made, so the request is
  // dropped at once, and the core reset, at least four reg_clk cycles long, ends only after the core side has
  // seen it low. The access is therefore never made again after its acknowledge.
  always @(posedge reg_clk) begin
    if (reg_reset || !xreq || !reg_ack || !xack_sync) begin
      ack_age <= 3'd0;
    end else if (ack_age != 3'd4) begin
      ack_age <= ack_age + 3'd1;
    end
  end

  // request, acknowledge and release
  always @(posedge reg_clk) begin
    if (reg_reset) begin
      xreq <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (!xreq && !reg_ack && reg_req && !xack_sync) begin
        xreq <= 1'b1;
      end
      if (xreq && !reg_ack && xack_sync) begin
        reg_ack <= 1'b1;
      end
      if (xreq && reg_ack && !reg_req && xack_sync && ack_age == 3'd4) begin
        xreq <= 1'b0;
      end
      if (xreq && reg_ack && !xack_sync) begin
        xreq <= 1'b0;
      end
      if (!xreq && reg_ack && !reg_req && !xack_sync) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // access latches stay still during a reset, so a transfer cut by it is done whole or not at all
  always @(posedge reg_clk) begin
    if (!reg_reset && !xreq && !reg_ack && reg_req && !xack_sync) begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // read data, loaded once as the acknowledge rises
  always @(posedge reg_clk) begin
    if (xreq && !reg_ack && xack_sync) begin
      reg_rdata <= rdata_hold;
    end
  end

endmodule
