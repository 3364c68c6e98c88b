module qe_topk (
  input  logic              clk,
  input  logic              core_rst,
  input  logic              scan_en,
  input  logic              flush,
  input  logic              query_start,

  input  logic              scan_valid,
  input  logic [6:0]        scan_word,
  input  logic [19:0]       scan_window,
  input  logic              scan_last,
  input  logic [32*16-1:0]  scan_scores,
  input  logic [7:0]        scan_hit,
  output logic              scan_ready,

  output logic [15:0]       threshold,
  output logic              window_done,

  input  logic              stream_start,
  input  logic [2:0]        stream_code,
  input  logic              stream_abort,
  output logic              stream_last_accepted,
  output logic [2:0]        stream_end_code,

  output logic              res_valid,
  input  logic              res_ready,
  output logic [63:0]       res_data,

  output logic              idle
);

  import qe_pkg::*;

  // both searches are trees of pairs, five levels deep
  function automatic logic [4:0] lowest_index(input logic [31:0] bits);
    logic       found [32];
    logic [4:0] where [32];
    for (int j = 0; j < 32; j++) begin
      found[j] = bits[j];
      where[j] = '0;
    end
    for (int level = 0; level < 5; level++) begin
      for (int k = 0; k < (16 >> level); k++) begin
        if (found[2*k]) begin
          where[k] = where[2*k];
        end else begin
          where[k] = where[2*k+1] | 5'(1 << level);
        end
        found[k] = found[2*k] | found[2*k+1];
      end
    end
    return where[0];
  endfunction

  function automatic logic at_most_one(input logic [31:0] bits);
    logic some [32];
    logic many [32];
    for (int j = 0; j < 32; j++) begin
      some[j] = bits[j];
      many[j] = 1'b0;
    end
    for (int level = 0; level < 5; level++) begin
      for (int k = 0; k < (16 >> level); k++) begin
        many[k] = many[2*k] | many[2*k+1] | (some[2*k] & some[2*k+1]);
        some[k] = some[2*k] | some[2*k+1];
      end
    end
    return ~many[0];
  endfunction

  // clock gate reset
  // The gates open from a flop copy of core_rst, one cycle after it, so that their
  // enables see one flop rather than the reset tree.
  logic gate_reset;

  always_ff @(posedge clk) begin
    gate_reset <= core_rst;
  end

  // filter
  logic        accept;
  logic [31:0] above;

  assign accept = scan_valid & scan_ready;

  for (genvar j = 0; j < 32; j++) begin : g_filter
    assign above[j] = (scan_scores[16*j +: 16] > threshold);
  end

  // scanned beat, kept while its candidates are picked
  // The gate opens for every offered beat with a touched word, and the registers load
  // only for a taken one, because scan_ready comes from the pick tree too late for the
  // gate. A beat without a touched word is all zero and holds no candidate, and a bank's
  // scores load only when its word was touched, since no other score can be picked.
  logic         beat_clk;
  logic         beat_touched;
  logic [511:0] beat_scores;
  logic [19:0]  beat_window;
  logic [6:0]   beat_word;

  assign beat_touched = |scan_hit;

  qe_clock_gate u_beat_gate (
    .clk(clk),
    .enable(gate_reset | flush | (scan_valid & beat_touched)),
    .scan_en(scan_en),
    .gclk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (accept) begin
      beat_window <= scan_window;
      beat_word <= scan_word;
    end
  end

  always_ff @(posedge beat_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (accept & scan_hit[b]) begin
        for (int s = 0; s < SLOTS; s++) begin
          beat_scores[(s*BANKS + b)*16 +: 16] <= scan_scores[(s*BANKS + b)*16 +: 16];
        end
      end
    end
  end

  // pick the lowest pending candidate
  logic [31:0] pending;
  logic [4:0]  picked_index;
  logic [31:0] remaining;
  logic        final_pick;
  logic [15:0] picked_score;

  assign picked_index = lowest_index(pending);
  assign remaining = pending & ~(32'd1 << picked_index);
  assign final_pick = at_most_one(pending);
  assign picked_score = beat_scores[picked_index*16 +: 16];

  logic        pick_clk;
  logic [15:0] cand_score;
  logic [31:0] cand_doc;

  qe_clock_gate u_pick_gate (
    .clk(clk),
    .enable((scan_valid & beat_touched) | (|pending) | gate_reset | flush),
    .scan_en(scan_en),
    .gclk(pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    if (core_rst | flush) begin
      pending <= '0;
    end else if (accept) begin
      pending <= above;
    end else begin
      pending <= remaining;
    end
  end

  // the candidate loads only behind its valid bit, cand_valid
  always_ff @(posedge pick_clk) begin
    if (|pending) begin
      cand_score <= picked_score;
      cand_doc <= {beat_window, beat_word, picked_index};
    end
  end

  // the next beat is taken in the cycle that picks the last candidate, and
  // pending is empty whenever no beat is held
  assign scan_ready = final_pick;

  logic last_beat;
  logic cand_valid;
  logic cand_last;

  always_ff @(posedge clk) begin
    if (core_rst | flush) begin
      last_beat <= 1'b0;
      cand_valid <= 1'b0;
      cand_last <= 1'b0;
      window_done <= 1'b0;
    end else begin
      if (accept) begin
        last_beat <= scan_last;
      end else begin
        last_beat <= last_beat & ~final_pick;
      end
      cand_valid <= |pending;
      cand_last <= last_beat & final_pick;
      window_done <= cand_last;
    end
  end

  // result list, entry 0 highest; an empty entry has score 0, which no
  // candidate can have
  logic [TOPK*16-1:0] scores;
  logic [TOPK*32-1:0] docs;
  logic [TOPK*16-1:0] scores_up;
  logic [TOPK*16-1:0] scores_down;
  logic [TOPK*32-1:0] docs_up;
  logic [TOPK-1:0]    keeps;
  logic [TOPK-1:0]    take_candidate;
  logic               insert;

  assign scores_up = {16'd0, scores[TOPK*16-1:16]};
  assign scores_down = {scores[(TOPK-1)*16-1:0], 16'd0};
  assign docs_up = {32'd0, docs[TOPK*32-1:32]};

  for (genvar i = 0; i < TOPK; i++) begin : g_keeps
    assign keeps[i] = (scores[i*16 +: 16] >= cand_score);
  end

  assign take_candidate = {keeps[TOPK-2:0], 1'b1};
  assign insert = cand_valid & ~keeps[TOPK-1];
  assign threshold = scores[TOPK*16-1 -: 16];

  // result stream
  logic       streaming;
  logic       abort_pending;
  logic       abort_seen;
  logic       accepted;
  logic       last;
  logic       stream_load;
  logic       emptied;
  logic [2:0] status;
  logic [3:0] rank;

  assign res_valid = streaming;
  assign accepted = streaming & res_ready;
  assign last = (status != END_OK) | (scores[31:16] == '0);
  assign abort_seen = stream_abort | abort_pending;
  assign stream_load = accepted & ~last;
  assign emptied = query_start | flush | (streaming & abort_seen);

  // One gate per entry opens from flops for every candidate and stream cycle. Within it
  // an entry loads only when it moves, because res_ready and the score compare come too
  // late for the gate itself.
  for (genvar i = 0; i < TOPK; i++) begin : g_entry
    logic        entry_clk;
    logic        entry_load;
    logic [15:0] score;
    logic [31:0] doc;

    assign entry_load = core_rst | query_start | flush | stream_load | (insert & ~keeps[i]);

    qe_clock_gate u_entry_gate (
      .clk(clk),
      .enable(gate_reset | query_start | flush | streaming | cand_valid),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_load) begin
        if (core_rst | emptied) begin
          score <= '0;
        end else if (streaming) begin
          score <= scores_up[i*16 +: 16];
        end else if (take_candidate[i]) begin
          score <= cand_score;
        end else begin
          score <= scores_down[i*16 +: 16];
        end
      end
    end

    // the head's document is cleared too, since the no-result and status
    // beats carry docID 0
    if (i == 0) begin : g_head
      always_ff @(posedge entry_clk) begin
        if (entry_load) begin
          if (core_rst | emptied) begin
            doc <= '0;
          end else if (streaming) begin
            doc <= docs_up[31:0];
          end else begin
            doc <= cand_doc;
          end
        end
      end
    end else begin : g_body
      always_ff @(posedge entry_clk) begin
        if (entry_load) begin
          if (streaming) begin
            doc <= docs_up[i*32 +: 32];
          end else if (take_candidate[i]) begin
            doc <= cand_doc;
          end else begin
            doc <= docs[(i-1)*32 +: 32];
          end
        end
      end
    end

    assign scores[i*16 +: 16] = score;
    assign docs[i*32 +: 32] = doc;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      streaming <= 1'b0;
      abort_pending <= 1'b0;
      stream_last_accepted <= 1'b0;
    end else begin
      if (stream_start) begin
        streaming <= 1'b1;
      end else if (accepted & last) begin
        streaming <= 1'b0;
      end
      abort_pending <= streaming & abort_seen & ~accepted;
      stream_last_accepted <= accepted & last;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_start) begin
      rank <= '0;
      if ((stream_code == END_OK) & (scores[15:0] == '0)) begin
        status <= END_EMPTY;
      end else begin
        status <= stream_code;
      end
    end else if (stream_load & abort_seen) begin
      rank <= '0;
      status <= END_ABORT;
    end else if (stream_load) begin
      rank <= rank + 4'd1;
    end
  end

  assign stream_end_code = status;
  assign res_data = {8'd0, status, last, rank, scores[15:0], docs[31:0]};

  assign idle = ~|pending & ~last_beat & ~cand_valid & ~cand_last & ~streaming;

endmodule
