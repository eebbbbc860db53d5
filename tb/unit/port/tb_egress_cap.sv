`timescale 1ns / 1ps

module tb_egress_cap;
  import retx_pkg::*;
  import port_pkg::*;

  localparam int WINDOW_CYCLES = 12_500;
  localparam int WINDOW_LIMIT  = 50_000 + 1_538;
  localparam int RUN_CYCLES    = 300_000;
  localparam int RATE_CYCLES   = 36_000;
  localparam int RESET_CYCLE   = 120_000;
  localparam int DIRECTED_CYCLE = 200_000;
  localparam int RESET_LEVEL   = -1_538;
  localparam int LEAD          = CAP_ROUND_TRIP + 1;

  string breaking;
  int    errors;

  logic clk_tx = 1'b0;
  logic rst_tx_n = 1'b0;

  always #4 clk_tx = !clk_tx;

  task automatic fail(input string check, input string message);
    $display("ERROR [%s] %0t %s", check, $time, message);
    errors++;
  endtask

  // cap and the links of every port
  cap_request_t [CLIENT_PORTS-1:0] port_request;
  cap_request_t [CLIENT_PORTS-1:0] cap_request;
  cap_grant_t   [CLIENT_PORTS-1:0] cap_grant;
  cap_grant_t   [CLIENT_PORTS-1:0] port_grant;
  logic         [CLIENT_PORTS-1:0] tx_enable;

  for (genvar p = 0; p < CLIENT_PORTS; p++) begin : g_link
    cap_link u_link (
      .clk_tx      (clk_tx),
      .rst_tx_n    (rst_tx_n),
      .request_in  (port_request[p]),
      .request_out (cap_request[p]),
      .grant_in    (cap_grant[p]),
      .grant_out   (port_grant[p])
    );
  end

  egress_cap u_cap (
    .clk_tx   (clk_tx),
    .rst_tx_n (rst_tx_n),
    .request  (cap_request),
    .grant    (cap_grant)
  );

  cap_check #(.UNIT(1'b1)) u_check (
    .clk_tx    (clk_tx),
    .rst_tx_n  (rst_tx_n),
    .offered   (u_cap.offered),
    .grant     (u_cap.grant),
    .tx_enable (tx_enable)
  );

  int cycle;
  int after_reset;
  int first_after_reset;
  bit directed;
  bit clearing;
  int fixed_bytes;

  always @(posedge clk_tx) begin
    cycle <= cycle + 1;
    if (after_reset >= 0)
      after_reset <= after_reset + 1;
  end

  function automatic int frame_wire();
    int length;
    length = ($urandom % 4 == 0) ? 1514 : 62 + ($urandom % 1453);
    return length + 24;
  endfunction

  // Port models. Each one runs a port's cap timing cycle by cycle: a request
  // register tested LEAD cycles ahead of the MAC's idle cycle, a grant
  // register, a start in the cycle of the grant register, and a TX enable
  // from two cycles after the start for the frame's wire bytes less the gap.
  // A port starts exactly the frame that a grant names or drops the grant.
  // Frames come and go in the slots at random, also while a request for them
  // is on its way, and a port drops one grant in sixteen.
  int     started_total;
  longint total_bytes;
  int     starts_per_port[CLIENT_PORTS];
  int     drops_per_port[CLIENT_PORTS];
  int     refills;
  int     first_starts;
  int     start_cycle[$];
  int     start_bytes[$];

  for (genvar p = 0; p < CLIENT_PORTS; p++) begin : g_port
    bit         slot_valid[SLOTS];
    bit         slot_first[SLOTS];
    int         slot_bytes[SLOTS];
    int         slot_asked[SLOTS];
    int         slot_refill[SLOTS];
    cap_grant_t grant_register;
    cap_grant_t grant_late;
    int         free_at;
    int         enable_from;
    int         enable_to;
    bit         started_now;
    int         started_bytes;

    initial begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_valid[s]  = 1'b1;
        slot_first[s]  = s == 0 && p == 1;
        slot_bytes[s]  = frame_wire();
        slot_refill[s] = 0;
      end
      grant_register = '0;
      grant_late = '0;
      free_at = 0;
      enable_from = -1;
      enable_to = -2;
      port_request[p] = '0;
      tx_enable[p] = 1'b0;
    end

    always @(posedge clk_tx) begin
      cap_request_t next;
      bit           refuse;
      started_now = 1'b0;
      started_bytes = 0;
      if (!rst_tx_n) begin
        grant_register = '0;
        free_at = 0;
        enable_from = -1;
        enable_to = -2;
        port_request[p] <= '0;
        tx_enable[p] <= 1'b0;
      end else begin
        // start from the grant register of this cycle
        refuse = $urandom % 16 == 0 && !directed && breaking != "double";
        if (grant_register.valid) begin
          int s;
          s = int'(grant_register.slot);
          if (slot_valid[s] && slot_first[s] == grant_register.first &&
              slot_asked[s] == int'(grant_register.bytes) && free_at <= cycle && !refuse) begin
            started_now = 1'b1;
            started_bytes = slot_bytes[s];
            free_at = cycle + slot_bytes[s];
            enable_from = cycle + 2;
            enable_to = cycle + 2 + slot_bytes[s] - 13;
            slot_valid[s] = 1'b0;
            slot_refill[s] = cycle + ($urandom % 2 == 0 ? 0 : $urandom % 3000);
            if (slot_first[s])
              first_starts++;
            started_total++;
            starts_per_port[p]++;
            total_bytes += slot_bytes[s];
            start_cycle.push_back(cycle);
            start_bytes.push_back(slot_bytes[s]);
            if (after_reset >= 0 && first_after_reset < 0)
              first_after_reset = after_reset;
          end else begin
            drops_per_port[p]++;
          end
        end
        // the latency break gives port 5 one grant stage more than the others
        grant_register = breaking == "latency" && p == 4 ? grant_late : port_grant[p];
        grant_late = port_grant[p];

        // slots refill, and now and then a frame is replaced while it is asked for
        for (int s = 0; s < SLOTS; s++) begin
          if (clearing)
            slot_valid[s] = 1'b0;
          if (fixed_bytes != 0 && !slot_valid[s]) begin
            slot_valid[s] = 1'b1;
            slot_first[s] = 1'b0;
            slot_bytes[s] = fixed_bytes;
          end else if (!directed && !slot_valid[s] && cycle >= slot_refill[s]) begin
            slot_valid[s] = 1'b1;
            slot_first[s] = $urandom % 40 == 0;
            slot_bytes[s] = frame_wire();
          end else if (!directed && slot_valid[s] && $urandom % 4000 == 0) begin
            slot_bytes[s] = frame_wire();
            refills++;
          end
        end

        // the request register
        next = '0;
        if (free_at <= cycle + LEAD && !started_now) begin
          for (int s = SLOTS - 1; s >= 0; s--)
            if (slot_valid[s]) begin
              if (slot_first[s]) begin
                next.first_valid = 1'b1;
                next.first_slot  = SLOT_W'(s);
                next.first_bytes = LEN_W'(slot_bytes[s]);
              end else begin
                next.cont_valid = 1'b1;
                next.cont_slot  = SLOT_W'(s);
                next.cont_bytes = LEN_W'(slot_bytes[s]);
              end
            end
          // the understate break asks for 600 bytes less than a long continuation holds
          if (breaking == "understate" && next.cont_valid && next.cont_bytes > 700)
            next.cont_bytes = next.cont_bytes - 11'd600;
        end
        for (int s = 0; s < SLOTS; s++)
          slot_asked[s] = breaking == "understate" && !slot_first[s] && slot_bytes[s] > 700
                          ? slot_bytes[s] - 600 : slot_bytes[s];
        port_request[p] <= next;

        tx_enable[p] <= cycle + 1 >= enable_from && cycle + 1 <= enable_to;
      end
    end
  end

  // the double break starts frames on port 5 in the cycles of three starts on port 1
  int rogue_count;

  always @(posedge clk_tx)
    if (breaking == "double" && rogue_count < 3 && cycle >= 100_000 && rst_tx_n &&
        port_grant[0].valid && g_port[4].free_at <= cycle + 1) begin
      rogue_count++;
      g_port[4].free_at = cycle + 1 + 1538;
      g_port[4].enable_from = cycle + 3;
      g_port[4].enable_to = cycle + 3 + 1538 - 13;
      start_cycle.push_back(cycle + 1);
      start_bytes.push_back(1538);
    end

  // The level as the specification defines it: 4 bytes of refill in every
  // cycle up to the ceiling of 3, none held back in the decision cycle and the
  // one after, and a grant's charge applied two cycles after its decision. A
  // decision needs a level of at least 0, and the cap must decide in every
  // cycle in which the level allows it, a request waits at its input and no
  // decision was made in the 8 cycles before.
  int model_level;
  int model_before;
  bit model_charging;
  int model_charge;
  bit asked_before;
  int since_grant;
  int waits;

  always @(posedge clk_tx)
    if (!rst_tx_n) begin
      model_level = RESET_LEVEL;
      model_before = RESET_LEVEL;
      model_charging = 1'b0;
      model_charge = 0;
      asked_before = 1'b0;
      since_grant = 1000;
    end else begin
      int  charge;
      bit  asked;
      int  next;
      charge = 0;
      asked = 1'b0;
      for (int p = 0; p < CLIENT_PORTS; p++) begin
        cap_grant_t   one;
        cap_request_t request_one;
        one = u_cap.grant[p];
        request_one = u_cap.offered[p];
        if (one.valid)
          charge = int'(one.bytes);
        asked |= request_one.first_valid || request_one.cont_valid;
      end
      // this cycle's grant was decided in the cycle before
      if (charge != 0 && model_before < 0)
        fail("level", $sformatf("grant at a level of %0d", model_before));
      if (charge == 0 && asked_before && model_before >= 0 && since_grant >= CAP_ROUND_TRIP + 1) begin
        fail("level", $sformatf("no grant at a level of %0d", model_before));
        waits++;
      end
      since_grant = charge != 0 ? 0 : since_grant + 1;
      // the refill of the decision cycle is not held at the ceiling
      if (charge != 0)
        model_level = model_before + 4;
      if (model_charging)
        next = model_level + 4 - model_charge;
      else if (charge != 0)
        next = model_level + 4;
      else
        next = model_level + 4 > 3 ? 3 : model_level + 4;
      model_charging = charge != 0;
      model_charge = charge;
      model_before = model_level;
      model_level = next;
      asked_before = asked;
    end

  // sliding 100 us window over the starts that the port models made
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
    $display("worst 100 us window %0d wire bytes at the ports, limit %0d", worst, WINDOW_LIMIT);
    if (worst > WINDOW_LIMIT)
      fail("window", $sformatf("%0d wire bytes in a 100 us window", worst));
  endtask

  // A continuation is asked for on port 2, and a first frame fills another
  // of its slots while the request is on its way. The grant names the
  // continuation, which starts, and the first frame follows on a grant of
  // its own.
  task automatic refill_in_round_trip();
    int asked_at;
    int cont_seen;
    int first_seen;
    directed = 1'b1;
    repeat (3000) @(posedge clk_tx);
    clearing = 1'b1;
    @(posedge clk_tx);
    #2;
    clearing = 1'b0;
    repeat (3000) @(posedge clk_tx);
    g_port[1].slot_first[2] = 1'b0;
    g_port[1].slot_bytes[2] = 168;
    g_port[1].slot_valid[2] = 1'b1;
    wait (port_request[1].cont_valid);
    asked_at = cycle;
    @(posedge clk_tx);
    #2;
    g_port[1].slot_first[0] = 1'b1;
    g_port[1].slot_bytes[0] = 1538;
    g_port[1].slot_valid[0] = 1'b1;
    cont_seen = 0;
    first_seen = 0;
    repeat (2000) begin
      @(posedge clk_tx);
      #2;
      if (g_port[1].started_now && cont_seen == 0 && first_seen == 0) begin
        if (g_port[1].started_bytes != 168)
          fail("echo", $sformatf("port 2 started %0d wire bytes on the continuation's grant",
                                 g_port[1].started_bytes));
        cont_seen = cycle;
      end else if (g_port[1].started_now && first_seen == 0) begin
        first_seen = cycle;
      end
    end
    $display("refill in the round trip: continuation asked at %0d, started at %0d, first frame at %0d",
             asked_at, cont_seen, first_seen);
    if (cont_seen == 0 || first_seen == 0)
      fail("echo", "the continuation and the first frame did not both start");
    directed = 1'b0;
  endtask

  // Every port keeps all three slots full of continuations of one size, and
  // the cap must pass 4 Gb/s, 4 bytes per cycle, measured from the first
  // start after a settling time to the last start of the run.
  task automatic sustained_rate(input int bytes);
    int     from;
    int     first_at;
    int     last_at;
    longint sum;
    real    rate;
    directed = 1'b1;
    clearing = 1'b1;
    @(posedge clk_tx);
    #2;
    clearing = 1'b0;
    fixed_bytes = bytes;
    from = cycle + 4000;
    repeat (RATE_CYCLES) @(posedge clk_tx);
    fixed_bytes = 0;
    clearing = 1'b1;
    @(posedge clk_tx);
    #2;
    clearing = 1'b0;
    first_at = -1;
    last_at = -1;
    sum = 0;
    foreach (start_cycle[i])
      if (start_cycle[i] >= from) begin
        if (first_at < 0)
          first_at = start_cycle[i];
        else
          sum += start_bytes[i - 1];
        last_at = start_cycle[i];
      end
    rate = last_at > first_at ? real'(sum) / (last_at - first_at) : 0.0;
    $display("sustained rate with %0d-byte frames %0.4f Gb/s over %0d cycles", bytes, rate,
             last_at - first_at);
    if (rate < 3.999)
      fail("rate", $sformatf("%0.4f Gb/s with %0d-byte frames", rate, bytes));
    directed = 1'b0;
  endtask

  initial begin
    errors = 0;
    fixed_bytes = 0;
    if (!$value$plusargs("break=%s", breaking))
      breaking = "none";
    cycle = 0;
    total_bytes = 0;
    started_total = 0;
    first_starts = 0;
    refills = 0;
    after_reset = -1;
    first_after_reset = -1;
    directed = 1'b0;
    clearing = 1'b0;
    rogue_count = 0;
    waits = 0;
    for (int p = 0; p < CLIENT_PORTS; p++) begin
      starts_per_port[p] = 0;
      drops_per_port[p] = 0;
    end
    #20;
    @(negedge clk_tx);
    rst_tx_n = 1'b1;

    // a tx reset just after a grant, with every port asking
    wait (cycle >= RESET_CYCLE && u_cap.grant != '0);
    @(negedge clk_tx);
    @(negedge clk_tx);
    rst_tx_n = 1'b0;
    repeat (3) @(negedge clk_tx);
    after_reset = 0;
    rst_tx_n = 1'b1;

    wait (cycle == DIRECTED_CYCLE);
    refill_in_round_trip();
    sustained_rate(86);
    sustained_rate(1538);

    wait (cycle == RUN_CYCLES);
    check_windows();
    $display("first start %0d cycles after the reset", first_after_reset);
    if (first_after_reset < -RESET_LEVEL / 4)
      fail("reset", $sformatf("a frame started %0d cycles after the reset", first_after_reset));
    $display("starts per port %0d %0d %0d %0d %0d, first frames %0d, grants dropped %0d %0d %0d %0d %0d, %0d frames replaced while asked for, %0.3f bytes per cycle, %0d missed decisions",
             starts_per_port[0], starts_per_port[1], starts_per_port[2], starts_per_port[3],
             starts_per_port[4], first_starts, drops_per_port[0], drops_per_port[1], drops_per_port[2],
             drops_per_port[3], drops_per_port[4], refills, real'(total_bytes) / RUN_CYCLES, waits);
    if (errors + u_check.errors == 0)
      $display("PASS tb_egress_cap");
    else
      $display("FAIL tb_egress_cap %0d errors", errors + u_check.errors);
    $finish;
  end

endmodule
