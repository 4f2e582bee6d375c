module pcache #(
  parameter int NUM_BANKS = 8,
  localparam int BANK_CHAINS = 9,
  localparam int TOP_CHAINS = 9,
  localparam int SCAN_CHAINS = NUM_BANKS * BANK_CHAINS + TOP_CHAINS
) (
  input  logic                   core_clk,
  input  logic                   reg_clk,
  input  logic                   core_rst_n,
  input  logic                   reg_rst_n,

  input  logic                   reg_ring_in_valid,
  input  logic                   reg_ring_in_write,
  input  logic [3:0]             reg_ring_in_hop,
  input  logic [3:0]             reg_ring_in_addr,
  input  logic [31:0]            reg_ring_in_data,
  output logic                   reg_ring_in_ready,
  output logic                   reg_ring_out_valid,
  output logic                   reg_ring_out_write,
  output logic [3:0]             reg_ring_out_hop,
  output logic [3:0]             reg_ring_out_addr,
  output logic [31:0]            reg_ring_out_data,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   req0_valid,
  input  logic [5:0]             req0_wave,
  input  logic [23:0]            req0_prim,
  input  logic [2:0]             req0_slot,
  input  logic                   req0_lock,
  input  logic                   req0_release,
  output logic                   req0_ready,
  input  logic                   req1_valid,
  input  logic [5:0]             req1_wave,
  input  logic [23:0]            req1_prim,
  input  logic [2:0]             req1_slot,
  input  logic                   req1_lock,
  input  logic                   req1_release,
  output logic                   req1_ready,

  output logic                   ret0_valid,
  output logic [5:0]             ret0_wave,
  output logic [23:0]            ret0_prim,
  output logic [2:0]             ret0_slot,
  output logic                   ret0_lock,
  output logic                   ret0_release,
  output logic                   ret0_error,
  output logic [383:0]           ret0_data,
  output logic                   ret1_valid,
  output logic [5:0]             ret1_wave,
  output logic [23:0]            ret1_prim,
  output logic [2:0]             ret1_slot,
  output logic                   ret1_lock,
  output logic                   ret1_release,
  output logic                   ret1_error,
  output logic [383:0]           ret1_data,

  output logic                   prim_req_valid,
  output logic [23:0]            prim_req_id,
  output logic [7:0]             prim_req_tag,
  input  logic                   prim_req_ready,
  input  logic                   prim_rsp_valid,
  input  logic [7:0]             prim_rsp_tag,
  input  logic [127:0]           prim_rsp_data,
  output logic                   prim_rsp_ready
);

  localparam int LINE_WIDTH = 420;

  logic core_rst_stage1_n;
  logic core_rst_local_n;
  logic reg_rst_stage1_n;
  logic reg_rst_local_n;

  logic [1:0]       head_valid;
  logic [1:0][7:0]  head_bank;
  logic [1:0][2:0]  head_set;
  logic [1:0][5:0]  head_wave;
  logic [1:0][23:0] head_prim;
  logic [1:0][2:0]  head_slot;
  logic [1:0]       head_lock;
  logic [1:0]       head_release;
  logic [1:0]       head_pop;

  logic [NUM_BANKS-1:0]       bank_req_valid;
  logic [NUM_BANKS-1:0][5:0]  bank_req_wave;
  logic [NUM_BANKS-1:0][23:0] bank_req_prim;
  logic [NUM_BANKS-1:0][2:0]  bank_req_set;
  logic [NUM_BANKS-1:0][2:0]  bank_req_slot;
  logic [NUM_BANKS-1:0]       bank_req_lock;
  logic [NUM_BANKS-1:0]       bank_req_release;
  logic [NUM_BANKS-1:0]       bank_req_credit;

  logic [NUM_BANKS-1:0]                 bank_ret_valid;
  logic [NUM_BANKS-1:0]                 bank_ret_more;
  logic [NUM_BANKS-1:0][LINE_WIDTH-1:0] bank_ret_line;
  logic [NUM_BANKS-1:0]                 bank_ret_pop;
  logic [1:0]                           port_valid;
  logic [1:0][LINE_WIDTH-1:0]           port_line;

  logic [NUM_BANKS-1:0]       bank_fill_req_valid;
  logic [NUM_BANKS-1:0][23:0] bank_fill_req_id;
  logic [NUM_BANKS-1:0][4:0]  bank_fill_req_entry;
  logic [NUM_BANKS-1:0]       bank_fill_req_ready;

  logic [NUM_BANKS-1:0] fill_valid;
  logic [4:0]           west_fill_entry;
  logic [127:0]         west_fill_data;
  logic [4:0]           east_fill_entry;
  logic [127:0]         east_fill_data;

  logic [NUM_BANKS:0]        ring_valid;
  logic [NUM_BANKS:0]        ring_write;
  logic [NUM_BANKS:0][3:0]   ring_hop;
  logic [NUM_BANKS:0][3:0]   ring_addr;
  logic [NUM_BANKS:0][31:0]  ring_data;
  logic                      ring_entry_ready;
  logic                      ring_exit_valid;
  logic                      ring_exit_write;
  logic [3:0]                ring_exit_hop;
  logic [3:0]                ring_exit_addr;
  logic [31:0]               ring_exit_data;

  logic [1:0]      request_increment;
  logic [1:0]      fetch_increment;
  logic [2:0][1:0] count_increment;

  // resets
  pcache_reset_pipeline u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .stage1_n(core_rst_stage1_n),
    .stage2_n(core_rst_local_n)
  );

  pcache_reset_pipeline u_reg_reset (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .stage1_n(reg_rst_stage1_n),
    .stage2_n(reg_rst_local_n)
  );

  // request ports
  pcache_request_port u_request_0 (
    .clk(core_clk),
    .rst_n(core_rst_local_n),
    .rst_early_n(core_rst_stage1_n),
    .valid(req0_valid),
    .wave(req0_wave),
    .prim(req0_prim),
    .slot(req0_slot),
    .lock(req0_lock),
    .release_flag(req0_release),
    .ready(req0_ready),
    .head_valid(head_valid[0]),
    .head_bank(head_bank[0]),
    .head_set(head_set[0]),
    .head_wave(head_wave[0]),
    .head_prim(head_prim[0]),
    .head_slot(head_slot[0]),
    .head_lock(head_lock[0]),
    .head_release(head_release[0]),
    .head_pop(head_pop[0])
  );

  pcache_request_port u_request_1 (
    .clk(core_clk),
    .rst_n(core_rst_local_n),
    .rst_early_n(core_rst_stage1_n),
    .valid(req1_valid),
    .wave(req1_wave),
    .prim(req1_prim),
    .slot(req1_slot),
    .lock(req1_lock),
    .release_flag(req1_release),
    .ready(req1_ready),
    .head_valid(head_valid[1]),
    .head_bank(head_bank[1]),
    .head_set(head_set[1]),
    .head_wave(head_wave[1]),
    .head_prim(head_prim[1]),
    .head_slot(head_slot[1]),
    .head_lock(head_lock[1]),
    .head_release(head_release[1]),
    .head_pop(head_pop[1])
  );

  pcache_distributor u_distributor (
    .clk(core_clk),
    .rst_n(core_rst_local_n),
    .head_valid(head_valid),
    .head_bank(head_bank),
    .head_set(head_set),
    .head_wave(head_wave),
    .head_prim(head_prim),
    .head_slot(head_slot),
    .head_lock(head_lock),
    .head_release(head_release),
    .head_pop(head_pop),
    .bank_credit(bank_req_credit),
    .bank_valid(bank_req_valid),
    .bank_wave(bank_req_wave),
    .bank_prim(bank_req_prim),
    .bank_set(bank_req_set),
    .bank_slot(bank_req_slot),
    .bank_lock(bank_req_lock),
    .bank_release(bank_req_release)
  );

  // return network
  pcache_return_network #(
    .WIDTH(LINE_WIDTH)
  ) u_return_network (
    .clk(core_clk),
    .rst_n(core_rst_local_n),
    .rst_early_n(core_rst_stage1_n),
    .scan_en(scan_en),
    .bank_valid(bank_ret_valid),
    .bank_more(bank_ret_more),
    .bank_line(bank_ret_line),
    .bank_pop(bank_ret_pop),
    .port_valid(port_valid),
    .port_line(port_line)
  );

  assign ret0_valid = port_valid[0];
  assign {ret0_error, ret0_release, ret0_lock, ret0_slot, ret0_prim, ret0_wave, ret0_data} = port_line[0];
  assign ret1_valid = port_valid[1];
  assign {ret1_error, ret1_release, ret1_lock, ret1_slot, ret1_prim, ret1_wave, ret1_data} = port_line[1];

  // fetches
  pcache_miss_arbiter u_miss_arbiter (
    .clk(core_clk),
    .rst_n(core_rst_local_n),
    .rst_early_n(core_rst_stage1_n),
    .fill_valid(bank_fill_req_valid),
    .fill_id(bank_fill_req_id),
    .fill_entry(bank_fill_req_entry),
    .fill_ready(bank_fill_req_ready),
    .prim_req_valid(prim_req_valid),
    .prim_req_id(prim_req_id),
    .prim_req_tag(prim_req_tag),
    .prim_req_ready(prim_req_ready)
  );

  pcache_fill_broadcast u_fill_broadcast (
    .clk(core_clk),
    .rst_n(core_rst_local_n),
    .rst_early_n(core_rst_stage1_n),
    .scan_en(scan_en),
    .prim_rsp_valid(prim_rsp_valid),
    .prim_rsp_tag(prim_rsp_tag),
    .prim_rsp_data(prim_rsp_data),
    .prim_rsp_ready(prim_rsp_ready),
    .fill_valid(fill_valid),
    .west_entry(west_fill_entry),
    .west_data(west_fill_data),
    .east_entry(east_fill_entry),
    .east_data(east_fill_data)
  );

  // banks
  // the ring runs through the top row west to east, then the bottom row
  // east to west, which puts bank b at ring position b or 11 - b
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    localparam int POSITION = (b < 4) ? b : 11 - b;
    localparam bit WEST_HALF = (b % 4) < 2;

    pcache_bank u_bank (
      .core_clk(core_clk),
      .reg_clk(reg_clk),
      .core_rst_sync_n(core_rst_stage1_n),
      .reg_rst_sync_n(reg_rst_stage1_n),
      .scan_en(scan_en),
      .scan_in(scan_in[b * BANK_CHAINS +: BANK_CHAINS]),
      .scan_out(scan_out[b * BANK_CHAINS +: BANK_CHAINS]),
      .req_valid(bank_req_valid[b]),
      .req_wave(bank_req_wave[b]),
      .req_prim(bank_req_prim[b]),
      .req_set(bank_req_set[b]),
      .req_slot(bank_req_slot[b]),
      .req_lock(bank_req_lock[b]),
      .req_release(bank_req_release[b]),
      .req_credit(bank_req_credit[b]),
      .ret_valid(bank_ret_valid[b]),
      .ret_more(bank_ret_more[b]),
      .ret_wave(bank_ret_line[b][389:384]),
      .ret_prim(bank_ret_line[b][413:390]),
      .ret_slot(bank_ret_line[b][416:414]),
      .ret_lock(bank_ret_line[b][417]),
      .ret_release(bank_ret_line[b][418]),
      .ret_error(bank_ret_line[b][419]),
      .ret_data(bank_ret_line[b][383:0]),
      .ret_pop(bank_ret_pop[b]),
      .fill_req_valid(bank_fill_req_valid[b]),
      .fill_req_id(bank_fill_req_id[b]),
      .fill_req_entry(bank_fill_req_entry[b]),
      .fill_req_ready(bank_fill_req_ready[b]),
      .fill_rsp_valid(fill_valid[b]),
      .fill_rsp_entry(WEST_HALF ? west_fill_entry : east_fill_entry),
      .fill_rsp_data(WEST_HALF ? west_fill_data : east_fill_data),
      .reg_ring_in_valid(ring_valid[POSITION]),
      .reg_ring_in_write(ring_write[POSITION]),
      .reg_ring_in_hop(ring_hop[POSITION]),
      .reg_ring_in_addr(ring_addr[POSITION]),
      .reg_ring_in_data(ring_data[POSITION]),
      .reg_ring_out_valid(ring_valid[POSITION + 1]),
      .reg_ring_out_write(ring_write[POSITION + 1]),
      .reg_ring_out_hop(ring_hop[POSITION + 1]),
      .reg_ring_out_addr(ring_addr[POSITION + 1]),
      .reg_ring_out_data(ring_data[POSITION + 1])
    );
  end

  // the top's own chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

  // register ring
  always_ff @(posedge core_clk) begin
    if (!core_rst_local_n) begin
      request_increment <= 2'd0;
      fetch_increment <= 2'd0;
    end else begin
      request_increment <= 2'(req0_valid & req0_ready) + 2'(req1_valid & req1_ready);
      fetch_increment <= 2'(prim_req_valid & prim_req_ready);
    end
  end

  assign count_increment[0] = request_increment;
  assign count_increment[1] = 2'(ret0_valid) + 2'(ret1_valid);
  assign count_increment[2] = fetch_increment;

  pcache_ring_node #(
    .ID(32'h50430108),
    .COUNTERS(3),
    .INVALIDATE(1'b0)
  ) u_ring_node (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_local_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_local_n),
    .scan_en(scan_en),
    .ring_in_valid(reg_ring_in_valid),
    .ring_in_write(reg_ring_in_write),
    .ring_in_hop(reg_ring_in_hop),
    .ring_in_addr(reg_ring_in_addr),
    .ring_in_data(reg_ring_in_data),
    .ring_out_valid(ring_valid[0]),
    .ring_out_write(ring_write[0]),
    .ring_out_hop(ring_hop[0]),
    .ring_out_addr(ring_addr[0]),
    .ring_out_data(ring_data[0]),
    .core_count_enable(),
    .core_increment(count_increment),
    .core_invalidate(),
    .core_invalidate_done(1'b0)
  );

  // ready and output valid are reset from the first reset stage to change
  // in the same cycle as the ring nodes enter and leave reset. The registers
  // are named apart from the ports, because a register that shares its name
  // with the port it drives loses its net's parasitics in the SPEF reader.
  always_ff @(posedge reg_clk) begin
    ring_entry_ready <= reg_rst_stage1_n;
    ring_exit_valid <= reg_rst_stage1_n & ring_valid[NUM_BANKS];
    ring_exit_write <= ring_write[NUM_BANKS];
    ring_exit_hop <= ring_hop[NUM_BANKS];
    ring_exit_addr <= ring_addr[NUM_BANKS];
    ring_exit_data <= ring_data[NUM_BANKS];
  end

  assign reg_ring_in_ready = ring_entry_ready;
  assign reg_ring_out_valid = ring_exit_valid;
  assign reg_ring_out_write = ring_exit_write;
  assign reg_ring_out_hop = ring_exit_hop;
  assign reg_ring_out_addr = ring_exit_addr;
  assign reg_ring_out_data = ring_exit_data;

endmodule
