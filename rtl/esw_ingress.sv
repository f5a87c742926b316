// Receive side of one port: buffer writes, cell chaining, lookup and end-of-frame requests.
module esw_ingress
  import esw_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        rx_valid,
  input  frame_word_t rx_word,
  output logic        rx_ready,
  input  logic        rx_hold,
  input  logic        rx_enable,
  output logic        write_request,
  output logic [10:0] write_address,
  output logic [63:0] write_data,
  input  logic        write_grant,
  output logic        alloc_request,
  input  logic        alloc_grant,
  input  logic [7:0]  alloc_cell,
  output logic        lookup_request,
  input  logic        lookup_grant,
  output logic [47:0] lookup_da,
  output logic [47:0] lookup_sa,
  output logic        lookup_high,
  input  logic        admit_valid,
  input  logic        admit_ok,
  output logic        cell_join,
  output logic        link_request,
  input  logic        link_grant,
  output logic [7:0]  link_cell,
  output logic [7:0]  link_next,
  output logic        end_request,
  input  logic        end_grant,
  output logic        end_commit,
  output logic [10:0] end_bytes,
  output logic [7:0]  end_first_cell,
  output logic [4:0]  end_cells,
  output logic        learn_request,
  input  logic        learn_grant,
  output logic [47:0] learn_sa,
  output logic        count_rx_frame,
  output logic        count_rx_discard,
  input  logic        scan_en = 1'b0   // left open where the block is used without scan
);

  localparam bit STALL_FOR_CELL = PORT == HOST_PORT;   // the host port waits for a cell, a MAC port drops the frame

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_RECEIVE,
    FRAME_DISCARD,
    FRAME_FINISH
  } frame_state_t;

  typedef enum logic [1:0] {
    LOOKUP_NONE,
    LOOKUP_REQUEST,
    LOOKUP_WAIT,
    LOOKUP_DONE
  } lookup_state_t;

  // WORD STAGE
  logic        stage_valid;
  frame_word_t stage_word;
  logic [7:0]  stage_index;     // word number in the frame
  logic        stage_boundary;  // word opens a new cell
  logic        stage_second;    // word carries the rest of the SA and the tag
  logic        stage_high;
  logic        stage_write;
  logic        stage_drop;
  logic        stage_leaving;

  // FRAME CONTEXT
  frame_state_t  frame_state;
  lookup_state_t lookup_state;
  logic          admitted;
  logic          frame_error;
  logic          refused;
  logic          commit;
  logic          finish_ready;
  logic          finish_done;
  logic [7:0]    first_cell;
  logic [7:0]    current_cell;
  logic [4:0]    cells;
  logic [47:0]   header_da;
  logic [47:0]   header_sa;
  logic          header_high;

  // SPARE CELL
  logic       spare_valid;
  logic [7:0] spare_cell;
  logic       cell_missing;    // staged word needs a cell and the spare is not there
  logic [3:0] cell_wait;
  logic       cell_timeout;

  // STAGE DECISIONS
  assign stage_boundary = stage_index[2:0] == 3'd0;
  assign stage_second = stage_valid && !stage_word.first && stage_index == 8'd1;
  assign stage_high = stage_word.data[47:32] == 16'h0081 && stage_word.data[55];
  assign refused = lookup_state == LOOKUP_DONE && !admitted;

  always_comb begin
    stage_write = 1'b0;
    stage_drop = 1'b0;
    if (stage_valid && !rx_hold) begin
      case (frame_state)
        FRAME_IDLE: begin
          if (!stage_word.first || !rx_enable) begin
            stage_drop = 1'b1;
          end else if (spare_valid) begin
            stage_write = 1'b1;
          end else begin
            stage_drop = !STALL_FOR_CELL && cell_timeout;
          end
        end
        FRAME_RECEIVE: begin
          if (stage_word.first) begin
            stage_drop = 1'b0;
          end else if (refused) begin
            stage_drop = 1'b1;
          end else if (!stage_boundary) begin
            stage_write = 1'b1;
          end else if (!spare_valid) begin
            stage_drop = !STALL_FOR_CELL && cell_timeout;
          end else begin
            stage_write = !link_request;
          end
        end
        FRAME_DISCARD: begin
          stage_drop = !stage_word.first;
        end
        default: begin
        end
      endcase
    end
  end

  assign stage_leaving = (stage_write && write_grant) || stage_drop;
  assign rx_ready = !rx_hold && (!stage_valid || stage_leaving);

  // BUFFER WRITE
  assign write_request = stage_write;
  assign write_address = {stage_boundary ? spare_cell : current_cell, stage_index[2:0]};
  assign write_data = stage_word.data;

  // WORD STAGE REGISTERS
  // rx_hold leaves the staged word in place: a word of the cut frame is then dropped as a stray, and a first word starts a frame that the next first word cuts, so it is counted once.
  logic stage_load;
  logic stage_clock;

  assign stage_load = rx_valid && rx_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= 1'b1;
    end else if (stage_leaving) begin
      stage_valid <= 1'b0;
    end
  end

  esw_clock_gate stage_gate (
    .clock       (clock),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clock (stage_clock)
  );

  always_ff @(posedge stage_clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_word <= '0;
      stage_index <= 8'd0;
    end else begin
      stage_word <= rx_word;
      stage_index <= rx_word.first ? 8'd0 : stage_index + 8'd1;
    end
  end

  // SPARE CELL
  // A MAC port gives up on a missing cell only after 15 cycles, so a spare still in arbitration does not drop a frame.
  assign alloc_request = !spare_valid;
  assign cell_missing = stage_valid && !spare_valid
                     && ((frame_state == FRAME_IDLE && stage_word.first && rx_enable)
                      || (frame_state == FRAME_RECEIVE && !stage_word.first && !refused && stage_boundary));
  assign cell_timeout = cell_wait == 4'hF;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cell_wait <= 4'd0;
    end else if (cell_missing && !cell_timeout) begin
      cell_wait <= cell_wait + 4'd1;
    end else if (!cell_missing) begin
      cell_wait <= 4'd0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      spare_valid <= 1'b0;
      spare_cell <= 8'd0;
    end else if (alloc_grant) begin
      spare_valid <= 1'b1;
      spare_cell <= alloc_cell;
    end else if (stage_write && write_grant && stage_boundary) begin
      spare_valid <= 1'b0;
    end
  end

  // CELL CHAIN
  logic chain_load;
  logic chain_clock;

  assign chain_load = stage_write && write_grant && stage_boundary;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cells <= 5'd0;
      cell_join <= 1'b0;
      link_request <= 1'b0;
    end else begin
      cell_join <= chain_load;
      if (link_grant) begin
        link_request <= 1'b0;
      end
      if (chain_load) begin
        cells <= cells + 5'd1;
        if (frame_state != FRAME_IDLE) begin
          link_request <= 1'b1;
        end
      end else if (finish_done) begin
        cells <= 5'd0;
      end
    end
  end

  esw_clock_gate chain_gate (
    .clock       (clock),
    .enable      (chain_load),
    .test_enable (scan_en),
    .gated_clock (chain_clock)
  );

  always_ff @(posedge chain_clock or negedge reset_n) begin
    if (!reset_n) begin
      first_cell <= 8'd0;
      current_cell <= 8'd0;
      link_cell <= 8'd0;
      link_next <= 8'd0;
    end else begin
      current_cell <= spare_cell;
      if (frame_state == FRAME_IDLE) begin
        first_cell <= spare_cell;
      end else begin
        link_cell <= current_cell;
        link_next <= spare_cell;
      end
    end
  end

  // HEADER
  // The first word loads the DA and the low SA bytes, the second word the rest, each through its own gate.
  logic header_first_load;
  logic header_second_load;
  logic header_first_clock;
  logic header_second_clock;

  assign header_first_load = stage_write && write_grant && frame_state == FRAME_IDLE;
  assign header_second_load = stage_write && write_grant && frame_state != FRAME_IDLE && stage_index == 8'd1;

  esw_clock_gate header_first_gate (
    .clock       (clock),
    .enable      (header_first_load),
    .test_enable (scan_en),
    .gated_clock (header_first_clock)
  );

  esw_clock_gate header_second_gate (
    .clock       (clock),
    .enable      (header_second_load),
    .test_enable (scan_en),
    .gated_clock (header_second_clock)
  );

  always_ff @(posedge header_first_clock or negedge reset_n) begin
    if (!reset_n) begin
      header_da <= 48'd0;
      header_sa[15:0] <= 16'd0;
    end else begin
      header_da <= stage_word.data[47:0];
      header_sa[15:0] <= stage_word.data[63:48];
    end
  end

  always_ff @(posedge header_second_clock or negedge reset_n) begin
    if (!reset_n) begin
      header_sa[47:16] <= 32'd0;
      header_high <= 1'b0;
    end else begin
      header_sa[47:16] <= stage_word.data[31:0];
      header_high <= stage_high;
    end
  end

  // LOOKUP
  // The second word may still sit in the stage while the request waits, so the SA and tag come from there until it is written.
  assign lookup_request = lookup_state == LOOKUP_REQUEST
                       || (lookup_state == LOOKUP_NONE && frame_state == FRAME_RECEIVE && stage_second && !rx_hold);
  assign lookup_da = header_da;
  assign lookup_sa = stage_second ? {stage_word.data[31:0], header_sa[15:0]} : header_sa;
  assign lookup_high = stage_second ? stage_high : header_high;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lookup_state <= LOOKUP_NONE;
      admitted <= 1'b0;
    end else begin
      case (lookup_state)
        LOOKUP_NONE,
        LOOKUP_REQUEST: begin
          if (lookup_request) begin
            lookup_state <= lookup_grant ? LOOKUP_WAIT : LOOKUP_REQUEST;
          end
        end
        LOOKUP_WAIT: begin
          if (admit_valid) begin
            lookup_state <= LOOKUP_DONE;
            admitted <= admit_ok;
          end
        end
        default: begin
          if (finish_done) begin
            lookup_state <= LOOKUP_NONE;
            admitted <= 1'b0;
          end
        end
      endcase
    end
  end

  // FRAME STATE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_state <= FRAME_IDLE;
      frame_error <= 1'b0;
      end_bytes <= 11'd0;
    end else begin
      case (frame_state)
        FRAME_IDLE: begin
          if (stage_write && write_grant) begin
            frame_state <= stage_word.last ? FRAME_FINISH : FRAME_RECEIVE;
          end else if (stage_drop && stage_word.first) begin
            frame_state <= stage_word.last ? FRAME_FINISH : FRAME_DISCARD;
            frame_error <= 1'b1;
          end
        end
        FRAME_RECEIVE: begin
          if (rx_hold || (stage_valid && stage_word.first)) begin
            frame_state <= FRAME_FINISH;
            frame_error <= 1'b1;
          end else if (stage_drop) begin
            frame_state <= stage_word.last ? FRAME_FINISH : FRAME_DISCARD;
            frame_error <= 1'b1;
          end
        end
        FRAME_DISCARD: begin
          if (rx_hold || (stage_valid && stage_word.first) || (stage_drop && stage_word.last)) begin
            frame_state <= FRAME_FINISH;
          end
        end
        default: begin
          if (finish_done) begin
            frame_state <= FRAME_IDLE;
            frame_error <= 1'b0;
          end
        end
      endcase

      // last word written
      if (stage_write && write_grant && stage_word.last) begin
        frame_state <= FRAME_FINISH;
        frame_error <= frame_error || stage_word.crc_error || stage_word.length_error || stage_word.phy_error;
        end_bytes <= {stage_index, 3'b000} + {8'd0, stage_word.count} + 11'd1;
      end
    end
  end

  // END OF FRAME
  // The end request waits for the admission and for the last cell's join and link, so the queue manager sees them first.
  assign commit = admitted && !frame_error;
  assign finish_ready = frame_state == FRAME_FINISH
                     && (lookup_state == LOOKUP_NONE || lookup_state == LOOKUP_DONE)
                     && !link_request
                     && !cell_join
                     && !(commit && learn_request);
  assign end_request = finish_ready && cells != 5'd0;
  assign finish_done = finish_ready && (cells == 5'd0 || end_grant);
  assign end_commit = commit;
  assign end_first_cell = first_cell;
  assign end_cells = cells;

  // LEARNING AND COUNTERS
  logic learn_load;
  logic learn_clock;

  assign learn_load = finish_done && commit;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      learn_request <= 1'b0;
      count_rx_frame <= 1'b0;
      count_rx_discard <= 1'b0;
    end else begin
      count_rx_frame <= learn_load;
      count_rx_discard <= finish_done && !commit;
      if (learn_load) begin
        learn_request <= 1'b1;
      end else if (learn_grant) begin
        learn_request <= 1'b0;
      end
    end
  end

  esw_clock_gate learn_gate (
    .clock       (clock),
    .enable      (learn_load),
    .test_enable (scan_en),
    .gated_clock (learn_clock)
  );

  always_ff @(posedge learn_clock or negedge reset_n) begin
    if (!reset_n) begin
      learn_sa <= 48'd0;
    end else begin
      learn_sa <= header_sa;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1) admit_valid |-> lookup_state == LOOKUP_WAIT);
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1) write_grant |-> write_request);
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1) alloc_grant |-> alloc_request);

endmodule
