module history_banks_asic
  import retx_pkg::*;
  import history_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [1:0]                  bank_cmd_valid,
  output logic [1:0]                  bank_cmd_ready,
  input  logic [1:0]                  bank_cmd_write,
  input  logic [1:0][BANK_ADDR_W-1:0] bank_cmd_addr,
  input  logic [1:0][ECC_W-1:0]       bank_cmd_data,
  input  logic [1:0][BANK_TAG_W-1:0]  bank_cmd_tag,
  output logic [1:0]                  bank_rsp_valid,
  output logic [1:0]                  bank_rsp_write,
  output logic [1:0][BANK_TAG_W-1:0]  bank_rsp_tag,
  output logic [1:0][ECC_W-1:0]       bank_rsp_data,
  output logic [1:0]                  bank_rsp_error,
  output logic [1:0]                  bank_up
);

  logic active;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      active <= 1'b0;
    else
      active <= 1'b1;

  assign bank_cmd_ready = {2{active}};
  assign bank_up        = {2{active}};
  assign bank_rsp_error = '0;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_1rw #(.WORDS(HIST_WORDS / 2), .BITS(ECC_W)) u_bank (
      .clk   (clk),
      .ce    (bank_cmd_valid[b] && active),
      .we    (bank_cmd_write[b]),
      .addr  (bank_cmd_addr[b]),
      .wdata (bank_cmd_data[b]),
      .rdata (bank_rsp_data[b])
    );

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        bank_rsp_valid[b] <= 1'b0;
      else
        bank_rsp_valid[b] <= bank_cmd_valid[b] && active;

    always_ff @(posedge clk) begin
      bank_rsp_write[b] <= bank_cmd_write[b];
      bank_rsp_tag[b]   <= bank_cmd_tag[b];
    end
  end

endmodule
