module icache_bank #(
  parameter int RQ_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out,

  input  logic         req_valid,
  input  logic [34:0]  req_tag,
  input  logic [4:0]   req_set,
  input  logic         req_half,
  input  logic [1:0]   req_client,
  input  logic [15:0]  req_wave,
  output logic         req_credit,

  output logic         ret_head_valid,
  output logic [1:0]   ret_head_client,
  output logic         ret_next_valid,
  output logic [1:0]   ret_next_client,
  output logic [255:0] ret_data,
  output logic [15:0]  ret_wave,
  output logic [34:0]  ret_tag,
  output logic [4:0]   ret_set,
  output logic         ret_half,
  input  logic         ret_pop,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [34:0]  miss_tag,
  output logic [4:0]   miss_set,
  output logic [1:0]   miss_entry,
  output logic [1:0]   miss_client,
  output logic [15:0]  miss_wave,

  input  logic         fill_valid,
  input  logic [1:0]   fill_entry,
  input  logic         fill_last,
  input  logic [255:0] fill_data,

  input  logic         cmd_valid,
  input  logic         cmd_op,
  input  logic [34:0]  cmd_tag,
  input  logic [4:0]   cmd_set,
  output logic         cmd_done,
  output logic         bank_idle,
  output logic         init_done,

  input  logic         inject_tag,
  input  logic         inject_data,
  output logic         err_tag,
  output logic         err_data
);

  assign scan_out = '0;

  // request queue
  logic        head_valid;
  logic [34:0] head_tag;
  logic [4:0]  head_set;
  logic        head_half;
  logic [1:0]  head_client;
  logic [15:0] head_wave;
  logic        grant_lookup;

  icache_bank_req_queue u_req_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .req_valid   (req_valid),
    .req_tag     (req_tag),
    .req_set     (req_set),
    .req_half    (req_half),
    .req_client  (req_client),
    .req_wave    (req_wave),
    .pop         (grant_lookup),
    .head_valid  (head_valid),
    .head_tag    (head_tag),
    .head_set    (head_set),
    .head_half   (head_half),
    .head_client (head_client),
    .head_wave   (head_wave),
    .req_credit  (req_credit)
  );

  // pipeline registers: s3 holds the op whose tag access was at E3, s4 the one whose data access was at E4
  logic        s3_lookup;
  logic        s3_answer;
  logic        s3_data;
  logic        s3_tag_written;
  logic        s3_line_read;
  logic [34:0] s3_tag;
  logic        s3_tag_parity;
  logic [4:0]  s3_set;
  logic        s3_half;
  logic [1:0]  s3_client;
  logic [15:0] s3_wave;
  logic [1:0]  s3_entry;
  logic        s3_line;
  logic        s3_data_half;
  logic [1:0]  s3_write_entry;

  logic        s4_lookup;
  logic        s4_answer;
  logic        s4_tag_written;
  logic [34:0] s4_tag;
  logic [4:0]  s4_set;
  logic        s4_half;
  logic [1:0]  s4_client;
  logic [15:0] s4_wave;
  logic [1:0]  s4_entry;
  logic        s4_hit;
  logic [1:0]  s4_way;
  logic [3:0]  s4_parity;
  logic [3:0]  s4_tag_error;
  logic [3:0]  s4_invalid;

  // fill port registers, ahead of any decode
  logic         beat_in_valid;
  logic [1:0]   beat_in_entry;
  logic         beat_in_last;
  logic [255:0] beat_in_data;
  logic         beat_in_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_in_valid <= 1'b0;
    end else begin
      beat_in_valid <= fill_valid;
    end
  end

  clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_in_clk)
  );

  always_ff @(posedge beat_in_clk) begin
    beat_in_entry <= fill_entry;
    beat_in_last <= fill_last;
    beat_in_data <= fill_data;
  end

  // miss tracker
  logic        head_ok;
  logic        s4_match;
  logic        data_error;
  logic [3:0]  claimed;
  logic [1:0]  victim;
  logic        answer_valid;
  logic [1:0]  answer_entry;
  logic [34:0] answer_tag;
  logic [4:0]  answer_set;
  logic        answer_half;
  logic [1:0]  answer_client;
  logic [15:0] answer_wave;
  logic        answer_line;
  logic        grant_answer;
  logic        write_valid;
  logic [1:0]  write_step;
  logic [1:0]  write_entry;
  logic [34:0] write_tag;
  logic [4:0]  write_set;
  logic [1:0]  write_way;
  logic        write_line;
  logic        write_parity;
  logic        grant_write;
  logic        beat_valid;
  logic        beat_line;
  logic        tracker_idle;

  icache_bank_tracker u_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .head_tag       (head_tag),
    .head_set       (head_set),
    .head_ok        (head_ok),
    .s3_lookup      (s3_lookup),
    .s3_tag         (s3_tag),
    .s3_set         (s3_set),
    .s3_answer      (s3_answer),
    .s3_entry       (s3_entry),
    .s4_lookup      (s4_lookup),
    .s4_tag         (s4_tag),
    .s4_set         (s4_set),
    .s4_client      (s4_client),
    .s4_wave        (s4_wave),
    .s4_half        (s4_half),
    .s4_answer      (s4_answer),
    .s4_tag_written (s4_tag_written),
    .s4_entry       (s4_entry),
    .s4_match       (s4_match),
    .claimed        (claimed),
    .alloc_clean    (s4_lookup && !s4_hit),
    .alloc_checked  (s4_lookup && s4_hit),
    .data_error     (data_error),
    .alloc_way      (victim),
    .answer_valid   (answer_valid),
    .answer_entry   (answer_entry),
    .answer_tag     (answer_tag),
    .answer_set     (answer_set),
    .answer_half    (answer_half),
    .answer_client  (answer_client),
    .answer_wave    (answer_wave),
    .answer_line    (answer_line),
    .answer_grant   (grant_answer),
    .write_valid    (write_valid),
    .write_step     (write_step),
    .write_entry    (write_entry),
    .write_tag      (write_tag),
    .write_set      (write_set),
    .write_way      (write_way),
    .write_line     (write_line),
    .write_parity   (write_parity),
    .write_grant    (grant_write),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_tag       (miss_tag),
    .miss_set       (miss_set),
    .miss_entry     (miss_entry),
    .miss_client    (miss_client),
    .miss_wave      (miss_wave),
    .fill_valid     (beat_in_valid),
    .fill_entry     (beat_in_entry),
    .fill_last      (beat_in_last),
    .beat_valid     (beat_valid),
    .beat_line      (beat_line),
    .idle           (tracker_idle)
  );

  // fill buffer
  logic [255:0] fill_write_data;
  logic [3:0][255:0] fill_half_lines;
  logic [7:0]   fill_parity;

  icache_bank_fill_buffer u_fill_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_line   (beat_line),
    .beat_last   (beat_in_last),
    .beat_data   (beat_in_data),
    .write_line  (write_line),
    .write_half  (s3_data_half),
    .write_data  (fill_write_data),
    .half_lines  (fill_half_lines),
    .parity_line (write_line),
    .parity      (fill_parity)
  );

  // return queue
  logic [2:0]    occupancy;
  logic          push_write;
  logic          push;
  logic [255:0]  push_data;

  icache_bank_ret_queue #(
    .DEPTH (RQ_DEPTH)
  ) u_ret_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (push_write),
    .push        (push),
    .push_data   (push_data),
    .push_wave   (s4_wave),
    .push_tag    (s4_tag),
    .push_set    (s4_set),
    .push_half   (s4_half),
    .push_client (s4_client),
    .pop         (ret_pop),
    .occupancy   (occupancy),
    .head_valid  (ret_head_valid),
    .head_client (ret_head_client),
    .next_valid  (ret_next_valid),
    .next_client (ret_next_client),
    .head_data   (ret_data),
    .head_wave   (ret_wave),
    .head_tag    (ret_tag),
    .head_set    (ret_set),
    .head_half   (ret_half)
  );

  // tag walk after reset and for invalidate all
  logic       walk_active;
  logic       walk_command;
  logic [4:0] walk_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b1;
      walk_command <= 1'b0;
      walk_set <= '0;
      init_done <= 1'b0;
    end else if (walk_active) begin
      walk_set <= walk_set + 5'd1;
      if (walk_set == 5'd31) begin
        walk_active <= 1'b0;
        init_done <= 1'b1;
      end
    end else if (cmd_valid && !cmd_op) begin
      walk_active <= 1'b1;
      walk_command <= 1'b1;
      walk_set <= '0;
    end
  end

  // invalidate line: read the set, then clear the ways that hold the line
  logic        line_read_pending;
  logic        line_write_pending;
  logic [3:0]  line_ways;
  logic [34:0] cmd_line_tag;
  logic [4:0]  cmd_line_set;
  logic        cmd_clk;
  logic        grant_line_read;
  logic        grant_line_write;
  logic [3:0]  tag_match;
  logic [3:0]  tag_valid;

  clock_gate u_cmd_gate (
    .clk       (clk),
    .enable    (cmd_valid),
    .scan_en   (scan_en),
    .gated_clk (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_line_tag <= cmd_tag;
    cmd_line_set <= cmd_set;
  end

  assign grant_line_read = !walk_active && line_read_pending;
  assign grant_line_write = !walk_active && line_write_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_read_pending <= 1'b0;
      line_write_pending <= 1'b0;
    end else begin
      if (cmd_valid && cmd_op) begin
        line_read_pending <= 1'b1;
      end else if (grant_line_read) begin
        line_read_pending <= 1'b0;
      end
      if (s3_line_read) begin
        line_write_pending <= 1'b1;
      end else if (grant_line_write) begin
        line_write_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s3_line_read) begin
      line_ways <= tag_valid & tag_match;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= (walk_active && walk_command && walk_set == 5'd31) || grant_line_write;
    end
  end

  // slot arbitration: walk, line command, scrub, waiter answer, fill writes, queue head
  logic            command_slot;
  logic            open_slot;
  logic            grant_scrub;
  logic            scrub_valid;
  logic [4:0]      scrub_set;
  logic [3:0]      scrub_ways;
  logic [1:0]      in_flight;
  logic [3:0]      demand;
  logic            room;
  logic            write_tag_step;
  logic            lookup_slot;

  assign command_slot = walk_active || line_read_pending || s3_line_read || line_write_pending;
  assign grant_scrub = !command_slot && scrub_valid;
  assign open_slot = !command_slot && !scrub_valid;

  // return queue reservation; the pop from the top's grant register frees a slot in this same cycle
  assign in_flight = {1'b0, s3_lookup || s3_answer} + {1'b0, s4_lookup || s4_answer};
  assign demand = {1'b0, occupancy} + {2'b0, in_flight} + 4'd1;
  assign room = demand <= 4'(RQ_DEPTH) || (ret_pop && demand <= 4'(RQ_DEPTH + 1));

  assign grant_answer = open_slot && answer_valid && room;
  assign grant_write = open_slot && write_valid && !(answer_valid && room);
  assign lookup_slot = open_slot && !answer_valid && !write_valid && head_valid;
  assign grant_lookup = lookup_slot && head_ok && room;
  assign write_tag_step = write_step == 2'd0 || write_step == 2'd3;

  // tag SRAMs, one per way, all at one set address. The head's read starts before the replay rule
  // and the return queue reservation have settled, and s3_lookup records whether it issued.
  logic [4:0]  tag_addr;
  logic [45:0] tag_wdata;
  logic [3:0][45:0] tag_rdata;
  logic        fill_tag_write;
  logic        inject_tag_armed;
  logic        inject_data_armed;

  always_comb begin
    if (walk_active) begin
      tag_addr = walk_set;
    end else if (line_read_pending || line_write_pending) begin
      tag_addr = cmd_line_set;
    end else if (scrub_valid) begin
      tag_addr = scrub_set;
    end else if (write_valid) begin
      tag_addr = write_set;
    end else begin
      tag_addr = head_set;
    end
  end

  assign fill_tag_write = open_slot && write_valid && write_step == 2'd3;

  always_comb begin
    if (fill_tag_write) begin
      tag_wdata = {1'b0, fill_parity ^ {7'b0, inject_data_armed}, write_parity ^ inject_tag_armed, 1'b1, write_tag};
    end else begin
      tag_wdata = '0;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_tag_ram
    logic tag_ce;
    logic tag_we;

    assign tag_we = walk_active
                    || (grant_line_write && line_ways[w])
                    || (grant_scrub && scrub_ways[w])
                    || (grant_write && write_tag_step && write_way == 2'(w));
    assign tag_ce = tag_we || grant_line_read || lookup_slot;

    mem_32x46 u_tag (
      .clk   (clk),
      .ce    (tag_ce),
      .we    (tag_we),
      .addr  (tag_addr),
      .wdata (tag_wdata),
      .rdata (tag_rdata[w])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_tag_armed <= 1'b0;
      inject_data_armed <= 1'b0;
    end else begin
      inject_tag_armed <= inject_tag || (inject_tag_armed && !(grant_write && write_step == 2'd3));
      inject_data_armed <= inject_data || (inject_data_armed && !(grant_write && write_step == 2'd3));
    end
  end

  // s3 load
  logic s3_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_lookup <= 1'b0;
      s3_answer <= 1'b0;
      s3_data <= 1'b0;
      s3_tag_written <= 1'b0;
      s3_line_read <= 1'b0;
    end else begin
      s3_lookup <= grant_lookup;
      s3_answer <= grant_answer;
      s3_data <= grant_write && !write_tag_step;
      s3_tag_written <= grant_write && write_step == 2'd3;
      s3_line_read <= grant_line_read;
    end
  end

  always_ff @(posedge clk) begin
    s3_data_half <= write_step == 2'd2;
    s3_write_entry <= write_entry;
  end

  // the payload is loaded whenever a lookup or an answer could issue, so the return queue
  // reservation and the replay rule stay off this gate enable
  clock_gate u_s3_gate (
    .clk       (clk),
    .enable    (grant_line_read || (open_slot && (answer_valid || head_valid))),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  logic [34:0] s3_tag_next;

  always_comb begin
    if (line_read_pending) begin
      s3_tag_next = cmd_line_tag;
    end else if (answer_valid) begin
      s3_tag_next = answer_tag;
    end else begin
      s3_tag_next = head_tag;
    end
  end

  always_ff @(posedge s3_clk) begin
    s3_tag <= s3_tag_next;
    s3_tag_parity <= !(^s3_tag_next);
    s3_set <= answer_valid ? answer_set : head_set;
    s3_half <= answer_valid ? answer_half : head_half;
    s3_client <= answer_valid ? answer_client : head_client;
    s3_wave <= answer_valid ? answer_wave : head_wave;
    s3_entry <= answer_entry;
    s3_line <= answer_line;
  end

  // tag compare, parity and way select
  logic [3:0] tag_error;
  logic [3:0] clean_match;
  logic       hit;
  logic [1:0] hit_way;
  logic [3:0][7:0] way_parity;
  logic [7:0] hit_parity;

  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign tag_valid[w] = tag_rdata[w][35];
    assign tag_match[w] = tag_rdata[w][34:0] == s3_tag;
    assign tag_error[w] = ^tag_rdata[w][36:0];
    // a matching way holds exactly the looked-up tag, so its parity check needs only the stored
    // parity bit, which keeps the parity tree off the data SRAM address
    assign clean_match[w] = tag_valid[w] && tag_match[w] && tag_rdata[w][36] == s3_tag_parity;
    assign way_parity[w] = tag_rdata[w][44:37];
  end

  assign hit = |clean_match;
  assign hit_way = {clean_match[3] || clean_match[2], clean_match[3] || clean_match[1]};
  assign hit_parity = way_parity[hit_way];

  // data SRAMs: bytes 0..15 of the half line in data 0, bytes 16..31 in data 1
  logic         data_ce;
  logic [7:0]   data_addr;
  logic [1:0][127:0] data_rdata;

  // a lookup reads the data SRAMs whether or not it hits, to keep the compare off the enable
  assign data_ce = s3_lookup || s3_data;
  assign data_addr = s3_data ? {write_set, write_way, s3_data_half} : {s3_set, hit_way, s3_half};

  for (genvar d = 0; d < 2; d++) begin : g_data_ram
    mem_256x128 u_data (
      .clk   (clk),
      .ce    (data_ce),
      .we    (s3_data),
      .addr  (data_addr),
      .wdata (fill_write_data[128*d +: 128]),
      .rdata (data_rdata[d])
    );
  end

  // s4 load
  logic s4_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_lookup <= 1'b0;
      s4_answer <= 1'b0;
      s4_tag_written <= 1'b0;
    end else begin
      s4_lookup <= s3_lookup;
      s4_answer <= s3_answer;
      s4_tag_written <= s3_tag_written;
    end
  end

  clock_gate u_s4_gate (
    .clk       (clk),
    .enable    (s3_lookup || s3_answer || s3_tag_written),
    .scan_en   (scan_en),
    .gated_clk (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_tag <= s3_tag;
    s4_set <= s3_set;
    s4_half <= s3_half;
    s4_client <= s3_client;
    s4_wave <= s3_wave;
    s4_entry <= s3_tag_written ? s3_write_entry : s3_entry;
    s4_hit <= hit;
    s4_way <= hit_way;
    s4_parity <= s3_half ? hit_parity[7:4] : hit_parity[3:0];
    s4_tag_error <= tag_error;
    s4_invalid <= ~tag_valid & ~tag_error;
  end

  // return data select, registered one-hot over the data SRAMs and the four fill buffer half lines
  logic [4:0]   s4_pick;
  logic [255:0] sram_data;

  always_ff @(posedge s4_clk) begin
    s4_pick[0] <= !s3_answer;
    for (int k = 0; k < 4; k++) begin
      s4_pick[k+1] <= s3_answer && {s3_line, s3_half} == 2'(k);
    end
  end

  // data parity check, a failing hit becomes a miss
  logic [3:0] word_parity;

  assign word_parity[0] = ^data_rdata[0][63:0];
  assign word_parity[1] = ^data_rdata[0][127:64];
  assign word_parity[2] = ^data_rdata[1][63:0];
  assign word_parity[3] = ^data_rdata[1][127:64];
  assign data_error = s4_lookup && s4_hit && word_parity != s4_parity;

  assign push_write = (s4_lookup && s4_hit) || s4_answer;
  assign push = (s4_lookup && s4_hit && !data_error) || s4_answer;
  assign sram_data = {data_rdata[1], data_rdata[0]};

  always_comb begin
    push_data = sram_data & {256{s4_pick[0]}};
    for (int k = 0; k < 4; k++) begin
      push_data = push_data | (fill_half_lines[k] & {256{s4_pick[k+1]}});
    end
  end

  // victim: a data parity error evicts its own way, a tag miss takes an unclaimed way
  logic [3:0] unclaimed;
  logic [3:0] errored_free;
  logic [3:0] invalid_free;
  logic [1:0] plru_way;
  logic [1:0] miss_victim;

  icache_bank_plru u_plru (
    .clk        (clk),
    .clear      (walk_active),
    .clear_set  (walk_set),
    .touch      (s4_lookup && (s4_hit || !s4_match)),
    .touch_set  (s4_set),
    .touch_way  (victim),
    .read_set   (s3_set),
    .victim_way (plru_way)
  );

  function automatic logic [1:0] lowest_way(input logic [2:0] ways);
    if (ways[0]) begin
      return 2'd0;
    end else if (ways[1]) begin
      return 2'd1;
    end else if (ways[2]) begin
      return 2'd2;
    end else begin
      return 2'd3;
    end
  endfunction

  assign unclaimed = ~claimed;
  assign errored_free = s4_tag_error & unclaimed;
  assign invalid_free = s4_invalid & unclaimed;

  always_comb begin
    if (|errored_free) begin
      miss_victim = lowest_way(errored_free[2:0]);
    end else if (|invalid_free) begin
      miss_victim = lowest_way(invalid_free[2:0]);
    end else if (unclaimed[plru_way]) begin
      miss_victim = plru_way;
    end else begin
      miss_victim = lowest_way(unclaimed[2:0]);
    end
  end

  assign victim = s4_hit ? s4_way : miss_victim;

  // scrub: clear errored ways that no new entry will overwrite
  logic [3:0] scrub_new;

  assign scrub_new = s4_tag_error & ~((!s4_hit && !s4_match) ? (4'b0001 << miss_victim) : 4'b0000);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_valid <= 1'b0;
    end else if (grant_scrub || !scrub_valid) begin
      scrub_valid <= s4_lookup && |scrub_new;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_scrub || !scrub_valid) begin
      scrub_set <= s4_set;
      scrub_ways <= scrub_new;
    end
  end

  // error pulses and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_tag <= 1'b0;
      err_data <= 1'b0;
      bank_idle <= 1'b0;
    end else begin
      err_tag <= s3_lookup && |tag_error;
      err_data <= data_error;
      bank_idle <= tracker_idle && !scrub_valid && !command_slot;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(s3_lookup && (clean_match & (clean_match - 4'd1)) != 4'd0));
      assert (!(s4_lookup && !s4_hit && !s4_match && unclaimed == 4'd0));
      assert (!(cmd_valid && command_slot));
    end
  end

endmodule
