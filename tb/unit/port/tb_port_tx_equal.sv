`timescale 1ns / 1ps

module tb_port_tx_equal;
  import retx_pkg::*;
  import port_pkg::*;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              hold_up = 1'b0;
  logic              command_up = 1'b0;
  logic              command_valid = 1'b0;
  tx_command_t       command = '0;
  logic              event_ready = 1'b0;
  logic [TIME_W-1:0] now_us = '0;
  logic [63:0]       ram_data = '0;
  logic              hold_valid = 1'b0;
  hold_event_t       hold_event = '0;
  cap_grant_t        cap_grant = '0;

  always #4 clk = !clk;

  // outputs of both
  typedef struct packed {
    logic                          command_ready;
    logic                          event_valid;
    tx_event_t                     event_out;
    logic                          ram_read;
    logic [SLOT_W+SLOT_ADDR_W-1:0] ram_address;
    cap_request_t                  cap_request;
    logic [7:0]                    tx_byte;
    logic                          tx_enable;
  } seen_t;

  seen_t reference;
  seen_t current;

  port_tx_reference u_reference (
    .clk (clk), .rst_n (rst_n), .now_us (now_us),
    .command_up (command_up), .command_valid (command_valid), .command_ready (reference.command_ready),
    .command (command), .event_valid (reference.event_valid), .event_ready (event_ready),
    .event_out (reference.event_out), .ram_read (reference.ram_read), .ram_address (reference.ram_address),
    .ram_data (ram_data), .hold_up (hold_up), .hold_valid (hold_valid), .hold_event (hold_event),
    .cap_request (reference.cap_request), .cap_grant (cap_grant), .tx_byte (reference.tx_byte),
    .tx_enable (reference.tx_enable)
  );

  port_tx u_design (
    .clk (clk), .rst_n (rst_n), .now_us (now_us),
    .command_up (command_up), .command_valid (command_valid), .command_ready (current.command_ready),
    .command (command), .event_valid (current.event_valid), .event_ready (event_ready),
    .event_out (current.event_out), .ram_read (current.ram_read), .ram_address (current.ram_address),
    .ram_data (ram_data), .hold_up (hold_up), .hold_valid (hold_valid), .hold_event (hold_event),
    .cap_request (current.cap_request), .cap_grant (cap_grant), .tx_byte (current.tx_byte),
    .tx_enable (current.tx_enable)
  );

  int unsigned seed = 1;
  int          cycles = 500_000;
  int          cycle;
  int          errors;
  int          starts, cancels, refusals;

  function automatic int pick(input int range);
    return int'($urandom_range(range - 1, 0));
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
  end

  // The event word and the RAM address are compared only while they are
  // valid, because their registers load without a reset.
  always @(negedge clk)
    if (cycle > 2 && (reference.command_ready != current.command_ready ||
                      reference.event_valid != current.event_valid ||
                      (reference.event_valid && reference.event_out != current.event_out) ||
                      reference.ram_read != current.ram_read ||
                      (reference.ram_read && reference.ram_address != current.ram_address) ||
                      reference.cap_request != current.cap_request ||
                      reference.tx_byte != current.tx_byte || reference.tx_enable != current.tx_enable)) begin
      errors++;
      if (errors <= 5)
        $display("ERROR [equal] cycle %0d reference %h current %h", cycle, reference, current);
    end

  // random inputs
  // Grants mostly answer one of the port's own requests of 6 to 8 cycles
  // before, some with a wrong byte count, and a few name a frame never asked for.
  cap_request_t asked [8];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int i = 7; i > 0; i--)
      asked[i] <= asked[i - 1];
    asked[0] <= reference.cap_request;

    if (reference.event_valid && event_ready && reference.event_out.kind == TXE_START)
      starts++;
    if (reference.event_valid && event_ready && reference.event_out.kind == TXE_CANCELLED)
      cancels++;
    if (u_reference.granted && !u_reference.start)
      refusals++;

    // resets
    rst_n   <= cycle > 1 && pick(20_000) != 0;
    hold_up <= cycle > 1 && pick(3_000) != 0 && (hold_up || pick(8) == 0);
    if (pick(5_000) == 0)
      command_up <= 1'b0;
    else if (cycle == 3 || pick(10) == 0)
      command_up <= 1'b1;

    if (cycle % 5 == 0)
      now_us <= now_us + 1'b1;

    // commands
    if (!command_valid || reference.command_ready) begin
      command_valid            <= pick(6) == 0;
      command.cancel           <= pick(4) == 0;
      command.desc.slot        <= pick(40) == 0 ? SLOT_W'(3) : SLOT_W'(pick(SLOTS));
      command.desc.first       <= pick(2) == 0;
      command.desc.session     <= SESSION_W'(pick(4));
      command.desc.frame_len   <= pick(30) == 0 ? LEN_W'(pick(2048)) : LEN_W'(62 + pick(20));
      command.desc.earliest_us <= now_us + TIME_W'(pick(6)) - TIME_W'(2);
    end

    event_ready <= pick(4) != 0;
    ram_data    <= {$urandom, $urandom};

    // hold events
    hold_valid                 <= pick(12) == 0;
    hold_event.release_valid   <= pick(3) == 0;
    hold_event.release_session <= SESSION_W'(pick(4));
    hold_event.raise           <= pick(2) == 0;
    hold_event.fail            <= pick(4) == 0;
    hold_event.session         <= SESSION_W'(pick(4));

    // grants
    cap_grant <= '0;
    if (pick(3) == 0) begin
      cap_request_t request;
      request = asked[5 + pick(3)];
      if (request.first_valid && (!request.cont_valid || pick(2) == 0))
        cap_grant <= '{valid: 1'b1, first: 1'b1, slot: request.first_slot, bytes: request.first_bytes};
      else if (request.cont_valid)
        cap_grant <= '{valid: 1'b1, first: 1'b0, slot: request.cont_slot, bytes: request.cont_bytes};
    end else if (pick(200) == 0) begin
      cap_grant <= '{valid: 1'b1, first: pick(2) == 0, slot: SLOT_W'(pick(SLOTS)), bytes: LEN_W'(86 + pick(20))};
    end
    if (pick(50) == 0)
      cap_grant.bytes <= LEN_W'(pick(2048));

    if (cycle == cycles) begin
      $display("%s tb_port_tx_equal seed %0d, %0d cycles, %0d differing, %0d starts, %0d cancelled, %0d grants refused",
               errors == 0 ? "PASS" : "FAIL", seed, cycles, errors, starts, cancels, refusals);
      $finish;
    end
  end

endmodule
