module pcache_miss_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_early_n,
  input  logic [7:0]      fill_valid,
  input  logic [7:0][23:0] fill_id,
  input  logic [7:0][4:0] fill_entry,
  output logic [7:0]      fill_ready,
  output logic            prim_req_valid,
  output logic [23:0]     prim_req_id,
  output logic [7:0]      prim_req_tag,
  input  logic            prim_req_ready
);

  logic [7:0]  grant;
  logic [7:0]  last;
  logic [7:0]  previous;
  logic        hold;
  logic [7:0]  candidate;
  logic [7:0]  above;
  logic [7:0]  pick;
  logic        take;
  logic [23:0] take_id;
  logic [4:0]  take_entry;
  logic [7:0]  take_tag;
  logic        skid_valid;
  logic [23:0] skid_id;
  logic [7:0]  skid_tag;
  logic        output_free;

  function automatic logic [7:0] lowest(input logic [7:0] bits);
    return bits & (~bits + 8'd1);
  endfunction

  // round robin over the banks, granted one cycle ahead. a bank granted now
  // is skipped because its next request is not yet visible.
  assign previous = |grant ? grant : last;
  assign candidate = fill_valid & ~grant;
  assign above = candidate & ~(previous | (previous - 8'd1));
  assign pick = |above ? lowest(above) : lowest(candidate);

  // a grant that meets a full skid is kept until it is taken, so the
  // rotation moves only with the fetches that are sent
  assign hold = |(grant & fill_valid) & skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      last <= 8'h80;
    end else begin
      grant <= hold ? grant : pick;
      if (|grant) begin
        last <= grant;
      end
    end
  end

  // the skid register keeps prim_req_ready local to the output stage
  assign fill_ready = grant & {8{~skid_valid}};
  assign take = |(grant & fill_valid) & ~skid_valid;

  always_comb begin
    take_id = '0;
    for (int b = 0; b < 8; b++) begin
      take_id = take_id | (fill_id[b] & {24{grant[b]}});
    end
  end

  always_comb begin
    take_entry = '0;
    for (int b = 0; b < 8; b++) begin
      take_entry = take_entry | (fill_entry[b] & {5{grant[b]}});
    end
  end

  assign take_tag = {|(grant & 8'hf0), |(grant & 8'hcc), |(grant & 8'haa), take_entry};

  assign output_free = ~prim_req_valid | prim_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= output_free ? 1'b0 : (skid_valid | take);
    end
  end

  always_ff @(posedge clk) begin
    prim_req_valid <= rst_early_n & (output_free ? (skid_valid | take) : 1'b1);
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      prim_req_id <= skid_valid ? skid_id : take_id;
      prim_req_tag <= skid_valid ? skid_tag : take_tag;
    end
    // the skid loads whenever it is empty, so prim_req_ready reaches only the
    // output register's enables and the skid's valid flop
    if (~skid_valid) begin
      skid_id <= take_id;
      skid_tag <= take_tag;
    end
  end

endmodule
