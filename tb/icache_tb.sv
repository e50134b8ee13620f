module icache_tb;

  timeunit 1ns;
  timeprecision 100fs;

  import icache_ref_pkg::*;

  localparam realtime HCLK_PERIOD = 2.5ns;
  localparam realtime SKEW = 10ps;
  localparam int CACHE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;

  localparam int TAG_WORK = 35'h0_0100;
  localparam int TAG_POOL = 35'h0_0200;
  localparam int TAG_COLD = 35'h0_1000;
  localparam int TAG_EDGE = 35'h0_3000;
  localparam int TAG_PARITY = 35'h0_4000;
  localparam logic [47:0] OVERLAY_BASE = 48'h0000_7000_0000;
  localparam logic [47:0] OVERLAY_BASE_OTHER = 48'h0001_2345_6000;

  realtime period = 0.941ns;
  realtime clk_high = 0.470ns;
  realtime clk_low = 0.471ns;
  realtime hclk_phase = 0.3ns;
  string test_name = "workload";
  int unsigned seed = 1;
  longint cycle = 0;
  longint watchdog_cycles = 400000;
  bit configured = 0;
  bit trace = 0;
  bit background_running = 0;
  bit background_done = 1;
  bit feeder_running = 0;
  bit feeder_done = 1;

  logic clk = 0;
  logic rst_n = 1;
  logic ahb_hclk = 0;
  logic ahb_hresetn = 1;
  logic test_mode = 0;

  logic        cl_req_valid [CLIENTS];
  logic        cl_req_ready [CLIENTS];
  logic [47:0] cl_req_addr [CLIENTS];
  logic [15:0] cl_req_wave [CLIENTS];
  logic        cl_ret_valid [CLIENTS];
  logic [255:0] cl_ret_data [CLIENTS];
  logic [15:0] cl_ret_wave [CLIENTS];
  logic [42:0] cl_ret_addr [CLIENTS];
  logic        cl_ret_credit [CLIENTS];

  logic         l2_req_valid;
  logic         l2_req_ready;
  logic [41:0]  l2_req_addr;
  logic [3:0]   l2_req_id;
  logic [1:0]   l2_req_client;
  logic [15:0]  l2_req_wave;
  logic         l2_fill_valid;
  logic [3:0]   l2_fill_id;
  logic         l2_fill_last;
  logic [255:0] l2_fill_data;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic [20:0] scan_out;

  icache dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ahb_hclk         (ahb_hclk),
    .ahb_hresetn      (ahb_hresetn),
    .scan_en          (1'b0),
    .test_mode        (test_mode),
    .scan_in          (21'h0),
    .scan_out         (scan_out),
    .cl0_req_valid    (cl_req_valid[0]),
    .cl0_req_ready    (cl_req_ready[0]),
    .cl0_req_addr     (cl_req_addr[0]),
    .cl0_req_wave     (cl_req_wave[0]),
    .cl0_ret_valid    (cl_ret_valid[0]),
    .cl0_ret_data     (cl_ret_data[0]),
    .cl0_ret_wave     (cl_ret_wave[0]),
    .cl0_ret_addr     (cl_ret_addr[0]),
    .cl0_ret_credit   (cl_ret_credit[0]),
    .cl1_req_valid    (cl_req_valid[1]),
    .cl1_req_ready    (cl_req_ready[1]),
    .cl1_req_addr     (cl_req_addr[1]),
    .cl1_req_wave     (cl_req_wave[1]),
    .cl1_ret_valid    (cl_ret_valid[1]),
    .cl1_ret_data     (cl_ret_data[1]),
    .cl1_ret_wave     (cl_ret_wave[1]),
    .cl1_ret_addr     (cl_ret_addr[1]),
    .cl1_ret_credit   (cl_ret_credit[1]),
    .cl2_req_valid    (cl_req_valid[2]),
    .cl2_req_ready    (cl_req_ready[2]),
    .cl2_req_addr     (cl_req_addr[2]),
    .cl2_req_wave     (cl_req_wave[2]),
    .cl2_ret_valid    (cl_ret_valid[2]),
    .cl2_ret_data     (cl_ret_data[2]),
    .cl2_ret_wave     (cl_ret_wave[2]),
    .cl2_ret_addr     (cl_ret_addr[2]),
    .cl2_ret_credit   (cl_ret_credit[2]),
    .cl3_req_valid    (cl_req_valid[3]),
    .cl3_req_ready    (cl_req_ready[3]),
    .cl3_req_addr     (cl_req_addr[3]),
    .cl3_req_wave     (cl_req_wave[3]),
    .cl3_ret_valid    (cl_ret_valid[3]),
    .cl3_ret_data     (cl_ret_data[3]),
    .cl3_ret_wave     (cl_ret_wave[3]),
    .cl3_ret_addr     (cl_ret_addr[3]),
    .cl3_ret_credit   (cl_ret_credit[3]),
    .l2_req_valid     (l2_req_valid),
    .l2_req_ready     (l2_req_ready),
    .l2_req_addr      (l2_req_addr),
    .l2_req_id        (l2_req_id),
    .l2_req_client    (l2_req_client),
    .l2_req_wave      (l2_req_wave),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_id       (l2_fill_id),
    .l2_fill_last     (l2_fill_last),
    .l2_fill_data     (l2_fill_data),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata)
  );

  for (genvar client = 0; client < CLIENTS; client++) begin : g_client
    icache_client #(
      .CLIENT (client)
    ) u_client (
      .clk        (clk),
      .rst_n      (rst_n),
      .req_valid  (cl_req_valid[client]),
      .req_ready  (cl_req_ready[client]),
      .req_addr   (cl_req_addr[client]),
      .req_wave   (cl_req_wave[client]),
      .ret_valid  (cl_ret_valid[client]),
      .ret_data   (cl_ret_data[client]),
      .ret_wave   (cl_ret_wave[client]),
      .ret_addr   (cl_ret_addr[client]),
      .ret_credit (cl_ret_credit[client])
    );
  end

  icache_l2 u_l2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (l2_req_valid),
    .req_ready  (l2_req_ready),
    .req_addr   (l2_req_addr),
    .req_id     (l2_req_id),
    .req_client (l2_req_client),
    .req_wave   (l2_req_wave),
    .fill_valid (l2_fill_valid),
    .fill_id    (l2_fill_id),
    .fill_last  (l2_fill_last),
    .fill_data  (l2_fill_data)
  );

  icache_ahb_master u_ahb (
    .hclk      (ahb_hclk),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // clocks

  // hclk edges fall on half picoseconds and clk edges on whole ones, so the two never share a time step.
  // The simulator was seen to lose a clk edge that coincided with an hclk edge.
  initial begin
    longint now_tenths;
    longint clk_next;
    longint hclk_next;
    longint clk_high_tenths;
    longint clk_low_tenths;
    longint step;
    wait (configured);
    clk_high_tenths = 10 * longint'(clk_high / 1ps);
    clk_low_tenths = 10 * longint'(clk_low / 1ps);
    now_tenths = 0;
    clk_next = clk_low_tenths;
    hclk_next = 10 * longint'(hclk_phase / 1ps) + 5;
    forever begin
      step = (clk_next < hclk_next ? clk_next : hclk_next) - now_tenths;
      #(step * 0.1ps);
      now_tenths += step;
      if (now_tenths == clk_next) begin
        clk = !clk;
        clk_next += clk ? clk_high_tenths : clk_low_tenths;
      end
      if (now_tenths == hclk_next) begin
        ahb_hclk = !ahb_hclk;
        hclk_next += 10 * longint'(HCLK_PERIOD / 1ps) / 2;
      end
    end
  end

  // a lost edge would make every sampled output stale
  longint clk_rises = 0;
  longint clk_falls = 0;
  longint hclk_rises = 0;
  longint hclk_falls = 0;

  always @(posedge clk) clk_rises++;
  always @(negedge clk) clk_falls++;
  always @(posedge ahb_hclk) hclk_rises++;
  always @(negedge ahb_hclk) hclk_falls++;

  always @(posedge clk) begin
    #(SKEW);
    cycle++;
    if (cycle > watchdog_cycles) begin
      model.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // resets

  // a whole number of picoseconds, never on an hclk edge
  function automatic realtime cycle_fraction(int unsigned percent);
    return real'(longint'(period / 1ps) * percent / 100) * 1ps;
  endfunction

  // each reset is held for its minimum length unless a test asks for more

  task automatic cache_reset(int cycles = CACHE_RESET_CYCLES);
    if (trace) begin
      $display("%0.3f ns cache reset at cycle %0d for %0d cycles", $realtime / 1ns, cycle, cycles);
    end
    rst_n = 0;
    model.cache_reset();
    #(cycles * period);
    rst_n = 1;
  endtask

  task automatic fabric_reset(int cycles = FABRIC_RESET_CYCLES);
    if (trace) begin
      $display("%0.3f ns fabric reset at cycle %0d for %0d hclk cycles", $realtime / 1ns, cycle, cycles);
    end
    ahb_hresetn = 0;
    #(cycles * HCLK_PERIOD);
    ahb_hresetn = 1;
  endtask

  // hclk edges since rst_n rose, 0 while it is low, and their count at the last address phase
  int release_edges = 0;
  int address_release_edges = 0;
  logic address_sample = 0;

  always @(negedge ahb_hclk) begin
    address_sample <= ahb_hsel && ahb_htrans[1] && ahb_hready;
  end

  always @(posedge ahb_hclk) begin
    release_edges = rst_n ? release_edges + 1 : 0;
    if (address_sample) begin
      address_release_edges = release_edges;
    end
  end

  // an address phase while rst_n is low or at the first edge after it gets ERROR, one at the fifth edge or
  // later is served, and one in between may get either
  function automatic int response_after_cache_reset();
    if (address_release_edges <= 1) begin
      return RESP_ERROR;
    end
    return address_release_edges >= 5 ? RESP_OKAY : RESP_ANY;
  endfunction

  // the access is taken at the first hclk edge after rst_n rises, and another one at the fifth
  task automatic cache_reset_with_access();
    logic [31:0] data;
    int resp;
    rst_n = 0;
    model.cache_reset();
    #(CACHE_RESET_CYCLES * period);
    @(posedge ahb_hclk);
    #(SKEW);
    fork
      u_ahb.transfer(0, REG_ID, 32'h0, 3'b010, data, resp, 0);
      begin
        #(HCLK_PERIOD / 2);
        rst_n = 1;
      end
    join
    if (resp != RESP_ERROR) begin
      model.fail($sformatf("access at the first edge after the cache reset answered %0d", resp));
    end
    reg_read(REG_ID, data);
    if (data != ID_VALUE) begin
      model.fail($sformatf("ID read at the fifth edge after the cache reset gives %h", data));
    end
  endtask

  // every client has seen ready after the reset; the clients check the 48-cycle bound
  task automatic wait_ready();
    bit all_ready;
    do begin
      @(posedge clk);
      #(SKEW);
      all_ready = 1;
      for (int client = 0; client < CLIENTS; client++) begin
        if (!model.client_ready_seen[client]) begin
          all_ready = 0;
        end
      end
    end while (!all_ready);
  endtask

  // both resets fall before the first clock edge, so the synchronizers see an edge to act on
  task automatic power_up();
    #(1ps);
    rst_n = 0;
    ahb_hresetn = 0;
    repeat (CACHE_RESET_CYCLES) @(posedge clk);
    #(cycle_fraction(50));
    rst_n = 1;
    ahb_hresetn = 1;
    wait_ready();
    check_identity();
  endtask

  // ahb access

  task automatic ahb_access(bit write, logic [11:0] addr, logic [31:0] wdata, int expected, output logic [31:0] rdata,
                            output int resp, input logic [2:0] size = 3'b010);
    u_ahb.transfer(write, addr, wdata, size, rdata, resp);
    if (expected != RESP_ANY && resp != expected) begin
      model.fail($sformatf("ahb %s of %h answered %0d, expected %0d", write ? "write" : "read", addr, resp, expected));
    end
    if (write && resp == RESP_OKAY && addr != REG_CMD && addr != REG_ERR_INJECT) begin
      model.register_written(addr, wdata);
    end
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, int expected = RESP_OKAY);
    logic [31:0] rdata;
    int resp;
    ahb_access(1, addr, data, expected, rdata, resp);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input int expected = RESP_OKAY);
    int resp;
    ahb_access(0, addr, 32'h0, expected, data, resp);
  endtask

  // reads back a register against what software last wrote to it
  task automatic reg_check(logic [11:0] addr);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    reg_read(addr, data);
    model.expected_read(addr, value, mask);
    if (((data ^ value) & mask) != 0) begin
      model.fail($sformatf("register %h reads %h, expected %h under mask %h", addr, data, value, mask));
    end
  endtask

  task automatic check_identity();
    logic [31:0] data;
    reg_read(REG_ID, data);
    if (data != ID_VALUE) begin
      model.fail($sformatf("ID reads %h", data));
    end
    reg_read(REG_STATUS, data);
    if (!data[1]) begin
      model.fail("STATUS init done is low after request ready rose");
    end
  endtask

  task automatic command(int op, int entry = 0, int block = 0, int expected = RESP_OKAY);
    logic [31:0] data;
    logic [31:0] rdata;
    int resp;
    data = '0;
    data[2:0] = 3'(op);
    data[11:8] = 4'(entry);
    data[22:16] = 7'(block);
    if (expected == RESP_OKAY) begin
      model.command_begin(op, entry, block);
    end
    u_ahb.transfer(1, REG_CMD, data, 3'b010, rdata, resp);
    model.command_end(resp == RESP_OKAY);
    if (resp != expected) begin
      model.fail($sformatf("command %0d answered %0d, expected %0d", op, resp, expected));
    end
  endtask

  task automatic wait_command_done(int limit = 4000);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > limit / 8) begin
        model.fail("command still busy");
        finish_test();
      end
    end while (status[0]);
  endtask

  task automatic write_stage(logic [255:0] value);
    for (int word = 0; word < 8; word++) begin
      reg_write(REG_STAGE0 + 12'(4 * word), value[32*word +: 32]);
    end
    model.stage_known = 1;
  endtask

  task automatic overlay_block_write(int block, logic [255:0] value);
    write_stage(value);
    command(OP_OVERLAY_UPDATE, 0, block);
    wait_command_done();
  endtask

  task automatic overlay_control(logic [47:0] base, bit enable);
    reg_write(REG_OVL_BASE_LO, {base[31:12], 12'h0});
    reg_write(REG_OVL_BASE_HI, {16'h0, base[47:32]});
    reg_write(REG_OVL_CTRL, {31'h0, enable});
    command(OP_OVERLAY_CONTROL);
    wait_command_done();
  endtask

  task automatic patch_program(int entry, logic [47:0] addr, int client, logic [15:0] wave, logic [15:0] mask,
                               logic [255:0] low, logic [255:0] high, bit commit = 1);
    logic [31:0] noise;
    noise = 32'(model.random.next());
    reg_write(REG_PATCH_SEL, {noise[31:4], 4'(entry)});
    reg_write(REG_PATCH_LINE_LO, {addr[31:6], noise[5:0]});
    reg_write(REG_PATCH_LINE_HI, {noise[31:16], addr[47:32]});
    reg_write(REG_PATCH_MATCH, {1'b1, noise[12:0], 2'(client), wave});
    reg_write(REG_PATCH_MASK, {noise[15:0], mask});
    write_stage(low);
    reg_write(REG_PATCH_DATA, 32'h0);
    write_stage(high);
    reg_write(REG_PATCH_DATA, 32'h1);
    reg_check(REG_PATCH_LINE_LO);
    reg_check(REG_PATCH_LINE_HI);
    reg_check(REG_PATCH_MATCH);
    reg_check(REG_PATCH_MASK);
    if (commit) begin
      command(OP_PATCH_COMMIT, entry);
      wait_command_done();
    end
  endtask

  task automatic invalidate_line(logic [47:0] addr, bit rewrite);
    if (rewrite) begin
      model.rewrite_line(addr[47:6]);
    end
    reg_write(REG_CMD_ADDR_LO, {addr[31:6], 6'h0});
    reg_write(REG_CMD_ADDR_HI, {16'h0, addr[47:32]});
    command(OP_INVALIDATE_LINE);
    wait_command_done();
  endtask

  // traffic

  function automatic logic [15:0] random_wave();
    return 16'(model.random.next());
  endfunction

  // bits 4:0 of a fetch address have no effect, so they are always noise
  function automatic logic [47:0] with_noise(logic [47:0] addr);
    return {addr[47:5], 5'(model.random.next())};
  endfunction

  // fails when nothing returns for longer than the slowest l2 answer
  task automatic wait_drain(int stall_limit = 3000);
    int quiet;
    longint progress;
    longint last_progress;
    quiet = 0;
    last_progress = -1;
    while (model.outstanding_total() > 0 || model.l2_outstanding > 0) begin
      @(posedge clk);
      progress = 0;
      for (int client = 0; client < CLIENTS; client++) begin
        progress += model.returned[client] + model.accepted[client];
      end
      quiet = progress == last_progress ? quiet + 1 : 0;
      last_progress = progress;
      if (quiet > stall_limit) begin
        model.fail($sformatf("no fetch accepted or returned for %0d cycles", stall_limit));
        model.report_outstanding();
        finish_test();
      end
    end
    repeat (16) @(posedge clk);
  endtask

  task automatic fetch_one(int client, logic [47:0] addr, logic [15:0] wave, bit measured = 0);
    void'(model.push_fetch(client, with_noise(addr), wave, measured));
    wait_drain(2000);
  endtask

  task automatic hold_all(bit hold);
    for (int client = 0; client < CLIENTS; client++) begin
      model.client_hold[client] = hold;
    end
  endtask

  task automatic set_clients(int gap_percent, int consume_min, int consume_max);
    for (int client = 0; client < CLIENTS; client++) begin
      model.client_gap_percent[client] = gap_percent;
      model.consume_min[client] = consume_min;
      model.consume_max[client] = consume_max;
    end
  endtask

  task automatic set_l2(int latency_min, int latency_max, int ready_percent, int beat_gap_max, bit shuffle);
    model.l2_latency_min = latency_min;
    model.l2_latency_max = latency_max;
    model.l2_ready_percent = ready_percent;
    model.l2_beat_gap_min = 0;
    model.l2_beat_gap_max = beat_gap_max;
    model.l2_shuffle = shuffle;
  endtask

  task automatic expect_requests(logic [47:0] addr, int expected, string label);
    if (model.requests_of(addr[47:6]) != expected) begin
      model.fail($sformatf("%s: line %h made %0d l2 requests, expected %0d", label, addr[47:6],
                           model.requests_of(addr[47:6]), expected));
    end
  endtask

  // overlay blocks and patch entries the random traffic may use
  int overlay_blocks [$];
  logic [47:0] patch_addr [$];
  int patch_client [$];
  logic [15:0] patch_wave [$];
  logic [15:0] patch_mask [$];
  logic [47:0] overlay_base_active = OVERLAY_BASE;
  int pool_tags = 6;
  int pool_bank = -1;

  function automatic logic [47:0] random_address(int client, output logic [15:0] wave);
    int choice;
    int entry;
    logic [47:0] addr;
    choice = int'(model.random.below(100));
    wave = random_wave();
    if (choice < 55) begin
      addr = block_address(TAG_POOL + model.random.below(pool_tags), model.random.below(4) * 9,
                           pool_bank >= 0 ? pool_bank : model.random.below(BANKS), model.random.below(2));
    end else if (choice < 75) begin
      addr = block_address(TAG_COLD + model.random.below(4096), model.random.below(32), model.random.below(BANKS),
                           model.random.below(2));
    end else if (choice < 88 && overlay_blocks.size() > 0) begin
      addr = overlay_base_active + 48'(32 * overlay_blocks[model.random.below(overlay_blocks.size())]);
    end else if (patch_addr.size() > 0) begin
      entry = int'(model.random.below(patch_addr.size()));
      addr = patch_addr[entry] + 48'(32 * model.random.below(2));
      if (patch_client[entry] == client && model.random.chance(70)) begin
        wave = patch_wave[entry] ^ (random_wave() & ~patch_mask[entry]);
      end
    end else begin
      addr = block_address(TAG_POOL, 0, 0, 0);
    end
    return with_noise(addr);
  endfunction

  task automatic push_random(int client, int count);
    logic [47:0] addr;
    logic [15:0] wave;
    for (int index = 0; index < count; index++) begin
      addr = random_address(client, wave);
      void'(model.push_fetch(client, addr, wave));
    end
  endtask

  task automatic setup_overlay_and_patches(int blocks = 8);
    logic [47:0] addr;
    int all_blocks [8] = '{0, 1, 2, 17, 64, 65, 100, 127};
    overlay_blocks.delete();
    for (int index = 0; index < blocks; index++) begin
      overlay_blocks.push_back(all_blocks[index]);
    end
    reg_write(REG_OVL_BASE_LO, {OVERLAY_BASE[31:12], 12'h0});
    reg_write(REG_OVL_BASE_HI, {16'h0, OVERLAY_BASE[47:32]});
    reg_write(REG_OVL_CTRL, 32'h1);
    foreach (overlay_blocks[index]) begin
      overlay_block_write(overlay_blocks[index], model.random.block());
    end
    overlay_base_active = OVERLAY_BASE;

    patch_addr.delete();
    patch_client.delete();
    patch_wave.delete();
    patch_mask.delete();
    addr = block_address(TAG_POOL + 1, 9, 1, 0);
    patch_addr.push_back(addr);
    patch_client.push_back(0);
    patch_wave.push_back(16'h0A00);
    patch_mask.push_back(16'hFF00);
    patch_program(1, addr, 0, 16'h0A00, 16'hFF00, model.random.block(), model.random.block());
    addr = block_address(TAG_COLD + 7, 3, 2, 0);
    patch_addr.push_back(addr);
    patch_client.push_back(2);
    patch_wave.push_back(16'h5555);
    patch_mask.push_back(16'hFFFF);
    patch_program(4, addr, 2, 16'h5555, 16'hFFFF, model.random.block(), model.random.block());
    addr = OVERLAY_BASE + 48'h40;
    patch_addr.push_back(addr);
    patch_client.push_back(3);
    patch_wave.push_back(16'h0000);
    patch_mask.push_back(16'h0000);
    patch_program(11, addr, 3, 16'h0, 16'h0, model.random.block(), model.random.block());
  endtask

  task automatic finish_test();
    model.report_outstanding();
    if (clk_rises - clk_falls > 1 || clk_falls > clk_rises || hclk_rises - hclk_falls > 1 || hclk_falls > hclk_rises) begin
      model.fail($sformatf("clock edges lost: clk %0d rising %0d falling, hclk %0d rising %0d falling", clk_rises,
                           clk_falls, hclk_rises, hclk_falls));
    end
    if (model.measured_count > 0 && model.measured_latency_max > 8) begin
      model.fail($sformatf("an uncontended hit took %0d cycles", model.measured_latency_max));
    end
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", model.errors);
    end
    $finish;
  endtask

  // workload: sustained bank-disjoint hits

  task automatic test_workload();
    longint requests_before;
    longint window_cycles;
    real bytes_per_cycle;
    realtime window_start_time;
    realtime window_end_time;
    int streamed;

    for (int client = 0; client < CLIENTS; client++) begin
      model.client_slots[client] = CREDIT_MAX;
    end
    set_l2(4, 12, 100, 0, 0);
    power_up();

    // warm-up misses
    for (int client = 0; client < CLIENTS; client++) begin
      for (int set = 0; set < 16; set++) begin
        for (int half = 0; half < 2; half++) begin
          void'(model.push_fetch(client, with_noise(block_address(TAG_WORK + client, set, client, half)),
                                 16'(client * 256 + set)));
        end
      end
    end
    wait_drain();

    // hits one at a time, no contention
    requests_before = model.l2_requests_total;
    for (int client = 0; client < CLIENTS; client++) begin
      for (int index = 0; index < 8; index++) begin
        int bank;
        bank = (client + index) % BANKS;
        fetch_one(client, block_address(TAG_WORK + bank, 2 * index + 1, bank, index % 2), random_wave(), 1);
      end
    end
    if (model.l2_requests_total != requests_before) begin
      model.fail("resident lines made l2 requests");
    end

    // each client streams from its own bank
    window_cycles = 2000;
    streamed = int'(window_cycles) + 600;
    model.window_start = cycle + 300;
    model.window_end = model.window_start + window_cycles;
    model.window_returns = 0;
    for (int client = 0; client < CLIENTS; client++) begin
      for (int index = 0; index < streamed; index++) begin
        void'(model.push_fetch(client, with_noise(block_address(TAG_WORK + client, (index / 2) % 16, client, index % 2)),
                               16'(index)));
      end
    end
    requests_before = model.l2_requests_total;
    while (cycle < model.window_start) begin
      @(posedge clk);
    end
    window_start_time = $realtime;
    while (cycle < model.window_end) begin
      @(posedge clk);
    end
    window_end_time = $realtime;
    for (int client = 0; client < CLIENTS; client++) begin
      if (model.todo[client].size() == 0) begin
        model.fail($sformatf("client %0d ran out of fetches inside the window", client));
      end
    end
    wait_drain();
    if (model.l2_requests_total != requests_before) begin
      model.fail("the hit stream made l2 requests");
    end

    bytes_per_cycle = 32.0 * real'(model.window_returns) / real'(window_cycles);
    $display("FIGURE hit_bytes_per_cycle %0.2f", bytes_per_cycle);
    $display("FIGURE hit_latency_cycles %0d", model.measured_latency_max);
    $display("FIGURE window_start_ns %0.1f", window_start_time / 1ns);
    $display("FIGURE window_end_ns %0.1f", window_end_time / 1ns);
    if (model.measured_count != 32) begin
      model.fail($sformatf("%0d of 32 latency probes returned", model.measured_count));
    end
    if (model.window_returns != longint'(CLIENTS) * window_cycles) begin
      model.fail($sformatf("%0d returns in %0d cycles of bank-disjoint hits, one per client and cycle expected",
                           model.window_returns, window_cycles));
    end
  endtask

  // line-SRAM server at full rate

  // sampled at the falling edge, which holds what the clients take at the next rising edge
  task automatic server_window(int client, int window_cycles, string label, output real per_cycle);
    int returns;
    int empty_cycles;
    int ready_low_cycles;
    longint first_empty;
    longint first_ready_low;
    returns = 0;
    empty_cycles = 0;
    ready_low_cycles = 0;
    first_empty = -1;
    first_ready_low = -1;
    repeat (window_cycles) begin
      @(negedge clk);
      if (cl_ret_valid[client]) begin
        returns++;
      end else begin
        empty_cycles++;
        if (first_empty < 0) begin
          first_empty = cycle;
        end
      end
      for (int other = 0; other < CLIENTS; other++) begin
        if (!cl_req_ready[other]) begin
          ready_low_cycles++;
          if (first_ready_low < 0) begin
            first_ready_low = cycle;
          end
        end
      end
    end
    if (model.todo[client].size() == 0) begin
      model.fail($sformatf("%s: client %0d ran out of fetches inside the window", label, client));
    end
    if (empty_cycles > 0) begin
      model.fail($sformatf("%s: %0d of %0d cycles without a return to client %0d, the first at cycle %0d", label,
                           empty_cycles, window_cycles, client, first_empty));
    end
    if (ready_low_cycles > 0) begin
      model.fail($sformatf("%s: request ready low in %0d client cycles of the window, the first at cycle %0d", label,
                           ready_low_cycles, first_ready_low));
    end
    per_cycle = real'(returns) / real'(window_cycles);
  endtask

  // server returns to all clients together, told apart from bank returns by their address; each client must
  // receive a quarter of them within one return
  task automatic shared_window(int window_cycles, output real per_cycle);
    int returns [CLIENTS];
    int total;
    logic [47:0] addr;
    for (int client = 0; client < CLIENTS; client++) begin
      returns[client] = 0;
    end
    repeat (window_cycles) begin
      @(negedge clk);
      for (int client = 0; client < CLIENTS; client++) begin
        addr = {cl_ret_addr[client], 5'h0};
        if (cl_ret_valid[client] && (addr[47:12] == OVERLAY_BASE[47:12] || addr[13 +: 35] == 35'(TAG_COLD + 700))) begin
          returns[client]++;
        end
      end
    end
    total = 0;
    for (int client = 0; client < CLIENTS; client++) begin
      total += returns[client];
      if (model.todo[client].size() == 0) begin
        model.fail($sformatf("shared server stream: client %0d ran out of fetches inside the window", client));
      end
    end
    for (int client = 0; client < CLIENTS; client++) begin
      if (returns[client] * CLIENTS < total - CLIENTS) begin
        model.fail($sformatf("shared server stream: client %0d got %0d of %0d server returns", client, returns[client],
                             total));
      end
    end
    per_cycle = real'(total) / real'(window_cycles);
    $display("shared server stream: %0d server returns in %0d cycles (%0d %0d %0d %0d by client)", total,
             window_cycles, returns[0], returns[1], returns[2], returns[3]);
    if (total < window_cycles) begin
      model.fail($sformatf("shared server stream: %0d server returns in %0d cycles, one per cycle expected", total,
                           window_cycles));
    end
  endtask

  task automatic test_server();
    int client;
    int window_cycles;
    int streamed;
    int blocks [$];
    logic [47:0] patch_line;
    logic [15:0] patch_wave;
    longint requests_before;
    real overlay_rate;
    real patch_rate;
    real shared_rate;
    client = 1;
    window_cycles = 256;
    streamed = window_cycles + 104;
    for (int other = 0; other < CLIENTS; other++) begin
      model.client_slots[other] = CREDIT_MAX;
    end
    set_clients(0, 0, 0);
    set_l2(4, 12, 100, 0, 0);
    power_up();

    // consecutive fetches alternate between the two overlay SRAMs
    reg_write(REG_OVL_BASE_LO, {OVERLAY_BASE[31:12], 12'h0});
    reg_write(REG_OVL_BASE_HI, {16'h0, OVERLAY_BASE[47:32]});
    reg_write(REG_OVL_CTRL, 32'h1);
    for (int index = 0; index < 24; index++) begin
      blocks.push_back(64 * (index % 2) + 5 * (index / 2) + index % 3);
      overlay_block_write(blocks[index], model.random.block());
    end
    patch_line = block_address(TAG_COLD + 700, 21, 2, 0);
    patch_wave = 16'h3C00;
    patch_program(5, patch_line, client, patch_wave, 16'hFF00, model.random.block(), model.random.block());

    // overlay stream
    requests_before = model.l2_requests_total;
    for (int index = 0; index < streamed; index++) begin
      void'(model.push_fetch(client, with_noise(OVERLAY_BASE + 48'(32 * blocks[index % blocks.size()])), random_wave(),
                             1));
    end
    repeat (48) @(posedge clk);
    server_window(client, window_cycles, "overlay stream", overlay_rate);
    wait_drain();

    // patched line, both halves, waves that differ outside the mask
    for (int index = 0; index < streamed; index++) begin
      void'(model.push_fetch(client, with_noise(patch_line + 48'(32 * (index % 2))),
                             patch_wave ^ (random_wave() & 16'h00FF), 1));
    end
    repeat (48) @(posedge clk);
    server_window(client, window_cycles, "patch stream", patch_rate);
    wait_drain();
    if (model.l2_requests_total != requests_before) begin
      model.fail($sformatf("overlay and patch streams made %0d l2 requests", model.l2_requests_total - requests_before));
    end

    // every client streams overlay blocks, its own bank's resident lines and, for client 1, the patched line,
    // so the server's queue is shared by four clients and its returns meet the banks' at every return port.
    // The server still returns one fetch per cycle, and every client gets a fair share of it.
    for (int other = 0; other < CLIENTS; other++) begin
      for (int set = 0; set < 4; set++) begin
        void'(model.push_fetch(other, with_noise(block_address(TAG_WORK + other, set, other, 0)), random_wave()));
      end
    end
    wait_drain();
    requests_before = model.l2_requests_total;
    for (int other = 0; other < CLIENTS; other++) begin
      for (int index = 0; index < streamed; index++) begin
        case (index % 4)
          0, 2: void'(model.push_fetch(other, with_noise(OVERLAY_BASE + 48'(32 * blocks[(index + 5 * other) % blocks.size()])),
                                       random_wave()));
          1: void'(model.push_fetch(other, with_noise(block_address(TAG_WORK + other, (index / 4) % 4, other, 0)),
                                    random_wave()));
          default: begin
            if (other == client) begin
              void'(model.push_fetch(other, with_noise(patch_line + 48'(32 * (index % 8 / 4))),
                                     patch_wave ^ (random_wave() & 16'h00FF)));
            end else begin
              void'(model.push_fetch(other, with_noise(OVERLAY_BASE + 48'(32 * blocks[index % blocks.size()])),
                                     random_wave()));
            end
          end
        endcase
      end
    end
    repeat (48) @(posedge clk);
    shared_window(window_cycles, shared_rate);
    wait_drain();
    if (model.l2_requests_total != requests_before) begin
      model.fail($sformatf("shared server stream made %0d l2 requests", model.l2_requests_total - requests_before));
    end

    $display("FIGURE overlay_returns_per_cycle %0.3f", overlay_rate);
    $display("FIGURE patch_returns_per_cycle %0.3f", patch_rate);
    $display("FIGURE server_returns_per_cycle %0.3f", overlay_rate < patch_rate ? overlay_rate : patch_rate);
    $display("FIGURE server_latency_cycles %0d", model.measured_latency_max);
    if (model.measured_count != 2 * streamed) begin
      model.fail($sformatf("%0d of %0d streamed fetches returned", model.measured_count, 2 * streamed));
    end
  endtask

  // random mixed traffic

  task automatic background_commands();
    int pause;
    logic [47:0] addr;
    logic [31:0] data;
    background_done = 0;
    while (background_running) begin
      pause = int'(model.random.range(100, 400));
      repeat (pause) @(posedge ahb_hclk);
      if (!background_running) begin
        break;
      end
      case (model.random.below(5))
        0: begin
          for (int line = 0; line < 4; line++) begin
            model.rewrite_line(48'(block_address(TAG_POOL + model.random.below(pool_tags), model.random.below(4) * 9,
                                                 model.random.below(BANKS), 0) >> 6));
          end
          command(OP_INVALIDATE_ALL);
          wait_command_done();
        end
        1, 2: begin
          addr = block_address(TAG_POOL + model.random.below(pool_tags), model.random.below(4) * 9,
                               model.random.below(BANKS), 0);
          invalidate_line(addr, 1);
        end
        3: begin
          reg_read(REG_ERR_TAG_COUNT, data);
          reg_read(REG_FILL_DROP_COUNT, data);
        end
        default: begin
          reg_read(REG_STATUS, data);
        end
      endcase
    end
    background_done = 1;
  endtask

  task automatic random_phase(int kind, int count);
    int starved;
    starved = -1;
    pool_tags = 6;
    pool_bank = -1;
    set_clients(int'(model.random.below(30)), 0, int'(model.random.below(4)));
    for (int client = 0; client < CLIENTS; client++) begin
      model.client_withdraw_percent[client] = int'(model.random.below(3)) * 10;
    end
    case (kind)
      0: set_l2(0, 16, 90, 0, 0);
      1: set_l2(60, 200, 40, 3, 1);
      2: begin
        set_l2(10, 40, 100, 1, 1);
        pool_tags = 2;
        set_clients(0, 0, 2);
      end
      3: begin
        set_l2(8, 30, 100, 0, 0);
        starved = int'(model.random.below(CLIENTS));
        pool_bank = starved;
      end
      default: begin
        set_l2(0, 1, 100, 0, 1);
        model.l2_hold = 1;
      end
    endcase
    $display("random phase kind %0d at cycle %0d, %0d fetches per client", kind, cycle, count);

    background_running = 1;
    fork
      background_commands();
    join_none

    if (starved >= 0) begin
      // the starved client misses in one bank while the others stream hits there
      model.client_starve[starved] = 1;
      for (int client = 0; client < CLIENTS; client++) begin
        if (client == starved) begin
          for (int index = 0; index < count / 4; index++) begin
            void'(model.push_fetch(client, with_noise(block_address(TAG_COLD + model.random.below(4096),
                                                                    model.random.below(32), starved,
                                                                    model.random.below(2))), random_wave()));
          end
        end else begin
          for (int index = 0; index < count; index++) begin
            void'(model.push_fetch(client, with_noise(block_address(TAG_POOL + model.random.below(2), 0, starved,
                                                                    index % 2)), random_wave()));
          end
        end
      end
      repeat (800) @(posedge clk);
      model.client_starve[starved] = 0;
    end else begin
      for (int client = 0; client < CLIENTS; client++) begin
        push_random(client, count);
      end
      if (kind == 4) begin
        repeat (300) @(posedge clk);
        model.l2_hold = 0;
      end
    end

    wait_drain();
    background_running = 0;
    while (!background_done) begin
      @(posedge clk);
    end
  endtask

  task automatic test_random();
    for (int client = 0; client < CLIENTS; client++) begin
      model.client_slots[client] = int'(model.random.range(2, CREDIT_MAX));
      model.credit_delay_max[client] = int'(model.random.below(2)) * 40;
      $display("client %0d: %0d fetch-buffer slots", client, model.client_slots[client]);
    end
    power_up();
    setup_overlay_and_patches();
    for (int round = 0; round < 2; round++) begin
      for (int kind = 0; kind < 5; kind++) begin
        random_phase(kind, 300);
      end
    end
  endtask

  // collisions on one line and one set

  task automatic test_collisions();
    logic [47:0] addr;
    logic [47:0] lines [6];
    int line_number;
    longint requests_before;
    line_number = 0;
    set_l2(6, 20, 100, 0, 0);
    power_up();

    // pseudo-LRU victims follow the tree in every set, each way in turn; hits come on consecutive cycles, the set
    // sixteen apart is touched in between, and a second fetch of each new line joins its miss without a touch
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int pair = 0; pair < 16; pair++) begin
        int pair_victim [2];
        int way_victim [2][2];
        int victim;
        int side;
        int way;
        int tag;
        logic [47:0] resident [2][4];
        tag = TAG_EDGE + 2048 + 16 * (16 * bank + pair);
        for (side = 0; side < 2; side++) begin
          for (way = 0; way < 4; way++) begin
            resident[side][way] = block_address(tag + 4 * side + way, pair + 16 * side, bank, 0);
            void'(model.push_fetch(bank, with_noise(resident[side][way]), random_wave()));
            pair_victim[side] = way < 2 ? 1 : 0;
            way_victim[side][way / 2] = way ^ 1;
          end
        end
        wait_drain();
        for (int step = 0; step < 8; step++) begin
          for (side = 0; side < 2; side++) begin
            for (int touch = 0; touch < 3; touch++) begin
              case (touch)
                0: way = int'(model.random.below(4));
                1: way = (step / 2) ^ 1;
                default: way = (step / 2) ^ 2 ^ int'(model.random.below(2));
              endcase
              void'(model.push_fetch(bank, with_noise(resident[side][way] + 48'(32 * model.random.below(2))),
                                     random_wave()));
              pair_victim[side] = way < 2 ? 1 : 0;
              way_victim[side][way / 2] = way ^ 1;
            end
          end
          wait_drain();
          side = step % 2;
          victim = way_victim[side][pair_victim[side]];
          resident[side][victim] = block_address(tag + 8 + step, pair + 16 * side, bank, 0);
          void'(model.push_fetch((bank + 1) % CLIENTS, with_noise(resident[side][victim]), random_wave()));
          void'(model.push_fetch((bank + 1) % CLIENTS, with_noise(resident[side][victim] + 48'h20), random_wave()));
          wait_drain();
          pair_victim[side] = victim < 2 ? 1 : 0;
          way_victim[side][victim / 2] = victim ^ 1;
          requests_before = model.l2_requests_total;
          for (way = 0; way < 4; way++) begin
            void'(model.push_fetch((bank + 2) % CLIENTS, with_noise(resident[side][way] + 48'h20), random_wave()));
            pair_victim[side] = way < 2 ? 1 : 0;
            way_victim[side][way / 2] = way ^ 1;
          end
          wait_drain();
          if (model.l2_requests_total != requests_before) begin
            model.fail($sformatf("bank %0d set %0d: a miss evicted another way than way %0d of the pseudo-LRU tree", bank,
                                 pair + 16 * side, victim));
          end
        end
      end
    end

    // four clients, one missing line, same cycle
    for (int bank = 0; bank < BANKS; bank++) begin
      addr = block_address(TAG_EDGE + line_number, bank, bank, 0);
      line_number++;
      hold_all(1);
      for (int client = 0; client < CLIENTS; client++) begin
        void'(model.push_fetch(client, with_noise(addr + 48'(32 * (client % 2))), random_wave()));
      end
      repeat (2) @(posedge clk);
      hold_all(0);
      wait_drain();
      expect_requests(addr, 1, "same-cycle fetches");

      // the four answers took the slots around the fill's writes, which must still have written both halves
      void'(model.push_fetch((bank + 1) % CLIENTS, with_noise(addr), random_wave()));
      void'(model.push_fetch((bank + 2) % CLIENTS, with_noise(addr + 48'h20), random_wave()));
      wait_drain();
      expect_requests(addr, 1, "line filled for four waiters");
    end

    // consecutive cycles, and two cycles apart
    for (int spacing = 1; spacing <= 2; spacing++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        addr = block_address(TAG_EDGE + line_number, bank + 4, bank, 0);
        line_number++;
        hold_all(1);
        for (int client = 0; client < CLIENTS; client++) begin
          void'(model.push_fetch(client, with_noise(addr + 48'(32 * model.random.below(2))), random_wave()));
        end
        repeat (2) @(posedge clk);
        for (int client = 0; client < CLIENTS; client++) begin
          model.client_hold[(client + bank) % CLIENTS] = 0;
          repeat (spacing) @(posedge clk);
        end
        wait_drain();
        expect_requests(addr, 1, $sformatf("fetches %0d cycles apart", spacing));
      end
    end

    // one client, both halves back to back
    for (int bank = 0; bank < BANKS; bank++) begin
      addr = block_address(TAG_EDGE + line_number, bank + 8, bank, 0);
      line_number++;
      model.client_hold[bank] = 1;
      void'(model.push_fetch(bank, with_noise(addr), random_wave()));
      void'(model.push_fetch(bank, with_noise(addr + 48'h20), random_wave()));
      void'(model.push_fetch(bank, with_noise(addr), random_wave()));
      repeat (2) @(posedge clk);
      model.client_hold[bank] = 0;
      wait_drain();
      expect_requests(addr, 1, "one client, three fetches of one line");
    end

    // five fetches of one missing line reach its bank on five consecutive cycles, from four clients and from one
    for (int round = 0; round < 2 * BANKS; round++) begin
      int bank;
      bank = round % BANKS;
      addr = block_address(TAG_EDGE + 512 + round, 28 + round / BANKS, bank, 0);
      if (round < BANKS) begin
        hold_all(1);
        for (int index = 0; index < 5; index++) begin
          void'(model.push_fetch(index % CLIENTS, with_noise(addr + 48'(32 * (index % 2))), 16'(index)));
        end
        repeat (2) @(posedge clk);
        hold_all(0);
      end else begin
        for (int index = 0; index < 5; index++) begin
          void'(model.push_fetch(bank, with_noise(addr + 48'(32 * (index % 2))), 16'(index)));
        end
      end
      wait_drain();
      expect_requests(addr, 1, "five fetches of one line on consecutive cycles");
    end

    // three tracker entries busy, then misses to two new lines back to back, in other sets and then all in one set
    for (int round = 0; round < 2 * BANKS; round++) begin
      int bank;
      bit one_set;
      bank = round % BANKS;
      one_set = round >= BANKS;
      for (int index = 0; index < 5; index++) begin
        lines[index] = block_address(TAG_EDGE + 520 + 8 * round + index, one_set ? 31 : 26 + index, bank, 0);
      end
      model.l2_hold = 1;
      for (int index = 0; index < 3; index++) begin
        void'(model.push_fetch(index, with_noise(lines[index]), random_wave()));
      end
      repeat (30) @(posedge clk);
      hold_all(1);
      for (int client = 0; client < CLIENTS; client++) begin
        void'(model.push_fetch(client, with_noise(lines[3] + 48'(32 * (client % 2))), random_wave()));
      end
      void'(model.push_fetch(3, with_noise(lines[4]), random_wave()));
      repeat (2) @(posedge clk);
      hold_all(0);
      repeat (60) @(posedge clk);
      if (u_l2.bank_outstanding[bank] != 2 || model.l2_outstanding != 2) begin
        model.fail($sformatf("bank %0d: %0d l2 requests (%0d in all) with five misses waiting, two fill-buffer lines expected",
                             bank, u_l2.bank_outstanding[bank], model.l2_outstanding));
      end
      model.l2_hold = 0;
      wait_drain();
      for (int index = 0; index < 5; index++) begin
        expect_requests(lines[index], 1, "misses behind three busy tracker entries");
      end
    end

    // every tracker entry busy and a fetch of a new line at the head; the fills come back to back and the fetch
    // arrives at a different cycle in each round
    for (int round = 0; round < 32; round++) begin
      int bank;
      bank = round % BANKS;
      set_l2(0, 0, 100, 0, 0);
      model.l2_hold = 1;
      for (int index = 0; index < 5; index++) begin
        lines[index] = block_address(TAG_EDGE + 600 + 8 * round + index, round % 2 == 0 ? 16 : 16 + index, bank, 0);
      end
      for (int index = 0; index < 4; index++) begin
        void'(model.push_fetch(index, with_noise(lines[index] + 48'(32 * (index % 2))), random_wave()));
      end

      // in the second half lines 1 and 3 get four waiters, so their answers meet the writes of the fill before them
      for (int client = 0; client < CLIENTS && round >= 16; client++) begin
        for (int index = 1; index < 4; index += 2) begin
          if (client != index) begin
            void'(model.push_fetch(client, with_noise(lines[index] + 48'(32 * (client % 2))), random_wave()));
          end
        end
      end
      repeat (30) @(posedge clk);
      fork
        begin
          repeat (round % 16) @(posedge clk);
          void'(model.push_fetch(bank, with_noise(lines[4]), random_wave()));
        end
        begin
          repeat (6) @(posedge clk);
          model.l2_hold = 0;
        end
      join
      wait_drain();
      for (int index = 0; index < 5; index++) begin
        expect_requests(lines[index], 1, "fetch waiting behind four busy tracker entries");
      end
    end
    set_l2(6, 20, 100, 0, 0);

    // more waiters than an entry holds, the fill landing at every offset of the replay
    for (int delay = 0; delay < 16; delay++) begin
      addr = block_address(TAG_EDGE + line_number, 12 + delay % 8, delay % BANKS, 0);
      line_number++;
      set_l2(12 + delay, 12 + delay, 100, delay % 3, 0);
      hold_all(1);
      for (int client = 0; client < CLIENTS; client++) begin
        for (int wave = 0; wave < 2 + delay % 3; wave++) begin
          void'(model.push_fetch(client, with_noise(addr + 48'(32 * (wave % 2))), 16'(256 * client + wave)));
        end
      end
      repeat (2) @(posedge clk);
      for (int client = 0; client < CLIENTS; client++) begin
        model.client_hold[client] = 0;
        if (delay % 2 == 1) begin
          @(posedge clk);
        end
      end
      wait_drain();
    end
    set_l2(6, 20, 100, 0, 0);

    // evictions and refills of used ways in every bank
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int way = 0; way < 6; way++) begin
        lines[way] = block_address(TAG_EDGE + 64 + 8 * bank + way, 20 + bank, bank, 0);
      end
      for (int way = 0; way < 4; way++) begin
        fetch_one(bank, lines[way], random_wave());
      end
      requests_before = model.l2_requests_total;
      for (int way = 0; way < 4; way++) begin
        fetch_one((bank + way) % CLIENTS, lines[way] + 48'h20, random_wave());
      end
      if (model.l2_requests_total != requests_before) begin
        model.fail($sformatf("bank %0d: four lines of one set do not stay resident", bank));
      end
      // the most recently used way is never the victim
      fetch_one(bank, lines[0], random_wave());
      fetch_one(bank, lines[4], random_wave());
      requests_before = model.l2_requests_total;
      fetch_one(bank, lines[4], random_wave());
      fetch_one(bank, lines[0] + 48'h20, random_wave());
      if (model.l2_requests_total != requests_before) begin
        model.fail($sformatf("bank %0d: the line just filled or the most recently used one was evicted", bank));
      end
      fetch_one(bank, lines[5], random_wave());
      for (int round = 0; round < 2; round++) begin
        for (int way = 5; way >= 0; way--) begin
          fetch_one((bank + way) % CLIENTS, lines[way] + 48'(32 * round), random_wave());
        end
      end
      requests_before = model.l2_requests_total;
      for (int way = 0; way < 6; way++) begin
        void'(model.push_fetch(way % CLIENTS, with_noise(lines[way]), random_wave()));
      end
      wait_drain();
      if (model.l2_requests_total - requests_before < 2) begin
        model.fail($sformatf("bank %0d: six lines of one set all hit in four ways", bank));
      end
    end

    // fills back to back, into one bank and across banks
    for (int round = 0; round < 3; round++) begin
      model.l2_hold = 1;
      set_l2(0, 0, 100, 0, round == 2);
      for (int client = 0; client < CLIENTS; client++) begin
        for (int index = 0; index < 4; index++) begin
          int bank;
          bank = round == 0 ? 0 : index;
          addr = block_address(TAG_EDGE + 256 + 64 * round + 16 * client + index, 24 + index, bank, index % 2);
          void'(model.push_fetch(client, with_noise(addr), random_wave()));
        end
      end
      repeat (200) @(posedge clk);
      model.l2_hold = 0;
      wait_drain();
    end

    // a bank's return queue fills to its depth: client 0's answers from three other banks hold its return
    // port while its answers from this bank wait at the head, and other clients' answers and hits pile up
    // behind them. A reset grants every client its full sixteen credits.
    for (int client = 0; client < CLIENTS; client++) begin
      model.client_slots[client] = CREDIT_MAX;
    end
    set_clients(0, 0, 0);
    #(cycle_fraction(50));
    cache_reset();
    wait_ready();
    for (int round = 0; round < 8; round++) begin
      int bank;
      logic [47:0] hot;
      logic [47:0] own [2];
      logic [47:0] away [3];
      bank = (round % 2) * 2 + round / 4;
      hot = block_address(TAG_EDGE + 1100 + round, 29, bank, 0);
      fetch_one(1, hot, random_wave());
      for (int index = 0; index < 2; index++) begin
        own[index] = block_address(TAG_EDGE + 1150 + 2 * round + index, 27 + index, bank, 0);
      end
      for (int other = 0; other < 3; other++) begin
        away[other] = block_address(TAG_EDGE + 1200 + 4 * round + other, 30, (bank + other + 1) % BANKS, 0);
      end
      set_l2(0, 0, 100, 0, 0);
      model.l2_hold = 1;
      for (int index = 0; index < 4; index++) begin
        for (int other = 0; other < 3; other++) begin
          void'(model.push_fetch(0, with_noise(away[other] + 48'(32 * (index % 2))), 16'(16 * other + index)));
        end
        void'(model.push_fetch(0, with_noise(own[0] + 48'(32 * (index % 2))), 16'(64 + index)));
        void'(model.push_fetch(1 + index % 3, with_noise(own[1] + 48'(32 * (index % 2))), 16'(80 + index)));
      end
      repeat (40) @(posedge clk);
      for (int client = 2; client < CLIENTS; client++) begin
        for (int index = 0; index < 40; index++) begin
          void'(model.push_fetch(client, with_noise(hot + 48'(32 * (index % 2))), random_wave()));
        end
      end
      repeat (10) @(posedge clk);
      model.l2_script.push_back(away[0][47:6]);
      if (round % 4 < 2) begin
        model.l2_script.push_back(away[1][47:6]);
        model.l2_script.push_back(own[0][47:6]);
      end else begin
        model.l2_script.push_back(own[0][47:6]);
        model.l2_script.push_back(away[1][47:6]);
      end
      model.l2_script.push_back(away[2][47:6]);
      model.l2_script.push_back(own[1][47:6]);
      model.l2_script_gap = 0;
      model.l2_hold = 0;
      wait_drain();
      if (model.l2_script.size() != 0) begin
        model.fail($sformatf("round %0d: %0d scripted fills never requested", round, model.l2_script.size()));
        model.l2_script.delete();
      end
    end
    set_l2(6, 20, 100, 0, 0);
  endtask

  // return queue at its depth

  // the queue's fill is not seen at the ports, so it is bounded from the model, with every fetch of the watched
  // bank a hit and no command, miss or parity error in that bank. Its request queue head then issues whenever the
  // issue rule leaves room.
  // A client's three youngest fetches may still be in its two ingress entries and its classify register, and every
  // older one has reached its bank. Of those, one may be in egress (returned at the next edge), at most four wait in
  // the request queue, and the rest are lookups at E3 and E4 or queue entries, which the issue rule holds to six.
  // More than six outside egress therefore leave a head waiting, and the lookups and entries number at least the
  // count less four.
  // An entry leaves the queue at the edge before its return is sampled. While a head waits, a cycle with a pop
  // issues a lookup in the popped entry's place, and a cycle without one adds a lookup until six are reached. From
  // six, two cycles without a pop issue nothing, so all six are queue entries.
  localparam int UPSTREAM_ENTRIES = 3;
  localparam int REQUEST_QUEUE_DEPTH = 4;
  localparam int RETURN_QUEUE_DEPTH = 6;

  bit queue_watch = 0;
  int queue_watch_bank = 0;
  int queue_full_seen = 0;
  int queue_samples = 0;
  int queue_past [3];
  longint queue_returns [3];
  int queue_floor [3];

  function automatic int fetches_past_classify(int bank);
    int count;
    int index;
    count = 0;
    for (int client = 0; client < CLIENTS; client++) begin
      if (model.accept_history[client].size() == UPSTREAM_ENTRIES) begin
        foreach (model.outstanding[client][fetch]) begin
          if (model.outstanding[client][fetch].addr[7:6] == 2'(bank)
              && model.current().route(model.outstanding[client][fetch], index) == ROUTE_BANK
              && model.outstanding[client][fetch].accept_cycle < model.accept_history[client][0]) begin
            count++;
          end
        end
      end
    end
    return count;
  endfunction

  // each sample settles the edge before it, whose pop shows as a return at this edge
  always @(posedge clk) begin
    int popped;
    int popped_before;
    int excess;
    #(3 * SKEW);
    if (queue_watch) begin
      for (int step = 2; step > 0; step--) begin
        queue_past[step] = queue_past[step - 1];
        queue_returns[step] = queue_returns[step - 1];
        queue_floor[step] = queue_floor[step - 1];
      end
      queue_past[0] = fetches_past_classify(queue_watch_bank);
      queue_returns[0] = model.bank_returns[queue_watch_bank];
      queue_floor[0] = 0;
      queue_samples++;
      if (queue_samples >= 3) begin
        popped = int'(queue_returns[0] - queue_returns[1]);
        popped_before = int'(queue_returns[1] - queue_returns[2]);
        if (queue_past[2] - popped_before > RETURN_QUEUE_DEPTH) begin
          queue_floor[0] = popped > 0 || queue_floor[1] == RETURN_QUEUE_DEPTH ? queue_floor[1] : queue_floor[1] + 1;
        end else begin
          queue_floor[0] = queue_floor[1] > popped ? queue_floor[1] - popped : 0;
        end
        excess = queue_past[1] - popped - REQUEST_QUEUE_DEPTH;
        if (excess > queue_floor[0]) begin
          queue_floor[0] = excess;
        end
        if (queue_samples >= 5 && queue_floor[2] == RETURN_QUEUE_DEPTH && popped == 0 && popped_before == 0) begin
          queue_full_seen++;
          if (trace) begin
            $display("%0.3f ns bank %0d return queue full at cycle %0d", $realtime / 1ns, queue_watch_bank, cycle - 1);
          end
        end
      end
    end else begin
      queue_samples = 0;
    end
  end

  // every client splits its fetches between bank 1 and the other four return sources at random, so a head in bank
  // 1 often waits while its client takes returns from elsewhere
  task automatic test_return_queue();
    logic [47:0] resident [BANKS];
    int blocks [4] = '{0, 1, 8, 9};
    int source;
    for (int client = 0; client < CLIENTS; client++) begin
      model.client_slots[client] = CREDIT_MAX;
    end
    set_clients(0, 0, 0);
    set_l2(4, 12, 100, 0, 0);
    power_up();

    reg_write(REG_OVL_BASE_LO, {OVERLAY_BASE[31:12], 12'h0});
    reg_write(REG_OVL_BASE_HI, {16'h0, OVERLAY_BASE[47:32]});
    reg_write(REG_OVL_CTRL, 32'h1);
    foreach (blocks[index]) begin
      overlay_block_write(blocks[index], model.random.block());
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      resident[bank] = block_address(TAG_EDGE + 2010 + bank, 7, bank, 0);
      fetch_one(bank, resident[bank], random_wave());
      fetch_one(bank, resident[bank] + 48'h20, random_wave());
    end

    queue_watch_bank = 1;
    for (int round = 0; round < 8; round++) begin
      queue_watch = 1;
      for (int index = 0; index < 72; index++) begin
        for (int client = 0; client < CLIENTS; client++) begin
          source = model.random.chance(40) ? 1 : int'(model.random.range(2, 5)) % 5;
          if (source == 4) begin
            void'(model.push_fetch(client, with_noise(OVERLAY_BASE + 48'(32 * blocks[index % 4])), random_wave()));
          end else begin
            void'(model.push_fetch(client, with_noise(resident[source] + 48'(32 * (index % 2))), random_wave()));
          end
        end
      end
      wait_drain();
      queue_watch = 0;
    end
    $display("bank 1 return queue seen full %0d times", queue_full_seen);
    if (queue_full_seen == 0) begin
      model.fail("bank 1 return queue never seen full");
    end
  endtask

  // parity errors through ERR_INJECT

  task automatic read_counter(logic [11:0] addr, output int value);
    logic [31:0] data;
    reg_read(addr, data);
    value = int'(data[15:0]);
    if (data[31:16] != 0) begin
      model.fail($sformatf("counter %h reads %h, upper half not zero", addr, data));
    end
  endtask

  task automatic expect_counter(logic [11:0] addr, int expected, string label);
    int value;
    read_counter(addr, value);
    if (value != expected) begin
      model.fail($sformatf("%s: counter %h reads %0d, expected %0d", label, addr, value, expected));
    end
  endtask

  // every fetch of the list has returned
  task automatic wait_returns(fetch_rec fetches [$], string label, int limit = 2000);
    int waited;
    bit all_back;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      all_back = 1;
      foreach (fetches[index]) begin
        if (fetches[index].return_cycle < 0) begin
          all_back = 0;
        end
      end
    end while (!all_back && waited < limit);
    if (!all_back) begin
      model.fail($sformatf("%s: fetches not returned within %0d cycles", label, limit));
      finish_test();
    end
  endtask

  // the retirement sweep with the line in tracker entry 1, 2 or 3. A line parked at the l2 holds entry 0 (for
  // entry 1) or entry 1, and fresh lines fill the other entries below the swept one in each round. In entry 1 a
  // second fetch of the bad half follows the one that joins after the tag write, at a growing distance. Its
  // lookup joins while the entry's last answer is at E3 or E4, so it joins up to the slot right after that
  // answer and allocates again from the slot after that. Returns come five cycles after the slot of their
  // lookup or answer, and an uncontended lookup takes the slot three cycles after its transfer.
  task automatic retire_sweep(int bank, int entry);
    logic [47:0] parked;
    logic [47:0] line;
    logic [47:0] filler;
    fetch_rec fillers [$];
    fetch_rec fetches [$];
    fetch_rec first;
    fetch_rec second;
    int data_errors;
    int value;
    int outcome;
    int last_outcome;
    int joined_after_write;
    int next_to_answer;
    int timeout;
    longint answer_slot;
    longint second_slot;
    int expected;
    parked = block_address(TAG_PARITY + 1536 + 64 * bank, 30, bank, 0);
    model.l2_parked[parked[47:6]] = 1;
    last_outcome = 0;
    joined_after_write = 0;
    next_to_answer = 0;
    for (int round = 0; round < 10; round++) begin
      fillers.delete();
      fetches.delete();
      line = block_address(TAG_PARITY + 1600 + 64 * bank + round, round % 4, bank, 0);
      model.l2_parked[line[47:6]] = 1;

      // entries below the swept one, in order
      for (int below = 0; below < entry; below++) begin
        if (below == (entry == 1 ? 0 : 1)) begin
          if (round == 0) begin
            void'(model.push_fetch(bank, with_noise(parked), random_wave()));
          end
        end else begin
          filler = block_address(TAG_PARITY + 1800 + 64 * bank + 4 * round + below, 4 + round % 4, bank, 0);
          fillers.push_back(model.push_fetch(bank, with_noise(filler), random_wave()));
        end
      end
      fetches.push_back(model.push_fetch(bank, with_noise(line + 48'h20), random_wave()));
      if (fillers.size() > 0) begin
        wait_returns(fillers, "fillers below the swept entry");
      end
      repeat (20) @(posedge clk);

      // the error goes into the swept line's tag write alone
      read_counter(REG_ERR_DATA_COUNT, data_errors);
      reg_write(REG_ERR_INJECT, 32'h2 | 32'(bank << 4));
      model.l2_parked.delete(line[47:6]);
      timeout = 0;
      while (model.fill_last_line != line[47:6] && timeout < 500) begin
        @(posedge clk);
        timeout++;
      end
      if (entry == 1) begin
        repeat (3) @(posedge clk);
        first = model.push_fetch((bank + 1) % CLIENTS, with_noise(line), random_wave());
        repeat (1 + round) @(posedge clk);
        second = model.push_fetch((bank + 2) % CLIENTS, with_noise(line), random_wave());
        fetches.push_back(first);
        fetches.push_back(second);
      end else begin
        repeat (round) @(posedge clk);
        fetches.push_back(model.push_fetch((bank + 1) % CLIENTS, with_noise(line), random_wave()));
      end
      wait_returns(fetches, "retirement sweep");
      repeat (16) @(posedge clk);
      read_counter(REG_ERR_DATA_COUNT, value);
      value -= data_errors;

      if (entry == 1) begin
        answer_slot = first.return_cycle - 5;
        second_slot = second.accept_cycle + 3;
        if (second_slot == answer_slot) begin
          second_slot++;
        end
        expected = second_slot <= answer_slot + 1 ? 1 : 2;
        if (second_slot == answer_slot + 1) begin
          next_to_answer++;
        end
        if (trace) begin
          $display("bank %0d round %0d: answer slot %0d, second lookup's slot %0d, %0d l2 requests", bank, round,
                   answer_slot, second_slot, model.requests_of(line[47:6]));
        end
        if (model.requests_of(line[47:6]) != expected || value != 2) begin
          model.fail($sformatf("bank %0d entry 1: second lookup %0d slots after the last answer made %0d l2 requests and %0d data parity errors, expected %0d and 2",
                               bank, second_slot - answer_slot, model.requests_of(line[47:6]), value, expected));
        end
      end else begin
        if (model.requests_of(line[47:6]) == 1 && value == 0) begin
          outcome = 0;
        end else if (model.requests_of(line[47:6]) == 1 && value == 1) begin
          outcome = 1;
          joined_after_write++;
        end else if (model.requests_of(line[47:6]) == 2 && value == 1) begin
          outcome = 2;
        end else begin
          outcome = -1;
          model.fail($sformatf("bank %0d entry %0d offset %0d: %0d l2 requests and %0d data parity errors for one fetch of a bad half",
                               bank, entry, round, model.requests_of(line[47:6]), value));
        end
        if (trace) begin
          $display("bank %0d entry %0d offset %0d: outcome %0d", bank, entry, round, outcome);
        end
        if (outcome >= 0 && outcome < last_outcome) begin
          model.fail($sformatf("bank %0d entry %0d offset %0d: a later fetch of a bad half had an earlier outcome (%0d after %0d)",
                               bank, entry, round, outcome, last_outcome));
        end
        if (outcome > last_outcome) begin
          last_outcome = outcome;
        end
      end
    end
    if (entry == 1 && next_to_answer == 0) begin
      model.fail($sformatf("bank %0d: no second lookup took the slot right after the last answer", bank));
    end
    if (entry > 1 && (joined_after_write == 0 || last_outcome != 2)) begin
      model.fail($sformatf("bank %0d entry %0d: %0d fetches joined after the tag write, last outcome %0d", bank, entry,
                           joined_after_write, last_outcome));
    end
    model.l2_parked.delete(parked[47:6]);
    wait_drain();
  endtask

  // data parity errors fill every waiter slot of one entry. A line with a bad word 0 is refetched while the l2
  // holds the lines in the entries below it, and three more fetches of the bad half join the entry, which stays
  // in REQUEST. The entry is entry 2, 3, 0 and 1 in banks 0 to 3.
  task automatic error_joins(int bank);
    logic [47:0] bad;
    logic [47:0] held [3];
    int entry;
    int data_errors;
    entry = (bank + 2) % 4;
    bad = block_address(TAG_PARITY + 2048 + bank, 12, bank, 0);
    reg_write(REG_ERR_INJECT, 32'h2 | 32'(bank << 4));
    fetch_one(bank, bad + 48'h20, random_wave());
    read_counter(REG_ERR_DATA_COUNT, data_errors);
    for (int below = 0; below < entry; below++) begin
      held[below] = block_address(TAG_PARITY + 2100 + 4 * bank + below, 13 + below, bank, 0);
      model.l2_parked[held[below][47:6]] = 1;
      void'(model.push_fetch(bank, with_noise(held[below]), random_wave()));
    end
    model.l2_parked[bad[47:6]] = 1;
    repeat (30) @(posedge clk);
    for (int client = 0; client < CLIENTS; client++) begin
      void'(model.push_fetch(client, with_noise(bad), random_wave()));
    end
    repeat (60) @(posedge clk);
    for (int below = 0; below < entry; below++) begin
      model.l2_parked.delete(held[below][47:6]);
    end
    model.l2_parked.delete(bad[47:6]);
    wait_drain();
    expect_requests(bad, 2, $sformatf("four fetches of a bad half in entry %0d", entry));
    expect_counter(REG_ERR_DATA_COUNT, data_errors + 4, $sformatf("four fetches of a bad half in entry %0d", entry));
  endtask

  // a clean hit beside a tag parity error queues a scrub of the errored way, swept across the first writes of a
  // fill in the same bank. The fill's victim is way 0, which holds the clean line in the scrubbed set, so a write
  // that shared the scrub's slot would lose the clean line or the fill.
  task automatic scrub_meets_fill(int bank);
    logic [47:0] clean;
    logic [47:0] errored;
    logic [47:0] filled;
    int timeout;
    command(OP_INVALIDATE_ALL);
    wait_command_done();
    set_l2(20, 20, 100, 0, 0);
    clean = block_address(TAG_PARITY + 2300 + 16 * bank, 14, bank, 0);
    errored = block_address(TAG_PARITY + 2301 + 16 * bank, 14, bank, 0);
    fetch_one(bank, clean, random_wave());
    for (int offset = 0; offset < 12; offset++) begin
      reg_write(REG_ERR_INJECT, 32'h1 | 32'(bank << 4));
      fetch_one(bank, errored, random_wave());
      filled = block_address(TAG_PARITY + 2320 + 16 * bank + offset, 16 + offset, bank, 0);
      void'(model.push_fetch(bank, with_noise(filled), random_wave()));
      timeout = 0;
      while (model.requests_of(filled[47:6]) == 0 && timeout < 200) begin
        @(posedge clk);
        timeout++;
      end
      repeat (13 + offset) @(posedge clk);
      void'(model.push_fetch((bank + 1) % CLIENTS, with_noise(clean + 48'h20), random_wave()));
      wait_drain();
      fetch_one((bank + 2) % CLIENTS, filled + 48'h20, random_wave());
      fetch_one((bank + 3) % CLIENTS, clean, random_wave());
      expect_requests(clean, 1, $sformatf("bank %0d offset %0d: clean line beside a scrubbed way", bank, offset));
      expect_requests(filled, 1, $sformatf("bank %0d offset %0d: fill beside a scrub", bank, offset));
    end
  endtask

  // a lookup whose entry retires while it is at E3 counts again as needing an entry. Entry 0 holds line l with a
  // bad word 0 and three parked lines hold the others. Four fetches queued during l's writes issue back to back
  // after the tag write: one of a parked line, then l's bad half and its good half twice. l's entry retires while
  // the bad half is at E3, and the bad half allocates again at E4. The last fetch then matches no entry against
  // two counted lookups and one free entry, and in the next cycle matches the new entry while the good half at E4,
  // whose compare at E3 found no entry, still counts against no free entry. It takes the third slot after the
  // good half.
  task automatic replay_after_retire(int bank);
    logic [47:0] line;
    logic [47:0] parked [3];
    fetch_rec first;
    fetch_rec stream [4];
    fetch_rec returns [$];
    int aligned;
    int timeout;
    bit in_line;
    aligned = 0;
    set_l2(20, 20, 100, 0, 0);
    for (int delay = 0; delay < 8; delay++) begin
      line = block_address(TAG_PARITY + 2600 + 4 * delay, 24, bank, 0);
      model.l2_parked[line[47:6]] = 1;
      first = model.push_fetch((bank + 1) % CLIENTS, with_noise(line + 48'h20), random_wave());
      timeout = 0;
      while (model.requests_of(line[47:6]) == 0 && timeout < 200) begin
        @(posedge clk);
        timeout++;
      end
      for (int index = 0; index < 3; index++) begin
        parked[index] = block_address(TAG_PARITY + 2601 + 4 * delay + index, 25 + index, bank, 0);
        model.l2_parked[parked[index][47:6]] = 1;
        void'(model.push_fetch((bank + 2) % CLIENTS, with_noise(parked[index]), random_wave()));
      end
      repeat (30) @(posedge clk);

      // the error goes into l's tag write
      reg_write(REG_ERR_INJECT, 32'h2 | 32'(bank << 4));
      model.l2_parked.delete(line[47:6]);
      timeout = 0;
      while (model.fill_last_line != line[47:6] && timeout < 500) begin
        @(posedge clk);
        timeout++;
      end
      repeat (delay) @(posedge clk);
      in_line = 0;
      stream[0] = model.push_fetch(bank, with_noise(parked[0]), random_wave());
      stream[1] = model.push_fetch(bank, with_noise(line), random_wave());
      stream[2] = model.push_fetch(bank, with_noise(line + 48'h20), random_wave());
      stream[3] = model.push_fetch(bank, with_noise(line + 48'h20), random_wave());
      returns = {first, stream[2], stream[3]};
      wait_returns(returns, "replay after retirement");

      // the answer to the first fetch and the four writes take the slots before the stream
      if (stream[1].accept_cycle == stream[0].accept_cycle + 1 && stream[2].accept_cycle == stream[1].accept_cycle + 1
          && stream[3].accept_cycle == stream[2].accept_cycle + 1
          && stream[2].return_cycle == first.return_cycle + 7) begin
        aligned++;
        in_line = 1;
        if (stream[3].return_cycle != stream[2].return_cycle + 3) begin
          model.fail($sformatf("bank %0d delay %0d: a fetch behind a lookup of a retired entry returned %0d cycles after it, expected 3",
                               bank, delay, stream[3].return_cycle - stream[2].return_cycle));
        end
      end
      if (trace) begin
        $display("bank %0d delay %0d: returns %0d, %0d and %0d", bank, delay, first.return_cycle, stream[2].return_cycle,
                 stream[3].return_cycle);
      end
      for (int index = 0; index < 3; index++) begin
        model.l2_parked.delete(parked[index][47:6]);
      end
      wait_drain();

      // the refetch of l waits for a free fill-buffer line, which the parked lines hold until now
      if (in_line && model.requests_of(line[47:6]) != 2) begin
        model.fail($sformatf("bank %0d delay %0d: line with a data error fetched %0d times from the l2, expected 2",
                             bank, delay, model.requests_of(line[47:6])));
      end
    end
    if (aligned == 0) begin
      model.fail($sformatf("bank %0d: no fetch stream issued right after the tag write", bank));
    end
  endtask

  task automatic test_parity();
    logic [47:0] line_p;
    logic [47:0] line_q;
    logic [47:0] line_r;
    logic [47:0] line_s;
    int tag_errors;
    int data_errors;
    int value;
    set_l2(6, 20, 100, 0, 0);
    power_up();
    expect_counter(REG_ERR_TAG_COUNT, 0, "after reset");
    expect_counter(REG_ERR_DATA_COUNT, 0, "after reset");
    tag_errors = 0;
    data_errors = 0;

    for (int bank = 0; bank < BANKS; bank++) begin
      line_p = block_address(TAG_PARITY + bank, 5, bank, 0);
      line_q = block_address(TAG_PARITY + 8 + bank, 6, bank, 0);
      line_r = block_address(TAG_PARITY + 16 + bank, 7, bank, 0);
      line_s = block_address(TAG_PARITY + 24 + bank, 7, bank, 0);

      // data parity of word 0 is checked only by a fetch of the low half
      reg_write(REG_ERR_INJECT, 32'h2 | 32'(bank << 4));
      fetch_one(bank, line_p + 48'h20, random_wave());
      expect_requests(line_p, 1, "data parity setup");
      fetch_one((bank + 1) % CLIENTS, line_p + 48'h20, random_wave());
      expect_counter(REG_ERR_DATA_COUNT, data_errors, "high half of a line with a bad word 0");
      fetch_one((bank + 2) % CLIENTS, line_p, random_wave());
      expect_requests(line_p, 2, "data parity error refetches the line");
      data_errors++;
      expect_counter(REG_ERR_DATA_COUNT, data_errors, "data parity error");
      fetch_one(bank, line_p, random_wave());
      expect_requests(line_p, 2, "refetched line is clean");
      expect_counter(REG_ERR_DATA_COUNT, data_errors, "refetched line is clean");
      expect_counter(REG_ERR_TAG_COUNT, tag_errors, "data parity error alone");

      // tag parity with no clean copy
      reg_write(REG_ERR_INJECT, 32'h1 | 32'(bank << 4));
      fetch_one(bank, line_q, random_wave());
      fetch_one((bank + 3) % CLIENTS, line_q + 48'h20, random_wave());
      expect_requests(line_q, 2, "tag parity error refetches the line");
      tag_errors++;
      expect_counter(REG_ERR_TAG_COUNT, tag_errors, "tag parity error");
      fetch_one(bank, line_q, random_wave());
      expect_requests(line_q, 2, "refetched tag is clean");
      expect_counter(REG_ERR_TAG_COUNT, tag_errors, "refetched tag is clean");

      // tag parity in one way while another way holds the fetched line
      fetch_one(bank, line_r, random_wave());
      reg_write(REG_ERR_INJECT, 32'h1 | 32'(bank << 4));
      fetch_one(bank, line_s, random_wave());
      fetch_one((bank + 1) % CLIENTS, line_r + 48'h20, random_wave());
      expect_requests(line_r, 1, "clean hit beside a tag parity error");
      tag_errors++;
      expect_counter(REG_ERR_TAG_COUNT, tag_errors, "clean hit beside a tag parity error");
      fetch_one(bank, line_r, random_wave());
      expect_counter(REG_ERR_TAG_COUNT, tag_errors, "errored way invalidated after the clean hit");
      fetch_one(bank, line_s, random_wave());
      expect_requests(line_s, 2, "errored way refetched");
      expect_requests(line_r, 1, "clean line still resident");
      expect_counter(REG_ERR_TAG_COUNT, tag_errors, "errored way refetched");
      expect_counter(REG_ERR_DATA_COUNT, data_errors, "tag parity errors alone");
    end

    // a tag parity error in each way: ways below it hold clean lines, so the errored line lands in that way
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int way = 0; way < 4; way++) begin
        logic [47:0] set_lines [4];
        for (int index = 0; index <= way; index++) begin
          set_lines[index] = block_address(TAG_PARITY + 256 + 16 * (4 * bank + way) + index, 8 + way, bank, 0);
        end
        for (int index = 0; index < way; index++) begin
          fetch_one((bank + index) % CLIENTS, set_lines[index], random_wave());
        end
        reg_write(REG_ERR_INJECT, 32'h1 | 32'(bank << 4));
        fetch_one(bank, set_lines[way] + 48'h20, random_wave());
        fetch_one((bank + 1) % CLIENTS, set_lines[way], random_wave());
        tag_errors++;
        expect_counter(REG_ERR_TAG_COUNT, tag_errors, $sformatf("tag parity error in way %0d", way));
        expect_requests(set_lines[way], 2, $sformatf("tag parity error in way %0d refetches the line", way));
        for (int index = 0; index <= way; index++) begin
          fetch_one((bank + 2) % CLIENTS, set_lines[index] + 48'h20, random_wave());
          expect_requests(set_lines[index], index == way ? 2 : 1,
                          $sformatf("set with a tag parity error in way %0d", way));
        end
        expect_counter(REG_ERR_TAG_COUNT, tag_errors, $sformatf("way %0d refilled clean", way));
      end
    end

    // the first lookup after a fill's tag write finds the bad word 0 and still joins the entry, because the
    // entry cannot retire while that lookup is at E4; earlier lookups join before the write and later ones
    // allocate again, so the outcome moves only forward as the fetch arrives later
    set_l2(20, 20, 100, 0, 0);
    for (int bank = 0; bank < BANKS; bank += 2) begin
      int outcome;
      int last_outcome;
      int joined_after_write;
      int timeout;
      last_outcome = 0;
      joined_after_write = 0;
      for (int offset = 0; offset < 12; offset++) begin
        line_p = block_address(TAG_PARITY + 512 + 16 * bank + offset, offset % 4, bank, 0);
        read_counter(REG_ERR_DATA_COUNT, data_errors);
        reg_write(REG_ERR_INJECT, 32'h2 | 32'(bank << 4));
        void'(model.push_fetch((bank + 1) % CLIENTS, with_noise(line_p + 48'h20), random_wave()));
        timeout = 0;
        while (model.fill_last_line != line_p[47:6] && timeout < 500) begin
          @(posedge clk);
          timeout++;
        end
        repeat (offset) @(posedge clk);
        void'(model.push_fetch((bank + 1) % CLIENTS, with_noise(line_p), random_wave()));
        wait_drain();
        read_counter(REG_ERR_DATA_COUNT, value);
        value -= data_errors;
        if (model.requests_of(line_p[47:6]) == 1 && value == 0) begin
          outcome = 0;
        end else if (model.requests_of(line_p[47:6]) == 1 && value == 1) begin
          outcome = 1;
          joined_after_write++;
        end else if (model.requests_of(line_p[47:6]) == 2 && value == 1) begin
          outcome = 2;
        end else begin
          outcome = -1;
          model.fail($sformatf("bank %0d offset %0d: %0d l2 requests and %0d data parity errors for one fetch of a bad half",
                               bank, offset, model.requests_of(line_p[47:6]), value));
        end
        if (trace) begin
          $display("bank %0d offset %0d: outcome %0d", bank, offset, outcome);
        end
        if (outcome >= 0 && outcome < last_outcome) begin
          model.fail($sformatf("bank %0d offset %0d: a later fetch of a bad half had an earlier outcome (%0d after %0d)",
                               bank, offset, outcome, last_outcome));
        end
        if (outcome > last_outcome) begin
          last_outcome = outcome;
        end
      end
      if (joined_after_write == 0 || last_outcome != 2) begin
        model.fail($sformatf("bank %0d: %0d fetches joined after the tag write, last outcome %0d", bank,
                             joined_after_write, last_outcome));
      end
    end

    for (int entry = 1; entry < 4; entry++) begin
      retire_sweep(entry, entry);
    end

    // a fetch of half 0 of a line with a bad word 0 arrives around the cycle its tracker entry retires
    set_l2(20, 20, 100, 0, 0);
    for (int round = 0; round < 16; round++) begin
      int bank;
      int timeout;
      bank = round % BANKS;
      line_p = block_address(TAG_PARITY + 64 + round, 10 + round / BANKS, bank, 0);
      read_counter(REG_ERR_DATA_COUNT, data_errors);
      reg_write(REG_ERR_INJECT, 32'h2 | 32'(bank << 4));
      void'(model.push_fetch(bank, with_noise(line_p + 48'h20), random_wave()));
      timeout = 0;
      while (model.fill_last_line != line_p[47:6] && timeout < 500) begin
        @(posedge clk);
        timeout++;
      end
      repeat (round) @(posedge clk);
      void'(model.push_fetch((bank + 1) % CLIENTS, with_noise(line_p), random_wave()));
      wait_drain();
      fetch_one((bank + 2) % CLIENTS, line_p, random_wave());
      expect_requests(line_p, 2, "line with a bad word 0 fetched once more");
      read_counter(REG_ERR_DATA_COUNT, value);
      if (value - data_errors < 1 || value - data_errors > 2) begin
        model.fail($sformatf("round %0d: %0d data parity errors counted for one injected error", round,
                             value - data_errors));
      end
      fetch_one((bank + 3) % CLIENTS, line_p, random_wave());
      expect_requests(line_p, 2, "refetched line is clean");
      expect_counter(REG_ERR_DATA_COUNT, value, "refetched line is clean");
    end

    // line y with a bad word 0 is the pseudo-LRU way of its set and a miss on z claims it before y is fetched
    // again; the l2 answers y and then z after a gap
    set_l2(6, 20, 100, 0, 0);
    for (int gap = 0; gap <= 8; gap++) begin
      int bank;
      logic [47:0] set_lines [5];
      bank = gap % BANKS;
      for (int index = 0; index < 5; index++) begin
        set_lines[index] = block_address(TAG_PARITY + 128 + 8 * gap + index, 20 + gap, bank, 0);
      end

      // ways 0 to 2 hold a, b and c, way 3 y; touching c and then a leaves way 3 as the pseudo-LRU way
      for (int index = 0; index < 3; index++) begin
        fetch_one(bank, set_lines[index], random_wave());
      end
      reg_write(REG_ERR_INJECT, 32'h2 | 32'(bank << 4));
      fetch_one(bank, set_lines[3] + 48'h20, random_wave());
      fetch_one(bank, set_lines[2] + 48'h20, random_wave());
      fetch_one(bank, set_lines[0] + 48'h20, random_wave());
      read_counter(REG_ERR_DATA_COUNT, data_errors);

      model.l2_script.push_back(set_lines[3][47:6]);
      model.l2_script.push_back(set_lines[4][47:6]);
      model.l2_script_gap = gap;
      void'(model.push_fetch(bank, with_noise(set_lines[4]), random_wave()));
      repeat (20) @(posedge clk);
      void'(model.push_fetch((bank + 1) % CLIENTS, with_noise(set_lines[3]), random_wave()));
      wait_drain();
      if (model.l2_script.size() != 0) begin
        model.fail($sformatf("gap %0d: %0d scripted fills never requested", gap, model.l2_script.size()));
        model.l2_script.delete();
      end
      expect_counter(REG_ERR_DATA_COUNT, data_errors + 1, "fetch of y in its claimed way");
      for (int round = 0; round < 2; round++) begin
        for (int index = 4; index >= 0; index--) begin
          fetch_one((bank + index) % CLIENTS, set_lines[index] + 48'(32 * round), random_wave());
        end
      end
    end

    set_l2(20, 20, 100, 0, 0);
    for (int bank = 0; bank < BANKS; bank++) begin
      error_joins(bank);
    end
    scrub_meets_fill(1);
    scrub_meets_fill(3);
    replay_after_retire(0);
    set_l2(6, 20, 100, 0, 0);

    // errors under traffic
    setup_overlay_and_patches(4);
    for (int round = 0; round < 8; round++) begin
      reg_write(REG_ERR_INJECT, 32'(model.random.range(1, 3)) | 32'(model.random.below(BANKS) << 4));
      for (int client = 0; client < CLIENTS; client++) begin
        push_random(client, 60);
      end
      wait_drain();
    end
  endtask

  // overlay, patches and commands

  // the command's edge loads every watched ready with 0, and they rise again once the change is made
  task automatic watch_command(int view, logic [CLIENTS-1:0] watched, bit contended);
    bit any_ready;
    do begin
      @(posedge clk);
      #(2 * SKEW);
      any_ready = 0;
      for (int client = 0; client < CLIENTS; client++) begin
        any_ready |= watched[client] && cl_req_ready[client];
      end
    end while (any_ready);
    model.command_edge_seen(cycle, view);
    model.command_contended = contended;
    if (trace) begin
      $display("%0.3f ns command edge at cycle %0d", $realtime / 1ns, cycle);
    end
    do begin
      @(posedge clk);
      #(2 * SKEW);
      any_ready = 0;
      for (int client = 0; client < CLIENTS; client++) begin
        any_ready |= watched[client] && cl_req_ready[client];
      end
    end while (!any_ready);
    model.command_release_seen(cycle);
  endtask

  task automatic feeder();
    feeder_done = 0;
    while (feeder_running) begin
      for (int client = 0; client < CLIENTS; client++) begin
        if (model.todo[client].size() < 8) begin
          push_random(client, 8);
        end
      end
      @(posedge clk);
    end
    feeder_done = 1;
  endtask

  function automatic logic [2:0] plru_touch(logic [2:0] tree, int way);
    tree[0] = way < 2;
    if (way < 2) begin
      tree[1] = way == 0;
    end else begin
      tree[2] = way == 2;
    end
    return tree;
  endfunction

  function automatic int plru_victim(logic [2:0] tree);
    return tree[0] ? 2 + int'(tree[2]) : int'(tree[1]);
  endfunction

  // the ways of an empty set fill from way 0 up and each later miss takes the way the tree points at, so a
  // wrong victim shows as a missing or an extra l2 request
  task automatic replacement_order(int bank, int set, int tag);
    logic [47:0] lines [8];
    int resident [4];
    logic [2:0] tree;
    int victim;
    int way;
    longint requests_before;
    tree = 3'b000;
    for (int index = 0; index < 8; index++) begin
      lines[index] = block_address(tag + index, set, bank, 0);
    end
    for (way = 0; way < 4; way++) begin
      fetch_one(way, lines[way], random_wave());
      resident[way] = way;
      tree = plru_touch(tree, way);
    end
    for (int index = 4; index < 8; index++) begin
      requests_before = model.l2_requests_total;
      repeat (1 + model.random.below(2)) begin
        way = int'(model.random.below(4));
        fetch_one(index % CLIENTS, lines[resident[way]] + 48'h20, random_wave());
        tree = plru_touch(tree, way);
      end
      victim = plru_victim(tree);
      fetch_one(index % CLIENTS, lines[index], random_wave());
      resident[victim] = index;
      tree = plru_touch(tree, victim);
      for (way = 0; way < 4; way++) begin
        if (way != victim) begin
          fetch_one((index + way) % CLIENTS, lines[resident[way]], random_wave());
          tree = plru_touch(tree, way);
        end
      end
      if (model.l2_requests_total != requests_before + 1) begin
        model.fail($sformatf("bank %0d set %0d: %0d l2 requests for one miss whose victim is way %0d", bank, set,
                             model.l2_requests_total - requests_before, victim));
      end
    end
  endtask

  // four misses fill an empty set from way 0 up and a fifth follows with no hit in between, so the last lookup
  // of the set before it was the fourth line's answer. The tree then points at way 0, and the other three lines
  // must stay resident.
  task automatic fifth_miss(int bank, int set, int tag);
    logic [47:0] lines [5];
    longint requests_before;
    for (int index = 0; index < 5; index++) begin
      lines[index] = block_address(tag + index, set, bank, 0);
    end
    for (int index = 0; index < 5; index++) begin
      fetch_one(index % CLIENTS, lines[index] + 48'(32 * (index % 2)), random_wave());
    end
    requests_before = model.l2_requests_total;
    for (int index = 1; index < 5; index++) begin
      fetch_one((index + 1) % CLIENTS, lines[index] + 48'(32 * (index / 2 % 2)), random_wave());
    end
    if (model.l2_requests_total != requests_before) begin
      model.fail($sformatf("bank %0d set %0d: the fifth miss after four fills did not take way 0", bank, set));
    end
  endtask

  task automatic test_commands();
    logic [47:0] line_x;
    logic [47:0] line_z;
    logic [47:0] addr;
    logic [31:0] data;
    logic [31:0] saved;
    int resp;
    int view;
    longint returned_before [CLIENTS];
    for (int client = 0; client < CLIENTS; client++) begin
      model.client_slots[client] = CREDIT_MAX;
    end
    set_l2(6, 20, 100, 0, 0);
    power_up();
    setup_overlay_and_patches();
    for (logic [11:0] offset = REG_ID; offset <= REG_FILL_DROP_COUNT; offset += 4) begin
      if (offset != REG_STATUS && offset < REG_ERR_TAG_COUNT) begin
        reg_check(offset);
      end
    end

    // uncontended overlay and patch fetches, which never reach the l2
    for (int index = 0; index < 4; index++) begin
      fetch_one(index, OVERLAY_BASE + 48'(32 * overlay_blocks[index]), random_wave(), 1);
      fetch_one(0, patch_addr[0] + 48'(32 * (index % 2)), 16'h0A00 ^ 16'(index), 1);
      expect_requests(OVERLAY_BASE + 48'(32 * overlay_blocks[index]), 0, "overlay fetch");
      expect_requests(patch_addr[0], 0, "patch fetch");
    end

    // overlay and patch fetches, windows, lowest entry wins
    for (int client = 0; client < CLIENTS; client++) begin
      push_random(client, 200);
    end
    wait_drain();
    addr = block_address(TAG_POOL + 3, 27, 3, 0);
    patch_program(7, addr, 1, 16'h1230, 16'hFFF0, model.random.block(), model.random.block());
    patch_program(9, addr, 1, 16'h1234, 16'hFFFF, model.random.block(), model.random.block());
    for (int index = 0; index < 16; index++) begin
      void'(model.push_fetch(1, with_noise(addr + 48'(32 * (index % 2))), 16'h1230 + 16'(index)));
      void'(model.push_fetch(0, with_noise(addr), 16'h1234));
    end
    wait_drain();

    // retarget entry 2 under traffic
    line_x = block_address(TAG_POOL + 4, 18, 2, 0);
    line_z = block_address(TAG_POOL + 5, 18, 2, 0);
    patch_program(2, line_x, 1, 16'h0040, 16'h00F0, model.random.block(), model.random.block());
    for (int index = 0; index < 1500; index++) begin
      void'(model.push_fetch(1, with_noise((index % 3 == 0 ? line_z : line_x) + 48'(32 * (index % 2))),
                             16'h0040 ^ 16'(index & 16'hFF0F)));
      if (index % 4 == 0) begin
        for (int client = 0; client < CLIENTS; client++) begin
          if (client != 1) begin
            void'(model.push_fetch(client, with_noise(index % 8 == 0 ? line_z : line_x), random_wave()));
          end
        end
      end
    end
    model.client_gap_percent[1] = 20;
    patch_program(2, line_z, 1, 16'h0040, 16'h00F0, model.random.block(), model.random.block(), 0);
    repeat (100) @(posedge clk);
    command(OP_PATCH_COMMIT, 2);
    wait_command_done();
    repeat (100) @(posedge clk);
    patch_program(2, line_x, 1, 16'h0041, 16'h00F1, model.random.block(), model.random.block(), 0);
    command(OP_PATCH_COMMIT, 2);
    wait_command_done();
    wait_drain();
    model.client_gap_percent[1] = 0;

    // every command under traffic
    feeder_running = 1;
    fork
      feeder();
    join_none
    for (int round = 0; round < 3; round++) begin
      for (int line = 0; line < 16; line++) begin
        model.rewrite_line(48'(block_address(TAG_POOL + model.random.below(pool_tags), model.random.below(4) * 9,
                                             model.random.below(BANKS), 0) >> 6));
      end
      command(OP_INVALIDATE_ALL);
      wait_command_done();
      invalidate_line(block_address(TAG_POOL + model.random.below(pool_tags), model.random.below(4) * 9,
                                    model.random.below(BANKS), 0), 1);
      overlay_block_write(overlay_blocks[model.random.below(overlay_blocks.size())], model.random.block());
      overlay_control(OVERLAY_BASE, round != 1);
      patch_program(4, patch_addr[1], 2, 16'h5555, 16'hFFFF, model.random.block(), model.random.block());
    end
    overlay_control(OVERLAY_BASE_OTHER, 1);
    overlay_base_active = OVERLAY_BASE_OTHER;
    foreach (overlay_blocks[index]) begin
      overlay_block_write(overlay_blocks[index], model.random.block());
    end
    repeat (500) @(posedge clk);
    feeder_running = 0;
    while (!feeder_done) begin
      @(posedge clk);
    end
    wait_drain();

    // a command waits for every fetch issued before its edge, which is the edge that loads ready low;
    // one client streams a patched line, an overlay block or a resident bank line into each kind while client 0
    // streams hits from another bank, and the idle clients' ready shows the edge
    set_clients(0, 0, 0);
    line_x = block_address(TAG_POOL + 5, 27, 0, 0);
    line_z = block_address(TAG_POOL + 4, 27, 3, 0);
    patch_program(6, line_x, 1, 16'h0, 16'h0, model.random.block(), model.random.block());
    overlay_control(OVERLAY_BASE, 1);
    overlay_base_active = OVERLAY_BASE;
    fetch_one(1, line_z, random_wave());
    fetch_one(1, line_z + 48'h20, random_wave());
    fetch_one(0, line_z - 48'h40, random_wave());
    for (int round = 0; round < 6; round++) begin
      case (round / 2)
        0: begin
          addr = line_x;
          patch_program(6, line_x, 1, 16'h0, 16'h0, model.random.block(), model.random.block(), 0);
        end
        1: begin
          addr = OVERLAY_BASE + 48'(32 * overlay_blocks[2]);
          write_stage(model.random.block());
        end
        default: begin
          addr = line_z;
          model.rewrite_line(line_z[47:6]);
        end
      endcase
      for (int index = 0; index < 200; index++) begin
        void'(model.push_fetch(1, with_noise(addr + 48'(round / 2 == 1 ? 0 : 32 * (index % 2))), random_wave()));
        void'(model.push_fetch(0, with_noise(line_z - 48'h40), random_wave()));
      end
      repeat (20 + round) @(posedge clk);
      view = model.views.size();
      fork
        case (round / 2)
          0: command(OP_PATCH_COMMIT, 6);
          1: command(OP_OVERLAY_UPDATE, 0, overlay_blocks[2]);
          default: command(OP_INVALIDATE_ALL);
        endcase
        watch_command(view, 4'b1100, 1);
      join
      wait_command_done();
      wait_drain();
      model.command_watch_end();
    end

    // a miss to a slow l2 issued just before the command's edge holds an invalidate or a patch commit of its line
    // until it returns; the fetch is let go at a different point of the crossing in each round
    set_l2(150, 150, 100, 0, 0);
    for (int round = 0; round < 32; round++) begin
      bit patch;
      patch = round >= 16;
      line_x = block_address(TAG_COLD + 300 + round, 11, 1, 0);
      if (patch) begin
        patch_program(8, line_x, 2, 16'h0, 16'h0, model.random.block(), model.random.block(), 0);
      end else begin
        model.rewrite_line(line_x[47:6]);
        reg_write(REG_CMD_ADDR_LO, {line_x[31:6], 6'h0});
        reg_write(REG_CMD_ADDR_HI, {16'h0, line_x[47:32]});
      end
      model.client_hold[2] = 1;
      void'(model.push_fetch(2, with_noise(line_x), random_wave()));
      view = model.views.size();
      fork
        command(patch ? OP_PATCH_COMMIT : OP_INVALIDATE_LINE, 8);
        watch_command(view, 4'b1111, 0);
        begin
          repeat (round % 16) @(posedge clk);
          model.client_hold[2] = 0;
        end
      join
      if (trace) begin
        $display("%0.3f ns round %0d: fetch of %h accepted %0d cycles before the command's edge", $realtime / 1ns, round,
                 line_x, model.command_edge - model.accept_history[2][model.accept_history[2].size() - 1]);
      end

      // fetches after the commit are patched and come back before a slow fill could
      if (patch) begin
        for (int index = 0; index < 4; index++) begin
          void'(model.push_fetch(2, with_noise(line_x + 48'(32 * (index % 2))), random_wave()));
        end
      end
      wait_command_done();
      wait_drain();
      model.command_watch_end();
    end
    set_l2(6, 20, 100, 0, 0);

    // client 0 stops returning credits with its fetch buffer full and one more fetch in ingress; a patch commit
    // completes and the other clients go on being served, client 1 from the same bank
    line_x = block_address(TAG_COLD + 400, 13, 0, 0);
    line_z = block_address(TAG_COLD + 401, 14, 0, 0);
    addr = block_address(TAG_COLD + 402, 13, 2, 0);
    fetch_one(0, line_x, random_wave());
    fetch_one(1, line_z, random_wave());
    fetch_one(2, addr, random_wave());
    fetch_one(3, addr + 48'h40, random_wave());
    model.client_starve[0] = 1;
    returned_before[0] = model.returned[0];
    for (int index = 0; index < CREDIT_MAX; index++) begin
      void'(model.push_fetch(0, with_noise(line_z + 48'(32 * (index % 2))), random_wave()));
    end
    void'(model.push_fetch(0, with_noise(line_x), random_wave()));
    repeat (100) @(posedge clk);
    if (model.returned[0] - returned_before[0] != CREDIT_MAX || model.outstanding[0].size() != 1) begin
      model.fail($sformatf("client 0 with %0d credits: %0d returned, %0d outstanding", CREDIT_MAX,
                           model.returned[0] - returned_before[0], model.outstanding[0].size()));
    end
    for (int client = 1; client < CLIENTS; client++) begin
      for (int index = 0; index < 1500; index++) begin
        case (client)
          1: void'(model.push_fetch(client, with_noise(line_z + 48'(32 * (index % 2))), random_wave()));
          2: void'(model.push_fetch(client, with_noise(addr), random_wave()));
          default: void'(model.push_fetch(client, with_noise(addr + 48'h40), random_wave()));
        endcase
      end
    end
    repeat (20) @(posedge clk);
    for (int client = 0; client < CLIENTS; client++) begin
      returned_before[client] = model.returned[client];
    end
    patch_program(10, line_x, 0, 16'h0, 16'h0, model.random.block(), model.random.block(), 0);
    view = model.views.size();
    fork
      command(OP_PATCH_COMMIT, 10);
      watch_command(view, 4'b0001, 1);
    join
    wait_command_done();
    model.command_watch_end();
    for (int client = 1; client < CLIENTS; client++) begin
      if (model.returned[client] - returned_before[client] < 100) begin
        model.fail($sformatf("client %0d: %0d returns while client 0 held no credit", client,
                             model.returned[client] - returned_before[client]));
      end
      returned_before[client] = model.returned[client];
    end
    repeat (50) @(posedge clk);
    for (int client = 1; client < CLIENTS; client++) begin
      if (model.returned[client] - returned_before[client] < 40) begin
        model.fail($sformatf("client %0d: %0d returns in 50 cycles after the commit", client,
                             model.returned[client] - returned_before[client]));
      end
    end
    if (model.returned[0] != returned_before[0] || model.outstanding[0].size() != 1) begin
      model.fail("client 0 was served without a credit");
    end
    model.client_starve[0] = 0;
    wait_drain();
    fetch_one(0, line_x, random_wave());

    // a command held pending by a slow l2
    set_l2(700, 700, 100, 0, 0);
    for (int client = 0; client < CLIENTS; client++) begin
      void'(model.push_fetch(client, with_noise(block_address(TAG_COLD + 100 + client, 30, client, 0)), random_wave()));
    end
    repeat (40) @(posedge clk);
    reg_read(REG_PATCH_MATCH, saved);
    command(OP_INVALIDATE_ALL);
    reg_read(REG_STATUS, data);
    if (!data[0]) begin
      model.fail("STATUS busy low while a command waits for the drain");
    end
    command(OP_OVERLAY_CONTROL, 0, 0, RESP_ERROR);
    reg_read(REG_STATUS, data);
    if (!data[3]) begin
      model.fail("STATUS command error not set after a refused command");
    end
    reg_read(REG_STATUS, data);
    if (data[3]) begin
      model.fail("STATUS command error not cleared by its read");
    end
    reg_write(REG_PATCH_LINE_LO, 32'hFFFF_FFC0, RESP_ERROR);
    reg_write(REG_PATCH_LINE_HI, 32'h0000_FFFF, RESP_ERROR);
    reg_write(REG_PATCH_MATCH, ~saved, RESP_ERROR);
    reg_write(REG_PATCH_MASK, 32'h0000_5A5A, RESP_ERROR);
    reg_write(REG_PATCH_DATA, 32'h0, RESP_ERROR);
    reg_write(REG_OVL_BASE_LO, 32'h1234_5000, RESP_ERROR);
    reg_write(REG_OVL_BASE_HI, 32'h0000_4321, RESP_ERROR);
    reg_write(REG_OVL_CTRL, 32'h0, RESP_ERROR);
    reg_write(REG_STAGE0 + 12'h8, 32'hDEAD_BEEF, RESP_ERROR);
    reg_write(REG_CMD_ADDR_LO, 32'h0BAD_F00D);
    reg_write(REG_PATCH_SEL, 32'h3);
    reg_read(REG_STATUS, data);
    if (!data[0]) begin
      model.fail("STATUS busy low before the slow fills returned");
    end
    wait_command_done(8000);
    wait_drain();
    for (logic [11:0] offset = REG_CMD_ADDR_LO; offset <= REG_PATCH_DATA; offset += 4) begin
      reg_check(offset);
    end
    for (int word = 0; word < 8; word++) begin
      reg_check(REG_STAGE0 + 12'(4 * word));
    end
    set_l2(6, 20, 100, 0, 0);

    // two fills complete together, so their tag writes follow the last answers; a command that has waited for
    // every return must still wait for those writes. Memory changes meanwhile, and both lines are fetched anew
    set_l2(0, 0, 100, 0, 0);
    for (int round = 0; round < 4; round++) begin
      logic [47:0] pair_lines [2];
      int timeout;
      model.l2_hold = 1;
      for (int index = 0; index < 2; index++) begin
        pair_lines[index] = block_address(TAG_COLD + 800 + 2 * round + index, 17 + index, round, 0);
        for (int client = 0; client < CLIENTS; client++) begin
          void'(model.push_fetch(client, with_noise(pair_lines[index] + 48'(32 * (client % 2))), random_wave()));
        end
      end
      repeat (30) @(posedge clk);
      if (round % 2 == 0) begin
        command(OP_INVALIDATE_ALL);
      end else begin
        reg_write(REG_CMD_ADDR_LO, {pair_lines[1][31:6], 6'h0});
        reg_write(REG_CMD_ADDR_HI, {16'h0, pair_lines[1][47:32]});
        command(OP_INVALIDATE_LINE);
      end
      model.l2_hold = 0;
      timeout = 0;
      while ((u_l2.waiting.size() > 0 || u_l2.sending) && timeout < 500) begin
        @(posedge clk);
        timeout++;
      end
      for (int index = 0; index < 2; index++) begin
        if (round % 2 == 0 || index == 1) begin
          model.rewrite_line(pair_lines[index][47:6]);
          model.views[model.views.size() - 1].floor[pair_lines[index][47:6]] = model.version_of(pair_lines[index][47:6]);
        end
      end
      wait_command_done();
      wait_drain();
      for (int index = 0; index < 2; index++) begin
        fetch_one(index, pair_lines[index] + 48'h20, random_wave());
        expect_requests(pair_lines[index], round % 2 == 0 || index == 1 ? 2 : 1, "line filled while a command waited");
      end
    end
    set_l2(6, 20, 100, 0, 0);

    // pseudo-LRU from a cleared tree after an invalidate all
    command(OP_INVALIDATE_ALL);
    wait_command_done();
    for (int bank = 0; bank < BANKS; bank++) begin
      replacement_order(bank, 3 + 7 * bank, TAG_EDGE + 1300 + 16 * bank);
    end
    for (int round = 0; round < 3; round++) begin
      command(OP_INVALIDATE_ALL);
      wait_command_done();
      for (int bank = 0; bank < BANKS; bank++) begin
        fifth_miss(bank, 1, TAG_EDGE + 1400 + 32 * round + 8 * bank);
      end
    end

    // refused and ignored accesses
    for (int op = 0; op < 8; op++) begin
      if (op == 0 || op > 5) begin
        command(op, 0, 0, RESP_ERROR);
      end
    end
    reg_read(REG_STATUS, data);
    if (data[0] || !data[3]) begin
      model.fail($sformatf("STATUS %h after refused commands", data));
    end
    reg_read(12'h048, data, RESP_ERROR);
    reg_write(12'h07C, 32'h1, RESP_ERROR);
    reg_read(12'h0A0, data, RESP_ERROR);
    reg_read(12'hFFC, data, RESP_ERROR);
    ahb_access(1, REG_STAGE0, 32'h1, RESP_ERROR, data, resp, 3'b000);
    ahb_access(0, REG_ID, 32'h0, RESP_ERROR, data, resp, 3'b001);
    ahb_access(1, REG_STAGE0 + 12'h2, 32'h1, RESP_ERROR, data, resp);
    ahb_access(0, REG_ID + 12'h1, 32'h0, RESP_ERROR, data, resp);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_ERR_TAG_COUNT, 32'h1234);
    reg_check(REG_ID);
    reg_check(REG_CMD);
    reg_check(REG_PATCH_DATA);
    reg_check(REG_ERR_INJECT);
    reg_check(REG_STAGE0);
    expect_counter(REG_ERR_TAG_COUNT, 0, "write to a read-only counter");

    // every overlay block holds its own data
    overlay_control(OVERLAY_BASE, 1);
    overlay_base_active = OVERLAY_BASE;
    for (int block = 0; block < OVERLAY_BLOCKS; block++) begin
      overlay_block_write(block, model.random.block());
    end
    for (int block = 0; block < OVERLAY_BLOCKS; block++) begin
      void'(model.push_fetch(block % CLIENTS, with_noise(OVERLAY_BASE + 48'(32 * block)), random_wave()));
    end
    wait_drain();

    // every patch entry and slot, written while all clients keep the line server busy with overlay fetches
    for (int client = 0; client < CLIENTS; client++) begin
      for (int index = 0; index < 1000; index++) begin
        void'(model.push_fetch(client, with_noise(OVERLAY_BASE + 48'(32 * model.random.below(OVERLAY_BLOCKS))),
                               random_wave()));
      end
    end
    for (int round = 0; round < 2; round++) begin
      for (int entry = 0; entry < PATCH_ENTRIES; entry++) begin
        addr = block_address(TAG_COLD + 500 + entry, entry, entry % BANKS, 0);
        patch_program(entry, addr, entry % CLIENTS, 16'(entry), 16'hFFFF, model.random.block(), model.random.block());
      end
    end
    wait_drain();
    for (int entry = 0; entry < PATCH_ENTRIES; entry++) begin
      addr = block_address(TAG_COLD + 500 + entry, entry, entry % BANKS, 0);
      void'(model.push_fetch(entry % CLIENTS, with_noise(addr), 16'(entry)));
      void'(model.push_fetch(entry % CLIENTS, with_noise(addr + 48'h20), 16'(entry)));
    end
    wait_drain();

    // pipelined accesses, another slave's wait states, selection without a transfer
    for (int round = 0; round < 8; round++) begin
      logic [31:0] value;
      logic [31:0] first_data;
      logic [31:0] second_data;
      int first_resp;
      int second_resp;
      logic [11:0] stage_addr;
      value = 32'(model.random.next());
      stage_addr = REG_STAGE0 + 12'(4 * (round % 8));
      u_ahb.transfer_pair(1, stage_addr, value, 0, stage_addr, 32'h0, first_data, first_resp, second_data, second_resp);
      if (first_resp != RESP_OKAY || second_resp != RESP_OKAY || second_data != value) begin
        model.fail($sformatf("pipelined write and read of %h: %0d %0d, read %h, wrote %h", stage_addr, first_resp,
                             second_resp, second_data, value));
      end
      model.register_written(stage_addr, value);
      u_ahb.transfer_pair(1, 12'h0F0, value, 0, REG_ID, 32'h0, first_data, first_resp, second_data, second_resp);
      if (first_resp != RESP_ERROR || second_resp != RESP_OKAY || second_data != ID_VALUE) begin
        model.fail($sformatf("pipelined refused write and ID read: %0d %0d, read %h", first_resp, second_resp,
                             second_data));
      end
      u_ahb.transfer(0, REG_ID, 32'h0, 3'b010, data, resp, 1, round % 4 + 1);
      if (resp != RESP_OKAY || data != ID_VALUE) begin
        model.fail($sformatf("ID read behind %0d wait states of another slave: %0d, %h", round % 4 + 1, resp, data));
      end
      u_ahb.select_without_access(round % 2 == 0 ? 2'b00 : 2'b01, stage_addr, round % 3 + 1);
      reg_check(stage_addr);
    end
    for (int client = 0; client < CLIENTS; client++) begin
      push_random(client, 100);
    end
    wait_drain();
  endtask

  // reset tests

  // the slave takes its first address phase at the fourth edge after the release
  task automatic first_access_after_fabric_reset(int expected = RESP_OKAY);
    logic [31:0] data;
    logic [31:0] value;
    int resp;
    repeat (2) @(posedge ahb_hclk);
    value = 32'(model.random.next());
    u_ahb.wait_limit = 64;
    ahb_access(1, REG_OVL_BASE_LO, value, expected, data, resp);
    u_ahb.wait_limit = 32;
    reg_check(REG_OVL_BASE_LO);
  endtask

  task automatic check_cleared_state(logic [47:0] resident);
    longint requests_before;
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (data[2]) begin
      model.fail("overlay still enabled after a cache reset");
    end
    expect_counter(REG_ERR_TAG_COUNT, 0, "after a cache reset");
    expect_counter(REG_ERR_DATA_COUNT, 0, "after a cache reset");
    expect_counter(REG_FILL_DROP_COUNT, 0, "after a cache reset");
    reg_check(REG_OVL_CTRL);
    reg_check(REG_PATCH_SEL);
    reg_check(REG_PATCH_MATCH);
    wait_drain();
    requests_before = model.l2_requests_total;
    fetch_one(0, resident, random_wave());
    if (model.l2_requests_total == requests_before) begin
      model.fail($sformatf("line %h still hits after a cache reset", resident));
    end
  endtask

  task automatic test_resets();
    logic [47:0] resident;
    logic [31:0] data;
    int resp;
    int drops;
    int kind;
    set_l2(6, 30, 90, 2, 1);
    for (int client = 0; client < CLIENTS; client++) begin
      model.client_slots[client] = int'(model.random.range(2, CREDIT_MAX));
    end
    power_up();
    resident = block_address(TAG_EDGE + 1000, 31, 0, 0);

    for (int round = 0; round < 10; round++) begin
      kind = round < 6 ? round : int'(model.random.below(6));
      setup_overlay_and_patches(3);
      fetch_one(0, resident, random_wave());
      set_clients(int'(model.random.below(20)), 0, int'(model.random.below(3)));
      for (int client = 0; client < CLIENTS; client++) begin
        push_random(client, 150);
      end
      repeat (model.random.range(20, 300)) @(posedge clk);
      #(cycle_fraction(model.random.range(5, 95)));
      $display("reset round %0d: kind %0d at cycle %0d", round, kind, cycle);
      case (kind)

        // cache alone, the fabric side asking during it
        0: begin
          fork
            cache_reset();
            begin
              repeat (2) @(posedge ahb_hclk);
              reg_read(REG_ID, data, RESP_ERROR);
            end
          join
          wait_ready();
          check_identity();
          check_cleared_state(resident);
        end

        // cache alone, accesses at the first and fifth edge after it
        3: begin
          cache_reset_with_access();
          wait_ready();
          check_cleared_state(resident);
        end

        // fabric alone: fetching goes on untouched
        1: begin
          fabric_reset();
          first_access_after_fabric_reset();
          wait_drain();
        end

        // a command written before init done
        4: begin
          cache_reset();
          repeat (5) @(posedge ahb_hclk);
          command(OP_INVALIDATE_ALL);
          wait_command_done();
          check_identity();
          check_cleared_state(resident);
        end

        // an invalidate all cut by a cache reset, which drops the command
        5: begin
          command(OP_INVALIDATE_ALL);
          repeat (model.random.below(40)) @(posedge clk);
          #(cycle_fraction(model.random.range(5, 95)));
          cache_reset();
          wait_ready();
          reg_read(REG_STATUS, data);
          if (data[0] || data[3]) begin
            model.fail($sformatf("STATUS %h after a command cut by a cache reset", data));
          end
          check_cleared_state(resident);
        end

        // both together, the fabric reset starting anywhere in the cache reset and so ending before or after it
        default: begin
          fork
            cache_reset();
            begin
              #(cycle_fraction(model.random.below(1400)));
              fabric_reset();
            end
          join

          // the cache side may still be leaving its own reset
          first_access_after_fabric_reset(RESP_ANY);
          wait_ready();
          check_cleared_state(resident);
        end
      endcase
    end

    // scan test mode bypasses both synchronizers and the cache reset's stages, so the strip leaves reset at the
    // first edge after rst_n rises and ready comes four edges early. The fabric side must still see the cache
    // side come up through the spine stage and answer accesses.
    wait_drain();
    test_mode = 1;
    model.reset_bypass = 1;
    #(cycle_fraction(30));
    fork
      cache_reset();
      fabric_reset();
    join
    first_access_after_fabric_reset(RESP_ANY);
    wait_ready();
    check_identity();
    check_cleared_state(resident);
    drops = model.requests_of(resident[47:6]);
    fetch_one(1, resident + 48'h20, random_wave());
    expect_requests(resident, drops, "hit in test mode");

    // a fabric reset alone in test mode: the slave follows ahb_hresetn and serves an access at the second edge
    fabric_reset();
    @(posedge ahb_hclk);
    #(SKEW);
    u_ahb.transfer(0, REG_ID, 32'h0, 3'b010, data, resp, 0);
    if (resp != RESP_OKAY || data != ID_VALUE) begin
      model.fail($sformatf("ID read at the second edge after a fabric reset in test mode answered %0d with %h", resp,
                           data));
    end
    #(cycle_fraction(40));
    cache_reset();
    test_mode = 0;
    model.reset_bypass = 0;
    wait_ready();
    check_identity();

    // a reset between the beats of a fill
    set_l2(20, 20, 100, 6, 0);
    model.l2_beat_gap_min = 6;
    for (int round = 0; round < 4; round++) begin
      void'(model.push_fetch(round, with_noise(block_address(TAG_COLD + 200 + round, round, round, 0)), random_wave()));
      while (!u_l2.sending) begin
        @(posedge clk);
      end
      @(posedge clk);
      #(cycle_fraction(33));
      cache_reset();
      wait_ready();
      if (!model.stale_valid) begin
        model.fail("no fill was cut by the reset");
      end
      read_counter(REG_FILL_DROP_COUNT, drops);
      model.stray_id.push_back(model.stale_id);
      model.stray_last.push_back(1'b1);
      model.stray_data.push_back(model.stale_data);
      model.stray_id.push_back(4'(4 * round + 3));
      model.stray_last.push_back(1'b0);
      model.stray_data.push_back(model.random.block());
      model.stray_id.push_back(4'(4 * round + 3));
      model.stray_last.push_back(1'b1);
      model.stray_data.push_back(model.random.block());
      model.stale_valid = 0;
      repeat (20) @(posedge clk);
      expect_counter(REG_FILL_DROP_COUNT, drops + 3, "beats with no outstanding miss");
      fetch_one(round, block_address(TAG_COLD + 200 + round, round, round, 0), random_wave());
      fetch_one(round, block_address(TAG_COLD + 200 + round, round, round, 1), random_wave());
    end
  endtask

  // directed reset cases

  // an access at the fourth hclk edge after the resets end. It gets ERROR while rst_n is low or at the first edge
  // after it rises, and OKAY from the fifth edge on. A read answered OKAY returns ID.
  task automatic access_after_cache_reset(bit write);
    logic [31:0] data;
    int resp;
    int expected;
    repeat (2) @(posedge ahb_hclk);
    u_ahb.wait_limit = 64;
    if (write) begin
      ahb_access(1, REG_STAGE0 + 12'h10, 32'(model.random.next()), RESP_ANY, data, resp);
    end else begin
      ahb_access(0, REG_ID, 32'h0, RESP_ANY, data, resp);
    end
    u_ahb.wait_limit = 32;
    expected = response_after_cache_reset();
    if (trace) begin
      $display("%0.3f ns access %0d hclk edges after the cache reset: answered %0d, expected %0d", $realtime / 1ns,
               address_release_edges, resp, expected);
    end
    if (expected != RESP_ANY && resp != expected) begin
      model.fail($sformatf("access %0d hclk edges after the cache reset ended answered %0d, expected %0d",
                           address_release_edges, resp, expected));
    end
    if (!write && resp == RESP_OKAY && data != ID_VALUE) begin
      model.fail($sformatf("ID read %0d hclk edges after the cache reset ended returned %h", address_release_edges,
                           data));
    end
  endtask

  // the fetch pushed before a reset is presented as the reset ends and must be transferred at the first edge at
  // which its client samples ready high
  task automatic expect_first_transfer(int client, string label);
    wait_ready();
    repeat (2) @(posedge clk);
    if (trace) begin
      $display("%s: client %0d ready at cycle %0d, first transfer at %0d", label, client, model.ready_cycle[client],
               model.first_accept[client]);
    end
    if (model.first_accept[client] != model.ready_cycle[client]) begin
      model.fail($sformatf("%s: client %0d saw ready at cycle %0d but transferred its first fetch at cycle %0d", label,
                           client, model.ready_cycle[client], model.first_accept[client]));
    end
  endtask

  task automatic traffic(int count);
    for (int client = 0; client < CLIENTS; client++) begin
      push_random(client, count);
    end
  endtask

  task automatic test_reset_cases();
    logic [47:0] resident;
    logic [47:0] line;
    logic [31:0] data;
    int requests;
    for (int client = 0; client < CLIENTS; client++) begin
      model.client_slots[client] = CREDIT_MAX;
    end
    set_l2(4, 12, 100, 0, 0);
    power_up();
    resident = block_address(TAG_EDGE + 1010, 30, 1, 0);

    // the cache reset asserted while the fabric reset is already low, in each cycle of it
    for (int offset = 0; offset < 11; offset++) begin
      fetch_one(0, resident, random_wave());
      traffic(20);
      repeat (model.random.range(5, 40)) @(posedge clk);
      #(cycle_fraction(model.random.range(5, 95)));
      fork
        begin
          fabric_reset();
          access_after_cache_reset(1);
        end
        begin
          repeat (offset) @(posedge clk);
          #(cycle_fraction(model.random.range(5, offset < 10 ? 95 : 40)));
          cache_reset();
        end
      join
      wait_ready();
      check_identity();
      check_cleared_state(resident);
    end

    // the cache reset alone, held four times its minimum and longer, refusing every access meanwhile
    fetch_one(0, resident, random_wave());
    traffic(20);
    repeat (model.random.range(5, 40)) @(posedge clk);
    #(cycle_fraction(model.random.range(5, 95)));
    fork
      cache_reset(4 * CACHE_RESET_CYCLES + int'(model.random.below(16)));
      begin
        repeat (2) @(posedge ahb_hclk);
        repeat (4) begin
          reg_read(REG_ID, data, RESP_ERROR);
        end
      end
    join
    wait_ready();
    check_identity();
    check_cleared_state(resident);

    // the fabric reset alone, held three times its minimum and longer, while fetching goes on
    reg_write(REG_STAGE0 + 12'h14, 32'(model.random.next()));
    traffic(40);
    repeat (model.random.range(5, 40)) @(posedge clk);
    #(cycle_fraction(model.random.range(5, 95)));
    fabric_reset(3 * FABRIC_RESET_CYCLES + int'(model.random.below(4)));
    first_access_after_fabric_reset();
    reg_check(REG_STAGE0 + 12'h14);
    wait_drain();

    // both held long, the cache reset inside the fabric reset and then the fabric reset inside the cache reset
    for (int round = 0; round < 2; round++) begin
      fetch_one(0, resident, random_wave());
      traffic(20);
      repeat (model.random.range(5, 40)) @(posedge clk);
      #(cycle_fraction(model.random.range(5, 95)));
      fork
        begin
          if (round == 1) begin
            repeat (model.random.range(1, 8)) @(posedge clk);
          end
          fabric_reset(round == 0 ? 4 * FABRIC_RESET_CYCLES + int'(model.random.below(4)) : 2 * FABRIC_RESET_CYCLES);
          access_after_cache_reset(1);
        end
        begin
          if (round == 0) begin
            repeat (model.random.range(1, 6)) @(posedge clk);
            #(cycle_fraction(model.random.range(5, 95)));
            cache_reset();
          end else begin
            cache_reset(4 * CACHE_RESET_CYCLES + int'(model.random.below(16)));
          end
        end
      join
      wait_ready();
      check_identity();
      check_cleared_state(resident);
    end

    // a cache reset in each cycle of a fetch's handshake and of its way to the return port; the next fetch is
    // waiting when the reset ends
    line = block_address(TAG_EDGE + 1020, 29, 2, 0);
    fetch_one(1, line, random_wave());
    for (int offset = 0; offset < 10; offset++) begin
      void'(model.push_fetch(1, with_noise(line + 48'(32 * (offset % 2))), random_wave()));
      #(2 * SKEW);
      while (!cl_req_valid[1]) begin
        @(posedge clk);
        #(2 * SKEW);
      end
      if (!cl_req_ready[1]) begin
        model.fail("client 1 not ready with the cache idle");
      end
      repeat (offset) @(posedge clk);
      #(cycle_fraction(model.random.range(5, 95)));
      void'(model.push_fetch(1, with_noise(line), random_wave()));
      cache_reset();
      expect_first_transfer(1, $sformatf("reset %0d cycles after a fetch request", offset));
      wait_drain();
    end

    // a cache reset in each cycle of a miss request's handshake, first held by the l2 and then taken at once;
    // the fetch waiting when the reset ends makes a new request
    for (int offset = 0; offset < 8; offset++) begin
      bit held;
      held = offset < 4;
      line = block_address(TAG_EDGE + 1030 + offset, 8 + offset, offset % BANKS, 0);
      set_l2(30, 30, held ? 0 : 100, 0, 0);
      void'(model.push_fetch(2, with_noise(line), random_wave()));
      do begin
        @(posedge clk);
        #(2 * SKEW);
      end while (!l2_req_valid);
      repeat (offset % 4) @(posedge clk);
      #(cycle_fraction(model.random.range(5, 95)));
      void'(model.push_fetch(2, with_noise(line + 48'h20), random_wave()));
      cache_reset();
      requests = model.requests_of(line[47:6]);
      if (requests != (held || offset == 4 ? 0 : 1)) begin
        model.fail($sformatf("reset %0d cycles into a miss request %s: %0d requests taken", offset % 4,
                             held ? "held by the l2" : "taken at once", requests));
      end
      set_l2(4, 12, 100, 0, 0);
      expect_first_transfer(2, $sformatf("reset %0d cycles into a miss request", offset % 4));
      wait_drain();
      expect_requests(line, requests + 1, "miss after a reset in its request's handshake");
    end

    // a start state set at random through the ports, then a cache reset: registers and staging written, three
    // patch entries valid in one or both copies, the overlay on at a random base, banks armed for parity errors,
    // misses held at the l2, a command waiting for them and fetches in flight
    for (int round = 0; round < 2; round++) begin
      logic [47:0] base;
      logic [47:0] patched [3];
      logic [15:0] waves [3];
      int entries [$];
      int armed [$];
      int entry;
      int requests_before;
      fetch_one(0, resident, random_wave());
      reg_write(REG_CMD_ADDR_LO, 32'(model.random.next()));
      reg_write(REG_CMD_ADDR_HI, 32'(model.random.next()));
      base = {36'(model.random.next()), 12'h0};
      overlay_control(base, 1);
      entries.delete();
      for (int index = 0; index < 3; index++) begin
        do begin
          entry = int'(model.random.below(PATCH_ENTRIES));
        end while (entry inside {entries});
        entries.push_back(entry);
        patched[index] = block_address(TAG_EDGE + 1040 + 4 * round + index, index, index, 0);
        waves[index] = random_wave();
        patch_program(entry, patched[index], index, waves[index], 16'hFFFF, model.random.block(), model.random.block(),
                      index != 2);
        if (index != 2) begin
          patch_program(entry, patched[index] + 48'h2000, index, random_wave(), 16'(model.random.next()),
                        model.random.block(), model.random.block(), 0);
        end
      end
      write_stage(model.random.block());
      reg_write(REG_OVL_CTRL, 32'(model.random.next()));
      reg_write(REG_PATCH_SEL, 32'(model.random.next()));
      set_l2(0, 0, 100, 0, 0);
      model.l2_hold = 1;
      traffic(30);
      for (int index = 0; index < 3; index++) begin
        void'(model.push_fetch(index, with_noise(patched[index]), waves[index]));
        void'(model.push_fetch(3, with_noise(base + 48'(32 * model.random.below(OVERLAY_BLOCKS))), random_wave()));
      end
      repeat (40) @(posedge clk);
      armed.delete();
      for (int bank = 0; bank < BANKS; bank++) begin
        if (model.random.chance(60)) begin
          reg_write(REG_ERR_INJECT, 32'(model.random.range(1, 3)) | 32'(bank << 4));
          armed.push_back(bank);
        end
      end
      command(OP_INVALIDATE_ALL);
      repeat (model.random.below(200)) @(posedge clk);
      #(cycle_fraction(model.random.range(5, 95)));

      // fetches not yet transferred are dropped with the reset, so that no fill ahead of the checks below can
      // take a parity error left armed
      fork
        cache_reset();
        begin
          #(1ps);
          for (int client = 0; client < CLIENTS; client++) begin
            model.todo[client].delete();
          end
        end
      join
      model.l2_hold = 0;
      set_l2(4, 12, 100, 0, 0);
      wait_ready();
      reg_read(REG_STATUS, data);
      if (data != 32'h2) begin
        model.fail($sformatf("STATUS %h after a cache reset from a random state, init done alone expected", data));
      end

      foreach (armed[index]) begin
        line = block_address(TAG_EDGE + 1050 + 8 * round + index, 5, armed[index], 0);
        fetch_one(armed[index], line + 48'h20, random_wave());
        fetch_one((armed[index] + 1) % CLIENTS, line, random_wave());
        expect_requests(line, 1, $sformatf("bank %0d armed before a cache reset", armed[index]));
      end
      expect_counter(REG_ERR_TAG_COUNT, 0, "error injection armed before a cache reset");
      expect_counter(REG_ERR_DATA_COUNT, 0, "error injection armed before a cache reset");
      check_cleared_state(resident);

      // both copies of every entry are invalid, and the lines go to the banks
      foreach (entries[index]) begin
        reg_write(REG_PATCH_SEL, 32'(entries[index]));
        reg_check(REG_PATCH_MATCH);
        command(OP_PATCH_COMMIT, entries[index]);
        wait_command_done();
        reg_check(REG_PATCH_MATCH);
      end
      for (int index = 0; index < 3; index++) begin
        requests_before = model.requests_of(patched[index][47:6]);
        fetch_one(index, patched[index], waves[index]);
        if (model.requests_of(patched[index][47:6]) == requests_before) begin
          model.fail($sformatf("patched line %h not fetched from the l2 after a cache reset", patched[index]));
        end
      end
      requests_before = model.requests_of(base[47:6] + 42'h1);
      fetch_one(3, base + 48'h40, random_wave());
      if (model.requests_of(base[47:6] + 42'h1) == requests_before) begin
        model.fail($sformatf("overlay block at %h not fetched from the l2 after a cache reset", base + 48'h40));
      end
    end
  endtask

  // resets in every cycle of an ahb access

  // the reset of a sweep, placed the given number of clk cycles after the hclk edge before the access's address
  // phase: 0 the cache reset, 1 the fabric reset, 2 both with the fabric reset starting inside the cache reset and
  // 3 both with the cache reset starting inside the fabric reset
  task automatic sweep_reset(int kind, int offset);
    @(posedge ahb_hclk);
    repeat (offset) @(posedge clk);
    #(cycle_fraction(model.random.range(5, 95)));
    case (kind)
      0: cache_reset();
      1: fabric_reset();
      2: begin
        fork
          cache_reset();
          begin
            #(cycle_fraction(model.random.below(1400)));
            fabric_reset();
          end
        join
      end
      default: begin
        fork
          fabric_reset();
          begin
            #(cycle_fraction(model.random.below(1000)));
            cache_reset();
          end
        join
      end
    endcase
  endtask

  task automatic test_reset_sweep();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] read_value;
    int resp;
    set_l2(4, 12, 100, 0, 0);
    power_up();

    // cache reset while a register write crosses
    for (int offset = 0; offset < 32; offset++) begin
      for (int client = 0; client < CLIENTS; client++) begin
        push_random(client, 20);
      end
      fork
        ahb_access(1, REG_STAGE0 + 12'h4, 32'(offset), RESP_ANY, data, resp);
        begin
          @(posedge ahb_hclk);
          repeat (offset) @(posedge clk);
          #(cycle_fraction(model.random.range(5, 95)));
          cache_reset();
        end
      join
      wait_ready();
      check_identity();
      reg_write(REG_STAGE0 + 12'h8, 32'(offset) ^ 32'h5A5A_0000);
      reg_check(REG_STAGE0 + 12'h8);
      wait_drain();
    end

    // fabric reset while a register write crosses
    reg_write(REG_OVL_BASE_HI, 32'h0);
    reg_write(REG_OVL_CTRL, 32'h0);
    for (int offset = 0; offset < 32; offset++) begin
      for (int client = 0; client < CLIENTS; client++) begin
        push_random(client, 20);
      end
      reg_write(REG_OVL_BASE_LO, 32'h0011_1000 * 32'(offset % 7 + 1));
      reg_read(REG_OVL_BASE_LO, old_value);
      fork
        ahb_access(1, REG_OVL_BASE_LO, ~old_value & 32'hFFFF_F000, RESP_ANY, data, resp);
        begin
          @(posedge ahb_hclk);
          repeat (offset) @(posedge clk);
          #(cycle_fraction(model.random.range(5, 95)));
          fabric_reset();
        end
      join
      repeat (2) @(posedge ahb_hclk);
      u_ahb.wait_limit = 64;
      reg_read(REG_OVL_BASE_LO, read_value);
      u_ahb.wait_limit = 32;
      if (read_value != old_value && read_value != (~old_value & 32'hFFFF_F000)) begin
        model.fail($sformatf("write cut by a fabric reset left OVL_BASE_LO at %h, neither %h nor its inverse", read_value,
                             old_value));
      end
      model.register_written(REG_OVL_BASE_LO, read_value);
      reg_read(REG_STATUS, data);
      if (data[0] || data[3]) begin
        model.fail($sformatf("STATUS %h after a register write cut by a fabric reset", data));
      end
      wait_drain();
    end

    // fabric reset while a command crosses; both outcomes leave the same view
    for (int offset = 0; offset < 24; offset++) begin
      for (int client = 0; client < CLIENTS; client++) begin
        push_random(client, 20);
      end
      fork
        begin
          model.command_begin(OP_INVALIDATE_ALL, 0, 0);
          u_ahb.transfer(1, REG_CMD, 32'(OP_INVALIDATE_ALL), 3'b010, data, resp);
          model.command_end(1);
        end
        begin
          @(posedge ahb_hclk);
          repeat (offset) @(posedge clk);
          #(cycle_fraction(model.random.range(5, 95)));
          fabric_reset();
        end
      join
      repeat (2) @(posedge ahb_hclk);
      u_ahb.wait_limit = 64;
      reg_read(REG_STATUS, data);
      u_ahb.wait_limit = 32;
      wait_command_done();
      command(OP_OVERLAY_CONTROL);
      wait_command_done();
      wait_drain();
    end

    // the cache reset, or both resets in either order, while a command crosses; the command is dropped whether or
    // not it was taken, and the request left high by the cut access must not start it again after the reset
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 24; offset++) begin
        traffic(8);
        fork
          begin
            model.command_begin(OP_INVALIDATE_ALL, 0, 0);
            u_ahb.transfer(1, REG_CMD, 32'(OP_INVALIDATE_ALL), 3'b010, data, resp);
            model.command_end(resp == RESP_OKAY);
          end
          sweep_reset(kind == 0 ? 0 : kind + 1, offset);
        join
        if (trace) begin
          $display("command cut by reset kind %0d at offset %0d: answered %0d", kind, offset, resp);
        end
        repeat (2) @(posedge ahb_hclk);
        wait_ready();
        u_ahb.wait_limit = 64;
        reg_read(REG_STATUS, data);
        u_ahb.wait_limit = 32;
        if (data != 32'h2) begin
          model.fail($sformatf("STATUS %h after a command cut by a cache reset, init done alone expected", data));
        end
        wait_drain();
      end
    end

    // either reset or both while a register read crosses; a read answered OKAY returns the register as it was, and
    // the next read returns its own register
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = 0; offset < 32; offset++) begin
        logic [31:0] selected;
        traffic(8);
        selected = 32'(model.random.range(1, 15));
        reg_write(REG_PATCH_SEL, selected);
        reg_write(REG_STAGE0 + 12'hC, 32'(model.random.next()));
        fork
          ahb_access(0, REG_PATCH_SEL, 32'h0, RESP_ANY, data, resp);
          sweep_reset(kind, offset);
        join
        if (trace) begin
          $display("read cut by reset kind %0d at offset %0d: answered %0d", kind, offset, resp);
        end
        if (resp == RESP_OKAY && data != selected) begin
          model.fail($sformatf("read of PATCH_SEL cut by reset kind %0d answered OKAY with %h, expected %h", kind, data,
                               selected));
        end
        if (kind == 1) begin
          repeat (2) @(posedge ahb_hclk);
          u_ahb.wait_limit = 64;
          reg_check(REG_STAGE0 + 12'hC);
          u_ahb.wait_limit = 32;
        end else begin
          access_after_cache_reset(0);
          wait_ready();
        end
        reg_check(REG_PATCH_SEL);
        wait_drain();
      end
    end

    // both resets in either order while a register write crosses; the cache reset clears the register whether or
    // not the write reached it, and a request left high must not write it after the reset
    for (int kind = 2; kind < 4; kind++) begin
      for (int offset = 0; offset < 32; offset++) begin
        traffic(8);
        fork
          u_ahb.transfer(1, REG_PATCH_SEL, 32'(model.random.range(1, 15)), 3'b010, data, resp);
          sweep_reset(kind, offset);
        join
        repeat (2) @(posedge ahb_hclk);
        wait_ready();
        u_ahb.wait_limit = 64;
        reg_check(REG_PATCH_SEL);
        u_ahb.wait_limit = 32;
        check_identity();
        wait_drain();
      end
    end
  endtask

  // one bank's miss stream

  // every fetch misses in bank 0 on a line never fetched before. The clients hold two credits each, so at most
  // eight fetches are issued at a time, and with the miss requests taken in turn an issued fetch waits for at most
  // seven other misses. The two fill-buffer lines complete a miss about every 13 cycles here (beat 0 ten cycles
  // after the request, beat 1, four write steps and the answers), so an issued fetch returns within about 105
  // cycles. A fetch can wait about as long in ingress for its client's credit, so the limit of 300 cycles leaves
  // some 40% over the 210 expected.
  localparam int MISS_STREAM_CYCLES = 8000;
  localparam int MISS_RETURN_LIMIT = 300;
  localparam int TAG_STREAM = 35'h0_8000;

  task automatic test_miss_stream();
    fetch_rec pending [$];
    fetch_rec late [$];
    fetch_rec fetch;
    int lines;
    int latency;
    int latency_max;
    for (int client = 0; client < CLIENTS; client++) begin
      model.client_slots[client] = 2;
    end
    set_clients(0, 0, 0);

    // the l2 model answers at the edge after its latency, so beat 0 comes ten cycles after the transfer
    set_l2(9, 9, 100, 0, 0);
    lines = 0;
    latency_max = 0;

    // fetches are presented from the reset on, so each client transfers at the first edge with ready high
    fork
      power_up();
    join_none
    while (cycle < MISS_STREAM_CYCLES) begin
      for (int client = 0; client < CLIENTS; client++) begin
        while (model.todo[client].size() < 2) begin
          fetch = model.push_fetch(client, with_noise(block_address(TAG_STREAM + lines, model.random.below(32), 0,
                                                                    model.random.below(2))), random_wave());
          pending.push_back(fetch);
          lines++;
        end
      end
      @(posedge clk);
      #(2 * SKEW);

      // a fetch is reported once, when it passes the limit
      for (int index = pending.size() - 1; index >= 0; index--) begin
        fetch = pending[index];
        if (fetch.return_cycle >= 0) begin
          latency = int'(fetch.return_cycle - fetch.accept_cycle);
          latency_max = latency > latency_max ? latency : latency_max;
          pending.delete(index);
        end else if (fetch.accept_cycle >= 0 && cycle - fetch.accept_cycle > MISS_RETURN_LIMIT) begin
          model.fail($sformatf("client %0d: fetch %h transferred at cycle %0d not returned within %0d cycles",
                               fetch.client, fetch.addr, fetch.accept_cycle, MISS_RETURN_LIMIT));
          late.push_back(fetch);
          pending.delete(index);
        end
      end
    end
    wait_drain();

    foreach (pending[index]) begin
      latency = int'(pending[index].return_cycle - pending[index].accept_cycle);
      latency_max = latency > latency_max ? latency : latency_max;
      if (latency > MISS_RETURN_LIMIT) begin
        model.fail($sformatf("client %0d: fetch %h transferred at cycle %0d returned after %0d cycles",
                             pending[index].client, pending[index].addr, pending[index].accept_cycle, latency));
      end
    end
    foreach (late[index]) begin
      latency = int'(late[index].return_cycle - late[index].accept_cycle);
      latency_max = latency > latency_max ? latency : latency_max;
      $display("client %0d: fetch %h transferred at cycle %0d returned after %0d cycles", late[index].client,
               late[index].addr, late[index].accept_cycle, latency);
    end
    $display("miss stream: %0d fetches, longest return %0d cycles, %0d over %0d", lines, latency_max, late.size(),
             MISS_RETURN_LIMIT);
  endtask

  // cache reset during a refused access

  // the acknowledge rises at the sixth clk edge after the hclk edge that raises the request, which is the edge after
  // the address phase: two synchronizer stages, then decode, execute and respond
  localparam int ACK_RISE_EDGES = 6;
  localparam int ACK_SWEEP_CYCLES = 12;

  // kind 0 is a CMD write of an illegal op, 1 a CMD write while a command waits for a miss held at the l2, and 2 a
  // read outside the register map
  task automatic refusal_setup(int kind, int round);
    int waited;
    if (kind == 1) begin
      model.l2_hold = 1;
      void'(model.push_fetch(round % CLIENTS, with_noise(block_address(TAG_STREAM + round, round % 32, round % BANKS, 0)),
                             random_wave()));
      waited = 0;
      while (model.l2_outstanding == 0 && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      command(OP_INVALIDATE_ALL);
    end
  endtask

  task automatic refused_access(int kind, output int resp);
    logic [31:0] data;
    case (kind)
      0: u_ahb.transfer(1, REG_CMD, model.random.chance(50) ? 32'h0 : 32'(model.random.range(6, 7)), 3'b010, data, resp);
      1: u_ahb.transfer(1, REG_CMD, 32'(OP_OVERLAY_CONTROL), 3'b010, data, resp);
      default: u_ahb.transfer(0, 12'h048, 32'h0, 3'b010, data, resp);
    endcase
  endtask

  task automatic test_refusal_reset();
    logic [31:0] data;
    int resp;
    int next_resp;
    int expected;
    int inside_reset;
    int round;
    string cuts;
    for (int client = 0; client < CLIENTS; client++) begin
      model.client_slots[client] = CREDIT_MAX;
    end
    set_l2(4, 12, 100, 0, 0);
    power_up();
    inside_reset = 0;
    round = 0;

    // each kind without a reset
    for (int kind = 0; kind < 3; kind++) begin
      refusal_setup(kind, round);
      round++;
      refused_access(kind, resp);
      if (resp != RESP_ERROR) begin
        model.fail($sformatf("refused access of kind %0d answered %0d", kind, resp));
      end

      // a refused CMD write sets command error, which the read clears
      reg_read(REG_STATUS, data);
      if (data != (kind == 0 ? 32'hA : kind == 1 ? 32'hB : 32'h2)) begin
        model.fail($sformatf("STATUS %h after a refused access of kind %0d", data, kind));
      end
      if (kind == 1) begin
        model.l2_hold = 0;
        wait_command_done();
      end
      wait_drain();
    end

    // the cache reset begins in each clk cycle of the acknowledge and in the cycles around it. The next access
    // follows the refused one at once, or once rst_n is low.
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -1; offset < ACK_SWEEP_CYCLES; offset++) begin
        refusal_setup(kind, round);
        round++;
        fork
          begin
            refused_access(kind, resp);
            while (rst_n) begin
              @(posedge ahb_hclk);
              #(SKEW);
            end
            u_ahb.wait_limit = 64;
            u_ahb.transfer(0, REG_ID, 32'h0, 3'b010, data, next_resp, 0);
            u_ahb.wait_limit = 32;
          end
          begin
            repeat (3) @(posedge ahb_hclk);
            repeat (ACK_RISE_EDGES + offset) @(posedge clk);
            #(cycle_fraction(model.random.range(5, 95)));
            cache_reset();
          end
        join
        expected = response_after_cache_reset();
        if (trace) begin
          $display("kind %0d, reset in acknowledge cycle %0d: answered %0d, next access at release edge %0d answered %0d",
                   kind, offset, resp, address_release_edges, next_resp);
        end
        if (resp != RESP_ERROR && resp != RESP_OKAY) begin
          model.fail($sformatf("refused access of kind %0d cut in acknowledge cycle %0d answered %0d", kind, offset,
                               resp));
        end
        if (expected != RESP_ANY && next_resp != expected) begin
          model.fail($sformatf("access %0d hclk edges after the cache reset ended answered %0d, expected %0d",
                               address_release_edges, next_resp, expected));
        end
        if (next_resp == RESP_OKAY && data != ID_VALUE) begin
          model.fail($sformatf("ID read after a cut refused access returned %h", data));
        end
        if (address_release_edges == 0) begin
          inside_reset++;
        end
        model.l2_hold = 0;
        wait_ready();
        reg_read(REG_STATUS, data);
        if (data != 32'h2) begin
          model.fail($sformatf("STATUS %h after a cache reset, init done alone expected", data));
        end
        wait_drain();
      end
    end

    if (inside_reset == 0) begin
      model.fail("no access was taken while rst_n was low");
    end

    // the probe of the error bit counts the acknowledge cycles that a reset cut
    if (error_probe_bound) begin
      cuts = "";
      foreach (acknowledge_cuts[index]) begin
        cuts = {cuts, $sformatf(" %0d:%0d", index, acknowledge_cuts[index])};
      end
      $display("acknowledge cycles cut by a cache reset (cycle:count):%s, shortest acknowledge %0d cycles", cuts,
               acknowledge_shortest);
      for (int index = 0; index < acknowledge_shortest; index++) begin
        if (!acknowledge_cuts.exists(index)) begin
          model.fail($sformatf("no cache reset began in cycle %0d of an acknowledge", index));
        end
      end
    end
    $display("refused accesses cut by a cache reset: %0d, next access taken while rst_n was low: %0d", round - 3,
             inside_reset);
  endtask

  // test selection

  initial begin
    real period_ns;
    period_ns = 0.941;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period = period_ns * 1ns;
    end
    clk_high = real'(int'(period_ns * 500.0)) * 1ps;
    clk_low = period - clk_high;
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace_bench");
    void'($value$plusargs("seed=%d", seed));
    model = new(seed);
    hclk_phase = real'(model.random.range(50, 2450)) * 1ps;
    configured = 1;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period / 1ns);

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "collisions": test_collisions();
      "parity": test_parity();
      "commands": test_commands();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "reset_cases": test_reset_cases();
      "return_queue": test_return_queue();
      "server": test_server();
      "miss_stream": test_miss_stream();
      "refusal_reset": test_refusal_reset();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drain();
    finish_test();
  end

endmodule
