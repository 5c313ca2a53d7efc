// One slice of the depth-stencil addresser: a quarter of the tiles, hardened once.
module dsa_slice #(
  parameter LANES = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,
  input  wire         clk_wake,

  input  wire         req_valid,
  output wire         req_ready,
  input  wire [1:0]   req_op,
  input  wire [21:0]  req_tile,
  input  wire [1:0]   req_port,
  input  wire [255:0] req_data,
  input  wire [31:0]  req_mask,

  output wire         rsp_valid,
  input  wire         rsp_ready,
  output wire [1:0]   rsp_port,
  output wire         rsp_last,
  output wire [255:0] rsp_data,

  output wire         l2q_valid,
  input  wire         l2q_ready,
  output wire         l2q_write,
  output wire [27:0]  l2q_addr,
  output wire [255:0] l2q_data,
  output wire [31:0]  l2q_mask,
  input  wire         l2r_valid,
  output wire         l2r_ready,
  input  wire [255:0] l2r_data,

  input  wire [27:0]  cfg_tile_base,
  input  wire [27:0]  cfg_size_base,
  input  wire [31:0]  cfg_clear_value,

  input  wire         rb_sel,
  input  wire         rb_write,
  input  wire [3:0]   rb_addr,
  input  wire [31:0]  rb_wdata,
  output wire         rb_ack,
  output wire [31:0]  rb_rdata,

  input  wire         flush_req,
  output reg          flush_done
);

  // The flow stitches the chains after placement.
  assign scan_out = 16'd0;

  // RESET
  // The reset is registered on entry like the other inputs, so that the
  // clock-gate enables and synchronous resets of every unit start from one
  // flop on the free clock. The slice stays in reset one cycle longer than
  // the pin, while its ready outputs, reset to 0, refuse every beat.
  reg core_reset_n;

  always @(posedge clk)
    core_reset_n <= rst_n;

  // SLICE CLOCK GATE
  // The enable takes only terms registered in the slice. clk_wake is taken
  // through a flop on the free clock too, because the gate is clocked at the
  // slice pin, well ahead of the registers that the port budgets count from.
  // The top raises clk_wake in the cycle before every offer, so the held copy
  // covers the offer's cycle. A BIST start arrives on the register bus, whose
  // cycle clk_wake already covers, so the decoded start stays out of the
  // enable too.
  wire gclk;
  wire busy;
  wire bist_hold;
  wire bist_active;
  reg  wake_held;

  always @(posedge clk)
    wake_held <= clk_wake;

  dsa_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (wake_held | busy | bist_active | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // CONFIGURATION
  reg [27:0] tile_base;
  reg [27:0] size_base;
  reg [31:0] clear_value;
  reg        flush_request;

  always @(posedge gclk) begin
    tile_base   <= cfg_tile_base;
    size_base   <= cfg_size_base;
    clear_value <= cfg_clear_value;
  end

  always @(posedge gclk) begin
    if (!core_reset_n)
      flush_request <= 1'b0;
    else
      flush_request <= flush_req;
  end

  // INPUT
  wire         head_valid;
  wire [255:0] head_data;
  wire [31:0]  head_mask;
  wire         head_pop;
  wire         request_valid;
  wire [1:0]   head_op;
  wire [21:0]  head_tile;
  wire [1:0]   head_port;
  wire         input_empty;
  wire         take;

  dsa_slice_input #(
    .LANES (LANES)
  ) u_input (
    .clk        (gclk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .wake       (clk_wake),
    .hold       (bist_hold),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_op     (req_op),
    .req_tile   (req_tile),
    .req_port   (req_port),
    .req_data   (req_data),
    .req_mask   (req_mask),
    .head_valid    (head_valid),
    .head_pop      (head_pop),
    .head_data     (head_data),
    .head_mask     (head_mask),
    .request_valid (request_valid),
    .request_pop   (take),
    .request_op    (head_op),
    .request_tile  (head_tile),
    .request_port  (head_port),
    .empty         (input_empty)
  );

  // HAZARD TABLE
  wire        hazard_match;
  wire [1:0]  hazard_pinned;
  wire        hazard_free;
  wire [3:0]  hazard_index;
  wire        hazard_alloc;
  wire        hazard_ready;
  wire        hazard_mark;
  wire [3:0]  hazard_mark_index;
  wire [3:0]  hazard_mark_code;
  wire        update_valid;
  wire [3:0]  update_index;
  wire [21:0] update_tile;
  wire        update_way;
  wire [3:0]  update_code;
  wire        retire;
  wire [3:0]  retire_index;
  wire [3:0]  hazard_read_index;
  wire [21:0] hazard_read_tile;
  wire        hazard_empty;
  wire        result_way;

  dsa_hazard_table #(
    .ENTRIES (12)
  ) u_hazard (
    .clk          (gclk),
    .rst_n        (core_reset_n),
    .match_tile   (head_tile),
    .match        (hazard_match),
    .pinned       (hazard_pinned),
    .free_valid   (hazard_free),
    .free_index   (hazard_index),
    .alloc        (hazard_alloc),
    .alloc_tile   (head_tile),
    .alloc_way    (result_way),
    .alloc_ready  (hazard_ready),
    .mark         (hazard_mark),
    .mark_index   (hazard_mark_index),
    .mark_code    (hazard_mark_code),
    .update_valid (update_valid),
    .update_index (update_index),
    .update_tile  (update_tile),
    .update_way   (update_way),
    .update_code  (update_code),
    .retire       (retire),
    .retire_index (retire_index),
    .read_index   (hazard_read_index),
    .read_tile    (hazard_read_tile),
    .empty        (hazard_empty)
  );

  // SIZE CACHE
  wire         result_valid;
  wire [3:0]   result_code;
  wire         cache_l2_valid;
  wire         cache_l2_write;
  wire [15:0]  cache_l2_sector;
  wire [63:0]  cache_l2_line;
  wire [1:0]   cache_l2_offset;
  wire         cache_l2_taken;
  wire         fill_valid;
  wire [255:0] fill_data;
  wire         fill_take;
  wire         walk_enable;
  wire         dirty_any;
  wire         bist_mode;
  wire         bist_clear;
  wire [2:0]   cache_bist_ce;
  wire [2:0]   cache_bist_we;
  wire [6:0]   cache_bist_addr;
  wire [63:0]  cache_bist_wdata;
  wire [63:0]  tag_rdata;
  wire [63:0]  data0_rdata;
  wire [63:0]  data1_rdata;
  wire         miss_event;
  wire         cache_idle;

  dsa_size_cache u_cache (
    .clk            (gclk),
    .rst_n          (core_reset_n),
    .lookup_request (request_valid && !bist_active),
    .head_tile      (head_tile),
    .hazard_match   (hazard_match),
    .pinned         (hazard_pinned),
    .result_valid   (result_valid),
    .result_way     (result_way),
    .result_code    (result_code),
    .dispatch_take  (take),
    .update_valid   (update_valid),
    .update_index   (update_index),
    .update_tile    (update_tile),
    .update_way     (update_way),
    .update_code    (update_code),
    .retire         (retire),
    .retire_index   (retire_index),
    .l2_valid       (cache_l2_valid),
    .l2_write       (cache_l2_write),
    .l2_sector      (cache_l2_sector),
    .l2_line        (cache_l2_line),
    .l2_offset      (cache_l2_offset),
    .l2_taken       (cache_l2_taken),
    .fill_valid     (fill_valid),
    .fill_data      (fill_data),
    .fill_take      (fill_take),
    .walk_enable    (walk_enable),
    .dirty_any      (dirty_any),
    .bist_mode      (bist_mode),
    .bist_clear     (bist_clear),
    .bist_ce        (cache_bist_ce),
    .bist_we        (cache_bist_we),
    .bist_addr      (cache_bist_addr),
    .bist_wdata     (cache_bist_wdata),
    .tag_rdata      (tag_rdata),
    .data0_rdata    (data0_rdata),
    .data1_rdata    (data1_rdata),
    .miss_event     (miss_event),
    .idle           (cache_idle)
  );

  // DISPATCH AND ENCODER
  wire         slot_free;
  wire [2:0]   slot_index;
  wire         slot_alloc;
  wire         new_write;
  wire [2:0]   new_slot;
  wire [2:0]   new_row;
  wire [255:0] new_data;
  wire [31:0]  new_mask;
  wire         merge_go;
  wire [2:0]   merge_slot;
  wire         merge_done;
  wire         merged_valid;
  wire [255:0] merged_row;
  wire         merged_pop;
  wire         order_push;
  wire [3:0]   order_code;
  wire         order_merge;
  wire [2:0]   order_slot;
  wire [1:0]   order_port;
  wire         order_space;
  wire         read_valid;
  wire [21:0]  read_tile;
  wire [2:0]   read_index;
  wire         read_taken;
  wire         sector_valid;
  wire [21:0]  sector_tile;
  wire [2:0]   sector_index;
  wire [255:0] sector_data;
  wire         sector_taken;
  wire         bad_size_event;
  wire         dispatch_idle;

  dsa_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk               (gclk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_mask         (head_mask),
    .head_pop          (head_pop),
    .head_op           (head_op),
    .head_tile         (head_tile),
    .head_port         (head_port),
    .result_valid      (result_valid),
    .result_code       (result_code),
    .take              (take),
    .hazard_free       (hazard_free),
    .hazard_index      (hazard_index),
    .hazard_alloc      (hazard_alloc),
    .hazard_ready      (hazard_ready),
    .hazard_mark       (hazard_mark),
    .hazard_mark_index (hazard_mark_index),
    .hazard_mark_code  (hazard_mark_code),
    .hazard_read_index (hazard_read_index),
    .hazard_read_tile  (hazard_read_tile),
    .slot_free         (slot_free),
    .slot_index        (slot_index),
    .slot_alloc        (slot_alloc),
    .new_write         (new_write),
    .new_slot          (new_slot),
    .new_row           (new_row),
    .new_data          (new_data),
    .new_mask          (new_mask),
    .merge_go          (merge_go),
    .merge_slot        (merge_slot),
    .merge_done        (merge_done),
    .merged_valid      (merged_valid),
    .merged_row        (merged_row),
    .merged_pop        (merged_pop),
    .order_push        (order_push),
    .order_code        (order_code),
    .order_merge       (order_merge),
    .order_slot        (order_slot),
    .order_port        (order_port),
    .order_space       (order_space),
    .read_valid        (read_valid),
    .read_tile         (read_tile),
    .read_index        (read_index),
    .read_taken        (read_taken),
    .sector_valid      (sector_valid),
    .sector_tile       (sector_tile),
    .sector_index      (sector_index),
    .sector_data       (sector_data),
    .sector_taken      (sector_taken),
    .bad_size_event    (bad_size_event),
    .idle              (dispatch_idle)
  );

  // MERGE
  wire         old_write;
  wire [2:0]   old_slot;
  wire [2:0]   old_row;
  wire [255:0] old_data;
  wire [1:0]   merge_bist_ce;
  wire [1:0]   merge_bist_we;
  wire [5:0]   merge_bist_addr;
  wire [255:0] merge_bist_wdata;
  wire [255:0] old_rdata;
  wire [255:0] new_rdata;
  wire         merge_empty;

  dsa_merge u_merge (
    .clk        (gclk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .free_valid (slot_free),
    .free_index (slot_index),
    .alloc      (slot_alloc),
    .new_write  (new_write),
    .new_slot   (new_slot),
    .new_row    (new_row),
    .new_data   (new_data),
    .new_mask   (new_mask),
    .old_write  (old_write),
    .old_slot   (old_slot),
    .old_row    (old_row),
    .old_data   (old_data),
    .merge_go   (merge_go),
    .merge_slot (merge_slot),
    .merge_done (merge_done),
    .row_valid  (merged_valid),
    .row_data   (merged_row),
    .row_pop    (merged_pop),
    .bist_mode  (bist_mode),
    .bist_ce    (merge_bist_ce),
    .bist_we    (merge_bist_we),
    .bist_addr  (merge_bist_addr),
    .bist_wdata (merge_bist_wdata),
    .old_rdata  (old_rdata),
    .new_rdata  (new_rdata),
    .empty      (merge_empty)
  );

  // L2 REQUESTS
  wire kind_full;
  wire kind_push;
  wire kind_fill;

  dsa_l2_request u_l2_request (
    .clk           (gclk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .cfg_tile_base (tile_base),
    .cfg_size_base (size_base),
    .cache_valid   (cache_l2_valid),
    .cache_write   (cache_l2_write),
    .cache_sector  (cache_l2_sector),
    .cache_line    (cache_l2_line),
    .cache_offset  (cache_l2_offset),
    .cache_taken   (cache_l2_taken),
    .sector_valid  (sector_valid),
    .sector_tile   (sector_tile),
    .sector_index  (sector_index),
    .sector_data   (sector_data),
    .sector_taken  (sector_taken),
    .read_valid    (read_valid),
    .read_tile     (read_tile),
    .read_index    (read_index),
    .read_taken    (read_taken),
    .kind_full     (kind_full),
    .kind_push     (kind_push),
    .kind_fill     (kind_fill),
    .l2q_valid     (l2q_valid),
    .l2q_ready     (l2q_ready),
    .l2q_write     (l2q_write),
    .l2q_addr      (l2q_addr),
    .l2q_data      (l2q_data),
    .l2q_mask      (l2q_mask)
  );

  // READ RETURN AND DECODER
  wire         rsp_push;
  wire [255:0] rsp_row;
  wire [1:0]   rsp_row_port;
  wire         rsp_row_last;
  wire         rsp_space;
  wire         return_idle;

  dsa_read_return #(
    .LANES (LANES)
  ) u_return (
    .clk             (gclk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .cfg_clear_value (clear_value),
    .wake            (clk_wake),
    .l2r_valid       (l2r_valid),
    .l2r_ready       (l2r_ready),
    .l2r_data        (l2r_data),
    .kind_push       (kind_push),
    .kind_fill       (kind_fill),
    .kind_full       (kind_full),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .fill_take       (fill_take),
    .order_push      (order_push),
    .order_code      (order_code),
    .order_merge     (order_merge),
    .order_slot      (order_slot),
    .order_port      (order_port),
    .order_space     (order_space),
    .rsp_push        (rsp_push),
    .rsp_row         (rsp_row),
    .rsp_port        (rsp_row_port),
    .rsp_last        (rsp_row_last),
    .rsp_space       (rsp_space),
    .old_write       (old_write),
    .old_slot        (old_slot),
    .old_row         (old_row),
    .old_data        (old_data),
    .idle            (return_idle)
  );

  // RESPONSE FIFO
  wire response_empty;

  dsa_response_fifo u_response (
    .clk       (gclk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .push      (rsp_push),
    .push_data (rsp_row),
    .push_port (rsp_row_port),
    .push_last (rsp_row_last),
    .space     (rsp_space),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_port  (rsp_port),
    .rsp_last  (rsp_last),
    .rsp_data  (rsp_data),
    .empty     (response_empty)
  );

  // IDLE, FLUSH AND BUSY
  // Dirty lines are not busy: they need no clock, and FLUSH arrives with
  // clk_wake.
  wire requests_idle = input_empty && dispatch_idle && cache_idle && hazard_empty && merge_empty && return_idle && response_empty && !l2q_valid;

  assign walk_enable = flush_request && requests_idle && !bist_active;

  always @(posedge gclk) begin
    if (!core_reset_n)
      flush_done <= 1'b0;
    else
      flush_done <= flush_request && requests_idle && !dirty_any && !bist_active;
  end

  assign busy = !requests_idle || rb_ack || !req_ready || !l2r_ready || flush_request || flush_done;

  // BIST
  wire bist_start;
  wire bist_busy;
  wire bist_done;
  wire bist_fail;
  wire bist_refused;

  dsa_slice_bist u_bist (
    .clk           (gclk),
    .rst_n         (core_reset_n),
    .start_request (bist_start),
    .slice_idle    (requests_idle && !dirty_any && !flush_request),
    .hold          (bist_hold),
    .active        (bist_active),
    .bist_mode     (bist_mode),
    .bist_clear    (bist_clear),
    .busy          (bist_busy),
    .done          (bist_done),
    .fail          (bist_fail),
    .refused       (bist_refused),
    .cache_ce      (cache_bist_ce),
    .cache_we      (cache_bist_we),
    .cache_addr    (cache_bist_addr),
    .cache_wdata   (cache_bist_wdata),
    .tag_rdata     (tag_rdata),
    .data0_rdata   (data0_rdata),
    .data1_rdata   (data1_rdata),
    .merge_ce      (merge_bist_ce),
    .merge_we      (merge_bist_we),
    .merge_addr    (merge_bist_addr),
    .merge_wdata   (merge_bist_wdata),
    .old_rdata     (old_rdata),
    .new_rdata     (new_rdata)
  );

  // REGISTERS
  dsa_slice_regs u_regs (
    .clk            (gclk),
    .rst_n          (core_reset_n),
    .rb_sel         (rb_sel),
    .rb_write       (rb_write),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_ack         (rb_ack),
    .rb_rdata       (rb_rdata),
    .bist_start     (bist_start),
    .status_idle    (requests_idle && !bist_active),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_refused   (bist_refused),
    .flush_busy     (flush_request && !flush_done),
    .bad_size_event (bad_size_event),
    .miss_event     (miss_event)
  );

endmodule
