package dsa_ref_pkg;

  typedef logic [255:0]  row_t;
  typedef logic [31:0]   row_mask_t;
  typedef logic [255:0]  sector_t;
  typedef logic [255:0]  tile_mask_t;   // byte mask of row r in bits [32r+31:32r]
  typedef logic [27:0]   address_t;

  localparam int TILE_SECTORS = 8;
  localparam int REGION_SECTORS = 1 << 16;
  localparam int TILE_AREA_SECTORS = 1 << 27;
  localparam row_mask_t FULL_MASK = 32'hFFFF_FFFF;

  typedef struct {
    address_t    tile_base;
    address_t    size_base;
    address_t    size_stride;
    logic [31:0] clear_value;
  } config_t;

  // Tiles and streams are arrays of 32-bit words and the larger functions are
  // not inlined. With packed 2048-bit vectors and inlined loops the generated
  // C++ takes about an hour to compile.
  typedef struct {
    logic [31:0] pixel [64];
  } tile_t;

  // Sector s is words 8s to 8s+7
  typedef struct {
    logic [31:0] word [64];
  } stream_t;

  // PIXELS AND ROWS
  function automatic logic [31:0] pixel(tile_t tile, int index);
    return tile.pixel[index];
  endfunction

  function automatic row_t tile_row(tile_t tile, int row);
    /*verilator no_inline_task*/
    row_t value;
    for (int j = 0; j < 8; j++)
      value[32*j +: 32] = tile.pixel[8*row + j];
    return value;
  endfunction

  function automatic tile_t uniform_tile(logic [31:0] value);
    /*verilator no_inline_task*/
    tile_t tile;
    for (int i = 0; i < 64; i++)
      tile.pixel[i] = value;
    return tile;
  endfunction

  function automatic bit tiles_equal(tile_t first, tile_t second);
    /*verilator no_inline_task*/
    for (int i = 0; i < 64; i++)
      if (first.pixel[i] !== second.pixel[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic sector_t stream_sector(stream_t stream, int sector);
    /*verilator no_inline_task*/
    sector_t value;
    for (int j = 0; j < 8; j++)
      value[32*j +: 32] = stream.word[8*sector + j];
    return value;
  endfunction

  function automatic logic stream_bit(stream_t stream, int position);
    return stream.word[position / 32][position % 32];
  endfunction

  // WIDTH AND SIZE CODE
  function automatic int delta_width(logic [31:0] delta);
    /*verilator no_inline_task*/
    logic [31:0] magnitude;
    int width;
    magnitude = delta[31] ? ~delta : delta;
    width = 0;
    for (int b = 0; b < 32; b++)
      if (magnitude[b])
        width = b + 1;
    return (delta == 32'd0) ? 0 : width + 1;
  endfunction

  function automatic int tile_width(tile_t tile);
    /*verilator no_inline_task*/
    int width;
    width = 0;
    for (int i = 1; i < 64; i++) begin
      int w;
      w = delta_width(pixel(tile, i) - pixel(tile, 0));
      if (w > width)
        width = w;
    end
    return width;
  endfunction

  function automatic int packed_sectors(int width);
    return (40 + 63 * width + 255) / 256;
  endfunction

  function automatic int size_code(tile_t tile);
    /*verilator no_inline_task*/
    int width;
    width = tile_width(tile);
    return (width >= 28) ? 8 : packed_sectors(width);
  endfunction

  // ENCODE AND DECODE
  function automatic stream_t encode(tile_t tile);
    /*verilator no_inline_task*/
    stream_t stream;
    int width;
    width = tile_width(tile);
    if (width >= 28) begin
      for (int i = 0; i < 64; i++)
        stream.word[i] = tile.pixel[i];
      return stream;
    end
    for (int i = 0; i < 64; i++)
      stream.word[i] = '0;
    stream.word[0] = {tile.pixel[0][23:0], 8'(width)};
    stream.word[1][7:0] = tile.pixel[0][31:24];
    for (int i = 1; i < 64; i++) begin
      logic [31:0] delta;
      delta = tile.pixel[i] - tile.pixel[0];
      for (int b = 0; b < width; b++) begin
        int position;
        position = 40 + (i - 1) * width + b;
        stream.word[position / 32][position % 32] = delta[b];
      end
    end
    return stream;
  endfunction

  function automatic tile_t decode(stream_t stream, int code, logic [31:0] clear_value);
    /*verilator no_inline_task*/
    tile_t tile;
    int width;
    logic [31:0] anchor;
    if (code == 0)
      return uniform_tile(clear_value);
    if (code >= 8) begin
      for (int i = 0; i < 64; i++)
        tile.pixel[i] = stream.word[i];
      return tile;
    end
    width  = int'(stream.word[0][4:0]);
    anchor = {stream.word[1][7:0], stream.word[0][31:8]};
    tile.pixel[0] = anchor;
    for (int i = 1; i < 64; i++) begin
      logic [31:0] delta;
      delta = '0;
      for (int b = 0; b < width && b < 32; b++) begin
        int position;
        position = 40 + (i - 1) * width + b;
        delta[b] = (position < 256 * code) ? stream_bit(stream, position) : 1'b0;
      end
      if (width > 0 && width < 32 && delta[width - 1])
        delta = delta | (32'hFFFF_FFFF << width);
      tile.pixel[i] = anchor + delta;
    end
    return tile;
  endfunction

  // MERGE BY BYTE MASK
  // Mask bit 4i+b covers byte b of pixel i
  function automatic tile_t merge(tile_t old_tile, tile_t new_tile, tile_mask_t mask);
    /*verilator no_inline_task*/
    tile_t merged;
    for (int i = 0; i < 64; i++)
      for (int b = 0; b < 4; b++)
        merged.pixel[i][8*b +: 8] = mask[4*i + b] ? new_tile.pixel[i][8*b +: 8] : old_tile.pixel[i][8*b +: 8];
    return merged;
  endfunction

  // ADDRESSES
  function automatic int tile_slice(logic [23:0] tile);
    return int'(tile[1:0]);
  endfunction

  function automatic logic [21:0] local_index(logic [23:0] tile);
    return tile[23:2];
  endfunction

  function automatic address_t tile_sector(config_t cfg, logic [23:0] tile, int sector);
    return cfg.tile_base + address_t'({tile, 3'b000}) + address_t'(sector);
  endfunction

  function automatic address_t region_base(config_t cfg, int slice);
    return cfg.size_base + address_t'(slice) * cfg.size_stride;
  endfunction

  function automatic address_t size_sector(config_t cfg, logic [23:0] tile);
    return region_base(cfg, tile_slice(tile)) + address_t'(local_index(tile) >> 6);
  endfunction

  function automatic int size_nibble(logic [23:0] tile);
    return int'(local_index(tile) & 22'h3F);
  endfunction

  // Write mask of the tile's size line
  function automatic row_mask_t line_mask(logic [23:0] tile);
    return 32'hFF << (8 * int'(local_index(tile)[5:4]));
  endfunction

  // Tile of a sector, or -1
  function automatic longint tile_of_sector(config_t cfg, address_t address);
    address_t offset;
    offset = address - cfg.tile_base;
    if (offset >= address_t'(TILE_AREA_SECTORS))
      return -1;
    return longint'(offset >> 3);
  endfunction

  function automatic bit in_region(config_t cfg, address_t address, int slice);
    address_t offset;
    offset = address - region_base(cfg, slice);
    return offset < address_t'(REGION_SECTORS);
  endfunction

  // Region of a sector, or -1
  function automatic int region_of_sector(config_t cfg, address_t address);
    for (int s = 0; s < 4; s++) begin
      address_t offset;
      offset = address - region_base(cfg, s);
      if (offset < address_t'(REGION_SECTORS))
        return s;
    end
    return -1;
  endfunction

  // L2 MEMORY
  class l2_memory;
    sector_t sectors [address_t];

    // A missing key is never indexed, because the simulator then inserts an
    // element whose value follows its random-start setting.
    function sector_t read(address_t address);
      if (sectors.exists(address))
        return sectors[address];
      return '0;
    endfunction

    function void write(address_t address, sector_t data, row_mask_t mask);
      sector_t merged;
      merged = read(address);
      for (int b = 0; b < 32; b++)
        if (mask[b])
          merged[8*b +: 8] = data[8*b +: 8];
      sectors[address] = merged;
    endfunction

    function l2_memory copy();
      l2_memory twin;
      twin = new();
      twin.sectors = sectors;
      return twin;
    endfunction

    function int code(config_t cfg, logic [23:0] tile);
      sector_t sector;
      sector = read(size_sector(cfg, tile));
      return int'(sector[4*size_nibble(tile) +: 4]);
    endfunction

    function void set_code(config_t cfg, logic [23:0] tile, int value);
      sector_t data;
      data = read(size_sector(cfg, tile));
      data[4*size_nibble(tile) +: 4] = 4'(value);
      write(size_sector(cfg, tile), data, FULL_MASK);
    endfunction

    function stream_t stream(config_t cfg, logic [23:0] tile);
      stream_t bits;
      for (int k = 0; k < TILE_SECTORS; k++) begin
        sector_t sector;
        sector = read(tile_sector(cfg, tile, k));
        for (int j = 0; j < 8; j++)
          bits.word[8*k + j] = sector[32*j +: 32];
      end
      return bits;
    endfunction

    // Data and code, as the block stores them
    function void store_tile(config_t cfg, logic [23:0] tile, tile_t pixels);
      stream_t bits;
      int code;
      bits = encode(pixels);
      code = size_code(pixels);
      for (int k = 0; k < code; k++)
        write(tile_sector(cfg, tile, k), stream_sector(bits, k), FULL_MASK);
      set_code(cfg, tile, code);
    endfunction

    // Expected read from memory
    function tile_t tile_value(config_t cfg, logic [23:0] tile);
      return decode(stream(cfg, tile), code(cfg, tile), cfg.clear_value);
    endfunction
  endclass

  // LOGICAL TILE STORE
  // Versions are kept in the order the ports took the writes. A version that is
  // not known (after a core reset) matches any read.
  typedef struct {
    tile_t pixels;
    bit    cleared;
    bit    known;
  } version_t;

  class tile_store;
    config_t    cfg;
    l2_memory   baseline;
    version_t   history [logic [23:0]][$];
    int         floor_index [logic [23:0]];
    bit         since_flush [logic [23:0]];
    bit         written [logic [23:0]];

    function void start(l2_memory memory, config_t new_cfg);
      cfg = new_cfg;
      baseline = memory.copy();
      history.delete();
      floor_index.delete();
      since_flush.delete();
      written.delete();
    endfunction

    function void touch(logic [23:0] tile);
      version_t first;
      if (history.exists(tile))
        return;
      first.cleared = (baseline.code(cfg, tile) == 0);
      first.pixels  = baseline.tile_value(cfg, tile);
      first.known   = 1'b1;
      history[tile].push_back(first);
      floor_index[tile] = 0;
    endfunction

    function int latest_index(logic [23:0] tile);
      touch(tile);
      return history[tile].size() - 1;
    endfunction

    function version_t latest(logic [23:0] tile);
      touch(tile);
      return history[tile][history[tile].size() - 1];
    endfunction

    function tile_t resolve(version_t version);
      return version.cleared ? uniform_tile(cfg.clear_value) : version.pixels;
    endfunction

    function int add(logic [23:0] tile, version_t version);
      touch(tile);
      history[tile].push_back(version);
      since_flush[tile] = 1'b1;
      return history[tile].size() - 1;
    endfunction

    function int write(logic [23:0] tile, tile_t pixels);
      version_t version;
      version.pixels  = pixels;
      version.cleared = 1'b0;
      version.known   = 1'b1;
      written[tile] = 1'b1;
      return add(tile, version);
    endfunction

    function int write_masked(logic [23:0] tile, tile_t pixels, tile_mask_t mask);
      version_t base;
      version_t version;
      base = latest(tile);
      version.pixels  = merge(resolve(base), pixels, mask);
      version.cleared = 1'b0;
      version.known   = base.known;
      written[tile] = 1'b1;
      return add(tile, version);
    endfunction

    function int clear(logic [23:0] tile);
      version_t version;
      version.pixels  = uniform_tile(cfg.clear_value);
      version.cleared = 1'b1;
      version.known   = 1'b1;
      return add(tile, version);
    endfunction

    // Settles a tile written by two ports on the value read
    function void settle(logic [23:0] tile, tile_t pixels);
      version_t version;
      version.pixels  = pixels;
      version.cleared = 1'b0;
      version.known   = 1'b1;
      floor_index[tile] = add(tile, version);
    endfunction

    function void raise_floor(logic [23:0] tile, int index);
      touch(tile);
      if (index > floor_index[tile])
        floor_index[tile] = index;
    endfunction

    function void flushed();
      foreach (history[tile])
        floor_index[tile] = history[tile].size() - 1;
      since_flush.delete();
    endfunction

    // Size updates since the last FLUSH are lost
    function void core_reset();
      version_t unknown;
      unknown.pixels  = uniform_tile(32'd0);
      unknown.cleared = 1'b0;
      unknown.known   = 1'b0;
      foreach (since_flush[tile]) begin
        history[tile].push_back(unknown);
        floor_index[tile] = history[tile].size() - 1;
      end
      since_flush.delete();
    endfunction

    // Code after a FLUSH, or -1 when not known
    function int expected_code(logic [23:0] tile);
      version_t version;
      if (!history.exists(tile) || history[tile].size() == 1)
        return baseline.code(cfg, tile);
      version = latest(tile);
      if (!version.known)
        return -1;
      return version.cleared ? 0 : size_code(version.pixels);
    endfunction

    // Every code, every nibble of the size-table sectors in memory and the
    // sectors of every written tile are compared. Returns the mismatches.
    function int check_memory(l2_memory memory, string label);
      int mismatches;
      int checked;
      mismatches = 0;
      checked = 0;
      foreach (history[tile]) begin
        int code;
        int seen;
        code = expected_code(tile);
        if (code < 0)
          continue;
        seen = memory.code(cfg, tile);
        if (seen != code) begin
          mismatches++;
          if (mismatches <= 20)
            $display("BENCH FAIL %s: tile %06h has code %0d in memory, expected %0d", label, tile, seen, code);
        end
        if (code >= 1 && code <= 8 && history[tile].size() > 1) begin
          stream_t bits;
          bits = encode(latest(tile).pixels);
          for (int k = 0; k < code; k++)
            if (memory.read(tile_sector(cfg, tile, k)) !== stream_sector(bits, k)) begin
              mismatches++;
              if (mismatches <= 20)
                $display("BENCH FAIL %s: tile %06h sector %0d at %07h is %064h, expected %064h", label, tile, k,
                         tile_sector(cfg, tile, k), memory.read(tile_sector(cfg, tile, k)), stream_sector(bits, k));
            end
        end
        checked++;
      end
      foreach (memory.sectors[address])
        for (int s = 0; s < 4; s++)
          if (in_region(cfg, address, s))
            for (int nibble = 0; nibble < 64; nibble++) begin
              logic [23:0] tile;
              int code;
              int seen;
              tile = {22'(address - region_base(cfg, s)) * 22'd64 + 22'(nibble), 2'(s)};
              code = expected_code(tile);
              seen = int'(memory.sectors[address][4*nibble +: 4]);
              if (code >= 0 && code != seen) begin
                mismatches++;
                if (mismatches <= 20)
                  $display("BENCH FAIL %s: size table %07h nibble %0d (tile %06h) is %0d, expected %0d", label,
                           address, nibble, tile, seen, code);
              end
            end
      $display("%s: memory checked for %0d tiles, %0d mismatches", label, checked, mismatches);
      return mismatches;
    endfunction
  endclass

endpackage
