// RMII transmitter that sends 64-bit words with preamble, SFD, a fresh FCS and the inter-frame gap.
module esw_rmii_tx
  import esw_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        read_valid,
  input  frame_word_t read_word,
  output logic        read_ready,
  input  logic        read_hold,
  output logic [1:0]  txd,
  output logic        tx_en
);

  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB88320;   // 0x04C11DB7 bit-reversed
  localparam logic [5:0]  PREAMBLE_LAST = 6'd31;           // 7 bytes 0x55 and the SFD
  localparam logic [5:0]  FCS_LAST = 6'd15;
  localparam logic [5:0]  GAP_LAST = 6'd47;                // 96 bit times

  function automatic logic [31:0] crc_dibit(logic [31:0] crc, logic [1:0] dibit);
    logic [31:0] result;
    result = crc;
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      result = (result >> 1) ^ ((result[0] ^ dibit[bit_index]) ? CRC_POLYNOMIAL : 32'h0);
    end
    return result;
  endfunction

  typedef enum logic [2:0] {
    SEND_IDLE,
    SEND_PREAMBLE,
    SEND_DATA,
    SEND_FCS,
    SEND_GAP
  } send_state_t;

  send_state_t state;
  logic [63:0] shift_word;
  logic [4:0]  dibit_count;
  logic [4:0]  dibit_last;       // last dibit of the current word
  logic        word_last;
  logic [5:0]  phase_count;
  logic [31:0] crc;
  logic        fcs_good;         // 0 sends the complement, so the partner drops the frame
  logic        hold_seen;

  // WORD FETCH
  logic byte_end;
  logic word_end;
  logic abandon;
  logic next_usable;
  logic head_usable;

  assign byte_end = dibit_count[1:0] == 2'b11;
  assign word_end = dibit_count == dibit_last;
  assign abandon = hold_seen || read_hold;
  assign next_usable = read_valid && !read_word.first && !read_word.crc_error;
  assign head_usable = read_valid && read_word.first && !read_word.crc_error;

  // Idle pops every word, starting a frame only on a usable head, so a frame never leaves without it.
  // In a frame the next word is taken unless it is a new head, which stays for the next frame.
  always_comb begin
    read_ready = 1'b0;
    case (state)
      SEND_IDLE: begin
        read_ready = read_valid;
      end
      SEND_DATA: begin
        read_ready = word_end && !word_last && !abandon && read_valid && !read_word.first;
      end
      default: begin
        read_ready = 1'b0;
      end
    endcase
  end

  // SEQUENCE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= SEND_IDLE;
      shift_word <= 64'd0;
      dibit_count <= 5'd0;
      dibit_last <= 5'd0;
      word_last <= 1'b0;
      phase_count <= 6'd0;
      crc <= '1;
      fcs_good <= 1'b0;
      hold_seen <= 1'b0;
      txd <= 2'b00;
      tx_en <= 1'b0;
    end else begin
      case (state)
        SEND_IDLE: begin
          txd <= 2'b00;
          tx_en <= 1'b0;
          if (head_usable) begin
            state <= SEND_PREAMBLE;
            shift_word <= read_word.data;
            dibit_count <= 5'd0;
            dibit_last <= read_word.last ? {read_word.count, 2'b11} : 5'd31;
            word_last <= read_word.last;
            phase_count <= 6'd0;
            crc <= '1;
            hold_seen <= 1'b0;
          end
        end

        SEND_PREAMBLE: begin
          phase_count <= phase_count + 6'd1;
          if (abandon) begin
            state <= SEND_GAP;
            phase_count <= 6'd0;
            txd <= 2'b00;
            tx_en <= 1'b0;
          end else begin
            txd <= (phase_count == PREAMBLE_LAST) ? 2'b11 : 2'b01;
            tx_en <= 1'b1;
            if (phase_count == PREAMBLE_LAST) begin
              state <= SEND_DATA;
            end
          end
        end

        SEND_DATA: begin
          txd <= shift_word[1:0];
          tx_en <= 1'b1;
          crc <= crc_dibit(crc, shift_word[1:0]);
          shift_word <= shift_word >> 2;
          dibit_count <= dibit_count + 5'd1;
          if (read_hold) begin
            hold_seen <= 1'b1;
          end
          if (byte_end) begin
            if (abandon) begin
              state <= SEND_FCS;
              phase_count <= 6'd0;
              fcs_good <= 1'b0;
            end else if (word_end && word_last) begin
              state <= SEND_FCS;
              phase_count <= 6'd0;
              fcs_good <= 1'b1;
            end else if (word_end && next_usable) begin
              shift_word <= read_word.data;
              dibit_count <= 5'd0;
              dibit_last <= read_word.last ? {read_word.count, 2'b11} : 5'd31;
              word_last <= read_word.last;
            end else if (word_end) begin
              state <= SEND_FCS;
              phase_count <= 6'd0;
              fcs_good <= 1'b0;
            end
          end
        end

        SEND_FCS: begin
          txd <= fcs_good ? ~crc[1:0] : crc[1:0];
          tx_en <= 1'b1;
          crc <= crc >> 2;
          phase_count <= phase_count + 6'd1;
          if (phase_count == FCS_LAST) begin
            state <= SEND_GAP;
            phase_count <= 6'd0;
          end
        end

        default: begin
          txd <= 2'b00;
          tx_en <= 1'b0;
          phase_count <= phase_count + 6'd1;
          if (phase_count == GAP_LAST) begin
            state <= SEND_IDLE;
          end
        end
      endcase
    end
  end

endmodule
