// Drives the slice's RTL and its final netlist with the same random inputs,
// cycle by cycle in functional mode, and compares every output except the
// scan outputs after each rising edge. An unknown bit of the RTL matches
// either value; a known RTL bit against an unknown netlist bit is counted
// apart, not as a match.
`timescale 1ns/1ps
module dsa_slice_lockstep_tb;

  localparam int RESET_CYCLES = 16;
  int cycles;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         clk_wake, req_valid, rsp_ready, l2q_ready;
  logic         l2r_valid = 1'b0;
  logic         rb_sel, rb_write, flush_req;
  logic [1:0]   req_op, req_port;
  logic [21:0]  req_tile;
  logic [255:0] req_data, l2r_data;
  logic [31:0]  req_mask, cfg_clear_value, rb_wdata;
  logic [27:0]  cfg_tile_base, cfg_size_base;
  logic [3:0]   rb_addr;

  // Every output but scan_out, in one vector per design.
  localparam int WIDTH = 1 + 1 + 2 + 1 + 256 + 1 + 1 + 28 + 256 + 32 + 1 + 1 + 32 + 1;
  wire [WIDTH-1:0] rtl_out, gate_out;

`define SLICE_PORTS(OUT) \
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .scan_in(16'd0), .scan_out(), \
    .clk_wake(clk_wake), .req_valid(req_valid), .req_ready(OUT[0]), .req_op(req_op), \
    .req_tile(req_tile), .req_port(req_port), .req_data(req_data), .req_mask(req_mask), \
    .rsp_valid(OUT[1]), .rsp_ready(rsp_ready), .rsp_port(OUT[3:2]), .rsp_last(OUT[4]), \
    .rsp_data(OUT[260:5]), .l2q_valid(OUT[261]), .l2q_ready(l2q_ready), .l2q_write(OUT[262]), \
    .l2q_addr(OUT[290:263]), .l2q_data(OUT[546:291]), .l2q_mask(OUT[578:547]), \
    .l2r_valid(l2r_valid), .l2r_ready(OUT[579]), .l2r_data(l2r_data), \
    .cfg_tile_base(cfg_tile_base), .cfg_size_base(cfg_size_base), .cfg_clear_value(cfg_clear_value), \
    .rb_sel(rb_sel), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata), \
    .rb_ack(OUT[580]), .rb_rdata(OUT[612:581]), .flush_req(flush_req), .flush_done(OUT[613])

  dsa_slice      rtl  (`SLICE_PORTS(rtl_out));
  dsa_slice_gate gate (`SLICE_PORTS(gate_out));

  function automatic logic [255:0] random_wide();
    for (int i = 0; i < 8; i++) random_wide[32*i +: 32] = $urandom;
  endfunction

  // L2 RETURNS
  // The L2 returns one sector for each read request, in order, so a return
  // is offered only while a read is outstanding and is held until taken.
  // Returns that nobody asked for leave the RTL's return decoder reading
  // descriptors that were never written (its valids go unknown).
  int outstanding = 0;
  logic l2r_taken;
  always @(posedge clk) begin
    l2r_taken = l2r_valid && rtl_out[579] === 1'b1;
    outstanding <= outstanding
                 + (rtl_out[261] === 1'b1 && l2q_ready && rtl_out[262] === 1'b0)
                 - l2r_taken;
  end

  // Inputs change at the falling edge. Valids and readies are high about
  // half the time, writes to the register block one cycle in eight, a flush
  // one cycle in 500.
  task automatic drive();
    clk_wake        = ($urandom % 8) != 0;
    req_valid       = $urandom % 2;
    req_op          = $urandom;
    req_tile        = $urandom;
    req_port        = $urandom;
    req_data        = random_wide();
    req_mask        = $urandom;
    rsp_ready       = $urandom % 2;
    l2q_ready       = $urandom % 2;
    if (!(l2r_valid && !l2r_taken)) begin
      l2r_valid = (outstanding > 0) && ($urandom % 2);
      l2r_data  = random_wide();
    end
    cfg_tile_base   = $urandom;
    cfg_size_base   = $urandom;
    cfg_clear_value = $urandom;
    rb_sel          = ($urandom % 8) == 0;
    rb_write        = $urandom % 2;
    rb_addr         = $urandom;
    rb_wdata        = $urandom;
    flush_req       = ($urandom % 500) == 0;
  endtask

  initial begin
    longint compared, unknown;
    int mismatches, shown;
    int seen_rsp, seen_l2q, seen_ack, seen_flush, seen_ready, toggles;
    logic [WIDTH-1:0] last;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2000;
    compared = 0;
    unknown = 0;
    mismatches = 0;
    shown = 0;
    seen_rsp = 0; seen_l2q = 0; seen_ack = 0; seen_flush = 0; seen_ready = 0; toggles = 0;
    last = '0;
    drive();
    for (int t = 0; t < cycles; t++) begin
      if (t == RESET_CYCLES) rst_n = 1'b1;
      #5 clk = 1'b1;
      #1;
      if (t >= RESET_CYCLES) begin
        // Activity of the RTL, so that a quiet run cannot pass.
        seen_ready += (rtl_out[0] === 1'b1);
        seen_rsp   += (rtl_out[1] === 1'b1);
        seen_l2q   += (rtl_out[261] === 1'b1);
        seen_ack   += (rtl_out[580] === 1'b1);
        seen_flush += (rtl_out[613] === 1'b1);
        toggles    += $countones(rtl_out ^ last);
        last = rtl_out;
        for (int b = 0; b < WIDTH; b++) begin
          if (rtl_out[b] !== 1'b0 && rtl_out[b] !== 1'b1) continue;
          if (gate_out[b] !== 1'b0 && gate_out[b] !== 1'b1) begin
            unknown++;
            if (unknown <= 10)
              $display("UNKNOWN cycle %0d output bit %0d: rtl %b netlist %b", t, b, rtl_out[b], gate_out[b]);
          end else begin
            compared++;
            if (gate_out[b] !== rtl_out[b]) begin
              mismatches++;
              if (shown < 20) begin
                $display("MISMATCH cycle %0d output bit %0d: rtl %b netlist %b", t, b, rtl_out[b], gate_out[b]);
                shown++;
              end
            end
          end
        end
      end
      #4 clk = 1'b0;
      drive();
    end
    $display("lockstep: %0d cycles, %0d output bits compared, %0d known RTL bits unknown in the netlist, %0d mismatches",
             cycles, compared, unknown, mismatches);
    $display("activity: req_ready %0d, rsp_valid %0d, l2q_valid %0d, rb_ack %0d, flush_done %0d cycles; %0d output bit toggles",
             seen_ready, seen_rsp, seen_l2q, seen_ack, seen_flush, toggles);
    if (mismatches == 0 && compared > 0 && unknown == 0 && seen_ready > 0 && seen_rsp > 0 && seen_l2q > 0 && seen_ack > 0)
      $display("LOCKSTEP PASS");
    else $display("LOCKSTEP FAIL");
    $finish;
  end
endmodule
