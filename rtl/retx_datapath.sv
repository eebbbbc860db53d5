module retx_datapath
  import retx_pkg::*;
  import history_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        clk_tx,
  input  logic                        clk_tx90,
  input  logic                        rst_tx_n,
  input  logic [PORTS-1:0]            rx_arst_n,

  input  cfg_t                        cfg,

  // rgmii pins
  input  logic [PORTS-1:0]            rgmii_rxc,
  input  logic [4*PORTS-1:0]          rgmii_rxd,
  input  logic [PORTS-1:0]            rgmii_rx_ctl,
  output logic [PORTS-1:0]            rgmii_txc,
  output logic [4*PORTS-1:0]          rgmii_txd,
  output logic [PORTS-1:0]            rgmii_tx_ctl,

  // provisioning
  input  logic                        prov_valid,
  output logic                        prov_ready,
  input  logic [9:0]                  prov_session,
  input  logic [2:0]                  prov_port,
  input  logic                        prov_enable,
  input  logic [10:0]                 prov_size_limit,
  input  logic [15:0]                 prov_rate,
  input  logic [19:0]                 prov_depth,
  output logic                        prov_done,
  output logic [2:0]                  prov_result,

  // history banks
  output logic [1:0]                  bank_cmd_valid,
  input  logic [1:0]                  bank_cmd_ready,
  output logic [1:0]                  bank_cmd_write,
  output logic [1:0][BANK_ADDR_W-1:0] bank_cmd_addr,
  output logic [1:0][ECC_W-1:0]       bank_cmd_data,
  output logic [1:0][BANK_TAG_W-1:0]  bank_cmd_tag,
  input  logic [1:0]                  bank_rsp_valid,
  input  logic [1:0]                  bank_rsp_write,
  input  logic [1:0][BANK_TAG_W-1:0]  bank_rsp_tag,
  input  logic [1:0][ECC_W-1:0]       bank_rsp_data,
  input  logic [1:0]                  bank_rsp_error,
  input  logic [1:0]                  bank_up,

  // status and observation
  output logic [PORTS-1:0]            port_up,
  output logic                        tx_up,
  output logic [NUM_COUNTERS-1:0][COUNTER_STEP_W-1:0] counter_steps,
  output logic                        trace_valid,
  output logic [107:0]                trace_data
);

  // time base
  logic              tick_us;
  logic [TIME_W-1:0] now_us;
  logic [TIME_W-1:0] now_us_tx;

  timebase u_timebase (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .tick_us    (tick_us),
    .now_us     (now_us),
    .clk_tx     (clk_tx),
    .rst_tx_n   (rst_tx_n),
    .now_us_tx  (now_us_tx)
  );

  // port signals
  logic [PORTS-1:0]                 tx_up_port;
  logic [PORTS-1:0]                 feed_valid_port;
  logic [PORTS-1:0][63:0]           feed_data_port;
  logic [PORTS-1:0][3:0]            feed_bytes_port;
  logic [PORTS-1:0]                 feed_first_port;
  logic [PORTS-1:0]                 feed_last_port;
  logic [PORTS-1:0]                 feed_good_port;
  logic                             feed_ready;
  logic [PORTS-1:0]                 feed_ready_port;

  logic [PORTS-1:0]                 req_valid_port;
  logic [PORTS-1:0]                 req_ready_port;
  logic [PORTS-1:0][REQ_BEAT_W-1:0] req_beat_port;

  logic [PORTS-1:0]                 txw_valid_port;
  logic [PORTS-1:0][SLOT_W-1:0]     txw_slot_port;
  logic [PORTS-1:0][SLOT_ADDR_W-1:0] txw_addr_port;
  logic [PORTS-1:0][63:0]           txw_data_port;
  logic [PORTS-1:0]                 txd_valid_port;
  logic [PORTS-1:0]                 txd_ready_port;
  tx_desc_t [PORTS-1:0]             txd_port;
  logic [PORTS-1:0]                 txx_valid_port;
  logic [PORTS-1:0]                 txx_ready_port;
  logic [PORTS-1:0][SLOT_W-1:0]     txx_slot_port;
  logic [PORTS-1:0]                 txe_valid_port;
  logic [PORTS-1:0]                 txe_ready_port;
  tx_event_t [PORTS-1:0]            txe_port;
  port_pkg::cap_request_t [PORTS-1:0] cap_request_port;
  port_pkg::cap_grant_t   [PORTS-1:0] cap_grant_port;
  logic [PORTS-1:0][7:0][COUNTER_STEP_W-1:0] port_steps;
  logic [PORTS-1:0]                 hold_release_port;
  logic [PORTS-1:0][SESSION_W-1:0]  hold_release_session_port;

  // only port 0 carries the feed
  assign feed_ready_port = {{(PORTS - 1){1'b1}}, feed_ready};

  // the feed port never transmits
  assign txw_valid_port[0] = 1'b0;
  assign txw_slot_port[0]  = '0;
  assign txw_addr_port[0]  = '0;
  assign txw_data_port[0]  = '0;
  assign txd_valid_port[0] = 1'b0;
  assign txd_port[0]       = '0;
  assign txx_valid_port[0] = 1'b0;
  assign txx_slot_port[0]  = '0;
  assign txe_ready_port[0] = 1'b1;
  assign cap_grant_port[0] = '0;
  assign req_ready_port[0] = 1'b1;
  assign hold_release_port[0] = 1'b0;
  assign hold_release_session_port[0] = '0;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    rgmii_port #(.PORT(port)) u_port (
      .clk_core        (clk_core),
      .rst_core_n      (rst_core_n),
      .cfg             (cfg),
      .clk_tx          (clk_tx),
      .clk_tx90        (clk_tx90),
      .rst_tx_n        (rst_tx_n),
      .now_us_tx       (now_us_tx),
      .rx_arst_n       (rx_arst_n[port]),
      .rgmii_rxc       (rgmii_rxc[port]),
      .rgmii_rxd       (rgmii_rxd[4*port +: 4]),
      .rgmii_rx_ctl    (rgmii_rx_ctl[port]),
      .rgmii_txc       (rgmii_txc[port]),
      .rgmii_txd       (rgmii_txd[4*port +: 4]),
      .rgmii_tx_ctl    (rgmii_tx_ctl[port]),
      .port_up         (port_up[port]),
      .tx_up           (tx_up_port[port]),
      .feed_valid      (feed_valid_port[port]),
      .feed_ready      (feed_ready_port[port]),
      .feed_data       (feed_data_port[port]),
      .feed_bytes      (feed_bytes_port[port]),
      .feed_first      (feed_first_port[port]),
      .feed_last       (feed_last_port[port]),
      .feed_good       (feed_good_port[port]),
      .req_valid       (req_valid_port[port]),
      .req_ready       (req_ready_port[port]),
      .req_beat        (req_beat_port[port]),
      .txw_valid       (txw_valid_port[port]),
      .txw_slot        (txw_slot_port[port]),
      .txw_addr        (txw_addr_port[port]),
      .txw_data        (txw_data_port[port]),
      .txd_valid       (txd_valid_port[port]),
      .txd_ready       (txd_ready_port[port]),
      .txd             (txd_port[port]),
      .txx_valid       (txx_valid_port[port]),
      .txx_ready       (txx_ready_port[port]),
      .txx_slot        (txx_slot_port[port]),
      .txe_valid       (txe_valid_port[port]),
      .txe_ready       (txe_ready_port[port]),
      .txe             (txe_port[port]),
      .cap_request     (cap_request_port[port]),
      .cap_grant       (cap_grant_port[port]),
      .hold_release    (hold_release_port[port]),
      .hold_release_session (hold_release_session_port[port]),
      .counter_steps   (port_steps[port])
    );
  end

  assign tx_up = &tx_up_port[PORTS-1:1];

  // egress cap
  // Every client port reaches the cap through the same link stages, however
  // near it lies, so that every port starts a granted frame at the same
  // latency.
  port_pkg::cap_request_t [CLIENT_PORTS-1:0] cap_request;
  port_pkg::cap_grant_t   [CLIENT_PORTS-1:0] cap_grant;

  for (genvar port = 1; port < PORTS; port++) begin : g_cap_link
    cap_link u_link (
      .clk_tx      (clk_tx),
      .rst_tx_n    (rst_tx_n),
      .request_in  (cap_request_port[port]),
      .request_out (cap_request[port - 1]),
      .grant_in    (cap_grant[port - 1]),
      .grant_out   (cap_grant_port[port])
    );
  end

  egress_cap u_egress_cap (
    .clk_tx   (clk_tx),
    .rst_tx_n (rst_tx_n),
    .request  (cap_request),
    .grant    (cap_grant)
  );

  // history
  logic [READERS-1:0]                    ix_req_valid;
  logic [READERS-1:0]                    ix_req_ready;
  logic [READERS-1:0][63:0]              ix_req_seq;
  logic [READERS-1:0][LEN_W:0]           ix_req_span;
  logic [READERS-1:0]                    ix_req_priority;
  logic [READERS-1:0]                    ix_req_check;
  logic [READERS-1:0]                    ix_resp_valid;
  logic [READERS-1:0][1:0]               ix_resp_status;
  logic [READERS-1:0][MADDR_W-1:0]       ix_resp_addr;
  logic [READERS-1:0][15:0]              ix_resp_run;
  logic [63:0]                           newest_seq;
  logic                                  logged_any;
  logic [READERS-1:0][1:0]               rd_valid;
  logic [READERS-1:0][1:0]               rd_ready;
  logic [READERS-1:0][1:0][WADDR_W-1:0]  rd_addr;
  logic [READERS-1:0][1:0][TAG_W-1:0]    rd_tag;
  logic [READERS-1:0]                    rd_first;
  logic [1:0]                            rsp_valid;
  logic [1:0][READER_W-1:0]              rsp_reader;
  logic [1:0][TAG_W-1:0]                 rsp_tag;
  logic [1:0][63:0]                      rsp_data;
  logic [1:0]                            rsp_error;
  logic [15:0][COUNTER_STEP_W-1:0]       history_steps;

  // A reader whose build the session engine has found stale, replaced or cut off by a reset, or whose first
  // frame waits behind an older first frame of its port, loses the first-frame priority at the index, at the
  // banks and on the TX write path, so that the oldest live first frame of its port goes first. The flag is
  // read through the slot of the reader's job, a cycle late, and is clear for the first cycles of every job.
  logic [READERS-1:0]                                   job_valid;
  logic [READERS-1:0]                                   job_ready;
  job_t [READERS-1:0]                                   job;
  logic [CLIENT_PORTS*SLOTS-1:0]                        build_stale;
  logic [READERS-1:0][$clog2(CLIENT_PORTS*SLOTS)-1:0]  reader_entry;
  logic [READERS-1:0]                                   reader_stale;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      reader_entry <= '0;
      reader_stale <= '0;
    end else begin
      for (int reader = 0; reader < READERS; reader++)
        if (job_valid[reader] && job_ready[reader]) begin
          reader_entry[reader] <= $clog2(CLIENT_PORTS*SLOTS)'((int'(job[reader].port) - 1) * SLOTS +
                                                               int'(job[reader].slot));
          reader_stale[reader] <= 1'b0;
        end else begin
          reader_stale[reader] <= build_stale[reader_entry[reader]];
        end
    end

  history_unit u_history (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .cfg             (cfg),
    .feed_up         (port_up[0]),
    .feed_valid      (feed_valid_port[0]),
    .feed_ready      (feed_ready),
    .feed_data       (feed_data_port[0]),
    .feed_bytes      (feed_bytes_port[0]),
    .feed_first      (feed_first_port[0]),
    .feed_last       (feed_last_port[0]),
    .feed_good       (feed_good_port[0]),
    .ix_req_valid    (ix_req_valid),
    .ix_req_ready    (ix_req_ready),
    .ix_req_seq      (ix_req_seq),
    .ix_req_span     (ix_req_span),
    .ix_req_priority (ix_req_priority & ~reader_stale),
    .ix_req_check    (ix_req_check),
    .ix_resp_valid   (ix_resp_valid),
    .ix_resp_status  (ix_resp_status),
    .ix_resp_addr    (ix_resp_addr),
    .ix_resp_run     (ix_resp_run),
    .newest_seq      (newest_seq),
    .logged_any      (logged_any),
    .rd_valid        (rd_valid),
    .rd_ready        (rd_ready),
    .rd_addr         (rd_addr),
    .rd_tag          (rd_tag),
    .rd_first        (rd_first & ~reader_stale),
    .rsp_valid       (rsp_valid),
    .rsp_reader      (rsp_reader),
    .rsp_tag         (rsp_tag),
    .rsp_data        (rsp_data),
    .rsp_error       (rsp_error),
    .bank_cmd_valid  (bank_cmd_valid),
    .bank_cmd_ready  (bank_cmd_ready),
    .bank_cmd_write  (bank_cmd_write),
    .bank_cmd_addr   (bank_cmd_addr),
    .bank_cmd_data   (bank_cmd_data),
    .bank_cmd_tag    (bank_cmd_tag),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp_write  (bank_rsp_write),
    .bank_rsp_tag    (bank_rsp_tag),
    .bank_rsp_data   (bank_rsp_data),
    .bank_rsp_error  (bank_rsp_error),
    .bank_up         (bank_up),
    .counter_steps   (history_steps)
  );

  // session engine
  logic [READERS-1:0]  done_valid;
  logic [READERS-1:0]  done_ready;
  done_t [READERS-1:0] done;
  logic [READERS-1:0]  header_done;
  logic [READERS-1:0]  done_complete;
  logic [15:0][COUNTER_STEP_W-1:0] session_steps;
  logic [CLIENT_PORTS-1:0]                hold_release;
  logic [CLIENT_PORTS-1:0][SESSION_W-1:0] hold_release_session;
  logic                                   request_event_valid;
  req_event_t                             request_event;

  assign hold_release_port[PORTS-1:1]         = hold_release;
  assign hold_release_session_port[PORTS-1:1] = hold_release_session;

  session_engine u_session (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .cfg             (cfg),
    .now_us          (now_us),
    .tick_us         (tick_us),
    .port_up         (port_up[PORTS-1:1]),
    .tx_up           (tx_up),
    .req_valid       (req_valid_port[PORTS-1:1]),
    .req_ready       (req_ready_port[PORTS-1:1]),
    .req_beat        (req_beat_port[PORTS-1:1]),
    .request_event_valid (request_event_valid),
    .request_event   (request_event),
    .prov_valid      (prov_valid),
    .prov_ready      (prov_ready),
    .prov_session    (prov_session),
    .prov_port       (prov_port),
    .prov_enable     (prov_enable),
    .prov_size_limit (prov_size_limit),
    .prov_rate       (prov_rate),
    .prov_depth      (prov_depth),
    .prov_done       (prov_done),
    .prov_result     (prov_result),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job             (job),
    .done_valid      (done_complete),
    .done_ready      (done_ready),
    .done            (done),
    .txd_valid       (txd_valid_port[PORTS-1:1]),
    .txd_ready       (txd_ready_port[PORTS-1:1]),
    .txd             (txd_port[PORTS-1:1]),
    .txx_valid       (txx_valid_port[PORTS-1:1]),
    .txx_ready       (txx_ready_port[PORTS-1:1]),
    .txx_slot        (txx_slot_port[PORTS-1:1]),
    .txe_valid       (txe_valid_port[PORTS-1:1]),
    .txe_ready       (txe_ready_port[PORTS-1:1]),
    .txe             (txe_port[PORTS-1:1]),
    .hold_release    (hold_release),
    .hold_release_session (hold_release_session),
    .build_stale     (build_stale),
    .counter_steps   (session_steps)
  );

  // range readers, then the header writer, as sources of the crossbar
  logic [TX_SOURCES-1:0]                  txw_valid;
  logic [TX_SOURCES-1:0]                  txw_more;
  logic [TX_SOURCES-1:0]                  txw_ready;
  logic [TX_SOURCES-1:0]                  txw_first;
  logic [TX_SOURCES-1:0][CLIENT_PORTS-1:0] txw_port_select;
  logic [TX_SOURCES-1:0][CLIENT_PORTS-1:0] txw_more_select;
  logic [TX_SOURCES-1:0][SLOT_W-1:0]      txw_slot;
  logic [TX_SOURCES-1:0][SLOT_ADDR_W-1:0] txw_addr;
  logic [TX_SOURCES-1:0][63:0]            txw_data;
  logic [READERS-1:0][7:0][COUNTER_STEP_W-1:0] reader_steps;

  for (genvar reader = 0; reader < READERS; reader++) begin : g_reader
    range_reader #(.ID(reader)) u_reader (
      .clk             (clk_core),
      .rst_n           (rst_core_n),
      .cfg             (cfg),
      .job_valid       (job_valid[reader]),
      .job_ready       (job_ready[reader]),
      .job             (job[reader]),
      .done_valid      (done_valid[reader]),
      .done_ready      (done_ready[reader]),
      .done            (done[reader]),
      .ix_req_valid    (ix_req_valid[reader]),
      .ix_req_ready    (ix_req_ready[reader]),
      .ix_req_seq      (ix_req_seq[reader]),
      .ix_req_span     (ix_req_span[reader]),
      .ix_req_priority (ix_req_priority[reader]),
      .ix_req_check    (ix_req_check[reader]),
      .ix_resp_valid   (ix_resp_valid[reader]),
      .ix_resp_status  (ix_resp_status[reader]),
      .ix_resp_addr    (ix_resp_addr[reader]),
      .ix_resp_run     (ix_resp_run[reader]),
      .rd_valid        (rd_valid[reader]),
      .rd_ready        (rd_ready[reader]),
      .rd_addr         (rd_addr[reader]),
      .rd_tag          (rd_tag[reader]),
      .rd_first        (rd_first[reader]),
      .rsp_valid       (rsp_valid),
      .rsp_reader      (rsp_reader),
      .rsp_tag         (rsp_tag),
      .rsp_data        (rsp_data),
      .rsp_error       (rsp_error),
      .newest_seq      (newest_seq),
      .logged_any      (logged_any),
      .txw_valid       (txw_valid[reader]),
      .txw_more        (txw_more[reader]),
      .txw_ready       (txw_ready[reader]),
      .txw_port        (),
      .txw_port_select (txw_port_select[reader]),
      .txw_slot        (txw_slot[reader]),
      .txw_addr        (txw_addr[reader]),
      .txw_data        (txw_data[reader]),
      .counter_steps   (reader_steps[reader])
    );
  end

  // The session engine sees a result only once its header is written.
  header_writer u_header_writer (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .cfg             (cfg),
    .job_accept      (job_valid & job_ready),
    .job             (job[0]),
    .result_valid    (done_valid),
    .result          (done),
    .result_taken    (done_ready),
    .header_done     (header_done),
    .txw_valid       (txw_valid[READERS]),
    .txw_more        (txw_more[READERS]),
    .txw_ready       (txw_ready[READERS]),
    .txw_first       (txw_first[READERS]),
    .txw_port_select (txw_port_select[READERS]),
    .txw_more_select (txw_more_select[READERS]),
    .txw_slot        (txw_slot[READERS]),
    .txw_addr        (txw_addr[READERS]),
    .txw_data        (txw_data[READERS])
  );

  assign done_complete = done_valid & header_done;
  assign txw_first[READERS-1:0] = rd_first & ~reader_stale;

  // every word of a reader goes to its job's port
  assign txw_more_select[READERS-1:0] = txw_port_select[READERS-1:0];

  tx_crossbar u_tx_crossbar (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .cfg            (cfg),
    .txw_valid      (txw_valid),
    .txw_more       (txw_more),
    .txw_ready      (txw_ready),
    .txw_first      (txw_first),
    .txw_port_select (txw_port_select),
    .txw_more_select (txw_more_select),
    .txw_slot       (txw_slot),
    .txw_addr       (txw_addr),
    .txw_data       (txw_data),
    .port_txw_valid (txw_valid_port[PORTS-1:1]),
    .port_txw_slot  (txw_slot_port[PORTS-1:1]),
    .port_txw_addr  (txw_addr_port[PORTS-1:1]),
    .port_txw_data  (txw_data_port[PORTS-1:1])
  );

  // counter steps
  assign counter_steps = {reader_steps, session_steps, history_steps, port_steps};

  // trace events
  // One event per cycle is kept, frame starts first, then requests, reader
  // results and feed frames. A request is recorded when the parser has
  // assembled it.
  logic [PORTS-1:0] start_seen;
  logic [READERS-1:0] done_seen;
  logic [2:0] start_port;
  logic [2:0] done_reader;

  always_comb begin
    start_seen  = '0;
    done_seen   = done_complete & done_ready;
    for (int index = 1; index < PORTS; index++)
      start_seen[index] = txe_valid_port[index] && txe_ready_port[index] && txe_port[index].kind == TXE_START;
    start_port  = '0;
    done_reader = '0;
    for (int index = PORTS - 1; index >= 1; index--)
      if (start_seen[index]) start_port = 3'(index);
    for (int index = READERS - 1; index >= 0; index--)
      if (done_seen[index]) done_reader = 3'(index);
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      trace_valid <= 1'b0;
      trace_data  <= '0;
    end else begin
      trace_valid <= 1'b1;
      trace_data  <= '0;
      trace_data[107:84] <= now_us;
      if (|start_seen) begin
        trace_data[83:80] <= 4'd1;
        trace_data[79:0]  <= 80'({start_port, txe_port[start_port].session, txe_port[start_port].slot,
                                  txe_port[start_port].wire_bytes, txe_port[start_port].start_us});
      end else if (request_event_valid) begin
        trace_data[83:80] <= 4'd2;
        trace_data[79:0]  <= 80'(request_event);
      end else if (|done_seen) begin
        trace_data[83:80] <= 4'd3;
        trace_data[79:0]  <= 80'({done_reader, done[done_reader].session, done[done_reader].status,
                                  done[done_reader].frame_len, done[done_reader].frame_seq[39:0],
                                  done[done_reader].range_done});
      end else if (feed_valid_port[0] && feed_ready && feed_first_port[0]) begin
        trace_data[83:80] <= 4'd4;
        trace_data[79:0]  <= 80'(feed_data_port[0]);
      end else begin
        trace_valid <= 1'b0;
      end
    end
  end

endmodule
