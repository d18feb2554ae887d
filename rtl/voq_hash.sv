// Bank hash of a cell index
module voq_hash
  import voq_pkg::*;
(
  input  logic [QID_W-1:0] qid,
  input  logic [SEQ_W-1:0] seq,
  input  logic [SEED_W-1:0] seed0,
  input  logic [SEED_W-1:0] seed1,
  output logic [BANK_W-1:0] bank,
  output logic [ADDR_W-1:0] addr
);

  logic [ADDR_W-1:0] keyed;
  logic [BANK_W-1:0] folded;

  // Form the row and column address
  assign addr = {qid, seq[SEQ_W-1:BANK_W]};

  // Key the address with the seeds
  assign keyed = (addr & seed1) ^ seed0;

  // Fold to five bits
  assign folded = keyed[4:0] ^ keyed[9:5] ^ keyed[14:10] ^ {1'b0, keyed[18:15]};

  assign bank = seq[BANK_W-1:0] ^ folded;

endmodule
