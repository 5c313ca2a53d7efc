// Core-clock side of the register port with the top registers.
module dsa_registers #(
  parameter LANES = 4
) (
  input  wire         clk,
  input  wire         rst_n,

  // CROSSING FROM THE REGISTER CLOCK
  input  wire         xfer_req,
  input  wire         xfer_write,
  input  wire [15:0]  xfer_addr,
  input  wire [31:0]  xfer_wdata,
  output reg          xfer_ack,
  output reg  [31:0]  xfer_rdata,     // holding register, no reset
  output reg          core_up,

  // SLICE REGISTER BUS
  output reg  [3:0]   rb_sel,
  output wire         rb_write,
  output wire [3:0]   rb_addr,
  output wire [31:0]  rb_wdata,
  input  wire [3:0]   rb_ack,
  input  wire [127:0] rb_rdata,
  output wire [3:0]   rb_active,

  // SLICE CONFIGURATION
  output wire [111:0] cfg_tile_base,
  output wire [111:0] cfg_size_base,
  output wire [31:0]  cfg_clear_value,

  // FLUSH
  input  wire         ports_idle,
  input  wire         request_idle,
  input  wire         response_idle,
  input  wire         l2_idle,
  input  wire [3:0]   flush_done,
  output reg          flush_req,
  output wire         flush_wake,       // a FLUSH is pending: every cycle of flush_req and the one before
  output wire         flush_hold,

  // RETURN-BUFFER BIST
  input  wire         any_reserved,
  output wire         bist_start,
  output wire         issue_hold,
  input  wire         bist_busy,
  input  wire         bist_done,
  input  wire         bist_fail,

  input  wire [8:0]   credits
);

  localparam [31:0] CAPS_VALUE = {8'd0, 8'd8, 8'd12, 4'd4, LANES[3:0]};

  // REQUEST SYNCHRONISER
  // No reset: a core reset must still see the request level to decide when
  // to drop its acknowledge.
  wire request_seen;

  dsa_sync u_req_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (xfer_req),
    .sync_out (request_seen)
  );

  // TRANSFER SEQUENCE
  localparam STATE_IDLE  = 2'd0;
  localparam STATE_EXEC  = 2'd1;
  localparam STATE_SLICE = 2'd2;

  reg [1:0]  state;
  reg [3:0]  rb_sel_held;   // slice of the access in flight
  reg        command_write;
  reg [15:0] command_addr;
  reg [31:0] command_wdata;

  wire       capture      = (state == STATE_IDLE) && request_seen && !xfer_ack;
  wire       execute      = (state == STATE_EXEC);
  wire       slice_space  = (command_addr[15:8] == 8'h01);
  wire [1:0] slice_index  = command_addr[7:6];
  wire       top_access   = execute && !slice_space;
  wire       top_write    = top_access && command_write;
  wire       slice_answer = (state == STATE_SLICE) && ((rb_ack & rb_sel_held) != 4'd0);
  wire       finish       = top_access || slice_answer;

  always @(posedge clk) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      rb_sel      <= 4'd0;
      rb_sel_held <= 4'd0;
      core_up     <= 1'b0;
    end else begin
      core_up <= 1'b1;
      rb_sel  <= 4'd0;
      case (state)
        STATE_IDLE: begin
          if (capture)
            state <= STATE_EXEC;
        end
        STATE_EXEC: begin
          if (slice_space) begin
            rb_sel      <= 4'd1 << slice_index;
            rb_sel_held <= 4'd1 << slice_index;
            state       <= STATE_SLICE;
          end else begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (slice_answer) begin
            rb_sel_held <= 4'd0;
            state       <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (capture) begin
      command_write <= xfer_write;
      command_addr  <= xfer_addr;
      command_wdata <= xfer_wdata;
    end
  end

  assign rb_write  = command_write;
  assign rb_addr   = command_addr[5:2];
  assign rb_wdata  = command_wdata;
  assign rb_active = rb_sel_held | ((execute && slice_space) ? (4'd1 << slice_index) : 4'd0);

  // ACKNOWLEDGE AND READ DATA
  // The acknowledge has no reset term: it falls only after the request has
  // fallen, so a core reset cannot take back an acknowledged transfer.
  reg [31:0] top_rdata;
  reg [31:0] slice_rdata;

  always @(posedge clk) begin
    if (!request_seen)
      xfer_ack <= 1'b0;
    else if (finish)
      xfer_ack <= 1'b1;
  end

  always @(posedge clk) begin
    if (finish)
      xfer_rdata <= top_access ? (command_write ? 32'd0 : top_rdata) : slice_rdata;
  end

  always @(*) begin
    slice_rdata = 32'd0;
    if (rb_sel_held[0])
      slice_rdata = rb_rdata[31:0];
    if (rb_sel_held[1])
      slice_rdata = rb_rdata[63:32];
    if (rb_sel_held[2])
      slice_rdata = rb_rdata[95:64];
    if (rb_sel_held[3])
      slice_rdata = rb_rdata[127:96];
  end

  // CONFIGURATION REGISTERS
  reg [27:0] tile_base;
  reg [27:0] size_base;
  reg [27:0] size_stride;
  reg [31:0] clear_value;

  always @(posedge clk) begin
    if (!rst_n) begin
      tile_base   <= 28'd0;
      size_base   <= 28'd0;
      size_stride <= 28'd0;
      clear_value <= 32'd0;
    end else if (top_write) begin
      case (command_addr)
        16'h0014: tile_base   <= command_wdata[27:0];
        16'h0018: size_base   <= command_wdata[27:0];
        16'h001C: size_stride <= command_wdata[27:0];
        16'h0020: clear_value <= command_wdata;
        default: ;
      endcase
    end
  end

  // Slice s gets TILE_BASE + 8s and SIZE_BASE + s * SIZE_STRIDE, modulo 2^28.
  reg [27:0] tile_base_1;
  reg [27:0] tile_base_2;
  reg [27:0] tile_base_3;
  reg [27:0] size_base_1;
  reg [27:0] size_base_2;
  reg [27:0] size_base_3;

  always @(posedge clk) begin
    if (!rst_n) begin
      tile_base_1 <= 28'd0;
      tile_base_2 <= 28'd0;
      tile_base_3 <= 28'd0;
      size_base_1 <= 28'd0;
      size_base_2 <= 28'd0;
      size_base_3 <= 28'd0;
    end else begin
      tile_base_1 <= tile_base + 28'd8;
      tile_base_2 <= tile_base + 28'd16;
      tile_base_3 <= tile_base + 28'd24;
      size_base_1 <= size_base + size_stride;
      size_base_2 <= size_base + {size_stride[26:0], 1'b0};
      size_base_3 <= size_base + size_stride + {size_stride[26:0], 1'b0};
    end
  end

  assign cfg_tile_base   = {tile_base_3, tile_base_2, tile_base_1, tile_base};
  assign cfg_size_base   = {size_base_3, size_base_2, size_base_1, size_base};
  assign cfg_clear_value = clear_value;

  // CTRL
  wire ctrl_write    = top_write && (command_addr == 16'h000C);
  wire flush_request = ctrl_write && command_wdata[0];
  wire bist_request  = ctrl_write && command_wdata[1];

  // FLUSH
  // flush_req waits until the slices have dropped flush_done from any
  // earlier FLUSH, so that a stale flush_done cannot end this one.
  reg flush_busy;

  wire drained       = ports_idle && request_idle && (flush_done == 4'd0);
  wire flush_raise   = flush_busy && !flush_req && drained;
  wire flush_finish  = flush_req && (flush_done == 4'hF) && l2_idle && response_idle;

  always @(posedge clk) begin
    if (!rst_n) begin
      flush_busy <= 1'b0;
      flush_req  <= 1'b0;
    end else begin
      if (flush_request)
        flush_busy <= 1'b1;
      if (flush_raise)
        flush_req <= 1'b1;
      if (flush_finish) begin
        flush_busy <= 1'b0;
        flush_req  <= 1'b0;
      end
    end
  end

  assign flush_wake     = flush_busy;
  assign flush_hold     = flush_busy || flush_request;

  // RETURN-BUFFER BIST
  // Issue is held in the cycle of the request too, so that no read reserves
  // a slot between the check and the start.
  reg bist_running;
  reg bist_done_flag;
  reg bist_fail_flag;
  reg bist_refused;
  reg bist_start_edge;

  wire bist_accept = bist_request && !any_reserved && !bist_running;
  wire bist_ended  = bist_running && !bist_start_edge && bist_done && !bist_busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      bist_running    <= 1'b0;
      bist_start_edge <= 1'b0;
      bist_done_flag  <= 1'b0;
      bist_fail_flag  <= 1'b0;
      bist_refused    <= 1'b0;
    end else begin
      bist_start_edge <= bist_accept;
      if (bist_accept)
        bist_running <= 1'b1;
      if (bist_request) begin
        bist_done_flag <= 1'b0;
        bist_fail_flag <= 1'b0;
        bist_refused   <= !bist_accept;
      end
      if (bist_ended) begin
        bist_running   <= 1'b0;
        bist_done_flag <= 1'b1;
        bist_fail_flag <= bist_fail;
      end
    end
  end

  assign bist_start = bist_accept;
  assign issue_hold = bist_running || bist_request;

  // READ MULTIPLEXER
  always @(*) begin
    case (command_addr)
      16'h0008: top_rdata = CAPS_VALUE;
      16'h0010: top_rdata = {27'd0, bist_refused, bist_fail_flag, bist_done_flag, bist_running, flush_busy};
      16'h0014: top_rdata = {4'd0, tile_base};
      16'h0018: top_rdata = {4'd0, size_base};
      16'h001C: top_rdata = {4'd0, size_stride};
      16'h0020: top_rdata = clear_value;
      16'h0024: top_rdata = {23'd0, credits};
      default:  top_rdata = 32'd0;
    endcase
  end

endmodule
