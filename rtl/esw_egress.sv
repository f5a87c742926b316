// Reads the frames of one output port out of the buffer and hands them to its transmit side.
module esw_egress
  import esw_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clock,
  input  logic        reset_n,
  // queue manager
  output logic        dequeue_request,
  input  logic        dequeue_valid,
  input  logic [7:0]  dequeue_first_cell,
  input  logic [10:0] dequeue_bytes,
  output logic        link_read_request,
  output logic [7:0]  link_read_cell,
  input  logic        link_read_grant,
  input  logic        link_read_valid,
  input  logic [7:0]  link_read_next,
  // buffer reads
  output logic        read_request,
  output logic [10:0] read_address,
  input  logic        read_grant,
  input  logic        read_data_valid,
  input  logic [63:0] read_data,
  // release
  output logic        release_request,
  input  logic        release_grant,
  output logic [7:0]  release_first_cell,
  output logic [4:0]  release_cells,
  // transmit side
  output logic        tx_valid,
  output frame_word_t tx_word,
  input  logic        tx_ready,
  input  logic        tx_hold,
  output logic        count_tx_frame
);

  logic       busy;                     // a frame is taken
  logic [7:0] first_cell;
  logic [4:0] cell_total;
  logic [2:0] last_count;
  logic [7:0] current_cell;
  logic [7:0] next_cell;
  logic       next_valid;
  logic       link_pending;             // link read granted, answer not back
  logic [4:0] cells_after;              // cells behind the current one
  logic [2:0] word_index;
  logic       advance;                  // current cell fully read
  logic [7:0] words_left;               // reads still to issue
  logic       issued_any;
  logic       read_in_flight;
  logic       flight_first;
  logic       flight_last;
  logic       sent_any;
  logic       frame_sent;
  logic       discard;                  // frame abandoned, nothing more is sent
  logic       released;
  logic       abandon_now;
  logic       abandon_word;
  logic       data_out;
  logic       frame_done;

  // REQUESTS
  // One read is in flight at a time, and it is issued only while tx_ready is high. The transmit
  // side is written by this port alone, so the room seen at issue is still there two cycles later.
  always_comb begin
    dequeue_request = !busy;
    link_read_request = busy && !discard && cells_after != '0 && !next_valid && !link_pending;
    link_read_cell = current_cell;
    read_request = busy && !discard && words_left != '0 && !read_in_flight && !advance && tx_ready;
    read_address = {current_cell, word_index};
    release_request = busy && !released && (words_left == '0 || discard);
    release_first_cell = first_cell;
    release_cells = cell_total;
  end

  // TRANSMIT WORD
  // On tx_hold the frame is abandoned. A word marked crc_error ends a partly sent frame if the
  // transmit side still takes it, and any read in flight is dropped.
  always_comb begin
    abandon_now = busy && !discard && !frame_sent && tx_hold;
    abandon_word = abandon_now && sent_any && tx_ready;
    data_out = read_data_valid && busy && !discard && !abandon_now;
    tx_valid = data_out || abandon_word;
    tx_word.data = read_data;
    tx_word.first = flight_first && !abandon_word;
    tx_word.last = flight_last || abandon_word;
    tx_word.count = flight_last ? last_count : 3'd7;
    tx_word.crc_error = abandon_word;
    tx_word.length_error = 1'b0;
    tx_word.phy_error = 1'b0;
    frame_done = busy && released && !read_in_flight && !link_pending && (frame_sent || discard);
  end

  // FRAME STATE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      first_cell <= '0;
      cell_total <= '0;
      last_count <= '0;
      current_cell <= '0;
      cells_after <= '0;
      word_index <= '0;
      advance <= 1'b0;
      words_left <= '0;
      issued_any <= 1'b0;
      sent_any <= 1'b0;
      frame_sent <= 1'b0;
      discard <= 1'b0;
      released <= 1'b0;
    end else if (!busy) begin
      if (dequeue_valid) begin
        busy <= 1'b1;
        first_cell <= dequeue_first_cell;
        cell_total <= dequeue_bytes[10:6] + 5'(dequeue_bytes[5:0] != '0);
        last_count <= dequeue_bytes[2:0] - 1'b1;
        current_cell <= dequeue_first_cell;
        cells_after <= dequeue_bytes[10:6] + 5'(dequeue_bytes[5:0] != '0) - 1'b1;
        word_index <= '0;
        advance <= 1'b0;
        words_left <= dequeue_bytes[10:3] + 8'(dequeue_bytes[2:0] != '0);
        issued_any <= 1'b0;
        sent_any <= 1'b0;
        frame_sent <= 1'b0;
        discard <= tx_hold;
        released <= 1'b0;
      end
    end else begin
      if (read_request && read_grant) begin
        words_left <= words_left - 1'b1;
        word_index <= word_index + 1'b1;
        issued_any <= 1'b1;
        if (word_index == 3'd7 && words_left != 8'd1) begin
          advance <= 1'b1;
        end
      end else if (advance && next_valid) begin
        current_cell <= next_cell;
        cells_after <= cells_after - 1'b1;
        advance <= 1'b0;
      end
      if (data_out) begin
        sent_any <= 1'b1;
        frame_sent <= flight_last;
      end
      if (abandon_now) begin
        discard <= 1'b1;
      end
      if (release_request && release_grant) begin
        released <= 1'b1;
      end
      if (frame_done) begin
        busy <= 1'b0;
      end
    end
  end

  // CELL WALK
  // The link of the current cell is fetched while its words are read, so the next cell is known
  // when the current one runs out.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      next_cell <= '0;
      next_valid <= 1'b0;
      link_pending <= 1'b0;
    end else begin
      if (link_read_request && link_read_grant) begin
        link_pending <= 1'b1;
      end else if (link_read_valid) begin
        link_pending <= 1'b0;
      end
      if (link_read_valid) begin
        next_cell <= link_read_next;
        next_valid <= 1'b1;
      end else if ((busy && advance) || frame_done) begin
        next_valid <= 1'b0;
      end
    end
  end

  // READ IN FLIGHT
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_in_flight <= 1'b0;
      flight_first <= 1'b0;
      flight_last <= 1'b0;
      count_tx_frame <= 1'b0;
    end else begin
      if (read_request && read_grant) begin
        read_in_flight <= 1'b1;
        flight_first <= !issued_any;
        flight_last <= words_left == 8'd1;
      end else if (read_data_valid) begin
        read_in_flight <= 1'b0;
      end
      count_tx_frame <= data_out && flight_last;
    end
  end

  // CHECKS
  data_only_when_asked: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    read_data_valid |-> read_in_flight);
  link_only_when_asked: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    link_read_valid |-> link_pending);
  dequeue_only_when_idle: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    dequeue_valid |-> !busy);

endmodule
