module qe_engine
  import qe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic          clk,
  input  logic          rst_n,

  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [39:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [255:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,

  input  logic [544:0]  bus_in,
  output logic [544:0]  bus_out,

  output logic          res_valid,
  input  logic          res_ready,
  output logic [63:0]   res_data,

  input  logic          clk_reg,
  input  logic          rst_reg_n,
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // resets
  logic core_rst_async;
  logic core_rst;
  logic reg_rst_async;
  logic reg_rst;
  logic core_rst_seen;

  qe_reset_sync u_core_rst_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst(core_rst_async)
  );

  qe_reset_sync u_reg_rst_sync (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .rst(reg_rst_async)
  );

  qe_reset_sync u_core_rst_seen_sync (
    .clk(clk_reg),
    .rst_n(rst_n),
    .rst(core_rst_seen)
  );

  // reset distribution stage
  always_ff @(posedge clk) begin
    core_rst <= core_rst_async;
  end

  // ports stay quiet until the distributed reset has released every unit
  logic core_quiet;

  assign core_quiet = core_rst_async | core_rst;

  always_ff @(posedge clk_reg) begin
    reg_rst <= reg_rst_async;
  end

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // register port and query registers
  logic [2:0]                 term_count_m1;
  logic [TERMS*ADDR_W-1:0]    list_addr;
  logic [TERMS*16-1:0]        weight;
  logic [TERMS*NORMS*16-1:0]  norm_k;
  logic                       start_req;
  logic                       abort_req;
  logic                       busy;
  logic                       done;
  logic [2:0]                 end_code;
  logic [31:0]                windows_scored;
  logic [31:0]                windows_skipped;
  logic [31:0]                postings;

  qe_regs u_regs (
    .clk_reg(clk_reg),
    .reg_rst(reg_rst),
    .reg_rst_async(reg_rst_async),
    .core_rst_seen(core_rst_seen),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .term_count_m1(term_count_m1),
    .list_addr(list_addr),
    .weight(weight),
    .norm_k(norm_k),
    .start_req(start_req),
    .abort_req(abort_req),
    .busy(busy),
    .done(done),
    .end_code(end_code),
    .windows_scored(windows_scored),
    .windows_skipped(windows_skipped),
    .postings(postings)
  );

  // query control
  logic        fetch_done;
  logic        fetch_error;
  logic        win_survive;
  logic        win_skip;
  logic [3:0]  postings_issued;
  logic        pipeline_idle;
  logic        query_start;
  logic        query_stop;
  logic        flush;
  logic        stream_start;
  logic [2:0]  stream_code;
  logic        stream_abort;
  logic        stream_last_accepted;
  logic [2:0]  stream_end_code;
  logic        eng_enable;

  qe_control u_control (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .start_req(start_req),
    .abort_req(abort_req),
    .fetch_done(fetch_done),
    .fetch_error(fetch_error),
    .win_survive(win_survive),
    .win_skip(win_skip),
    .postings_issued(postings_issued),
    .pipeline_idle(pipeline_idle),
    .query_start(query_start),
    .query_stop(query_stop),
    .flush(flush),
    .stream_start(stream_start),
    .stream_code(stream_code),
    .stream_abort(stream_abort),
    .stream_last_accepted(stream_last_accepted),
    .stream_end_code(stream_end_code),
    .eng_enable(eng_enable),
    .busy(busy),
    .done(done),
    .end_code(end_code),
    .windows_scored(windows_scored),
    .windows_skipped(windows_skipped),
    .postings(postings)
  );

  // engine clock gate
  // The gate opens from a flop copy of core_rst, one cycle after it, so that its
  // enable sees one flop rather than the reset tree.
  logic gate_reset;

  always_ff @(posedge clk) begin
    gate_reset <= core_rst;
  end

  logic eng_clk;

  qe_clock_gate u_eng_gate (
    .clk(clk),
    .enable(eng_enable | gate_reset),
    .scan_en(scan_en),
    .gclk(eng_clk)
  );

  // header, skip and fetch
  logic [15:0]  threshold;
  logic         window_done;
  logic         fetch_arvalid;
  logic         fetch_rready;
  logic         fifo_wr_en;
  logic [255:0] fifo_wr_data;
  logic [7:0]   fifo_level;
  logic         desc_valid;
  block_desc_t  desc;
  logic         desc_ready;

  qe_fetch #(
    .LANES(LANES)
  ) u_fetch (
    .clk(eng_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .flush(flush),
    .query_start(query_start),
    .query_stop(query_stop),
    .term_count_m1(term_count_m1),
    .list_addr(list_addr),
    .threshold(threshold),
    .window_done(window_done),
    .axi_arvalid(fetch_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_rvalid(axi_rvalid & ~core_quiet),
    .axi_rready(fetch_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .fifo_wr_en(fifo_wr_en),
    .fifo_wr_data(fifo_wr_data),
    .fifo_level(fifo_level),
    .desc_valid(desc_valid),
    .desc(desc),
    .desc_ready(desc_ready),
    .fetch_done(fetch_done),
    .fetch_error(fetch_error),
    .win_survive(win_survive),
    .win_skip(win_skip)
  );

  // no transfer while the core is in reset
  assign axi_arvalid = fetch_arvalid & ~core_quiet;
  assign axi_rready = fetch_rready & ~core_quiet;

  // input fifo
  logic         fifo_rd_valid;
  logic [255:0] fifo_rd_data;
  logic         fifo_rd_pop;
  logic         fifo_idle;

  qe_fifo u_fifo (
    .clk(eng_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .flush(flush),
    .wr_en(fifo_wr_en),
    .wr_data(fifo_wr_data),
    .level(fifo_level),
    .rd_valid(fifo_rd_valid),
    .rd_data(fifo_rd_data),
    .rd_pop(fifo_rd_pop),
    .idle(fifo_idle)
  );

  // unpacker
  logic                 hold;
  logic                 window_start_ok;
  logic [LANES-1:0]     issue_valid;
  logic [LANES*9-1:0]   issue_tf;
  logic [LANES*16-1:0]  issue_k;
  logic [LANES*12-1:0]  issue_doc;
  logic [15:0]          issue_weight;
  logic                 win_end_valid;
  logic [19:0]          win_end_window;
  logic [15:0]          win_end_postings;
  logic                 unpack_idle;

  qe_unpack #(
    .LANES(LANES)
  ) u_unpack (
    .clk(eng_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .flush(flush),
    .hold(hold),
    .window_start_ok(window_start_ok),
    .desc_valid(desc_valid),
    .desc(desc),
    .desc_ready(desc_ready),
    .fifo_valid(fifo_rd_valid),
    .fifo_data(fifo_rd_data),
    .fifo_pop(fifo_rd_pop),
    .weight(weight),
    .norm_k(norm_k),
    .lane_valid(issue_valid),
    .lane_tf(issue_tf),
    .lane_k(issue_k),
    .lane_doc(issue_doc),
    .lane_weight(issue_weight),
    .win_end_valid(win_end_valid),
    .win_end_window(win_end_window),
    .win_end_postings(win_end_postings),
    .postings_issued(postings_issued),
    .idle(unpack_idle)
  );

  // bm25 lanes
  logic [LANES-1:0]     lane_valid;
  logic [LANES*12-1:0]  lane_doc;
  logic [LANES*16-1:0]  lane_score;
  logic [LANES-1:0]     lane_idle;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    qe_lane u_lane (
      .clk(eng_clk),
      .core_rst(core_rst),
      .scan_en(scan_en),
      .flush(flush),
      .hold(hold),
      .in_valid(issue_valid[lane]),
      .in_tf(issue_tf[lane*9 +: 9]),
      .in_k(issue_k[lane*16 +: 16]),
      .in_weight(issue_weight),
      .in_doc(issue_doc[lane*12 +: 12]),
      .out_valid(lane_valid[lane]),
      .out_doc(lane_doc[lane*12 +: 12]),
      .out_score(lane_score[lane*16 +: 16]),
      .idle(lane_idle[lane])
    );
  end

  // scatter, banks and scan
  logic               scan_valid;
  logic [6:0]         scan_word;
  logic [19:0]        scan_window;
  logic               scan_last;
  logic [32*16-1:0]   scan_scores;
  logic [7:0]         scan_hit;
  logic               scan_ready;
  logic               accum_idle;

  qe_accum #(
    .LANES(LANES)
  ) u_accum (
    .clk(eng_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .flush(flush),
    .lane_valid(lane_valid),
    .lane_doc(lane_doc),
    .lane_score(lane_score),
    .hold(hold),
    .window_start_ok(window_start_ok),
    .win_end_valid(win_end_valid),
    .win_end_window(win_end_window),
    .win_end_postings(win_end_postings),
    .scan_valid(scan_valid),
    .scan_word(scan_word),
    .scan_window(scan_window),
    .scan_last(scan_last),
    .scan_scores(scan_scores),
    .scan_hit(scan_hit),
    .scan_ready(scan_ready),
    .idle(accum_idle)
  );

  // top-k and result stream
  logic topk_res_valid;
  logic topk_idle;

  qe_topk u_topk (
    .clk(eng_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .flush(flush),
    .query_start(query_start),
    .scan_valid(scan_valid),
    .scan_word(scan_word),
    .scan_window(scan_window),
    .scan_last(scan_last),
    .scan_scores(scan_scores),
    .scan_hit(scan_hit),
    .scan_ready(scan_ready),
    .threshold(threshold),
    .window_done(window_done),
    .stream_start(stream_start),
    .stream_code(stream_code),
    .stream_abort(stream_abort),
    .stream_last_accepted(stream_last_accepted),
    .stream_end_code(stream_end_code),
    .res_valid(topk_res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .idle(topk_idle)
  );

  assign res_valid = topk_res_valid & ~core_quiet;

  assign pipeline_idle = fifo_idle & unpack_idle & (&lane_idle) & accum_idle & topk_idle;

  // response bus
  qe_bus_pipe u_bus_pipe (
    .clk(clk),
    .scan_en(scan_en),
    .bus_in(bus_in),
    .bus_out(bus_out)
  );

endmodule
