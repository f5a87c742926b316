// RMII receiver that packs frames into 64-bit words, checks and strips the FCS.
module esw_rmii_rx
  import esw_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic [1:0]  rxd,
  input  logic        crs_dv,
  input  logic        rx_er,
  output logic        write_valid,
  output frame_word_t write_word,
  input  logic        write_ready,
  input  logic        write_hold
);

  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB88320;   // 0x04C11DB7 bit-reversed
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;      // register after a good FCS
  localparam logic [10:0] MIN_BYTES = 11'd64;
  localparam logic [10:0] MAX_BYTES = 11'd1522;

  function automatic logic [31:0] crc_dibit(logic [31:0] crc, logic [1:0] dibit);
    logic [31:0] result;
    result = crc;
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      result = (result >> 1) ^ ((result[0] ^ dibit[bit_index]) ? CRC_POLYNOMIAL : 32'h0);
    end
    return result;
  endfunction

  // PIN REGISTERS
  logic [1:0] rxd_pin;
  logic       crs_dv_pin;
  logic       rx_er_pin;

  // The pin registers have no reset and sample the line during reset too, so the receiver knows as it leaves
  // reset whether a frame is already on the line.
  always_ff @(posedge clock) begin
    rxd_pin <= rxd;
    crs_dv_pin <= crs_dv;
    rx_er_pin <= rx_er;
  end

  // LINE: PREAMBLE, SFD AND DIBITS TO BYTES
  typedef enum logic [1:0] {
    LINE_IDLE,
    LINE_PREAMBLE,
    LINE_DATA,
    LINE_DISCARD
  } line_state_t;

  line_state_t line_state;
  logic [1:0]  dibit_index;
  logic [5:0]  byte_shift;       // first three dibits of a byte
  logic [31:0] crc;
  logic        frame_start;
  logic        frame_end;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        phy_error;

  // The receiver leaves reset in LINE_DISCARD and waits for a low on crs_dv, so it never takes up a frame that was
  // already on the line, and takes one that starts in the first cycle after reset.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_state <= LINE_DISCARD;
      dibit_index <= 2'd0;
      byte_shift <= 6'd0;
      crc <= '1;
      frame_start <= 1'b0;
      frame_end <= 1'b0;
      byte_valid <= 1'b0;
      byte_data <= 8'd0;
      phy_error <= 1'b0;
    end else begin
      frame_start <= 1'b0;
      frame_end <= 1'b0;
      byte_valid <= 1'b0;
      case (line_state)
        LINE_IDLE: begin
          if (crs_dv_pin && rxd_pin == 2'b01) begin
            line_state <= LINE_PREAMBLE;
            phy_error <= rx_er_pin;
          end else if (crs_dv_pin && rxd_pin != 2'b00) begin
            line_state <= LINE_DISCARD;
          end
        end
        LINE_PREAMBLE: begin
          if (!crs_dv_pin) begin
            line_state <= LINE_IDLE;
          end else if (rxd_pin == 2'b11) begin
            line_state <= LINE_DATA;
            frame_start <= 1'b1;
            dibit_index <= 2'd0;
            crc <= '1;
          end else if (rxd_pin != 2'b01) begin
            line_state <= LINE_DISCARD;
          end
          if (crs_dv_pin && rx_er_pin) begin
            phy_error <= 1'b1;
          end
        end
        LINE_DATA: begin
          if (!crs_dv_pin) begin
            line_state <= LINE_IDLE;
            frame_end <= 1'b1;
          end else begin
            dibit_index <= dibit_index + 2'd1;
            byte_shift <= {rxd_pin, byte_shift[5:2]};
            crc <= crc_dibit(crc, rxd_pin);
            if (dibit_index == 2'd3) begin
              byte_valid <= 1'b1;
              byte_data <= {rxd_pin, byte_shift};
            end
            if (rx_er_pin) begin
              phy_error <= 1'b1;
            end
          end
        end
        default: begin
          if (!crs_dv_pin) begin
            line_state <= LINE_IDLE;
          end
        end
      endcase
    end
  end

  // BYTES TO WORDS
  // Each byte is held back four bytes deep, so the FCS is never packed into a word.
  logic        receiving;
  logic        first_pending;
  logic        crc_good;
  logic [10:0] byte_count;
  logic [31:0] fcs_delay;
  logic [63:0] word_data;
  logic [3:0]  word_bytes;
  logic        lose;
  logic [2:0]  last_count;

  assign lose = (write_valid && !write_ready) || (receiving && write_hold);
  assign last_count = (word_bytes == 4'd0) ? 3'd0 : 3'(word_bytes - 4'd1);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      receiving <= 1'b0;
      first_pending <= 1'b0;
      crc_good <= 1'b0;
      byte_count <= 11'd0;
      fcs_delay <= 32'd0;
      word_data <= 64'd0;
      word_bytes <= 4'd0;
      write_valid <= 1'b0;
      write_word <= '0;
    end else begin
      write_valid <= 1'b0;
      if (byte_valid) begin
        crc_good <= crc == CRC_RESIDUE;
      end

      if (frame_start) begin
        receiving <= 1'b1;
        first_pending <= 1'b1;
        byte_count <= 11'd0;
        word_bytes <= 4'd0;
      end else if (lose) begin
        receiving <= 1'b0;
      end else if (receiving && byte_valid) begin
        byte_count <= byte_count + 11'd1;
        fcs_delay <= {byte_data, fcs_delay[31:8]};
        if (byte_count == MAX_BYTES) begin
          receiving <= 1'b0;
          write_valid <= 1'b1;
          write_word.data <= word_data;
          write_word.first <= first_pending;
          write_word.last <= 1'b1;
          write_word.count <= last_count;
          write_word.crc_error <= !crc_good;
          write_word.length_error <= 1'b1;
          write_word.phy_error <= phy_error;
        end else if (byte_count >= 11'd4) begin
          if (word_bytes == 4'd8) begin
            write_valid <= 1'b1;
            write_word.data <= word_data;
            write_word.first <= first_pending;
            write_word.last <= 1'b0;
            write_word.count <= 3'd7;
            write_word.crc_error <= 1'b0;
            write_word.length_error <= 1'b0;
            write_word.phy_error <= 1'b0;
            first_pending <= 1'b0;
            word_data[7:0] <= fcs_delay[7:0];
            word_bytes <= 4'd1;
          end else begin
            for (int lane = 0; lane < 8; lane++) begin
              if (word_bytes[2:0] == 3'(lane)) begin
                word_data[8*lane +: 8] <= fcs_delay[7:0];
              end
            end
            word_bytes <= word_bytes + 4'd1;
          end
        end
      end else if (receiving && frame_end) begin
        // A runt of four bytes or less still gets a last word, so that the core counts it as a discard.
        receiving <= 1'b0;
        write_valid <= 1'b1;
        write_word.data <= word_data;
        write_word.first <= first_pending;
        write_word.last <= 1'b1;
        write_word.count <= last_count;
        write_word.crc_error <= !crc_good;
        write_word.length_error <= byte_count < MIN_BYTES;
        write_word.phy_error <= phy_error;
      end
    end
  end

endmodule
