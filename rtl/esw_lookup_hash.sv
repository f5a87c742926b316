// Address table index of a MAC address: the XOR of its six bytes.
module esw_lookup_hash (
  input  logic [47:0] mac,
  output logic [7:0]  index
);

  assign index = mac[7:0] ^ mac[15:8] ^ mac[23:16] ^ mac[31:24] ^ mac[39:32] ^ mac[47:40];

endmodule
