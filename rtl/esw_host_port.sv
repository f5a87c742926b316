// Host port: 32-bit stream packed into 64-bit frame words and back.
module esw_host_port
  import esw_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        host_rx_valid,
  input  logic        host_rx_first,
  input  logic        host_rx_last,
  input  logic [31:0] host_rx_data,
  input  logic [3:0]  host_rx_keep,
  output logic        host_rx_ready,
  output logic        host_tx_valid,
  output logic        host_tx_first,
  output logic        host_tx_last,
  output logic [31:0] host_tx_data,
  output logic [3:0]  host_tx_keep,
  input  logic        host_tx_ready,
  output logic        rx_valid,
  output frame_word_t rx_word,
  input  logic        rx_ready,
  input  logic        tx_valid,
  input  frame_word_t tx_word,
  output logic        tx_ready
);

  localparam int LAST_HOST_WORD = 379;    // carries bytes 1516 to 1519
  localparam int PAD_WORD = 7;            // bytes 56 to 63, the word that ends a padded frame

  typedef struct packed {
    logic        first;
    logic        last;
    logic [3:0]  keep;
    logic [31:0] data;
  } host_word_t;

  // RECEIVE SKID BUFFER
  host_word_t skid_entry [2];
  logic       skid_write_pointer;
  logic       skid_read_pointer;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic       skid_push;
  logic       skid_pop;
  host_word_t head;
  logic       head_valid;

  assign skid_push = host_rx_valid && host_rx_ready;
  assign head = skid_entry[skid_read_pointer];
  assign head_valid = skid_count != 2'd0;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clock) begin
    if (skid_push) begin
      skid_entry[skid_write_pointer] <= '{first: host_rx_first, last: host_rx_last, keep: host_rx_keep, data: host_rx_data};
    end
  end

  // host_rx_ready is a register, so it is lowered one word early: the word offered in the cycle it falls still fits.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      skid_count <= 2'd0;
      host_rx_ready <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_write_pointer <= !skid_write_pointer;
      end
      if (skid_pop) begin
        skid_read_pointer <= !skid_read_pointer;
      end
      skid_count <= skid_count_next;
      host_rx_ready <= skid_count_next != 2'd2;
    end
  end

  // RECEIVE OUTPUT QUEUE
  frame_word_t out_entry [2];
  logic        out_write_pointer;
  logic        out_read_pointer;
  logic [1:0]  out_count;
  logic        out_push;
  logic        out_pop;
  logic        out_space;
  frame_word_t out_word;

  assign out_space = out_count != 2'd2;
  assign out_pop = rx_valid && rx_ready;
  assign rx_valid = out_count != 2'd0;
  assign rx_word = out_entry[out_read_pointer];

  always_ff @(posedge clock) begin
    if (out_push) begin
      out_entry[out_write_pointer] <= out_word;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_write_pointer <= 1'b0;
      out_read_pointer <= 1'b0;
      out_count <= 2'd0;
    end else begin
      if (out_push) begin
        out_write_pointer <= !out_write_pointer;
      end
      if (out_pop) begin
        out_read_pointer <= !out_read_pointer;
      end
      out_count <= out_count + 2'(out_push) - 2'(out_pop);
    end
  end

  // PACKER STATE
  logic        frame_open;
  logic        first_pending;
  logic [8:0]  word_count;       // host words taken in the open frame
  logic [31:0] low_data;
  logic        padding;
  logic [2:0]  pad_index;

  // PACKER DECISION
  logic [8:0]  index;
  logic [2:0]  bytes_in;
  logic [31:0] byte_mask;
  logic [31:0] masked_data;
  logic        high_half;
  logic [7:0]  word_index;
  logic        oversize;
  logic        short_frame;
  logic        needs_pad;
  logic        word_complete;
  logic        close_open_frame;
  logic        data_word;
  logic        data_take;

  assign index = head.first ? 9'd0 : word_count;
  assign high_half = index[0];
  assign word_index = index[8:1];

  always_comb begin
    if (!head.last || head.keep[3]) begin
      bytes_in = 3'd4;
    end else if (head.keep[2]) begin
      bytes_in = 3'd3;
    end else if (head.keep[1]) begin
      bytes_in = 3'd2;
    end else begin
      bytes_in = 3'd1;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      byte_mask[8*b +: 8] = {8{3'(b) < bytes_in}};
    end
  end

  assign masked_data = head.data & byte_mask;

  // Length checks work on the host word index, so no adder sits in the path.
  assign oversize = index == 9'(LAST_HOST_WORD) && (!head.last || bytes_in >= 3'd3);
  assign short_frame = head.last && (index <= 9'd2 || (index == 9'd3 && bytes_in == 3'd1));
  assign needs_pad = head.last && !short_frame && (index < 9'd14 || (index == 9'd14 && bytes_in != 3'd4));
  assign word_complete = high_half || head.last;

  assign close_open_frame = !padding && head_valid && head.first && frame_open;
  assign data_word = !padding && head_valid && (head.first ? !frame_open : frame_open);
  assign data_take = data_word && (!word_complete || out_space);

  assign skid_pop = data_take || (!padding && head_valid && !head.first && !frame_open);

  // PACKER OUTPUT WORD
  always_comb begin
    out_word = '0;
    out_push = 1'b0;
    if (padding) begin
      out_push = out_space;
      out_word.last = pad_index == 3'(PAD_WORD);
      out_word.count = pad_index == 3'(PAD_WORD) ? 3'd3 : 3'd7;
    end else if (close_open_frame) begin
      out_push = out_space;
      out_word.data = {32'd0, low_data};
      out_word.first = first_pending;
      out_word.last = 1'b1;
      out_word.count = word_count[0] ? 3'd3 : 3'd0;
      out_word.length_error = 1'b1;
    end else if (data_word && word_complete) begin
      out_push = out_space;
      out_word.data = high_half ? {masked_data, low_data} : {32'd0, masked_data};
      out_word.first = head.first || first_pending;
      out_word.length_error = oversize || short_frame;
      if (oversize) begin
        out_word.last = 1'b1;
        out_word.count = 3'((MAX_FRAME_BYTES - 1) % 8);
      end else if (needs_pad) begin
        out_word.last = word_index == 8'(PAD_WORD);
        out_word.count = word_index == 8'(PAD_WORD) ? 3'd3 : 3'd7;
      end else if (head.last) begin
        out_word.last = 1'b1;
        out_word.count = high_half ? 3'd3 + bytes_in : bytes_in - 3'd1;
      end else begin
        out_word.count = 3'd7;
      end
    end
  end

  // PACKER UPDATE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_open <= 1'b0;
      first_pending <= 1'b0;
      word_count <= '0;
      low_data <= '0;
      padding <= 1'b0;
      pad_index <= '0;
    end else begin
      if (padding) begin
        if (out_space) begin
          pad_index <= pad_index + 3'd1;
          padding <= pad_index != 3'(PAD_WORD);
        end
      end else if (close_open_frame) begin
        if (out_space) begin
          frame_open <= 1'b0;
          first_pending <= 1'b0;
        end
      end else if (data_take) begin
        word_count <= index + 9'd1;
        frame_open <= !head.last && !oversize;
        first_pending <= !word_complete && (head.first || first_pending);
        if (!high_half) begin
          low_data <= masked_data;
        end else begin
          low_data <= '0;
        end
        if (needs_pad && word_index < 8'(PAD_WORD)) begin
          padding <= 1'b1;
          pad_index <= word_index[2:0] + 3'd1;
        end
      end
    end
  end

  // TRANSMIT QUEUE
  frame_word_t tx_entry [2];
  logic        tx_write_pointer;
  logic        tx_read_pointer;
  logic [1:0]  tx_count;
  logic        tx_push;
  logic        tx_pop;
  frame_word_t tx_head;
  logic        tx_half;          // low half of the head word already sent
  logic        output_free;
  logic [1:0]  tail_bytes;       // bytes in the last host word, minus one
  logic [3:0]  tail_keep;
  logic        short_last;       // last word fits in its low half

  assign tx_ready = tx_count != 2'd2;
  assign tx_push = tx_valid && tx_ready;
  assign tx_head = tx_entry[tx_read_pointer];
  assign output_free = !host_tx_valid || host_tx_ready;
  assign tail_bytes = tx_head.count[1:0];
  assign short_last = tx_head.last && !tx_head.count[2];
  assign tx_pop = output_free && tx_count != 2'd0 && (tx_head.crc_error || tx_half || short_last);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      tail_keep[b] = 2'(b) <= tail_bytes;
    end
  end

  always_ff @(posedge clock) begin
    if (tx_push) begin
      tx_entry[tx_write_pointer] <= tx_word;
    end
  end

  // TRANSMIT OUTPUT
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tx_write_pointer <= 1'b0;
      tx_read_pointer <= 1'b0;
      tx_count <= 2'd0;
      tx_half <= 1'b0;
      host_tx_valid <= 1'b0;
      host_tx_first <= 1'b0;
      host_tx_last <= 1'b0;
      host_tx_data <= '0;
      host_tx_keep <= '0;
    end else begin
      if (tx_push) begin
        tx_write_pointer <= !tx_write_pointer;
      end
      if (tx_pop) begin
        tx_read_pointer <= !tx_read_pointer;
      end
      tx_count <= tx_count + 2'(tx_push) - 2'(tx_pop);

      if (output_free) begin
        host_tx_valid <= tx_count != 2'd0;
        if (tx_count != 2'd0) begin
          if (tx_head.crc_error) begin
            host_tx_first <= 1'b0;
            host_tx_last <= 1'b1;
            host_tx_data <= '0;
            host_tx_keep <= 4'b0000;
            tx_half <= 1'b0;
          end else if (!tx_half) begin
            host_tx_first <= tx_head.first;
            host_tx_last <= short_last;
            host_tx_data <= tx_head.data[31:0];
            host_tx_keep <= short_last ? tail_keep : 4'b1111;
            tx_half <= !short_last;
          end else begin
            host_tx_first <= 1'b0;
            host_tx_last <= tx_head.last;
            host_tx_data <= tx_head.data[63:32];
            host_tx_keep <= tx_head.last ? tail_keep : 4'b1111;
            tx_half <= 1'b0;
          end
        end
      end
    end
  end

endmodule
