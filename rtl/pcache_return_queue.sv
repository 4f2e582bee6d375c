module pcache_return_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         return_reserve,
  output logic         return_room,
  input  logic         access_valid,
  input  logic         access_error,
  input  logic [34:0]  access_request,
  input  logic [383:0] read_data,
  output logic         ret_valid,
  output logic         ret_more,
  output logic [5:0]   ret_wave,
  output logic [23:0]  ret_prim,
  output logic [2:0]   ret_slot,
  output logic         ret_lock,
  output logic         ret_release,
  output logic         ret_error,
  output logic [383:0] ret_data,
  input  logic         ret_pop
);

  typedef struct packed {
    logic [5:0]  wave;
    logic [23:0] prim;
    logic [2:0]  slot;
    logic        lock;
    logic        release_flag;
  } request_t;

  typedef struct packed {
    logic [5:0]   wave;
    logic [23:0]  prim;
    logic [2:0]   slot;
    logic         lock;
    logic         release_flag;
    logic         error;
    logic [383:0] data;
  } line_t;

  localparam int PLACES = 4;

  logic        read_valid;
  logic        read_error;
  request_t    read_request;

  line_t                   incoming;
  line_t [PLACES-1:0]      place;
  logic  [PLACES-1:0]      place_valid;
  logic  [PLACES-1:0]      place_shift;
  logic  [PLACES-1:0]      place_select;
  logic  [PLACES-1:0]      place_load;
  logic  [2:0]             reserved;
  logic  [2:0]             reserved_next;
  logic                    pop;
  logic  [PLACES-1:0]      kept;

  // read stage, aligned with the sram output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_error <= access_error;
    read_request <= access_request;
  end

  // error lines carry zero data
  assign incoming.wave = read_request.wave;
  assign incoming.prim = read_request.prim;
  assign incoming.slot = read_request.slot;
  assign incoming.lock = read_request.lock;
  assign incoming.release_flag = read_request.release_flag;
  assign incoming.error = read_error;
  assign incoming.data = read_data & {384{~read_error}};

  // places shift towards the head, which drives the port
  assign pop = ret_pop & place_valid[0];
  assign kept = pop ? (place_valid >> 1) : place_valid;

  assign place_shift = {1'b0, {(PLACES - 1){pop}} & place_valid[PLACES-1:1]};
  assign place_load = {PLACES{read_valid}} & {kept[PLACES-2:0], 1'b1} & ~kept;

  // A place whose clock is enabled shifts exactly when the place above it is valid: places
  // fill from the head, so a valid place above means this one is valid and kept, and takes
  // no load. The data select therefore comes from the registered valid bits, and ret_pop
  // reaches only the four clock gate enables and the valid register, not the 1,260 data
  // multiplexers (the first routed bank missed setup by 31.6 ps on that fan-out at SS).
  assign place_select = {1'b0, place_valid[PLACES-1:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= '0;
    end else begin
      place_valid <= kept | place_load;
    end
  end

  // a line stands behind the head or enters in the next cycle, so the top can
  // grant the next cycle before that line shows on ret_valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_more <= 1'b0;
    end else begin
      ret_more <= kept[1] | place_load[1] | access_valid;
    end
  end

  for (genvar i = 0; i < PLACES; i++) begin : line
    logic  place_clk;
    line_t stored;

    pcache_clock_gate u_place_gate (
      .clk(clk),
      .enable(place_shift[i] | place_load[i]),
      .scan_en(scan_en),
      .gated_clk(place_clk)
    );

    if (i < PLACES - 1) begin : shifting
      always_ff @(posedge place_clk) begin
        stored <= place_select[i] ? place[i + 1] : incoming;
      end
    end else begin : last
      always_ff @(posedge place_clk) begin
        stored <= incoming;
      end
    end

    assign place[i] = stored;
  end

  // a place is reserved in the tag stage for every access
  assign reserved_next = reserved + 3'(return_reserve) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 3'd0;
      return_room <= 1'b1;
    end else begin
      reserved <= reserved_next;
      return_room <= reserved_next != 3'(PLACES);
    end
  end

  assign ret_valid = place_valid[0];
  assign ret_wave = place[0].wave;
  assign ret_prim = place[0].prim;
  assign ret_slot = place[0].slot;
  assign ret_lock = place[0].lock;
  assign ret_release = place[0].release_flag;
  assign ret_error = place[0].error;
  assign ret_data = place[0].data;

endmodule
