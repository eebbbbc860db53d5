`timescale 1ns / 1ps

module range_reader_tb;
  import retx_pkg::*;

  localparam int ID          = 5;
  localparam int MAX_RECORDS = 1200;
  localparam int SEQ_TABLE   = 1400;
  localparam int TIMEOUT     = 40000;
  localparam int HIST_SPACE  = 4194304;
  localparam int MEMORY_W    = 17;
  localparam int SPAN_LIMIT  = 900000;
  localparam int GUARD_BYTES = 65536;
  localparam int STATUS_WIRE = FRAME_HDR_BYTES + RESP_HDR_BYTES + WIRE_EXTRA;
  localparam int READ_LEAD   = 16;
  localparam int READ_SLACK  = 8;

  // run options
  int     ideal = 0;
  int     saturated = 0;
  int     speed = 0;
  int     early = 0;
  int     carry = 0;
  string  break_mode;
  int     job_total;
  longint seed;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  // dut
  cfg_t  cfg;
  logic  job_valid;
  logic  job_ready;
  job_t  job;
  logic  done_valid;
  logic  done_ready;
  done_t done;

  logic                     ix_req_valid;
  logic                     ix_req_ready;
  logic [63:0]              ix_req_seq;
  logic [LEN_W:0]           ix_req_span;
  logic                     ix_req_priority;
  logic                     ix_req_check;
  logic                     ix_resp_valid;
  logic [1:0]               ix_resp_status;
  logic [MADDR_W-1:0]       ix_resp_addr;
  logic [15:0]              ix_resp_run;

  logic [1:0]               rd_valid;
  logic [1:0]               rd_ready;
  logic [1:0][WADDR_W-1:0]  rd_addr;
  logic [1:0][TAG_W-1:0]    rd_tag;
  logic                     rd_first;
  logic [1:0]               rsp_valid;
  logic [1:0][READER_W-1:0] rsp_reader;
  logic [1:0][TAG_W-1:0]    rsp_tag;
  logic [1:0][63:0]         rsp_data;
  logic [1:0]               rsp_error;

  logic [63:0]              newest_seq;
  logic                     logged_any;

  logic                     txw_valid;
  logic                     txw_more;
  logic                     txw_ready;
  logic [PORT_W-1:0]        txw_port;
  logic [CLIENT_PORTS-1:0]  txw_port_select;
  logic [SLOT_W-1:0]        txw_slot;
  logic [SLOT_ADDR_W-1:0]   txw_addr;
  logic [63:0]              txw_data;
  logic [7:0][31:0]         counters;
  logic [7:0][COUNTER_STEP_W-1:0] counter_steps;

  // counter totals from the reader's steps
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) counters <= '0;
    else
      for (int i = 0; i < 8; i++)
        counters[i] <= counters[i] + 32'(counter_steps[i]);

  range_reader #(.ID(ID)) dut (.*);

  // random numbers, identical in every simulator
  function automatic int unsigned random32();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 7);
    seed = seed ^ (seed << 17);
    return seed[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // failures
  int errors = 0;

  task automatic fail(input string check, input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %s: %s (time %0t)", check, text, $time);
  endtask

  // history image and record table
  // The image covers 1 MB and repeats through the history address space, which
  // keeps the simulators' memory small. Records never span more than SPAN_LIMIT.
  logic [63:0]        memory [2 ** MEMORY_W];
  logic               word_error [2 ** MEMORY_W];
  logic [63:0]        seq_base;
  logic [63:0]        newest_model;
  logic [MADDR_W-1:0] frontier;
  logic [MADDR_W-1:0] frontier_after;
  logic               overwrite_armed;
  logic [MADDR_W-1:0] loss_from;
  logic [MADDR_W-1:0] loss_to;
  int                 record_total;
  logic [63:0]        record_seq   [MAX_RECORDS];
  logic [MADDR_W-1:0] record_addr  [MAX_RECORDS];
  int                 record_length [MAX_RECORDS];
  logic               record_corrupt [MAX_RECORDS];
  int                 seq_record   [SEQ_TABLE];

  function automatic logic [7:0] byte_at(input logic [MADDR_W-1:0] address);
    logic [63:0] word;
    word = memory[address[MEMORY_W+2:3]];
    return word[8 * (7 - int'(address[2:0])) +: 8];
  endfunction

  task automatic put_byte(input logic [MADDR_W-1:0] address, input logic [7:0] value);
    logic [63:0] word;
    word = memory[address[MEMORY_W+2:3]];
    word[8 * (7 - int'(address[2:0])) +: 8] = value;
    memory[address[MEMORY_W+2:3]] = word;
  endtask

  function automatic logic byte_error(input logic [MADDR_W-1:0] address, input int length);
    logic [MADDR_W-1:0] at;
    for (int i = 0; i < length; i++) begin
      at = address + MADDR_W'(i);
      if (word_error[at[MEMORY_W+2:3]])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // lengths from 8 to 1450, weighted toward both ends
  function automatic int random_length();
    int pick;
    pick = random_range(0, 9);
    if (pick < 4) return random_range(8, 40);
    if (pick < 7) return random_range(41, 400);
    return random_range(401, 1450);
  endfunction

  // With +carry=1 the history straddles a multiple of a random power of two
  // from 2^17 to 2^61, so that the sequence numbers of a datagram's records
  // can carry through a long run of ones.
  logic [63:0] carry_boundary = '0;

  function automatic logic [63:0] random_base();
    int width;
    if (carry == 0)
      return {random32(), random32()} & 64'h0000_0FFF_FFFF_0000 | 64'h0000_0001_0000_0000;
    width          = random_range(17, 61);
    carry_boundary = {random32(), random32()} & ~((64'd1 << width) - 1) & 64'h3FFF_FFFF_FFFF_FFFF | (64'd1 << 61);
    return carry_boundary - 64'(random_range(300, 1100));
  endfunction

  // history: consecutive records, gaps in the sequence, a few corrupt records
  task automatic build_history(input logic [MADDR_W-1:0] start, input int gap_percent, input int corrupt_percent);
    logic [MADDR_W-1:0] address;
    logic [MADDR_W-1:0] at;
    logic [63:0]        seq;
    int                 length;
    int                 gap;
    for (int i = 0; i < 2 ** MEMORY_W; i++) begin
      memory[i]     = {random32(), random32()};
      word_error[i] = 1'b0;
    end
    for (int i = 0; i < SEQ_TABLE; i++)
      seq_record[i] = -1;
    seq_base = random_base();
    address  = start;
    seq      = seq_base;
    record_total = 0;
    while (record_total < MAX_RECORDS && seq - seq_base < 64'(SEQ_TABLE - 20)
           && int'(address - start) < SPAN_LIMIT) begin
      length = random_length();
      record_seq[record_total]    = seq;
      record_addr[record_total]   = address;
      record_length[record_total] = length;
      seq_record[int'(seq - seq_base)] = record_total;
      record_corrupt[record_total]     = 1'b0;
      put_byte(address, 8'(length >> 8));
      put_byte(address + 1'b1, 8'(length));
      for (int i = 0; i < length; i++)
        put_byte(address + MADDR_W'(2 + i), (i < 8) ? seq[8 * (7 - i) +: 8] : 8'(random32()));
      if (random_range(0, 99) < corrupt_percent && record_total > 0) begin
        at = address + MADDR_W'(2 + random_range(0, 7));
        put_byte(at, byte_at(at) ^ (8'(random32()) | 8'h01));
        record_corrupt[record_total] = 1'b1;
      end
      address = address + MADDR_W'(2 + length);
      record_total++;
      seq = seq + 1'b1;
      if (random_range(0, 99) < gap_percent) begin
        gap = random_range(1, 5);
        // no gap over the boundary, whose carry must be read in one datagram
        if (!(carry != 0 && seq <= carry_boundary && carry_boundary < seq + 64'(gap)))
          seq = seq + 64'(gap);
      end
    end
    newest_model    = record_seq[record_total - 1];
    frontier        = (address + MADDR_W'(7)) & ~MADDR_W'(7);
    frontier_after  = frontier;
    overwrite_armed = 1'b0;
    loss_from       = '0;
    loss_to         = '0;
  endtask

  // history for the speed case: runs of records of one length each
  localparam int SPEED_CLASSES = 8;

  function automatic int speed_length(input int class_index);
    case (class_index)
      0:       return 8;
      1:       return 28;
      2:       return 88;
      3:       return 178;
      4:       return 360;
      5:       return 480;
      6:       return 724;
      default: return 1450;
    endcase
  endfunction

  int speed_start [SPEED_CLASSES];

  task automatic build_runs(input logic [MADDR_W-1:0] start);
    logic [MADDR_W-1:0] address;
    logic [63:0]        seq;
    int                 fit;
    for (int i = 0; i < 2 ** MEMORY_W; i++) begin
      memory[i]     = {random32(), random32()};
      word_error[i] = 1'b0;
    end
    for (int i = 0; i < SEQ_TABLE; i++)
      seq_record[i] = -1;
    seq_base = random_base();
    address  = start;
    seq      = seq_base;
    record_total = 0;
    for (int c = 0; c < SPEED_CLASSES; c++) begin
      speed_start[c] = record_total;
      fit = 1452 / (speed_length(c) + 2);
      for (int n = 0; n < 3 * fit + 8; n++) begin
        record_seq[record_total]    = seq;
        record_addr[record_total]   = address;
        record_length[record_total] = speed_length(c);
        record_corrupt[record_total] = 1'b0;
        seq_record[int'(seq - seq_base)] = record_total;
        put_byte(address, 8'(speed_length(c) >> 8));
        put_byte(address + 1'b1, 8'(speed_length(c)));
        for (int i = 0; i < speed_length(c); i++)
          put_byte(address + MADDR_W'(2 + i), (i < 8) ? seq[8 * (7 - i) +: 8] : 8'(random32()));
        address = address + MADDR_W'(2 + speed_length(c));
        record_total++;
        seq = seq + 1'b1;
      end
    end
    newest_model    = record_seq[record_total - 1];
    frontier        = (address + MADDR_W'(7)) & ~MADDR_W'(7);
    frontier_after  = frontier;
    overwrite_armed = 1'b0;
    loss_from       = '0;
    loss_to         = '0;
  endtask

  // index lookup as the history unit answers it
  // A post-read check names the record by its address and tests its bytes
  // alone. A dispatch lookup also answers MISSING for a record within
  // GUARD_BYTES of being overwritten.
  task automatic lookup(input logic [63:0] seq, input int span, input logic [MADDR_W-1:0] front,
                                 input logic check, output avail_e status,
                                 output logic [MADDR_W-1:0] address, output logic [15:0] run);
    logic [63:0]        edge_seq;
    logic [MADDR_W-1:0] start;
    logic [MADDR_W-1:0] stop;
    int                 record;
    status   = AVAIL_MISSING;
    address  = '0;
    run      = 16'd1;
    if (check) begin
      start   = seq[MADDR_W-1:0];
      stop    = start + MADDR_W'(span);
      address = start;
      if (front - start > MADDR_W'(HIST_SPACE) || front - stop > MADDR_W'(HIST_SPACE))
        return;
      if (span > 0 && start < loss_to && loss_from < stop)
        status = AVAIL_LOST;
      else
        status = AVAIL_OK;
      return;
    end
    edge_seq = newest_model - 64'(INDEX_ENTRIES - 1);
    if (seq > newest_model) begin
      status = AVAIL_NOT_YET;
      return;
    end
    if (seq < edge_seq) begin
      run = (edge_seq - seq > 64'd65535) ? 16'hFFFF : 16'(edge_seq - seq);
      return;
    end
    if (seq < seq_base || seq - seq_base >= 64'(SEQ_TABLE))
      return;
    record = seq_record[int'(seq - seq_base)];
    if (record < 0)
      return;
    start = record_addr[record];
    stop  = start + MADDR_W'(span);
    if (front - start > MADDR_W'(HIST_SPACE - GUARD_BYTES) || front - stop > MADDR_W'(HIST_SPACE))
      return;
    address = start;
    if (span > 0 && start < loss_to && loss_from < stop) begin
      status = AVAIL_LOST;
      return;
    end
    status = AVAIL_OK;
  endtask

  // expected datagram, rebuilt byte by byte from the image
  logic [7:0]  expect_frame [1514];
  int          expect_length;
  logic        expect_status;
  reason_e     expect_reason;
  logic [15:0] expect_count;
  logic        expect_last;
  logic        expect_urgent;
  logic        urgent_known;
  logic        expect_rebuild;
  logic        expect_ecc;
  logic        expect_cut;
  logic [MADDR_W-1:0] expect_start;
  int          expect_first_length;

  typedef enum int {
    OUTCOME_DATA, OUTCOME_DATA_LIMIT, OUTCOME_DATA_NEWEST, OUTCOME_DATA_FULL, OUTCOME_DATA_GAP,
    OUTCOME_DATA_ECC, OUTCOME_NOT_YET, OUTCOME_MISSING_BELOW, OUTCOME_MISSING_SCAN, OUTCOME_MISSING_LIMIT,
    OUTCOME_ERROR_LOST, OUTCOME_ERROR_ECC, OUTCOME_ERROR_SEQ, OUTCOME_TOO_LARGE, OUTCOME_REBUILD_MISSING,
    OUTCOME_REBUILD_LOST, OUTCOME_REBUILD_ERROR, OUTCOME_CUT_AT_ONCE, OUTCOME_CUT_FIRST, OUTCOME_CUT_LATER,
    OUTCOME_COUNT
  } outcome_e;

  int outcome_seen [OUTCOME_COUNT];
  int carry_datagrams = 0;

  // expected priority of the job's lookups and reads, per build
  logic start_priority;
  logic check_priority [8];
  logic check_known [8];
  int   checks;
  int   budget_drops = 0;
  int   budget_holds = 0;
  int   budget_edge_kept = 0;
  int   budget_edge_cut = 0;
  int expect_outcome;
  logic last_broken = 1'b0;  // a broken run breaks one job only
  int offset_seen  [8];
  int length_seen  [4];
  int limit_seen   [4];

  // reads of the last build against the words of its records
  int read_limit;
  int expect_words;

  // record ends in bytes from the first record, at each record the parser takes
  int take_end [256];
  int takes;

  // A first frame is cut at the record that takes its wire bytes past the
  // budget. The parser takes a record once it has checked its prefix and
  // sequence number, and the cut follows before the rest of its words are
  // parsed, so an error later in that record does not end the frame first.
  task automatic build_records(input job_t j, input logic single, input logic [MADDR_W-1:0] start,
                                        output int kept, output int bytes, output int stop_kind,
                                        output logic ecc_stop, output int reach, output logic cut);
    logic [63:0]        seq_limit;
    logic [63:0]        allowed;
    logic [MADDR_W-1:0] position;
    int                 room;
    int                 length;
    logic [63:0]        seq;
    seq_limit = (newest_model < j.last_seq) ? newest_model : j.last_seq;
    allowed   = single ? 64'd1 : seq_limit - j.next_seq + 1'b1;
    room      = int'(j.size_limit) - RESP_HDR_BYTES;
    position  = start;
    kept      = 0;
    bytes     = 0;
    ecc_stop  = 1'b0;
    reach     = 0;
    cut       = 1'b0;
    takes     = 0;
    // stop kinds: 0 limit, 1 full, 2 too large, 3 bad record, 4 cut
    if (j.first && int'(j.budget) < STATUS_WIRE) begin
      stop_kind = 4;
      cut       = 1'b1;
      return;
    end
    forever begin
      if (64'(kept) == allowed) begin
        stop_kind = 0;
        return;
      end
      if (room - bytes < 10) begin
        stop_kind = 1;
        return;
      end
      if (byte_error(position, 2)) begin
        stop_kind = 3;
        ecc_stop  = 1'b1;
        return;
      end
      length = {byte_at(position), byte_at(position + 1'b1)};
      if (2 + length > room - bytes) begin
        stop_kind = (kept == 0) ? 2 : 1;
        return;
      end
      if (length < 8) begin
        stop_kind = 3;
        return;
      end
      if (byte_error(position + MADDR_W'(2), 8)) begin
        stop_kind = 3;
        ecc_stop  = 1'b1;
        return;
      end
      for (int i = 0; i < 8; i++)
        seq[8 * (7 - i) +: 8] = byte_at(position + MADDR_W'(2 + i));
      if (seq != j.next_seq + 64'(kept)) begin
        stop_kind = 3;
        return;
      end
      take_end[takes] = bytes + 2 + length;
      takes++;
      if (j.first && STATUS_WIRE + bytes + 2 + length > int'(j.budget)) begin
        stop_kind = 4;
        cut       = 1'b1;
        kept      = kept + 1;
        bytes     = bytes + 2 + length;
        reach     = bytes;
        return;
      end
      if (byte_error(position + MADDR_W'(10), length - 8)) begin
        stop_kind = 3;
        ecc_stop  = 1'b1;
        reach     = bytes + 2 + length;
        return;
      end
      kept     = kept + 1;
      bytes    = bytes + 2 + length;
      reach    = bytes;
      position = position + MADDR_W'(2 + length);
    end
  endtask

  task automatic expect_job(input job_t j);
    avail_e             status;
    logic [MADDR_W-1:0] start;
    logic [15:0]        run;
    logic [MADDR_W-1:0] front;
    logic               single;
    int                 kept;
    int                 bytes;
    int                 stop_kind;
    logic               ecc_stop;
    logic [63:0]        remaining;
    logic               first_pass;
    logic               checked;
    int                 outcome;
    logic [63:0]        limit;
    avail_e             next_status;
    logic [MADDR_W-1:0] unused_address;
    logic [15:0]        unused_run;
    int                 reach;
    logic               cut;

    remaining      = j.last_seq - j.next_seq;
    start_priority = j.first && int'(j.budget) >= STATUS_WIRE;
    checks         = 0;
    single         = 1'b0;
    front          = frontier;
    first_pass     = 1'b1;
    expect_rebuild = 1'b0;
    expect_ecc     = 1'b0;
    expect_cut     = 1'b0;
    bytes          = 0;
    outcome        = OUTCOME_DATA;

    forever begin
      lookup(j.next_seq, 2, front, 1'b0, status, start, run);
      if (status == AVAIL_OK && first_pass)
        front = frontier_after;
      first_pass = 1'b0;
      expect_urgent = start_priority;
      urgent_known  = 1'b1;
      expect_status = 1'b1;
      bytes         = 0;
      checked       = 1'b1;
      read_limit    = 0;
      expect_words  = 0;
      if (status == AVAIL_NOT_YET) begin
        expect_reason = REASON_NOT_YET;
        expect_count  = (remaining >= 64'd65535) ? 16'hFFFF : 16'(remaining + 1'b1);
        outcome       = OUTCOME_NOT_YET;
      end else if (status == AVAIL_LOST) begin
        expect_reason = REASON_ERROR;
        expect_count  = 16'd1;
        outcome       = expect_rebuild ? OUTCOME_REBUILD_ERROR : OUTCOME_ERROR_LOST;
      end else if (status == AVAIL_MISSING) begin
        expect_reason = REASON_MISSING;
        if (newest_model - j.next_seq > 64'(INDEX_ENTRIES - 1)) begin
          expect_count = (64'(run) > remaining + 1'b1) ? 16'(remaining + 1'b1) : run;
          outcome      = OUTCOME_MISSING_BELOW;
        end else begin
          limit        = (remaining >= 64'd63) ? 64'd64 : remaining + 1'b1;
          expect_count = 16'd1;
          while (64'(expect_count) < limit) begin
            lookup(j.next_seq + 64'(expect_count), 2, front, 1'b0, next_status, unused_address, unused_run);
            if (next_status != AVAIL_MISSING)
              break;
            expect_count = expect_count + 1'b1;
          end
          outcome = (64'(expect_count) == limit) ? OUTCOME_MISSING_LIMIT : OUTCOME_MISSING_SCAN;
        end
        if (expect_rebuild)
          outcome = OUTCOME_REBUILD_MISSING;
      end else begin
        build_records(j, single, start, kept, bytes, stop_kind, ecc_stop, reach, cut);
        checked = 1'b0;
        expect_words = (int'(start[2:0]) + bytes + 7) / 8;
        if (stop_kind == 0 && !(start_priority && kept >= 2))
          read_limit = expect_words + READ_SLACK;
        else
          read_limit = (int'(start[2:0]) + reach) / 8 + 3 + READ_LEAD;
        if (read_limit > (int'(start[2:0]) + int'(j.size_limit) - RESP_HDR_BYTES + 7) / 8)
          read_limit = (int'(start[2:0]) + int'(j.size_limit) - RESP_HDR_BYTES + 7) / 8;
        // a cut frame is discarded, so it has no post-read check
        if (cut) begin
          expect_cut    = 1'b1;
          expect_status = 1'b0;
          expect_reason = REASON_NONE;
          expect_count  = 16'(kept);
          expect_urgent = 1'b0;
          outcome       = (kept == 0) ? OUTCOME_CUT_AT_ONCE : (kept == 1) ? OUTCOME_CUT_FIRST : OUTCOME_CUT_LATER;
          break;
        end
        if (kept == 0) begin
          expect_reason = (stop_kind == 2) ? REASON_TOO_LARGE : REASON_ERROR;
          expect_count  = 16'd1;
          bytes         = 0;
          outcome       = (stop_kind == 2) ? OUTCOME_TOO_LARGE : ecc_stop ? OUTCOME_ERROR_ECC : OUTCOME_ERROR_SEQ;
        end else begin
          expect_status = 1'b0;
          expect_reason = REASON_NONE;
          expect_count  = 16'(kept);
          case (stop_kind)
            0:       outcome = (j.last_seq <= newest_model) ? OUTCOME_DATA_LIMIT : OUTCOME_DATA_NEWEST;
            1:       outcome = OUTCOME_DATA_FULL;
            default: outcome = ecc_stop ? OUTCOME_DATA_ECC : OUTCOME_DATA_GAP;
          endcase
        end
        expect_ecc = ecc_stop && stop_kind == 3;

        // post-read check
        check_priority[checks] = j.first && STATUS_WIRE + bytes <= int'(j.budget);
        check_known[checks]    = !ecc_stop;
        expect_urgent          = check_priority[checks];
        urgent_known           = check_known[checks];
        checks++;
        lookup(64'(start), (bytes == 0) ? 2 : bytes, front, 1'b1, status, start, run);
        if (status != AVAIL_OK) begin
          if (single && status == AVAIL_LOST) begin
            expect_status = 1'b1;
            expect_reason = REASON_ERROR;
            expect_count  = 16'd1;
            bytes         = 0;
            outcome       = OUTCOME_REBUILD_ERROR;
            expect_ecc    = 1'b0;
          end else begin
            single         = 1'b1;
            expect_rebuild = 1'b1;
            continue;
          end
        end else if (expect_rebuild) begin
          outcome = OUTCOME_REBUILD_LOST;
        end
        checked = 1'b1;
      end
      if (checked)
        break;
    end

    outcome_seen[outcome]++;
    expect_outcome = outcome;
    if (start_priority && expect_cut)
      budget_drops++;
    if (start_priority && checks > 0 && check_known[0] && check_priority[0] && j.budget < 11'd1600 && bytes > 0)
      budget_holds++;
    if (start_priority && !expect_status && STATUS_WIRE + bytes == int'(j.budget))
      budget_edge_kept++;
    if (expect_cut && kept > 0 && STATUS_WIRE + bytes == int'(j.budget) + 1)
      budget_edge_cut++;
    expect_length = FRAME_HDR_BYTES + RESP_HDR_BYTES + bytes;
    expect_last   = (64'(expect_count) > remaining);

    if (!expect_status && ((j.next_seq ^ (j.next_seq + 64'(expect_count) - 1'b1)) >> 16) != '0)
      carry_datagrams++;

    // records, from frame byte 62
    for (int i = 0; i < bytes; i++)
      expect_frame[62 + i] = byte_at(start + MADDR_W'(i));
    expect_start        = start;
    expect_first_length = {byte_at(start), byte_at(start + 1'b1)};

    // coverage of the stream shapes
    if (!expect_status && !expect_cut) begin
      offset_seen[start[2:0]]++;
      length_seen[(bytes < 64) ? 0 : (bytes < 512) ? 1 : (bytes < 1400) ? 2 : 3]++;
    end
    limit_seen[(j.size_limit < 64) ? 0 : (j.size_limit < 512) ? 1 : (j.size_limit < 1472) ? 2 : 3]++;
  endtask

  job_t job_model;
  logic job_active = 1'b0;
  logic release_on_offer = 1'b0;

  // index port
  int                 lookup_queue_head = 0;
  int                 lookup_queue_tail = 0;
  longint             lookup_due     [64];
  logic [1:0]         lookup_status  [64];
  logic [MADDR_W-1:0] lookup_address [64];
  logic [15:0]        lookup_run     [64];
  longint             cycle = 0;
  longint             last_lookup_due = 0;
  int                 index_ready_percent = 70;
  int                 check_pass = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n)
      lookup_queue_head = lookup_queue_tail;
    ix_req_ready <= random_range(0, 99) < index_ready_percent;
    ix_resp_valid <= 1'b0;
    // priority: the job's first flag while the frame fits its budget
    if (rst_n && ix_req_valid) begin
      logic expected;
      expected = ix_req_check ? check_priority[check_pass % 8] : start_priority;
      if (break_mode == "first")
        expected = !expected;
      if (ix_req_priority !== rd_first)
        fail("first", "ix_req_priority differs from rd_first");
      else if ((!ix_req_check || check_known[check_pass % 8]) && ix_req_priority != expected)
        fail("first", $sformatf("%s lookup with priority %0d, expected %0d",
                                ix_req_check ? "check" : "dispatch", ix_req_priority, expected));
    end
    if (rst_n && ix_req_valid && ix_req_ready && ix_req_check)
      check_pass++;
    if (rst_n && ix_req_valid && ix_req_ready) begin
      avail_e             status;
      logic [MADDR_W-1:0] address;
      logic [15:0]        run;
      longint             due;
      // the broken form answers the post-read check by sequence number
      if (ix_req_check && break_mode == "check")
        lookup(job_model.next_seq, int'(ix_req_span), overwrite_armed ? frontier_after : frontier, 1'b0,
               status, address, run);
      else
        lookup(ix_req_seq, int'(ix_req_span), overwrite_armed ? frontier_after : frontier, ix_req_check,
               status, address, run);
      due = cycle + longint'(random_range(1, 4));
      if (due <= last_lookup_due)
        due = last_lookup_due + 1;
      last_lookup_due = due;
      lookup_due[lookup_queue_tail % 64]     = due;
      lookup_status[lookup_queue_tail % 64]  = status;
      lookup_address[lookup_queue_tail % 64] = address;
      lookup_run[lookup_queue_tail % 64]     = run;
      lookup_queue_tail++;
    end
    if (lookup_queue_head != lookup_queue_tail && lookup_due[lookup_queue_head % 64] <= cycle + 1) begin
      ix_resp_valid  <= 1'b1;
      ix_resp_status <= lookup_status[lookup_queue_head % 64];
      ix_resp_addr   <= lookup_address[lookup_queue_head % 64];
      ix_resp_run    <= lookup_run[lookup_queue_head % 64];
      lookup_queue_head++;
    end else begin
      ix_resp_status <= 2'(random32());
      ix_resp_addr   <= MADDR_W'(random32());
      ix_resp_run    <= 16'(random32());
    end
  end

  // read ports, one in-order queue per bank with random latency
  int                 read_head [2] = '{0, 0};
  int                 read_tail [2] = '{0, 0};
  longint             read_due  [2][256];
  logic [WADDR_W-1:0] read_word [2][256];
  logic [TAG_W-1:0]   read_tag  [2][256];
  longint             last_read_due [2] = '{0, 0};
  int                 read_ready_percent = 75;
  int                 read_latency_max = 24;
  logic               tag_busy [256];
  int                 outstanding_reads = 0;
  int                 outstanding_limit = 32;
  int                 max_outstanding = 0;
  int                 reads_total = 0;
  logic [WADDR_W-1:0] corrupt_word = '0;
  logic [63:0]        corrupt_mask = '0;

  logic        newest_armed = 1'b0;
  logic [63:0] newest_after = '0;
  int          window_passes = 0;
  logic read_priority_dropped = 1'b0;
  int   reads_in_build = 0;
  int   reads_granted = 0;
  logic               read_waiting [2] = '{1'b0, 1'b0};
  logic [WADDR_W-1:0] waiting_addr [2];
  logic [TAG_W-1:0]   waiting_tag  [2];
  int                 reads_held = 0;

  always @(posedge clk) begin
    int returned;
    returned = 0;
    if (ix_req_valid && ix_req_ready && !ix_req_check) begin
      read_priority_dropped = 1'b0;
      reads_in_build        = 0;
      reads_granted         = 0;
    end
    if (!rst_n) begin
      for (int b = 0; b < 2; b++)
        read_head[b] = read_tail[b];
      for (int i = 0; i < 256; i++)
        tag_busy[i] = 1'b0;
      outstanding_reads = 0;
    end
    for (int b = 0; b < 2; b++) begin
      // a request that was not granted stays up, unchanged, until it is
      if (rst_n && read_waiting[b]) begin
        logic [TAG_W-1:0] tag;
        tag = (break_mode == "withdraw" && reads_total > 50) ? waiting_tag[b] ^ TAG_W'(1) : waiting_tag[b];
        if (!rd_valid[b] || rd_addr[b] != waiting_addr[b] || rd_tag[b] != tag)
          fail("read_hold", $sformatf("bank %0d request for word %h tag %h changed to valid %0d word %h tag %h before its grant",
                                      b, waiting_addr[b], tag, rd_valid[b], rd_addr[b], rd_tag[b]));
        if (dut.parse_done)
          reads_held++;
      end
      read_waiting[b] = rst_n && rd_valid[b] && !rd_ready[b];
      waiting_addr[b] = rd_addr[b];
      waiting_tag[b]  = rd_tag[b];
      rd_ready[b] <= (break_mode == "stall" && b == 1) ? 1'b0 : (random_range(0, 99) < read_ready_percent);
      // rd_first starts each build at the job's priority and can only fall
      if (rst_n && rd_valid[b]) begin
        if (rd_first && (!start_priority || read_priority_dropped))
          fail("first", "rd_first high after the frame outgrew its budget");
        if (reads_in_build == 0 && rd_first != (break_mode == "first" ? !start_priority : start_priority))
          fail("first", $sformatf("first read of a build with rd_first %0d, expected %0d", rd_first, start_priority));
        if (!rd_first)
          read_priority_dropped = 1'b1;
        reads_in_build++;
      end
      if (rst_n && rd_valid[b] && rd_ready[b]) begin
        longint due;
        int     bank;
        logic [WADDR_W-1:0] address;
        logic [TAG_W-1:0]   tag;
        address = rd_addr[b];
        tag     = rd_tag[b];
        bank = (break_mode == "bank") ? 1 - b : b;
        if (address[0] != 1'(bank))
          fail("bank", $sformatf("read of word %h offered to bank %0d", address, b));
        if (tag_busy[tag])
          fail("tag", $sformatf("tag %h reused while outstanding", tag));
        tag_busy[tag] = 1'b1;
        outstanding_reads++;
        reads_total++;
        reads_granted++;
        if (outstanding_reads > outstanding_limit)
          fail("outstanding", $sformatf("%0d reads outstanding", outstanding_reads));
        if (outstanding_reads > max_outstanding)
          max_outstanding = outstanding_reads;
        if (overwrite_armed == 1'b0 && frontier_after != frontier)
          overwrite_armed = 1'b1;
        if (!newest_armed && newest_after != '0) begin
          newest_armed = 1'b1;
          newest_model = newest_after;
        end
        due = cycle + longint'(random_range(ideal ? read_latency_max : 1, read_latency_max));
        if (due < last_read_due[b])
          due = last_read_due[b];
        last_read_due[b] = due;
        read_due[b][read_tail[b] % 256]  = due;
        read_word[b][read_tail[b] % 256] = address;
        read_tag[b][read_tail[b] % 256]  = tag;
        read_tail[b]++;
      end
      rsp_valid[b]  <= 1'b0;
      rsp_reader[b] <= READER_W'(random32());
      rsp_tag[b]    <= TAG_W'(random32());
      rsp_data[b]   <= {random32(), random32()};
      rsp_error[b]  <= 1'(random32());
      if (read_head[b] != read_tail[b] && read_due[b][read_head[b] % 256] <= cycle + 1) begin
        logic [WADDR_W-1:0] word;
        logic [63:0]        data;
        word = read_word[b][read_head[b] % 256];
        data = memory[word[MEMORY_W-1:0]];
        if (word == corrupt_word)
          data = data ^ corrupt_mask;
        rsp_valid[b]  <= 1'b1;
        rsp_reader[b] <= READER_W'(ID);
        rsp_tag[b]    <= read_tag[b][read_head[b] % 256];
        rsp_data[b]   <= data;
        rsp_error[b]  <= word_error[word[MEMORY_W-1:0]];
        if (break_mode != "retire")
          tag_busy[read_tag[b][read_head[b] % 256]] = 1'b0;
        returned++;
        read_head[b]++;
      end else if (random_range(0, 3) == 0) begin
        // a response for another reader
        rsp_valid[b]  <= 1'b1;
        rsp_reader[b] <= READER_W'(ID + 1 + random_range(0, 6));
      end
    end
    outstanding_reads = outstanding_reads - returned;
  end

  // transmit slot
  logic [63:0] slot_memory [256];
  logic        slot_written [256];
  int          tx_ready_percent = 80;

  // The crossbar grants a word in one cycle and the reader sees the grant in
  // the next, when the head is the granted word. A grant of the second word
  // can follow at once.
  always @(posedge clk or negedge rst_n) begin
    logic chance;
    chance = random_range(0, 99) < tx_ready_percent;
    if (!rst_n)
      txw_ready <= 1'b0;
    else
      txw_ready <= (txw_ready ? txw_more : txw_valid) && chance;
    if (rst_n && txw_more && !txw_valid)
      fail("slot_queue", "second word offered without a first");
    if (rst_n && txw_ready && !txw_valid)
      fail("slot_queue", "granted word not at the head");
    if (rst_n && txw_valid && txw_ready) begin
      if (!job_active)
        fail("late_write", $sformatf("slot write to word %0d outside a job", txw_addr));
      if (txw_port != job_model.port || txw_slot != job_model.slot)
        fail("slot", $sformatf("write to port %0d slot %0d, job has port %0d slot %0d",
                               txw_port, txw_slot, job_model.port, job_model.slot));
      if (txw_addr < SLOT_ADDR_W'(8))
        fail("header_write", $sformatf("write to header word %0d", txw_addr));
      slot_memory[txw_addr]  <= txw_data;
      slot_written[txw_addr] <= 1'b1;
    end
  end

  // The done record holds still from done_valid until done_ready, and no slot
  // write is pending meanwhile.
  done_t done_held;
  done_t done_taken;
  logic  done_waiting = 1'b0;

  always @(posedge clk) begin
    if (rst_n && done_waiting && (!done_valid || done !== done_held))
      fail("done_stable", "done record changed before done_ready");
    if (rst_n && done_valid && txw_valid)
      fail("done_stable", $sformatf("write to word %0d offered with done_valid", txw_addr));
    if (done_valid && done_ready)
      done_taken <= done;
    done_waiting <= rst_n && done_valid && !done_ready;
    done_held    <= done;
  end

  // jobs
  function automatic job_t random_job(input logic [63:0] next_seq, input int span, input int size_limit);
    job_t j;
    j.session    = SESSION_W'(random32());
    j.generation = 4'(random32());
    j.port       = PORT_W'(random_range(1, 5));
    j.slot       = SLOT_W'(random_range(0, 2));
    j.first      = 1'(random32());
    j.size_limit = LEN_W'(size_limit);
    j.reply_mac  = {random32(), random32()};
    j.reply_ip   = random32();
    j.reply_udp  = 16'(random32());
    j.request_id = random32();
    j.next_seq   = next_seq;
    j.last_seq   = next_seq + 64'(span);
    j.budget     = LEN_W'(random_budget());
    return j;
  endfunction

  // A budget that holds every frame, for jobs whose outcome a cut would hide
  function automatic job_t held(input job_t j);
    j.budget = 11'd2047;
    return j;
  endfunction

  // bucket levels at dispatch, saturated at 2,047 wire bytes
  function automatic int random_budget();
    int pick;
    pick = random_range(0, 9);
    if (saturated != 0) return 2047;
    if (pick < 4) return 2047;
    if (pick < 8) return random_range(STATUS_WIRE, 1600);
    if (pick < 9) return random_range(0, STATUS_WIRE + 10);
    return random_range(0, 2047);
  endfunction

  function automatic int random_size_limit();
    int pick;
    pick = random_range(0, 9);
    if (pick < 2) return random_range(30, 80);
    if (pick < 4) return 1472;
    return random_range(30, 1472);
  endfunction

  function automatic int random_span();
    int pick;
    pick = random_range(0, 9);
    if (pick < 3) return random_range(0, 3);
    if (pick < 8) return random_range(4, 200);
    return random_range(200, 65534);
  endfunction

  int jobs_run = 0;
  int job_cycles;
  logic early_case = 1'b0;
  int   early_jobs [2] = '{0, 0};
  int   early_reads [2] = '{0, 0};
  int   early_words [2] = '{0, 0};
  int resets_done = 0;
  int latency_bound = 230;
  int full_frames = 0;
  int full_cycles_min = 1 << 30;
  int full_cycles_max = 0;
  int overhead_max = 0;

  task automatic run_job(input job_t j);
    int         waited;
    job_t       sent;
    logic [7:0] frame_byte;
    logic [MADDR_W-1:0] at;
    logic [7:0][31:0]   counters_before;
    logic [5:0][31:0]   counts_expected;
    if (errors > 0)
      return;
    expect_job(j);
    for (int i = 0; i < 256; i++) begin
      slot_memory[i]  = {random32(), random32()};
      slot_written[i] = 1'b0;
    end
    sent = j;
    if (break_mode == "size" && !last_broken && expect_outcome == OUTCOME_DATA_FULL) begin
      sent.size_limit = j.size_limit / 2;
      last_broken     = 1'b1;
    end
    if (break_mode == "last" && !last_broken && expect_outcome == OUTCOME_DATA_LIMIT && expect_count >= 2) begin
      sent.last_seq = j.last_seq - 1'b1;
      last_broken   = 1'b1;
    end
    if (break_mode == "session" && jobs_run == 3)
      sent.session = j.session ^ 10'h001;
    if (break_mode == "slot" && !last_broken && jobs_run >= 3 && !expect_status && !expect_cut) begin
      sent.slot   = j.slot ^ 2'd1;
      last_broken = 1'b1;
    end
    if (break_mode == "budget" && !last_broken && j.first && !start_priority) begin
      sent.budget = 11'd2047;
      last_broken = 1'b1;
    end
    if (break_mode == "cut" && !last_broken && expect_cut && expect_count != 0) begin
      sent.budget = 11'd2047;
      last_broken = 1'b1;
    end
    job_model  = j;
    check_pass = 0;
    corrupt_mask = '0;
    if (break_mode == "data" && !last_broken && !expect_status && !expect_cut && expect_first_length > 8) begin
      last_broken = 1'b1;
      at = MADDR_W'(expect_start + MADDR_W'(expect_first_length + 1));
      corrupt_word = at[21:3];
      corrupt_mask = 64'h01 << (8 * (7 - int'(at[2:0])));
    end
    @(negedge clk);
    job       = sent;
    job_valid = 1'b1;
    if (release_on_offer) begin
      repeat (3) begin
        if (job_ready == (break_mode != "reset"))
          fail("reset_ready", "job_ready while in reset");
        @(negedge clk);
      end
      rst_n = 1'b1;
      release_on_offer = 1'b0;
    end
    while (!job_ready)
      @(negedge clk);
    job_active = 1'b1;
    counters_before = counters;
    @(negedge clk);
    job_valid = 1'b0;
    job       = '0;

    if (break_mode == "late" && !last_broken && jobs_run >= 5 && !expect_status && !expect_cut) begin
      job_active  = 1'b0;
      last_broken = 1'b1;
    end
    waited = 1;
    while (!done_valid && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (!expect_status && !expect_cut && expect_length >= 1400) begin
      full_frames++;
      if (waited < full_cycles_min)
        full_cycles_min = waited;
      if (waited > full_cycles_max)
        full_cycles_max = waited;
    end
    if (!expect_status && !expect_cut && !expect_rebuild && !expect_ecc
        && waited - (expect_length + 7) / 8 > overhead_max)
      overhead_max = waited - (expect_length + 7) / 8;
    if (ideal != 0 && !expect_status && !expect_cut && expect_length >= 1400 && waited > latency_bound
        && (speed == 0 || j.first))
      fail("latency", $sformatf("job %0d took %0d cycles for a %0d-byte frame", jobs_run + 1, waited, expect_length));
    while (!(done_valid && done_ready) && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    @(posedge clk);
    job_active = 1'b0;
    @(negedge clk);
    @(negedge clk);
    jobs_run++;
    job_cycles = waited;
    if (waited >= TIMEOUT) begin
      fail("timeout", $sformatf("job %0d for seq %0d did not finish", jobs_run, j.next_seq - seq_base));
      return;
    end

    // reads of the last build
    if (reads_granted > read_limit)
      fail("read_lead", $sformatf("job %0d read %0d words for %0d words of records, at most %0d expected",
                                  jobs_run, reads_granted, expect_words, read_limit));
    if (early_case && !expect_cut) begin
      early_jobs[start_priority]++;
      early_reads[start_priority] += reads_granted;
      early_words[start_priority] += expect_words;
    end
    if (done_taken.session != j.session || done_taken.generation != j.generation || done_taken.port != j.port
        || done_taken.slot != j.slot || done_taken.first != j.first)
      fail("done_identity", $sformatf("job %0d done names another job", jobs_run));
    if (done_taken.status != expect_status || done_taken.next_seq != j.next_seq + 64'(expect_count)
        || done_taken.range_done != expect_last || done_taken.frame_seq != j.next_seq)
      fail("done_result", $sformatf("job %0d seq +%0d status %0d/%0d next +%0d/+%0d last %0d/%0d",
                                    jobs_run, j.next_seq - seq_base, done_taken.status, expect_status,
                                    done_taken.next_seq - seq_base, j.next_seq + 64'(expect_count) - seq_base,
                                    done_taken.range_done, expect_last));

    // header fields of the result
    if (done_taken.reason !== expect_reason)
      fail("reason", $sformatf("job %0d reason %0d, expected %0d", jobs_run, done_taken.reason, expect_reason));
    if (done_taken.count !== expect_count)
      fail("count", $sformatf("job %0d count %0d, expected %0d", jobs_run, done_taken.count, expect_count));
    if (int'(done_taken.bytes) != expect_length - FRAME_HDR_BYTES - RESP_HDR_BYTES)
      fail("bytes", $sformatf("job %0d record bytes %0d, expected %0d", jobs_run, done_taken.bytes,
                              expect_length - FRAME_HDR_BYTES - RESP_HDR_BYTES));
    if (!expect_status && !expect_cut && done_taken.tail !== {expect_frame[62], expect_frame[63]})
      fail("tail", $sformatf("job %0d frame bytes 62 and 63 %h, expected %h", jobs_run, done_taken.tail,
                             {expect_frame[62], expect_frame[63]}));
    if (urgent_known && done_taken.urgent !== expect_urgent)
      fail("urgent", $sformatf("job %0d urgent %0d, expected %0d", jobs_run, done_taken.urgent, expect_urgent));
    if (done_taken.cut !== expect_cut)
      fail("cut", $sformatf("job %0d first %0d budget %0d seq +%0d cut %0d, expected %0d (count %0d/%0d, bytes %0d/%0d)",
                            jobs_run, j.first, j.budget, j.next_seq - seq_base, done_taken.cut, expect_cut,
                            done_taken.count, expect_count, done_taken.bytes,
                            expect_length - FRAME_HDR_BYTES - RESP_HDR_BYTES));

    // Data and records count only frames that are not cut, and each status
    // counts in its reason's counter.
    counts_expected    = '0;
    counts_expected[0] = 32'(!expect_status && !expect_cut);
    counts_expected[1] = !expect_status && !expect_cut ? 32'(expect_count) : '0;
    counts_expected[2] = 32'(expect_status && expect_reason == REASON_NOT_YET);
    counts_expected[3] = 32'(expect_status && expect_reason == REASON_MISSING);
    counts_expected[4] = 32'(expect_status && expect_reason == REASON_ERROR);
    counts_expected[5] = 32'(expect_status && expect_reason == REASON_TOO_LARGE);
    for (int k = 0; k < 6; k++)
      if (counters[k] - counters_before[k] != counts_expected[k])
        fail("counters", $sformatf("job %0d cut %0d status %0d: counter %0d rose by %0d, expected %0d", jobs_run,
                                   expect_cut, expect_status, k, counters[k] - counters_before[k],
                                   counts_expected[k]));

    // data words, from frame byte 64
    // A cut frame need not be written past the record that cut it, but every
    // word that it writes must be right.
    if (int'(done_taken.frame_len) != expect_length) begin
      fail("frame_length", $sformatf("job %0d frame length %0d, expected %0d", jobs_run, done_taken.frame_len,
                                     expect_length));
    end else if (expect_cut) begin
      for (int i = 64; i < expect_length; i++) begin
        frame_byte = slot_memory[i / 8][8 * (7 - i % 8) +: 8];
        if (slot_written[i / 8] && frame_byte !== expect_frame[i]) begin
          fail("frame_bytes", $sformatf("job %0d seq +%0d cut frame byte %0d is %h, expected %h", jobs_run,
                                        j.next_seq - seq_base, i, frame_byte, expect_frame[i]));
          break;
        end
      end
    end else begin
      for (int i = 64; i < expect_length; i++) begin
        frame_byte = slot_memory[i / 8][8 * (7 - i % 8) +: 8];
        if (frame_byte !== expect_frame[i]) begin
          fail("frame_bytes", $sformatf("job %0d seq +%0d byte %0d is %h, expected %h", jobs_run,
                                        j.next_seq - seq_base, i, frame_byte, expect_frame[i]));
          break;
        end
      end
    end
  endtask

  // done handshake
  always @(posedge clk)
    done_ready <= ideal != 0 || random_range(0, 3) != 0;

  // A budget at the wire bytes up to the end of a record that the parser
  // takes keeps that record, and one byte less cuts the frame there.
  task automatic aim_budget(inout job_t j);
    avail_e             status;
    logic [MADDR_W-1:0] start;
    logic [15:0]        run;
    job_t               probe;
    int                 kept;
    int                 bytes;
    int                 stop_kind;
    int                 reach;
    logic               ecc_stop;
    logic               cut;
    lookup(j.next_seq, 2, frontier, 1'b0, status, start, run);
    if (status != AVAIL_OK)
      return;
    probe       = j;
    probe.first = 1'b0;
    build_records(probe, 1'b0, start, kept, bytes, stop_kind, ecc_stop, reach, cut);
    if (takes == 0)
      return;
    j.budget = LEN_W'(STATUS_WIRE + take_end[random_range(0, takes - 1)] - random_range(0, 1));
  endtask

  // scenarios
  task automatic random_jobs(input int count);
    int          pick;
    logic [63:0] next_seq;
    job_t        j;
    for (int n = 0; n < count && errors == 0; n++) begin
      pick = random_range(0, 19);
      if (carry != 0 && random_range(0, 3) == 0)
        next_seq = carry_boundary - 64'(random_range(0, 8));
      else if (pick < 14)
        next_seq = seq_base + 64'(random_range(0, int'(newest_model - seq_base)));
      else if (pick < 15)
        next_seq = newest_model + 64'(random_range(1, 3));
      else if (pick < 17)
        next_seq = seq_base - 64'(random_range(1, 100));
      else if (pick < 18)
        next_seq = newest_model - 64'(INDEX_ENTRIES) - 64'(random_range(0, 70000));
      else
        next_seq = newest_model - 64'(INDEX_ENTRIES - 1) + 64'(random_range(-3, 3));
      j = random_job(next_seq, random_span(), random_size_limit());
      if (j.first && random_range(0, 3) == 0)
        aim_budget(j);
      run_job(j);
    end
  endtask

  // a seq whose record has at least the given length
  function automatic int find_record(input int min_length, input int min_index);
    for (int i = min_index; i < record_total - 1; i++)
      if (record_length[i] >= min_length && record_seq[i + 1] == record_seq[i] + 1
          && !record_corrupt[i] && !record_corrupt[i + 1])
        return i;
    return -1;
  endfunction

  // three intact consecutive records of at most 40 bytes
  function automatic int find_short(input int min_index);
    for (int i = min_index; i < record_total - 3; i++)
      if (record_length[i] <= 40 && record_length[i + 1] <= 40 && record_length[i + 2] <= 40
          && record_seq[i + 2] == record_seq[i] + 2 && record_seq[i + 3] == record_seq[i] + 3
          && !record_corrupt[i] && !record_corrupt[i + 1] && !record_corrupt[i + 2] && !record_corrupt[i + 3])
        return i;
    return -1;
  endfunction

  // two intact consecutive records that fit one full-size datagram
  function automatic int find_pair(input int min_index);
    for (int i = min_index; i < record_total - 1; i++)
      if (record_length[i] >= 60 && record_length[i] <= 400 && record_length[i + 1] >= 40
          && record_length[i + 1] <= 600 && record_seq[i + 1] == record_seq[i] + 1
          && !record_corrupt[i] && !record_corrupt[i + 1])
        return i;
    return -1;
  endfunction

  // datagrams that end early: at the range end, at the sampled newest, at a
  // gap, at a failed check and at a record that does not fit
  task automatic early_jobs_run();
    int record;
    int count;
    early_case = 1'b1;
    record = 0;
    for (int n = 0; n < 12; n++) begin
      record = find_short(record + 1);
      if (record < 0)
        break;
      run_job(random_job(record_seq[record], n % 3, 1472));
      begin
        logic [63:0] newest_before;
        newest_before = newest_model;
        newest_model  = record_seq[record + 1];
        run_job(random_job(record_seq[record], 50, 1472));
        newest_model = newest_before;
      end
    end
    count = 0;
    for (int i = 40; i < record_total - 2 && count < 6; i++)
      if (record_seq[i + 1] != record_seq[i] + 1 && record_length[i] <= 200 && !record_corrupt[i]) begin
        run_job(random_job(record_seq[i], 20, 1472));
        count++;
      end
    count = 0;
    for (int i = 40; i < record_total - 2 && count < 4; i++)
      if (record_corrupt[i + 1] && record_seq[i + 1] == record_seq[i] + 1 && !record_corrupt[i]
          && record_length[i] <= 200) begin
        run_job(random_job(record_seq[i], 20, 1472));
        count++;
      end
    count = 0;
    for (int i = 40; i < record_total - 2 && count < 4; i++)
      if (record_length[i] >= 300 && record_length[i] <= 700 && record_length[i + 1] >= 800
          && record_seq[i + 1] == record_seq[i] + 1 && !record_corrupt[i] && !record_corrupt[i + 1]) begin
        run_job(random_job(record_seq[i], 20, 1472));
        count++;
      end
    early_case = 1'b0;
    $display("early-ending datagrams without first-frame priority %0d, reads %0d for %0d words of records",
             early_jobs[0], early_reads[0], early_words[0]);
    $display("early-ending datagrams with first-frame priority %0d, reads %0d for %0d words of records",
             early_jobs[1], early_reads[1], early_words[1]);
    if (early_jobs[0] < 10 || early_jobs[1] < 10)
      fail("coverage", $sformatf("only %0d and %0d datagrams that end early", early_jobs[0], early_jobs[1]));
  endtask

  task automatic directed_jobs();
    int                 record;
    int                 count;
    job_t               j;
    logic [WADDR_W-1:0] word;
    logic [MADDR_W-1:0] at;

    // every first-record alignment, long and short records
    for (int offset = 0; offset < 8; offset++)
      for (int i = 1; i < record_total - 4; i++)
        if (record_addr[i][2:0] == 3'(offset) && seq_record[int'(record_seq[i] - seq_base)] == i) begin
          run_job(random_job(record_seq[i], 40, 1472));
          run_job(random_job(record_seq[i], 2, random_range(30, 200)));
          break;
        end

    // embedded sequence number mismatch in the first record
    for (int i = 1; i < record_total; i++)
      if (record_corrupt[i]) begin
        run_job(held(random_job(record_seq[i], 3, 1472)));
        break;
      end

    // a record larger than the size limit
    record = find_record(600, 1);
    if (record >= 0)
      run_job(held(random_job(record_seq[record], 5, 400)));

    // ECC error in the first record and in a later one
    record = find_record(100, 10);
    if (record >= 0) begin
      word = 19'((record_addr[record] + MADDR_W'(record_length[record] / 2)) >> 3);
      word_error[word[MEMORY_W-1:0]] = 1'b1;
      run_job(held(random_job(record_seq[record], 10, 1472)));
      if (record > 3)
        run_job(held(random_job(record_seq[record - 3], 10, 1472)));
      run_job(held(random_job(record_seq[record - 1], 10, 1472)));
      // The cut comes before the parser reaches the error in the body of the
      // record that crosses the budget.
      j        = random_job(record_seq[record], 10, 1472);
      j.first  = 1'b1;
      j.budget = LEN_W'(STATUS_WIRE + record_length[record] + 1);
      run_job(j);
      word_error[word[MEMORY_W-1:0]] = 1'b0;
    end
    record = find_record(8, 40);
    while (record >= 0 && (record_length[record] > 800 || record + 2 >= record_total
                           || record_seq[record + 2] != record_seq[record] + 2))
      record = find_record(8, record + 1);
    if (record >= 0) begin
      at = record_addr[record + 1] + MADDR_W'(8);
      word_error[at[MEMORY_W+2:3]] = 1'b1;
      run_job(held(random_job(record_seq[record], 10, 1472)));
      word_error[at[MEMORY_W+2:3]] = 1'b0;
    end

    // post-read check fails after an overwrite
    record = find_record(8, 20);
    if (record >= 0) begin
      frontier_after = record_addr[record] + MADDR_W'(HIST_SPACE) + MADDR_W'(1);
      overwrite_armed = 1'b0;
      run_job(held(random_job(record_seq[record], 30, 1472)));
      frontier_after  = frontier;
      overwrite_armed = 1'b0;
    end

    // the first record leaves the index window while it is read
    record = find_record(200, 60);
    if (record >= 0) begin
      logic [63:0] newest_before;
      newest_before = newest_model;
      newest_after  = record_seq[record] + 64'(INDEX_ENTRIES + 100);
      run_job(held(random_job(record_seq[record], 30, 1472)));
      if (newest_armed)
        window_passes++;
      newest_model = newest_before;
      newest_after = '0;
      newest_armed = 1'b0;
    end

    // a record close to being overwritten reads as missing at dispatch
    record = find_record(8, 70);
    if (record >= 0) begin
      logic [MADDR_W-1:0] frontier_before;
      frontier_before = frontier;
      frontier        = record_addr[record] + MADDR_W'(HIST_SPACE - 1000);
      frontier_after  = frontier;
      run_job(held(random_job(record_seq[record], 30, 1472)));
      frontier       = frontier_before;
      frontier_after = frontier;
    end

    // loss window inside a later record, then inside the first record's body
    record = find_pair(30);
    if (record >= 0) begin
      loss_from = record_addr[record + 1] + MADDR_W'(20);
      loss_to   = loss_from + MADDR_W'(8);
      run_job(held(random_job(record_seq[record], 20, 1472)));
      loss_from = record_addr[record] + MADDR_W'(30);
      loss_to   = loss_from + MADDR_W'(8);
      run_job(held(random_job(record_seq[record], 20, 1472)));
      loss_from = record_addr[record];
      loss_to   = loss_from + MADDR_W'(1);
      run_job(held(random_job(record_seq[record], 20, 1472)));
      loss_from = '0;
      loss_to   = '0;
    end

    // core reset in the middle of a stream, then a job offered in reset
    record = find_record(1000, 50);
    if (record >= 0 && errors == 0) begin
      @(negedge clk);
      job       = random_job(record_seq[record], 20, 1472);
      expect_job(job);
      job_model  = job;
      check_pass = 0;
      job_valid  = 1'b1;
      while (!job_ready)
        @(negedge clk);
      job_active = 1'b1;
      @(negedge clk);
      job_valid = 1'b0;
      repeat (30) @(negedge clk);
      rst_n      = 1'b0;
      job_active = 1'b0;
      release_on_offer = 1'b1;
      run_job(random_job(record_seq[record], 20, 1472));
      resets_done++;
    end

    // range that ends at newest while last_seq is further
    record = find_pair(40);
    if (record >= 0) begin
      logic [63:0] newest_before;
      newest_before = newest_model;
      newest_model  = record_seq[record + 1];
      run_job(random_job(record_seq[record], 50, 1472));
      run_job(random_job(newest_model + 64'd1, 50, 1472));
      newest_model = newest_before;
    end

    // first frames of two records under budgets that cut at once, at the first
    // record and at the second, and that just hold the frame
    record = find_pair(50);
    if (record >= 0) begin
      int first_end;
      int both_end;
      first_end = STATUS_WIRE + record_length[record] + 2;
      both_end  = first_end + record_length[record + 1] + 2;
      for (int shape = 0; shape < 6; shape++) begin
        j = random_job(record_seq[record], 1, 1472);
        j.first = 1'b1;
        case (shape)
          0:       j.budget = LEN_W'(random_range(0, STATUS_WIRE - 1));
          1:       j.budget = LEN_W'(first_end - 1);
          2:       j.budget = LEN_W'(first_end);
          3:       j.budget = LEN_W'(both_end - 1);
          4:       j.budget = LEN_W'(both_end);
          default: j.budget = LEN_W'(STATUS_WIRE - 1);
        endcase
        run_job(j);
      end
    end

    early_jobs_run();

    // missing scans: at the scan limit, capped by last_seq, below the window
    run_job(random_job(seq_base - 64'd200, 1000, 1472));
    run_job(random_job(seq_base - 64'd200, 10, 1472));
    run_job(random_job(seq_base - 64'd20, 1000, 1472));
    run_job(random_job(newest_model - 64'(INDEX_ENTRIES) - 64'd100, 50, 1472));
    run_job(random_job(newest_model - 64'(INDEX_ENTRIES) - 64'd100, 500, 1472));
    run_job(random_job(newest_model - 64'(INDEX_ENTRIES) - 64'd70000, 65534, 1472));
    j = random_job(newest_model - 64'(INDEX_ENTRIES), 500, 1472);
    run_job(j);
  endtask

  // full frames of each record length, ended by the size limit and by the count
  // Only first frames are held to the latency bound. A continuation that ends
  // at its count waits for the parse of each of its last records.
  task automatic speed_jobs();
    int   fit;
    int   record;
    int   most [2][2];
    job_t j;
    for (int c = 0; c < SPEED_CLASSES; c++) begin
      fit  = 1452 / (speed_length(c) + 2);
      most = '{'{0, 0}, '{0, 0}};
      for (int n = 0; n < 3; n++)
        for (int first = 0; first < 2; first++)
          for (int counted = 0; counted < 2; counted++) begin
            record = speed_start[c] + n * fit + n;
            j = random_job(record_seq[record], counted != 0 ? fit - 1 : 65534, 1472);
            j.first  = 1'(first);
            j.budget = 11'd2047;
            run_job(j);
            if (job_cycles > most[first][counted])
              most[first][counted] = job_cycles;
          end
      $display("speed: %0d records of %0d bytes, first frame in %0d cycles (%0d ended by its count), continuation in %0d (%0d)",
               fit, speed_length(c), most[1][0], most[1][1], most[0][0], most[0][1]);
    end
  endtask

  // protocol and outcome summary
  task automatic report_coverage();
    string names [OUTCOME_COUNT];
    names = '{"data", "data_limit", "data_newest", "data_full", "data_gap", "data_ecc", "not_yet",
              "missing_below", "missing_scan", "missing_limit", "error_lost", "error_ecc", "error_seq",
              "too_large", "rebuild_missing", "rebuild_lost", "rebuild_error", "cut_at_once", "cut_first",
              "cut_later"};
    for (int i = 1; i < OUTCOME_COUNT; i++) begin
      $display("outcome %-16s %0d", names[i], outcome_seen[i]);
      if (outcome_seen[i] == 0)
        fail("coverage", $sformatf("outcome %s never seen", names[i]));
    end
    if (resets_done == 0)
      fail("coverage", "no reset in the middle of a job");
    if (budget_drops == 0)
      fail("coverage", "no first frame outgrew its budget");
    if (budget_holds == 0)
      fail("coverage", "no first frame kept its priority under a budget below 1,600");
    if (budget_edge_kept == 0 || budget_edge_cut == 0)
      fail("coverage", $sformatf("first frames at exactly their budget %0d, one byte past it %0d", budget_edge_kept,
                                 budget_edge_cut));
    if (window_passes == 0)
      fail("coverage", "no record left the index window during its read");
    if (reads_held == 0 && read_ready_percent < 100)
      fail("coverage", "no read request held past the end of its stream");
    for (int i = 0; i < 8; i++)
      if (offset_seen[i] == 0)
        fail("coverage", $sformatf("first record offset %0d never seen", i));
    for (int i = 0; i < 4; i++) begin
      if (length_seen[i] == 0)
        fail("coverage", $sformatf("record byte class %0d never seen", i));
      if (limit_seen[i] == 0)
        fail("coverage", $sformatf("size limit class %0d never seen", i));
    end
    $display("first frames cut at their budget %0d, that kept their priority %0d, at exactly their budget %0d, one byte past it %0d",
             budget_drops, budget_holds, budget_edge_kept, budget_edge_cut);
    $display("read requests held past the end of their stream %0d", reads_held);
    $display("reads %0d, most outstanding %0d, counters %0d %0d %0d %0d %0d %0d %0d %0d", reads_total,
             max_outstanding, counters[0], counters[1], counters[2], counters[3], counters[4], counters[5],
             counters[6], counters[7]);
  endtask

  logic [PORTS-1:0][47:0] macs;

  initial begin
    if (!$value$plusargs("break=%s", break_mode))
      break_mode = "none";
    if (!$value$plusargs("jobs=%d", job_total))
      job_total = 600;
    if (!$value$plusargs("seed=%d", seed))
      seed = 64'd1;
    seed = seed * 64'd2654435761 + 64'd12345;
    if (break_mode == "outstanding")
      outstanding_limit = 12;
    if (!$value$plusargs("ideal=%d", ideal))
      ideal = 0;
    if (!$value$plusargs("saturated=%d", saturated))
      saturated = 0;
    if (!$value$plusargs("speed=%d", speed))
      speed = 0;
    if (!$value$plusargs("early=%d", early))
      early = 0;
    if (!$value$plusargs("carry=%d", carry))
      carry = 0;
    if (!$value$plusargs("slot_ready=%d", tx_ready_percent))
      tx_ready_percent = 80;
    if (break_mode == "latency") begin
      ideal = 1;
      latency_bound = 150;
    end
    void'($value$plusargs("latency_bound=%d", latency_bound));
    if (ideal != 0) begin
      index_ready_percent = 100;
      read_ready_percent  = 100;
      tx_ready_percent    = 100;
      read_latency_max    = 12;
    end
    if (break_mode == "bank" || break_mode == "retire" || break_mode == "stall")
      job_total = 20;

    cfg.server_ip        = 32'hC0A8_0A01;
    cfg.server_udp       = 16'd9100;
    cfg.feed_udp         = 16'd9000;
    cfg.max_feed_payload = 11'd1450;
    for (int p = 0; p < PORTS; p++)
      macs[p] = {24'h02_00_5E, 8'(p), 16'(random32())};
    cfg.port_mac = macs;
    job_valid      = 1'b0;
    job            = '0;
    newest_seq     = '0;
    logged_any     = 1'b1;
    ix_resp_valid  = 1'b0;
    ix_resp_status = '0;
    ix_resp_addr   = '0;
    ix_resp_run    = '0;
    rsp_valid      = '0;
    for (int i = 0; i < 256; i++)
      tag_busy[i] = 1'b0;

    if (speed != 0)
      build_runs(MADDR_W'(HIST_SPACE - 180000 + random_range(0, 7)));
    else
      build_history(MADDR_W'(HIST_SPACE - 180000 + random_range(0, 7)), 4, 2);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    if (speed != 0) begin
      speed_jobs();
    end else if (early != 0) begin
      early_jobs_run();
    end else begin
      if (break_mode != "nocover")
        directed_jobs();
      random_jobs(job_total);
      if (break_mode != "bank" && break_mode != "retire" && break_mode != "stall")
        report_coverage();
    end

    $display("%0d full frames in %0d to %0d cycles, most cycles beyond the frame words %0d",
             full_frames, full_cycles_min, full_cycles_max, overhead_max);
    if (carry != 0)
      $display("data datagrams whose records carry into bit 16 or above of the sequence number %0d", carry_datagrams);
    $display("%0d jobs, %0d errors", jobs_run, errors);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL");
    end
  end

  always @(posedge clk)
    newest_seq <= newest_model;

endmodule
