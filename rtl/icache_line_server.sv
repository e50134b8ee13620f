module icache_line_server (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         req_valid,
  input  logic [1:0]   req_client,
  input  logic [42:0]  req_addr,
  input  logic [15:0]  req_wave,
  input  logic [1:0]   req_sram,
  input  logic [5:0]   req_word,
  input  logic         write_request,
  input  logic [1:0]   write_sram,
  input  logic [5:0]   write_word,
  input  logic [255:0] write_data,
  output logic         write_done,
  output logic         hold,
  input  logic         ret_pop,
  output logic         ret_head_valid,
  output logic [1:0]   ret_head_client,
  output logic         ret_next_valid,
  output logic [1:0]   ret_next_client,
  output logic [255:0] ret_data,
  output logic [15:0]  ret_wave,
  output logic [42:0]  ret_addr
);

  logic            access_valid;
  logic [1:0]      access_client;
  logic [42:0]     access_addr;
  logic [15:0]     access_wave;
  logic [1:0]      access_sram;
  logic [5:0]      access_word;
  logic            access_clk;
  logic            read_valid;
  logic [1:0]      read_client;
  logic [42:0]     read_addr;
  logic [15:0]     read_wave;
  logic [1:0]      read_sram;
  logic            read_clk;
  logic            write_go;
  logic [2:0]      sram_enable;
  logic [5:0]      sram_word;
  logic [2:0][255:0] sram_rdata;
  logic [255:0]    read_data;
  logic [3:0][255:0] entry_data;
  logic [3:0][15:0]  entry_wave;
  logic [3:0][42:0]  entry_addr;
  logic [3:0][1:0]   entry_client;
  logic [3:0]      entry_load;
  logic [3:0]      entry_clk;
  logic [1:0]      head;
  logic [1:0]      next;
  logic [1:0]      tail;
  logic [2:0]      count;

  // access register, loaded by the request crossbar
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= req_valid;
    end
  end

  clock_gate u_access_gate (
    .clk       (clk),
    .enable    (req_valid),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_client <= req_client;
    access_addr <= req_addr;
    access_wave <= req_wave;
    access_sram <= req_sram;
    access_word <= req_word;
  end

  // a register write takes the SRAM in a cycle with no fetch, and hold keeps the crossbar from granting one meanwhile
  assign hold = write_request;
  assign write_go = write_request & !access_valid;
  assign write_done = write_go;
  assign sram_word = access_valid ? access_word : write_word;

  for (genvar k = 0; k < 3; k++) begin : g_sram
    assign sram_enable[k] = (access_valid & (access_sram == 2'(k))) | (write_go & (write_sram == 2'(k)));

    mem_64x256 u_sram (
      .clk   (clk),
      .ce    (sram_enable[k]),
      .we    (write_go),
      .addr  (sram_word),
      .wdata (write_data),
      .rdata (sram_rdata[k])
    );
  end

  // read stage, SRAM data valid in this cycle only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= access_valid;
    end
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_client <= access_client;
    read_addr <= access_addr;
    read_wave <= access_wave;
    read_sram <= access_sram;
  end

  assign read_data = read_sram[1] ? sram_rdata[2] : (read_sram[0] ? sram_rdata[1] : sram_rdata[0]);

  // return queue
  for (genvar i = 0; i < 4; i++) begin : g_entry
    assign entry_load[i] = read_valid & (tail == 2'(i));

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [255:0] data;
    logic [15:0]  wave;
    logic [42:0]  addr;
    logic [1:0]   client;

    always_ff @(posedge entry_clk[i]) begin
      data <= read_data;
      wave <= read_wave;
      addr <= read_addr;
      client <= read_client;
    end

    assign entry_data[i] = data;
    assign entry_wave[i] = wave;
    assign entry_addr[i] = addr;
    assign entry_client[i] = client;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      head <= head + {1'b0, ret_pop};
      tail <= tail + {1'b0, read_valid};
      count <= count + {2'd0, read_valid} - {2'd0, ret_pop};
    end
  end

  assign next = head + 2'd1;
  assign ret_head_valid = count != 3'd0;
  assign ret_next_valid = count > 3'd1;
  assign ret_head_client = entry_client[head];
  assign ret_next_client = entry_client[next];
  assign ret_data = entry_data[head];
  assign ret_wave = entry_wave[head];
  assign ret_addr = entry_addr[head];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count <= 3'd4);
      assert (!ret_pop || count != 3'd0);
      assert (!(write_go && req_valid));
    end
  end

endmodule
