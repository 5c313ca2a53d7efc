// Top level of Plentywood-DSA around its four slices.
module dsa_top #(
  parameter LANES = 4
) (
  // CLOCKS, RESETS AND TEST
  input  wire         clk,
  input  wire         reg_clk,
  input  wire         rst_n,
  input  wire         reg_rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [84:0]  scan_in,
  output wire [84:0]  scan_out,

  // DEPTH-TEST PORT 0
  input  wire         dt0_req_valid,
  output wire         dt0_req_ready,
  input  wire [1:0]   dt0_req_op,
  input  wire [23:0]  dt0_req_tile,
  input  wire [255:0] dt0_req_data,
  input  wire [31:0]  dt0_req_mask,
  output wire         dt0_rsp_valid,
  output wire [255:0] dt0_rsp_data,

  // DEPTH-TEST PORT 1
  input  wire         dt1_req_valid,
  output wire         dt1_req_ready,
  input  wire [1:0]   dt1_req_op,
  input  wire [23:0]  dt1_req_tile,
  input  wire [255:0] dt1_req_data,
  input  wire [31:0]  dt1_req_mask,
  output wire         dt1_rsp_valid,
  output wire [255:0] dt1_rsp_data,

  // DEPTH-TEST PORT 2
  input  wire         dt2_req_valid,
  output wire         dt2_req_ready,
  input  wire [1:0]   dt2_req_op,
  input  wire [23:0]  dt2_req_tile,
  input  wire [255:0] dt2_req_data,
  input  wire [31:0]  dt2_req_mask,
  output wire         dt2_rsp_valid,
  output wire [255:0] dt2_rsp_data,

  // DEPTH-TEST PORT 3
  input  wire         dt3_req_valid,
  output wire         dt3_req_ready,
  input  wire [1:0]   dt3_req_op,
  input  wire [23:0]  dt3_req_tile,
  input  wire [255:0] dt3_req_data,
  input  wire [31:0]  dt3_req_mask,
  output wire         dt3_rsp_valid,
  output wire [255:0] dt3_rsp_data,

  // L2 FABRIC PORT
  output wire         l2_req_valid,
  output wire         l2_req_write,
  output wire [27:0]  l2_req_addr,
  output wire [7:0]   l2_req_tag,
  output wire [255:0] l2_req_data,
  output wire [31:0]  l2_req_mask,
  input  wire         l2_req_credit,
  input  wire         l2_rsp_valid,
  input  wire [7:0]   l2_rsp_tag,
  input  wire [255:0] l2_rsp_data,

  // REGISTER PORT
  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [15:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata
);

  // RESETS
  wire       core_rst_n;
  wire [3:0] slice_rst_n;
  wire       reg_side_rst_n;

  dsa_reset u_reset (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .test_mode      (test_mode),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .core_rst_n     (core_rst_n),
    .slice_rst_n    (slice_rst_n),
    .reg_side_rst_n (reg_side_rst_n)
  );

  // PORT INPUTS
  wire [3:0]    head_valid;
  wire [3:0]    head_first;
  wire [7:0]    head_op;
  wire [95:0]   head_tile;
  wire [1023:0] head_data;
  wire [127:0]  head_mask;
  wire [3:0]    head_pop;
  wire [3:0]    read_push;
  wire [7:0]    read_slice;
  wire [3:0]    read_retired;
  wire [3:0]    port_idle;
  wire          flush_hold;

  dsa_port_input u_port0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req_valid    (dt0_req_valid),
    .req_ready    (dt0_req_ready),
    .req_op       (dt0_req_op),
    .req_tile     (dt0_req_tile),
    .req_data     (dt0_req_data),
    .req_mask     (dt0_req_mask),
    .flush_hold   (flush_hold),
    .read_retired (read_retired[0]),
    .head_valid   (head_valid[0]),
    .head_first   (head_first[0]),
    .head_op      (head_op[1:0]),
    .head_tile    (head_tile[23:0]),
    .head_data    (head_data[255:0]),
    .head_mask    (head_mask[31:0]),
    .head_pop     (head_pop[0]),
    .read_push    (read_push[0]),
    .read_slice   (read_slice[1:0]),
    .idle         (port_idle[0])
  );

  dsa_port_input u_port1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req_valid    (dt1_req_valid),
    .req_ready    (dt1_req_ready),
    .req_op       (dt1_req_op),
    .req_tile     (dt1_req_tile),
    .req_data     (dt1_req_data),
    .req_mask     (dt1_req_mask),
    .flush_hold   (flush_hold),
    .read_retired (read_retired[1]),
    .head_valid   (head_valid[1]),
    .head_first   (head_first[1]),
    .head_op      (head_op[3:2]),
    .head_tile    (head_tile[47:24]),
    .head_data    (head_data[511:256]),
    .head_mask    (head_mask[63:32]),
    .head_pop     (head_pop[1]),
    .read_push    (read_push[1]),
    .read_slice   (read_slice[3:2]),
    .idle         (port_idle[1])
  );

  dsa_port_input u_port2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req_valid    (dt2_req_valid),
    .req_ready    (dt2_req_ready),
    .req_op       (dt2_req_op),
    .req_tile     (dt2_req_tile),
    .req_data     (dt2_req_data),
    .req_mask     (dt2_req_mask),
    .flush_hold   (flush_hold),
    .read_retired (read_retired[2]),
    .head_valid   (head_valid[2]),
    .head_first   (head_first[2]),
    .head_op      (head_op[5:4]),
    .head_tile    (head_tile[71:48]),
    .head_data    (head_data[767:512]),
    .head_mask    (head_mask[95:64]),
    .head_pop     (head_pop[2]),
    .read_push    (read_push[2]),
    .read_slice   (read_slice[5:4]),
    .idle         (port_idle[2])
  );

  dsa_port_input u_port3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req_valid    (dt3_req_valid),
    .req_ready    (dt3_req_ready),
    .req_op       (dt3_req_op),
    .req_tile     (dt3_req_tile),
    .req_data     (dt3_req_data),
    .req_mask     (dt3_req_mask),
    .flush_hold   (flush_hold),
    .read_retired (read_retired[3]),
    .head_valid   (head_valid[3]),
    .head_first   (head_first[3]),
    .head_op      (head_op[7:6]),
    .head_tile    (head_tile[95:72]),
    .head_data    (head_data[1023:768]),
    .head_mask    (head_mask[127:96]),
    .head_pop     (head_pop[3]),
    .read_push    (read_push[3]),
    .read_slice   (read_slice[7:6]),
    .idle         (port_idle[3])
  );

  // REQUEST CROSSBAR
  wire [3:0]    req_valid;
  wire [3:0]    req_ready;
  wire [7:0]    req_op;
  wire [87:0]   req_tile;
  wire [7:0]    req_port;
  wire [1023:0] req_data;
  wire [127:0]  req_mask;
  wire [3:0]    req_wake;
  wire          request_idle;

  dsa_request_xbar u_request_xbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_first     (head_first),
    .head_op        (head_op),
    .head_tile      (head_tile),
    .head_data      (head_data),
    .head_mask      (head_mask),
    .head_pop       (head_pop),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_op         (req_op),
    .req_tile       (req_tile),
    .req_port       (req_port),
    .req_data       (req_data),
    .req_mask       (req_mask),
    .req_wake       (req_wake),
    .idle           (request_idle)
  );

  // RESPONSE CROSSBAR
  wire [3:0]    rsp_valid;
  wire [3:0]    rsp_ready;
  wire [7:0]    rsp_port;
  wire [3:0]    rsp_last;
  wire [1023:0] rsp_data;
  wire [3:0]    port_rsp_valid;
  wire [1023:0] port_rsp_data;
  wire          response_idle;

  dsa_response_xbar u_response_xbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_port     (rsp_port),
    .rsp_last     (rsp_last),
    .rsp_data     (rsp_data),
    .read_push    (read_push),
    .read_slice   (read_slice),
    .read_retired (read_retired),
    .port_valid   (port_rsp_valid),
    .port_data    (port_rsp_data),
    .idle         (response_idle)
  );
  assign dt0_rsp_valid = port_rsp_valid[0];
  assign dt0_rsp_data  = port_rsp_data[255:0];
  assign dt1_rsp_valid = port_rsp_valid[1];
  assign dt1_rsp_data  = port_rsp_data[511:256];
  assign dt2_rsp_valid = port_rsp_valid[2];
  assign dt2_rsp_data  = port_rsp_data[767:512];
  assign dt3_rsp_valid = port_rsp_valid[3];
  assign dt3_rsp_data  = port_rsp_data[1023:768];

  // L2 PORT
  wire [3:0]    l2q_valid;
  wire [3:0]    l2q_ready;
  wire [3:0]    l2q_write;
  wire [111:0]  l2q_addr;
  wire [1023:0] l2q_data;
  wire [127:0]  l2q_mask;
  wire [3:0]    slot_free;
  wire          any_reserved;
  wire          issue_hold;
  wire [8:0]    credits;
  wire          l2_idle;

  dsa_l2_port u_l2_port (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .l2q_valid     (l2q_valid),
    .l2q_ready     (l2q_ready),
    .l2q_write     (l2q_write),
    .l2q_addr      (l2q_addr),
    .l2q_data      (l2q_data),
    .l2q_mask      (l2q_mask),
    .l2_req_valid  (l2_req_valid),
    .l2_req_write  (l2_req_write),
    .l2_req_addr   (l2_req_addr),
    .l2_req_tag    (l2_req_tag),
    .l2_req_data   (l2_req_data),
    .l2_req_mask   (l2_req_mask),
    .l2_req_credit (l2_req_credit),
    .slot_free     (slot_free),
    .any_reserved  (any_reserved),
    .issue_hold    (issue_hold),
    .credits       (credits),
    .idle          (l2_idle)
  );

  // RETURN BUFFER
  wire [3:0]    l2r_valid;
  wire [3:0]    l2r_ready;
  wire [1023:0] l2r_data;
  wire [3:0]    l2r_wake;
  wire          bist_start;
  wire          bist_busy;
  wire          bist_done;
  wire          bist_fail;

  dsa_return_buffer u_return_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .l2_rsp_valid   (l2_rsp_valid),
    .l2_rsp_tag     (l2_rsp_tag),
    .l2_rsp_data    (l2_rsp_data),
    .l2r_valid      (l2r_valid),
    .l2r_ready      (l2r_ready),
    .l2r_data       (l2r_data),
    .l2r_wake       (l2r_wake),
    .slot_free      (slot_free),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // REGISTER PORT
  wire        xfer_req;
  wire        xfer_write;
  wire [15:0] xfer_addr;
  wire [31:0] xfer_wdata;
  wire        xfer_ack;
  wire [31:0] xfer_rdata;
  wire        core_up;

  dsa_reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .rst_n      (reg_side_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .xfer_req   (xfer_req),
    .xfer_write (xfer_write),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata),
    .core_up    (core_up)
  );

  // TOP REGISTERS
  wire [3:0]   rb_sel;
  wire         rb_write;
  wire [3:0]   rb_addr;
  wire [31:0]  rb_wdata;
  wire [3:0]   rb_ack;
  wire [127:0] rb_rdata;
  wire [3:0]   rb_active;
  wire [111:0] cfg_tile_base;
  wire [111:0] cfg_size_base;
  wire [31:0]  cfg_clear_value;
  wire [3:0]   flush_done;
  wire         flush_req;
  wire         flush_wake;

  dsa_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .xfer_req        (xfer_req),
    .xfer_write      (xfer_write),
    .xfer_addr       (xfer_addr),
    .xfer_wdata      (xfer_wdata),
    .xfer_ack        (xfer_ack),
    .xfer_rdata      (xfer_rdata),
    .core_up         (core_up),
    .rb_sel          (rb_sel),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_ack          (rb_ack),
    .rb_rdata        (rb_rdata),
    .rb_active       (rb_active),
    .cfg_tile_base   (cfg_tile_base),
    .cfg_size_base   (cfg_size_base),
    .cfg_clear_value (cfg_clear_value),
    .ports_idle      (port_idle == 4'hF),
    .request_idle    (request_idle),
    .response_idle   (response_idle),
    .l2_idle         (l2_idle),
    .flush_done      (flush_done),
    .flush_req       (flush_req),
    .flush_wake      (flush_wake),
    .flush_hold      (flush_hold),
    .any_reserved    (any_reserved),
    .bist_start      (bist_start),
    .issue_hold      (issue_hold),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .credits         (credits)
  );

  // SLICE CLOCK WAKE
  // Open a slice's clock gate in every cycle that offers it something and in
  // the cycle before. Each term comes from held state alone, without the
  // slices' ready and done outputs or the crossbar's arbitration, which would
  // otherwise reach the slices' clock roots within one cycle across the band.
  // A request at any port wakes every slice, since a grant needs one.
  wire [3:0] clk_wake = req_wake | l2r_wake | rb_active | {4{flush_wake}};

  // SLICE 0
  dsa_slice u_slice0 (
    .clk             (clk),
    .rst_n           (slice_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:0]),
    .scan_out        (scan_out[15:0]),
    .clk_wake        (clk_wake[0]),
    .req_valid       (req_valid[0]),
    .req_ready       (req_ready[0]),
    .req_op          (req_op[1:0]),
    .req_tile        (req_tile[21:0]),
    .req_port        (req_port[1:0]),
    .req_data        (req_data[255:0]),
    .req_mask        (req_mask[31:0]),
    .rsp_valid       (rsp_valid[0]),
    .rsp_ready       (rsp_ready[0]),
    .rsp_port        (rsp_port[1:0]),
    .rsp_last        (rsp_last[0]),
    .rsp_data        (rsp_data[255:0]),
    .l2q_valid       (l2q_valid[0]),
    .l2q_ready       (l2q_ready[0]),
    .l2q_write       (l2q_write[0]),
    .l2q_addr        (l2q_addr[27:0]),
    .l2q_data        (l2q_data[255:0]),
    .l2q_mask        (l2q_mask[31:0]),
    .l2r_valid       (l2r_valid[0]),
    .l2r_ready       (l2r_ready[0]),
    .l2r_data        (l2r_data[255:0]),
    .cfg_tile_base   (cfg_tile_base[27:0]),
    .cfg_size_base   (cfg_size_base[27:0]),
    .cfg_clear_value (cfg_clear_value),
    .rb_sel          (rb_sel[0]),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_ack          (rb_ack[0]),
    .rb_rdata        (rb_rdata[31:0]),
    .flush_req       (flush_req),
    .flush_done      (flush_done[0])
  );

  // SLICE 1
  dsa_slice u_slice1 (
    .clk             (clk),
    .rst_n           (slice_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:16]),
    .scan_out        (scan_out[31:16]),
    .clk_wake        (clk_wake[1]),
    .req_valid       (req_valid[1]),
    .req_ready       (req_ready[1]),
    .req_op          (req_op[3:2]),
    .req_tile        (req_tile[43:22]),
    .req_port        (req_port[3:2]),
    .req_data        (req_data[511:256]),
    .req_mask        (req_mask[63:32]),
    .rsp_valid       (rsp_valid[1]),
    .rsp_ready       (rsp_ready[1]),
    .rsp_port        (rsp_port[3:2]),
    .rsp_last        (rsp_last[1]),
    .rsp_data        (rsp_data[511:256]),
    .l2q_valid       (l2q_valid[1]),
    .l2q_ready       (l2q_ready[1]),
    .l2q_write       (l2q_write[1]),
    .l2q_addr        (l2q_addr[55:28]),
    .l2q_data        (l2q_data[511:256]),
    .l2q_mask        (l2q_mask[63:32]),
    .l2r_valid       (l2r_valid[1]),
    .l2r_ready       (l2r_ready[1]),
    .l2r_data        (l2r_data[511:256]),
    .cfg_tile_base   (cfg_tile_base[55:28]),
    .cfg_size_base   (cfg_size_base[55:28]),
    .cfg_clear_value (cfg_clear_value),
    .rb_sel          (rb_sel[1]),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_ack          (rb_ack[1]),
    .rb_rdata        (rb_rdata[63:32]),
    .flush_req       (flush_req),
    .flush_done      (flush_done[1])
  );

  // SLICE 2
  dsa_slice u_slice2 (
    .clk             (clk),
    .rst_n           (slice_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[47:32]),
    .scan_out        (scan_out[47:32]),
    .clk_wake        (clk_wake[2]),
    .req_valid       (req_valid[2]),
    .req_ready       (req_ready[2]),
    .req_op          (req_op[5:4]),
    .req_tile        (req_tile[65:44]),
    .req_port        (req_port[5:4]),
    .req_data        (req_data[767:512]),
    .req_mask        (req_mask[95:64]),
    .rsp_valid       (rsp_valid[2]),
    .rsp_ready       (rsp_ready[2]),
    .rsp_port        (rsp_port[5:4]),
    .rsp_last        (rsp_last[2]),
    .rsp_data        (rsp_data[767:512]),
    .l2q_valid       (l2q_valid[2]),
    .l2q_ready       (l2q_ready[2]),
    .l2q_write       (l2q_write[2]),
    .l2q_addr        (l2q_addr[83:56]),
    .l2q_data        (l2q_data[767:512]),
    .l2q_mask        (l2q_mask[95:64]),
    .l2r_valid       (l2r_valid[2]),
    .l2r_ready       (l2r_ready[2]),
    .l2r_data        (l2r_data[767:512]),
    .cfg_tile_base   (cfg_tile_base[83:56]),
    .cfg_size_base   (cfg_size_base[83:56]),
    .cfg_clear_value (cfg_clear_value),
    .rb_sel          (rb_sel[2]),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_ack          (rb_ack[2]),
    .rb_rdata        (rb_rdata[95:64]),
    .flush_req       (flush_req),
    .flush_done      (flush_done[2])
  );

  // SLICE 3
  dsa_slice u_slice3 (
    .clk             (clk),
    .rst_n           (slice_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[63:48]),
    .scan_out        (scan_out[63:48]),
    .clk_wake        (clk_wake[3]),
    .req_valid       (req_valid[3]),
    .req_ready       (req_ready[3]),
    .req_op          (req_op[7:6]),
    .req_tile        (req_tile[87:66]),
    .req_port        (req_port[7:6]),
    .req_data        (req_data[1023:768]),
    .req_mask        (req_mask[127:96]),
    .rsp_valid       (rsp_valid[3]),
    .rsp_ready       (rsp_ready[3]),
    .rsp_port        (rsp_port[7:6]),
    .rsp_last        (rsp_last[3]),
    .rsp_data        (rsp_data[1023:768]),
    .l2q_valid       (l2q_valid[3]),
    .l2q_ready       (l2q_ready[3]),
    .l2q_write       (l2q_write[3]),
    .l2q_addr        (l2q_addr[111:84]),
    .l2q_data        (l2q_data[1023:768]),
    .l2q_mask        (l2q_mask[127:96]),
    .l2r_valid       (l2r_valid[3]),
    .l2r_ready       (l2r_ready[3]),
    .l2r_data        (l2r_data[1023:768]),
    .cfg_tile_base   (cfg_tile_base[111:84]),
    .cfg_size_base   (cfg_size_base[111:84]),
    .cfg_clear_value (cfg_clear_value),
    .rb_sel          (rb_sel[3]),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_ack          (rb_ack[3]),
    .rb_rdata        (rb_rdata[127:96]),
    .flush_req       (flush_req),
    .flush_done      (flush_done[3])
  );

  // TOP SCAN CHAINS
  // The flow stitches the top's chains after placement and rewires these outputs.
  assign scan_out[84:64] = 21'd0;

endmodule
