module timing_wheel
  import retx_pkg::*;
  import session_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [TIME_W-1:0]    now_us,

  input  logic                 init_write,
  input  logic [SESSION_W-1:0] init_index,

  input  logic                 insert_valid,
  input  logic [SESSION_W-1:0] insert_session,
  input  logic [TIME_W-1:0]    insert_time,
  output logic                 insert_room,

  output logic                 pop_valid,
  output logic [SESSION_W-1:0] pop_session,
  input  logic                 pop_ready
);

  localparam int INSERT_DEPTH = 16;
  localparam int POP_DEPTH    = 8;

  // up to this many insertions can still arrive after insert_room was seen high
  localparam int IN_FLIGHT = 14;

  // insertion queue
  logic [SESSION_W-1:0] insert_sessions [INSERT_DEPTH];
  logic [TIME_W-1:0]    insert_times    [INSERT_DEPTH];
  logic [3:0]           insert_head;
  logic [3:0]           insert_tail;
  logic [4:0]           insert_count;
  logic                 insert_take;

  always_ff @(posedge clk)
    if (insert_valid) begin
      insert_sessions[insert_tail] <= insert_session;
      insert_times[insert_tail]    <= insert_time;
    end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_head  <= '0;
      insert_tail  <= '0;
      insert_count <= '0;
    end else begin
      if (insert_valid)
        insert_tail <= insert_tail + 1'b1;
      if (insert_take)
        insert_head <= insert_head + 1'b1;
      insert_count <= insert_count + 5'(insert_valid) - 5'(insert_take);
    end
  end

  assign insert_room = int'(insert_count) + IN_FLIGHT <= INSERT_DEPTH;

  // pop queue
  logic [SESSION_W-1:0] pop_sessions [POP_DEPTH];
  logic [2:0]           pop_head;
  logic [2:0]           pop_tail;
  logic [3:0]           pop_count;
  logic                 pop_push;
  logic [SESSION_W-1:0] pop_push_session;

  always_ff @(posedge clk)
    if (pop_push)
      pop_sessions[pop_tail] <= pop_push_session;

  wire pop_take = pop_valid && pop_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_head  <= '0;
      pop_tail  <= '0;
      pop_count <= '0;
    end else begin
      if (pop_push)
        pop_tail <= pop_tail + 1'b1;
      if (pop_take)
        pop_head <= pop_head + 1'b1;
      pop_count <= pop_count + 4'(pop_push) - 4'(pop_take);
    end
  end

  assign pop_valid   = pop_count != 0;
  assign pop_session = pop_sessions[pop_head];
  wire   pop_room    = pop_count < 4'(POP_DEPTH);

  // list heads per microsecond slot and links per session
  typedef struct packed {
    logic                 valid;
    logic [SESSION_W-1:0] session;
  } link_t;

  logic        head_we;
  logic [9:0]  head_waddr;
  link_t       head_wdata;
  logic        head_re;
  logic [9:0]  head_raddr;
  link_t       head_rdata;

  logic        next_we;
  logic [9:0]  next_waddr;
  link_t       next_wdata;
  logic        next_re;
  logic [9:0]  next_raddr;
  link_t       next_rdata;

  sram_2p #(.WORDS(WHEEL_SLOTS), .BITS($bits(link_t))) u_head_ram (
    .wclk  (clk),
    .we    (head_we),
    .waddr (head_waddr),
    .wdata (head_wdata),
    .rclk  (clk),
    .re    (head_re),
    .raddr (head_raddr),
    .rdata (head_rdata)
  );

  sram_2p #(.WORDS(SESSIONS), .BITS($bits(link_t))) u_next_ram (
    .wclk  (clk),
    .we    (next_we),
    .waddr (next_waddr),
    .wdata (next_wdata),
    .rclk  (clk),
    .re    (next_re),
    .raddr (next_raddr),
    .rdata (next_rdata)
  );

  typedef enum logic [1:0] {
    WHEEL_IDLE,
    WHEEL_INSERT,
    WHEEL_HEAD,
    WHEEL_NEXT
  } wheel_state_e;

  wheel_state_e         state;
  logic [TIME_W-1:0]    walk_time;
  logic                 walking;
  logic [SESSION_W-1:0] cursor;
  logic [SESSION_W-1:0] insert_cursor;
  logic [9:0]           insert_slot;
  logic                 prefer_walk;
  logic                 started;

  wire [SESSION_W-1:0] queued_session = insert_sessions[insert_head];
  wire [TIME_W-1:0]    queued_time    = insert_times[insert_head];
  wire [TIME_W-1:0]    queued_ahead   = queued_time - walk_time;

  // a wake time whose slot has been walked, or is being walked, pops at once
  wire queued_passed = queued_ahead[TIME_W-1] || walking && queued_ahead == '0;
  wire walk_possible = started && pop_room && (walking || $signed(now_us - walk_time) >= 0);
  wire insert_possible = insert_count != 0;

  always_comb begin
    insert_take      = 1'b0;
    pop_push         = 1'b0;
    pop_push_session = cursor;
    head_we          = 1'b0;
    head_waddr       = insert_slot;
    head_wdata       = {1'b1, insert_cursor};
    head_re          = 1'b0;
    head_raddr       = queued_time[9:0];
    next_we          = 1'b0;
    next_waddr       = insert_cursor;
    next_wdata       = head_rdata;
    next_re          = 1'b0;
    next_raddr       = cursor;

    if (init_write) begin
      head_we    = 1'b1;
      head_waddr = init_index;
      head_wdata = '0;
    end else begin
      case (state)
        WHEEL_IDLE: begin
          if (insert_possible && (!walk_possible || !prefer_walk)) begin
            insert_take = 1'b1;
            if (queued_passed && pop_room) begin
              pop_push         = 1'b1;
              pop_push_session = queued_session;
            end else begin
              head_re    = 1'b1;
              head_raddr = queued_passed ? 10'(walk_time + 1'b1) : queued_time[9:0];
            end
          end else if (walk_possible && walking) begin
            pop_push = 1'b1;
            next_re  = 1'b1;
          end else if (walk_possible) begin
            head_re    = 1'b1;
            head_raddr = walk_time[9:0];
          end
        end
        WHEEL_INSERT: begin
          next_we = 1'b1;
          head_we = 1'b1;
        end
        WHEEL_HEAD: begin
          if (head_rdata.valid) begin
            head_we    = 1'b1;
            head_waddr = walk_time[9:0];
            head_wdata = '0;
          end
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= WHEEL_IDLE;
      walk_time     <= '0;
      walking       <= 1'b0;
      cursor        <= '0;
      insert_cursor <= '0;
      insert_slot   <= '0;
      prefer_walk   <= 1'b0;
      started       <= 1'b0;
    end else if (init_write) begin
      started   <= 1'b0;
      walking   <= 1'b0;
      state     <= WHEEL_IDLE;
    end else begin
      if (!started) begin
        started   <= 1'b1;
        walk_time <= now_us;
      end
      case (state)
        WHEEL_IDLE: begin
          if (insert_take) begin
            prefer_walk <= 1'b1;
            if (head_re) begin
              insert_cursor <= queued_session;
              insert_slot   <= head_raddr;
              state         <= WHEEL_INSERT;
            end
          end else if (next_re) begin
            prefer_walk <= 1'b0;
            state       <= WHEEL_NEXT;
          end else if (head_re) begin
            prefer_walk <= 1'b0;
            state       <= WHEEL_HEAD;
          end
        end
        WHEEL_INSERT: state <= WHEEL_IDLE;
        WHEEL_HEAD: begin
          if (head_rdata.valid) begin
            walking <= 1'b1;
            cursor  <= head_rdata.session;
          end else begin
            walk_time <= walk_time + 1'b1;
          end
          state <= WHEEL_IDLE;
        end
        WHEEL_NEXT: begin
          if (next_rdata.valid) begin
            cursor <= next_rdata.session;
          end else begin
            walking   <= 1'b0;
            walk_time <= walk_time + 1'b1;
          end
          state <= WHEEL_IDLE;
        end
        default: state <= WHEEL_IDLE;
      endcase
    end
  end

endmodule
