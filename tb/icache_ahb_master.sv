module icache_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  import icache_ref_pkg::*;

  localparam realtime SKEW = 10ps;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam int WAIT_LIMIT = 32;

  int wait_limit = WAIT_LIMIT;
  bit trace = 0;
  bit data_phase = 0;
  bit error_first = 0;
  bit reset_seen = 0;
  bit reset_at_edge = 0;
  int wait_cycles = 0;

  bit other_stall = 0;
  bit rdata_seen = 0;
  bit ready_before = 1;
  logic [31:0] rdata_before = '0;
  logic        ready_sample = 1;
  logic        bus_ready_sample = 1;
  logic        resp_sample = 0;
  logic [31:0] rdata_sample = '0;
  logic        select_sample = 0;
  logic [1:0]  trans_sample = TRANS_IDLE;

  initial begin
    trace = $test$plusargs("trace_ahb");
    hsel = 0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 0;
    hsize = 3'b010;
    hwdata = '0;
  end

  // another slave on the bus can hold HREADY low
  assign hready = hreadyout && !other_stall;

  // outputs sampled in mid-cycle hold the values of the next rising edge
  always @(negedge hclk) begin
    ready_sample <= hreadyout;
    bus_ready_sample <= hready;
    resp_sample <= hresp;
    rdata_sample <= hrdata;
    select_sample <= hsel;
    trans_sample <= htrans;
  end

  task automatic drive_address(input bit write, input logic [11:0] addr, input logic [2:0] size);
    hsel = 1;
    htrans = TRANS_NONSEQ;
    haddr = addr;
    hwrite = write;
    hsize = size;
  endtask

  task automatic drive_idle();
    hsel = 0;
    htrans = TRANS_IDLE;
  endtask

  // waits for an edge with HREADY high; 0 when a fabric reset cut the access
  task automatic wait_ready(input logic [11:0] addr, output bit alive);
    alive = 0;
    wait_cycles = 0;
    do begin
      @(posedge hclk);
      #(SKEW);
      if (!hresetn) begin
        drive_idle();
        other_stall = 0;
        return;
      end
      wait_cycles++;
      if (wait_cycles > wait_limit) begin
        model.fail($sformatf("ahb access to %h not answered within %0d cycles", addr, wait_limit));
        drive_idle();
        return;
      end
    end while (!bus_ready_sample);
    alive = 1;
  endtask

  // one access; the caller is just after a rising edge unless aligned here
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                          output logic [31:0] rdata, output int resp, input bit align = 1, input int stall = 0);
    bit alive;
    rdata = '0;
    resp = RESP_ABORTED;
    if (align) begin
      @(posedge hclk);
      #(SKEW);
    end
    if (!hresetn) begin
      return;
    end
    drive_address(write, addr, size);

    // another slave's data phase holds the address phase
    for (int cycle = 0; cycle < stall; cycle++) begin
      other_stall = 1;
      @(posedge hclk);
      #(SKEW);
    end
    other_stall = 0;

    wait_ready(addr, alive);
    if (!alive) begin
      return;
    end
    drive_idle();
    hwdata = wdata;

    wait_ready(addr, alive);
    if (!alive) begin
      return;
    end
    rdata = rdata_sample;
    resp = resp_sample ? RESP_ERROR : RESP_OKAY;
  endtask

  // two accesses with the second address phase during the first data phase
  task automatic transfer_pair(input bit first_write, input logic [11:0] first_addr, input logic [31:0] first_wdata,
                               input bit second_write, input logic [11:0] second_addr,
                               input logic [31:0] second_wdata, output logic [31:0] first_rdata,
                               output int first_resp, output logic [31:0] second_rdata, output int second_resp);
    bit alive;
    first_rdata = '0;
    second_rdata = '0;
    first_resp = RESP_ABORTED;
    second_resp = RESP_ABORTED;
    @(posedge hclk);
    #(SKEW);
    drive_address(first_write, first_addr, 3'b010);
    wait_ready(first_addr, alive);
    if (!alive) begin
      return;
    end
    drive_address(second_write, second_addr, 3'b010);
    hwdata = first_wdata;
    wait_ready(first_addr, alive);
    if (!alive) begin
      return;
    end
    first_rdata = rdata_sample;
    first_resp = resp_sample ? RESP_ERROR : RESP_OKAY;
    drive_idle();
    hwdata = second_wdata;
    wait_ready(second_addr, alive);
    if (!alive) begin
      return;
    end
    second_rdata = rdata_sample;
    second_resp = resp_sample ? RESP_ERROR : RESP_OKAY;
  endtask

  // selected, but IDLE or BUSY: no access
  task automatic select_without_access(input logic [1:0] trans, input logic [11:0] addr, input int cycles);
    @(posedge hclk);
    #(SKEW);
    hsel = 1;
    htrans = trans;
    haddr = addr;
    hwrite = 1;
    hsize = 3'b010;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge hclk);
      #(SKEW);
      hwdata = ~hwdata;
    end
    drive_idle();
  endtask

  // response protocol
  always @(posedge hclk) begin
    reset_at_edge = !hresetn;
    #(SKEW);
    if (trace) begin
      $display("%0t ahb sel %b trans %b ready %b resp %b rdata %h", $realtime, select_sample, trans_sample,
               ready_sample, resp_sample, rdata_sample);
    end
    if (reset_at_edge) begin
      if (reset_seen && model != null && (!ready_sample || resp_sample)) begin
        model.fail("ahb slave not idle during the fabric reset");
      end
      reset_seen = 1;
      data_phase = 0;
      error_first = 0;
    end else if (model != null) begin
      reset_seen = 0;
      if (error_first && !(resp_sample && ready_sample)) begin
        model.fail("ahb error response did not take two cycles");
      end
      if (resp_sample && ready_sample && !error_first) begin
        model.fail("ahb error response without its first cycle");
      end
      if (!data_phase && (!ready_sample || resp_sample)) begin
        model.fail("ahb slave not ready and okay in an idle data phase");
      end
      error_first = resp_sample && !ready_sample;
      if (bus_ready_sample) begin
        data_phase = select_sample && trans_sample[1];
      end

      // read data is loaded only by the edge that ends a waited data phase with OKAY, and holds otherwise
      if (rdata_seen && rdata_sample !== rdata_before && !(ready_sample && !resp_sample && !ready_before)) begin
        model.fail($sformatf("ahb read data changed from %h to %h outside the end of an access", rdata_before,
                             rdata_sample));
      end
    end
    rdata_seen = !reset_at_edge;
    ready_before = ready_sample;
    rdata_before = rdata_sample;
  end

endmodule
