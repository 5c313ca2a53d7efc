// Request crossbar from the four port FIFOs to the four slices.
module dsa_request_xbar (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // PORT FIFO HEADS
  input  wire [3:0]    head_valid,
  input  wire [3:0]    head_first,
  input  wire [7:0]    head_op,
  input  wire [95:0]   head_tile,
  input  wire [1023:0] head_data,
  input  wire [127:0]  head_mask,
  output wire [3:0]    head_pop,

  // SLICE REQUEST BEATS
  output wire [3:0]    req_valid,
  input  wire [3:0]    req_ready,
  output wire [7:0]    req_op,
  output wire [87:0]   req_tile,
  output wire [7:0]    req_port,
  output wire [1023:0] req_data,
  output wire [127:0]  req_mask,

  output wire [3:0]    req_wake,         // a beat is held, or some port holds a request
  output wire          idle
);

  wire [3:0] fire;
  wire [7:0] grant_port;

  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : slice_lane
      reg          beat_valid;
      reg  [1:0]   last_port;
      reg  [2:0]   beats_left;   // rest of a write still to pass
      reg  [1:0]   lock_port;
      reg  [1:0]   beat_op;
      reg  [21:0]  beat_tile;
      reg  [1:0]   beat_port;
      wire [287:0] beat_word;

      // NEW REQUESTS FOR THIS SLICE
      wire [3:0] request;
      wire       pick_found;
      wire [1:0] pick_port;

      assign request[0] = head_valid[0] && head_first[0] && (head_tile[1:0] == slice);
      assign request[1] = head_valid[1] && head_first[1] && (head_tile[25:24] == slice);
      assign request[2] = head_valid[2] && head_first[2] && (head_tile[49:48] == slice);
      assign request[3] = head_valid[3] && head_first[3] && (head_tile[73:72] == slice);

      dsa_round_robin u_arbiter (
        .request (request),
        .last    (last_port),
        .found   (pick_found),
        .pick    (pick_port)
      );

      // GRANT
      wire       locked = (beats_left != 3'd0);
      wire [1:0] port   = locked ? lock_port : pick_port;
      wire       grant  = locked ? (head_valid[lock_port] && !head_first[lock_port]) : pick_found;
      wire       load   = !beat_valid || req_ready[slice];
      wire [1:0] op     = head_op[port*2 +: 2];
      wire       write  = (op == 2'd1) || (op == 2'd2);

      assign fire[slice]                = load && grant;
      assign grant_port[slice*2 +: 2]   = port;
      assign req_wake[slice]            = beat_valid || (|head_valid);
      assign req_valid[slice]           = beat_valid;

      always @(posedge clk) begin
        if (!rst_n) begin
          beat_valid       <= 1'b0;
          last_port        <= 2'd3;
          beats_left       <= 3'd0;
          lock_port        <= 2'd0;
        end else begin
          if (load)
            beat_valid       <= grant;
          if (fire[slice] && !locked) begin
            last_port <= pick_port;
            lock_port <= pick_port;
            if (write)
              beats_left <= 3'd7;
          end
          if (fire[slice] && locked)
            beats_left <= beats_left - 3'd1;
        end
      end

      // BEAT HEADER
      // Later beats of a write keep the op and tile of its first beat.
      always @(posedge clk) begin
        if (fire[slice] && !locked) begin
          beat_op   <= op;
          beat_tile <= head_tile[port*24+2 +: 22];
          beat_port <= port;
        end
      end

      // BEAT DATA
      wire [3:0]   port_select = 4'd1 << port;
      wire [287:0] chosen_word;

      dsa_onehot_mux #(.WIDTH(288), .COUNT(4)) u_beat_mux (
        .select (port_select),
        .in     ({head_mask[127:96], head_data[1023:768], head_mask[95:64], head_data[767:512],
                  head_mask[63:32], head_data[511:256], head_mask[31:0], head_data[255:0]}),
        .out    (chosen_word)
      );

      dsa_gated_register #(.WIDTH(288)) u_beat (
        .clk     (clk),
        .enable  (fire[slice] || !rst_n),
        .scan_en (scan_en),
        .in      (chosen_word),
        .out     (beat_word)
      );

      assign req_op[slice*2 +: 2]       = beat_op;
      assign req_tile[slice*22 +: 22]   = beat_tile;
      assign req_port[slice*2 +: 2]     = beat_port;
      assign req_mask[slice*32 +: 32]   = beat_word[287:256];
      assign req_data[slice*256 +: 256] = beat_word[255:0];
    end
  endgenerate

  // FIFO POPS
  // A head targets one slice, so at most one lane takes it.
  genvar port_index;
  generate
    for (port_index = 0; port_index < 4; port_index = port_index + 1) begin : pop_lane
      assign head_pop[port_index] = (fire[0] && grant_port[1:0] == port_index) ||
                                    (fire[1] && grant_port[3:2] == port_index) ||
                                    (fire[2] && grant_port[5:4] == port_index) ||
                                    (fire[3] && grant_port[7:6] == port_index);
    end
  endgenerate

  assign idle = (req_valid == 4'd0);

endmodule
