module icache_ahb (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        cache_up,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        access_request,
  output logic [11:2] access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    CROSS,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  logic   ack_seen;
  logic   address_phase;
  logic   legal;
  logic   launch;
  logic   complete;

  sync_bit u_ack_sync (
    .clk (hclk),
    .d   (access_ack),
    .q   (ack_seen)
  );

  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;

  // address and write data stay unreset and stable while the request is high, so a fabric reset cannot change them under a crossing
  always_ff @(posedge hclk) begin
    if (address_phase && hrst_n) begin
      access_addr <= ahb_haddr[11:2];
      access_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      legal <= (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
    end
  end

  // data phase: the request rises once the previous acknowledge has fallen
  assign launch = (state == DATA) & legal & cache_up & !ack_seen;
  assign complete = (state == CROSS) & ack_seen;

  always_ff @(posedge hclk) begin
    if (launch) begin
      access_wdata <= ahb_hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (complete && !access_error) begin
      ahb_hrdata <= access_rdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state <= IDLE;
      access_request <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_LAST: begin
          ahb_hresp <= 1'b0;
          ahb_hreadyout <= !address_phase;
          if (address_phase) begin
            state <= DATA;
          end else begin
            state <= IDLE;
          end
        end
        DATA: begin
          if (!legal || !cache_up) begin
            ahb_hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (launch) begin
            access_request <= 1'b1;
            state <= CROSS;
          end
        end
        CROSS: begin
          if (complete) begin
            access_request <= 1'b0;
            ahb_hresp <= access_error;
            ahb_hreadyout <= !access_error;
            if (access_error) begin
              state <= ERROR_FIRST;
            end else begin
              state <= IDLE;
            end
          end else if (!cache_up) begin
            access_request <= 1'b0;
            ahb_hresp <= 1'b1;
            state <= ERROR_FIRST;
          end
        end
        default: begin
          ahb_hreadyout <= 1'b1;
          state <= ERROR_LAST;
        end
      endcase
    end
  end

endmodule
