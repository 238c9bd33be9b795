module regs (
  input             clk,
  input             reset,
  input             scan_en,

  input             xreq,
  input             access_write,
  input      [7:0]  access_addr,
  input      [31:0] access_wdata,
  output reg        xack,
  output reg [31:0] rdata_hold,

  output reg [3:0]  ctrl_enable,
  output reg [2:0]  passes,
  output     [63:0] period,

  input      [3:0]  active,
  input      [3:0]  draining,
  input      [3:0]  enable_pending,
  input      [63:0] discards,
  input      [63:0] errors,

  input             retire_valid,
  input      [1:0]  retire_stream,
  input             retire_none,
  input             retire_missed
);

  localparam [31:0] ID_VALUE = 32'h46454344;
  localparam [15:0] PERIOD_RESET = 16'd5202;

  wire        xreq_sync;
  wire        perform;
  wire        access_clk;
  wire        count_clk;
  wire [5:0]  word_index;
  reg  [31:0] read_data;
  reg  [15:0] period_value [0:3];
  reg  [15:0] retired_count [0:3];
  reg  [15:0] missed_count [0:3];
  integer     s;

  sync_2ff u_xreq_sync (
    .clk      (clk),
    .data_in  (xreq),
    .data_out (xreq_sync)
  );

  // no access is made in reset, so the read data keep the value of an access made before it
  assign perform = xreq_sync && !xack && !reset;
  assign word_index = access_addr[7:2];

  // handshake
  always @(posedge clk) begin
    if (reset) begin
      xack <= 1'b0;
    end else if (perform) begin
      xack <= 1'b1;
    end else if (!xreq_sync) begin
      xack <= 1'b0;
    end
  end

  // host registers, with the read data on the same gate
  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (perform || reset),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always @(posedge access_clk) begin
    if (reset) begin
      ctrl_enable <= 4'd0;
      passes <= 3'd2;
      for (s = 0; s < 4; s = s + 1) begin
        period_value[s] <= PERIOD_RESET;
      end
    end else if (perform && access_write) begin
      if (word_index == 6'h01) begin
        ctrl_enable <= access_wdata[3:0];
      end
      if (word_index == 6'h02) begin
        passes <= access_wdata[2:0];
      end
      for (s = 0; s < 4; s = s + 1) begin
        if (word_index == 6'h04 + s[5:0]) begin
          period_value[s] <= access_wdata[15:0];
        end
      end
    end
  end

  assign period = {period_value[3], period_value[2], period_value[1], period_value[0]};

  // window record counters
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (retire_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk) begin
    if (reset) begin
      for (s = 0; s < 4; s = s + 1) begin
        retired_count[s] <= 16'd0;
        missed_count[s] <= 16'd0;
      end
    end else begin
      for (s = 0; s < 4; s = s + 1) begin
        if (retire_valid && retire_stream == s[1:0] && !retire_none) begin
          retired_count[s] <= retired_count[s] + 16'd1;
        end
        if (retire_valid && retire_stream == s[1:0] && retire_missed && missed_count[s] != 16'hffff) begin
          missed_count[s] <= missed_count[s] + 16'd1;
        end
      end
    end
  end

  // read mux
  always @(*) begin
    read_data = 32'd0;
    case (word_index)
      6'h00: read_data = ID_VALUE;
      6'h01: read_data = {28'd0, ctrl_enable};
      6'h02: read_data = {29'd0, passes};
      6'h04: read_data = {16'd0, period_value[0]};
      6'h05: read_data = {16'd0, period_value[1]};
      6'h06: read_data = {16'd0, period_value[2]};
      6'h07: read_data = {16'd0, period_value[3]};
      6'h08: read_data = {20'd0, enable_pending, draining, active};
      6'h0c: read_data = {16'd0, discards[15:0]};
      6'h0d: read_data = {16'd0, discards[31:16]};
      6'h0e: read_data = {16'd0, discards[47:32]};
      6'h0f: read_data = {16'd0, discards[63:48]};
      6'h10: read_data = {16'd0, errors[15:0]};
      6'h11: read_data = {16'd0, errors[31:16]};
      6'h12: read_data = {16'd0, errors[47:32]};
      6'h13: read_data = {16'd0, errors[63:48]};
      6'h14: read_data = {16'd0, retired_count[0]};
      6'h15: read_data = {16'd0, retired_count[1]};
      6'h16: read_data = {16'd0, retired_count[2]};
      6'h17: read_data = {16'd0, retired_count[3]};
      6'h18: read_data = {16'd0, missed_count[0]};
      6'h19: read_data = {16'd0, missed_count[1]};
      6'h1a: read_data = {16'd0, missed_count[2]};
      6'h1b: read_data = {16'd0, missed_count[3]};
      default: read_data = 32'd0;
    endcase
  end

  always @(posedge access_clk) begin
    if (perform) begin
      rdata_hold <= read_data;
    end
  end

endmodule
