// L2 return buffer that puts each slice's sectors back in the order of its reads.
module dsa_return_buffer (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // L2 RESPONSE PINS
  input  wire          l2_rsp_valid,
  input  wire [7:0]    l2_rsp_tag,
  input  wire [255:0]  l2_rsp_data,

  // SECTORS TO THE SLICES
  output wire [3:0]    l2r_valid,
  input  wire [3:0]    l2r_ready,
  output wire [1023:0] l2r_data,
  output wire [3:0]    l2r_wake,         // a sector is held or waiting, whatever ready does
  output wire [3:0]    slot_free,

  // MARCH TEST
  input  wire          bist_start,
  output wire          bist_busy,
  output wire          bist_done,
  output wire          bist_fail
);

  // RESPONSE INPUT REGISTERS
  reg          arrival;
  reg  [7:0]   arrival_tag;
  wire [255:0] arrival_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      arrival     <= 1'b0;
      arrival_tag <= 8'd0;
    end else begin
      arrival     <= l2_rsp_valid;
      arrival_tag <= l2_rsp_tag;
    end
  end

  dsa_gated_register #(.WIDTH(256)) u_arrival (
    .clk     (clk),
    .enable  (l2_rsp_valid || !rst_n),
    .scan_en (scan_en),
    .in      (l2_rsp_data),
    .out     (arrival_data)
  );

  wire [1:0] arrival_slice = arrival_tag[7:6];
  wire [5:0] arrival_slot  = arrival_tag[5:0];

  // REFILL PIPELINE
  // SRAM read data is valid only in the cycle after the read. An arrival for
  // the landing buffers in that cycle wins the landing write bus, and the
  // refill is dropped and issued again, because arrivals cannot wait.
  reg          refill_landing;
  reg  [1:0]   refill_slice;
  reg  [7:0]   refill_tag;
  wire [255:0] sram_rdata;
  wire         refill_issue;
  wire         refill_found;
  wire [1:0]   refill_pick;
  wire [3:0]   direct;
  wire [3:0]   candidate;
  wire [23:0]  candidate_slot;
  reg  [255:0] slot_valid;   // sector waiting in the SRAMs

  wire         refill_accept = refill_landing && (direct == 4'd0);
  wire [255:0] landing_wdata;

  dsa_onehot_mux #(.WIDTH(256), .COUNT(2)) u_landing_mux (
    .select ({refill_accept, !refill_accept}),
    .in     ({sram_rdata, arrival_data}),
    .out    (landing_wdata)
  );

  // LANDING BUFFERS
  // Each slice keeps the sectors of its next two slots, in the entry named by
  // the slot's bit 0.
  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : landing_lane
      localparam [1:0] SLICE_ID = slice;

      reg  [5:0] head_slot;   // oldest slot not yet handed over
      reg  [1:0] full;
      reg  [1:0] pending;     // SRAM read in flight
      wire [1:0] occupied   = full | pending;
      wire       head_entry = head_slot[0];
      wire [5:0] distance   = arrival_slot - head_slot;
      wire [5:0] wanted     = occupied[head_entry] ? head_slot + 6'd1 : head_slot;

      assign direct[slice]                = arrival && (arrival_slice == SLICE_ID) &&
                                            (distance < 6'd2) && !occupied[arrival_slot[0]];
      assign candidate[slice]             = !occupied[wanted[0]] && slot_valid[{SLICE_ID, wanted}];
      assign candidate_slot[slice*6 +: 6] = wanted;

      wire refill_here  = refill_issue && (refill_pick == SLICE_ID);
      wire landing_here = refill_landing && (refill_slice == SLICE_ID);
      reg  sector_valid;
      wire hand_over    = full[head_entry] && (!sector_valid || l2r_ready[slice]);

      assign l2r_valid[slice] = sector_valid;


      wire [1:0] write_entry;
      assign write_entry[0] = (direct[slice] && !arrival_slot[0]) || (landing_here && refill_accept && !refill_tag[0]);
      assign write_entry[1] = (direct[slice] && arrival_slot[0]) || (landing_here && refill_accept && refill_tag[0]);

      wire [1:0] issue_entry;
      assign issue_entry[0] = refill_here && !wanted[0];
      assign issue_entry[1] = refill_here && wanted[0];

      wire [1:0] landed_entry;
      assign landed_entry[0] = landing_here && !refill_tag[0];
      assign landed_entry[1] = landing_here && refill_tag[0];

      wire [1:0] leave_entry;
      assign leave_entry[0] = hand_over && !head_entry;
      assign leave_entry[1] = hand_over && head_entry;

      always @(posedge clk) begin
        if (!rst_n) begin
          head_slot        <= 6'd0;
          full             <= 2'b00;
          pending          <= 2'b00;
          sector_valid     <= 1'b0;
        end else begin
          head_slot <= head_slot + {5'd0, hand_over};
          full      <= (full | write_entry) & ~leave_entry;
          pending   <= (pending | issue_entry) & ~landed_entry;
          if (!sector_valid || l2r_ready[slice])
            sector_valid     <= full[head_entry];
        end
      end

      wire [255:0] entry0;
      wire [255:0] entry1;

      dsa_gated_register #(.WIDTH(256)) u_entry0 (
        .clk     (clk),
        .enable  (write_entry[0] || !rst_n),
        .scan_en (scan_en),
        .in      (landing_wdata),
        .out     (entry0)
      );

      dsa_gated_register #(.WIDTH(256)) u_entry1 (
        .clk     (clk),
        .enable  (write_entry[1] || !rst_n),
        .scan_en (scan_en),
        .in      (landing_wdata),
        .out     (entry1)
      );

      // SECTOR TOWARD THE SLICE
      wire [255:0] head_sector;

      dsa_onehot_mux #(.WIDTH(256), .COUNT(2)) u_head_mux (
        .select ({head_entry, !head_entry}),
        .in     ({entry1, entry0}),
        .out    (head_sector)
      );

      dsa_gated_register #(.WIDTH(256)) u_sector (
        .clk     (clk),
        .enable  (hand_over || !rst_n),
        .scan_en (scan_en),
        .in      (head_sector),
        .out     (l2r_data[slice*256 +: 256])
      );

      assign slot_free[slice]      = hand_over;
      assign l2r_wake[slice]       = sector_valid || full[head_entry];
    end
  endgenerate

  // SRAM ACCESS
  // Arrivals write first and refills take the free cycles.
  wire       sram_write  = arrival && (direct == 4'd0);
  reg  [1:0] refill_last;
  wire [7:0] refill_addr = {refill_pick, candidate_slot[refill_pick*6 +: 6]};

  dsa_round_robin u_refill_arbiter (
    .request (candidate),
    .last    (refill_last),
    .found   (refill_found),
    .pick    (refill_pick)
  );

  assign refill_issue = refill_found && !sram_write && !bist_busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      refill_landing <= 1'b0;
      refill_last    <= 2'd3;
      slot_valid     <= 256'd0;
    end else begin
      refill_landing <= refill_issue;
      if (refill_issue)
        refill_last <= refill_pick;
      if (sram_write)
        slot_valid[arrival_tag] <= 1'b1;
      if (refill_accept)
        slot_valid[refill_tag] <= 1'b0;
    end
  end

  always @(posedge clk) begin
    refill_slice <= refill_pick;
    refill_tag   <= refill_addr;
  end

  // RETURN SRAMS
  // The two macros side by side hold one 256-bit sector per slot.
  wire         sram_ce    = sram_write || refill_issue;
  wire [7:0]   sram_addr  = sram_write ? arrival_tag : refill_addr;
  wire         march_ce;
  wire         march_we;
  wire [7:0]   march_addr;
  wire [255:0] march_wdata;

  dsa_sram_256x128 u_sram_low (
    .clk        (clk),
    .bist_mode  (bist_busy),
    .ce         (sram_ce),
    .we         (sram_write),
    .addr       (sram_addr),
    .wdata      (arrival_data[127:0]),
    .bist_ce    (march_ce),
    .bist_we    (march_we),
    .bist_addr  (march_addr),
    .bist_wdata (march_wdata[127:0]),
    .rdata      (sram_rdata[127:0])
  );

  dsa_sram_256x128 u_sram_high (
    .clk        (clk),
    .bist_mode  (bist_busy),
    .ce         (sram_ce),
    .we         (sram_write),
    .addr       (sram_addr),
    .wdata      (arrival_data[255:128]),
    .bist_ce    (march_ce),
    .bist_we    (march_we),
    .bist_addr  (march_addr),
    .bist_wdata (march_wdata[255:128]),
    .rdata      (sram_rdata[255:128])
  );

  // MARCH ENGINE
  dsa_bist_march #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (256),
    .WORDS      (256)
  ) u_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .busy      (bist_busy),
    .done      (bist_done),
    .fail      (bist_fail),
    .mem_ce    (march_ce),
    .mem_we    (march_we),
    .mem_addr  (march_addr),
    .mem_wdata (march_wdata),
    .mem_rdata (sram_rdata)
  );

endmodule
