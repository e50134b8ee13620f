module icache_l2 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [41:0]  req_addr,
  input  logic [3:0]   req_id,
  input  logic [1:0]   req_client,
  input  logic [15:0]  req_wave,
  output logic         fill_valid,
  output logic [3:0]   fill_id,
  output logic         fill_last,
  output logic [255:0] fill_data
);

  import icache_ref_pkg::*;

  localparam realtime SKEW = 10ps;

  typedef struct {
    logic [41:0] line;
    logic [3:0]  id;
    longint      due;
  } miss_t;

  longint cycle = 0;
  longint low_edges = 0;
  bit reset_at_edge = 0;
  miss_t waiting [$];
  bit busy [16];
  logic [41:0] busy_line [16];
  int bank_outstanding [BANKS];
  bit sending = 0;
  miss_t current;
  int unsigned current_version = 0;
  int gap = 0;
  int script_wait = 0;
  bit taken_last = 0;
  bit held_valid = 0;
  logic [41:0] held_addr = '0;
  logic [3:0] held_id = '0;
  logic [1:0] held_client = '0;
  logic [15:0] held_wave = '0;

  logic        valid_sample = 0;
  logic [41:0] addr_sample = '0;
  logic [3:0]  id_sample = '0;
  logic [1:0]  client_sample = '0;
  logic [15:0] wave_sample = '0;

  initial begin
    req_ready = 0;
    fill_valid = 0;
    fill_id = '0;
    fill_last = 0;
    fill_data = '0;
    for (int id = 0; id < 16; id++) begin
      busy[id] = 0;
      busy_line[id] = '0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_outstanding[bank] = 0;
    end
  end

  always @(negedge clk) begin
    valid_sample <= req_valid;
    addr_sample <= req_addr;
    id_sample <= req_id;
    client_sample <= req_client;
    wave_sample <= req_wave;
  end

  // a reset of the cache domain is also a reset of the l2 port
  always @(posedge clk) begin
    reset_at_edge = !rst_n;
    #(SKEW);
    cycle++;

    if (reset_at_edge) begin
      if (model != null && low_edges >= 1 && valid_sample) begin
        model.fail("l2 request valid while rst_n is low");
      end
      low_edges++;
      if (sending && model != null) begin
        model.stale_valid = 1;
        model.stale_id = current.id;
        model.stale_data = memory_block(current.line, current_version, 1'b1);
      end
      waiting.delete();
      sending = 0;
      held_valid = 0;
      taken_last = 0;
      for (int id = 0; id < 16; id++) begin
        busy[id] = 0;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_outstanding[bank] = 0;
      end
      if (model != null) begin
        model.l2_outstanding = 0;
      end
      req_ready = 0;
      fill_valid = 0;
      fill_last = 0;
    end else if (model != null) begin
      low_edges = 0;

      // a request holds until taken
      if (held_valid && (!valid_sample || addr_sample != held_addr || id_sample != held_id
                         || client_sample != held_client || wave_sample != held_wave)) begin
        model.fail($sformatf("l2 request for line %h changed or withdrawn before it was taken", held_addr));
      end
      held_valid = valid_sample && !req_ready;
      held_addr = addr_sample;
      held_id = id_sample;
      held_client = client_sample;
      held_wave = wave_sample;

      // valid falls for at least one cycle after each transfer
      if (valid_sample && taken_last) begin
        model.fail($sformatf("l2 request for line %h valid in the cycle after a transfer", addr_sample));
      end
      taken_last = valid_sample && req_ready;

      // request taken
      if (valid_sample && req_ready) begin
        miss_t miss;
        model.l2_request(addr_sample, id_sample, client_sample, wave_sample);
        if (busy[id_sample]) begin
          model.fail($sformatf("l2 request id %h reused while line %h is outstanding", id_sample, busy_line[id_sample]));
        end
        for (int id = 0; id < 16; id++) begin
          if (busy[id] && busy_line[id] == addr_sample) begin
            model.fail($sformatf("line %h requested again while outstanding under id %h", addr_sample, id));
          end
        end
        busy[id_sample] = 1;
        busy_line[id_sample] = addr_sample;
        bank_outstanding[id_sample[3:2]]++;
        if (bank_outstanding[id_sample[3:2]] > 2) begin
          model.fail($sformatf("bank %0d has %0d lines outstanding, more than its fill buffer", id_sample[3:2],
                               bank_outstanding[id_sample[3:2]]));
        end
        model.l2_outstanding++;
        miss.line = addr_sample;
        miss.id = id_sample;
        miss.due = cycle + longint'(model.random.range(model.l2_latency_min, model.l2_latency_max));
        waiting.push_back(miss);
      end

      req_ready = model.random.chance(model.l2_ready_percent);

      // fill beats; lines never interleave
      fill_valid = 0;
      fill_last = 0;
      if (sending) begin
        if (gap > 0) begin
          gap--;
        end else begin
          fill_valid = 1;
          fill_id = current.id;
          fill_last = 1;
          fill_data = memory_block(current.line, current_version, 1'b1);
          model.fill_last_line = current.line;
          busy[current.id] = 0;
          bank_outstanding[current.id[3:2]]--;
          model.l2_outstanding--;
          sending = 0;
        end
      end else if (model.stray_id.size() > 0) begin
        fill_valid = 1;
        fill_id = model.stray_id.pop_front();
        fill_last = model.stray_last.pop_front();
        fill_data = model.stray_data.pop_front();
      // scripted order: the named lines one after another, with a set gap between them
      end else if (model.l2_script.size() > 0) begin
        int pick;
        pick = -1;
        if (script_wait > 0) begin
          script_wait--;
        end else begin
          for (int index = 0; index < waiting.size(); index++) begin
            if (waiting[index].line == model.l2_script[0]) begin
              pick = index;
            end
          end
        end
        if (pick >= 0) begin
          current = waiting[pick];
          waiting.delete(pick);
          void'(model.l2_script.pop_front());
          current_version = model.version_of(current.line);
          fill_valid = 1;
          fill_id = current.id;
          fill_last = 0;
          fill_data = memory_block(current.line, current_version, 1'b0);
          sending = 1;
          gap = 0;
          script_wait = model.l2_script_gap;
        end
      end else if (!model.l2_hold) begin
        int pick;
        pick = -1;
        for (int index = 0; index < waiting.size(); index++) begin
          if (waiting[index].due <= cycle && !model.l2_parked.exists(waiting[index].line)
              && (pick < 0 || (model.l2_shuffle && model.random.chance(50)))) begin
            pick = index;
          end
        end
        if (pick >= 0) begin
          current = waiting[pick];
          waiting.delete(pick);
          current_version = model.version_of(current.line);
          fill_valid = 1;
          fill_id = current.id;
          fill_last = 0;
          fill_data = memory_block(current.line, current_version, 1'b0);
          sending = 1;
          gap = model.random.range(model.l2_beat_gap_min, model.l2_beat_gap_max);
        end
      end
    end
  end

endmodule
