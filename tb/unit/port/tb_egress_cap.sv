`timescale 1ns / 1ps

module tb_egress_cap;
  import retx_pkg::*;

  localparam int WINDOW_CYCLES = 12_500;
  localparam int WINDOW_LIMIT  = 50_000 + 1_538;
  localparam int RUN_CYCLES    = 250_000;
  localparam int RESET_CYCLE   = 120_000;
  localparam int RESET_LEVEL   = -1_538;

  string breaking;
  int    errors;

  logic clk_tx = 1'b0;
  logic rst_tx_n = 1'b0;

  always #4 clk_tx = !clk_tx;

  logic [CLIENT_PORTS-1:0]            req_first;
  logic [CLIENT_PORTS-1:0]            req_cont;
  logic [CLIENT_PORTS-1:0][LEN_W-1:0] bytes_first;
  logic [CLIENT_PORTS-1:0][LEN_W-1:0] bytes_cont;
  logic [CLIENT_PORTS-1:0]            grant;
  logic                               grant_first;

  egress_cap u_cap (
    .clk_tx      (clk_tx),
    .rst_tx_n    (rst_tx_n),
    .req_first   (req_first),
    .req_cont    (req_cont),
    .bytes_first (bytes_first),
    .bytes_cont  (bytes_cont),
    .grant       (grant),
    .grant_first (grant_first)
  );

  task automatic fail(input string check, input string message);
    $display("ERROR [%s] %0t %s", check, $time, message);
    errors++;
  endtask

  // port models: a port starts in the cycle after its grant and is then busy
  // for the wire bytes of its frame, unless it refuses the grant
  int  busy[CLIENT_PORTS];
  int  first_len[CLIENT_PORTS];
  int  cont_len[CLIENT_PORTS];
  bit  has_first[CLIENT_PORTS];
  int  cycle;
  bit  rogue_done;
  int  start_cycle[$];
  int  start_bytes[$];
  int  starts_per_port[CLIENT_PORTS];
  int  firsts_started;
  int  refused;
  int  after_reset;
  int  first_after_reset;
  longint total_bytes;

  function automatic int frame_wire();
    int length;
    length = ($urandom % 4 == 0) ? 1514 : 62 + ($urandom % 1453);
    return length + 24;
  endfunction

  // Requests come from registered port state and change 3 ns after each
  // edge, as they would through a port's logic, so a grant that follows them
  // within the cycle is seen.
  int busy_seen[CLIENT_PORTS];
  int first_len_seen[CLIENT_PORTS];
  int cont_len_seen[CLIENT_PORTS];
  bit has_first_seen[CLIENT_PORTS];

  always @(posedge clk_tx) begin
    #3;
    for (int p = 0; p < CLIENT_PORTS; p++) begin
      busy_seen[p]      = busy[p];
      first_len_seen[p] = first_len[p];
      cont_len_seen[p]  = cont_len[p];
      has_first_seen[p] = has_first[p];
    end
  end

  always_comb
    for (int p = 0; p < CLIENT_PORTS; p++) begin
      req_first[p]   = busy_seen[p] == 0 && has_first_seen[p] && !(breaking == "class" && p == 2);
      req_cont[p]    = busy_seen[p] == 0;
      bytes_first[p] = LEN_W'(first_len_seen[p]);
      bytes_cont[p]  = LEN_W'((breaking == "class" && p == 2 && has_first_seen[p])
                              ? first_len_seen[p]
                              : cont_len_seen[p] - (breaking == "understate" ? 600 : 0));
    end

  // requests of the cycle before, as the grant answers them
  logic [CLIENT_PORTS-1:0]            last_first;
  logic [CLIENT_PORTS-1:0]            last_cont;
  logic [CLIENT_PORTS-1:0][LEN_W-1:0] last_bytes_first;
  logic [CLIENT_PORTS-1:0][LEN_W-1:0] last_bytes_cont;
  int                                 ideal;
  bit                                 granted_before;

  // The ideal level takes the charge in the cycle of the decision, one cycle
  // before the grant is seen, and a decision is due whenever the level allows
  // it and a port asks.
  bit was_up;

  always @(posedge clk_tx)
    was_up <= rst_tx_n;

  always @(posedge clk_tx)
    if (rst_tx_n && was_up) begin
      int  charge;
      bit  asked;
      charge = 0;
      asked = (last_first | last_cont) != '0;
      for (int p = 0; p < CLIENT_PORTS; p++)
        if (grant[p])
          charge = grant_first ? int'(last_bytes_first[p]) : int'(last_bytes_cont[p]);
      if (grant != '0 && ideal < 0)
        fail("level", $sformatf("grant at a level of %0d", ideal));
      if (grant == '0 && asked && ideal >= 0 && !granted_before)
        fail("level", $sformatf("no grant at a level of %0d", ideal));
      ideal = (ideal + 4 > 0 ? 0 : ideal + 4) - charge;
      granted_before = grant != '0;
    end

  always @(posedge clk_tx) begin
    last_first       <= req_first;
    last_cont        <= req_cont;
    last_bytes_first <= bytes_first;
    last_bytes_cont  <= bytes_cont;
  end

  // the grant is a register, it holds between clock edges
  logic [CLIENT_PORTS-1:0] grant_after_edge;

  always @(posedge clk_tx) begin
    #1;
    grant_after_edge = grant;
    #6;
    if (grant !== grant_after_edge)
      fail("registered", "grant changed between clock edges");
  end

  // requests change a little after each edge, as they would through a port's logic
  always @(posedge clk_tx)
    if (rst_tx_n) begin
      int started;
      bit first_waiting;
      started = 0;
      first_waiting = last_first != '0 ||
                      (breaking == "class" && last_cont[2] && has_first_seen[2]);

      if ($countones(grant) > 1)
        fail("one start", $sformatf("%0d grants in cycle %0d", $countones(grant), cycle));

      for (int p = 0; p < CLIENT_PORTS; p++) begin
        bit rogue;
        bit refuse;
        rogue = breaking == "double" && !rogue_done && cycle >= 100_000 && p == 4 &&
                |grant && !grant[4];
        if (rogue)
          rogue_done = 1'b1;
        if (grant[p] && !(grant_first ? last_first[p] : last_cont[p]))
          fail("grant", $sformatf("port %0d granted without a request", p));
        refuse = $urandom % 16 == 0;
        if ((grant[p] && !refuse) || rogue) begin
          int wire_count;
          bit is_first;
          is_first = has_first[p] && (grant_first || (breaking == "class" && p == 2));
          wire_count = is_first ? first_len[p] : cont_len[p];
          if (!is_first && first_waiting)
            fail("priority", $sformatf("continuation on port %0d while a first frame waited", p));
          started++;
          starts_per_port[p]++;
          total_bytes += wire_count;
          start_cycle.push_back(cycle);
          start_bytes.push_back(wire_count);
          if (after_reset >= 0 && first_after_reset < 0)
            first_after_reset = after_reset;
          busy[p] <= wire_count - 1;
          if (is_first) begin
            firsts_started++;
            has_first[p] <= 1'b0;
            first_len[p] <= frame_wire();
          end else begin
            cont_len[p] <= frame_wire();
          end
        end else begin
          if (grant[p])
            refused++;
          if (busy[p] != 0)
            busy[p] <= busy[p] - 1;
          if (!has_first[p] && $urandom % 20000 == 0)
            has_first[p] <= 1'b1;
        end
      end
      if (started > 1)
        fail("one start", $sformatf("%0d starts in cycle %0d", started, cycle));
    end

  always @(posedge clk_tx) begin
    cycle <= cycle + 1;
    if (after_reset >= 0)
      after_reset <= after_reset + 1;
  end

  // sliding 100 us window over start times, across the reset as well
  task automatic check_windows();
    int  head;
    longint sum;
    longint worst;
    head  = 0;
    sum   = 0;
    worst = 0;
    for (int tail = 0; tail < start_cycle.size(); tail++) begin
      sum += start_bytes[tail];
      while (start_cycle[tail] - start_cycle[head] >= WINDOW_CYCLES) begin
        sum -= start_bytes[head];
        head++;
      end
      if (sum > worst)
        worst = sum;
    end
    $display("worst 100 us window %0d wire bytes, limit %0d", worst, WINDOW_LIMIT);
    if (worst > WINDOW_LIMIT)
      fail("window", $sformatf("%0d wire bytes in a 100 us window", worst));
  endtask

  initial begin
    errors = 0;
    if (!$value$plusargs("break=%s", breaking))
      breaking = "none";
    cycle = 0;
    total_bytes = 0;
    firsts_started = 0;
    refused = 0;
    after_reset = -1;
    first_after_reset = -1;
    ideal = RESET_LEVEL;
    granted_before = 1'b0;
    for (int p = 0; p < CLIENT_PORTS; p++) begin
      busy[p]      = 0;
      first_len[p] = frame_wire();
      cont_len[p]  = frame_wire();
      has_first[p] = p == 1;
      starts_per_port[p] = 0;
    end
    #20;
    @(negedge clk_tx);
    rst_tx_n = 1'b1;

    // a tx reset just after a grant, with every port asking
    wait (cycle >= RESET_CYCLE && grant != '0);
    @(negedge clk_tx);
    @(negedge clk_tx);
    rst_tx_n = 1'b0;
    for (int p = 0; p < CLIENT_PORTS; p++)
      busy[p] = 0;
    repeat (3) @(negedge clk_tx);
    ideal = RESET_LEVEL;
    granted_before = 1'b0;
    after_reset = 0;
    rst_tx_n = 1'b1;

    wait (cycle == RUN_CYCLES);
    check_windows();
    $display("first start %0d cycles after the reset", first_after_reset);
    if (first_after_reset < -RESET_LEVEL / 4)
      fail("reset", $sformatf("a frame started %0d cycles after the reset", first_after_reset));
    $display("starts per port %0d %0d %0d %0d %0d, first frames %0d, %0d grants refused, %0.3f bytes per cycle",
             starts_per_port[0], starts_per_port[1], starts_per_port[2], starts_per_port[3],
             starts_per_port[4], firsts_started, refused, real'(total_bytes) / RUN_CYCLES);
    if (errors == 0)
      $display("PASS tb_egress_cap");
    else
      $display("FAIL tb_egress_cap %0d errors", errors);
    $finish;
  end

endmodule
