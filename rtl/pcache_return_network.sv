module pcache_return_network #(
  parameter int WIDTH = 420
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_early_n,
  input  logic                  scan_en,
  input  logic [7:0]            bank_valid,
  input  logic [7:0]            bank_more,
  input  logic [7:0][WIDTH-1:0] bank_line,
  output logic [7:0]            bank_pop,
  output logic [1:0]            port_valid,
  output logic [1:0][WIDTH-1:0] port_line
);

  logic [7:0]           owner;
  logic [1:0][7:0]      lane_owner;
  logic [1:0][7:0]      grant;
  logic [1:0][7:0]      grant_next;
  logic [7:0]           ready;
  logic [1:0][7:0]      token;
  logic [1:0]           open;
  logic [7:0]           spare;
  logic [1:0][7:0]      free;

  function automatic logic [7:0] lowest(input logic [7:0] bits);
    return bits & (~bits + 8'd1);
  endfunction

  function automatic logic [7:0] highest(input logic [7:0] bits);
    logic [7:0] reversed;
    logic [7:0] pick;
    for (int i = 0; i < 8; i++) begin
      reversed[i] = bits[7 - i];
    end
    pick = lowest(reversed);
    for (int i = 0; i < 8; i++) begin
      reversed[i] = pick[7 - i];
    end
    return reversed;
  endfunction

  // slot owners
  // lane 0 is owned by one bank a cycle in turn, lane 1 by the bank four on,
  // so a waiting line is granted within four cycles however full the lanes are
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= 8'b1;
    end else begin
      owner <= {owner[6:0], owner[7]};
    end
  end

  assign lane_owner[0] = owner;
  assign lane_owner[1] = {owner[3:0], owner[7:4]};

  // head lines. a bank's head is full in the next cycle if its line is not
  // taken now or another line follows it, and only such banks are granted.
  assign bank_pop = (grant[0] | grant[1]) & bank_valid;
  assign ready = (bank_valid & ~bank_pop) | bank_more;

  // grants for the next cycle: owner, then any bank with a line
  assign token[0] = lane_owner[0] & ready;
  assign token[1] = lane_owner[1] & ready;
  assign open[0] = ~|token[0];
  assign open[1] = ~|token[1];

  assign spare = ready & ~(token[0] | token[1]);
  assign free[0] = lowest(spare) & {8{open[0]}};
  assign free[1] = highest(spare) & ~free[0] & {8{open[1]}};

  for (genvar k = 0; k < 2; k++) begin : lane
    assign grant_next[k] = token[k] | free[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant[k] <= '0;
      end else begin
        grant[k] <= grant_next[k];
      end
    end

    pcache_return_lane #(
      .WIDTH(WIDTH)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .rst_early_n(rst_early_n),
      .scan_en(scan_en),
      .west_grant({grant[k][5], grant[k][4], grant[k][1], grant[k][0]}),
      .west_valid({bank_valid[5], bank_valid[4], bank_valid[1], bank_valid[0]}),
      .west_line({bank_line[5], bank_line[4], bank_line[1], bank_line[0]}),
      .east_grant({grant[k][7], grant[k][6], grant[k][3], grant[k][2]}),
      .east_valid({bank_valid[7], bank_valid[6], bank_valid[3], bank_valid[2]}),
      .east_line({bank_line[7], bank_line[6], bank_line[3], bank_line[2]}),
      .port_valid(port_valid[k]),
      .port_line(port_line[k])
    );
  end

endmodule
