module reg_bank
  import retx_pkg::*;
#(
  parameter int COUNTERS = 64
) (
  input  logic                      clk_hk,
  input  logic                      hk_enable,
  input  logic                      rst_hk_n,
  input  logic                      clk_core,
  input  logic                      rst_core_n,

  input  logic                      cmd_valid,
  output logic                      cmd_ready,
  input  logic                      cmd_write,
  input  logic [15:0]               cmd_addr,
  input  logic [31:0]               cmd_data,
  output logic                      rsp_valid,
  input  logic                      rsp_ready,
  output logic [31:0]               rsp_data,
  input  logic                      rsp_up,

  output cfg_t                      cfg,

  output logic                      prov_valid,
  input  logic                      prov_ready,
  output logic [SESSION_W-1:0]      prov_session,
  output logic [2:0]                prov_port,
  output logic                      prov_enable,
  output logic [10:0]               prov_size_limit,
  output logic [15:0]               prov_rate,
  output logic [19:0]               prov_depth,
  input  logic                      prov_done,
  input  logic [2:0]                prov_result,

  output logic                      request_core,
  output logic                      request_sram,
  output logic                      request_tx,
  output logic [5:0]                request_rx,

  input  logic [5:0]                port_up,
  input  logic                      tx_up,
  input  logic                      sram_up,
  input  logic                      pll_a_ready,
  input  logic                      pll_b_ready,

  input  logic                      sample_valid,
  input  logic [$clog2(COUNTERS)-1:0] sample_index,
  input  logic [31:0]               sample_value,

  output logic                      mdio_write,
  output logic [7:0]                mdio_addr,
  output logic [31:0]               mdio_wdata,
  input  logic [31:0]               mdio_rdata,
  output logic                      trace_write,
  output logic [6:0]                trace_addr,
  output logic [31:0]               trace_wdata,
  input  logic [31:0]               trace_rdata,

  output logic [4:0]                led
);

  localparam logic [31:0] ID_VALUE     = 32'h5254_5831;
  localparam logic [31:0] CORE_IN_RESET = 32'hdead_dead;
  localparam int          COUNTER_INDEX_W = COUNTERS > 1 ? $clog2(COUNTERS) : 1;

  localparam logic [15:0] ADDR_ID               = 16'h0000;
  localparam logic [15:0] ADDR_STATUS           = 16'h0004;
  localparam logic [15:0] ADDR_RESET_CTRL       = 16'h0008;
  localparam logic [15:0] ADDR_SERVER_IP        = 16'h0010;
  localparam logic [15:0] ADDR_UDP_PORTS        = 16'h0014;
  localparam logic [15:0] ADDR_MAX_FEED_PAYLOAD = 16'h0018;
  localparam logic [15:0] ADDR_SESS_INDEX       = 16'h0100;
  localparam logic [15:0] ADDR_SESS_CFG         = 16'h0104;
  localparam logic [15:0] ADDR_SESS_RATE        = 16'h0108;
  localparam logic [15:0] ADDR_SESS_DEPTH       = 16'h010c;
  localparam logic [15:0] ADDR_SESS_COMMIT      = 16'h0110;

  // status from the core
  // These are independent levels, each synchronized on its own.
  logic [5:0] port_up_hk;
  logic       tx_up_hk;
  logic       sram_up_hk;
  logic       core_up;

  cdc_sync #(.WIDTH(9)) u_cdc_status (
    .clk   (clk_hk),
    .rst_n (rst_hk_n),
    .d     ({rst_core_n, sram_up, tx_up, port_up}),
    .q     ({core_up, sram_up_hk, tx_up_hk, port_up_hk})
  );

  // indicators
  // led 0 blinks at about 0.75 Hz while the housekeeping clock runs
  logic [24:0] heartbeat;

  always_ff @(posedge clk_hk or negedge rst_hk_n)
    if (!rst_hk_n) begin
      heartbeat <= '0;
      led       <= '0;
    end else if (hk_enable) begin
      heartbeat <= heartbeat + 1'b1;
      led       <= {rsp_up, sram_up_hk, |port_up_hk[5:1], port_up_hk[0], heartbeat[24]};
    end

  // command decode
  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_EXECUTE,
    COMMAND_COUNTER,
    COMMAND_ANSWER
  } command_state_e;

  command_state_e command_state;
  logic           write_pending;
  logic [15:0]    addr;
  logic           aligned;
  logic [31:0]    data;
  logic [31:0]    answer;

  logic           in_mac;
  logic [2:0]     mac_port;
  logic           mac_low_word;
  logic           in_mdio;
  logic           in_trace;
  logic           in_counters;
  logic [13:0]    counter_offset;
  logic           counter_present;
  logic           executing;
  logic           writing;

  // only word-aligned addresses are mapped
  assign aligned = addr[1:0] == 2'b00;
  assign executing = command_state == COMMAND_EXECUTE;
  assign writing = executing && write_pending && aligned;
  assign in_mac = addr >= 16'h0020 && addr < 16'h0020 + 16'(8 * PORTS);
  assign mac_port = 3'(addr[7:3] - 5'd4);
  assign mac_low_word = addr[2];
  assign in_mdio = addr[15:8] == 8'h02;
  assign in_trace = addr[15:7] == 9'b0000_0100_0;
  assign in_counters = addr >= 16'h1000;
  assign counter_offset = addr[15:2] - 14'h0400;
  assign counter_present = in_counters && aligned && counter_offset < 14'(COUNTERS);

  assign cmd_ready = command_state == COMMAND_IDLE;
  assign rsp_valid = command_state == COMMAND_ANSWER;
  assign rsp_data  = answer;

  assign mdio_write  = writing && in_mdio;
  assign mdio_addr   = addr[7:0];
  assign mdio_wdata  = data;
  assign trace_write = writing && in_trace;
  assign trace_addr  = addr[6:0];
  assign trace_wdata = data;

  // configuration registers
  logic [31:0]            server_ip;
  logic [15:0]            server_udp;
  logic [15:0]            feed_udp;
  logic [LEN_W-1:0]       max_feed_payload;
  logic [PORTS-1:0][47:0] port_mac;
  logic [15:0]            mac_high [PORTS];
  logic [31:0]            mac_low [PORTS];
  logic [SESSION_W-1:0]   session_index;
  logic                   session_enable;
  logic [2:0]             session_port;
  logic [10:0]            session_size_limit;
  logic [15:0]            session_rate;
  logic [19:0]            session_depth;

  assign cfg.server_ip        = server_ip;
  assign cfg.server_udp       = server_udp;
  assign cfg.feed_udp         = feed_udp;
  assign cfg.max_feed_payload = max_feed_payload;
  assign cfg.port_mac         = port_mac;

  // port addresses
  for (genvar p = 0; p < PORTS; p++) begin : g_mac
    always_ff @(posedge clk_hk or negedge rst_hk_n)
      if (!rst_hk_n) begin
        mac_high[p] <= '0;
        mac_low[p]  <= '0;
      end else if (hk_enable && writing && in_mac && mac_port == 3'(p)) begin
        if (mac_low_word)
          mac_low[p] <= data;
        else
          mac_high[p] <= data[15:0];
      end

    assign port_mac[p] = {mac_high[p], mac_low[p]};
  end

  // provisioning, housekeeping side
  logic       commit_busy;
  logic       commit_request;
  logic       commit_ack;
  logic [2:0] commit_result;
  logic [2:0] core_result;
  logic       commit_start;

  assign commit_start = writing && addr == ADDR_SESS_COMMIT && !commit_busy;

  // counter reads
  logic                read_request;
  logic                read_ack;
  logic [COUNTER_INDEX_W-1:0] read_index;
  logic [31:0]         snapshot;

  // register read multiplexer
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (!aligned)
      read_value = '0;
    else if (in_mdio)
      read_value = mdio_rdata;
    else if (in_trace)
      read_value = trace_rdata;
    else if (in_mac)
      read_value = mac_low_word ? mac_low[mac_port] : 32'(mac_high[mac_port]);
    else
      case (addr)
        ADDR_ID:               read_value = ID_VALUE;
        ADDR_STATUS:           read_value = {22'd0, pll_b_ready, pll_a_ready, sram_up_hk, tx_up_hk, port_up_hk};
        ADDR_SERVER_IP:        read_value = server_ip;
        ADDR_UDP_PORTS:        read_value = {feed_udp, server_udp};
        ADDR_MAX_FEED_PAYLOAD: read_value = 32'(max_feed_payload);
        ADDR_SESS_INDEX:       read_value = 32'(session_index);
        ADDR_SESS_CFG:         read_value = {session_enable, 4'd0, session_port, 13'd0, session_size_limit};
        ADDR_SESS_RATE:        read_value = 32'(session_rate);
        ADDR_SESS_DEPTH:       read_value = 32'(session_depth);
        ADDR_SESS_COMMIT:      read_value = {commit_busy, 28'd0, commit_result};
        default:               read_value = '0;
      endcase
  end

  // command sequencer
  // A commit waits while the previous one is in progress, so no commit is
  // lost. A counter read waits for the core's acknowledge of the previous
  // read to fall, and answers 0xDEADDEAD while the core is in reset.
  always_ff @(posedge clk_hk or negedge rst_hk_n)
    if (!rst_hk_n) begin
      command_state <= COMMAND_IDLE;
      write_pending <= 1'b0;
      addr          <= '0;
      data          <= '0;
      answer        <= '0;
      read_request  <= 1'b0;
      read_index    <= '0;
    end else if (hk_enable) begin
      case (command_state)
        COMMAND_IDLE:
          if (cmd_valid) begin
            command_state <= COMMAND_EXECUTE;
            write_pending <= cmd_write;
            addr          <= cmd_addr;
            data          <= cmd_data;
          end

        COMMAND_EXECUTE:
          if (write_pending) begin
            if (!writing || addr != ADDR_SESS_COMMIT || !commit_busy)
              command_state <= COMMAND_IDLE;
          end else if (!counter_present) begin
            answer        <= in_counters && !core_up ? CORE_IN_RESET : read_value;
            command_state <= COMMAND_ANSWER;
          end else if (!core_up) begin
            answer        <= CORE_IN_RESET;
            command_state <= COMMAND_ANSWER;
          end else if (!read_ack) begin
            read_request  <= 1'b1;
            read_index    <= COUNTER_INDEX_W'(counter_offset);
            command_state <= COMMAND_COUNTER;
          end

        COMMAND_COUNTER:
          if (!core_up) begin
            read_request  <= 1'b0;
            answer        <= CORE_IN_RESET;
            command_state <= COMMAND_ANSWER;
          end else if (read_ack) begin
            read_request  <= 1'b0;
            answer        <= snapshot;
            command_state <= COMMAND_ANSWER;
          end

        COMMAND_ANSWER:
          if (rsp_ready || !rsp_up)
            command_state <= COMMAND_IDLE;

        default:
          command_state <= COMMAND_IDLE;
      endcase
    end

  // register writes
  always_ff @(posedge clk_hk or negedge rst_hk_n)
    if (!rst_hk_n) begin
      server_ip          <= '0;
      server_udp         <= '0;
      feed_udp           <= '0;
      max_feed_payload   <= LEN_W'(MAX_FEED_PAYLOAD);
      session_index      <= '0;
      session_enable     <= 1'b0;
      session_port       <= '0;
      session_size_limit <= '0;
      session_rate       <= '0;
      session_depth      <= '0;
      request_core       <= 1'b0;
      request_sram       <= 1'b0;
      request_tx         <= 1'b0;
      request_rx         <= '0;
    end else if (hk_enable) begin
      request_core <= 1'b0;
      request_sram <= 1'b0;
      request_tx   <= 1'b0;
      request_rx   <= '0;
      if (writing) begin
        case (addr)
          ADDR_RESET_CTRL: begin
            request_core <= data[0];
            request_sram <= data[1];
            request_tx   <= data[2];
            request_rx   <= data[13:8];
          end
          ADDR_SERVER_IP:
            server_ip <= data;
          ADDR_UDP_PORTS: begin
            server_udp <= data[15:0];
            feed_udp   <= data[31:16];
          end
          ADDR_MAX_FEED_PAYLOAD:
            max_feed_payload <= data[10:0] > 11'(MAX_FEED_PAYLOAD) ? LEN_W'(MAX_FEED_PAYLOAD) : data[10:0];
          ADDR_SESS_INDEX:
            session_index <= data[SESSION_W-1:0];
          ADDR_SESS_CFG: begin
            session_enable     <= data[31];
            session_port       <= data[26:24];
            session_size_limit <= data[10:0];
          end
          ADDR_SESS_RATE:
            session_rate <= data[15:0];
          ADDR_SESS_DEPTH:
            session_depth <= data[19:0];
          default: ;
        endcase
      end
    end

  // provisioning request
  // A commit dropped by a core reset is offered again once the core is back,
  // because the reset cleared the session table.
  always_ff @(posedge clk_hk or negedge rst_hk_n)
    if (!rst_hk_n) begin
      commit_busy     <= 1'b0;
      commit_request  <= 1'b0;
      commit_result   <= '0;
      prov_session    <= '0;
      prov_port       <= '0;
      prov_enable     <= 1'b0;
      prov_size_limit <= '0;
      prov_rate       <= '0;
      prov_depth      <= '0;
    end else if (hk_enable) begin
      if (commit_start) begin
        commit_busy     <= 1'b1;
        prov_session    <= session_index;
        prov_port       <= session_port;
        prov_enable     <= session_enable;
        prov_size_limit <= session_size_limit;
        prov_rate       <= session_rate;
        prov_depth      <= session_depth;
      end
      if (commit_busy) begin
        if (!core_up) begin
          commit_request <= 1'b0;
        end else if (commit_request && commit_ack) begin
          commit_request <= 1'b0;
          commit_busy    <= 1'b0;
          commit_result  <= core_result;
        end else if (!commit_ack) begin
          commit_request <= 1'b1;
        end
      end
    end

  // core side
  // Every value that the housekeeping side samples on an acknowledge is
  // loaded a core cycle before the acknowledge rises, so it is stable for a
  // whole housekeeping period when sampled.
  typedef enum logic [2:0] {
    PROVISION_IDLE,
    PROVISION_OFFER,
    PROVISION_WAIT,
    PROVISION_RESULT,
    PROVISION_ACKED
  } provision_state_e;

  provision_state_e provision_state;
  logic             request_seen;
  logic             snapshot_loaded;
  logic             sample_hit;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      provision_state <= PROVISION_IDLE;
      prov_valid      <= 1'b0;
      commit_ack      <= 1'b0;
      core_result     <= '0;
      request_seen    <= 1'b0;
      snapshot_loaded <= 1'b0;
      read_ack        <= 1'b0;
    end else begin
      case (provision_state)
        PROVISION_IDLE:
          if (commit_request && !commit_ack) begin
            prov_valid      <= 1'b1;
            provision_state <= PROVISION_OFFER;
          end
        PROVISION_OFFER:
          if (prov_ready) begin
            prov_valid      <= 1'b0;
            provision_state <= PROVISION_WAIT;
          end
        PROVISION_WAIT:
          if (prov_done) begin
            core_result     <= prov_result;
            provision_state <= PROVISION_RESULT;
          end
        PROVISION_RESULT: begin
          commit_ack      <= 1'b1;
          provision_state <= PROVISION_ACKED;
        end
        PROVISION_ACKED:
          if (!commit_request) begin
            commit_ack      <= 1'b0;
            provision_state <= PROVISION_IDLE;
          end
        default:
          provision_state <= PROVISION_IDLE;
      endcase

      request_seen <= read_request;
      if (request_seen && !read_ack && !snapshot_loaded && sample_hit) begin
        snapshot_loaded <= 1'b1;
      end else if (snapshot_loaded) begin
        snapshot_loaded <= 1'b0;
        read_ack        <= 1'b1;
      end else if (!request_seen) begin
        read_ack <= 1'b0;
      end
    end

  // the counter bank visits one counter per cycle, and a read takes the value written at its visit
  assign sample_hit = sample_valid && sample_index == read_index;

  always_ff @(posedge clk_core)
    if (request_seen && !read_ack && !snapshot_loaded && sample_hit)
      snapshot <= sample_value;

endmodule
