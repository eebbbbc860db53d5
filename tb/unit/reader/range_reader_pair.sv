`timescale 1ns / 1ps

module range_reader_pair
  import retx_pkg::*;
#(
  parameter int ID = 0
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  cfg_t                            cfg,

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
  input  logic                            logged_any,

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

  typedef struct packed {
    logic                           job_ready;
    logic                           done_valid;
    done_t                          done;
    logic                           ix_req_valid;
    logic [63:0]                    ix_req_seq;
    logic [LEN_W:0]                 ix_req_span;
    logic                           ix_req_priority;
    logic                           ix_req_check;
    logic [1:0]                     rd_valid;
    logic [1:0][WADDR_W-1:0]        rd_addr;
    logic [1:0][TAG_W-1:0]          rd_tag;
    logic                           rd_first;
    logic                           txw_valid;
    logic                           txw_more;
    logic [PORT_W-1:0]              txw_port;
    logic [CLIENT_PORTS-1:0]        txw_port_select;
    logic [SLOT_W-1:0]              txw_slot;
    logic [SLOT_ADDR_W-1:0]         txw_addr;
    logic [63:0]                    txw_data;
    logic [7:0][COUNTER_STEP_W-1:0] counter_steps;
  } seen_t;

  seen_t reference;
  seen_t current;

  range_reader_reference #(.ID(ID)) u_reference (
    .clk (clk), .rst_n (rst_n), .cfg (cfg),
    .job_valid (job_valid), .job_ready (reference.job_ready), .job (job),
    .done_valid (reference.done_valid), .done_ready (done_ready), .done (reference.done),
    .ix_req_valid (reference.ix_req_valid), .ix_req_ready (ix_req_ready), .ix_req_seq (reference.ix_req_seq),
    .ix_req_span (reference.ix_req_span), .ix_req_priority (reference.ix_req_priority),
    .ix_req_check (reference.ix_req_check), .ix_resp_valid (ix_resp_valid), .ix_resp_status (ix_resp_status),
    .ix_resp_addr (ix_resp_addr), .ix_resp_run (ix_resp_run),
    .rd_valid (reference.rd_valid), .rd_ready (rd_ready), .rd_addr (reference.rd_addr), .rd_tag (reference.rd_tag),
    .rd_first (reference.rd_first), .rsp_valid (rsp_valid), .rsp_reader (rsp_reader), .rsp_tag (rsp_tag),
    .rsp_data (rsp_data), .rsp_error (rsp_error),
    .newest_seq (newest_seq), .logged_any (logged_any),
    .txw_valid (reference.txw_valid), .txw_more (reference.txw_more), .txw_ready (txw_ready),
    .txw_port (reference.txw_port), .txw_port_select (reference.txw_port_select), .txw_slot (reference.txw_slot),
    .txw_addr (reference.txw_addr), .txw_data (reference.txw_data),
    .counter_steps (reference.counter_steps)
  );

  range_reader #(.ID(ID)) u_design (
    .clk (clk), .rst_n (rst_n), .cfg (cfg),
    .job_valid (job_valid), .job_ready (current.job_ready), .job (job),
    .done_valid (current.done_valid), .done_ready (done_ready), .done (current.done),
    .ix_req_valid (current.ix_req_valid), .ix_req_ready (ix_req_ready), .ix_req_seq (current.ix_req_seq),
    .ix_req_span (current.ix_req_span), .ix_req_priority (current.ix_req_priority),
    .ix_req_check (current.ix_req_check), .ix_resp_valid (ix_resp_valid), .ix_resp_status (ix_resp_status),
    .ix_resp_addr (ix_resp_addr), .ix_resp_run (ix_resp_run),
    .rd_valid (current.rd_valid), .rd_ready (rd_ready), .rd_addr (current.rd_addr), .rd_tag (current.rd_tag),
    .rd_first (current.rd_first), .rsp_valid (rsp_valid), .rsp_reader (rsp_reader), .rsp_tag (rsp_tag),
    .rsp_data (rsp_data), .rsp_error (rsp_error),
    .newest_seq (newest_seq), .logged_any (logged_any),
    .txw_valid (current.txw_valid), .txw_more (current.txw_more), .txw_ready (txw_ready),
    .txw_port (current.txw_port), .txw_port_select (current.txw_port_select), .txw_slot (current.txw_slot),
    .txw_addr (current.txw_addr), .txw_data (current.txw_data),
    .counter_steps (current.counter_steps)
  );

  // the testbench sees the reference
  assign job_ready       = reference.job_ready;
  assign done_valid      = reference.done_valid;
  assign done            = reference.done;
  assign ix_req_valid    = reference.ix_req_valid;
  assign ix_req_seq      = reference.ix_req_seq;
  assign ix_req_span     = reference.ix_req_span;
  assign ix_req_priority = reference.ix_req_priority;
  assign ix_req_check    = reference.ix_req_check;
  assign rd_valid        = reference.rd_valid;
  assign rd_addr         = reference.rd_addr;
  assign rd_tag          = reference.rd_tag;
  assign rd_first        = reference.rd_first;
  assign txw_valid       = reference.txw_valid;
  assign txw_more        = reference.txw_more;
  assign txw_port        = reference.txw_port;
  assign txw_port_select = reference.txw_port_select;
  assign txw_slot        = reference.txw_slot;
  assign txw_addr        = reference.txw_addr;
  assign txw_data        = reference.txw_data;
  assign counter_steps   = reference.counter_steps;

  // the read-hold check of the testbench looks at the parser
  logic parse_done;
  assign parse_done = u_reference.parse_done;

  // comparison
  // Both are sampled at the rising edge, before either register moves, so
  // every output is compared once per cycle, data outputs also while their
  // valid is low.
  longint cycles = 0;
  longint differing = 0;
  longint data_datagrams = 0;
  longint records = 0;
  longint last_datagrams = 0;
  longint status_datagrams = 0;
  longint slot_writes = 0;
  longint reads = 0;

  always @(posedge clk) begin
    cycles++;
    if (current !== reference) begin
      differing++;
      if (differing <= 5) begin
        $display("ERROR equal: cycle %0d outputs differ (time %0t)", cycles, $time);
        $display("  design    %h", current);
        $display("  reference %h", reference);
      end
    end
    if (rst_n && reference.done_valid && done_ready) begin
      if (reference.done.status) begin
        status_datagrams++;
      end else begin
        data_datagrams++;
        records += longint'(reference.done.count);
      end
      if (reference.done.range_done)
        last_datagrams++;
    end
    if (rst_n && reference.txw_valid && txw_ready)
      slot_writes++;
    if (rst_n)
      reads += $countones(reference.rd_valid & rd_ready);
  end

  final begin
    string figures;
    figures = $sformatf("%0d cycles, %0d differing, %0d data datagrams with %0d records, %0d status datagrams, %0d ending the range, %0d slot writes, %0d reads",
                        cycles, differing, data_datagrams, records, status_datagrams, last_datagrams, slot_writes,
                        reads);
    if (differing == 0)
      $display("EQUAL range_reader_pair: %s", figures);
    else
      $display("DIFFERENT range_reader_pair: %s", figures);
  end

endmodule
