package icache_ref_pkg;

  localparam int CLIENTS = 4;
  localparam int BANKS = 4;
  localparam int PATCH_ENTRIES = 16;
  localparam int OVERLAY_BLOCKS = 128;
  localparam int CREDIT_MAX = 16;
  localparam int ERROR_LIMIT = 20;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CMD = 12'h008;
  localparam logic [11:0] REG_CMD_ADDR_LO = 12'h00C;
  localparam logic [11:0] REG_CMD_ADDR_HI = 12'h010;
  localparam logic [11:0] REG_OVL_BASE_LO = 12'h014;
  localparam logic [11:0] REG_OVL_BASE_HI = 12'h018;
  localparam logic [11:0] REG_OVL_CTRL = 12'h01C;
  localparam logic [11:0] REG_PATCH_SEL = 12'h020;
  localparam logic [11:0] REG_PATCH_LINE_LO = 12'h024;
  localparam logic [11:0] REG_PATCH_LINE_HI = 12'h028;
  localparam logic [11:0] REG_PATCH_MATCH = 12'h02C;
  localparam logic [11:0] REG_PATCH_MASK = 12'h030;
  localparam logic [11:0] REG_PATCH_DATA = 12'h034;
  localparam logic [11:0] REG_ERR_INJECT = 12'h038;
  localparam logic [11:0] REG_ERR_TAG_COUNT = 12'h03C;
  localparam logic [11:0] REG_ERR_DATA_COUNT = 12'h040;
  localparam logic [11:0] REG_FILL_DROP_COUNT = 12'h044;
  localparam logic [11:0] REG_STAGE0 = 12'h080;

  localparam logic [31:0] ID_VALUE = 32'h1C0B_0001;

  localparam int OP_INVALIDATE_ALL = 1;
  localparam int OP_INVALIDATE_LINE = 2;
  localparam int OP_PATCH_COMMIT = 3;
  localparam int OP_OVERLAY_UPDATE = 4;
  localparam int OP_OVERLAY_CONTROL = 5;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;
  localparam int RESP_ANY = 3;

  typedef enum int {
    ROUTE_PATCH,
    ROUTE_OVERLAY,
    ROUTE_BANK
  } route_t;

  typedef struct packed {
    logic         valid;
    logic [41:0]  line;
    logic [1:0]   client;
    logic [15:0]  wave;
    logic [15:0]  mask;
    logic [1:0][255:0] data;
    logic [1:0]   known;
    logic [3:0]   fields_known;
  } patch_copy_t;

  function automatic logic [47:0] block_address(int unsigned tag, int unsigned set, int unsigned bank, int unsigned half);
    logic [47:0] address;
    address = '0;
    address[47:13] = 35'(tag);
    address[12:8] = 5'(set);
    address[7:6] = 2'(bank);
    address[5] = 1'(half);
    return address;
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 33);
    x = x * 64'hFF51_AFD7_ED55_8CCD;
    x = x ^ (x >> 33);
    x = x * 64'hC4CE_B9FE_1A85_EC53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  // contents of the backing memory behind the L2
  function automatic logic [255:0] memory_block(logic [41:0] line, int unsigned version, logic half);
    logic [255:0] block;
    logic [63:0] key;
    for (int word = 0; word < 4; word++) begin
      key = {line, half, 2'(word), 19'h5A5A5} ^ (64'(version) * 64'h9E37_79B9_7F4A_7C15);
      block[64*word +: 64] = mix64(key);
    end
    return block;
  endfunction

  class rng;
    logic [63:0] state;

    function new(int unsigned seed);
      state = mix64(64'(seed) + 64'h2545_F491_4F6C_DD1D);
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned count);
      logic [63:0] value;
      value = next();
      if (count == 0) begin
        return 0;
      end
      return int'(value % 64'(count));
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      if (high <= low) begin
        return low;
      end
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] block();
      logic [255:0] value;
      for (int word = 0; word < 4; word++) begin
        value[64*word +: 64] = next();
      end
      return value;
    endfunction
  endclass

  class fetch_rec;
    int unsigned uid;
    int client;
    logic [47:0] addr;
    logic [15:0] wave;
    longint accept_cycle;
    int view_low;
    bit measured;
    longint return_cycle = -1;
  endclass

  // what a fetch accepted under one configuration must return
  class cache_view;
    bit overlay_enable;
    logic [35:0] overlay_base;
    logic [255:0] overlay_block [OVERLAY_BLOCKS];
    bit overlay_known [OVERLAY_BLOCKS];
    patch_copy_t active_copy [PATCH_ENTRIES];
    patch_copy_t inactive_copy [PATCH_ENTRIES];
    int unsigned floor [logic [41:0]];

    function cache_view clone();
      cache_view other;
      other = new();
      other.overlay_enable = overlay_enable;
      other.overlay_base = overlay_base;
      other.overlay_block = overlay_block;
      other.overlay_known = overlay_known;
      other.active_copy = active_copy;
      other.inactive_copy = inactive_copy;
      other.floor = floor;
      return other;
    endfunction

    function int unsigned floor_of(logic [41:0] line);
      if (floor.exists(line)) begin
        return floor[line];
      end
      return 0;
    endfunction

    function route_t route(fetch_rec fetch, output int index);
      logic [41:0] line;
      line = fetch.addr[47:6];
      for (int entry = 0; entry < PATCH_ENTRIES; entry++) begin
        if (active_copy[entry].valid
            && active_copy[entry].client == 2'(fetch.client)
            && active_copy[entry].line == line
            && ((fetch.wave ^ active_copy[entry].wave) & active_copy[entry].mask) == 16'h0) begin
          index = entry;
          return ROUTE_PATCH;
        end
      end
      if (overlay_enable && fetch.addr[47:12] == overlay_base) begin
        index = int'(fetch.addr[11:5]);
        return ROUTE_OVERLAY;
      end
      index = 0;
      return ROUTE_BANK;
    endfunction
  endclass

  class icache_ref;
    rng random;
    int errors;
    int unsigned next_uid;

    // configuration views, oldest first; the last one may be a command in flight
    cache_view views [$];
    bit command_pending;
    bit command_since_reset;
    int unsigned memory_version [logic [41:0]];

    // register shadow as software last wrote it
    logic [35:0] overlay_shadow_base;
    bit overlay_shadow_enable;
    logic [255:0] stage;
    bit stage_known;
    logic [3:0] patch_select;
    logic [41:0] command_line;
    logic [31:0] register_value [logic [11:0]];

    // clients
    fetch_rec todo [CLIENTS][$];
    fetch_rec outstanding [CLIENTS][$];
    bit client_hold [CLIENTS];
    int client_gap_percent [CLIENTS];
    int client_slots [CLIENTS];
    int consume_min [CLIENTS];
    int consume_max [CLIENTS];
    bit client_starve [CLIENTS];
    bit client_ready_seen [CLIENTS];
    int client_withdraw_percent [CLIENTS];
    int credit_delay_max [CLIENTS];
    longint accepted [CLIENTS];
    longint returned [CLIENTS];
    longint bank_returns [BANKS];
    int measured_latency_max;
    int measured_count;
    longint window_start;
    longint window_end;
    longint window_returns;
    int newest_view_seen;
    longint command_edge;
    int command_view;
    longint command_release;
    bit command_contended;
    longint accept_history [CLIENTS][$];
    longint issue_limit [CLIENTS];
    longint ready_cycle [CLIENTS];
    longint first_accept [CLIENTS];

    // l2
    int l2_latency_min;
    int l2_latency_max;
    int l2_ready_percent;
    int l2_beat_gap_min;
    int l2_beat_gap_max;
    bit l2_shuffle;
    bit l2_hold;
    longint l2_requests_total;
    int l2_requests [logic [41:0]];
    int l2_outstanding;
    logic [3:0] stale_id;
    logic [255:0] stale_data;
    bit stale_valid;
    logic [3:0] stray_id [$];
    logic stray_last [$];
    logic [255:0] stray_data [$];
    logic [41:0] l2_script [$];
    int l2_script_gap;
    bit l2_parked [logic [41:0]];
    bit reset_bypass;
    logic [41:0] fill_last_line;

    function new(int unsigned seed);
      cache_view first;
      random = new(seed);
      errors = 0;
      next_uid = 0;
      command_pending = 0;
      command_since_reset = 0;
      first = new();
      first.overlay_enable = 0;
      first.overlay_base = '0;
      for (int block = 0; block < OVERLAY_BLOCKS; block++) begin
        first.overlay_block[block] = '0;
        first.overlay_known[block] = 0;
      end
      for (int entry = 0; entry < PATCH_ENTRIES; entry++) begin
        first.active_copy[entry] = '0;
        first.inactive_copy[entry] = '0;
      end
      views.push_back(first);
      overlay_shadow_base = '0;
      overlay_shadow_enable = 0;
      stage = '0;
      stage_known = 0;
      patch_select = '0;
      command_line = '0;
      register_value[REG_OVL_CTRL] = 0;
      register_value[REG_PATCH_SEL] = 0;
      for (int client = 0; client < CLIENTS; client++) begin
        client_hold[client] = 0;
        client_gap_percent[client] = 0;
        client_slots[client] = 8;
        consume_min[client] = 0;
        consume_max[client] = 0;
        client_starve[client] = 0;
        client_ready_seen[client] = 0;
        client_withdraw_percent[client] = 0;
        credit_delay_max[client] = 0;
        accepted[client] = 0;
        returned[client] = 0;
        ready_cycle[client] = -1;
        first_accept[client] = -1;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_returns[bank] = 0;
      end
      measured_latency_max = 0;
      measured_count = 0;
      window_start = -1;
      window_end = -1;
      window_returns = 0;
      newest_view_seen = 0;
      command_edge = -1;
      command_view = -1;
      command_release = -1;
      command_contended = 0;
      l2_script_gap = 0;
      reset_bypass = 0;
      fill_last_line = '0;
      l2_latency_min = 4;
      l2_latency_max = 12;
      l2_ready_percent = 100;
      l2_beat_gap_min = 0;
      l2_beat_gap_max = 0;
      l2_shuffle = 0;
      l2_hold = 0;
      l2_requests_total = 0;
      l2_outstanding = 0;
      stale_valid = 0;
      stale_id = '0;
      stale_data = '0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors > ERROR_LIMIT) begin
        return;
      end
      $display("BENCH ERROR at %0.3f ns: %s", $realtime / 1ns, message);
      if (errors == ERROR_LIMIT) begin
        $display("BENCH FAIL after %0d errors", errors);
        $finish;
      end
    endfunction

    function cache_view current();
      return views[views.size() - 1 - (command_pending ? 1 : 0)];
    endfunction

    function int current_index();
      return views.size() - 1 - (command_pending ? 1 : 0);
    endfunction

    // fetches

    function fetch_rec push_fetch(int client, logic [47:0] addr, logic [15:0] wave, bit measured = 0);
      fetch_rec fetch;
      fetch = new();
      fetch.uid = next_uid;
      next_uid++;
      fetch.client = client;
      fetch.addr = addr;
      fetch.wave = wave;
      fetch.accept_cycle = -1;
      fetch.view_low = -1;
      fetch.measured = measured;
      todo[client].push_back(fetch);
      return fetch;
    endfunction

    function void accept(int client, logic [47:0] addr, logic [15:0] wave, longint cycle);
      fetch_rec fetch;
      if (todo[client].size() == 0) begin
        fail($sformatf("client %0d: transfer accepted with nothing presented", client));
        return;
      end
      fetch = todo[client].pop_front();
      if (fetch.addr[47:5] != addr[47:5] || fetch.wave != wave) begin
        fail($sformatf("client %0d: presented %h wave %h but queue head is %h", client, addr, wave, fetch.addr));
      end
      fetch.accept_cycle = cycle;
      fetch.view_low = current_index();
      outstanding[client].push_back(fetch);
      accepted[client]++;
      if (first_accept[client] < 0) begin
        first_accept[client] = cycle;
      end
      accept_history[client].push_back(cycle);
      if (accept_history[client].size() > 3) begin
        void'(accept_history[client].pop_front());
      end
    endfunction

    // the ingress holds two fetches and passes one per cycle in order, so under contention every fetch
    // but the three youngest transferred by the command's edge had left it before that edge
    function void command_edge_seen(longint cycle, int view);
      command_edge = cycle;
      command_view = view;
      command_release = -1;
      for (int client = 0; client < CLIENTS; client++) begin
        issue_limit[client] = accept_history[client].size() < 3 ? -1 : accept_history[client][0];
      end
    endfunction

    // with an idle cache a fetch leaves ingress at the edge after its transfer
    function bit issued_before_command(fetch_rec fetch);
      if (command_edge < 0 || fetch.view_low >= command_view) begin
        return 0;
      end
      if (command_contended) begin
        return fetch.accept_cycle < issue_limit[fetch.client];
      end
      return fetch.accept_cycle <= command_edge - 2;
    endfunction

    // ready rises again only when the change is made, after every fetch issued before the edge returned
    function void command_release_seen(longint cycle);
      command_release = cycle;
      for (int client = 0; client < CLIENTS; client++) begin
        foreach (outstanding[client][index]) begin
          if (issued_before_command(outstanding[client][index])) begin
            fail($sformatf("client %0d: fetch %h from cycle %0d, before the command's edge at %0d, not returned by %0d",
                           client, outstanding[client][index].addr, outstanding[client][index].accept_cycle,
                           command_edge, cycle));
          end
        end
      end
    endfunction

    function void command_watch_end();
      command_edge = -1;
      command_release = -1;
      command_contended = 0;
    endfunction

    function bit view_matches(cache_view view, fetch_rec fetch, logic [255:0] data);
      route_t route;
      int index;
      logic [41:0] line;
      line = fetch.addr[47:6];
      route = view.route(fetch, index);
      case (route)
        ROUTE_PATCH: begin
          return !view.active_copy[index].known[fetch.addr[5]] || view.active_copy[index].data[fetch.addr[5]] == data;
        end
        ROUTE_OVERLAY: begin
          return !view.overlay_known[index] || view.overlay_block[index] == data;
        end
        default: begin
          for (int unsigned version = view.floor_of(line); version <= version_of(line); version++) begin
            if (memory_block(line, version, fetch.addr[5]) == data) begin
              return 1;
            end
          end
          return 0;
        end
      endcase
    endfunction

    // the oldest and newest configuration that explain the data, -1 when none does
    function void matching_views(fetch_rec fetch, logic [255:0] data, output int oldest, output int newest);
      oldest = -1;
      newest = -1;
      for (int view = fetch.view_low; view < views.size(); view++) begin
        if (view_matches(views[view], fetch, data)) begin
          if (oldest < 0) begin
            oldest = view;
          end
          newest = view;
        end
      end
    endfunction

    function string describe_expected(fetch_rec fetch);
      route_t route;
      int index;
      cache_view view;
      view = views[views.size() - 1];
      route = view.route(fetch, index);
      case (route)
        ROUTE_PATCH: return $sformatf("patch entry %0d data %h", index, view.active_copy[index].data[fetch.addr[5]]);
        ROUTE_OVERLAY: return $sformatf("overlay block %0d data %h", index, view.overlay_block[index]);
        default: return $sformatf("memory version %0d data %h", version_of(fetch.addr[47:6]),
                                  memory_block(fetch.addr[47:6], version_of(fetch.addr[47:6]), fetch.addr[5]));
      endcase
    endfunction

    function void client_return(int client, logic [42:0] addr, logic [15:0] wave, logic [255:0] data, longint cycle);
      int found;
      int same_address;
      int oldest;
      int newest;
      int found_oldest;
      int found_newest;
      fetch_rec fetch;
      int latency;
      int route_index;
      found = -1;
      same_address = -1;
      found_oldest = -1;
      found_newest = -1;
      for (int index = 0; index < outstanding[client].size(); index++) begin
        fetch = outstanding[client][index];
        if (fetch.addr[47:5] == addr && fetch.wave == wave) begin
          if (same_address < 0) begin
            same_address = index;
          end
          matching_views(fetch, data, oldest, newest);
          if (oldest >= 0) begin
            found = index;
            found_oldest = oldest;
            found_newest = newest;
            break;
          end
        end
      end
      if (found < 0) begin
        if (same_address < 0) begin
          fail($sformatf("client %0d: return of %h wave %h matches no outstanding fetch", client, {addr, 5'h0}, wave));
        end else begin
          fetch = outstanding[client][same_address];
          fail($sformatf("client %0d: fetch %h wave %h returned %h, expected %s", client, fetch.addr, wave, data,
                         describe_expected(fetch)));
          outstanding[client].delete(same_address);
        end
        return;
      end

      // a fetch issued before the command's edge must not see the command
      fetch = outstanding[client][found];
      if (issued_before_command(fetch) && found_oldest >= command_view) begin
        fail($sformatf("client %0d: fetch %h issued before the command's edge at cycle %0d returned the new state",
                       client, {addr, 5'h0}, command_edge));
      end

      // a fetch transferred at the command's edge waits in ingress until the command completes
      if (command_edge >= 0 && command_release < 0 && fetch.accept_cycle >= command_edge) begin
        fail($sformatf("client %0d: fetch %h transferred at cycle %0d, not before the command's edge, returned during the command",
                       client, {addr, 5'h0}, fetch.accept_cycle));
      end

      // old state never returns after new state
      if (found_newest < newest_view_seen) begin
        fail($sformatf("client %0d: fetch %h returned a configuration older than one already returned", client,
                       {addr, 5'h0}));
      end
      if (found_oldest > newest_view_seen) begin
        newest_view_seen = found_oldest;
      end

      outstanding[client].delete(found);
      fetch.return_cycle = cycle;
      returned[client]++;
      if (views[found_newest].route(fetch, route_index) == ROUTE_BANK) begin
        bank_returns[fetch.addr[7:6]]++;
      end
      latency = int'(cycle - fetch.accept_cycle);
      if (fetch.measured) begin
        measured_count++;
        if (latency > measured_latency_max) begin
          measured_latency_max = latency;
        end
      end
      if (cycle >= window_start && cycle < window_end) begin
        window_returns++;
      end
    endfunction

    function void client_reset(int client);
      outstanding[client].delete();
      accept_history[client].delete();
      ready_cycle[client] = -1;
      first_accept[client] = -1;
    endfunction

    // a request not yet transferred may be changed; the presented fetch goes to the back
    function void rotate(int client);
      fetch_rec fetch;
      if (todo[client].size() > 1) begin
        fetch = todo[client].pop_front();
        todo[client].push_back(fetch);
      end
    endfunction

    function int outstanding_total();
      int total;
      total = 0;
      for (int client = 0; client < CLIENTS; client++) begin
        total += outstanding[client].size() + todo[client].size();
      end
      return total;
    endfunction

    function void report_outstanding();
      for (int client = 0; client < CLIENTS; client++) begin
        foreach (outstanding[client][index]) begin
          fail($sformatf("client %0d: fetch %h wave %h accepted at cycle %0d never returned", client,
                         outstanding[client][index].addr, outstanding[client][index].wave,
                         outstanding[client][index].accept_cycle));
        end
        if (todo[client].size() > 0) begin
          fail($sformatf("client %0d: %0d fetches never accepted", client, todo[client].size()));
        end
      end
    endfunction

    // backing memory and l2

    function int unsigned version_of(logic [41:0] line);
      if (memory_version.exists(line)) begin
        return memory_version[line];
      end
      return 0;
    endfunction

    function void rewrite_line(logic [41:0] line);
      memory_version[line] = version_of(line) + 1;
    endfunction

    function void l2_request(logic [41:0] line, logic [3:0] id, logic [1:0] client, logic [15:0] wave);
      bit found;
      found = 0;
      foreach (outstanding[client][index]) begin
        if (outstanding[client][index].addr[47:6] == line && outstanding[client][index].wave == wave) begin
          found = 1;
        end
      end
      if (!found) begin
        fail($sformatf("l2 request for line %h names client %0d wave %h, which has no such fetch outstanding", line, client, wave));
      end
      if (id[3:2] != line[1:0]) begin
        fail($sformatf("l2 request for line %h of bank %0d carries id %h", line, line[1:0], id));
      end
      l2_requests_total++;
      if (l2_requests.exists(line)) begin
        l2_requests[line]++;
      end else begin
        l2_requests[line] = 1;
      end
    endfunction

    function int requests_of(logic [41:0] line);
      if (l2_requests.exists(line)) begin
        return l2_requests[line];
      end
      return 0;
    endfunction

    // register writes that software made and the design answered OKAY

    function void register_written(logic [11:0] addr, logic [31:0] data);
      cache_view view;
      int entry;
      view = current();
      entry = int'(patch_select);
      case (addr)
        REG_CMD_ADDR_LO: command_line[25:0] = data[31:6];
        REG_CMD_ADDR_HI: command_line[41:26] = data[15:0];
        REG_OVL_BASE_LO: overlay_shadow_base[19:0] = data[31:12];
        REG_OVL_BASE_HI: overlay_shadow_base[35:20] = data[15:0];
        REG_OVL_CTRL: overlay_shadow_enable = data[0];
        REG_PATCH_SEL: patch_select = data[3:0];
        REG_PATCH_LINE_LO: begin
          view.inactive_copy[entry].line[25:0] = data[31:6];
          view.inactive_copy[entry].fields_known[0] = 1;
        end
        REG_PATCH_LINE_HI: begin
          view.inactive_copy[entry].line[41:26] = data[15:0];
          view.inactive_copy[entry].fields_known[1] = 1;
        end
        REG_PATCH_MATCH: begin
          view.inactive_copy[entry].wave = data[15:0];
          view.inactive_copy[entry].client = data[17:16];
          view.inactive_copy[entry].valid = data[31];
          view.inactive_copy[entry].fields_known[2] = 1;
        end
        REG_PATCH_MASK: begin
          view.inactive_copy[entry].mask = data[15:0];
          view.inactive_copy[entry].fields_known[3] = 1;
        end
        REG_PATCH_DATA: begin
          view.inactive_copy[entry].data[data[0]] = stage;
          view.inactive_copy[entry].known[data[0]] = stage_known;
        end
        default: begin
        end
      endcase
      if (addr >= REG_STAGE0 && addr < REG_STAGE0 + 12'h020) begin
        stage[32*int'(addr[4:2]) +: 32] = data;
      end
      register_value[addr] = data & readback_mask(addr);
    endfunction

    // bits of a register that read back what was written; the rest read zero
    function logic [31:0] readback_mask(logic [11:0] addr);
      case (addr)
        REG_CMD_ADDR_LO, REG_PATCH_LINE_LO: return 32'hFFFF_FFC0;
        REG_CMD_ADDR_HI, REG_OVL_BASE_HI, REG_PATCH_LINE_HI, REG_PATCH_MASK: return 32'h0000_FFFF;
        REG_OVL_BASE_LO: return 32'hFFFF_F000;
        REG_OVL_CTRL: return 32'h0000_0001;
        REG_PATCH_SEL: return 32'h0000_000F;
        REG_PATCH_MATCH: return 32'h8003_FFFF;
        default: begin
          if (addr >= REG_STAGE0 && addr < REG_STAGE0 + 12'h020) begin
            return 32'hFFFF_FFFF;
          end
          return 32'h0;
        end
      endcase
    endfunction

    // what a read must return; mask bits are the ones that are known
    function void expected_read(logic [11:0] addr, output logic [31:0] value, output logic [31:0] mask);
      patch_copy_t copy;
      copy = current().inactive_copy[int'(patch_select)];
      value = '0;
      mask = '0;
      case (addr)
        REG_ID: begin
          value = ID_VALUE;
          mask = '1;
        end
        REG_CMD, REG_PATCH_DATA, REG_ERR_INJECT: mask = '1;
        REG_PATCH_LINE_LO: begin
          value = {copy.line[25:0], 6'h0};
          mask = copy.fields_known[0] ? '1 : 32'h0000_003F;
        end
        REG_PATCH_LINE_HI: begin
          value = {16'h0, copy.line[41:26]};
          mask = copy.fields_known[1] ? '1 : 32'hFFFF_0000;
        end
        REG_PATCH_MATCH: begin
          value = {copy.valid, 13'h0, copy.client, copy.wave};
          mask = copy.fields_known[2] ? '1 : 32'hFFFC_0000;
        end
        REG_PATCH_MASK: begin
          value = {16'h0, copy.mask};
          mask = copy.fields_known[3] ? '1 : 32'hFFFF_0000;
        end
        default: begin
          value = register_value.exists(addr) ? register_value[addr] : 32'h0;
          mask = register_value.exists(addr) ? '1 : ~readback_mask(addr);
        end
      endcase
    endfunction

    // commands

    function void command_begin(int op, int entry, int block);
      cache_view next;
      patch_copy_t swap;
      next = current().clone();
      case (op)
        OP_INVALIDATE_ALL: begin
          foreach (memory_version[line]) begin
            next.floor[line] = memory_version[line];
          end
        end
        OP_INVALIDATE_LINE: begin
          next.floor[command_line] = version_of(command_line);
        end
        OP_PATCH_COMMIT: begin
          swap = next.active_copy[entry];
          next.active_copy[entry] = next.inactive_copy[entry];
          next.inactive_copy[entry] = swap;
        end
        OP_OVERLAY_UPDATE: begin
          next.overlay_block[block] = stage;
          next.overlay_known[block] = stage_known;
          next.overlay_enable = overlay_shadow_enable;
          next.overlay_base = overlay_shadow_base;
        end
        OP_OVERLAY_CONTROL: begin
          next.overlay_enable = overlay_shadow_enable;
          next.overlay_base = overlay_shadow_base;
        end
        default: begin
        end
      endcase
      views.push_back(next);
      command_pending = 1;
      command_since_reset = 1;
    endfunction

    function void command_end(bit taken);
      if (!command_pending) begin
        return;
      end
      if (!taken) begin
        void'(views.pop_back());
      end
      command_pending = 0;
    endfunction

    // every configuration register and every tag returns to its reset state
    function void cache_reset();
      cache_view next;
      if (command_pending) begin
        void'(views.pop_back());
        command_pending = 0;
      end
      next = current().clone();
      next.overlay_enable = 0;
      for (int entry = 0; entry < PATCH_ENTRIES; entry++) begin
        next.active_copy[entry].valid = 0;
        next.active_copy[entry].known = '0;
        next.active_copy[entry].fields_known = '0;
        next.inactive_copy[entry].valid = 0;
        next.inactive_copy[entry].known = '0;
        next.inactive_copy[entry].fields_known = '0;
      end
      foreach (memory_version[line]) begin
        next.floor[line] = memory_version[line];
      end
      views.push_back(next);
      command_since_reset = 0;
      stage_known = 0;
      register_value.delete();
      register_value[REG_OVL_CTRL] = 0;
      register_value[REG_PATCH_SEL] = 0;
      overlay_shadow_enable = 0;
      patch_select = '0;
    endfunction
  endclass

  icache_ref model;

  // filled by the register probe, which only make bench builds in
  bit error_probe_bound = 0;
  int acknowledge_cuts [int];
  int acknowledge_shortest = 0;

endpackage
