`timescale 1ns/1ps

package qe_axi_memory_pkg;

  import qe_model_pkg::*;

  typedef struct {
    longint unsigned beat;
    int length;
    longint ready;
    int error_beat;
  } qe_burst_t;

  class qe_axi_memory;
    virtual qe_drive_if drive;
    virtual qe_sense_if sense;

    // settings
    real skew = 0.1;
    int latency = 8;
    int arready_percent = 100;
    int gap_percent = 0;
    bit junk = 0;
    int inject_kind = BEAT_OUTSIDE;
    int inject_burst = 0;
    int inject_position = 0;
    logic [1:0] inject_response = 2'b10;
    int inject_beat = -1;
    qe_random random;

    // current query
    qe_query query = null;
    int reads [longint unsigned];
    int kind_bursts [4];
    int bursts_issued = 0;

    qe_burst_t bursts[$];
    int beat_index = 0;
    longint cycle = 0;
    bit address_held = 0;
    bit offering = 0;
    logic [39:0] held_address = '0;
    logic [7:0] held_length = '0;
    int beats_accepted = 0;

    // after an error beat or an ABORT: no new address, and rready high for every beat
    longint quiet_from = -1;
    longint quiet_base = 0;
    string quiet_cause = "";
    bit address_failed = 0;
    bit ready_failed = 0;

    function new(virtual qe_drive_if drive_port, virtual qe_sense_if sense_port, longint unsigned seed);
      drive = drive_port;
      sense = sense_port;
      random = new(seed);
      foreach (kind_bursts[k]) begin
        kind_bursts[k] = 0;
      end
    endfunction

    function void fail(string message);
      bench_fail($sformatf("%0.3f ns axi: %s", $realtime, message));
    endfunction

    function void begin_query(qe_query next);
      query = next;
      reads.delete();
      foreach (kind_bursts[k]) begin
        kind_bursts[k] = 0;
      end
      bursts_issued = 0;
      beats_accepted = 0;
      quiet_from = -1;
    endfunction

    function void quiet_after(longint from, string cause);
      if (quiet_from < 0 || from < quiet_from) begin
        quiet_from = from;
        quiet_base = from - 1;
        quiet_cause = cause;
        address_failed = 0;
        ready_failed = 0;
      end
    endfunction

    function bit quiet();
      return quiet_from >= 0 && cycle >= quiet_from;
    endfunction

    function void arm_error(int kind, int burst, int position, logic [1:0] response);
      inject_kind = kind;
      inject_burst = burst;
      inject_position = position;
      inject_response = response;
    endfunction

    function int outstanding();
      return bursts.size();
    endfunction

    // Compare the beats read in the query with the model. A query that ran to its end
    // reads every beat of the model once, one cut short reads no beat twice.
    function void check_reads(bit complete);
      if (query == null) begin
        return;
      end
      foreach (reads[beat]) begin
        if (!query.expected_reads.exists(beat)) begin
          fail($sformatf("%s: beat %h read, the model reads it only for a skipped window or never", query.name, beat << 5));
          return;
        end
        if (reads[beat] > 1) begin
          fail($sformatf("%s: beat %h read %0d times", query.name, beat << 5, reads[beat]));
          return;
        end
      end
      if (complete) begin
        foreach (query.expected_reads[beat]) begin
          if (!reads.exists(beat)) begin
            fail($sformatf("%s: beat %h never read (kind %0d)", query.name, beat << 5, query.beat_kind(beat << 5)));
            return;
          end
        end
      end
    endfunction

    function void accept_address(logic [39:0] address, logic [7:0] length);
      qe_burst_t burst;
      bit kinds[4] = '{0, 0, 0, 0};
      burst.beat = longint'(address) >> 5;
      burst.length = int'(length) + 1;
      burst.ready = cycle + latency - 1;
      burst.error_beat = -1;

      if (address[4:0] != 0) begin
        fail($sformatf("araddr %h not 32-byte aligned", address));
      end
      if (length > 15) begin
        fail($sformatf("arlen %0d above 15", length));
      end
      if ((longint'(address) & 4095) + 32 * burst.length > 4096) begin
        fail($sformatf("burst at %h of %0d beats crosses a 4 KB boundary", address, burst.length));
      end
      if (query == null) begin
        fail($sformatf("read at %h with no query", address));
      end else begin
        for (int i = 0; i < burst.length; i++) begin
          longint unsigned beat = burst.beat + longint'(i);
          kinds[query.beat_kind(beat << 5)] = 1;
          if (query.beat_kind(beat << 5) == BEAT_OUTSIDE) begin
            fail($sformatf("%s: read at %h outside the index", query.name, beat << 5));
          end
          if (reads.exists(beat)) begin
            reads[beat]++;
          end else begin
            reads[beat] = 1;
          end
        end
      end

      // error injection on the chosen burst that holds beats of a kind
      if (inject_kind != BEAT_OUTSIDE && kinds[inject_kind] && kind_bursts[inject_kind] == inject_burst) begin
        burst.error_beat = inject_position == 0 ? 0 : inject_position == 1 ? burst.length / 2 : burst.length - 1;
        inject_kind = BEAT_OUTSIDE;
      end
      foreach (kinds[k]) begin
        if (kinds[k]) begin
          kind_bursts[k]++;
        end
      end
      bursts_issued++;
      bursts.push_back(burst);
    endfunction

    task run();
      forever begin
        bit held = 0;
        @(posedge drive.clk);
        cycle++;
        if (!drive.rst_n) begin
          offering = 0;
          bursts.delete();
          beat_index = 0;
          address_held = 0;
          quiet_from = -1;
        end else begin

          // address channel
          if (quiet() && sense.axi_arvalid && !address_held && !address_failed) begin
            fail($sformatf("%s: new read address %h in cycle c + %0d, c being the cycle of the %s",
                           query == null ? "no query" : query.name, sense.axi_araddr, cycle - quiet_base, quiet_cause));
            address_failed = 1;
          end
          if (address_held && (!sense.axi_arvalid || sense.axi_araddr != held_address || sense.axi_arlen != held_length)) begin
            fail($sformatf("arvalid or its address changed before arready (was %h length %0d)", held_address, held_length));
          end
          if (sense.axi_arvalid && drive.axi_arready) begin
            accept_address(sense.axi_araddr, sense.axi_arlen);
          end
          address_held = sense.axi_arvalid && !drive.axi_arready;
          held_address = sense.axi_araddr;
          held_length = sense.axi_arlen;

          // data channel
          if (quiet() && offering && !sense.axi_rready && !ready_failed) begin
            fail($sformatf("%s: rready low for an outstanding beat in cycle c + %0d, c being the cycle of the %s",
                           query == null ? "no query" : query.name, cycle - quiet_base, quiet_cause));
            ready_failed = 1;
          end
          if (offering && sense.axi_rready && drive.axi_rresp != 2'b00) begin
            quiet_after(cycle + 1, $sformatf("error beat (response %0d, beat %0d of the query)", drive.axi_rresp, beats_accepted));
          end
          if (offering && sense.axi_rready) begin
            if (beats_accepted == inject_beat) begin
              inject_beat = -1;
            end
            beats_accepted++;
            beat_index++;
            if (beat_index == bursts[0].length) begin
              void'(bursts.pop_front());
              beat_index = 0;
            end
          end
          held = offering && !sense.axi_rready;
        end

        #(skew);
        if (!drive.rst_n) begin
          drive.axi_arready = junk ? random.chance(50) : 1'b0;
          drive.axi_rvalid = junk ? random.chance(50) : 1'b0;
          drive.axi_rdata = random.beat();
          drive.axi_rresp = 2'(random.range(0, 3));
          drive.axi_rlast = random.chance(50);
        end else begin
          drive.axi_arready = random.chance(arready_percent);
          if (!held) begin
            if (bursts.size() > 0 && cycle >= bursts[0].ready && !random.chance(gap_percent)) begin
              longint unsigned beat = bursts[0].beat + longint'(beat_index);
              drive.axi_rvalid = 1;
              offering = 1;
              drive.axi_rdata = memory_image.exists(beat) ? memory_image[beat] : random.beat();
              drive.axi_rresp = beat_index == bursts[0].error_beat || beats_accepted == inject_beat ? inject_response : 2'b00;
              drive.axi_rlast = beat_index == bursts[0].length - 1;
            end else begin
              drive.axi_rvalid = 0;
              offering = 0;
              if (junk) begin
                drive.axi_rdata = random.beat();
                drive.axi_rresp = 2'(random.range(0, 3));
                drive.axi_rlast = random.chance(50);
              end
            end
          end
        end
      end
    endtask
  endclass

endpackage
