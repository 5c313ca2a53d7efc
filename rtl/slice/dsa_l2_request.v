// L2 request output register of the slice and its arbiter.
module dsa_l2_request (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [27:0]  cfg_tile_base,
  input  wire [27:0]  cfg_size_base,

  // SIZE CACHE: WRITE-BACK OR FILL
  input  wire         cache_valid,
  input  wire         cache_write,
  input  wire [15:0]  cache_sector,   // sector within the size table
  input  wire [63:0]  cache_line,
  input  wire [1:0]   cache_offset,
  output wire         cache_taken,

  // ENCODER SECTORS
  input  wire         sector_valid,
  input  wire [21:0]  sector_tile,
  input  wire [2:0]   sector_index,
  input  wire [255:0] sector_data,
  output wire         sector_taken,

  // TILE READS
  input  wire         read_valid,
  input  wire [21:0]  read_tile,
  input  wire [2:0]   read_index,
  output wire         read_taken,

  // READ-KIND QUEUE
  input  wire         kind_full,
  output wire         kind_push,
  output wire         kind_fill,

  output reg          l2q_valid,
  input  wire         l2q_ready,
  output reg          l2q_write,
  output reg  [27:0]  l2q_addr,
  output reg  [255:0] l2q_data,
  output reg  [31:0]  l2q_mask
);

  wire load = !l2q_valid || l2q_ready;

  // ARBITER
  // Tile reads go before encoder sectors. A READ holds no hazard entry, so a
  // write of the same tile behind it may already be encoded, and the fabric
  // keeps only the order in which the requests reach it.
  // The choice does not depend on l2q_ready, which arrives late, so the
  // address adder and data multiplexers start early and ready only enables
  // the load.
  wire cache_read   = cache_valid && !cache_write;
  wire pick_cache   = cache_valid && !(cache_read && kind_full);
  wire pick_read    = !cache_valid && read_valid && !kind_full;
  wire pick_sector  = !cache_valid && !read_valid && sector_valid;
  wire cache_grant  = load && pick_cache;
  wire sector_grant = load && pick_sector;
  wire read_grant   = load && pick_read;

  assign cache_taken  = cache_grant;
  assign sector_taken = sector_grant;
  assign read_taken   = read_grant;
  assign kind_push    = (cache_grant && cache_read) || read_grant;
  assign kind_fill    = cache_grant;

  // ADDRESSES
  // Each source has its own adder and the choice is made on the sums, so
  // that the late header select of a tile read reaches one adder and one
  // multiplexer, and the arbiter's own decision is off the adder inputs.
  wire [27:0] read_addr   = cfg_tile_base + {1'b0, read_tile, 2'b00, read_index};
  wire [27:0] sector_addr = cfg_tile_base + {1'b0, sector_tile, 2'b00, sector_index};
  wire [27:0] tile_addr   = pick_sector ? sector_addr : read_addr;
  wire [27:0] cache_addr  = cfg_size_base + {12'd0, cache_sector};

  // OUTPUT REGISTER
  always @(posedge clk) begin
    if (!rst_n) begin
      l2q_valid <= 1'b0;
    end else if (load) begin
      l2q_valid <= cache_grant | sector_grant | read_grant;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      l2q_write <= 1'b0;
    else if (cache_grant)
      l2q_write <= cache_write;
    else if (sector_grant || read_grant)
      l2q_write <= pick_sector;
  end

  always @(posedge clk) begin
    if (load && (pick_cache || pick_sector || pick_read))
      l2q_addr <= pick_cache ? cache_addr : tile_addr;
  end

  // WRITE DATA AND MASK
  wire data_load = (cache_grant && cache_write) || sector_grant;
  wire data_clk;

  dsa_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk)
    l2q_data <= pick_sector ? sector_data : {4{cache_line}};

  always @(posedge clk) begin
    if (cache_grant && cache_write)
      l2q_mask <= 32'hFF << {cache_offset, 3'b000};
    else if (sector_grant)
      l2q_mask <= 32'hFFFFFFFF;
    else if (cache_grant || read_grant)
      l2q_mask <= 32'd0;
  end

endmodule
