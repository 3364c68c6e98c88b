`timescale 1ns/1ps

package qe_bench_pkg;

  import qe_model_pkg::*;
  import qe_index_pkg::*;
  import qe_axi_memory_pkg::*;

  // drive points after the clock edges
  localparam real SKEW = 0.1;
  localparam real REG_SKEW = 0.3;

  // minimum reset lengths: rst_n three clk_reg cycles (more than four clk cycles), rst_reg_n four
  localparam real CORE_RESET_NS = 12.0;
  localparam real REG_RESET_NS = 16.0;

  localparam int BUS_HALF = 0;
  localparam int BUS_TOGGLE = 1;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_EXACT = 1;
  localparam int EXPECT_ABORT = 2;
  localparam int EXPECT_ERROR = 3;

  localparam logic [63:0] ABORT_BEAT = 64'h0050_0000_0000_0000;
  localparam logic [63:0] ERROR_BEAT = 64'h0070_0000_0000_0000;

  class qe_bench;
    virtual qe_drive_if drive;
    virtual qe_sense_if sense;
    qe_axi_memory memory;
    string test_name;
    int seed;
    real clk_period;
    longint cycle = 0;
    qe_random random;
    qe_random bus_random;
    qe_random ready_random;
    qe_builder builder;

    function new(virtual qe_drive_if drive_port, virtual qe_sense_if sense_port, string name, int run_seed, real period);
      drive = drive_port;
      sense = sense_port;
      test_name = name;
      seed = run_seed;
      clk_period = period;
      random = new(longint'(seed) * 1000 + longint'(test_name.len()) * 7 + longint'(test_name[0]));
      bus_random = new(longint'(seed) * 31 + 5);
      ready_random = new(longint'(seed) * 17 + 9);
      memory = new(drive, sense, longint'(seed) * 13 + 3);
      builder = new(random);
      bus_history[0] = '0;
      bus_history[1] = '0;
      foreach (shadow[a]) begin
        shadow[a] = '0;
      end
      foreach (bank_reads_total[b]) begin
        bank_reads_total[b] = 0;
        bank_writes_total[b] = 0;
      end
      foreach (header_reads_total[m]) begin
        header_reads_total[m] = 0;
        header_writes_total[m] = 0;
      end
    endfunction

    // verdict
    function void finish_run();
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d failures in %s", failures, test_name);
      end
      $finish;
    endfunction

    function void fail(string message);
      bench_fail($sformatf("%0.3f ns %s: %s", $realtime, test_name, message));
    endfunction

    function void stop(string message);
      fail(message);
      finish_run();
    endfunction

    // watchdog, about five times the longest run
    real watchdog_ns = 300_000.0;

    task watch_time();
      #(watchdog_ns);
      stop($sformatf("watchdog after %0.0f ns", watchdog_ns));
    endtask

    // reset rules at the ports
    int core_reset_edges = 0;
    int core_release_edges = 0;

    task watch_reset();
      forever begin
        @(posedge drive.clk);
        if (core_reset_edges >= 2 && (!drive.rst_n || core_release_edges < 3)) begin
          if (sense.axi_arvalid || sense.axi_rready || sense.res_valid) begin
            fail($sformatf("arvalid %b rready %b res_valid %b with rst_n low or within three clk edges of its rise",
                           sense.axi_arvalid, sense.axi_rready, sense.res_valid));
          end
        end
        if (!drive.rst_n) begin
          core_reset_edges++;
          core_release_edges = 0;
        end else if (core_release_edges < 1000) begin
          core_release_edges++;
        end
      end
    endtask

    // bus traffic and check
    int bus_mode = BUS_HALF;
    logic [544:0] bus_history [2];
    int bus_edges = 0;
    longint bus_beats = 0;

    task watch_bus();
      forever begin
        @(posedge drive.clk);
        if (bus_edges >= 2) begin
          if (sense.bus_out[544] !== bus_history[1][544]) begin
            fail($sformatf("bus_out valid %b, bus_in valid two cycles earlier %b", sense.bus_out[544], bus_history[1][544]));
          end else if (sense.bus_out[544] && sense.bus_out[543:0] !== bus_history[1][543:0]) begin
            fail("bus_out payload differs from bus_in two cycles earlier");
          end else if (sense.bus_out[544]) begin
            bus_beats++;
          end
        end
        bus_history[1] = bus_history[0];
        bus_history[0] = drive.bus_in;
        if (bus_edges < 2) begin
          bus_edges++;
        end

        #(SKEW);
        if (bus_mode == BUS_TOGGLE) begin
          drive.bus_in[543:0] = ~drive.bus_in[543:0];
          drive.bus_in[544] = 1'b1;
        end else begin
          for (int i = 0; i < 17; i++) begin
            drive.bus_in[32*i +: 32] = bus_random.word();
          end
          drive.bus_in[544] = bus_random.chance(50);
        end
      end
    endtask

    // register model
    logic [31:0] shadow [256];
    bit status_busy = 0;
    bit status_done = 0;
    bit status_refused = 0;
    int status_end_code = 0;
    bit counters_known = 1;
    int expected_scored = 0;
    int expected_skipped = 0;
    longint expected_postings = 0;

    // result expectation
    int expect_mode = EXPECT_NONE;
    longint unsigned expect_beats[$];
    string expect_name = "";
    int beats_taken = 0;
    int final_status = -1;
    bit query_active = 0;
    longint first_read_cycle = -1;
    longint end_cycle = 0;
    int ready_mode = READY_HIGH;
    int ready_percent = 50;
    bit result_held = 0;
    logic [63:0] held_data = '0;
    longint queries_checked = 0;

    // model enable counts over the run, valid while every query ran to its end
    bit enables_exact = 1;
    longint bank_reads_total [8];
    longint bank_writes_total [8];
    longint fifo_total = 0;
    longint header_reads_total [2];
    longint header_writes_total [2];

    function void core_reset_bench();
      foreach (shadow[a]) begin
        shadow[a] = '0;
      end
      status_busy = 0;
      status_done = 0;
      status_refused = 0;
      status_end_code = 0;
      counters_known = 1;
      expected_scored = 0;
      expected_skipped = 0;
      expected_postings = 0;
      if (query_active) begin
        enables_exact = 0;
      end
      query_active = 0;
      expect_mode = EXPECT_NONE;
    endfunction

    function string describe(logic [63:0] beat);
      return $sformatf("doc %0d score %0d rank %0d last %0d status %0d", beat[31:0], beat[47:32], beat[51:48], beat[52], beat[55:53]);
    endfunction

    function void take_result(logic [63:0] beat);
      string where = $sformatf("%s result %0d", expect_name, beats_taken);
      case (expect_mode)
        EXPECT_EXACT: begin
          if (beats_taken >= expect_beats.size()) begin
            fail($sformatf("%s: extra beat (%s)", where, describe(beat)));
          end else if (beat != expect_beats[beats_taken]) begin
            fail($sformatf("%s: seen %s, expected %s", where, describe(beat), describe(expect_beats[beats_taken])));
          end
        end
        EXPECT_ABORT: begin
          if (!(beats_taken < expect_beats.size() && beat == expect_beats[beats_taken]) && beat != ABORT_BEAT) begin
            fail($sformatf("%s: seen %s, expected %s or the abort beat", where, describe(beat),
                           beats_taken < expect_beats.size() ? describe(expect_beats[beats_taken]) : "nothing"));
          end
        end
        EXPECT_ERROR: begin
          if (beat != ERROR_BEAT) begin
            fail($sformatf("%s: seen %s, expected the AXI error beat", where, describe(beat)));
          end
        end
        default: begin
          fail($sformatf("%s: unexpected result beat (%s)", where, describe(beat)));
        end
      endcase
      beats_taken++;
      if (beat[52]) begin
        query_active = 0;
        final_status = int'(beat[55:53]);
        status_busy = 0;
        status_done = 1;
        status_end_code = final_status;
        end_cycle = cycle;
      end
    endfunction

    // results, read requests and res_ready
    task watch_results();
      forever begin
        @(posedge drive.clk);
        cycle++;
        if (drive.rst_n && core_reset_edges >= 2) begin
          if (result_held && (!sense.res_valid || sense.res_data != held_data)) begin
            fail($sformatf("offered result changed while res_ready was low (%s)", describe(held_data)));
          end
          if (sense.res_valid && !query_active) begin
            fail($sformatf("res_valid with no query (%s)", describe(sense.res_data)));
          end
          if (sense.res_valid && sense.res_data[55:53] >= 3'd2 && (memory.outstanding() != 0 || sense.axi_arvalid || (drive.axi_rvalid && sense.axi_rready))) begin
            fail($sformatf("status %0d offered with %0d bursts outstanding", sense.res_data[55:53], memory.outstanding()));
          end
          if (sense.axi_arvalid && !query_active) begin
            fail($sformatf("read at %h with no query", sense.axi_araddr));
          end
          if (sense.axi_arvalid && query_active && first_read_cycle < 0) begin
            first_read_cycle = cycle;
          end
          if (sense.res_valid && drive.res_ready) begin
            take_result(sense.res_data);
          end
          result_held = sense.res_valid && !drive.res_ready;
          held_data = sense.res_data;
        end else begin
          result_held = 0;
        end

        #(SKEW);
        case (ready_mode)
          READY_LOW: drive.res_ready = 0;
          READY_HIGH: drive.res_ready = 1;
          default: drive.res_ready = ready_random.chance(ready_percent);
        endcase
      end
    endtask

    // clk_reg copy of rst_n, asserted when rst_n falls and released at the second
    // clk_reg edge after it rises
    int copy_edges = 2;
    bit copy_known = 0;
    bit copy_failed = 0;
    real copy_fall = 0.0;

    // during cut_transfer a violation is reported with its transfer
    bit copy_sweep = 0;
    bit copy_violation = 0;

    function bit copy_asserted();
      return copy_known && copy_edges < 2;
    endfunction

    task watch_core_copy();
      bit was_low = 0;
      forever begin
        @(posedge drive.clk_reg or negedge drive.rst_n);
        if (!drive.rst_n) begin
          if (!was_low) begin
            copy_known = 1;
            copy_failed = 0;
            copy_fall = $realtime;
          end
          copy_edges = 0;
        end else if (copy_edges < 2) begin
          copy_edges++;
        end
        was_low = !drive.rst_n;
      end
    endtask

    // reg_ack moves only at these events, and is judged once they have settled
    task watch_reset_copy();
      forever begin
        @(posedge drive.clk_reg or negedge drive.rst_n or posedge drive.rst_n or posedge sense.reg_ack);
        #(0.05);
        if (sense.reg_ack && copy_asserted() && copy_sweep) begin
          copy_violation = 1;
        end else if (sense.reg_ack && copy_asserted() && !copy_failed) begin
          fail($sformatf("reg_ack high while the clk_reg copy of rst_n is asserted (rst_n fell at %0.3f ns)", copy_fall));
          copy_failed = 1;
        end
      end
    endtask

    // register port
    int reg_reset_edges = 0;
    bit ack_previous = 0;
    longint acks = 0;

    task watch_register_port();
      forever begin
        @(posedge drive.clk_reg);
        if (reg_reset_edges >= 2) begin
          if (sense.reg_ack && !drive.rst_reg_n) begin
            fail("reg_ack while rst_reg_n is low");
          end
          if (sense.reg_ack && ack_previous) begin
            fail("reg_ack high for two cycles");
          end
          if (sense.reg_ack && !drive.reg_req) begin
            fail("reg_ack with no request");
          end
        end
        if (sense.reg_ack) begin
          acks++;
        end
        ack_previous = sense.reg_ack;
        if (!drive.rst_reg_n) begin
          reg_reset_edges++;
        end
      end
    endtask

    // One transfer, four-phase. The requester gives up when it sees rst_reg_n low.
    task reg_transfer(input bit write, input int address, input logic [31:0] data, output logic [31:0] read_data, output bit acked);
      int waited = 0;
      real raised;
      bit reset_seen = 0;
      acked = 0;
      read_data = '0;
      @(posedge drive.clk_reg);
      #(REG_SKEW);
      drive.reg_we = write;
      drive.reg_addr = 8'(address);
      drive.reg_wdata = data;
      drive.reg_req = 1;
      raised = $realtime;
      forever begin
        @(posedge drive.clk_reg);
        if (!drive.rst_n || !drive.rst_reg_n) begin
          reset_seen = 1;
        end
        if (!drive.rst_reg_n) begin
          #(REG_SKEW);
          drive.reg_req = 0;
          return;
        end
        if (sense.reg_ack) begin
          read_data = sense.reg_rdata;
          acked = 1;

          // outside resets the acknowledge comes within 12 cycles
          if (waited >= 12 && reset_free_since < raised - 40.0 && !reset_seen) begin
            fail($sformatf("reg_ack for register %02h after %0d clk_reg cycles", address, waited + 1));
          end
          #(REG_SKEW);
          drive.reg_req = 0;
          return;
        end
        waited++;
        if (waited > 1000) begin
          stop($sformatf("no reg_ack for the %s of register %02h", write ? "write" : "read", address));
        end
      end
    endtask

    // effect of a write that the port performed
    function void apply_write(int address, logic [31:0] data);
      logic [31:0] mask = query_register_mask(address);
      if (mask != 0) begin
        if (status_busy) begin
          status_refused = 1;
        end else begin
          shadow[address] = data & mask;
        end
      end else if (address == REG_STATUS && data[2]) begin
        status_refused = 0;
      end else if (address == REG_CONTROL && data[0] && status_busy) begin
        status_refused = 1;
      end
    endfunction

    function void expected_read(int address, output logic [31:0] value, output logic [31:0] mask);
      mask = '1;
      value = shadow[address];
      case (address)
        REG_CONTROL: begin
          value = '0;
        end
        REG_STATUS: begin
          value = {25'b0, 3'(status_end_code), 1'b0, status_refused, status_done, status_busy};
          if (status_busy) begin
            mask[6:4] = '0;
          end
        end
        REG_WINDOWS_SCORED: begin
          value = expected_scored;
          mask = counters_known ? '1 : '0;
        end
        REG_WINDOWS_SKIPPED: begin
          value = expected_skipped;
          mask = counters_known ? '1 : '0;
        end
        REG_POSTINGS: begin
          value = 32'(expected_postings);
          mask = counters_known ? '1 : '0;
        end
        default: begin
        end
      endcase
    endfunction

    // An ABORT while busy stops new read addresses from its reg_ack on
    bit abort_armed = 0;

    task watch_abort();
      forever begin
        @(posedge sense.reg_ack);
        if (abort_armed) begin
          memory.quiet_after(memory.cycle + 1, "ABORT's reg_ack");
          abort_armed = 0;
        end
      end
    endtask

    task reg_write(int address, logic [31:0] data);
      logic [31:0] read_data;
      bit acked;
      abort_armed = address == REG_CONTROL && data[1] && status_busy;
      reg_transfer(1, address, data, read_data, acked);
      abort_armed = 0;
      if (!acked) begin
        fail($sformatf("write of register %02h not acknowledged", address));
      end else if (read_data != 0) begin
        fail($sformatf("reg_rdata %h on the write of register %02h", read_data, address));
      end
      apply_write(address, data);
    endtask

    task reg_read(int address, output logic [31:0] value);
      bit acked;
      reg_transfer(0, address, 0, value, acked);
      if (!acked) begin
        fail($sformatf("read of register %02h not acknowledged", address));
      end
    endtask

    task reg_check(int address);
      logic [31:0] value;
      logic [31:0] expected;
      logic [31:0] mask;
      reg_read(address, value);
      expected_read(address, expected, mask);
      if ((value & mask) != (expected & mask)) begin
        fail($sformatf("register %02h reads %h, expected %h (mask %h)", address, value, expected, mask));
      end
    endtask

    task write_if_changed(int address, logic [31:0] value);
      if (shadow[address] != (value & query_register_mask(address))) begin
        reg_write(address, value);
      end
    endtask

    // query registers, written only where they change
    bit junk_registers = 0;

    task load_query(qe_query query);
      write_if_changed(REG_TERMS, query.term_count - 1);
      foreach (query.terms[t]) begin
        qe_term term = query.terms[t];
        logic [31:0] low = term.list_address[31:0];
        logic [31:0] high = {24'b0, term.list_address[39:32]};
        logic [31:0] weight = term.weight;
        if (junk_registers) begin
          low[4:0] = 5'(random.range(0, 31));
          high[31:8] = 24'(random.word());
          weight[31:16] = 16'(random.word());
        end
        if (shadow[reg_list_low(t)][31:5] != low[31:5]) begin
          reg_write(reg_list_low(t), low);
        end
        write_if_changed(reg_list_high(t), high);
        write_if_changed(reg_weight(t), weight);
        for (int n = 0; n < NORMS; n++) begin
          write_if_changed(reg_norm(t, n), term.norm_k[n]);
        end
      end
    endtask

    // START and the expectation of the results
    function void prepare_start(qe_query query, int mode);
      expect_beats = query.result_beats;
      expect_mode = mode;
      expect_name = query.name;
      beats_taken = 0;
      final_status = -1;
      memory.begin_query(query);
      first_read_cycle = -1;
      query_active = 1;
      status_busy = 1;
      status_done = 0;
      counters_known = 0;
    endfunction

    task start_query(qe_query query, int mode, logic [31:0] control = 32'h1);
      logic [31:0] read_data;
      bit acked;
      prepare_start(query, mode);
      if (junk_registers) begin
        control[31:2] = 30'(random.word());
      end
      reg_transfer(1, REG_CONTROL, control, read_data, acked);
      if (!acked) begin
        fail("START not acknowledged");
      end else if (read_data != 0) begin
        fail($sformatf("reg_rdata %h on the START write", read_data));
      end
    endtask

    function longint query_limit(qe_query query);
      longint beats = query.expected_reads.size();
      return 4 * query.stated_cycles + longint'(memory.latency + 24) * beats * (memory.gap_percent > 0 || memory.arready_percent < 100 ? 3 : 1)
             + 40 * longint'(expect_beats.size()) + 20000;
    endfunction

    task wait_query_end(longint limit);
      longint begin_cycle = cycle;
      while (query_active) begin
        @(posedge drive.clk);
        if (cycle - begin_cycle > limit) begin
          stop($sformatf("%s did not end within %0d cycles (%0d results taken, %0d bursts issued, %0d outstanding)",
                         expect_name, limit, beats_taken, memory.bursts_issued, memory.outstanding()));
        end
      end
    endtask

    // status, counters and reads of a query that ran to its end
    task check_query_end(qe_query query);
      if (beats_taken != query.result_beats.size()) begin
        fail($sformatf("%s ended after %0d results, the model has %0d", query.name, beats_taken, query.result_beats.size()));
      end
      counters_known = 1;
      expected_scored = query.windows_scored;
      expected_skipped = query.windows_skipped;
      expected_postings = query.postings;
      reg_check(REG_STATUS);
      reg_check(REG_WINDOWS_SCORED);
      reg_check(REG_WINDOWS_SKIPPED);
      reg_check(REG_POSTINGS);
      memory.check_reads(1);
      foreach (bank_reads_total[b]) begin
        bank_reads_total[b] += query.bank_reads[b];
        bank_writes_total[b] += query.bank_writes[b];
      end
      fifo_total += query.fifo_beats;
      foreach (header_reads_total[m]) begin
        header_reads_total[m] += query.header_reads[m];
        header_writes_total[m] += query.header_writes[m];
      end
      queries_checked++;
    endtask

    // a whole checked query, returning its cycles from the first read request to the last result
    task run_query(qe_query query, output longint cycles);
      load_query(query);
      start_query(query, EXPECT_EXACT);
      wait_query_end(query_limit(query));
      cycles = end_cycle - first_read_cycle;
      check_query_end(query);
    endtask

    task run_checked(qe_query query);
      longint cycles;
      run_query(query, cycles);
    endtask

    // resets
    real reset_free_since = 0.0;

    task core_reset(real length);
      drive.rst_n = 0;
      core_reset_bench();
      #(length);
      drive.rst_n = 1;
      reset_free_since = $realtime;
    endtask

    task reg_reset(real length);
      drive.rst_reg_n = 0;
      #(length);
      drive.rst_reg_n = 1;
      reset_free_since = $realtime;
    endtask

    task wait_cycles(int count);
      repeat (count) @(posedge drive.clk);
    endtask

    // a point inside the current clk_reg cycle, clear of its edges
    task wait_reg_cycles(int count);
      repeat (count) @(posedge drive.clk_reg);
      #(0.3 + 3.4 * real'(random.range(0, 1000)) / 1000.0);
    endtask

    function void print_enables();
      if (!enables_exact) begin
        $display("ENABLES not counted, since a query of this run ended early");
        return;
      end
      foreach (bank_reads_total[b]) begin
        $display("ENABLES bank %0d reads %0d writes %0d", b, bank_reads_total[b], bank_writes_total[b]);
      end
      for (int i = 0; i < 4; i++) begin
        $display("ENABLES fifo %0d reads %0d writes %0d", i, fifo_total, fifo_total);
      end
      foreach (header_reads_total[m]) begin
        $display("ENABLES header %0d reads %0d writes %0d", m, header_reads_total[m], header_writes_total[m]);
      end
    endfunction

    // query builders

    function qe_query new_query(string name, int terms, int weight_low, int weight_high, int zero_k_percent);
      qe_query query = new(name);
      for (int t = 0; t < terms; t++) begin
        qe_term term = query.add_term();
        builder.settle_term(term, weight_low, weight_high, zero_k_percent);
      end
      return query;
    endfunction

    function qe_query small_query(string name, int terms, int windows);
      qe_query query = new_query(name, terms, 1000, 20000, 10);
      int window = random.range(0, 100000);
      for (int w = 0; w < windows; w++) begin
        builder.add_random_window(query, window, 70, 2, 128);
        window += random.range(1, 5);
      end
      builder.finish(query, 20);
      return query;
    endfunction

    function qe_query random_query(string name);
      qe_query query = new_query(name, random.range(1, 8), random.chance(20) ? 0 : 500, random.chance(20) ? 65535 : 20000, 10);
      int windows = random.range(1, 10);
      int window = random.chance(15) ? 1048575 - 20 * windows : random.range(0, 200000);
      for (int w = 0; w < windows; w++) begin
        builder.add_random_window(query, window, 60, 3, 128);
        window += random.range(1, 20);
      end
      foreach (query.terms[t]) begin
        if (random.chance(8)) begin
          query.terms[t].blocks.delete();
        end
      end
      if (random.chance(20)) begin
        builder.move_high();
      end
      builder.finish(query, 20);
      return query;
    endfunction

    // uniform weight and a table with K = 1.0 for code 0 and K = 10.0 for code 1
    function qe_query plain_query(string name, int terms, int weight);
      qe_query query = new(name);
      for (int t = 0; t < terms; t++) begin
        qe_term term = query.add_term();
        term.weight = weight;
        foreach (term.norm_k[n]) begin
          term.norm_k[n] = n == 1 ? 2560 : 256;
        end
      end
      return query;
    endfunction

    // a block whose postings all take one tf field and one norm code
    function qe_block flat_block(int window, int docs[$], int tf_width, int tf_field, int code);
      qe_block block = builder.make_block(window, docs, tf_width, tf_field, tf_field, 1);
      foreach (block.norm[p]) begin
        block.norm[p] = code;
      end
      return block;
    endfunction

    // every term holds the same documents
    function void add_shared_window(qe_query query, int window, int documents, int tf_width, int tf_field, int code);
      int docs[$];
      builder.pick(0, WINDOW_DOCS, documents, docs);
      foreach (query.terms[t]) begin
        query.terms[t].blocks.push_back(flat_block(window, docs, tf_width, tf_field, code));
      end
    endfunction

    // one block a term, each term on its own documents
    function void add_spread_window(qe_query query, int window, int documents, int tf_width, int tf_field, int code);
      foreach (query.terms[t]) begin
        int docs[$];
        builder.pick(t * 512, t * 512 + 512, documents, docs);
        query.terms[t].blocks.push_back(flat_block(window, docs, tf_width, tf_field, code));
      end
    endfunction

    // blocks of one term in one window, each on its own slice
    function void add_term_blocks(qe_term term, int window, int blocks, int documents, int tf_width, int tf_field, int code);
      int slice = (WINDOW_DOCS / blocks) & ~7;
      for (int b = 0; b < blocks; b++) begin
        int docs[$];
        builder.pick(b * slice, (b + 1) * slice, documents < slice ? documents : slice, docs);
        term.blocks.push_back(flat_block(window, docs, tf_width, tf_field, code));
      end
    endfunction

    function qe_query peak_query(string name, qe_query weights, int windows);
      qe_query query = new(name);
      int window = random.range(0, 100000);
      foreach (weights.terms[t]) begin
        qe_term term = query.add_term();
        term.weight = weights.terms[t].weight;
        term.norm_k = weights.terms[t].norm_k;
      end

      // eight blocks of 128 a term, in groups of eight neighbours, so every group spans the eight banks
      for (int w = 0; w < windows; w++) begin
        foreach (query.terms[t]) begin
          int groups[$];
          builder.pick(0, WINDOW_DOCS / 8, 128, groups);
          for (int b = 0; b < 8; b++) begin
            int docs[$];
            for (int g = 16 * b; g < 16 * b + 16; g++) begin
              for (int j = 0; j < 8; j++) begin
                docs.push_back(8 * groups[g] + j);
              end
            end
            query.terms[t].blocks.push_back(builder.make_block(window, docs, random.range(1, 8), 0, 255, 1));
          end
        end
        window += random.range(1, 3);
      end
      builder.finish(query, 0);
      return query;
    endfunction

    // Window 0 puts 24 documents at 28000 in every term, and every later skipped
    // window is bounded at 18664, so no skip decision depends on when a threshold
    // update arrives. Survivors carry one term a document (at most 6972 each) and
    // are bounded near 55000, so they never insert and always survive.
    // A survivor holds 48 times LANES postings over eight terms, which the lanes
    // take in 48 cycles. With the 128 scan cycles and 24 skip cycles the stream
    // then runs at a quarter of the lanes' peak rate for any lane count.
    function qe_query quarter_query(string name, int groups);
      qe_query query = new(name);
      int window = random.range(0, 50000);
      int floor;
      int ceiling = 0;
      for (int t = 0; t < 8; t++) begin
        qe_term term = query.add_term();
        term.weight = 7000;
        foreach (term.norm_k[n]) begin
          term.norm_k[n] = n == 1 ? 512 : 256;
        end
      end
      add_shared_window(query, window, 24, 1, 0, 0);
      window++;
      for (int g = 0; g <= groups; g++) begin
        foreach (query.terms[t]) begin
          int docs[$];
          builder.pick_docs(DOCS_GROUPED, t * 512, t * 512 + 512, 6 * LANES, docs);
          query.terms[t].blocks.push_back(builder.make_block(window, docs, 8, 0, 255, 1));
          foreach (query.terms[t].blocks[query.terms[t].blocks.size()-1].norm[p]) begin
            query.terms[t].blocks[query.terms[t].blocks.size()-1].norm[p] = 0;
          end
        end
        window += random.range(1, 2);
        if (g < groups) begin
          for (int s = 0; s < 3; s++) begin
            add_spread_window(query, window, 16, 1, 0, 1);
            window += random.range(1, 2);
          end
        end
      end
      builder.finish(query, 0);

      floor = query.threshold_after[1];
      foreach (query.threshold_after[i]) begin
        if (query.threshold_after[i] > ceiling) begin
          ceiling = query.threshold_after[i];
        end
      end
      foreach (query.windows[w]) begin
        if (w >= 2 && (query.windows[w].survived ? query.windows[w].bound <= ceiling : query.windows[w].bound > floor)) begin
          fail($sformatf("%s: window %0d decision depends on the threshold's timing", name, query.windows[w].number));
        end
      end
      return query;
    endfunction

    // S0 sets the threshold at 9411 a term (3764 with eight terms), S1 survives on
    // threshold zero, then the skipped windows (909 or 363 a term at most), then S2
    // survives at 9960 or 3984 a term. Eight terms take a lower weight to stay below
    // saturation.
    function qe_query skip_query(string name, int terms, int skips);
      qe_query query = plain_query(name, terms, terms > 2 ? 4000 : 10000);
      int window = random.range(0, 10000);
      add_shared_window(query, window, 20, 4, 15, 0);
      window++;
      add_shared_window(query, window, 16, 1, 0, 1);
      window++;
      for (int i = 0; i < skips; i++) begin
        bit any = 0;
        foreach (query.terms[t]) begin
          int blocks = terms == 1 ? 1 : terms == 2 ? (t == 0 ? i % 3 + 1 : (i + 2) % 3 + 1) : (t + i) % 5;
          if (t == terms - 1 && !any && blocks == 0) begin
            blocks = 1;
          end
          if (blocks > 0) begin
            add_term_blocks(query.terms[t], window, blocks, 4, 1, 0, 1);
            any = 1;
          end
        end
        window++;
      end
      add_shared_window(query, window, 4, 8, 255, 0);
      builder.finish(query, 0);
      return query;
    endfunction

    // The same windows as skip_query, with the skipped windows' blocks of two
    // postings counted out of blocks, term by term. They start at window 10002.
    function qe_query rate_query(string name, int terms, int blocks[$], int skips);
      qe_query query = plain_query(name, terms, terms > 2 ? 4000 : 10000);
      int window = 10000;
      add_shared_window(query, window, 20, 4, 15, 0);
      window++;
      add_shared_window(query, window, 16, 1, 0, 1);
      window++;
      for (int i = 0; i < skips; i++) begin
        foreach (query.terms[t]) begin
          if (blocks[i * terms + t] > 0) begin
            add_term_blocks(query.terms[t], window, blocks[i * terms + t], 2, 1, 0, 1);
          end
        end
        window++;
      end
      add_shared_window(query, window, 4, 8, 255, 0);
      builder.finish(query, 0);
      if (query.windows_skipped != skips || query.windows_scored != 3) begin
        fail($sformatf("%s: the model skips %0d windows and scores %0d", name, query.windows_skipped, query.windows_scored));
      end
      return query;
    endfunction

    // Windows 0x100 and 0x101 fill the list and raise the threshold. Then come
    // skipped windows of one two-posting block a term, the given distance apart,
    // and a last window that survives.
    function qe_query far_query(string name, int terms, int skips, int distance);
      qe_query query = plain_query(name, terms, terms > 2 ? 4000 : 10000);
      int window = 'h101;
      add_shared_window(query, 'h100, 40, 4, 15, 0);
      add_shared_window(query, 'h101, 40, 8, 255, 0);
      for (int i = 0; i < skips; i++) begin
        window += distance;
        foreach (query.terms[t]) begin
          add_term_blocks(query.terms[t], window, 1, 2, 1, 0, 1);
        end
      end
      add_shared_window(query, window + distance, 4, 8, 255, 0);
      builder.finish(query, 0);
      return query;
    endfunction

    // Every norm table is zero, so each posting adds exactly W - 1. Term 0 adds the base
    // to every document and term k adds 2^(k-1) where bit k-1 of the document's value
    // is set, so a document scores base + value.
    function qe_query subset_query(string name, int base);
      qe_query query = new(name);
      for (int t = 0; t < 8; t++) begin
        qe_term term = query.add_term();
        term.weight = t == 0 ? base + 1 : (1 << (t - 1)) + 1;
      end
      return query;
    endfunction

    function void add_subset_window(qe_query query, int window, int docs[$], int values[$]);
      for (int t = 0; t < 8; t++) begin
        int members[$];
        foreach (docs[i]) begin
          if (t == 0 || ((values[i] >> (t - 1)) & 1) != 0) begin
            members.push_back(docs[i]);
          end
        end
        if (members.size() > 0) begin
          query.terms[t].blocks.push_back(flat_block(window, members, 1, 0, 0));
        end
      end
    endfunction

    // Scores one apart and equal around a middle value: 16 documents at the middle fill
    // the list, four more at one above enter over them, then a random band. The second
    // window holds scores at the 16th score and one either side of it, the third has a
    // bound equal to the threshold and is skipped, the fourth one above and survives.
    function qe_query near_tie_query(string name, int base, int middle, int low, int high);
      qe_query query = subset_query(name, base);
      int window = random.range(0, 100000);
      int docs[$];
      int values[$];
      int ranked[$];
      int cut;

      builder.pick(0, WINDOW_DOCS, 64, docs);
      foreach (docs[i]) begin
        values.push_back(i < 16 ? middle : i < 20 ? middle + 1 : random.range(low, high));
      end
      add_subset_window(query, window, docs, values);
      ranked = values;
      ranked.rsort();
      cut = ranked[15];

      builder.pick(0, WINDOW_DOCS, 40, docs);
      values.delete();
      foreach (docs[i]) begin
        values.push_back(cut + random.range(-1, 1));
      end
      add_subset_window(query, window + 1, docs, values);

      builder.pick(0, WINDOW_DOCS, 1, docs);
      add_subset_window(query, window + 2, docs, '{cut});
      builder.pick(0, WINDOW_DOCS, 1, docs);
      add_subset_window(query, window + 3, docs, '{cut + 1});
      builder.finish(query, 0);

      if (query.windows.size() != 4 || !query.windows[1].survived || query.windows[2].survived || !query.windows[3].survived
          || query.windows[2].bound != query.windows[2].threshold) begin
        fail($sformatf("%s: the model does not skip exactly the window at the threshold", name));
      end
      return query;
    endfunction

    // One window of documents at the fill score and a last one after them. Only the last
    // insertions of a query show in its results, so each pattern is a query of its own.
    function qe_query pattern_query(string name, int fill, int count, int last);
      int lowest = fill < last ? fill : last;
      int base = lowest >= 64 ? lowest - 64 : 0;
      qe_query query = subset_query(name, base);
      int docs[$];
      int values[$];
      builder.pick(0, WINDOW_DOCS, count + 1, docs);
      repeat (count) begin
        values.push_back(fill - base);
      end
      values.push_back(last - base);
      add_subset_window(query, random.range(0, 100000), docs, values);
      builder.finish(query, 0);
      return query;
    endfunction

    // The dense term has K blocks in one window, which its maxima bound, and K + 1 in
    // the next, which saturates (K = 2 floor(64/T) - 4). Term 3 saturates in a third
    // window. Every term has blocks after it, read from the odd header position that
    // the saturated window leaves. Weights differ by term.
    function qe_query saturation_query(string name, int terms);
      int limit = 2 * (64 / terms) - 4;
      int dense = terms - 1;
      int window = random.range(0, 10000);
      qe_query query = plain_query(name, terms, terms > 2 ? 4000 : 10000);
      foreach (query.terms[t]) begin
        query.terms[t].weight += 61 * t;
      end
      add_shared_window(query, window, 20, 4, 15, 0);
      add_shared_window(query, window + 1, 16, 1, 0, 1);
      add_term_blocks(query.terms[dense], window + 2, limit, 4, 1, 0, 1);
      add_term_blocks(query.terms[dense], window + 3, limit + 1, 4, 1, 0, 1);
      if (terms >= 4) begin
        add_term_blocks(query.terms[3], window + 4, limit + 1, 4, 1, 0, 1);
      end
      add_shared_window(query, window + 5, 4, 8, 255, 0);
      foreach (query.terms[t]) begin
        add_term_blocks(query.terms[t], window + 6, 3, 8, 8, 255, 0);
        add_term_blocks(query.terms[t], window + 7, 2, 8, 8, 255, 0);
      end
      builder.finish(query, 0);

      if (query.windows[2].survived || query.windows[2].saturated || !query.windows[3].survived || !query.windows[3].saturated) begin
        fail($sformatf("%s: the model does not saturate exactly above %0d blocks", name, limit));
      end
      return query;
    endfunction

    // The fetch unit forms each header's window step in two copies, one for each header
    // written in a cycle. The first copy takes headers 0 and 2 and then every odd one
    // from 3, and a step is used only when a pair read closes its window, the pairs
    // starting at even headers. A window that such a header closes is followed by one
    // with lower low bits in octet o + 17, o being its own octet with bit 4 of o + 1
    // clear. That window lies 129 to 135 windows on and differs from the next octet in
    // that bit alone. There is one posting a block, 16 in all, so all are in the results.
    function qe_query octet_query(string name, int terms, int sizes[$]);
      qe_query query = plain_query(name, terms, 10000);
      bit far[$];
      int header = 0;
      int octet = 32 * random.range(1, 1000);
      int low = 7;
      foreach (query.terms[t]) begin
        query.terms[t].weight += 611 * t;
      end
      foreach (sizes[w]) begin
        header += sizes[w];
        far.push_back(w < sizes.size() - 1 && (header == 1 || header == 3 || (header >= 4 && header % 2 == 0)));
      end

      foreach (sizes[w]) begin
        int run = 0;
        if (w == 0 || !far[w - 1]) begin
          while (w + run < far.size() && far[w + run]) begin
            run++;
          end
          octet += 1 + random.range(0, 60);
          while (run == 2 ? (octet + 1) % 32 != 15 : run == 1 && (octet + 1) % 32 >= 16) begin
            octet++;
          end
          low = 7;
        end else if ((octet + 1) % 32 >= 16 || low == 0) begin
          bench_fail($sformatf("%s: no far step after window %0d", name, 8 * octet + low));
        end else begin
          octet += 17;
          low = far[w] ? low - 1 : random.range(0, low - 1);
        end
        foreach (query.terms[t]) begin
          for (int b = 0; b < sizes[w]; b++) begin
            int docs[$];
            docs.push_back(random.range((4 * t + b) * 256, (4 * t + b) * 256 + 255));
            query.terms[t].blocks.push_back(flat_block(8 * octet + low, docs, 8, random.range(0, 255), 0));
          end
        end
      end
      builder.finish(query, 0);
      if (query.windows_scored != sizes.size() || query.result_beats.size() != 16) begin
        fail($sformatf("%s: the model scores %0d of %0d windows with %0d results", name, query.windows_scored,
                       sizes.size(), query.result_beats.size()));
      end
      return query;
    endfunction

    function bit same_results(qe_query first, qe_query second);
      if (first.result_beats.size() != second.result_beats.size()) begin
        return 0;
      end
      foreach (first.result_beats[i]) begin
        if (first.result_beats[i] != second.result_beats[i]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // tests

    task test_peak();
      qe_query weights = new_query("peak weights", 8, 2000, 4000, 0);
      longint measured = 0;
      longint stated = 0;
      bus_mode = BUS_TOGGLE;
      memory.latency = 64;
      for (int m = 0; m < 3; m++) begin
        qe_query full = peak_query($sformatf("peak %0d", m), weights, 5);
        qe_query cut = builder.prefix(full, full.survivor_window(1), 0);
        longint full_cycles;
        longint cut_cycles;
        if (full.windows_scored != 5) begin
          fail($sformatf("%s: only %0d of 5 windows survive in the model", full.name, full.windows_scored));
        end
        run_query(cut, cut_cycles);
        run_query(full, full_cycles);
        $display("%s: %0d cycles, %0d for its first two windows, %0d stated for the rest",
                 full.name, full_cycles, cut_cycles, full.cycles_after_survivor(1));
        measured += full_cycles - cut_cycles;
        stated += full.cycles_after_survivor(1);
        release_image(cut);
        release_image(full);
      end
      $display("FIGURE cycles %0d", measured);
      $display("FIGURE stated_cycles %0d", stated);
      print_enables();
    endtask

    task test_load();
      qe_query weights = new_query("load weights", 8, 2000, 4000, 0);
      memory.latency = 48;
      for (int m = 0; m < 3; m++) begin
        qe_query query = peak_query($sformatf("load %0d", m), weights, 3);
        run_checked(query);
        release_image(query);
      end
      print_enables();
    endtask

    task test_idle();
      wait_cycles(4000);
      print_enables();
    endtask

    task test_quarter();
      memory.latency = 40;
      for (int m = 0; m < 4; m++) begin
        qe_query query = quarter_query($sformatf("quarter %0d", m), 8);
        run_checked(query);
        release_image(query);
      end
      print_enables();
    endtask

    // reset tasks

    task wait_data_bursts(int count);
      longint begin_cycle = cycle;
      while (memory.kind_bursts[BEAT_DATA] < count && query_active && cycle - begin_cycle < 20000) begin
        @(posedge drive.clk);
      end
    endtask

    task wait_result_offered();
      longint begin_cycle = cycle;
      while (!(sense.res_valid && drive.rst_n) && cycle - begin_cycle < 50000) begin
        @(posedge drive.clk);
      end
      if (!sense.res_valid) begin
        stop($sformatf("%s offered no result", expect_name));
      end
    endtask

    // A write in the first clk_reg cycle after rst_n rises is captured at the
    // second edge and so is stale. When rst_reg_n ends later, the write waits for
    // the register side and is performed.
    task access_after_core_reset(bit performed);
      logic [31:0] value;
      logic [31:0] pattern = {16'b0, random.word() >> 16} | 32'h1;
      bit acked;
      reg_transfer(1, reg_weight(0), pattern, value, acked);
      if (!acked) begin
        fail("first write after the core reset not acknowledged");
      end
      shadow[reg_weight(0)] = performed ? pattern : 0;
      reg_check(reg_weight(0));
    endtask

    task check_reset_values();
      reg_check(REG_STATUS);
      reg_check(REG_TERMS);
      reg_check(REG_WINDOWS_SCORED);
      reg_check(REG_WINDOWS_SKIPPED);
      reg_check(REG_POSTINGS);
      reg_check(reg_list_low(3));
      reg_check(reg_norm(7, 15));
    endtask

    task check_stopped(int status);
      if (final_status != status) begin
        fail($sformatf("%s ended with status %0d, expected %0d", expect_name, final_status, status));
      end
      enables_exact = 0;
      reg_check(REG_STATUS);
      memory.check_reads(0);
    endtask

    // a query of one term and one window on a table of zeros, K = 0 gives W - 1
    function qe_query tiny_query(string name, int documents);
      qe_query query = new(name);
      qe_term term = query.add_term();
      int docs[$];
      term.weight = random.range(100, 60000);
      builder.pick(0, WINDOW_DOCS, documents, docs);
      term.blocks.push_back(builder.make_block(random.range(0, 1000), docs, 4, 0, 15, 1));
      builder.finish(query, 0);
      return query;
    endfunction

    // One transfer, raised just after a clk_reg edge, with rst_n pulled low from
    // fall ns after that edge for length ns. The transfer is stale when rst_n fell
    // before the edge at which reg_ack is sampled high.
    task cut_transfer(bit write, int address, logic [31:0] data, real fall, real length,
                      output bit stale, output logic [31:0] read_data, output bit ack_in_reset, output int late);
      real first_edge;
      real raised;
      real fell = 0.0;
      real rose = 0.0;
      real acked_at = 0.0;
      read_data = '0;

      // Set here, next to a wait: set ahead of the sweep's loops, the store was
      // dropped as dead by Verilator 5.046 although the monitor reads it.
      copy_sweep = 1;
      repeat (4) @(posedge drive.clk_reg);
      first_edge = $realtime;
      #(REG_SKEW);
      drive.reg_we = write;
      drive.reg_addr = 8'(address);
      drive.reg_wdata = data;
      drive.reg_req = 1;
      raised = $realtime;
      copy_violation = 0;
      fork
        begin
          #(fall - REG_SKEW);
          fell = $realtime;
          core_reset(length);
          rose = $realtime;
        end
        begin
          int edges = 0;
          do begin
            @(posedge drive.clk_reg);
            edges++;
            if (edges > 200) begin
              stop($sformatf("no reg_ack with rst_n low from %0.1f ns for %0.1f ns", fall, length));
            end
          end while (!sense.reg_ack);
          read_data = sense.reg_rdata;
          acked_at = $realtime;
          #(REG_SKEW);
          drive.reg_req = 0;
        end
      join
      repeat (2) @(posedge drive.clk_reg);
      copy_sweep = 0;
      stale = fell < acked_at;
      ack_in_reset = copy_violation;

      // edges after the rise of rst_n, or of reg_req if later, up to the acknowledge
      late = int'((acked_at - first_edge) / 4.0 + 0.5) - int'($floor(((rose > raised ? rose : raised) - first_edge) / 4.0));
    endtask

    // rst_n falls in each clk_reg cycle of a read, a write and a START, at the
    // minimum length and longer
    task sweep_cut_transfers();
      real offsets[3] = '{0.6, 3.6, 2.0};
      real lengths[3] = '{CORE_RESET_NS, CORE_RESET_NS, 17.3};
      string kinds[3] = '{"read", "write", "START"};
      memory.latency = 4;
      foreach (kinds[kind]) begin
        int stale_count = 0;
        int total = 0;
        int in_reset = 0;
        int wrong_data = 0;
        int too_late = 0;
        for (int k = 0; k < 7; k++) begin
          foreach (offsets[v]) begin
            logic [31:0] value;
            logic [31:0] expected = 32'h0;
            bit stale;
            bit ack_in_reset;
            int late;
            string outcome;
            case (kind)
              0: begin
                reg_write(reg_weight(0), 32'h0000_d88b);
                cut_transfer(0, reg_weight(0), 32'h0, 4.0 * k + offsets[v], lengths[v], stale, value, ack_in_reset, late);
                expected = stale ? 32'h0 : 32'h0000_d88b;
              end
              1: begin
                cut_transfer(1, reg_weight(0), 32'h0000_d88b, 4.0 * k + offsets[v], lengths[v], stale, value, ack_in_reset, late);
              end
              default: begin
                qe_query tiny = tiny_query("START cut by rst_n", random.range(1, 20));
                load_query(tiny);
                prepare_start(tiny, EXPECT_EXACT);
                cut_transfer(1, REG_CONTROL, 32'h1, 4.0 * k + offsets[v], lengths[v], stale, value, ack_in_reset, late);
              end
            endcase
            outcome = stale ? "stale" : "performed";
            if (ack_in_reset) begin
              outcome = {outcome, ", reg_ack while the copy of rst_n was asserted"};
              in_reset++;
            end
            if (value != expected) begin
              outcome = {outcome, $sformatf(", reg_rdata %h against %h", value, expected)};
              wrong_data++;
            end
            if (late > 12) begin
              outcome = {outcome, $sformatf(", reg_ack at clk_reg edge %0d after the rise", late)};
              too_late++;
            end
            $display("%s with rst_n low from %0.1f ns into clk_reg cycle %0d for %0.1f ns: %s",
                     kinds[kind], offsets[v], k, lengths[v], outcome);

            // nothing of the transfer is left after the reset
            reg_check(reg_weight(0));
            reg_check(REG_STATUS);
            stale_count += stale;
            total++;
          end
        end
        $display("%s cut by rst_n: %0d transfers, %0d stale", kinds[kind], total, stale_count);
        if (in_reset > 0) begin
          fail($sformatf("%s cut by rst_n: reg_ack high while the clk_reg copy of rst_n was asserted in %0d of %0d transfers",
                         kinds[kind], in_reset, total));
        end
        if (wrong_data > 0) begin
          fail($sformatf("%s cut by rst_n: wrong reg_rdata in %0d of %0d transfers", kinds[kind], wrong_data, total));
        end
        if (too_late > 0) begin
          fail($sformatf("%s cut by rst_n: reg_ack more than 12 clk_reg cycles after rst_n or reg_req rose in %0d of %0d transfers",
                         kinds[kind], too_late, total));
        end
      end
      memory.latency = 24;
    endtask

    task test_resets();
      qe_query query;
      int performed;
      memory.junk = 1;
      memory.latency = 24;
      ready_mode = READY_RANDOM;
      ready_percent = 70;

      // rst_n alone in mid-traffic from a random state
      for (int i = 0; i < 6; i++) begin
        int address = random.range(0, 255);
        reg_write(address, random.word());
      end
      query = small_query("core reset", 3, 6);
      load_query(query);
      start_query(query, EXPECT_EXACT);
      wait_data_bursts(2);
      #(clk_period * real'(random.range(0, 99)) / 100.0);
      core_reset(CORE_RESET_NS);
      access_after_core_reset(0);
      check_reset_values();
      run_checked(query);

      // rst_reg_n alone in mid-traffic, the query runs on
      query = small_query("register reset", 3, 6);
      load_query(query);
      start_query(query, EXPECT_EXACT);
      wait_data_bursts(1);
      fork
        begin
          logic [31:0] value;
          bit acked;
          reg_transfer(0, REG_STATUS, 0, value, acked);
        end
        begin
          wait_reg_cycles(random.range(1, 4));
          reg_reset(REG_RESET_NS);
        end
      join
      reg_check(reg_weight(0));
      wait_query_end(query_limit(query));
      check_query_end(query);

      // both together
      query = small_query("both resets", 2, 5);
      load_query(query);
      start_query(query, EXPECT_EXACT);
      wait_data_bursts(1);
      fork
        begin
          logic [31:0] value;
          bit acked;
          reg_transfer(1, reg_weight(2), 32'h1234, value, acked);
          if (acked) begin
            fail("a write under both resets was acknowledged");
          end
        end
        begin
          wait_reg_cycles(1);
          fork
            core_reset(CORE_RESET_NS);
            reg_reset(REG_RESET_NS);
          join
        end
      join
      access_after_core_reset(1);
      check_reset_values();
      reg_check(reg_weight(2));
      run_checked(query);

      // a request held high through rst_reg_n is taken only after it falls
      begin
        longint acks_before;
        @(posedge drive.clk_reg);
        #(REG_SKEW);
        drive.reg_we = 0;
        drive.reg_addr = 8'(REG_STATUS);
        drive.reg_req = 1;
        wait_reg_cycles(1);
        reg_reset(REG_RESET_NS);
        acks_before = acks;
        repeat (30) @(posedge drive.clk_reg);
        if (acks != acks_before) begin
          fail("a request held high through rst_reg_n was taken before it fell");
        end
        #(REG_SKEW);
        drive.reg_req = 0;
        reg_check(REG_STATUS);
      end

      // rst_n in each cycle of a register write, which completes and has no effect
      for (int k = 0; k <= 10; k++) begin
        logic [31:0] value;
        bit acked;
        fork
          reg_transfer(1, reg_weight(1), 32'h5a00 + k, value, acked);
          begin
            wait_reg_cycles(k);
            core_reset(CORE_RESET_NS);
          end
        join
        if (!acked) begin
          fail($sformatf("write with rst_n in its cycle %0d not acknowledged", k));
        end
        reg_check(reg_weight(1));
        reg_check(REG_STATUS);
      end

      // rst_n in each cycle of a START
      memory.latency = 4;
      for (int k = 0; k <= 10; k++) begin
        qe_query tiny = tiny_query($sformatf("start %0d under core reset", k), random.range(1, 20));
        logic [31:0] value;
        bit acked;
        load_query(tiny);
        prepare_start(tiny, EXPECT_EXACT);
        fork
          reg_transfer(1, REG_CONTROL, 32'h1, value, acked);
          begin
            wait_reg_cycles(k);
            core_reset(CORE_RESET_NS);
          end
        join
        if (!acked) begin
          fail($sformatf("START with rst_n in its cycle %0d not acknowledged", k));
        end
        wait_cycles(300);
        reg_check(REG_STATUS);
      end

      // rst_reg_n in each cycle of a START, which is performed once or not at all
      performed = 0;
      for (int k = 0; k <= 10; k++) begin
        qe_query tiny = tiny_query($sformatf("start %0d under register reset", k), random.range(1, 20));
        logic [31:0] value;
        bit acked;
        bit done_before = status_done;
        int code_before = status_end_code;
        longint begin_cycle;
        load_query(tiny);
        prepare_start(tiny, EXPECT_EXACT);
        fork
          reg_transfer(1, REG_CONTROL, 32'h1, value, acked);
          begin
            wait_reg_cycles(k);
            reg_reset(REG_RESET_NS);
          end
        join
        begin_cycle = cycle;
        while (query_active && cycle - begin_cycle < 1500) begin
          @(posedge drive.clk);
        end
        if (beats_taken > 0) begin
          if (query_active) begin
            fail($sformatf("%s did not finish", tiny.name));
            query_active = 0;
          end
          check_query_end(tiny);
          performed++;
        end else begin
          if (acked) begin
            fail($sformatf("%s acknowledged but never performed", tiny.name));
          end
          if (memory.bursts_issued != 0) begin
            fail($sformatf("%s read memory but gave no result", tiny.name));
          end
          query_active = 0;
          expect_mode = EXPECT_NONE;
          status_busy = 0;
          status_done = done_before;
          status_end_code = code_before;
          reg_check(REG_STATUS);
        end
      end
      $display("START under rst_reg_n: performed in %0d of 11 cycles", performed);
      memory.latency = 24;

      // rst_n in each clk_reg cycle of a read, a write and a START
      sweep_cut_transfers();

      // core reset while a result is held
      query = small_query("reset while streaming", 3, 4);
      load_query(query);
      ready_mode = READY_LOW;
      start_query(query, EXPECT_EXACT);
      wait_result_offered();
      wait_cycles(random.range(1, 10));
      core_reset(CORE_RESET_NS);
      ready_mode = READY_RANDOM;
      check_reset_values();
      run_checked(query);

      // core reset in idle after an error
      query = small_query("reset after error", 3, 4);
      load_query(query);
      memory.arm_error(BEAT_DATA, 0, 1, 2'b10);
      start_query(query, EXPECT_ERROR);
      wait_query_end(query_limit(query));
      check_stopped(STATUS_AXI_ERROR);
      wait_cycles(200);
      core_reset(CORE_RESET_NS);
      check_reset_values();
      run_checked(query);

      // resets at random points of a query, the same query checked after each
      for (int i = 0; i < 6; i++) begin
        int which = i % 3;
        query = small_query($sformatf("random reset %0d", i), random.range(1, 4), random.range(2, 5));
        load_query(query);
        start_query(query, EXPECT_EXACT);
        wait_cycles(random.range(1, 600));
        #(clk_period * real'(random.range(0, 99)) / 100.0);
        if (which == 0) begin
          core_reset(CORE_RESET_NS);
        end else if (which == 1) begin
          reg_reset(REG_RESET_NS);
        end else begin
          fork
            core_reset(CORE_RESET_NS);
            reg_reset(REG_RESET_NS);
          join
        end
        if (which == 1) begin
          reg_check(reg_weight(0));
          wait_query_end(query_limit(query));
          check_query_end(query);
        end else begin
          access_after_core_reset(which == 2);
          run_checked(query);
        end
      end
    endtask

    task test_abort();
      qe_query query;
      int taken;
      memory.latency = 64;
      memory.junk = 1;

      // before data arrives
      query = small_query("abort early", 4, 8);
      load_query(query);
      start_query(query, EXPECT_ABORT);
      reg_write(REG_CONTROL, 32'h2);
      wait_query_end(query_limit(query));
      if (beats_taken != 1) begin
        fail($sformatf("abort early: %0d beats", beats_taken));
      end
      check_stopped(STATUS_ABORT);
      run_checked(query);

      // while data arrives
      query = small_query("abort during data", 4, 8);
      load_query(query);
      start_query(query, EXPECT_ABORT);
      wait_data_bursts(2);
      wait_cycles(random.range(0, 5));
      reg_write(REG_CONTROL, 32'h2);
      wait_query_end(query_limit(query));
      check_stopped(STATUS_ABORT);
      run_checked(query);

      // an address still waiting for arready at the abort, taken afterwards and its beats dropped
      query = small_query("abort with an address waiting", 4, 8);
      load_query(query);
      start_query(query, EXPECT_ABORT);
      wait_data_bursts(1);
      memory.arready_percent = 0;
      begin
        longint begin_cycle = cycle;
        while (!sense.axi_arvalid && query_active && cycle - begin_cycle < 20000) begin
          @(posedge drive.clk);
        end
      end
      if (!sense.axi_arvalid) begin
        fail("abort with an address waiting: no read address offered");
      end
      reg_write(REG_CONTROL, 32'h2);
      wait_cycles(100);
      if (!query_active || !sense.axi_arvalid) begin
        fail("abort with an address waiting: the query ended or arvalid fell before arready");
      end
      memory.arready_percent = 100;
      wait_query_end(query_limit(query));
      check_stopped(STATUS_ABORT);
      run_checked(query);

      // after the last data arrived, with the results held
      query = small_query("abort after data", 3, 3);
      load_query(query);
      ready_mode = READY_LOW;
      start_query(query, EXPECT_ABORT);
      begin
        longint begin_cycle = cycle;
        while ((memory.reads.size() < query.expected_reads.size() || memory.outstanding() != 0) && cycle - begin_cycle < 50000) begin
          @(posedge drive.clk);
        end
      end
      reg_write(REG_CONTROL, 32'h2);
      ready_mode = READY_RANDOM;
      wait_query_end(query_limit(query));
      if (beats_taken > 2) begin
        fail($sformatf("abort after data: %0d beats", beats_taken));
      end
      check_stopped(STATUS_ABORT);
      run_checked(query);

      // while streaming: the offered beat stays, then the abort beat
      do begin
        query = small_query("abort while streaming", 4, 4);
      end while (query.result_beats.size() < 4);
      load_query(query);
      ready_mode = READY_RANDOM;
      start_query(query, EXPECT_ABORT);
      while (beats_taken < 2) begin
        @(posedge drive.clk);
      end
      ready_mode = READY_LOW;
      wait_result_offered();
      wait_cycles(2);
      taken = beats_taken;
      reg_write(REG_CONTROL, 32'h2);
      wait_cycles(20);
      ready_mode = READY_HIGH;
      wait_query_end(query_limit(query));
      if (beats_taken != taken + 2) begin
        fail($sformatf("abort while streaming: %0d beats after the abort, expected the held one and the abort beat", beats_taken - taken));
      end
      check_stopped(STATUS_ABORT);
      run_checked(query);

      // when the offered beat is the last one the query completes
      query = tiny_query("abort on the last beat", 1);
      if (query.result_beats.size() != 1) begin
        fail("tiny query has more than one result");
      end
      load_query(query);
      ready_mode = READY_LOW;
      start_query(query, EXPECT_EXACT);
      wait_result_offered();
      reg_write(REG_CONTROL, 32'h2);
      wait_cycles(10);
      ready_mode = READY_HIGH;
      wait_query_end(query_limit(query));
      check_query_end(query);

      // abort while idle does nothing
      reg_write(REG_CONTROL, 32'h2);
      reg_check(REG_STATUS);

      // AXI errors on a data burst, a header burst and a list header
      for (int i = 0; i < 7; i++) begin
        int kind = i < 3 ? BEAT_DATA : i < 6 ? BEAT_BLOCK_HEADER : BEAT_LIST_HEADER;
        int burst = kind == BEAT_DATA ? 1 : kind == BEAT_BLOCK_HEADER ? random.range(0, 1) : 1;
        query = new_query($sformatf("error %0d", i), 3, 1000, 20000, 10);
        for (int w = 0; w < 10; w++) begin
          builder.add_random_window(query, 100 + 3 * w, 90, 4, 128);
        end
        builder.finish(query, 100);
        load_query(query);
        memory.arm_error(kind, burst, i % 3, i % 2 == 0 ? 2'b10 : 2'b11);
        ready_mode = READY_RANDOM;

        // addresses often wait for arready, so an error meets one still offered
        memory.arready_percent = i % 2 == 0 ? 10 : 100;
        start_query(query, EXPECT_ERROR);
        wait_query_end(query_limit(query));
        memory.arready_percent = 100;
        if (memory.inject_kind != BEAT_OUTSIDE) begin
          fail($sformatf("%s: no burst of kind %0d number %0d to fail", query.name, kind, burst));
          memory.inject_kind = BEAT_OUTSIDE;
        end
        check_stopped(STATUS_AXI_ERROR);
        run_checked(query);
      end

      // an error on each of the first six beats of an eight-term query, whose list
      // header reads go out one a cycle, so the error meets reads still to be sent;
      // the queries share their weights and tables to save register writes
      memory.latency = 1;
      memory.gap_percent = 0;
      memory.arready_percent = 100;
      ready_mode = READY_HIGH;
      query = new_query("error weights", 8, 1000, 20000, 10);
      for (int k = 0; k < 6; k++) begin
        qe_query weights = query;
        query = new($sformatf("error on beat %0d", k));
        foreach (weights.terms[t]) begin
          qe_term term = query.add_term();
          term.weight = weights.terms[t].weight;
          term.norm_k = weights.terms[t].norm_k;
        end
        for (int w = 0; w < 4; w++) begin
          builder.add_random_window(query, 400 + 2 * w, 80, 2, 64);
        end
        builder.finish(query, 20);
        load_query(query);
        memory.inject_beat = k;
        memory.inject_response = 2'b10;
        start_query(query, EXPECT_ERROR);
        wait_query_end(query_limit(query));
        if (memory.inject_beat >= 0) begin
          fail($sformatf("%s: the query ended before beat %0d", query.name, k));
          memory.inject_beat = -1;
        end
        check_stopped(STATUS_AXI_ERROR);
        run_checked(query);
      end
    endtask

    task test_stream();
      qe_query query;
      logic [31:0] weight;

      // writes while the stream is held
      do begin
        query = small_query("held stream", 4, 5);
      end while (query.result_beats.size() < 8);
      load_query(query);
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      start_query(query, EXPECT_EXACT);
      while (beats_taken < 3) begin
        @(posedge drive.clk);
      end
      ready_mode = READY_LOW;
      wait_result_offered();
      reg_write(REG_CONTROL, 32'h1);
      reg_check(REG_STATUS);
      reg_write(REG_STATUS, 32'h4);
      reg_check(REG_STATUS);
      weight = shadow[reg_weight(0)];
      reg_write(reg_weight(0), ~weight);
      reg_check(reg_weight(0));
      reg_check(REG_STATUS);
      reg_write(REG_STATUS, 32'h4);
      reg_write(REG_TERMS, shadow[REG_TERMS] ^ 32'h5);
      reg_write(reg_list_low(1), shadow[reg_list_low(1)] ^ 32'h100);
      reg_write(reg_list_high(2), shadow[reg_list_high(2)] ^ 32'h1);
      reg_write(reg_norm(3, 5), shadow[reg_norm(3, 5)] ^ 32'h8);
      reg_check(REG_TERMS);
      reg_check(reg_list_low(1));
      reg_check(reg_list_high(2));
      reg_check(reg_norm(3, 5));
      reg_check(REG_STATUS);
      reg_write(REG_STATUS, 32'h3);
      reg_check(REG_STATUS);
      reg_write(REG_STATUS, 32'h4);
      reg_check(REG_STATUS);
      wait_cycles(50);
      ready_mode = READY_RANDOM;
      wait_query_end(query_limit(query));
      check_query_end(query);
      run_checked(query);

      // contributions that all truncate to zero, windows kept by raised maxima
      query = new_query("zero contributions", 3, 1, 1, 10);
      for (int w = 0; w < 4; w++) begin
        builder.add_random_window(query, 10 + w, 100, 2, 128);
      end
      builder.finish(query, 100);
      run_checked(query);

      // the same with true maxima, so every window is skipped
      query = builder.prefix(query, 1048575, 0);
      run_checked(query);

      // every list empty
      query = new_query("empty lists", 2, 1000, 2000, 0);
      builder.finish(query, 0);
      run_checked(query);

      // res_ready random and held low for stretches
      for (int m = 0; m < 3; m++) begin
        query = small_query($sformatf("ready stretches %0d", m), random.range(1, 8), 4);
        load_query(query);
        start_query(query, EXPECT_EXACT);
        while (query_active) begin
          ready_mode = random.chance(40) ? READY_LOW : READY_RANDOM;
          ready_percent = random.range(10, 90);
          wait_cycles(random.range(1, 60));
        end
        check_query_end(query);
      end
      ready_mode = READY_HIGH;
    endtask

    task measure_skip(int terms, int fewer, int more);
      qe_query short_query = skip_query($sformatf("skip %0d terms, %0d windows", terms, fewer), terms, fewer);
      qe_query long_query = skip_query($sformatf("skip %0d terms, %0d windows", terms, more), terms, more);
      longint short_cycles;
      longint long_cycles;
      longint measured;
      longint stated = long_query.stated_cycles - short_query.stated_cycles;
      if (long_query.windows_skipped != more || short_query.windows_skipped != fewer) begin
        fail($sformatf("skip query of %0d terms: the model skips %0d and %0d windows", terms, short_query.windows_skipped, long_query.windows_skipped));
      end
      run_query(short_query, short_cycles);
      run_query(long_query, long_cycles);
      measured = long_cycles - short_cycles;
      $display("skip %0d terms: %0d cycles for %0d more skipped windows, %0d stated", terms, measured, more - fewer, stated);
      $display("RATE skip %0d terms: measured %0d stated %0d", terms, measured, stated);
      release_image(short_query);
      release_image(long_query);
    endtask

    // Skipped windows with a random count of blocks a term, drawn from low to high.
    // Each draw runs the query with skips and with twice as many, and prints the
    // difference against the stated cost on a RATE line, which the skip-rate
    // check holds to 1.1 times the stated cost. The window count is set
    // for about 160 stated cycles, so that a few cycles of fill and drain stay
    // below 2% of the figure. Each case draws from its own seed, so its figure
    // does not move when other cases change.
    task measure_skip_rate(int terms, int low, int high);
      real cost = 0.0;
      int skips;
      real worst = 0.0;
      random = new(longint'(seed) * 1000 + 100 * terms + high);
      builder.random = random;
      for (int b = low; b <= high; b++) begin
        cost += real'(b > 2 ? (b + 1) / 2 : 1);
      end
      cost = real'(terms) * cost / real'(high - low + 1);
      skips = int'(160.0 / cost + 0.5);
      for (int draw = 0; draw < 3; draw++) begin
        int blocks[$];
        string name = $sformatf("skip rate %0d terms, %0d to %0d blocks, draw %0d", terms, low, high, draw);
        qe_query short_query;
        qe_query long_query;
        longint short_cycles;
        longint long_cycles;
        longint measured;
        longint stated;
        real ratio;
        for (int i = 0; i < 2 * skips; i++) begin
          int total;
          do begin
            total = 0;
            for (int t = 0; t < terms; t++) begin
              blocks[i * terms + t] = random.range(low, high);
              total += blocks[i * terms + t];
            end
          end while (total == 0);
        end
        long_query = rate_query(name, terms, blocks, 2 * skips);
        short_query = builder.drop_windows(long_query, 10002 + skips, 10001 + 2 * skips);
        if (short_query.windows_skipped != skips) begin
          fail($sformatf("%s: the shorter query skips %0d windows", name, short_query.windows_skipped));
        end
        run_query(short_query, short_cycles);
        run_query(long_query, long_cycles);
        measured = long_cycles - short_cycles;
        stated = long_query.stated_cycles - short_query.stated_cycles;
        ratio = real'(measured) / real'(stated);
        if (ratio > worst) begin
          worst = ratio;
        end
        $display("%s: %0d cycles for %0d more skipped windows, %0d stated, %0.2f", name, measured, skips, stated, ratio);
        $display("RATE %s: measured %0d stated %0d", name, measured, stated);
        release_image(short_query);
        release_image(long_query);
      end
      $display("SKIP RATE %0d terms, %0d to %0d blocks a term: worst %0.2f of the stated cost", terms, low, high, worst);
    endtask

    task test_skiprate();
      memory.latency = 60;

      // fixed block patterns of 1, 2 and 8 terms
      measure_skip(1, 300, 600);
      measure_skip(2, 120, 240);
      measure_skip(8, 40, 80);

      // sparse windows, at most two blocks a term
      for (int terms = 8; terms >= 1; terms--) begin
        measure_skip_rate(terms, 0, 2);
      end

      // dense windows
      for (int terms = 8; terms >= 3; terms--) begin
        measure_skip_rate(terms, 0, 4);
      end
      measure_skip_rate(2, 0, 8);
      measure_skip_rate(1, 1, 16);
    endtask

    // skipped windows far apart, the same query with skips and twice as many
    task measure_skip_far(int terms, int skips, int distance);
      string name = $sformatf("skip far, %0d terms, %0d windows apart", terms, distance);
      qe_query long_query = far_query(name, terms, 2 * skips, distance);
      qe_query short_query = builder.drop_windows(long_query, 'h101 + (skips + 1) * distance, 'h101 + 2 * skips * distance);
      longint short_cycles;
      longint long_cycles;
      longint measured;
      longint stated;
      if (long_query.windows_skipped != 2 * skips || short_query.windows_skipped != skips
          || long_query.windows_scored != 3 || short_query.windows_scored != 3) begin
        fail($sformatf("%s: the model skips %0d and %0d windows and scores %0d and %0d", name, short_query.windows_skipped,
                       long_query.windows_skipped, short_query.windows_scored, long_query.windows_scored));
      end

      run_query(short_query, short_cycles);
      run_query(long_query, long_cycles);
      measured = long_cycles - short_cycles;
      stated = long_query.stated_cycles - short_query.stated_cycles;
      $display("SKIP FAR %0d terms, %0d windows apart: %0d cycles for %0d more skipped windows, %0d stated, %0.2f",
               terms, distance, measured, skips, stated, real'(measured) / real'(stated));
      if (10 * measured > 11 * stated) begin
        fail($sformatf("%s: %0d skipped windows take %0d cycles, stated %0d (%0.2f, limit 1.1)",
                       name, skips, measured, stated, real'(measured) / real'(stated)));
      end
      release_image(short_query);
      release_image(long_query);
    endtask

    // 320 stated cycles a case, at distances below, at and beyond one octet of windows
    task test_skipfar();
      int distances[6] = '{1, 7, 8, 9, 64, 1000};
      memory.latency = 60;
      foreach (distances[d]) begin
        measure_skip_far(1, 320, distances[d]);
        measure_skip_far(2, 160, distances[d]);
        measure_skip_far(4, 80, distances[d]);
      end
    endtask

    task test_skip();
      qe_query query;
      qe_query raised;
      int window;
      memory.latency = 60;

      // warm-up of a fresh query, scores rising with docID so every document is a candidate
      begin
        int docs[$];
        longint cycles;
        longint limit;
        query = plain_query("warm-up", 1, 30000);
        for (int i = 0; i < 128; i++) begin
          docs.push_back(i);
        end
        query.terms[0].blocks.push_back(flat_block(5, docs, 8, 0, 0));
        foreach (query.terms[0].blocks[0].tf_field[p]) begin
          query.terms[0].blocks[0].tf_field[p] = p;
        end
        builder.finish(query, 0);
        memory.latency = 8;
        run_query(query, cycles);

        // three reads at the memory latency, 16 groups, the scan bound, 16 results and 150 of pipeline
        limit = 3 * (memory.latency + 1) + 16 + query.windows[0].scan_bound + 16 + 150;
        $display("warm-up: %0d cycles, limit %0d with a scan bound of %0d", cycles, limit, query.windows[0].scan_bound);
        if (cycles > limit) begin
          fail($sformatf("warm-up takes %0d cycles, limit %0d", cycles, limit));
        end
        memory.latency = 60;
      end

      // dense windows, eight terms: 2, 13, 16 and 32 blocks; 32 fills a term's share
      query = plain_query("dense 8 terms", 8, 4000);
      window = 7;
      add_shared_window(query, window, 20, 4, 15, 0);
      add_spread_window(query, window + 1, 16, 1, 0, 1);
      foreach (query.terms[t]) begin
        int blocks = t == 0 ? 2 : t == 1 ? 13 : t == 2 ? 16 : t == 3 ? 32 : 1;
        add_term_blocks(query.terms[t], window + 2, blocks, 96, 1, 0, 1);
      end
      add_spread_window(query, window + 3, 16, 1, 0, 1);
      foreach (query.terms[t]) begin
        int blocks = t == 1 ? 13 : t == 2 ? 16 : 1;
        add_term_blocks(query.terms[t], window + 4, blocks, 128, 8, 255, 0);
      end
      builder.finish(query, 0);
      if (!query.windows[2].saturated || !query.windows[2].survived || query.windows[3].survived) begin
        fail("dense 8 terms: the model does not survive the saturated window");
      end
      run_checked(query);

      // one term: 32 blocks kept, 13 and 2 skipped
      query = plain_query("dense 1 term", 1, 10000);
      add_shared_window(query, 40, 20, 4, 15, 0);
      add_shared_window(query, 41, 16, 1, 0, 1);
      add_term_blocks(query.terms[0], 42, 32, 128, 8, 255, 0);
      add_term_blocks(query.terms[0], 43, 13, 100, 1, 0, 1);
      add_term_blocks(query.terms[0], 44, 2, 100, 1, 0, 1);
      add_term_blocks(query.terms[0], 45, 16, 128, 8, 255, 0);
      builder.finish(query, 0);
      run_checked(query);

      // two terms: 16 and 32 blocks in one window, 32 skipped in another
      query = plain_query("dense 2 terms", 2, 10000);
      add_shared_window(query, 70, 20, 4, 15, 0);
      add_shared_window(query, 71, 16, 1, 0, 1);
      add_term_blocks(query.terms[0], 72, 16, 128, 8, 255, 0);
      add_term_blocks(query.terms[1], 72, 32, 128, 8, 255, 0);
      add_term_blocks(query.terms[0], 73, 32, 64, 1, 0, 1);
      add_term_blocks(query.terms[1], 73, 1, 64, 1, 0, 1);
      builder.finish(query, 0);
      run_checked(query);

      // maxima above the true ones leave the results as they are
      query = new_query("true maxima", 4, 1000, 20000, 10);
      for (int w = 0; w < 10; w++) begin
        builder.add_random_window(query, 300 + w, 80, 3, 128);
      end
      builder.finish(query, 0);
      raised = builder.prefix(query, 1048575, 70);
      raised.name = "raised maxima";
      if (!same_results(raised, query)) begin
        fail("the model's results change with raised maxima");
      end
      run_checked(query);
      run_checked(raised);

      // one block a window, window 0 sets a threshold above every later bound, and
      // the last window's bound equals it
      query = plain_query("threshold from window 0", 2, 10000);
      add_shared_window(query, 0, 20, 4, 15, 0);
      for (int w = 1; w <= 20; w++) begin
        add_spread_window(query, w, 12, 1, 0, 1);
      end
      add_spread_window(query, 21, 3, 4, 15, 0);
      builder.finish(query, 0);
      if (query.windows_scored != 2 || query.windows[21].bound != query.windows[21].threshold) begin
        fail("threshold from window 0: the model does not keep windows 0 and 1 alone");
      end
      run_checked(query);

      // far steps from headers 0, 2, 5, 9 and 11, then 3, 5, 9 and 11, and 0, 2 and 5 of two terms
      query = octet_query("octet plus 17, from header 0", 1, '{1, 1, 1, 3, 1, 3, 2, 1, 3});
      run_checked(query);
      release_image(query);
      query = octet_query("octet plus 17, from header 3", 1, '{2, 2, 2, 1, 3, 2, 1, 3});
      run_checked(query);
      release_image(query);
      query = octet_query("octet plus 17, two terms", 2, '{1, 1, 1, 3, 2});
      run_checked(query);
      release_image(query);
    endtask

    task run_pattern(string name, int fill, int count, int last);
      qe_query query = pattern_query(name, fill, count, last);
      run_checked(query);
      release_image(query);
    endtask

    task test_limits();
      qe_query query;
      int docs[$];
      int powers[3] = '{random.range(1, 6), random.range(7, 11), random.range(12, 15)};
      memory.latency = 16;
      memory.junk = 1;
      ready_mode = READY_RANDOM;
      ready_percent = 80;

      // widths and counts at their limits, windows at both ends, lists above 4 GB
      builder.leading_delta_percent = 0;
      query = new_query("widths", 4, 2000, 60000, 10);
      for (int i = 0; i < 128; i++) begin
        docs.push_back(100 + i);
      end
      query.terms[0].blocks.push_back(builder.make_block(0, docs, 1, 0, 1, 1));
      query.terms[1].blocks.push_back(builder.make_block(0, '{5, 3000}, 8, 255, 255, 1));
      query.terms[2].blocks.push_back(builder.make_block(0, '{4095}, 8, 0, 255, 1));
      builder.pick(0, WINDOW_DOCS, 128, docs);
      query.terms[3].blocks.push_back(builder.make_block(0, docs, 3, 0, 7, 12));
      query.terms[3].blocks[0].delta_field = random.range(12, 15);
      query.terms[0].blocks.push_back(builder.make_block(1, '{0}, 1, 1, 1, 1));
      builder.pick(0, WINDOW_DOCS, 128, docs);
      query.terms[1].blocks.push_back(builder.make_block(1, docs, 8, 0, 255, 12));
      builder.add_random_window(query, 1048574, 80, 2, 128);
      builder.add_random_window(query, 1048575, 80, 2, 128);
      builder.leading_delta_percent = 15;
      builder.move_high();
      builder.finish(query, 0);
      run_checked(query);

      // every contribution 65534: scores and bounds saturate and the threshold reaches the top
      query = new_query("saturation at the top", 8, 65535, 65535, 100);
      add_shared_window(query, 500, 20, 2, 3, 0);
      add_spread_window(query, 501, 30, 2, 1, 0);
      add_shared_window(query, 502, 10, 2, 0, 0);
      add_spread_window(query, 503, 10, 2, 2, 0);
      builder.finish(query, 0);
      if (query.windows_scored != 2) begin
        fail("saturation at the top: the model does not skip the saturated bounds");
      end
      run_checked(query);

      // a bound of 79998 saturates to 65535 and survives a threshold of 39999
      query = new_query("bound saturation", 2, 40000, 40000, 100);
      add_spread_window(query, 600, 20, 2, 0, 0);
      add_spread_window(query, 601, 4, 2, 0, 0);
      add_shared_window(query, 602, 4, 2, 0, 0);
      builder.finish(query, 0);
      if (query.windows_scored != 3) begin
        fail("bound saturation: the model skips the saturated window");
      end
      run_checked(query);

      // equal scores, lower docID first
      query = plain_query("ties", 1, 30000);
      add_shared_window(query, 900, 40, 4, 15, 0);
      add_shared_window(query, 901, 40, 4, 15, 0);
      add_shared_window(query, 902, 6, 8, 255, 0);
      builder.finish(query, 0);
      run_checked(query);
      query = plain_query("ties of two terms", 2, 20000);
      add_shared_window(query, 910, 12, 4, 15, 0);
      add_spread_window(query, 911, 30, 8, 255, 0);
      add_shared_window(query, 912, 30, 4, 15, 0);
      builder.finish(query, 0);
      run_checked(query);

      // scores one apart across a power of two, at the bottom and at the top
      for (int i = 0; i < 3; i++) begin
        int power = random.range(7, 15);
        query = near_tie_query($sformatf("near ties at %0d", 1 << power), (1 << power) - 64, 64, 40, 88);
        run_checked(query);
        release_image(query);
      end
      query = near_tie_query("near ties at zero", 0, 20, 0, 40);
      run_checked(query);
      release_image(query);
      query = near_tie_query("near ties at the top", 65535 - 127, 100, 80, 127);
      run_checked(query);
      release_image(query);

      // the last candidate against a list of equal scores, at 2^b and 2^b - 1
      foreach (powers[i]) begin
        int high = 1 << powers[i];
        int low = high - 1;
        run_pattern($sformatf("one above a full list at %0d", high), high, 16, high + 1);
        run_pattern($sformatf("one above a full list at %0d", low), low, 16, high);
        run_pattern($sformatf("tie with an open list at %0d", high), high, 15, high);
        run_pattern($sformatf("tie with an open list at %0d", low), low, 15, low);
        run_pattern($sformatf("tie with the threshold at %0d", high), high, 16, high);
      end

      // saturation limit of every term count
      for (int terms = 1; terms <= 8; terms++) begin
        query = saturation_query($sformatf("saturation of %0d terms", terms), terms);
        run_checked(query);
        release_image(query);
      end

      // bank conflicts: a group in one bank, four updates a word, repeated documents
      query = new_query("bank conflicts", 4, 2000, 20000, 10);
      builder.add_term_window(query.terms[0], 1200, 2, 64, 128, DOCS_ONE_BANK);
      docs.delete();
      for (int i = 0; i < 128; i++) begin
        docs.push_back(1024 + 3 + 8 * i);
      end
      query.terms[1].blocks.push_back(builder.make_block(1200, docs, 5, 0, 31, 1));
      query.terms[2].blocks.push_back(builder.make_block(1200, docs, 6, 0, 63, 1));
      docs.delete();
      for (int i = 0; i < 96; i++) begin
        docs.push_back(2000 + i / 3);
      end
      query.terms[3].blocks.push_back(builder.make_block(1200, docs, 8, 0, 255, 1));
      builder.add_term_window(query.terms[0], 1201, 3, 100, 128, DOCS_DENSE);
      builder.add_term_window(query.terms[1], 1201, 1, 100, 128, DOCS_WRAP);
      builder.add_term_window(query.terms[2], 1201, 2, 100, 128, DOCS_ONE_BANK);
      builder.finish(query, 30);
      run_checked(query);

      // one term, eight terms with empty lists, only the last term
      query = new_query("one term", 1, 1000, 65535, 10);
      for (int w = 0; w < 5; w++) begin
        builder.add_random_window(query, 2000 + w, 100, 3, 128);
      end
      builder.finish(query, 20);
      run_checked(query);
      query = new_query("eight terms, three empty", 8, 1000, 8000, 10);
      for (int w = 0; w < 4; w++) begin
        builder.add_random_window(query, 2100 + 2 * w, 80, 2, 128);
      end
      query.terms[1].blocks.delete();
      query.terms[4].blocks.delete();
      query.terms[6].blocks.delete();
      builder.finish(query, 20);
      run_checked(query);
      query = new_query("only the last of eight", 8, 1000, 8000, 10);
      builder.add_term_window(query.terms[7], 2200, 2, 40, 128, DOCS_SPREAD);
      builder.add_term_window(query.terms[7], 2201, 1, 40, 128, DOCS_GROUPED);
      builder.finish(query, 0);
      run_checked(query);

      // weight zero, a table of zeros and a weight at the top
      query = new_query("zero weight and table", 3, 1000, 30000, 0);
      query.terms[0].weight = 0;
      foreach (query.terms[1].norm_k[n]) begin
        query.terms[1].norm_k[n] = 0;
      end
      query.terms[2].weight = 65535;
      for (int w = 0; w < 4; w++) begin
        builder.add_random_window(query, 2300 + w, 100, 2, 128);
      end
      builder.finish(query, 10);
      run_checked(query);

      // throughput of surviving windows made of many small blocks
      memory.latency = 64;
      memory.junk = 0;
      ready_mode = READY_HIGH;
      measure_small_blocks(1, 32, 1);
      measure_small_blocks(1, 32, 8);
      measure_small_blocks(1, 64, 1);
      measure_small_blocks(4, 8, 8);

      // one-posting blocks up to the saturation limit
      measure_small_blocks(8, 12, 1, 1);
      measure_small_blocks(8, 8, 1, 1);
      measure_small_blocks(1, 124, 1, 1);
    endtask

    // Window 3000 fills the list and 3001 raises the threshold. The next twelve
    // windows hold blocks of postings one to a group of eight neighbours, so no
    // group meets a bank twice. Their postings stay far below the threshold and
    // their maxima are raised to 65535, so they survive and never insert, and each
    // scans in 128 cycles. Eight of them are measured, as the query less the same
    // query without its last eight. With spread set, blocks shorter than a group
    // start in successive banks, else in bank 0.
    task measure_small_blocks(int terms, int blocks, int postings, bit spread = 0);
      string name = $sformatf("small blocks, %0d terms of %0d blocks of %0d", terms, blocks, postings);
      qe_query long_query = plain_query(name, terms, terms > 2 ? 4000 : 10000);
      qe_query short_query;
      longint long_cycles;
      longint short_cycles;
      longint measured;
      longint stated;
      add_shared_window(long_query, 3000, 20, 4, 15, 0);
      add_shared_window(long_query, 3001, 16, 8, 255, 0);
      for (int w = 3002; w < 3014; w++) begin
        foreach (long_query.terms[t]) begin
          int low = t * WINDOW_DOCS / terms / 8;
          int slice = WINDOW_DOCS / terms / 8 / blocks;
          for (int b = 0; b < blocks; b++) begin
            int neighbours = low + b * slice + random.range(0, slice - 1);
            int bank = spread ? (t * blocks + b) % (9 - postings) : 0;
            int docs[$];
            for (int j = 0; j < postings; j++) begin
              docs.push_back(8 * neighbours + bank + j);
            end
            long_query.terms[t].blocks.push_back(flat_block(w, docs, 1, 0, 1));
          end
        end
      end
      builder.finish(long_query, 0);
      foreach (long_query.terms[t]) begin
        foreach (long_query.terms[t].blocks[b]) begin
          if (long_query.terms[t].blocks[b].window >= 3002) begin
            long_query.terms[t].blocks[b].maximum = SCORE_MAX;
          end
        end
      end
      builder.settle(long_query);
      short_query = builder.drop_windows(long_query, 3006, 3013);
      if (long_query.windows_scored != 14 || short_query.windows_scored != 6) begin
        fail($sformatf("%s: the model scores %0d and %0d windows", name, long_query.windows_scored, short_query.windows_scored));
      end

      run_query(short_query, short_cycles);
      run_query(long_query, long_cycles);
      measured = long_cycles - short_cycles;
      stated = long_query.stated_cycles - short_query.stated_cycles;
      $display("SMALL BLOCKS %0d terms of %0d blocks of %0d postings: %0d cycles for 8 windows, %0d stated, %0.3f",
               terms, blocks, postings, measured, stated, real'(stated) / real'(measured));
      if (100 * stated < 95 * measured) begin
        fail($sformatf("%s: 8 surviving windows take %0d cycles, stated %0d (%0.3f, goal 0.95)",
                       name, measured, stated, real'(stated) / real'(measured)));
      end
      release_image(short_query);
      release_image(long_query);
    endtask

    // generators of a run of the given seed
    function void reseed(int run_seed);
      random = new(longint'(run_seed) * 1000 + longint'(test_name.len()) * 7 + longint'(test_name[0]));
      bus_random = new(longint'(run_seed) * 31 + 5);
      ready_random = new(longint'(run_seed) * 17 + 9);
      memory.random = new(longint'(run_seed) * 13 + 3);
      builder.random = random;
    endfunction

    // the queries of two seeds, this run's and the next
    task test_random();
      memory.junk = 1;
      for (int m = 0; m < 28; m++) begin
        qe_query query;
        if (m == 14) begin
          reseed(seed + 1);
        end
        query = random_query($sformatf("random %0d of seed %0d", m % 14, m < 14 ? seed : seed + 1));
        memory.latency = random.range(1, 64);
        memory.arready_percent = random.chance(50) ? 100 : random.range(30, 99);
        memory.gap_percent = random.chance(50) ? 0 : random.range(1, 40);
        ready_mode = random.chance(30) ? READY_HIGH : READY_RANDOM;
        ready_percent = random.range(20, 95);
        junk_registers = random.chance(50);
        run_checked(query);
        if (random.chance(25)) begin
          run_checked(query);
        end
        release_image(query);
      end
    endtask

    task test_regs();
      qe_query query;

      // reset values
      for (int a = 0; a < 256; a++) begin
        reg_check(a);
      end

      // every query register written and read back
      for (int a = 0; a < 256; a++) begin
        if (query_register_mask(a) != 0) begin
          reg_write(a, random.word());
          reg_check(a);
        end
      end

      // unmapped and read-only addresses ignore writes, and nothing else moves
      for (int a = 0; a < 256; a++) begin
        if (query_register_mask(a) == 0 && a != REG_CONTROL && a != REG_STATUS) begin
          reg_write(a, random.word());
          reg_check(a);
        end
      end
      for (int a = 0; a < 256; a++) begin
        if (query_register_mask(a) != 0) begin
          reg_check(a);
        end
      end

      // status bits other than REFUSED, ABORT and no command while idle
      reg_write(REG_STATUS, 32'hffff_fffb);
      reg_check(REG_STATUS);
      reg_write(REG_CONTROL, 32'h2);
      reg_check(REG_STATUS);
      reg_write(REG_CONTROL, 32'hffff_fffc);
      reg_check(REG_STATUS);
      reg_check(REG_CONTROL);

      // a query loaded and started from idle after a reset
      wait_cycles(200);
      core_reset(CORE_RESET_NS);
      wait_reg_cycles(2);
      query = small_query("after reset", 3, 4);
      run_checked(query);

      // START with ABORT while idle: START wins
      start_query(query, EXPECT_EXACT, 32'h3);
      wait_query_end(query_limit(query));
      check_query_end(query);

      // START with ABORT while busy: ABORT wins and START is refused
      ready_mode = READY_LOW;
      start_query(query, EXPECT_ABORT);
      wait_data_bursts(1);
      reg_write(REG_CONTROL, 32'h3);
      ready_mode = READY_RANDOM;
      wait_query_end(query_limit(query));
      check_stopped(STATUS_ABORT);

      // START while busy is refused, and REFUSED clears while busy
      ready_mode = READY_LOW;
      start_query(query, EXPECT_EXACT);
      wait_result_offered();
      reg_write(REG_CONTROL, 32'h1);
      reg_check(REG_STATUS);
      reg_check(REG_WINDOWS_SCORED);
      reg_write(REG_STATUS, 32'h4);
      reg_check(REG_STATUS);
      ready_mode = READY_HIGH;
      wait_query_end(query_limit(query));
      check_query_end(query);

      // counters restart at START
      query = small_query("fewer windows", 1, 1);
      run_checked(query);

      // a query loaded and started from idle after an error
      query = small_query("error before idle", 2, 4);
      load_query(query);
      memory.arm_error(BEAT_LIST_HEADER, 0, 0, 2'b10);
      start_query(query, EXPECT_ERROR);
      wait_query_end(query_limit(query));
      check_stopped(STATUS_AXI_ERROR);
      wait_cycles(1000);
      query = small_query("after error", 3, 4);
      run_checked(query);

      // bus traffic through core resets
      for (int i = 0; i < 3; i++) begin
        wait_cycles(random.range(5, 50));
        #(clk_period * real'(random.range(0, 99)) / 100.0);
        core_reset(CORE_RESET_NS);
        check_reset_values();
      end
    endtask

    task run();
      fork
        memory.run();
        watch_time();
        watch_reset();
        watch_bus();
        watch_results();
        watch_register_port();
        watch_abort();
        watch_core_copy();
        watch_reset_copy();
      join_none

      // first reset of both domains
      drive.rst_n = 1;
      drive.rst_reg_n = 1;
      #(0.2);
      drive.rst_n = 0;
      drive.rst_reg_n = 0;
      core_reset_bench();
      #(30.0);
      drive.rst_n = 1;
      drive.rst_reg_n = 1;
      reset_free_since = $realtime;
      wait_cycles(4);

      case (test_name)
        "peak": test_peak();
        "load": test_load();
        "idle": test_idle();
        "quarter": test_quarter();
        "resets": test_resets();
        "abort": test_abort();
        "stream": test_stream();
        "skip": test_skip();
        // the bench allows twelve runs, so the far-skip cases run with the skip rate
        "skiprate": begin
          test_skiprate();
          test_skipfar();
        end
        "skipfar": test_skipfar();
        "limits": test_limits();
        "random": test_random();
        "regs": test_regs();
        default: fail({"unknown test ", test_name});
      endcase

      wait_cycles(20);
      $display("%s: %0d queries checked, %0d register acknowledges, %0d bus beats checked, %0d cycles",
               test_name, queries_checked, acks, bus_beats, cycle);
      finish_run();
    endtask
  endclass

endpackage
