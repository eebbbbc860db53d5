module range_reader
  import retx_pkg::*;
#(
  parameter int ID = 0
) (
  input  logic                            clk,
  input  logic                            rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t                            cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                            job_valid,
  output logic                            job_ready,
  input  job_t                            job,

  output logic                            done_valid,
  input  logic                            done_ready,
  output done_t                           done,

  output logic                            ix_req_valid,
  input  logic                            ix_req_ready,
  output logic [63:0]                     ix_req_seq,
  output logic [LEN_W:0]                  ix_req_span,
  output logic                            ix_req_priority,
  output logic                            ix_req_check,
  input  logic                            ix_resp_valid,
  input  logic [1:0]                      ix_resp_status,
  input  logic [MADDR_W-1:0]              ix_resp_addr,
  input  logic [15:0]                     ix_resp_run,

  output logic [1:0]                      rd_valid,
  input  logic [1:0]                      rd_ready,
  output logic [1:0][WADDR_W-1:0]         rd_addr,
  output logic [1:0][TAG_W-1:0]           rd_tag,
  output logic                            rd_first,
  input  logic [1:0]                      rsp_valid,
  input  logic [1:0][READER_W-1:0]        rsp_reader,
  input  logic [1:0][TAG_W-1:0]           rsp_tag,
  input  logic [1:0][63:0]                rsp_data,
  input  logic [1:0]                      rsp_error,

  input  logic [63:0]                     newest_seq,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                            logged_any,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                            txw_valid,
  output logic                            txw_more,
  input  logic                            txw_ready,
  output logic [PORT_W-1:0]               txw_port,
  output logic [CLIENT_PORTS-1:0]         txw_port_select,
  output logic [SLOT_W-1:0]               txw_slot,
  output logic [SLOT_ADDR_W-1:0]          txw_addr,
  output logic [63:0]                     txw_data,

  output logic [7:0][COUNTER_STEP_W-1:0]  counter_steps
);

  // The reorder buffer holds ROB_DEPTH words, half of them per bank, and the
  // tag is {epoch, buffer index}. Responses of an older epoch are dropped.
  localparam int ROB_DEPTH = 32;
  localparam int ROB_W     = 5;
  localparam int EPOCH_W   = 2;
  localparam int EPOCHS    = 4;
  localparam int WORD_W    = 8;
  localparam int POS_W     = 11;
  localparam int SCAN_W    = 7;
  localparam logic [LEN_W:0] PREFIX_SPAN = 12'd2;
  localparam int LEAD      = 16;
  localparam int SLACK     = 8;

  typedef enum logic [3:0] {
    S_IDLE,
    S_LOOKUP,
    S_LOOKUP_WAIT,
    S_SCAN,
    S_START,
    S_STREAM,
    S_FINISH,
    S_DONE
  } state_e;

  state_e state;

  /* verilator lint_off UNUSEDSIGNAL */
  job_t                job_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                single_mode;
  logic                rebuilt;
  logic [7:0]          newest_span;
  logic [16:0]         remaining;
  logic [LEN_W-1:0]    record_room;

  // result of the datagram
  logic                result_status;
  reason_e             result_reason;
  logic [15:0]         result_count;
  logic [POS_W-1:0]    result_bytes;
  logic                result_ecc;
  logic [LEN_W-1:0]    done_frame_len;
  logic [63:0]         done_next_seq;

  // post-read check
  logic                check_needed;
  logic                check_issued;
  logic                check_answered;

  // missing run scan
  logic [SCAN_W-1:0]   scan_target;
  logic [SCAN_W-1:0]   scan_issued;
  logic [SCAN_W-1:0]   scan_answered;
  logic [SCAN_W-1:0]   scan_count;
  logic                scan_stopped;

  // stream geometry
  logic [2:0]          first_lap;
  logic [WADDR_W-1:0]  first_word;
  logic [2:0]          first_offset;
  logic                shift_extra;
  logic [2:0]          shift_bytes;
  logic [WORD_W-1:0]   issue_limit;
  logic [WORD_W-1:0]   lead_limit;
  logic [7:0]          allowed;

  // read issue
  logic [1:0][WORD_W-1:0]     issue_index;
  logic [EPOCH_W-1:0]         epoch;
  logic [EPOCHS-1:0][5:0]     epoch_outstanding;
  logic [5:0]                 outstanding;
  logic [ROB_DEPTH-1:0]       rob_valid;

  // slot write queue
  logic [1:0]                   out_count;
  logic [1:0]                   out_next;
  logic [1:0]                   out_place;
  logic                         out_space;
  logic                         out_push;
  logic                         out_pop;
  logic [SLOT_ADDR_W+63:0]      out_word;
  logic [2:0][SLOT_ADDR_W+63:0] out_queue;

  // fetch pipeline
  logic [WORD_W-1:0]   fetch_index;
  logic                fetch_valid;
  logic                fetch_virtual;
  logic                fetch_half;
  logic                use_valid;
  logic [63:0]         use_data;
  logic                use_error;
  logic [WORD_W-1:0]   use_index;
  logic [WORD_W-1:0]   step_word;  // use_index - 2
  logic [63:0]         prev_data;
  logic                prev_error;
  logic                prev2_error;
  logic [15:0]         tail_bytes;

  // record parser
  logic                parse_done;
  logic                record_open;
  logic [POS_W-1:0]    record_start;
  logic [WORD_W-1:0]   record_last_word;
  logic [POS_W-1:0]    next_start;
  logic [POS_W-1:0]    step_room;  // size limit - 20 - (next_start - first_offset)
  logic [7:0]          record_count;
  logic [7:0]          record_next;
  logic                record_is_last;
  logic [8:0]          expected_low;  // next_seq[7:0] + record_count
  logic [55:0]         carried_high;  // next_seq[63:8] + 1

  // first-frame priority
  logic                budget_short;
  logic                over_budget;
  logic                result_urgent;
  logic                result_cut;
  logic                cut_now;
  logic [POS_W-1:0]    budget_limit;
  logic [CLIENT_PORTS-1:0] port_select;

  logic [1:0][64:0]    rob_rdata;
  logic [64:0]         rob_word;

  // index responses
  avail_e              lookup_status;
  assign lookup_status = avail_e'(ix_resp_status);

  logic [63:0] newest_distance;
  logic        below_window;
  assign newest_distance = newest_seq - job_q.next_seq;
  assign below_window    = |newest_distance[63:INDEX_W];

  // A range spans at most 65,535 sequence numbers, so the part still to serve
  // is kept as a 17-bit offset from next_seq.
  logic [15:0] remaining_count;
  assign remaining_count = remaining[16] || (&remaining[15:0]) ? 16'hFFFF : remaining[15:0] + 16'd1;

  logic [15:0] missing_run;
  assign missing_run = (ix_resp_run > remaining_count) ? remaining_count : ix_resp_run;

  // A datagram takes at most 255 records, because allowed is at most 255.
  assign record_next = record_count + 1'b1;

  // shared adder for the lookups, the post-read check and the done record
  logic [15:0] seq_offset;
  logic [63:0] seq_sum;
  assign seq_sum = job_q.next_seq + 64'(seq_offset);

  // Compares with a constant are written as logic, because the carry chain
  // that synthesis gives them costs more than the few LUTs.
  function automatic logic below(input logic [15:0] value, input logic [15:0] limit);
    below = 1'b0;
    for (int i = 0; i < 16; i++)
      below = limit[i] ? (!value[i] || below) : (!value[i] && below);
  endfunction

  // job intake, closed while in reset
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      job_ready <= 1'b0;
    else
      job_ready <= (state == S_IDLE && !(job_valid && job_ready)) || (state == S_DONE && done_ready);

  // read issue
  logic [1:0]              issue_allowed;
  logic [1:0]              issue_grant;
  logic [1:0]              read_held;
  logic                    streaming;

  assign streaming = (state == S_STREAM) && !parse_done;

  for (genvar b = 0; b < 2; b++) begin : g_issue
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WORD_W-1:0] ahead;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [WORD_W-1:0] index;
    assign index            = issue_index[b];
    assign ahead            = index - fetch_index;
    assign issue_allowed[b] = streaming && (index < issue_limit) && (index < lead_limit)
                            && !(|ahead[WORD_W-1:ROB_W]) && below(16'(outstanding), 16'(ROB_DEPTH - 1));
    assign rd_valid[b]      = issue_allowed[b] || read_held[b];
    assign rd_addr[b]       = first_word + WADDR_W'(index);
    assign rd_tag[b]        = TAG_W'({epoch, index[ROB_W-1:0]});
  end

  assign issue_grant = rd_valid & rd_ready;

  // A read request stays up with its address and tag until it is granted,
  // also when the parser ends the stream or the issue limit falls below it,
  // because the history store may have taken it already. The stream ends
  // only when no request is up, so nothing moves under a held request.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_held <= '0;
    else
      read_held <= rd_valid & ~rd_ready;

  // responses for this reader
  logic [1:0]               response_mine;
  logic [1:0]               response_live;
  logic [1:0][EPOCH_W-1:0]  response_epoch;
  logic [1:0][ROB_W-1:0]    response_index;

  for (genvar b = 0; b < 2; b++) begin : g_response
    logic [ROB_W+EPOCH_W-1:0] tag;
    assign tag               = rsp_tag[b][ROB_W+EPOCH_W-1:0];
    assign response_epoch[b] = tag[ROB_W +: EPOCH_W];
    assign response_index[b] = tag[ROB_W-1:0];
    assign response_mine[b]  = rsp_valid[b] && (rsp_reader[b] == READER_W'(ID));
    assign response_live[b]  = response_mine[b] && (response_epoch[b] == epoch) && (state == S_STREAM);
  end

  // reorder buffer, one half per bank
  logic              fetch_now;
  logic              fetch_real;
  logic              fetch_bank;
  logic [1:0]        rob_re;

  for (genvar b = 0; b < 2; b++) begin : g_rob
    sram_2p #(
      .WORDS (ROB_DEPTH / 2),
      .BITS  (65)
    ) u_rob (
      .wclk  (clk),
      .we    (response_live[b]),
      .waddr (response_index[b][ROB_W-1:1]),
      .wdata ({rsp_error[b], rsp_data[b]}),
      .rclk  (clk),
      .re    (rob_re[b]),
      .raddr (fetch_index[ROB_W-1:1]),
      .rdata (rob_rdata[b])
    );
  end

  assign rob_word = rob_rdata[fetch_half];

  // fetch, read, use
  logic              use_fire;
  logic              use_free;
  logic              fetch_move;
  logic              fetch_open;
  logic [WORD_W-1:0] frame_word;
  logic              frame_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]      shift_window;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]       shifted_word;

  // Words 0 to 7 of the slot are the header writer's. Only frame bytes 62 and
  // 63 of word 7 come from the stream, and they leave in the result.
  assign frame_word   = use_index + WORD_W'(7) - WORD_W'(shift_extra);
  assign frame_write  = |frame_word[WORD_W-1:3];
  assign shift_window = {prev_data, use_data} << {shift_bytes, 3'b000};
  assign shifted_word = shift_window[127:64];

  assign use_fire   = streaming && use_valid && (!frame_write || out_space);
  assign use_free   = !use_valid || use_fire;
  assign fetch_move = fetch_valid && use_free;
  assign fetch_open = !fetch_valid || use_free;
  assign fetch_bank = first_word[0] ^ fetch_index[0];
  // Two words past the issue limit enter as zeros without a read, so that the
  // parser, which looks two words ahead, can finish at the end of the stream.
  assign fetch_real = fetch_index < issue_limit;
  assign fetch_now  = streaming && fetch_open
                   && (fetch_real ? rob_valid[fetch_index[ROB_W-1:0]] : (fetch_index < issue_limit + WORD_W'(2)));
  assign rob_re     = {2{fetch_now && fetch_real}} & {fetch_bank, !fetch_bank};

  // record parser, one step per word, looking at words m, m+1 and m+2
  logic              step_valid;
  logic [2:0]        step_offset;
  logic              step_close;
  logic              step_start;
  logic [15:0]       step_length;
  logic [POS_W-1:0]  step_end;
  logic [WORD_W-1:0] step_last_word;
  logic              step_prefix_error;
  logic              step_seq_error;
  logic              step_fits;
  logic              step_seq_ok;
  logic              step_low_ok;
  logic              step_high_ok;
  logic              step_full;
  logic              parse_step;

  assign step_valid  = use_fire && (|use_index[WORD_W-1:1]);
  assign step_offset = next_start[2:0];
  assign step_close  = record_open && (record_last_word == step_word);
  assign step_start  = (!record_open || step_close) && (next_start[POS_W-1:3] == step_word);
  assign step_full   = below(16'(step_room), 16'd10);

  // The record at next_start is aligned one shift ahead, so that the parser
  // starts from flip-flops. At every shift of the window the two words that
  // move up are aligned at the offset that next_start takes. A start that is
  // not taken ends the parse, so its offset needs no check, and no start is
  // seen before the first step, because next_start[10:3] is then 0.
  logic [2:0]       next_offset;
  logic [15:0]      length_next;
  logic [55:0]      high_next;
  logic [7:0]       low_next;
  logic [POS_W-1:0] length_low;
  logic             length_high;
  logic [6:0]       high_base_match;     // sequence bytes 7 to 1 equal next_seq
  logic [6:0]       high_carried_match;  // the same against carried_high
  logic [7:0]       low_byte;            // sequence byte 0 below offset 7

  assign next_offset = step_start ? step_end[2:0] : next_start[2:0];

  /* verilator lint_off UNUSEDSIGNAL */
  always_comb begin
    logic [127:0] aligned;
    aligned     = next_offset[2] ? {prev_data, use_data} << 32 : {prev_data, use_data};
    aligned     = next_offset[1] ? aligned << 16 : aligned;
    aligned     = next_offset[0] ? aligned << 8 : aligned;
    length_next = aligned[127:112];
    high_next   = aligned[111:56];
    low_next    = aligned[55:48];
  end
  /* verilator lint_on UNUSEDSIGNAL */

  // The sequence compare is split by byte, so that only a 7-input AND is left
  // in the parser decision.
  logic [55:0] base_difference;
  logic [55:0] carried_difference;
  logic [6:0]  base_match_next;
  logic [6:0]  carried_match_next;

  assign base_difference    = high_next ^ job_q.next_seq[63:8];
  assign carried_difference = high_next ^ carried_high;

  for (genvar i = 0; i < 7; i++) begin : g_seq_byte
    assign base_match_next[i]    = !(|base_difference[8*i +: 8]);
    assign carried_match_next[i] = !(|carried_difference[8*i +: 8]);
  end

  always_ff @(posedge clk)
    if (use_fire) begin
      length_low         <= length_next[POS_W-1:0];
      length_high        <= |length_next[15:POS_W];
      low_byte           <= low_next;
      high_base_match    <= base_match_next;
      high_carried_match <= carried_match_next;
    end

  assign step_length = {{(16-POS_W){length_high}}, length_low};

  assign step_end          = next_start + POS_W'(2) + step_length[POS_W-1:0];
  assign step_last_word    = WORD_W'((step_end - POS_W'(1)) >> 3);
  assign step_prefix_error = (step_offset == 3'd7) && prev_error;
  assign step_seq_error    = prev_error || ((step_offset == 3'd7) && use_error);
  assign step_seq_ok       = (|step_length[15:3]) && step_low_ok && step_high_ok;

  // The record must carry next_seq + record_count. It is compared with
  // registers, so that the shared adder stays out of the parser decision.
  // expected_low holds the low byte and its carry, which is enough because a
  // datagram takes at most 255 records. The upper bits are compared with both
  // of their values and the carry picks a result, which maps to fewer LUTs
  // than picking the operand. At offset 7 the low byte is the first byte of
  // the newest word, which is not there at the shift.
  assign step_low_ok  = (step_offset == 3'd7 ? use_data[63:56] : low_byte) == expected_low[7:0];
  assign step_high_ok = expected_low[8] ? &high_carried_match : &high_base_match;

  // A record fits when its length and prefix, step_length + 2, are within the
  // room. The room is below 2,048, so one 12-bit difference decides it.
  logic [POS_W:0] step_margin;
  assign step_margin = {1'b0, step_room} - {1'b0, step_length[POS_W-1:0]};
  assign step_fits   = !(|step_length[15:POS_W]) && !step_margin[POS_W] && (|step_margin[POS_W-1:1]);

  // LAST is registered one cycle behind the result. The result never changes
  // in the cycle of the done decision, so the flag takes its final value at
  // the edge that raises done_valid.
  logic last_flag;

  always_ff @(posedge clk)
    last_flag <= !remaining[16] && (result_count > remaining[15:0]);

  logic data_write;
  assign data_write = streaming && use_valid && frame_write;

  // Slot writes leave through a three-word queue. The crossbar's grant comes
  // one cycle after the choice and reaches only the queue, never the stream
  // pipeline, and three words keep one write per cycle while it is granted
  // in every cycle.
  assign out_space = out_count != 2'd3;
  assign out_push  = data_write && out_space;
  assign out_pop   = txw_ready;
  assign out_word  = {SLOT_ADDR_W'(frame_word), shifted_word};
  assign out_next  = out_count + 2'(out_push) - 2'(out_pop);
  assign out_place = out_count - 2'(out_pop);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_count <= '0;
      txw_valid <= 1'b0;
      txw_more  <= 1'b0;
    end else begin
      out_count <= out_next;
      txw_valid <= out_next != 2'd0;
      txw_more  <= out_next[1];
    end

  always_ff @(posedge clk) begin
    if (out_push && out_place == 2'd0)
      out_queue[0] <= out_word;
    else if (out_pop)
      out_queue[0] <= out_queue[1];
    if (out_push && out_place == 2'd1)
      out_queue[1] <= out_word;
    else if (out_pop)
      out_queue[1] <= out_queue[2];
    if (out_push && out_place == 2'd2)
      out_queue[2] <= out_word;
  end

  assign txw_port  = job_q.port;
  assign txw_port_select = port_select;
  assign txw_slot  = job_q.slot;
  assign txw_addr  = out_queue[0][SLOT_ADDR_W+63:64];
  assign txw_data  = out_queue[0][63:0];

  // done decision
  logic done_now;
  assign done_now = (state == S_FINISH) && (!check_needed || check_answered) && (out_count == 2'd0);

  // index requests
  logic check_pending;
  assign check_pending = (state == S_FINISH) && check_needed && !check_issued;

  // The post-read check names the first record by its address, so a record
  // that leaves the index window during the read is still sent. The bits above
  // the address are ignored by the history unit.
  always_comb begin
    ix_req_valid = 1'b0;
    ix_req_check = 1'b0;
    ix_req_seq   = seq_sum;
    ix_req_span  = PREFIX_SPAN;
    case (state)
      S_LOOKUP: ix_req_valid = 1'b1;
      S_SCAN:   ix_req_valid = !scan_stopped && (scan_issued < scan_target);
      S_FINISH: begin
        ix_req_valid = check_pending;
        ix_req_check = 1'b1;
        ix_req_seq[MADDR_W-1:0] = {first_lap, first_word, first_offset};
        ix_req_span  = (result_bytes == '0) ? PREFIX_SPAN : (LEN_W+1)'(result_bytes);
      end
      default: ;
    endcase
  end

  // Offsets from next_seq for the shared adder. The scan lookups take their
  // sequence numbers straight from it. In the stream it follows the record
  // count, which only ix_req_seq shows.
  always_comb
    case (state)
      S_SCAN:   seq_offset = 16'(scan_issued);
      S_STREAM: seq_offset = 16'(record_count);
      S_FINISH: seq_offset = result_count;
      default:  seq_offset = '0;
    endcase

  // stream start
  logic [EPOCH_W-1:0] next_epoch;
  logic [7:0]         remaining_span;
  logic [7:0]         seq_span;
  logic               start_now;

  assign next_epoch = epoch + 1'b1;
  // records allowed in the datagram, saturated well above the most that fit
  assign remaining_span = (|remaining[16:8]) || (&remaining[7:0]) ? 8'hFE : remaining[7:0];
  assign seq_span       = (newest_span < remaining_span) ? newest_span : remaining_span;
  assign start_now  = (state == S_START) && (epoch_outstanding[next_epoch] == '0);

  // read lead
  // Reads run at most LEAD words past those that the parser needs for the
  // next record. Without first-frame priority, and for the last allowed record
  // of a first frame, they also stay within SLACK words of the end that the
  // records still allowed reach at 10 bytes each, so a datagram that ends at
  // its count reads at most SLACK words past it. The limit lags next_start by
  // a cycle, which only holds reads back.
  logic [7:0]        records_left;
  logic [9:0]        least_words;
  logic [WORD_W-1:0] spare_words;

  assign records_left = allowed - record_count;
  assign least_words  = 10'(records_left) + 10'(records_left[7:2]) + 10'(SLACK);
  assign spare_words  = (least_words >= 10'(LEAD + 3)) || (rd_first && records_left != 8'd1) ? WORD_W'(LEAD)
                      : (least_words > 10'd3) ? WORD_W'(least_words - 10'd3) : '0;

  always_ff @(posedge clk)
    if (start_now)
      lead_limit <= WORD_W'(3);
    else
      lead_limit <= WORD_W'(next_start[POS_W-1:3]) + WORD_W'(3) + spare_words;

  // outstanding reads per epoch
  logic [EPOCHS-1:0][5:0] epoch_delta;
  logic [5:0]             total_delta;

  always_comb begin
    for (int e = 0; e < EPOCHS; e++)
      epoch_delta[e] = 6'(issue_grant[0] && epoch == EPOCH_W'(e)) + 6'(issue_grant[1] && epoch == EPOCH_W'(e))
                     - 6'(response_mine[0] && response_epoch[0] == EPOCH_W'(e))
                     - 6'(response_mine[1] && response_epoch[1] == EPOCH_W'(e));
    total_delta = 6'(issue_grant[0]) + 6'(issue_grant[1]) - 6'(response_mine[0]) - 6'(response_mine[1]);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      epoch_outstanding <= '0;
      outstanding       <= '0;
    end else begin
      for (int e = 0; e < EPOCHS; e++)
        epoch_outstanding[e] <= epoch_outstanding[e] + epoch_delta[e];
      outstanding <= outstanding + total_delta;
    end

  // scan progress
  logic [SCAN_W-1:0] scan_issued_next;
  logic [SCAN_W-1:0] scan_answered_next;
  logic [SCAN_W-1:0] scan_count_next;
  logic              scan_stopped_next;
  logic              scan_done;

  always_comb begin
    scan_issued_next   = scan_issued + SCAN_W'(ix_req_valid && ix_req_ready);
    scan_answered_next = scan_answered + SCAN_W'(ix_resp_valid);
    scan_count_next    = scan_count;
    scan_stopped_next  = scan_stopped;
    if (ix_resp_valid && !scan_stopped) begin
      if (lookup_status == AVAIL_MISSING)
        scan_count_next = scan_count + 1'b1;
      else
        scan_stopped_next = 1'b1;
    end
    scan_done = (scan_answered_next == scan_issued_next) && (scan_stopped_next || scan_issued_next == scan_target);
  end

  // parser decision for the word pair under the step
  logic parse_finish;
  logic parse_take;
  logic parse_ecc;
  logic parse_too_large;
  logic parse_drop_open;

  assign parse_step = step_valid && !parse_done;

  always_comb begin
    parse_finish    = 1'b0;
    parse_take      = 1'b0;
    parse_ecc       = 1'b0;
    parse_too_large = 1'b0;
    parse_drop_open = 1'b0;
    if (prev2_error) begin
      parse_finish    = 1'b1;
      parse_ecc       = 1'b1;
      parse_drop_open = record_open;
    end else begin
      if (step_close && (record_is_last || step_full))
        parse_finish = 1'b1;
      if (!parse_finish && step_start) begin
        if (step_full) begin
          parse_finish = 1'b1;
        end else if (step_prefix_error) begin
          parse_finish = 1'b1;
          parse_ecc    = 1'b1;
        end else if (!step_fits) begin
          parse_finish    = 1'b1;
          parse_too_large = 1'b1;
        end else if (step_seq_error) begin
          parse_finish = 1'b1;
          parse_ecc    = 1'b1;
        end else if (!step_seq_ok) begin
          parse_finish = 1'b1;
        end else begin
          parse_take = 1'b1;
        end
      end
    end
  end

  // post-read check outcome
  logic check_failed;
  logic check_rebuild;

  assign check_failed  = (state == S_FINISH) && check_needed && check_issued && !check_answered && ix_resp_valid
                      && (lookup_status != AVAIL_OK);
  assign check_rebuild = check_failed && !(single_mode && lookup_status == AVAIL_LOST);

  // A first frame keeps its priority while its wire bytes so far fit the
  // budget, because past it the bucket cannot send the frame at once. The
  // flag is registered. It is set with the job and at a rebuild, and falls
  // one cycle after the record that takes the frame past its budget.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      rd_first <= 1'b0;
    else if (job_valid && job_ready)
      rd_first <= job.first && !below(16'(job.budget), 16'(FRAME_HDR_BYTES + RESP_HDR_BYTES + WIRE_EXTRA));
    else if (check_rebuild)
      rd_first <= job_q.first && !budget_short;
    else
      rd_first <= (state != S_IDLE) && (state != S_DONE) && !done_now && job_q.first && !over_budget;

  assign ix_req_priority = rd_first;

  // A first frame is cut at the record that takes it past its budget. Its
  // bucket cannot send it at once, and a full build would hold the port's
  // later first frames, which are handed in dispatch order.
  assign cut_now = streaming && job_q.first && over_budget;

  // control
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state      <= S_IDLE;
      rebuilt    <= 1'b0;
      epoch      <= '0;
      done_valid <= 1'b0;
    end else begin
      case (state)
        S_IDLE:
          if (job_valid && job_ready)
            state <= S_LOOKUP;

        S_LOOKUP:
          if (ix_req_ready)
            state <= S_LOOKUP_WAIT;

        S_LOOKUP_WAIT:
          if (ix_resp_valid)
            if (lookup_status == AVAIL_OK)
              state <= S_START;
            else if (lookup_status != AVAIL_MISSING || below_window || remaining == '0)
              state <= S_FINISH;
            else
              state <= S_SCAN;

        S_SCAN:
          if (scan_done)
            state <= S_FINISH;

        S_START:
          if (start_now) begin
            epoch <= next_epoch;
            state <= S_STREAM;
          end

        S_STREAM:
          if ((parse_step && parse_finish && !(|rd_valid)) || (parse_done && !(|read_held)))
            state <= S_FINISH;

        S_FINISH: begin
          if (check_rebuild) begin
            rebuilt <= 1'b1;
            state   <= S_LOOKUP;
          end
          if (done_now) begin
            done_valid <= 1'b1;
            state      <= S_DONE;
          end
        end

        S_DONE:
          if (done_ready) begin
            done_valid <= 1'b0;
            rebuilt    <= 1'b0;
            state      <= S_IDLE;
          end

        default: state <= S_IDLE;
      endcase
    end

  // Datagram registers have no reset, because each is loaded at the job
  // accept, the lookup answer or the stream start before its first use.
  always_ff @(posedge clk) begin

    // buffer entries arrive
    for (int b = 0; b < 2; b++)
      if (response_live[b])
        rob_valid[response_index[b]] <= 1'b1;

    for (int b = 0; b < 2; b++)
      if (issue_grant[b])
        issue_index[b] <= issue_index[b] + WORD_W'(2);

    case (state)

      S_IDLE:
        if (job_valid && job_ready) begin
          single_mode   <= 1'b0;
          remaining     <= job.last_seq[16:0] - job.next_seq[16:0];
          port_select   <= CLIENT_PORTS'(1) << (job.port - PORT_W'(1));
          budget_short  <= below(16'(job.budget), 16'(FRAME_HDR_BYTES + RESP_HDR_BYTES + WIRE_EXTRA));
          over_budget   <= below(16'(job.budget), 16'(FRAME_HDR_BYTES + RESP_HDR_BYTES + WIRE_EXTRA));
          record_room   <= job.size_limit - LEN_W'(RESP_HDR_BYTES);
        end

      S_LOOKUP_WAIT:
        if (ix_resp_valid) begin
          newest_span    <= (|newest_distance[63:8]) || (&newest_distance[7:0]) ? 8'hFE : newest_distance[7:0];
          first_lap      <= ix_resp_addr[MADDR_W-1:22];
          first_word     <= ix_resp_addr[21:3];
          first_offset   <= ix_resp_addr[2:0];
          result_status  <= 1'b1;
          result_bytes   <= '0;
          result_ecc     <= 1'b0;
          result_cut     <= 1'b0;
          check_needed   <= 1'b0;
          check_issued   <= 1'b0;
          check_answered <= 1'b0;
          tail_bytes     <= '0;
          case (lookup_status)
            AVAIL_OK:
              result_status <= 1'b0;
            AVAIL_NOT_YET: begin
              result_reason <= REASON_NOT_YET;
              result_count  <= remaining_count;
            end
            AVAIL_LOST: begin
              result_reason <= REASON_ERROR;
              result_count  <= 16'd1;
            end
            default: begin
              result_reason <= REASON_MISSING;
              result_count  <= missing_run;
              if (!below_window && remaining != '0) begin
                scan_target   <= (|remaining[16:6] || &remaining[5:0]) ? SCAN_W'(SCAN_LIMIT) : SCAN_W'(remaining) + 1'b1;
                scan_issued   <= SCAN_W'(1);
                scan_answered <= SCAN_W'(1);
                scan_count    <= SCAN_W'(1);
                scan_stopped  <= 1'b0;
              end
            end
          endcase
        end

      S_SCAN: begin
        scan_issued   <= scan_issued_next;
        scan_answered <= scan_answered_next;
        scan_count    <= scan_count_next;
        scan_stopped  <= scan_stopped_next;
        if (scan_done)
          result_count <= 16'(scan_count_next);
      end

      S_START:
        if (start_now) begin
          rob_valid      <= '0;
          shift_extra    <= first_offset >= 3'd6;
          shift_bytes    <= first_offset + 3'd2;
          issue_limit    <= WORD_W'((POS_W'(first_offset) + POS_W'(record_room) + POS_W'(7)) >> 3);
          allowed        <= single_mode ? 8'd1 : seq_span + 8'd1;
          issue_index[0] <= WORD_W'(first_word[0]);
          issue_index[1] <= WORD_W'(!first_word[0]);
          fetch_index    <= '0;
          fetch_valid    <= 1'b0;
          use_valid      <= 1'b0;
          use_index      <= '0;
          step_word      <= WORD_W'(-2);
          prev_error     <= 1'b0;
          prev2_error    <= 1'b0;
          parse_done     <= 1'b0;
          record_open    <= 1'b0;
          next_start     <= POS_W'(first_offset);
          step_room      <= POS_W'(record_room);
          record_count   <= '0;
          expected_low   <= {1'b0, job_q.next_seq[7:0]};
          budget_limit   <= job_q.budget + POS_W'(first_offset) - LEN_W'(FRAME_HDR_BYTES + RESP_HDR_BYTES + WIRE_EXTRA);
          record_is_last <= 1'b0;
        end

      S_STREAM: begin

        // fetch stage
        if (fetch_now) begin
          fetch_index   <= fetch_index + 1'b1;
          fetch_valid   <= 1'b1;
          fetch_virtual <= !fetch_real;
          fetch_half    <= fetch_bank;
          if (fetch_real)
            rob_valid[fetch_index[ROB_W-1:0]] <= 1'b0;
        end else if (fetch_move) begin
          fetch_valid <= 1'b0;
        end

        // use stage
        if (fetch_move) begin
          use_valid <= 1'b1;
          use_error <= !fetch_virtual && rob_word[64];
        end else if (use_fire) begin
          use_valid <= 1'b0;
        end

        if (use_fire) begin
          use_index   <= use_index + 1'b1;
          step_word   <= use_index - 1'b1;
          prev_error  <= use_error;
          prev2_error <= prev_error;
          if (frame_word == WORD_W'(7))
            tail_bytes <= shifted_word[15:0];
        end

        // cut, else parser step
        if (cut_now) begin
          parse_done    <= 1'b1;
          result_cut    <= 1'b1;
          result_status <= 1'b0;
          result_reason <= REASON_NONE;
          result_count  <= 16'(record_count);
          result_bytes  <= next_start - POS_W'(first_offset);
        end else if (parse_step) begin
          if (!prev2_error && step_close)
            record_open <= 1'b0;
          if (parse_ecc)
            result_ecc <= 1'b1;

          if (parse_take) begin
            record_open      <= 1'b1;
            record_start     <= next_start;
            record_last_word <= step_last_word;
            next_start       <= step_end;
            step_room        <= step_margin[POS_W-1:0] - POS_W'(2);
            record_count     <= record_next;
            expected_low     <= expected_low + 1'b1;
            if (step_end > budget_limit)
              over_budget <= 1'b1;
            record_is_last   <= record_next == allowed;
            if (record_next == allowed)
              issue_limit <= step_last_word + 1'b1;
          end

          if (parse_finish) begin
            logic [7:0]       kept;
            logic [POS_W-1:0] kept_end;
            kept     = parse_drop_open ? record_count - 1'b1 : record_count;
            kept_end = parse_drop_open ? record_start : next_start;
            parse_done   <= 1'b1;
            result_bytes <= kept_end - POS_W'(first_offset);
            check_needed <= 1'b1;
            if (kept == '0) begin
              result_status <= 1'b1;
              result_count  <= 16'd1;
              result_bytes  <= '0;
              result_reason <= reason_e'(parse_too_large ? REASON_TOO_LARGE : REASON_ERROR);
            end else begin
              result_status <= 1'b0;
              result_count  <= 16'(kept);
              result_reason <= REASON_NONE;
            end
          end
        end
      end

      default: ;
    endcase

    if (state == S_FINISH) begin
      if (check_pending && ix_req_ready)
        check_issued <= 1'b1;
      if (check_needed && check_issued && !check_answered && ix_resp_valid)
        check_answered <= 1'b1;

      // The rebuild takes one record only. A lost part of a later record would
      // otherwise fail every check of the rebuilt datagram again.
      if (check_failed) begin
        if (check_rebuild) begin
          single_mode <= 1'b1;
          over_budget <= budget_short;
        end else begin
          result_status <= 1'b1;
          result_reason <= REASON_ERROR;
          result_count  <= 16'd1;
          result_bytes  <= '0;
        end
      end

      if (done_now)
        done_frame_len <= {result_bytes[POS_W-1:1] + 10'((FRAME_HDR_BYTES + RESP_HDR_BYTES) / 2), result_bytes[0]};
    end
  end

  // The job and data registers are loaded before every use, so they need no
  // reset.
  always_ff @(posedge clk) begin
    if (job_valid && job_ready)
      job_q <= job;

    if (state == S_STREAM && fetch_move)
      use_data <= fetch_virtual ? '0 : rob_word[63:0];

    if (use_fire)
      prev_data <= use_data;

    if (done_now)
      done_next_seq <= seq_sum;

    // lags job_q by a cycle, and every stream starts later than that
    carried_high <= job_q.next_seq[63:8] + 1'b1;

    // The copy lags over_budget by a cycle, which is exact while done_valid is
    // high, because over_budget holds still from the done decision on.
    result_urgent <= job_q.first && !over_budget;
  end

  // The job and result registers hold still from the done decision until
  // done_ready, so the record takes them directly. Only its two sums have
  // registers of their own.
  always_comb begin
    done.session    = job_q.session;
    done.generation = job_q.generation;
    done.port       = job_q.port;
    done.slot       = job_q.slot;
    done.first      = job_q.first;
    done.status     = result_status;
    done.frame_len  = done_frame_len;
    done.frame_seq  = job_q.next_seq;
    done.next_seq   = done_next_seq;
    done.range_done = last_flag;
    done.reason     = result_reason;
    done.count      = result_count;
    done.bytes      = result_bytes;
    done.tail       = tail_bytes;
    done.urgent     = result_urgent;
    done.cut        = result_cut;
  end

  // counter steps
  wire finished = state == S_DONE && done_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      counter_steps <= '0;
    end else begin
      counter_steps[0] <= COUNTER_STEP_W'(finished && !result_status && !result_cut);
      counter_steps[1] <= finished && !result_status && !result_cut ? COUNTER_STEP_W'(result_count) : '0;
      counter_steps[2] <= COUNTER_STEP_W'(finished && result_status && result_reason == REASON_NOT_YET);
      counter_steps[3] <= COUNTER_STEP_W'(finished && result_status && result_reason == REASON_MISSING);
      counter_steps[4] <= COUNTER_STEP_W'(finished && result_status && result_reason == REASON_ERROR);
      counter_steps[5] <= COUNTER_STEP_W'(finished && result_status && result_reason == REASON_TOO_LARGE);
      counter_steps[6] <= COUNTER_STEP_W'(finished && rebuilt);
      counter_steps[7] <= COUNTER_STEP_W'(finished && result_ecc);
    end

endmodule
