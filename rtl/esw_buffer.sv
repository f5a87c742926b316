// Shared frame buffer: three banks of 512 x 64 bits built from six 512x32 macros.
module esw_buffer (
  input  logic        clock,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [10:0] write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [10:0] read_address,
  output logic [63:0] read_data
);

  logic [1:0]       read_bank;        // bank of the read issued last cycle
  logic [1:0]       data_bank;        // bank whose macros hold read_data now
  logic [2:0][63:0] bank_data;

  // BANKS
  for (genvar b = 0; b < 3; b++) begin : bank
    logic bank_write;
    logic bank_read;

    assign bank_write = write_enable && write_address[10:9] == b;
    assign bank_read = read_enable && read_address[10:9] == b;

    esw_sram_512x32 low (
      .clock         (clock),
      .test_mode     (test_mode),
      .write_enable  (bank_write),
      .write_address (write_address[8:0]),
      .write_data    (write_data[31:0]),
      .read_enable   (bank_read),
      .read_address  (read_address[8:0]),
      .read_data     (bank_data[b][31:0])
    );

    esw_sram_512x32 high (
      .clock         (clock),
      .test_mode     (test_mode),
      .write_enable  (bank_write),
      .write_address (write_address[8:0]),
      .write_data    (write_data[63:32]),
      .read_enable   (bank_read),
      .read_address  (read_address[8:0]),
      .read_data     (bank_data[b][63:32])
    );
  end

  // READ BANK SELECT
  // The buffer has no reset pin, so the bank index flops start unknown and settle with the first read.
  always_ff @(posedge clock) begin
    read_bank <= read_address[10:9];
    data_bank <= read_bank;
  end

  always_comb begin
    case (data_bank)
      2'd0: read_data = bank_data[0];
      2'd1: read_data = bank_data[1];
      default: read_data = bank_data[2];
    endcase
  end

  // ASSERTIONS
  // The macro returns undefined data for a read and a write of one word in the same cycle.
  assert property (@(posedge clock) !(write_enable && read_enable && write_address == read_address));

endmodule
