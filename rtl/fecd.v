module fecd #(
  parameter DECODERS = 4
) (
  input          clk,
  input          rst_n,
  input          reg_clk,
  input          reg_rst_n,

  input          in_valid,
  output         in_ready,
  input  [127:0] in_data,
  input  [1:0]   in_stream,
  input  [2:0]   in_block,
  input  [6:0]   in_row,

  output         flip_valid,
  input          flip_ready,
  output [3:0]   flip_mask,
  output [91:0]  flip_data,

  output         retire_valid,
  output [1:0]   retire_stream,
  output [2:0]   retire_block,
  output         retire_none,
  output [3:0]   retire_phases,
  output         retire_missed,
  output [15:0]  retire_corrections,
  output [8:0]   retire_uncorrected,

  input          reg_req,
  output         reg_ack,
  input          reg_write,
  input  [7:0]   reg_addr,
  input  [31:0]  reg_wdata,
  output [31:0]  reg_rdata,

  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  // more than four decoders take a second word at some issue positions
  localparam WORDS = DECODERS > 4 ? 2 : 1;

  // only four to six decoders have a lane schedule
  generate
    if (DECODERS < 4 || DECODERS > 6) begin : gen_decoders_out_of_range
      fecd_decoders_must_be_4_to_6 u_stop ();
    end
  endgenerate

  // resets
  wire rst_n_sync;
  wire reg_rst_n_sync;
  wire reset;
  wire reg_reset;

  sync_2ff u_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (rst_n_sync)
  );

  sync_2ff u_reg_reset_sync (
    .clk      (reg_clk),
    .data_in  (reg_rst_n),
    .data_out (reg_rst_n_sync)
  );

  assign reset = !rst_n_sync;
  assign reg_reset = !reg_rst_n_sync;

  // register port and core registers
  wire        xreq;
  wire        xack;
  wire        access_write;
  wire [7:0]  access_addr;
  wire [31:0] access_wdata;
  wire [31:0] rdata_hold;
  wire [3:0]  ctrl_enable;
  wire [2:0]  passes;
  wire [63:0] period;
  wire [3:0]  active;
  wire [3:0]  draining;
  wire [3:0]  enable_pending;
  wire [63:0] discards;
  wire [63:0] errors;

  reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .reg_reset    (reg_reset),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .xreq         (xreq),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .xack         (xack),
    .rdata_hold   (rdata_hold)
  );

  regs u_regs (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .xreq           (xreq),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .xack           (xack),
    .rdata_hold     (rdata_hold),
    .ctrl_enable    (ctrl_enable),
    .passes         (passes),
    .period         (period),
    .active         (active),
    .draining       (draining),
    .enable_pending (enable_pending),
    .discards       (discards),
    .errors         (errors),
    .retire_valid   (retire_valid),
    .retire_stream  (retire_stream),
    .retire_none    (retire_none),
    .retire_missed  (retire_missed)
  );

  // ingress
  wire         row0_request;
  wire [1:0]   row0_stream;
  wire [2:0]   row0_block;
  wire [10:0]  row0_extension;
  wire         row0_done;
  wire [1:0]   row0_action;
  wire [3:0]   arriving;
  wire         arrival_done;
  wire [1:0]   arrival_stream;
  wire         ingress_write_valid;
  wire [2:0]   ingress_write_bank;
  wire [7:0]   ingress_write_addr;
  wire [127:0] ingress_write_data;

  ingress u_ingress (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_stream      (in_stream),
    .in_block       (in_block),
    .in_row         (in_row),
    .active         (active),
    .row0_request   (row0_request),
    .row0_stream    (row0_stream),
    .row0_block     (row0_block),
    .row0_extension (row0_extension),
    .row0_done      (row0_done),
    .row0_action    (row0_action),
    .arriving       (arriving),
    .arrival_done   (arrival_done),
    .arrival_stream (arrival_stream),
    .write_valid    (ingress_write_valid),
    .write_bank     (ingress_write_bank),
    .write_addr     (ingress_write_addr),
    .write_data     (ingress_write_data),
    .discards       (discards),
    .errors         (errors)
  );

  // scheduler
  wire [3:0]   pipe_idle;
  wire [3:0]   update_idle;
  wire [15:0]  queued;
  wire [3:0]   issue;
  wire         pair_parity;
  wire [3:0]   phase_valid;
  wire [3:0]   phase_parity;
  wire [11:0]  phase_block;
  wire [27:0]  phase_word;
  wire [15:0]  phase_flags;
  wire [WORDS-1:0]     result_push;
  wire [2*WORDS-1:0]   result_stream;
  wire [3*WORDS-1:0]   result_block;
  wire [7*WORDS-1:0]   result_word;
  wire [8*WORDS-1:0]   result_flip_count;
  wire [12*WORDS-1:0]  result_half;
  wire [108*WORDS-1:0] result_value;
  wire [12*WORDS-1:0]  result_update;
  wire [4*WORDS-1:0]   result_targets;
  wire [WORDS-1:0]     result_any_flip;
  wire [WORDS-1:0]     result_any_update;
  wire [4*WORDS-1:0]   result_flips;
  wire [3*WORDS-1:0]   result_failures;
  wire [5:0]   flip_write_count;
  wire [5:0]   flip_done_count;

  // at five decoders the pair can stand on either parity, and a tie of phases goes to the parity of the pair
  scheduler #(
    .WORDS     (WORDS),
    .PAIR_TIES (DECODERS == 5)
  ) u_scheduler (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .ctrl_enable        (ctrl_enable),
    .passes             (passes),
    .period             (period),
    .row0_request       (row0_request),
    .row0_stream        (row0_stream),
    .row0_block         (row0_block),
    .row0_extension     (row0_extension),
    .row0_done          (row0_done),
    .row0_action        (row0_action),
    .arriving           (arriving),
    .arrival_done       (arrival_done),
    .arrival_stream     (arrival_stream),
    .pipe_idle          (pipe_idle),
    .update_idle        (update_idle),
    .queued             (queued),
    .issue              (issue),
    .pair_parity        (pair_parity),
    .phase_valid        (phase_valid),
    .phase_parity       (phase_parity),
    .phase_block        (phase_block),
    .phase_word         (phase_word),
    .phase_flags        (phase_flags),
    .result_valid       (result_push),
    .result_stream      (result_stream),
    .result_flips       (result_flips),
    .result_failures    (result_failures),
    .flip_write_count   (flip_write_count),
    .flip_done_count    (flip_done_count),
    .active             (active),
    .draining           (draining),
    .enable_pending     (enable_pending),
    .retire_valid       (retire_valid),
    .retire_stream      (retire_stream),
    .retire_block       (retire_block),
    .retire_none        (retire_none),
    .retire_phases      (retire_phases),
    .retire_missed      (retire_missed),
    .retire_corrections (retire_corrections),
    .retire_uncorrected (retire_uncorrected)
  );

  // decoder pipeline clock, open during reset so the valid bits clear
  wire advance;
  wire pipe_clk;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance || reset),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // syndrome banks: bank 2s + (k mod 2) holds the sets of stream s
  wire [7:0]    ram_ce;
  wire [7:0]    ram_we;
  wire [63:0]   ram_addr;
  wire [1023:0] ram_wd;
  wire [1023:0] ram_rd;

  genvar gb;
  generate
    for (gb = 0; gb < 8; gb = gb + 1) begin : gen_bank
      syndrome_ram u_ram (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (ram_ce[gb]),
        .we_in   (ram_we[gb]),
        .addr_in (ram_addr[8*gb +: 8]),
        .wd_in   (ram_wd[128*gb +: 128]),
        .rd_out  (ram_rd[128*gb +: 128])
      );
    end
  endgenerate

  // issue, lanes, result and write-back
  wire         stall_next;
  wire [15:0]  hazard_mask;
  wire [3:0]   rmw_valid;
  wire [3:0]   rmw_write;
  wire [3:0]   rmw_parity;
  wire [31:0]  rmw_addr;
  wire [511:0] rmw_data;
  wire [120*WORDS-1:0] lane_syndrome;
  wire [1:0]           lane_position;
  wire [8*WORDS-1:0]   decoder_count;
  wire [4*WORDS-1:0]   decoder_failure;
  wire [120*WORDS-1:0] decoder_positions;

  bank_mux #(
    .DECODERS (DECODERS),
    .WORDS    (WORDS)
  ) u_bank_mux (
    .clk                 (clk),
    .pipe_clk            (pipe_clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .stall_next          (stall_next),
    .advance             (advance),
    .phase_valid         (phase_valid),
    .phase_parity        (phase_parity),
    .phase_block         (phase_block),
    .phase_word          (phase_word),
    .phase_flags         (phase_flags),
    .issue               (issue),
    .pair_parity         (pair_parity),
    .queued              (queued),
    .hazard_mask         (hazard_mask),
    .ingress_write_valid (ingress_write_valid),
    .ingress_write_bank  (ingress_write_bank),
    .ingress_write_addr  (ingress_write_addr),
    .ingress_write_data  (ingress_write_data),
    .rmw_valid           (rmw_valid),
    .rmw_write           (rmw_write),
    .rmw_parity          (rmw_parity),
    .rmw_addr            (rmw_addr),
    .rmw_data            (rmw_data),
    .ram_rd              (ram_rd),
    .ram_ce              (ram_ce),
    .ram_we              (ram_we),
    .ram_addr            (ram_addr),
    .ram_wd              (ram_wd),
    .lane_syndrome       (lane_syndrome),
    .lane_position       (lane_position),
    .decoder_count       (decoder_count),
    .decoder_failure     (decoder_failure),
    .decoder_positions   (decoder_positions),
    .pipe_idle           (pipe_idle),
    .result_push         (result_push),
    .result_stream       (result_stream),
    .result_block        (result_block),
    .result_word         (result_word),
    .result_flip_count   (result_flip_count),
    .result_half         (result_half),
    .result_value        (result_value),
    .result_update       (result_update),
    .result_targets      (result_targets),
    .result_any_flip     (result_any_flip),
    .result_any_update   (result_any_update),
    .result_flips        (result_flips),
    .result_failures     (result_failures)
  );

  // decoder array: decoder d on lane d, or fed by the lane buffer
  wire [30*DECODERS-1:0] array_syndrome;
  wire [2*DECODERS-1:0]  array_count;
  wire [DECODERS-1:0]    array_failure;
  wire [30*DECODERS-1:0] array_positions;

  generate
    if (WORDS == 1) begin : gen_lanes
      assign array_syndrome = lane_syndrome;
      assign decoder_count = array_count;
      assign decoder_failure = array_failure;
      assign decoder_positions = array_positions;
    end else begin : gen_lane_buffer
      lane_buffer #(
        .DECODERS (DECODERS)
      ) u_lane_buffer (
        .pipe_clk          (pipe_clk),
        .reset             (reset),
        .lane_word         (lane_syndrome),
        .issue_position    (lane_position),
        .decoder_syndrome  (array_syndrome),
        .decoder_count     (array_count),
        .decoder_failure   (array_failure),
        .decoder_positions (array_positions),
        .word_count        (decoder_count),
        .word_failure      (decoder_failure),
        .word_positions    (decoder_positions)
      );
    end
  endgenerate

  genvar gd;
  generate
    for (gd = 0; gd < DECODERS; gd = gd + 1) begin : gen_decoder
      bch_decoder u_decoder (
        .clk         (pipe_clk),
        .enable      (1'b1),
        .syndrome    (array_syndrome[30*gd +: 30]),
        .error_count (array_count[2*gd +: 2]),
        .failure     (array_failure[gd]),
        .positions   (array_positions[30*gd +: 30])
      );
    end
  endgenerate

  // crossing updates
  update_path #(
    .WORDS (WORDS)
  ) u_update_path (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .push         (result_push & result_any_update),
    .push_stream  (result_stream),
    .push_block   (result_block),
    .push_word    (result_word),
    .push_half    (result_half),
    .push_value   (result_value),
    .push_update  (result_update),
    .push_targets (result_targets),
    .ram_rd       (ram_rd),
    .rmw_valid    (rmw_valid),
    .rmw_write    (rmw_write),
    .rmw_parity   (rmw_parity),
    .rmw_addr     (rmw_addr),
    .rmw_data     (rmw_data),
    .queued       (queued),
    .hazard_mask  (hazard_mask),
    .update_idle  (update_idle)
  );

  // flip link
  flip_fifo #(
    .WORDS (WORDS)
  ) u_flip_fifo (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .push            (result_push & result_any_flip),
    .push_stream     (result_stream),
    .push_block      (result_block),
    .push_word       (result_word),
    .push_flip_count (result_flip_count),
    .push_half       (result_half),
    .push_value      (result_value),
    .stall_next      (stall_next),
    .flip_valid      (flip_valid),
    .flip_ready      (flip_ready),
    .flip_mask       (flip_mask),
    .flip_data       (flip_data),
    .write_count     (flip_write_count),
    .done_count      (flip_done_count)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
