module icache_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              access_request,
  input  logic [11:2]       access_addr,
  input  logic              access_write,
  input  logic [31:0]       access_wdata,
  output logic              access_ack,
  output logic              access_error,
  output logic [31:0]       access_rdata,
  input  logic              init_done,
  input  logic              cmd_busy,
  output logic              cmd_start,
  output logic [2:0]        cmd_op,
  output logic [3:0]        cmd_entry,
  output logic [6:0]        cmd_block,
  output logic [41:0]       cmd_line,
  input  logic              patch_commit,
  input  logic [3:0]        patch_commit_entry,
  input  logic              overlay_activate,
  input  logic              overlay_write_start,
  input  logic [6:0]        overlay_write_block,
  output logic              overlay_write_done,
  output logic              sram_write_request,
  output logic [1:0]        sram_write_sram,
  output logic [5:0]        sram_write_word,
  output logic [255:0]      stage_data,
  input  logic              sram_write_done,
  output logic [47:12]      overlay_base,
  output logic              overlay_enable,
  output logic [15:0]       patch_valid,
  output logic [15:0][1:0]  patch_client,
  output logic [15:0][41:0] patch_line,
  output logic [15:0][15:0] patch_wave,
  output logic [15:0][15:0] patch_mask,
  output logic [15:0]       patch_slot,
  output logic [3:0]        inject_tag,
  output logic [3:0]        inject_data,
  input  logic [3:0]        err_tag,
  input  logic [3:0]        err_data,
  input  logic              fill_drop
);

  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] CMD = 10'h002;
  localparam logic [9:0] CMD_ADDR_LO = 10'h003;
  localparam logic [9:0] CMD_ADDR_HI = 10'h004;
  localparam logic [9:0] OVL_BASE_LO = 10'h005;
  localparam logic [9:0] OVL_BASE_HI = 10'h006;
  localparam logic [9:0] OVL_CTRL = 10'h007;
  localparam logic [9:0] PATCH_SEL = 10'h008;
  localparam logic [9:0] PATCH_LINE_LO = 10'h009;
  localparam logic [9:0] PATCH_LINE_HI = 10'h00A;
  localparam logic [9:0] PATCH_MATCH = 10'h00B;
  localparam logic [9:0] PATCH_MASK = 10'h00C;
  localparam logic [9:0] PATCH_DATA = 10'h00D;
  localparam logic [9:0] ERR_INJECT = 10'h00E;
  localparam logic [9:0] ERR_TAG_COUNT = 10'h00F;
  localparam logic [9:0] ERR_DATA_COUNT = 10'h010;
  localparam logic [9:0] FILL_DROP_COUNT = 10'h011;
  localparam logic [6:0] STAGE = 7'h04;
  localparam logic [31:0] ID_VALUE = 32'h1C0B_0001;

  logic                   request_seen;
  logic                   armed;
  logic                   start;
  logic                   decode;
  logic                   execute;
  logic                   respond;
  logic                   held_clk;
  logic [11:2]            held_addr;
  logic                   held_write;
  logic [31:0]            held_wdata;
  logic [17:0]            register_hit;
  logic [7:0]             stage_hit;
  logic                   decode_clk;
  logic [17:0]            hit;
  logic [7:0]             stage;
  logic                   mapped;
  logic                   guarded;
  logic                   command_ok;
  logic                   refused;
  logic                   write_ok;
  logic                   patch_data_write;
  logic [31:0]            control_value;
  logic [31:0]            patch_value;
  logic [31:0]            stage_value;
  logic                   word_clk;
  logic [31:0]            control_word;
  logic [31:0]            patch_word;
  logic [31:0]            stage_word;
  logic                   read_clk;
  logic [3:0]             patch_select;
  logic [15:0]            select_onehot;
  logic                   inactive_slot;
  logic                   select_clk;
  logic [41:0]            selected_line;
  logic                   selected_valid;
  logic [1:0]             selected_client;
  logic [15:0]            selected_wave;
  logic [15:0]            selected_mask;
  logic [15:0]            patch_active;
  logic [15:0]            inactive_valid;
  logic [15:0][1:0]       inactive_client;
  logic [15:0][41:0]      inactive_line;
  logic [15:0][15:0]      inactive_wave;
  logic [15:0][15:0]      inactive_mask;
  logic [47:12]           shadow_base;
  logic                   shadow_enable;
  logic                   base_lo_clk;
  logic                   base_hi_clk;
  logic                   overlay_clk;
  logic [25:0]            cmd_line_lo;
  logic [15:0]            cmd_line_hi;
  logic [19:0]            shadow_base_lo;
  logic [15:0]            shadow_base_hi;
  logic                   cmd_lo_clk;
  logic                   cmd_hi_clk;
  logic [7:0]             stage_clk;
  logic                   command_error;
  logic                   patch_writing;
  logic                   overlay_writing;
  logic [3:0]             tag_seen;
  logic [3:0]             data_seen;
  logic [16:0]            tag_total;
  logic [16:0]            data_total;
  logic [16:0]            drop_total;
  logic [15:0]            tag_count;
  logic [15:0]            data_count;
  logic [15:0]            drop_count;

  // cache side of the request/acknowledge handshake
  sync_bit u_request_sync (
    .clk (clk),
    .d   (access_request),
    .q   (request_seen)
  );

  // after a cache reset a request is served only once it has been seen low, so a stale one is never taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  assign start = request_seen & armed & !access_ack & !decode & !execute & !respond & !patch_writing;

  // the access is copied into this domain, then its address is decoded into a register before any write enable
  // or read select uses it, because the decode otherwise fans out over the spine in the cycle of the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode <= 1'b0;
      execute <= 1'b0;
      respond <= 1'b0;
    end else begin
      decode <= start;
      execute <= decode;
      respond <= execute & !patch_data_write;
    end
  end

  clock_gate u_held_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_addr <= access_addr;
    held_write <= access_write;
    held_wdata <= access_wdata;
  end

  // address decode
  for (genvar r = 0; r < 18; r++) begin : g_register_hit
    assign register_hit[r] = held_addr == 10'(r);
  end

  for (genvar w = 0; w < 8; w++) begin : g_stage_hit
    assign stage_hit[w] = held_addr == {STAGE, 3'(w)};
  end

  clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (decode),
    .scan_en   (scan_en),
    .gated_clk (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    hit <= register_hit;
    stage <= stage_hit;
    mapped <= (register_hit != 18'd0) | (stage_hit != 8'd0);
    guarded <= register_hit[OVL_BASE_LO]
             | register_hit[OVL_BASE_HI]
             | register_hit[OVL_CTRL]
             | register_hit[PATCH_LINE_LO]
             | register_hit[PATCH_LINE_HI]
             | register_hit[PATCH_MATCH]
             | register_hit[PATCH_MASK]
             | register_hit[PATCH_DATA]
             | (stage_hit != 8'd0);
  end

  // the selected entry's inactive copy is read in the decode cycle, because the entries are spread
  // over the spine and the select fans out to all of them
  assign inactive_slot = !patch_active[patch_select];

  clock_gate u_select_gate (
    .clk       (clk),
    .enable    (decode),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  logic [76:0] selected_fields;

  always_comb begin
    selected_fields = '0;
    for (int e = 0; e < 16; e++) begin
      selected_fields = selected_fields
                      | ({inactive_line[e], inactive_valid[e], inactive_client[e], inactive_wave[e], inactive_mask[e]}
                         & {77{select_onehot[e]}});
    end
  end

  always_ff @(posedge select_clk) begin
    {selected_line, selected_valid, selected_client, selected_wave, selected_mask} <= selected_fields;
  end

  // read mux, a first level by group in the execute cycle and the last OR in the respond cycle
  assign control_value = ({32{hit[ID]}} & ID_VALUE)
                       | ({32{hit[STATUS]}} & {28'd0, command_error, overlay_enable, init_done, cmd_busy})
                       | ({32{hit[CMD_ADDR_LO]}} & {cmd_line[25:0], 6'd0})
                       | ({32{hit[CMD_ADDR_HI]}} & {16'd0, cmd_line[41:26]})
                       | ({32{hit[OVL_BASE_LO]}} & {shadow_base[31:12], 12'd0})
                       | ({32{hit[OVL_BASE_HI]}} & {16'd0, shadow_base[47:32]})
                       | ({32{hit[OVL_CTRL]}} & {31'd0, shadow_enable})
                       | ({32{hit[PATCH_SEL]}} & {28'd0, patch_select})
                       | ({32{hit[ERR_TAG_COUNT]}} & {16'd0, tag_count})
                       | ({32{hit[ERR_DATA_COUNT]}} & {16'd0, data_count})
                       | ({32{hit[FILL_DROP_COUNT]}} & {16'd0, drop_count});

  assign patch_value = ({32{hit[PATCH_LINE_LO]}} & {selected_line[25:0], 6'd0})
                     | ({32{hit[PATCH_LINE_HI]}} & {16'd0, selected_line[41:26]})
                     | ({32{hit[PATCH_MATCH]}} & {selected_valid, 13'd0, selected_client, selected_wave})
                     | ({32{hit[PATCH_MASK]}} & {16'd0, selected_mask});

  always_comb begin
    stage_value = 32'd0;
    for (int w = 0; w < 8; w++) begin
      stage_value = stage_value | ({32{stage[w]}} & stage_data[32 * w +: 32]);
    end
  end

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (execute),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    control_word <= control_value;
    patch_word <= patch_value;
    stage_word <= stage_value;
  end

  // error responses
  assign command_ok = (held_wdata[2:0] != 3'd0) & (held_wdata[2:0] <= 3'd5);
  assign refused = !mapped
                 | (held_write & guarded & cmd_busy)
                 | (held_write & hit[CMD] & (cmd_busy | !command_ok));
  assign write_ok = execute & held_write & !refused;
  assign cmd_start = write_ok & hit[CMD];
  assign cmd_op = held_wdata[2:0];
  assign cmd_entry = held_wdata[11:8];
  assign cmd_block = held_wdata[22:16];
  assign patch_data_write = write_ok & hit[PATCH_DATA];

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_ack <= 1'b0;
    end else if (!request_seen) begin
      access_ack <= 1'b0;
    end else if (respond || (patch_writing && sram_write_done)) begin
      access_ack <= 1'b1;
    end
  end

  // the error bit crosses to the fabric clock unsynchronized behind the acknowledge, so it has no reset:
  // it is written at every access before the acknowledge rises and a cache reset leaves it as it is
  // until the fabric side has seen the acknowledge fall
  always_ff @(posedge clk) begin
    if (execute) begin
      access_error <= refused;
    end
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (respond),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    access_rdata <= control_word | patch_word | stage_word;
  end

  // status and command address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_error <= 1'b0;
      patch_select <= 4'd0;
      select_onehot <= 16'd1;
      shadow_enable <= 1'b0;
      overlay_enable <= 1'b0;
    end else begin
      if (execute && held_write && hit[CMD] && refused) begin
        command_error <= 1'b1;
      end else if (execute && !held_write && hit[STATUS]) begin
        command_error <= 1'b0;
      end
      if (write_ok && hit[PATCH_SEL]) begin
        patch_select <= held_wdata[3:0];
        select_onehot <= 16'd1 << held_wdata[3:0];
      end
      if (write_ok && hit[OVL_CTRL]) begin
        shadow_enable <= held_wdata[0];
      end
      if (overlay_activate) begin
        overlay_enable <= shadow_enable;
      end
    end
  end

  clock_gate u_cmd_lo_gate (
    .clk       (clk),
    .enable    (write_ok && hit[CMD_ADDR_LO]),
    .scan_en   (scan_en),
    .gated_clk (cmd_lo_clk)
  );

  clock_gate u_cmd_hi_gate (
    .clk       (clk),
    .enable    (write_ok && hit[CMD_ADDR_HI]),
    .scan_en   (scan_en),
    .gated_clk (cmd_hi_clk)
  );

  always_ff @(posedge cmd_lo_clk) begin
    cmd_line_lo <= held_wdata[31:6];
  end

  always_ff @(posedge cmd_hi_clk) begin
    cmd_line_hi <= held_wdata[15:0];
  end

  assign cmd_line = {cmd_line_hi, cmd_line_lo};

  // overlay base, shadow and active
  clock_gate u_base_lo_gate (
    .clk       (clk),
    .enable    (write_ok && hit[OVL_BASE_LO]),
    .scan_en   (scan_en),
    .gated_clk (base_lo_clk)
  );

  clock_gate u_base_hi_gate (
    .clk       (clk),
    .enable    (write_ok && hit[OVL_BASE_HI]),
    .scan_en   (scan_en),
    .gated_clk (base_hi_clk)
  );

  clock_gate u_overlay_gate (
    .clk       (clk),
    .enable    (overlay_activate),
    .scan_en   (scan_en),
    .gated_clk (overlay_clk)
  );

  always_ff @(posedge base_lo_clk) begin
    shadow_base_lo <= held_wdata[31:12];
  end

  always_ff @(posedge base_hi_clk) begin
    shadow_base_hi <= held_wdata[15:0];
  end

  assign shadow_base = {shadow_base_hi, shadow_base_lo};

  always_ff @(posedge overlay_clk) begin
    overlay_base <= shadow_base;
  end

  // staging register
  for (genvar w = 0; w < 8; w++) begin : g_stage
    clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (write_ok && stage[w]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[w])
    );

    logic [31:0] word;

    always_ff @(posedge stage_clk[w]) begin
      word <= held_wdata;
    end

    assign stage_data[32 * w +: 32] = word;
  end

  // patch entries
  // the active match fields have their own register, so the CAM reads them without a select.
  // AHB writes reach the inactive register, and a commit swaps the two and flips the line slot.
  for (genvar e = 0; e < 16; e++) begin : g_patch
    logic        commit;
    logic        selected;
    logic        active_clk;
    logic        line_lo_clk;
    logic        line_hi_clk;
    logic        match_clk;
    logic        mask_clk;
    logic [41:0] active_line;
    logic [15:0] active_wave;
    logic [1:0]  active_client;
    logic [15:0] active_mask;
    logic        active_valid;
    logic [25:0] line_lo;
    logic [15:0] line_hi;
    logic [15:0] wave;
    logic [1:0]  client;
    logic [15:0] mask;
    logic        valid;

    assign commit = patch_commit & (patch_commit_entry == 4'(e));
    assign selected = write_ok & select_onehot[e];

    clock_gate u_active_gate (
      .clk       (clk),
      .enable    (commit),
      .scan_en   (scan_en),
      .gated_clk (active_clk)
    );

    always_ff @(posedge active_clk) begin
      active_line <= {line_hi, line_lo};
      active_wave <= wave;
      active_client <= client;
      active_mask <= mask;
    end

    clock_gate u_line_lo_gate (
      .clk       (clk),
      .enable    (commit || (selected && hit[PATCH_LINE_LO])),
      .scan_en   (scan_en),
      .gated_clk (line_lo_clk)
    );

    clock_gate u_line_hi_gate (
      .clk       (clk),
      .enable    (commit || (selected && hit[PATCH_LINE_HI])),
      .scan_en   (scan_en),
      .gated_clk (line_hi_clk)
    );

    clock_gate u_match_gate (
      .clk       (clk),
      .enable    (commit || (selected && hit[PATCH_MATCH])),
      .scan_en   (scan_en),
      .gated_clk (match_clk)
    );

    clock_gate u_mask_gate (
      .clk       (clk),
      .enable    (commit || (selected && hit[PATCH_MASK])),
      .scan_en   (scan_en),
      .gated_clk (mask_clk)
    );

    always_ff @(posedge line_lo_clk) begin
      line_lo <= commit ? active_line[25:0] : held_wdata[31:6];
    end

    always_ff @(posedge line_hi_clk) begin
      line_hi <= commit ? active_line[41:26] : held_wdata[15:0];
    end

    always_ff @(posedge match_clk) begin
      wave <= commit ? active_wave : held_wdata[15:0];
      client <= commit ? active_client : held_wdata[17:16];
    end

    always_ff @(posedge mask_clk) begin
      mask <= commit ? active_mask : held_wdata[15:0];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active_valid <= 1'b0;
        valid <= 1'b0;
      end else if (commit) begin
        active_valid <= valid;
        valid <= active_valid;
      end else if (selected && hit[PATCH_MATCH]) begin
        valid <= held_wdata[31];
      end
    end

    assign patch_valid[e] = active_valid;
    assign patch_line[e] = active_line;
    assign patch_wave[e] = active_wave;
    assign patch_client[e] = active_client;
    assign patch_mask[e] = active_mask;
    assign inactive_valid[e] = valid;
    assign inactive_line[e] = {line_hi, line_lo};
    assign inactive_wave[e] = wave;
    assign inactive_client[e] = client;
    assign inactive_mask[e] = mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      patch_active <= 16'd0;
    end else if (patch_commit) begin
      patch_active[patch_commit_entry] <= !patch_active[patch_commit_entry];
    end
  end

  assign patch_slot = patch_active;

  // line SRAM writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      patch_writing <= 1'b0;
      overlay_writing <= 1'b0;
    end else if (sram_write_done) begin
      patch_writing <= 1'b0;
      overlay_writing <= 1'b0;
    end else if (patch_data_write) begin
      patch_writing <= 1'b1;
    end else if (overlay_write_start) begin
      overlay_writing <= 1'b1;
    end
  end

  assign sram_write_request = patch_writing | overlay_writing;

  always_ff @(posedge clk) begin
    if (patch_data_write) begin
      sram_write_sram <= 2'd2;
      sram_write_word <= {patch_select, inactive_slot, held_wdata[0]};
    end else if (overlay_write_start) begin
      sram_write_sram <= {1'b0, overlay_write_block[6]};
      sram_write_word <= overlay_write_block[5:0];
    end
  end

  assign overlay_write_done = overlay_writing & sram_write_done;

  // error injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_tag <= 4'd0;
      inject_data <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        inject_tag[b] <= write_ok & hit[ERR_INJECT] & held_wdata[0] & (held_wdata[5:4] == 2'(b));
        inject_data[b] <= write_ok & hit[ERR_INJECT] & held_wdata[1] & (held_wdata[5:4] == 2'(b));
      end
    end
  end

  // saturating counters
  assign tag_total = {1'b0, tag_count} + 17'(tag_seen[0]) + 17'(tag_seen[1]) + 17'(tag_seen[2]) + 17'(tag_seen[3]);
  assign data_total = {1'b0, data_count} + 17'(data_seen[0]) + 17'(data_seen[1]) + 17'(data_seen[2]) + 17'(data_seen[3]);
  assign drop_total = {1'b0, drop_count} + 17'(fill_drop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_seen <= 4'd0;
      data_seen <= 4'd0;
      tag_count <= 16'd0;
      data_count <= 16'd0;
      drop_count <= 16'd0;
    end else begin
      tag_seen <= err_tag;
      data_seen <= err_data;
      tag_count <= tag_total[15:0] | {16{tag_total[16]}};
      data_count <= data_total[15:0] | {16{data_total[16]}};
      drop_count <= drop_total[15:0] | {16{drop_total[16]}};
    end
  end

endmodule
