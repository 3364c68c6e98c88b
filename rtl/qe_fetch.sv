module qe_fetch
  import qe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     core_rst,
  input  logic                     scan_en,
  input  logic                     flush,

  input  logic                     query_start,
  input  logic                     query_stop,
  input  logic [2:0]               term_count_m1,
  input  logic [TERMS*ADDR_W-1:0]  list_addr,

  input  logic [15:0]              threshold,
  input  logic                     window_done,

  output logic                     axi_arvalid,
  input  logic                     axi_arready,
  output logic [39:0]              axi_araddr,
  output logic [7:0]               axi_arlen,
  input  logic                     axi_rvalid,
  output logic                     axi_rready,
  input  logic [255:0]             axi_rdata,
  input  logic [1:0]               axi_rresp,
  input  logic                     axi_rlast,

  output logic                     fifo_wr_en,
  output logic [255:0]             fifo_wr_data,
  input  logic [7:0]               fifo_level,

  output logic                     desc_valid,
  output block_desc_t              desc,
  input  logic                     desc_ready,

  output logic                     fetch_done,
  output logic                     fetch_error,
  output logic                     win_survive,
  output logic                     win_skip
);

  localparam int BEAT_ADDR_W = ADDR_W - 5;
  localparam int RECORDS = 16;

  // Above four lanes a one-posting block leaves the unpacker in one cycle, so
  // the descriptor queue must cover a whole memory latency of such blocks.
  localparam int DESC_DEPTH = (LANES > 4) ? 64 : 16;
  localparam int DESC_LEVEL_W = $clog2(DESC_DEPTH) + 1;
  localparam logic [20:0] NO_WINDOW = '1;

  localparam logic [1:0] ROUTE_LIST = 2'd0;
  localparam logic [1:0] ROUTE_HEADER = 2'd1;
  localparam logic [1:0] ROUTE_DATA = 2'd2;

  localparam logic [1:0] VISIT_ABSENT = 2'd0;
  localparam logic [1:0] VISIT_CARRY = 2'd1;
  localparam logic [1:0] VISIT_READ = 2'd2;

  // header macro word
  typedef struct packed {
    logic        list_end;
    logic        window_last;
    logic [19:0] next_window;
    logic [15:0] block_max;
    logic [11:0] first_doc;
    logic [3:0]  delta_width_m1;
    logic [2:0]  tf_width_m1;
    logic [6:0]  count_m1;
  } header_entry_t;

  // what the evaluation keeps of a header
  typedef struct packed {
    logic [3:0]  groups_m1;
    logic [3:0]  delta_width_m1;
    logic [2:0]  tf_width_m1;
  } block_shape_t;

  typedef struct packed {
    logic [15:0]  block_max;
    block_shape_t shape;
  } block_cost_t;

  typedef struct packed {
    logic        list_end;
    logic        window_last;
    logic [19:0] next_window;
    block_cost_t cost;
  } header_summary_t;

  typedef struct packed {
    logic [2:0] term;
    logic [6:0] blocks;
    logic [10:0] beats;
    logic       saturated;
    logic       first;
  } record_t;

  // block length in beats, ceil(groups * (wd + wf + 4) / 32)
  function automatic logic [3:0] product_beats(
    input logic [3:0] groups_m1,
    input logic [3:0] delta_width_m1,
    input logic [2:0] tf_width_m1
  );
    logic [8:0] product;
    product = ({5'd0, groups_m1} + 9'd1) * ({5'd0, delta_width_m1} + {6'd0, tf_width_m1} + 9'd6);
    product_beats = product[8:5] + {3'd0, product[4:0] != 5'd0};
  endfunction

  // The pass takes block lengths from a constant table rather than a multiplier, because
  // its count sits right behind the macro outputs. The index is {groups_m1, delta_width_m1, tf_width_m1}.
  function automatic logic [8191:0] beat_table();
    beat_table = '0;
    for (int index = 0; index < 2048; index++) begin
      beat_table = {product_beats(4'(index / 128), 4'(index / 8 % 16), 3'(index % 8)), beat_table[8191:4]};
    end
  endfunction

  localparam logic [8191:0] BEAT_TABLE = beat_table();

  function automatic logic [3:0] block_beats(
    input logic [3:0] groups_m1,
    input logic [3:0] delta_width_m1,
    input logic [2:0] tf_width_m1
  );
    block_beats = BEAT_TABLE[4*{groups_m1, delta_width_m1, tf_width_m1} +: 4];
  endfunction

  function automatic logic [6:0] ring_add(
    input logic [6:0] position,
    input logic [7:0] step,
    input logic [7:0] size
  );
    logic [8:0] sum;
    sum = {2'd0, position} + {1'b0, step};
    if (sum >= {1'b0, size}) begin
      sum = sum - {1'b0, size};
    end
    ring_add = sum[6:0];
  endfunction

  function automatic logic [5:0] pair_after(
    input logic [6:0] position,
    input logic [5:0] pairs
  );
    pair_after = position[6:1];
    if (position[0]) begin
      pair_after = (position[6:1] + 6'd1 == pairs) ? 6'd0 : position[6:1] + 6'd1;
    end
  endfunction

  function automatic logic [20:0] lower(input logic [20:0] a, input logic [20:0] b);
    lower = (a < b) ? a : b;
  endfunction

  function automatic header_entry_t make_entry(
    input logic [61:0] item,
    input logic [19:0] successor_window,
    input logic        list_end
  );
    make_entry.list_end = list_end;
    make_entry.window_last = list_end | (item[19:0] != successor_window);
    make_entry.next_window = successor_window;
    make_entry.block_max = item[61:46];
    make_entry.first_doc = item[38:27];
    make_entry.delta_width_m1 = (item[42:39] > 4'd11) ? 4'd11 : item[42:39];
    make_entry.tf_width_m1 = item[45:43];
    make_entry.count_m1 = item[26:20];
  endfunction

  // unit clock gate
  // The gate opens from a flop copy of core_rst, one cycle after it, so that its
  // enable sees one flop rather than the reset tree.
  logic gate_reset;

  always_ff @(posedge clk) begin
    gate_reset <= core_rst;
  end

  logic gclk;
  logic clear;

  assign clear = flush | query_start;

  // fetch_done rises only once no burst is outstanding, so no read beat can arrive
  // while the gate is closed
  qe_clock_gate u_gate (
    .clk(clk),
    .enable(gate_reset | flush | query_start | window_done | ~fetch_done),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // header share per term
  // The query's term count is taken at start, so that its decode stays off the read and
  // refill paths. The count register cannot change while the query runs.
  logic [2:0] terms_m1;
  logic [6:0] half;
  logic [7:0] share;
  logic [7:0] limit;
  logic [5:0] term_base [TERMS];
  logic [TERMS-1:0] term_mask;
  logic       single_term;
  logic [6:0] half_next;

  always_comb begin
    case (term_count_m1)
      3'd0: half_next = 7'd64;
      3'd1: half_next = 7'd32;
      3'd2: half_next = 7'd21;
      3'd3: half_next = 7'd16;
      3'd4: half_next = 7'd12;
      3'd5: half_next = 7'd10;
      3'd6: half_next = 7'd9;
      default: half_next = 7'd8;
    endcase
  end

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      terms_m1 <= '0;
      half <= 7'd64;
      limit <= 8'd124;
      term_mask <= 8'h01;
      single_term <= 1'b1;
    end else if (query_start) begin
      terms_m1 <= term_count_m1;
      half <= half_next;
      limit <= {half_next, 1'b0} - 8'd4;
      term_mask <= 8'hff >> (3'd7 - term_count_m1);
      single_term <= term_count_m1 == 3'd0;
    end
  end

  assign share = {half, 1'b0};

  // half is 64 only for one term, whose base is zero
  logic [5:0] base_next [TERMS];
  logic [6:0] term_end [TERMS];

  for (genvar t = 0; t < TERMS; t++) begin : g_term_base
    assign base_next[t] = 6'(t) * half_next[5:0];

    always_ff @(posedge gclk) begin
      if (query_start) begin
        term_base[t] <= base_next[t];
        term_end[t] <= 7'(t + 1) * half_next;
      end
    end
  end

  // per-term state
  logic [7:0]          allocated [TERMS];
  logic [6:0]          write_pos [TERMS];
  logic [6:0]          look_slot [TERMS];
  logic [7:0]          look_avail [TERMS];
  logic [7:0]          look_avail_now [TERMS];
  logic [4:1]          avail_least [TERMS];
  logic [3:1]          avail_exact [TERMS];
  logic [TERMS-1:0]    avail_two;
  logic [TERMS-1:0]    avail_any;
  logic [TERMS-1:0]    avail_one;
  logic [6:0]          commit_pos [TERMS];
  logic [TERMS-1:0]    newest_last;
  logic [TERMS-1:0]    staged_flag;
  logic [TERMS-1:0]    first_seen;
  logic [TERMS-1:0]    list_known;
  logic [TERMS-1:0]    head_pending;
  logic [TERMS-1:0]    carry_valid;
  logic [61:0]         staged [TERMS];
  logic [20:0]         head [TERMS];
  logic [15:0]         carry_max [TERMS];
  logic [19:0]         carry_next [TERMS];
  logic [TERMS-1:0]    carry_last;
  logic [TERMS-1:0]    carry_end;
  logic [3:0]          carry_beats [TERMS];
  logic [BEAT_ADDR_W-1:0] data_addr [TERMS];
  logic [BEAT_ADDR_W-1:0] header_addr [TERMS];
  logic [30:0]         header_beats_left [TERMS];
  logic [1:0]          header_tail [TERMS];

  logic halt;
  logic decide;

  assign halt = query_stop | fetch_error;

  // list header reads
  logic       list_pending;
  logic [2:0] list_term;

  // read address channel
  logic                   ar_valid;
  logic [BEAT_ADDR_W-1:0] ar_addr;
  logic [3:0]             ar_len;
  logic                   ar_free;
  logic                   ar_load;
  logic                   ar_list;
  logic                   ar_data;
  logic                   ar_header;
  logic [BEAT_ADDR_W-1:0] ar_next_addr;
  logic [3:0]             ar_next_len;
  logic [7:0]             route_next;

  // request register ahead of the read address channel
  logic                   request_valid;
  logic [BEAT_ADDR_W-1:0] request_addr;
  logic [3:0]             request_len;
  logic [7:0]             request_route;
  logic                   request_take;
  logic                   request_move;
  logic                   spare_valid;
  logic                   spare_load;
  logic [BEAT_ADDR_W-1:0] spare_addr;
  logic [3:0]             spare_len;
  logic [7:0]             spare_route;
  logic [7:0]             ar_route;
  logic                   request_load;
  logic [7:0]             route_head;
  logic                   route_valid;
  logic                   route_full;
  logic                   route_pop;
  logic [7:0]             data_outstanding;
  logic                   error_beat;
  logic                   rready;

  // header refill candidate, issued as soon as one beat of the share is free
  logic [2:0]  refill_term;
  logic [2:0]  refill_term_next;
  logic [8:0]  refill_free;
  logic        refill_last_full;
  logic [7:0]  refill_room;
  logic [4:0]  refill_len;
  logic        refill_ok;
  logic [30:0] refill_left;
  logic        refill_final;
  logic [7:0]  refill_slots;
  logic [BEAT_ADDR_W-1:0] refill_addr;
  logic [1:0]  refill_tail;
  logic        refill_known;
  logic        refill_repeat;
  logic [7:0]  allocated_base [TERMS];
  logic [7:0]  refill_low;
  logic [5:0]  refill_left_low;
  logic [BEAT_ADDR_W-1:0] refill_addr_next;
  logic [30:0] refill_left_next;

  // data reads of the surviving records
  logic                   data_active;
  logic [2:0]             data_term;
  logic [10:0]            data_left;
  logic [6:0]             data_low;
  logic [4:0]             data_burst;
  logic                   data_stale;
  logic                   data_wait_pass;
  logic                   beyond_valid;
  logic [BEAT_ADDR_W-1:0] data_read_addr;
  logic [8:0]             data_pending;
  logic [7:0]             level_room;
  logic                   data_request;

  // The refill term turns every cycle, so its header address, count and free share are
  // picked a cycle ahead. A term whose list header lands in that cycle waits one turn
  // (refill_known), and a single term skips the cycle after its own refill (refill_repeat),
  // because the picked copies would be stale.
  assign refill_term_next = (clear || refill_term == terms_m1) ? 3'd0 : refill_term + 3'd1;

  // A staged header takes an entry only when the next beat writes it, so the free share
  // counts one entry above the share. A final burst whose last beat is full writes the
  // staged header as well and takes one entry more. The top bit of refill_free is set
  // when the share has no entry left for that final burst.
  assign refill_last_full = (header_tail[refill_term_next] == 2'd0) & (header_beats_left[refill_term_next] <= 31'd16);

  always_ff @(posedge gclk) begin
    refill_addr <= header_addr[refill_term_next];
    refill_left <= header_beats_left[refill_term_next];
    refill_tail <= header_tail[refill_term_next];
    refill_free <= {1'b0, share} + {8'd0, ~refill_last_full} - {1'b0, allocated_base[refill_term_next]};
  end

  always_ff @(posedge gclk) begin
    if (core_rst || clear) begin
      refill_known <= 1'b0;
      refill_repeat <= 1'b0;
    end else begin
      refill_known <= list_known[refill_term_next];
      refill_repeat <= single_term & request_load & ar_header;
    end
  end

  assign refill_room = 8'd128 - {1'b0, refill_addr[6:0]};

  always_comb begin
    refill_len = 5'd16;
    if (refill_free[7:0] < 8'd64) begin
      refill_len = {1'b0, refill_free[5:2]};
    end
    if (refill_left < {26'd0, refill_len}) begin
      refill_len = refill_left[4:0];
    end
    if (refill_room < {3'd0, refill_len}) begin
      refill_len = refill_room[4:0];
    end
  end

  assign refill_ok = term_mask[refill_term] & list_known[refill_term] & refill_known & ~refill_repeat
                   & (refill_left != 31'd0) & ~refill_free[8] & (refill_free[7:0] >= 8'd4);
  assign refill_final = refill_left == {26'd0, refill_len};
  assign refill_slots = {1'b0, refill_len, 2'd0} + {7'd0, refill_final & (refill_tail == 2'd0)};

  assign data_read_addr = data_addr[data_term];
  // The FIFO room is taken from the level of the cycle before, which can have grown by
  // one beat since, so the check asks for one beat more. This keeps the FIFO wiring and
  // one adder out of the request choice.
  always_ff @(posedge gclk) begin
    level_room <= 8'd128 - fifo_level;
  end

  assign data_pending = {1'b0, data_outstanding} + {4'd0, data_burst};
  assign data_request = data_active & (data_left != 11'd0) & ~data_stale & ~beyond_valid
                      & (data_pending < {1'b0, level_room});

  // A request is chosen into the request register and reaches the read address channel
  // a cycle later. All unit state moves when the request is chosen. A spare register
  // behind the request register catches a request that meets a stalled address, so the
  // request register empties whenever the spare is free and axi_arready stays out of
  // the choice. A spare request is sent before the request register's next one.
  assign error_beat = axi_rvalid & rready & (axi_rresp != 2'd0);
  assign ar_free = ~ar_valid | axi_arready;
  assign request_move = request_valid & ~spare_valid & ~halt & ~route_full;
  assign ar_load = ar_free & ~halt & (spare_valid | request_move);
  assign spare_load = request_move & ~ar_free;
  assign request_take = ~request_valid | request_move;

  assign ar_list = list_pending;
  assign ar_data = ~ar_list & data_request;
  assign ar_header = ~ar_list & ~data_request & refill_ok;
  assign request_load = request_take & ~halt & ~clear & (ar_list | ar_data | ar_header);

  // a burst never passes a 128-beat boundary, so only the low bits see the burst length
  assign refill_low = {1'b0, refill_addr[6:0]} + {3'd0, refill_len};
  assign refill_left_low = {1'b0, refill_left[4:0]} - {1'b0, refill_len};
  assign refill_addr_next[6:0] = refill_low[6:0];
  assign refill_addr_next[BEAT_ADDR_W-1:7] = refill_low[7] ? refill_addr[BEAT_ADDR_W-1:7] + 28'd1
                                                           : refill_addr[BEAT_ADDR_W-1:7];
  assign refill_left_next[4:0] = refill_left_low[4:0];
  assign refill_left_next[30:5] = refill_left_low[5] ? refill_left[30:5] - 26'd1 : refill_left[30:5];

  always_comb begin
    if (ar_list) begin
      ar_next_addr = list_addr[ADDR_W*list_term + 5 +: BEAT_ADDR_W];
      ar_next_len = 4'd0;
      route_next = {ROUTE_LIST, list_term, 3'd0};
    end else if (ar_data) begin
      ar_next_addr = data_read_addr;
      ar_next_len = data_burst[3:0] - 4'd1;
      route_next = {ROUTE_DATA, data_term, 3'd0};
    end else begin
      ar_next_addr = refill_addr;
      ar_next_len = refill_len[3:0] - 4'd1;
      route_next = {ROUTE_HEADER, refill_term, refill_final, refill_tail};
    end
  end

  always_ff @(posedge gclk) begin
    if (core_rst || clear || halt) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_load | (request_valid & ~request_move);
    end
  end

  // spare request, dropped on a stop because it has not been sent
  always_ff @(posedge gclk) begin
    if (core_rst || clear || halt) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_load | (spare_valid & ~ar_free);
    end
  end

  always_ff @(posedge gclk) begin
    if (spare_load) begin
      spare_addr <= request_addr;
      spare_len <= request_len;
      spare_route <= request_route;
    end
  end

  always_ff @(posedge gclk) begin
    if (request_load) begin
      request_addr <= ar_next_addr;
      request_len <= ar_next_len;
      request_route <= route_next;
    end
  end

  // A request loaded in the cycle of an error beat is never presented, because
  // fetch_error only stops the loads from the next cycle. Its route entry is taken back
  // a cycle later, which keeps the error beat off the wide load enables.
  logic ar_dropped;

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      ar_valid <= 1'b0;
      ar_dropped <= 1'b0;
    end else begin
      ar_valid <= (ar_load & ~error_beat) | (ar_valid & ~axi_arready);
      ar_dropped <= ar_load & error_beat;
    end
  end

  always_ff @(posedge gclk) begin
    if (ar_load) begin
      ar_addr <= spare_valid ? spare_addr : request_addr;
      ar_len <= spare_valid ? spare_len : request_len;
    end
  end

  assign ar_route = spare_valid ? spare_route : request_route;

  assign axi_arvalid = ar_valid;
  assign axi_araddr = {ar_addr, 5'd0};
  assign axi_arlen = {4'd0, ar_len};

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      list_pending <= 1'b0;
      list_term <= '0;
      refill_term <= '0;
    end else if (clear) begin
      list_pending <= query_start;
      list_term <= '0;
      refill_term <= '0;
    end else begin
      if (request_load && ar_list) begin
        list_term <= list_term + 3'd1;
        list_pending <= list_term != terms_m1;
      end
      refill_term <= refill_term_next;
    end
  end

  // outstanding bursts in request order
  qe_fetch_queue #(
    .WIDTH(8),
    .DEPTH(32)
  ) u_route (
    .clk(gclk),
    .core_rst(core_rst),
    .clear(clear),
    .push(ar_load),
    .push_data(ar_route),
    .retract(ar_dropped),
    .pop(route_pop),
    .valid(route_valid),
    .head(route_head),
    .full(route_full),
    .level()
  );

  // read data channel
  logic         accept;
  logic [1:0]   hold;
  logic [1:0]   hold_next;
  logic         accept_staged;
  logic         accept_end;
  logic [2:0]   accept_items;
  logic [2:0]   accept_writes;
  logic [1:0]   accept_last_phase;

  logic         beat_valid;
  logic [255:0] beat_data;
  logic [1:0]   beat_kind;
  logic [2:0]   beat_term;
  logic [TERMS-1:0] beat_term_hot;
  logic         beat_end;
  logic         beat_staged;
  logic [2:0]   beat_items;
  logic [1:0]   beat_last_phase;
  logic [1:0]   beat_phase;
  logic         beat_drop;
  logic         beat_finish;
  logic [BEAT_ADDR_W-1:0] list_base;
  logic         fifo_write;

  assign accept = axi_rvalid & rready;
  assign route_pop = accept & axi_rlast;
  assign accept_staged = staged_flag[route_head[5:3]];
  assign accept_end = route_head[2] & axi_rlast;
  assign accept_items = {2'd0, accept_staged} + ((accept_end && route_head[1:0] != 2'd0) ? {1'b0, route_head[1:0]} : 3'd4);
  assign accept_writes = accept_items - {2'd0, ~accept_end};
  assign accept_last_phase = 2'((accept_writes - 3'd1) >> 1);

  // a header beat stays in the beat register until all its headers are written
  always_comb begin
    hold_next = (hold != 2'd0) ? hold - 2'd1 : 2'd0;
    if (accept && route_head[7:6] == ROUTE_HEADER && !halt && axi_rresp == 2'd0) begin
      hold_next = accept_last_phase;
    end
  end

  always_ff @(posedge gclk) begin
    if (core_rst || clear) begin
      hold <= '0;
      rready <= 1'b1;
    end else begin
      hold <= hold_next;
      rready <= hold_next == 2'd0;
    end
  end

  assign axi_rready = rready;

  assign beat_finish = (beat_kind != ROUTE_HEADER) | beat_drop | (beat_phase == beat_last_phase);

  always_ff @(posedge gclk) begin
    if (core_rst || clear) begin
      beat_valid <= 1'b0;
      beat_phase <= '0;
    end else begin
      beat_valid <= accept | (beat_valid & ~beat_finish);
      beat_phase <= accept ? 2'd0 : beat_phase + 2'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      beat_data <= axi_rdata;
      beat_kind <= route_head[7:6];
      beat_term <= route_head[5:3];
      beat_term_hot <= 8'd1 << route_head[5:3];
      beat_end <= accept_end;
      beat_staged <= accept_staged;
      beat_items <= accept_items;
      beat_last_phase <= accept_last_phase;
      beat_drop <= halt | (axi_rresp != 2'd0);
      list_base <= list_addr[ADDR_W*route_head[5:3] + 5 +: BEAT_ADDR_W];
    end
  end

  always_ff @(posedge gclk) begin
    if (core_rst || clear) begin
      fetch_error <= 1'b0;
    end else if (error_beat) begin
      fetch_error <= 1'b1;
    end
  end

  // the FIFO write is a flop of its own, because it opens the FIFO clock gate
  always_ff @(posedge gclk) begin
    if (core_rst || clear) begin
      fifo_write <= 1'b0;
    end else begin
      fifo_write <= accept & (route_head[7:6] == ROUTE_DATA) & ~halt & (axi_rresp == 2'd0);
    end
  end

  assign fifo_wr_en = fifo_write;
  assign fifo_wr_data = beat_data;

  // list header
  logic        list_seen;
  logic [31:0] list_blocks;
  logic [26:0] list_offset;

  assign list_seen = beat_valid & (beat_kind == ROUTE_LIST) & ~beat_drop;
  assign list_blocks = beat_data[31:0];
  assign list_offset = beat_data[63:37];

  // header writes, two a cycle in header order
  logic                 header_beat;
  logic [61:0]          beat_header [4];
  logic [61:0]          item [8];
  logic [2:0]           write_total;
  logic [2:0]           item_a;
  logic [2:0]           item_b;
  logic                 write_a;
  logic                 write_b;
  header_entry_t        entry_a;
  header_entry_t        entry_b;
  logic [6:0]           write_pos_a;
  logic [5:0]           write_base;
  logic [5:0]           write_pair_b;
  logic [1:0]           write_count;
  logic                 first_beat;

  assign header_beat = beat_valid & (beat_kind == ROUTE_HEADER) & ~beat_drop;

  for (genvar k = 0; k < 4; k++) begin : g_beat_header
    assign beat_header[k] = beat_data[64*k +: 62];
  end

  assign item[0] = beat_staged ? staged[beat_term] : beat_header[0];
  assign item[1] = beat_staged ? beat_header[0] : beat_header[1];
  assign item[2] = beat_staged ? beat_header[1] : beat_header[2];
  assign item[3] = beat_staged ? beat_header[2] : beat_header[3];
  assign item[4] = beat_header[3];
  assign item[5] = beat_header[3];
  assign item[6] = beat_header[3];
  assign item[7] = beat_header[3];

  assign write_total = beat_items - {2'd0, ~beat_end};
  assign item_a = {beat_phase, 1'b0};
  assign item_b = {beat_phase, 1'b1};
  assign write_a = header_beat & (item_a < write_total);
  assign write_b = header_beat & (item_b < write_total);
  assign entry_a = make_entry(item[item_a], item[item_a + 3'd1][19:0], beat_end & (item_a == beat_items - 3'd1));
  assign entry_b = make_entry(item[item_b], item[item_b + 3'd1][19:0], beat_end & (item_b == beat_items - 3'd1));
  // the write address selects its term through a one-hot copy, off the wide header selects
  always_comb begin
    write_pos_a = '0;
    write_base = '0;
    for (int t = 0; t < TERMS; t++) begin
      write_pos_a |= beat_term_hot[t] ? write_pos[t] : 7'd0;
      write_base |= beat_term_hot[t] ? term_base[t] : 6'd0;
    end
  end
  assign write_pair_b = pair_after(write_pos_a, half[5:0]);
  assign write_count = {1'b0, write_a} + {1'b0, write_b};
  assign first_beat = header_beat & ~beat_staged & (beat_phase == 2'd0);

  // evaluation, stage 1 results from the header macros
  header_entry_t header_rd_data [2];
  logic [1:0]    read_last;
  logic [1:0]    read_end;
  logic [19:0]   read_next [2];
  logic          e1_valid;
  logic [2:0]    e1_term;
  logic [TERMS-1:0] e1_term_hot;
  logic [1:0]    e1_kind;
  logic          e1_pair;
  logic          e1_a_macro;
  logic [7:0]    e1_count;
  logic          e1_at_limit;
  logic          e1_new_visit;
  logic          e1_p_used;
  logic [15:0]   e1_p_max;
  logic [19:0]   e1_p_next;
  logic          e1_p_end;
  logic          e1_window_end;
  header_summary_t e1_a;
  header_summary_t e1_b;
  logic          e1_done;
  logic          e1_saturated;
  logic          e1_take_b;
  logic          e1_overread;
  logic [20:0]   e1_head;
  logic          e1_complete;
  logic [20:0]   e1_complete_head;
  logic          e1_continue;

  for (genvar m = 0; m < 2; m++) begin : g_summary
    header_summary_t summary;
    assign summary = '{
      list_end: read_end[m],
      window_last: read_last[m],
      next_window: header_rd_data[m].next_window,
      cost: '{
        block_max: header_rd_data[m].block_max,
        shape: '{
          groups_m1: header_rd_data[m].count_m1[6:3],
          delta_width_m1: header_rd_data[m].delta_width_m1,
          tf_width_m1: header_rd_data[m].tf_width_m1
        }
      }
    };
  end

  assign e1_a = e1_a_macro ? g_summary[1].summary : g_summary[0].summary;
  assign e1_b = e1_a_macro ? g_summary[0].summary : g_summary[1].summary;

  // The issue stage sees no macro output. A completed term's new head is the
  // successor window kept in the flop copy of the header that closed its window.
  logic [20:0]   lowest;
  logic          e1_read;
  logic          close_end;
  logic [20:0]   close_window;
  logic [19:0]   cand_current;
  logic          a_last;
  logic          b_last;
  logic          e1_above;
  logic          carry_above;
  logic          head_above;

  assign a_last = e1_a.window_last;
  assign b_last = e1_b.window_last;
  assign e1_read = e1_kind == VISIT_READ;

  assign e1_done = ~e1_read | a_last | (e1_pair & b_last) | e1_at_limit;
  assign e1_saturated = e1_read & ~a_last & ~(e1_pair & b_last) & e1_at_limit;
  assign e1_take_b = e1_read & ~a_last & e1_pair;
  assign e1_overread = e1_read & a_last & e1_pair;

  assign close_end = a_last ? e1_a.list_end : e1_b.list_end;
  assign close_window = {1'b0, (a_last ^ e1_a_macro) ? read_next[0] : read_next[1]};

  always_comb begin
    e1_head = head[e1_term];
    if (e1_kind == VISIT_CARRY) begin
      e1_head = e1_p_end ? NO_WINDOW : {1'b0, e1_p_next};
    end else if (e1_kind == VISIT_READ) begin
      e1_head = close_end ? NO_WINDOW : close_window;
    end
  end

  assign e1_complete = e1_valid & e1_done & ~e1_saturated;
  assign e1_complete_head = e1_complete ? e1_head : NO_WINDOW;
  assign e1_continue = e1_valid & ~e1_done;

  // lowest against the completed head, per source
  assign carry_above = e1_p_end | (lowest <= {1'b0, e1_p_next});
  assign head_above = lowest <= head[e1_term];

  always_comb begin
    e1_above = 1'b1;
    if (e1_complete) begin
      if (e1_kind == VISIT_CARRY) begin
        e1_above = carry_above;
      end else if (e1_kind == VISIT_READ) begin
        e1_above = close_end | (lowest <= close_window);
      end else begin
        e1_above = head_above;
      end
    end
  end

  // evaluation, stage 0 issue
  logic          eval_started;
  logic          eval_done;
  logic [2:0]    visit_term;
  logic [2:0]    windows_open;
  logic [4:0]    record_total;
  logic [4:0]    data_total;
  logic [2:0]    windows_left;

  logic          hold_valid;
  logic [2:0]    hold_term;
  logic [7:0]    hold_count;

  logic          cont;
  logic [2:0]    e0_term;
  logic [1:0]    reads_c;
  logic [1:0]    reads_n;
  logic [7:0]    count_one_c;
  logic [7:0]    count_two_c;
  logic [1:0]    count_n;
  logic          read_n;
  logic          ready_read_n;
  logic          window_start;
  logic [20:0]   cand_next;
  logic          cand_none;
  logic          carry_fresh;
  logic          p_valid;
  logic          p_ready;
  logic          p_last;
  logic [15:0]   p_max;
  logic [19:0]   p_next;
  logic          p_end;
  logic [1:0]    e0_kind;
  logic          e0_issue;
  logic          e0_finish;
  logic [1:0]    e0_reads;
  logic          pass_read;
  logic          pass_closing;

  // continuing term
  logic [2:0]    term_c;
  logic [TERMS-1:0] term_c_hot;
  logic [TERMS-1:0] hold_term_hot;
  logic [7:0]    count_c;
  logic          room_two_c;
  logic          pair_ok_c;
  logic          single_ok_c;
  logic          lone_c;
  logic          issue_c;

  // next term in turn
  logic          start_n;
  logic          member_n;
  logic          head_is_lowest;
  logic          cand_member;
  logic          pair_ok_n;
  logic          single_ok_n;
  logic          single_zero;
  logic          single_one;
  logic          lone_n;
  logic          pair_one;
  logic [1:0]    kind_n;
  logic          ready_n;
  logic          issue_n;
  logic          ready_base;

  assign ready_base = eval_started & ~eval_done & ~halt & ~pass_read & ~pass_closing & (record_total <= 5'd13) & (data_total <= 5'd13);

  assign term_c = hold_valid ? hold_term : e1_term;
  assign term_c_hot = hold_valid ? hold_term_hot : e1_term_hot;
  assign count_c = hold_valid ? hold_count : e1_count;
  assign room_two_c = (limit - count_c) >= 8'd2;
  assign pair_ok_c = room_two_c & |(avail_two & term_c_hot);
  // a lone header that ends its window is read alone rather than wait a memory latency for its pair
  assign lone_c = |(newest_last & avail_one & term_c_hot);
  assign single_ok_c = |(avail_any & term_c_hot) & (~room_two_c | lone_c);
  assign issue_c = ready_base & (pair_ok_c | single_ok_c);

  assign start_n = visit_term == 3'd0;
  assign head_is_lowest = head[0] == lowest;
  assign cand_member = head[visit_term] == {1'b0, cand_current};

  // a carried header counts one block against the limit
  assign pair_one = ((limit - 8'd1) >= 8'd2) & avail_two[visit_term];
  assign lone_n = newest_last[visit_term] & avail_one[visit_term];
  assign single_zero = avail_any[visit_term] & (~(limit >= 8'd2) | lone_n);
  assign single_one = avail_any[visit_term] & (~((limit - 8'd1) >= 8'd2) | lone_n);

  assign cont = e1_continue | hold_valid;
  assign e0_term = cont ? term_c : visit_term;
  assign window_start = ~cont & start_n;
  assign cand_next = e1_above ? lowest : e1_complete_head;

  // the lower of two heads is empty only when both are, which keeps the
  // head comparison out of the issue and finish conditions
  assign cand_none = lowest[20] & e1_complete_head[20];

  always_comb begin
    if (single_term) begin
      member_n = ~cand_none;
    end else if (start_n) begin
      member_n = head_is_lowest & e1_above & ~lowest[20];
    end else begin
      member_n = cand_member;
    end
  end

  // one term reads its own over-read header in the next cycle
  assign carry_fresh = e1_valid & e1_overread & (e1_term == visit_term);
  // the next-term branch is only taken without a continuing visit, so it uses p_ready
  assign p_ready = carry_fresh | carry_valid[visit_term];
  assign p_valid = ~cont & p_ready;
  assign p_last = carry_fresh ? b_last : carry_last[visit_term];
  assign p_max = carry_fresh ? e1_b.cost.block_max : carry_max[visit_term];
  assign p_next = carry_fresh ? e1_b.next_window : carry_next[visit_term];
  assign p_end = carry_fresh ? e1_b.list_end : carry_end[visit_term];

  assign pair_ok_n = p_ready ? pair_one : ((limit >= 8'd2) & avail_two[visit_term]);
  assign single_ok_n = p_ready ? single_one : single_zero;

  always_comb begin
    if (member_n && !(p_ready && p_last)) begin
      kind_n = VISIT_READ;
    end else if (member_n) begin
      kind_n = VISIT_CARRY;
    end else begin
      kind_n = VISIT_ABSENT;
    end
  end

  // a new window needs every head, a free decision slot and a window to visit
  assign ready_n = ready_base
                 & ~(start_n & ((|head_pending) | (e1_valid & e1_saturated) | (windows_open == 3'd4) | cand_none));
  assign issue_n = ready_n & ((kind_n != VISIT_READ) | pair_ok_n | single_ok_n);

  // A member never has an empty candidate, so the read path leaves out that term of ready_n
  // and sees the head comparison only at its last gate.
  assign read_n = member_n & ~(p_ready & p_last) & (pair_ok_n | single_ok_n);
  assign ready_read_n = ready_base & ~(start_n & ((|head_pending) | (e1_valid & e1_saturated) | (windows_open == 3'd4)));

  assign e0_kind = cont ? VISIT_READ : kind_n;
  assign e0_issue = cont ? issue_c : issue_n;

  // counts and limit checks for both outcomes, chosen once the issue is known
  assign reads_c = ~issue_c ? 2'd0 : (pair_ok_c ? 2'd2 : 2'd1);
  assign reads_n = ~(ready_read_n & read_n) ? 2'd0 : (pair_ok_n ? 2'd2 : 2'd1);
  assign e0_reads = cont ? reads_c : reads_n;
  assign count_one_c = count_c + 8'd1;
  assign count_two_c = count_c + 8'd2;
  assign count_n = {1'b0, p_ready} + reads_n;

  logic [2:0] at_limit_n;

  for (genvar k = 0; k < 3; k++) begin : g_at_limit
    assign at_limit_n[k] = limit == 8'(k) + {7'd0, p_ready};
  end
  assign e0_finish = eval_started & ~eval_done & ~halt & window_start & ~(|head_pending) & ~(e1_valid & e1_saturated) & cand_none;

  assign windows_left = windows_open - {2'd0, decide};

  // read addresses for both outcomes of the issue stage
  logic [6:0]  look_pos_c;
  logic [6:0]  look_pos_n;
  logic [5:0]  look_pair_b [TERMS];
  logic [5:0]  look_addr_a_c;
  logic [5:0]  look_addr_b_c;
  logic [5:0]  look_addr_a_n;
  logic [5:0]  look_addr_b_n;

  // look-ahead slots
  // The next macro slot to look at (term base included) and the address of the
  // header after it are registers, so that the read address comes from flops alone.
  logic [1:0] look_step [TERMS];

  for (genvar t = 0; t < TERMS; t++) begin : g_look_pair
    logic [5:0] pair;
    logic       odd;
    logic [6:0] pair_one;
    logic [6:0] pair_two;
    logic [5:0] next_pair;
    logic [5:0] after_pair;

    assign pair = look_slot[t][6:1];
    assign odd = look_slot[t][0];
    assign pair_one = {1'b0, pair} + 7'd1;
    assign pair_two = {1'b0, pair} + 7'd2;
    assign next_pair = (pair_one == term_end[t]) ? term_base[t] : pair_one[5:0];
    assign after_pair = (pair_two == term_end[t]) ? term_base[t]
                      : (pair_one == term_end[t]) ? term_base[t] + 6'd1 : pair_two[5:0];

    always_ff @(posedge gclk) begin
      if (core_rst || clear) begin
        look_slot[t] <= {base_next[t], 1'b0};
        look_pair_b[t] <= base_next[t];
      end else if (look_step[t] == 2'd2) begin
        look_slot[t] <= {next_pair, odd};
        look_pair_b[t] <= odd ? after_pair : next_pair;
      end else if (look_step[t] == 2'd1) begin
        look_slot[t] <= odd ? {next_pair, 1'b0} : {pair, 1'b1};
        look_pair_b[t] <= next_pair;
      end
    end
  end

  always_comb begin
    look_pos_c = '0;
    look_addr_b_c = '0;
    for (int t = 0; t < TERMS; t++) begin
      look_pos_c |= term_c_hot[t] ? look_slot[t] : 7'd0;
      look_addr_b_c |= term_c_hot[t] ? look_pair_b[t] : 6'd0;
    end
  end

  assign look_pos_n = look_slot[visit_term];
  assign look_addr_a_c = look_pos_c[6:1];
  assign look_addr_a_n = look_pos_n[6:1];
  assign look_addr_b_n = look_pair_b[visit_term];

  always_ff @(posedge gclk) begin
    if (core_rst || clear) begin
      eval_started <= 1'b0;
      eval_done <= 1'b0;
      visit_term <= '0;
      hold_valid <= 1'b0;
      e1_valid <= 1'b0;
      windows_open <= '0;
    end else begin
      eval_started <= eval_started | (&(first_seen | ~term_mask));
      eval_done <= eval_done | e0_finish;
      if (e0_issue && !cont) begin
        visit_term <= (visit_term == terms_m1) ? 3'd0 : visit_term + 3'd1;
      end
      hold_valid <= cont & ~e0_issue;
      e1_valid <= e0_issue;
      windows_open <= (e0_issue && window_start) ? windows_left + 3'd1 : windows_left;
    end
  end

  // A held visit keeps its term and count, because term_c and count_c select the hold
  // registers while hold_valid is set.
  always_ff @(posedge gclk) begin
    hold_term <= term_c;
    hold_term_hot <= term_c_hot;
    hold_count <= count_c;
  end

  // candidate window, loaded as the window starts
  always_ff @(posedge gclk) begin
    if (e0_issue && window_start) begin
      cand_current <= cand_next[19:0];
    end
  end

  // Stage 1 loads whenever stage 0 can send a visit. Its contents matter only with e1_valid.
  always_ff @(posedge gclk) begin
    if (ready_base) begin
      e1_term <= e0_term;
      e1_term_hot <= 8'd1 << e0_term;
      e1_kind <= e0_kind;
      e1_pair <= e0_reads == 2'd2;
      e1_a_macro <= cont ? look_pos_c[0] : look_pos_n[0];
      if (cont) begin
        e1_count <= pair_ok_c ? count_two_c : count_one_c;
        e1_at_limit <= pair_ok_c ? count_two_c == limit : count_one_c == limit;
      end else begin
        e1_count <= {6'd0, count_n};
        e1_at_limit <= at_limit_n[reads_n];
      end
      e1_new_visit <= ~cont;
      e1_p_used <= p_valid & (e0_kind != VISIT_ABSENT);
      e1_p_max <= p_max;
      e1_p_next <= p_next;
      e1_p_end <= p_end;
    end
  end

  assign e1_window_end = e1_term == terms_m1;

  // evaluation, stage 2 sums
  logic          e2_valid;
  logic [2:0]    e2_term;
  logic          e2_new_visit;
  logic          e2_done;
  logic          e2_saturated;
  logic          e2_window_end;
  logic [19:0]   e2_window;
  logic [15:0]   e2_block_max [3];
  logic [1:0]    e2_in_blocks;
  logic          e2_p_used;
  logic          e2_read;
  logic          e2_take_b;
  logic          e2_overread;
  block_shape_t  e2_shape_a;
  block_shape_t  e2_shape_b;

  logic [1:0]    in_blocks;

  assign in_blocks = {1'b0, e1_p_used} + {1'b0, e1_read} + {1'b0, e1_take_b};

  // beat counts from the registered headers, by the table because a multiplier here
  // leaves the visit sum too late for the records
  logic [3:0]    beats_a;
  logic [3:0]    beats_b;
  logic [3:0]    beats_p;
  logic [5:0]    in_beats;

  assign beats_a = block_beats(e2_shape_a.groups_m1, e2_shape_a.delta_width_m1, e2_shape_a.tf_width_m1);
  assign beats_b = block_beats(e2_shape_b.groups_m1, e2_shape_b.delta_width_m1, e2_shape_b.tf_width_m1);
  assign beats_p = carry_beats[e2_term];

  assign in_beats = (e2_p_used ? {2'd0, beats_p} : 6'd0)
                  + (e2_read ? {2'd0, beats_a} : 6'd0)
                  + (e2_take_b ? {2'd0, beats_b} : 6'd0);

  logic [15:0]   visit_max;
  logic [7:0]    visit_blocks;
  logic [10:0]   visit_beats;
  logic [15:0]   acc_max;
  logic [7:0]    acc_blocks;
  logic [10:0]   acc_beats;
  logic [15:0]   bound;
  logic          bound_saturated;
  logic [16:0]   bound_sum;
  logic [15:0]   bound_base;
  logic [15:0]   bound_next;
  logic          saturated_next;
  logic          window_recorded;
  logic          record_push;
  logic          record_mark;
  logic          window_push;

  always_ff @(posedge gclk) begin
    if (core_rst || clear) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (e1_valid) begin
      e2_term <= e1_term;
      e2_new_visit <= e1_new_visit;
      e2_done <= e1_done;
      e2_saturated <= e1_saturated;
      e2_window_end <= e1_window_end;
      e2_window <= cand_current;
      e2_block_max[0] <= e1_p_used ? e1_p_max : 16'd0;
      e2_block_max[1] <= e1_read ? e1_a.cost.block_max : 16'd0;
      e2_block_max[2] <= e1_take_b ? e1_b.cost.block_max : 16'd0;
      e2_in_blocks <= in_blocks;
      e2_p_used <= e1_p_used;
      e2_read <= e1_read;
      e2_take_b <= e1_take_b;
      e2_overread <= e1_overread;
      e2_shape_a <= e1_a.cost.shape;
      e2_shape_b <= e1_b.cost.shape;
    end
  end

  // largest maximum of the visit so far
  // The block maxima reach stage 2 as read, so that the macro outputs see no
  // comparison. All pairs are compared at once and every sum is formed beside
  // them, which keeps the accumulation loop at one comparison and a select.
  logic [15:0] e2_max [4];
  logic [3:0]  largest;
  logic [16:0] bound_each [4];

  assign e2_max[0] = e2_new_visit ? 16'd0 : acc_max;
  assign e2_max[1] = e2_block_max[0];
  assign e2_max[2] = e2_block_max[1];
  assign e2_max[3] = e2_block_max[2];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      largest[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          largest[i] &= e2_max[i] > e2_max[j];
        end else if (j > i) begin
          largest[i] &= e2_max[i] >= e2_max[j];
        end
      end
    end
  end

  always_comb begin
    visit_max = '0;
    bound_sum = '0;
    for (int i = 0; i < 4; i++) begin
      visit_max |= largest[i] ? e2_max[i] : 16'd0;
      bound_sum |= largest[i] ? bound_each[i] : 17'd0;
    end
  end

  assign visit_blocks = (e2_new_visit ? 8'd0 : acc_blocks) + {6'd0, e2_in_blocks};
  assign visit_beats = (e2_new_visit ? 11'd0 : acc_beats) + {5'd0, in_beats};

  assign bound_base = (e2_term == 3'd0) ? 16'd0 : bound;

  for (genvar i = 0; i < 4; i++) begin : g_bound_each
    assign bound_each[i] = {1'b0, bound_base} + {1'b0, e2_max[i]};
  end

  assign bound_next = bound_sum[16] ? 16'hffff : bound_sum[15:0];
  assign saturated_next = ((e2_term != 3'd0) & bound_saturated) | e2_saturated;
  assign record_push = e2_valid & e2_done & (visit_blocks != 8'd0);
  assign window_push = e2_valid & e2_done & e2_window_end;
  assign record_mark = window_push & ~record_push;

  always_ff @(posedge gclk) begin
    if (e2_valid) begin
      acc_max <= visit_max;
      acc_blocks <= visit_blocks;
      acc_beats <= visit_beats;
    end
    if (e2_valid && e2_done) begin
      bound <= bound_next;
      bound_saturated <= saturated_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (core_rst || clear) begin
      window_recorded <= 1'b0;
    end else if (e2_valid && e2_done) begin
      window_recorded <= ((e2_term != 3'd0) & window_recorded) | record_push;
    end
  end

  // records of evaluated term visits, committed in order once decided
  record_t               record_entry [RECORDS];
  logic [RECORDS-1:0]    record_last;
  logic [3:0]            record_write;
  logic [3:0]            record_read;
  logic                  record_pop;
  record_t               record_head;
  logic                  record_head_last;
  logic [3:0]            data_record_read;
  logic                  data_record_pop;
  record_t               data_record;

  assign record_head = record_entry[record_read];
  assign record_head_last = record_last[record_read];
  assign data_record = record_entry[data_record_read];

  // The header pass and the data reads walk the records each with its own pointer,
  // so that a full descriptor queue does not hold back the data reads behind it.
  always_ff @(posedge gclk) begin
    if (core_rst || clear) begin
      record_write <= '0;
      record_read <= '0;
      record_total <= '0;
      data_record_read <= '0;
      data_total <= '0;
    end else begin
      if (record_push) begin
        record_write <= record_write + 4'd1;
      end
      if (record_pop) begin
        record_read <= record_read + 4'd1;
      end
      if (data_record_pop) begin
        data_record_read <= data_record_read + 4'd1;
      end
      record_total <= record_total + {4'd0, record_push} - {4'd0, record_pop};
      data_total <= data_total + {4'd0, record_push} - {4'd0, data_record_pop};
    end
  end

  always_ff @(posedge gclk) begin
    if (record_push) begin
      record_entry[record_write] <= '{
        term: e2_term,
        blocks: visit_blocks[6:0],
        beats: visit_beats,
        saturated: e2_saturated,
        first: (e2_term == 3'd0) | ~window_recorded
      };
      record_last[record_write] <= e2_window_end;
    end
    if (record_mark) begin
      record_last[record_write - 4'd1] <= 1'b1;
    end
  end

  // skip decision
  logic [36:0] window_info;
  logic        window_info_valid;
  logic [15:0] threshold_delayed;
  logic        window_done_delayed;
  logic [15:0] threshold_used;
  logic        survived_before;
  logic [1:0]  ahead;
  logic        snapshot;
  logic        survive;

  // evaluated windows, at most four open at a time
  logic [36:0] window_entry [4];
  logic [1:0]  window_write;
  logic [1:0]  window_read;
  logic [2:0]  window_count;

  always_ff @(posedge gclk) begin
    if (core_rst || clear) begin
      window_write <= '0;
      window_read <= '0;
      window_count <= '0;
    end else begin
      window_count <= window_count + {2'd0, window_push} - {2'd0, decide};
      if (window_push) begin
        window_write <= window_write + 2'd1;
      end
      if (decide) begin
        window_read <= window_read + 2'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (window_push) begin
      window_entry[window_write] <= {e2_window, bound_next, saturated_next};
    end
  end

  assign window_info = window_entry[window_read];
  assign window_info_valid = window_count != 3'd0;

  assign decide = window_info_valid & (ahead <= 2'd1) & ~halt;
  assign survive = window_info[0] | (window_info[16:1] > threshold_used);

  always_ff @(posedge gclk) begin
    threshold_delayed <= threshold;
  end

  // Windows after survivor m use the threshold as it stood when survivor m-1 was done. Once
  // every decided survivor is done the threshold cannot move, so it is taken as it stands.
  assign snapshot = (window_done_delayed & (ahead == 2'd2))
                  | (decide & survive & (window_done_delayed | ((ahead == 2'd0) & survived_before)));

  always_ff @(posedge gclk) begin
    if (core_rst || clear) begin
      window_done_delayed <= 1'b0;
      threshold_used <= '0;
      survived_before <= 1'b0;
      ahead <= '0;
      win_survive <= 1'b0;
      win_skip <= 1'b0;
    end else begin
      window_done_delayed <= window_done;
      ahead <= ahead + {1'b0, decide & survive} - {1'b0, window_done_delayed};
      win_survive <= decide & survive;
      win_skip <= decide & ~survive;
      survived_before <= survived_before | (decide & survive);
      if (snapshot) begin
        threshold_used <= threshold_delayed;
      end
    end
  end

  // decisions and survivor windows waiting for their records
  logic        decision_valid;
  logic        decision_head;
  logic [19:0] survivor_head;
  logic        commit_take;
  logic        commit_survive;
  logic        current_survive;
  logic [19:0] current_window;

  // one decision per window with records, and the window number of each survivor
  logic [15:0] decision_entry;
  logic [3:0]  decision_write;
  logic [3:0]  decision_read;
  logic [4:0]  decision_total;
  logic [19:0] survivor_entry [2];
  logic        survivor_write;
  logic        survivor_read;
  logic        decision_pop;
  logic        survivor_pop;
  logic [3:0]  data_decision_read;
  logic [4:0]  data_decision_total;
  logic        data_decision_pop;
  logic        data_take;
  logic        data_survive;
  logic        data_current_survive;

  assign decision_pop = commit_take & record_head.first;
  assign survivor_pop = decision_pop & decision_head;
  assign data_decision_pop = data_take & data_record.first;

  always_ff @(posedge gclk) begin
    if (core_rst || clear) begin
      decision_write <= '0;
      decision_read <= '0;
      decision_total <= '0;
      data_decision_read <= '0;
      data_decision_total <= '0;
      survivor_write <= 1'b0;
      survivor_read <= 1'b0;
    end else begin
      if (decide) begin
        decision_write <= decision_write + 4'd1;
      end
      if (decision_pop) begin
        decision_read <= decision_read + 4'd1;
      end
      decision_total <= decision_total + {4'd0, decide} - {4'd0, decision_pop};
      if (data_decision_pop) begin
        data_decision_read <= data_decision_read + 4'd1;
      end
      data_decision_total <= data_decision_total + {4'd0, decide} - {4'd0, data_decision_pop};
      if (decide && survive) begin
        survivor_write <= ~survivor_write;
      end
      if (survivor_pop) begin
        survivor_read <= ~survivor_read;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (decide) begin
      decision_entry[decision_write] <= survive;
    end
    if (decide && survive) begin
      survivor_entry[survivor_write] <= window_info[36:17];
    end
  end

  assign decision_valid = decision_total != 5'd0;
  assign decision_head = decision_entry[decision_read];
  assign survivor_head = survivor_entry[survivor_read];

  // commit: skipped records free their headers, surviving ones are read again
  logic         pass_active;
  logic         pass_wait;
  logic [2:0]   pass_term;
  logic         pass_saturated;
  logic         pass_window_last;
  logic [7:0]   pass_index;
  logic         pass_beyond;
  logic         pass_macro;
  logic         pass_list_end;
  logic         pass_last;
  logic [19:0]  pass_next;
  logic [11:0]  pass_first_doc;
  logic [3:0]   pass_delta_width_m1;
  logic [2:0]   pass_tf_width_m1;
  logic [6:0]   pass_count_m1;
  logic         pass_resolve;
  logic [20:0]  pass_head;
  logic [20:0]  resolve_head;
  logic         commit_skip;
  logic [6:0]   pass_blocks;
  logic         pass_more;
  logic         pass_room;
  logic [DESC_LEVEL_W-1:0] desc_level;
  logic         desc_pending;
  logic         data_synced;

  // A saturated record learns its length only from the flag, so its pass starts once
  // the data reads have reached it and feeds them the beats of the headers beyond the limit.
  assign data_synced = data_active & data_wait_pass & (data_record_read == record_read + 4'd1);
  assign commit_take = record_total != 5'd0 & ~pass_active & ~halt
                     & (~record_head.first | decision_valid)
                     & (~record_head.saturated | data_synced);
  assign commit_survive = record_head.first ? decision_head : current_survive;
  assign commit_skip = commit_take & ~commit_survive;
  assign record_pop = commit_take;

  // The record's own headers are read one a cycle while the descriptor queue has room for
  // every read in flight. Headers beyond a saturated term's limit wait for the flag of the one before.
  assign pass_room = ({1'b0, desc_level} + (DESC_LEVEL_W + 1)'(desc_pending) + (DESC_LEVEL_W + 1)'(pass_wait))
                   <= (DESC_LEVEL_W + 1)'(DESC_DEPTH - 1);
  assign pass_beyond = pass_saturated & (pass_index >= limit);
  assign pass_read = pass_active & ~halt & pass_room
                   & (pass_more | (pass_beyond & ~pass_wait & avail_any[pass_term]));
  assign pass_list_end = header_rd_data[pass_macro].list_end;
  assign pass_last = read_last[pass_macro];
  assign pass_next = header_rd_data[pass_macro].next_window;
  assign pass_first_doc = header_rd_data[pass_macro].first_doc;
  assign pass_delta_width_m1 = header_rd_data[pass_macro].delta_width_m1;
  assign pass_tf_width_m1 = header_rd_data[pass_macro].tf_width_m1;
  assign pass_count_m1 = header_rd_data[pass_macro].count_m1;
  assign pass_closing = pass_wait & pass_saturated & pass_last;
  assign pass_head = pass_list_end ? NO_WINDOW : {1'b0, pass_next};

  // A saturated term's new head is registered and taken a cycle later, which
  // keeps the macro outputs off the head comparison. The issue stage waits in
  // the cycle between, so that no visit completes while the head is taken.
  always_ff @(posedge gclk) begin
    if (core_rst || clear) begin
      pass_resolve <= 1'b0;
    end else begin
      pass_resolve <= pass_closing;
    end
    resolve_head <= pass_head;
  end

  always_ff @(posedge gclk) begin
    if (core_rst || clear) begin
      pass_active <= 1'b0;
      pass_wait <= 1'b0;
      pass_more <= 1'b0;
    end else begin
      if (commit_take && commit_survive) begin
        pass_active <= 1'b1;
      end else if (pass_wait && pass_last) begin
        pass_active <= 1'b0;
      end
      pass_wait <= pass_read;
      if (commit_take && commit_survive) begin
        pass_more <= 1'b1;
      end else if (pass_read && pass_index[6:0] + 7'd1 == pass_blocks) begin
        pass_more <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (commit_take) begin
      current_survive <= commit_survive;
      if (record_head.first && decision_head) begin
        current_window <= survivor_head;
      end
      pass_term <= record_head.term;
      pass_saturated <= record_head.saturated;
      pass_window_last <= record_head_last;
      pass_blocks <= record_head.blocks;
      pass_index <= '0;
    end
    if (pass_read) begin
      pass_macro <= commit_pos[pass_term][0];
      if (pass_index != limit) begin
        pass_index <= pass_index + 8'd1;
      end
    end
  end

  // descriptors, one a header read
  logic        desc_push;
  logic        desc_full;
  logic        desc_stored;
  block_desc_t block_desc;

  assign desc_push = desc_pending;

  always_ff @(posedge gclk) begin
    if (core_rst || clear) begin
      desc_pending <= 1'b0;
    end else begin
      desc_pending <= pass_wait;
    end
  end

  always_ff @(posedge gclk) begin
    if (pass_wait) begin
      block_desc <= '{
        window: current_window,
        term: pass_term,
        count_m1: pass_count_m1,
        delta_width_m1: pass_delta_width_m1,
        tf_width_m1: pass_tf_width_m1,
        first_doc: pass_first_doc,
        window_last: pass_window_last & pass_last
      };
    end
  end

  // beats of the headers beyond the limit
  logic       beyond_wait;
  block_shape_t beyond_shape;
  logic [3:0] beyond_beats;

  always_ff @(posedge gclk) begin
    if (core_rst || clear) begin
      beyond_wait <= 1'b0;
      beyond_valid <= 1'b0;
    end else begin
      beyond_wait <= pass_read & pass_beyond;
      beyond_valid <= beyond_wait;
    end
  end

  always_ff @(posedge gclk) begin
    if (beyond_wait) begin
      beyond_shape <= '{
        groups_m1: pass_count_m1[6:3],
        delta_width_m1: pass_delta_width_m1,
        tf_width_m1: pass_tf_width_m1
      };
    end
  end

  assign beyond_beats = block_beats(beyond_shape.groups_m1, beyond_shape.delta_width_m1, beyond_shape.tf_width_m1);

  // A surviving record's blocks are contiguous, so its data is read as bursts of up to
  // 16 beats that stop at each 4 KB boundary.
  function automatic logic [4:0] burst_length(input logic [10:0] left, input logic [6:0] low);
    logic [7:0] room;
    room = 8'd128 - {1'b0, low};
    burst_length = 5'd16;
    if (room < 8'd16) begin
      burst_length = room[4:0];
    end
    if (left < {6'd0, burst_length}) begin
      burst_length = left[4:0];
    end
  endfunction

  logic [10:0] data_left_next;
  logic [6:0]  data_low_next;
  logic        data_send;

  assign data_send = request_load & ar_data;
  assign data_take = data_total != 5'd0 & ~data_active & ~halt
                   & (~data_record.first | (data_decision_total != 5'd0));
  assign data_survive = data_record.first ? decision_entry[data_decision_read] : data_current_survive;
  assign data_record_pop = data_take;
  assign data_left_next = data_left - {6'd0, data_burst};
  assign data_low_next = data_low + {2'd0, data_burst};

  always_ff @(posedge gclk) begin
    if (core_rst || clear) begin
      data_active <= 1'b0;
      data_stale <= 1'b0;
      data_wait_pass <= 1'b0;
    end else begin
      if (data_take) begin
        data_active <= data_survive;
        data_wait_pass <= data_survive & data_record.saturated;
      end else if (data_left == 11'd0 && !data_wait_pass && !data_stale && !beyond_valid) begin
        data_active <= 1'b0;
      end
      if (pass_wait && pass_last && pass_saturated) begin
        data_wait_pass <= 1'b0;
      end
      data_stale <= beyond_valid;
    end
  end

  // The next burst length is formed for both outcomes from registers, off the request choice.
  always_ff @(posedge gclk) begin
    if (data_take) begin
      data_current_survive <= data_survive;
      data_term <= data_record.term;
      data_left <= data_record.beats;
      data_low <= data_addr[data_record.term][6:0];
      data_burst <= burst_length(data_record.beats, data_addr[data_record.term][6:0]);
    end else if (beyond_valid) begin
      data_left <= data_left + {7'd0, beyond_beats};
    end else if (data_stale) begin
      data_burst <= burst_length(data_left, data_low);
    end else if (data_send) begin
      data_left <= data_left_next;
      data_low <= data_low_next;
      data_burst <= burst_length(data_left_next, data_low_next);
    end
  end

  qe_fetch_queue #(
    .WIDTH($bits(block_desc_t)),
    .DEPTH(DESC_DEPTH)
  ) u_desc (
    .clk(gclk),
    .core_rst(core_rst),
    .clear(clear),
    .push(desc_push),
    .push_data(block_desc),
    .retract(1'b0),
    .pop(desc_valid & desc_ready),
    .valid(desc_stored),
    .head(desc),
    .full(desc_full),
    .level(desc_level)
  );

  // after a stop the queue is only emptied by flush, because the unit clock may stop
  assign desc_valid = desc_stored & ~halt;

  // outstanding data beats, counted against the fifo room
  logic [7:0] outstanding_base;

  assign outstanding_base = data_outstanding - {7'd0, beat_valid & (beat_kind == ROUTE_DATA)};

  always_ff @(posedge gclk) begin
    if (core_rst || clear) begin
      data_outstanding <= '0;
    end else begin
      data_outstanding <= data_send ? outstanding_base + {3'd0, data_burst} : outstanding_base;
    end
  end

  // header macros
  logic [1:0]  header_rd_en;
  logic [5:0]  header_rd_addr [2];
  logic [1:0]  header_wr_en;
  logic [5:0]  header_wr_addr [2];
  header_entry_t header_wr_data [2];
  logic [5:0]  look_addr_a;
  logic [5:0]  look_addr_b;
  logic [5:0]  pass_addr;
  logic [5:0]  write_addr_a;
  logic [5:0]  write_addr_b;
  logic        look_macro_a;
  logic        pass_read_macro;
  logic        write_macro_a;

  assign look_addr_a = cont ? look_addr_a_c : look_addr_a_n;
  assign look_addr_b = cont ? look_addr_b_c : look_addr_b_n;
  assign look_macro_a = cont ? look_pos_c[0] : look_pos_n[0];
  assign pass_addr = term_base[pass_term] + commit_pos[pass_term][6:1];
  assign pass_read_macro = commit_pos[pass_term][0];
  assign write_addr_a = write_base + write_pos_a[6:1];
  assign write_addr_b = write_base + write_pair_b;
  assign write_macro_a = write_pos_a[0];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (pass_read) begin
        header_rd_en[m] = pass_read_macro == m[0];
        header_rd_addr[m] = pass_addr;
      end else begin
        header_rd_en[m] = (e0_reads != 2'd0) & ((look_macro_a == m[0]) | (e0_reads == 2'd2));
        header_rd_addr[m] = (look_macro_a == m[0]) ? look_addr_a : look_addr_b;
      end
      if (write_macro_a == m[0]) begin
        header_wr_en[m] = write_a;
        header_wr_addr[m] = write_addr_a;
        header_wr_data[m] = entry_a;
      end else begin
        header_wr_en[m] = write_b;
        header_wr_addr[m] = write_addr_b;
        header_wr_data[m] = entry_b;
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_header
    qe_sram #(
      .DEPTH(64)
    ) u_sram (
      .clk(gclk),
      .rd_en(header_rd_en[m]),
      .rd_addr(header_rd_addr[m]),
      .rd_data(header_rd_data[m]),
      .wr_en(header_wr_en[m]),
      .wr_addr(header_wr_addr[m]),
      .wr_data(header_wr_data[m])
    );
  end

  // window flags
  // Each header's window flag, list-end flag and successor window are also kept in a
  // flop copy, read at the macro's read address in every cycle. Whether a read ends
  // its term's window, and the term's next head, are then known from flops, which
  // keeps the macro outputs out of the next read. A copy is used only in the cycle
  // after its macro was read.
  // The copy is written a cycle after its macro, so that its 64 loads stay off
  // the macro's write data, and a read in that cycle takes the pending write.
  logic [63:0] last_copy [2];
  logic [63:0] end_copy [2];
  logic [19:0] next_copy [2][64];
  logic [1:0]  copy_wr_en;
  logic [5:0]  copy_wr_addr [2];
  logic [21:0] copy_wr_data [2];

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      copy_wr_en <= '0;
    end else begin
      copy_wr_en <= header_wr_en;
    end
    for (int m = 0; m < 2; m++) begin
      copy_wr_addr[m] <= header_wr_addr[m];
      copy_wr_data[m] <= {header_wr_data[m].window_last, header_wr_data[m].list_end, header_wr_data[m].next_window};
    end
  end

  always_ff @(posedge gclk) begin
    for (int m = 0; m < 2; m++) begin
      if (copy_wr_en[m]) begin
        last_copy[m][copy_wr_addr[m]] <= copy_wr_data[m][21];
        end_copy[m][copy_wr_addr[m]] <= copy_wr_data[m][20];
        next_copy[m][copy_wr_addr[m]] <= copy_wr_data[m][19:0];
      end
      if (copy_wr_en[m] && copy_wr_addr[m] == header_rd_addr[m]) begin
        {read_last[m], read_end[m], read_next[m]} <= copy_wr_data[m];
      end else begin
        read_last[m] <= last_copy[m][header_rd_addr[m]];
        read_end[m] <= end_copy[m][header_rd_addr[m]];
        read_next[m] <= next_copy[m][header_rd_addr[m]];
      end
    end
  end

  // Lowest head over the terms seen in the current window. Here cand_next is already the
  // lower of the lowest head and the completed one, and no visit completes while a pass
  // resolves, because the issue stage waits in the cycle before.
  always_ff @(posedge gclk) begin
    if (core_rst || clear) begin
      lowest <= NO_WINDOW;
    end else begin
      if (e0_issue && window_start) begin
        lowest <= NO_WINDOW;
      end else if (first_beat) begin
        lowest <= lower(lowest, {1'b0, beat_header[0][19:0]});
      end else if (pass_resolve) begin
        lowest <= lower(lowest, resolve_head);
      end else begin
        lowest <= cand_next;
      end
    end
  end

  // look-ahead steps, ready before the issue decision
  logic [7:0] look_avail_base [TERMS];

  for (genvar t = 0; t < TERMS; t++) begin : g_look_step
    assign look_avail_base[t] = look_avail_now[t]
                              + ((header_beat && beat_term == 3'(t)) ? {6'd0, write_count} : 8'd0)
                              - {7'd0, pass_read && pass_beyond && pass_term == 3'(t)};
    assign allocated_base[t] = allocated[t]
                             - ((commit_skip && record_head.term == 3'(t)) ? {1'b0, record_head.blocks} : 8'd0)
                             - {7'd0, pass_read && pass_term == 3'(t)};
  end

  // look-ahead counts
  // The register leaves out the reads issued in the cycle before, which are
  // taken from stage 1, so that the late read count loads no counter.
  logic [1:0] stage_reads;

  assign stage_reads = (e1_valid && e1_read) ? (e1_pair ? 2'd2 : 2'd1) : 2'd0;

  for (genvar t = 0; t < TERMS; t++) begin : g_look_count
    assign look_avail_now[t] = look_avail[t] - (e1_term_hot[t] ? {6'd0, stage_reads} : 8'd0);

    // The issue stage tests the count through flags of the register, picked by
    // the reads of stage 1, rather than through the subtraction.
    always_comb begin
      case (e1_term_hot[t] ? stage_reads : 2'd0)
        2'd0: {avail_two[t], avail_any[t], avail_one[t]} = {avail_least[t][2], avail_least[t][1], avail_exact[t][1]};
        2'd1: {avail_two[t], avail_any[t], avail_one[t]} = {avail_least[t][3], avail_least[t][2], avail_exact[t][2]};
        default: {avail_two[t], avail_any[t], avail_one[t]} = {avail_least[t][4], avail_least[t][3], avail_exact[t][3]};
      endcase
    end

    always_ff @(posedge gclk) begin
      for (int k = 1; k <= 4; k++) begin
        avail_least[t][k] <= ~core_rst & ~clear & (look_avail_base[t] >= 8'(k));
      end
      for (int k = 1; k <= 3; k++) begin
        avail_exact[t][k] <= ~core_rst & ~clear & (look_avail_base[t] == 8'(k));
      end
    end
    assign look_step[t] = (e0_reads & {2{e0_term == 3'(t)}}) | {1'b0, pass_read && pass_beyond && pass_term == 3'(t)};
  end

  // per-term control state
  always_ff @(posedge gclk) begin
    if (core_rst || clear) begin
      for (int t = 0; t < TERMS; t++) begin
        allocated[t] <= '0;
        write_pos[t] <= '0;
        look_avail[t] <= '0;
        commit_pos[t] <= '0;
      end
      newest_last <= '0;
      staged_flag <= '0;
      first_seen <= '0;
      list_known <= '0;
      head_pending <= '0;
      carry_valid <= '0;
    end else begin
      for (int t = 0; t < TERMS; t++) begin
        if (request_load && ar_header && refill_term == 3'(t)) begin
          allocated[t] <= allocated_base[t] + refill_slots;
        end else begin
          allocated[t] <= allocated_base[t];
        end
        if (header_beat && beat_term == 3'(t)) begin
          write_pos[t] <= ring_add(write_pos[t], {6'd0, write_count}, share);
        end
        look_avail[t] <= look_avail_base[t];
        if (commit_skip && record_head.term == 3'(t)) begin
          commit_pos[t] <= ring_add(commit_pos[t], {1'b0, record_head.blocks}, share);
        end else if (pass_read && pass_term == 3'(t)) begin
          commit_pos[t] <= ring_add(commit_pos[t], 8'd1, share);
        end
        if (write_b && beat_term == 3'(t)) begin
          newest_last[t] <= entry_b.window_last;
        end else if (write_a && beat_term == 3'(t)) begin
          newest_last[t] <= entry_a.window_last;
        end
        if (accept && route_head[7:6] == ROUTE_HEADER && route_head[5:3] == 3'(t)) begin
          staged_flag[t] <= ~accept_end;
        end
        if ((first_beat || (list_seen && list_blocks == 32'd0)) && beat_term == 3'(t)) begin
          first_seen[t] <= 1'b1;
        end
        if (list_seen && beat_term == 3'(t)) begin
          list_known[t] <= 1'b1;
        end
        if (e1_valid && e1_saturated && e1_term == 3'(t)) begin
          head_pending[t] <= 1'b1;
        end else if (pass_resolve && pass_term == 3'(t)) begin
          head_pending[t] <= 1'b0;
        end
        if (e0_issue && p_valid && e0_kind != VISIT_ABSENT && e0_term == 3'(t)) begin
          carry_valid[t] <= 1'b0;
        end else if (e1_valid && e1_overread && e1_term == 3'(t)) begin
          carry_valid[t] <= 1'b1;
        end
      end
    end
  end

  // data address step, shared because a skipped record and a data read never meet
  logic [BEAT_ADDR_W-1:0] data_step;

  assign data_step = data_active ? data_read_addr + {30'd0, data_burst}
                                 : data_addr[data_record.term] + {24'd0, data_record.beats};

  // per-term data state
  always_ff @(posedge gclk) begin
    for (int t = 0; t < TERMS; t++) begin
      if (list_seen && beat_term == 3'(t)) begin
        data_addr[t] <= list_base + {8'd0, list_offset};
        header_addr[t] <= list_base + 35'd1;
        header_beats_left[t] <= list_blocks[31:2] + {30'd0, list_blocks[1:0] != 2'd0};
        header_tail[t] <= list_blocks[1:0];
      end else begin
        if (data_take && !data_survive && data_record.term == 3'(t)) begin
          data_addr[t] <= data_step;
        end else if (data_send && data_term == 3'(t)) begin
          data_addr[t] <= data_step;
        end
        if (request_load && ar_header && refill_term == 3'(t)) begin
          header_addr[t] <= refill_addr_next;
          header_beats_left[t] <= refill_left_next;
        end
      end
      if (header_beat && beat_term == 3'(t) && beat_finish && !beat_end) begin
        staged[t] <= beat_header[3];
      end
      if ((first_beat || (list_seen && list_blocks == 32'd0)) && beat_term == 3'(t)) begin
        head[t] <= first_beat ? {1'b0, beat_header[0][19:0]} : NO_WINDOW;
      end else if (e1_complete && e1_term == 3'(t)) begin
        head[t] <= e1_head;
      end else if (pass_resolve && pass_term == 3'(t)) begin
        head[t] <= resolve_head;
      end
      if (e1_valid && e1_overread && e1_term == 3'(t)) begin
        carry_max[t] <= e1_b.cost.block_max;
        carry_next[t] <= e1_b.next_window;
        carry_last[t] <= e1_b.window_last;
        carry_end[t] <= e1_b.list_end;
      end
      if (e2_valid && e2_overread && e2_term == 3'(t)) begin
        carry_beats[t] <= beats_b;
      end
    end
  end

  // done once every window is decided and every read has returned
  logic reads_idle;
  logic work_idle;

  assign reads_idle = ~request_valid & ~spare_valid & ~ar_valid & ~route_valid & ~beat_valid;
  assign work_idle = eval_done & (windows_open == 3'd0) & (record_total == 5'd0) & (data_total == 5'd0)
                   & ~pass_active & ~desc_pending & ~data_active & ~desc_stored & ~list_pending;

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      fetch_done <= 1'b1;
    end else if (query_start) begin
      fetch_done <= 1'b0;
    end else begin
      fetch_done <= fetch_done | (reads_idle & (halt | work_idle));
    end
  end

endmodule
