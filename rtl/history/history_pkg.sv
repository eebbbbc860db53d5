package history_pkg;

  import retx_pkg::*;

  // bank interface tag: a write carries its word maddr, a read its reader and tag and, in bit READ_WRITTEN,
  // whether frontier had passed its word since the core reset when the read was granted
  localparam int WORD_W       = MADDR_W - 3;
  localparam int BANK_TAG_W   = WORD_W;
  localparam int READ_WRITTEN = TAG_W + READER_W;

  // index parts, and the distance from overwriting at which a dispatch lookup gives up on a record
  localparam int INDEX_PARTS       = 16;
  localparam int INDEX_GUARD_BYTES = 65536;

  // (72,64) SECDED: extended Hamming code, data bit i at the i-th code position
  // that is not a power of two, check bits [6:0], overall parity in bit 7
  function automatic logic [6:0] ecc_hamming(input logic [63:0] data);
    logic [6:0] check;
    int position;
    check = '0;
    position = 3;
    for (int i = 0; i < 64; i++) begin
      if (data[i])
        check = check ^ 7'(position);
      position = position + 1;
      if ((position & (position - 1)) == 0)
        position = position + 1;
    end
    return check;
  endfunction

  function automatic logic [71:0] ecc_encode(input logic [63:0] data);
    logic [6:0] check;
    check = ecc_hamming(data);
    return {^{data, check}, check, data};
  endfunction

  typedef struct packed {
    logic [63:0] data;
    logic        corrected;
    logic        uncorrectable;
  } ecc_result_t;

  function automatic ecc_result_t ecc_decode(input logic [71:0] word);
    ecc_result_t result;
    logic [63:0] data;
    logic [6:0]  syndrome;
    logic        parity_error;
    int position;
    syndrome = ecc_hamming(word[63:0]) ^ word[70:64];
    parity_error = ^word;
    data = word[63:0];
    position = 3;
    for (int i = 0; i < 64; i++) begin
      if (parity_error && syndrome == 7'(position))
        data[i] = !word[i];
      position = position + 1;
      if ((position & (position - 1)) == 0)
        position = position + 1;
    end
    result.data = data;
    result.corrected = parity_error;
    result.uncorrectable = !parity_error && syndrome != '0;
    return result;
  endfunction

endpackage
