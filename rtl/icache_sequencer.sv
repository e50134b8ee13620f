module icache_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cmd_start,
  input  logic [2:0]  cmd_op,
  input  logic [3:0]  cmd_entry,
  input  logic [6:0]  cmd_block,
  input  logic [41:0] cmd_line,
  input  logic [3:0]  issue,
  input  logic [3:0]  ret_valid,
  input  logic [3:0]  bank_idle,
  input  logic [3:0]  bank_init_done,
  input  logic [3:0]  bank_cmd_done,
  input  logic        overlay_write_done,
  output logic        init_done,
  output logic        busy,
  output logic        port_open_next,
  output logic [3:0]  bank_cmd_valid,
  output logic        bank_cmd_op,
  output logic [34:0] bank_cmd_tag,
  output logic [4:0]  bank_cmd_set,
  output logic        patch_commit,
  output logic [3:0]  patch_commit_entry,
  output logic        overlay_activate,
  output logic        overlay_write_start,
  output logic [6:0]  overlay_write_block
);

  localparam logic [2:0] INVALIDATE_ALL = 3'd1;
  localparam logic [2:0] INVALIDATE_LINE = 3'd2;
  localparam logic [2:0] PATCH_COMMIT = 3'd3;
  localparam logic [2:0] OVERLAY_UPDATE = 3'd4;
  localparam logic [2:0] OVERLAY_CONTROL = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    WAIT,
    COMMIT
  } state_t;

  state_t          state;
  logic [2:0]      op;
  logic [1:0]      line_bank;
  logic            command_clk;
  logic [3:0][4:0] in_flight;
  logic            drained;
  logic            launch;
  logic [3:0]      banks_left;
  logic            write_left;
  logic [3:0]      banks_left_next;
  logic            write_left_next;
  logic            complete;
  logic            finish;
  logic            busy_next;

  // command capture
  clock_gate u_command_gate (
    .clk       (clk),
    .enable    (cmd_start),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    op <= cmd_op;
    patch_commit_entry <= cmd_entry;
    overlay_write_block <= cmd_block;
    bank_cmd_tag <= cmd_line[41:7];
    bank_cmd_set <= cmd_line[6:2];
    line_bank <= cmd_line[1:0];
  end

  // fetches issued and not yet returned at the client port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        in_flight[c] <= in_flight[c] + {4'd0, issue[c]} - {4'd0, ret_valid[c]};
      end
    end
  end

  assign drained = (in_flight == '0) & (bank_idle == 4'b1111) & init_done;

  // sequence
  assign launch = (state == DRAIN) & drained;
  assign banks_left_next = banks_left & ~bank_cmd_done;
  assign write_left_next = write_left & !overlay_write_done;
  assign complete = (state == WAIT) & (banks_left_next == 4'd0) & !write_left_next;
  assign finish = state == COMMIT;
  assign busy = state != IDLE;
  assign busy_next = cmd_start | (busy & !finish);
  assign port_open_next = (bank_init_done == 4'b1111) & !busy_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      init_done <= 1'b0;
      bank_cmd_valid <= 4'd0;
      banks_left <= 4'd0;
      write_left <= 1'b0;
    end else begin
      init_done <= bank_init_done == 4'b1111;
      bank_cmd_valid <= 4'd0;
      banks_left <= banks_left_next;
      write_left <= write_left_next;
      case (state)
        IDLE: begin
          if (cmd_start) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (launch) begin
            case (op)
              INVALIDATE_ALL: begin
                bank_cmd_valid <= 4'b1111;
                banks_left <= 4'b1111;
                state <= WAIT;
              end
              INVALIDATE_LINE: begin
                bank_cmd_valid <= 4'b0001 << line_bank;
                banks_left <= 4'b0001 << line_bank;
                state <= WAIT;
              end
              OVERLAY_UPDATE: begin
                write_left <= 1'b1;
                state <= WAIT;
              end
              default: begin
                state <= COMMIT;
              end
            endcase
          end
        end
        WAIT: begin
          if (complete) begin
            state <= COMMIT;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // register changes land on the edge that ends the command, before any held fetch can leave ingress.
  // The extra commit cycle keeps the drain and bank status logic off the patch clock-gate enables.
  assign patch_commit = finish & (op == PATCH_COMMIT);
  assign overlay_activate = finish & ((op == OVERLAY_UPDATE) | (op == OVERLAY_CONTROL));
  assign overlay_write_start = launch & (op == OVERLAY_UPDATE);
  assign bank_cmd_op = op == INVALIDATE_LINE;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < 4; c++) begin
        assert (!(in_flight[c] == 5'd0 && ret_valid[c] && !issue[c]));
      end
    end
  end

endmodule
