// Asynchronous FIFO with Gray pointers and a flush handshake between its two domains.
module esw_async_fifo #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 6
) (
  input  logic             write_clock,
  input  logic             write_reset_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  output logic             write_hold,
  input  logic             read_clock,
  input  logic             read_reset_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready,
  output logic             read_hold,
  input  logic             scan_en
);

  // POINTER CODE
  localparam logic [3:0] FIRST_INDEX = 4'(8 - DEPTH);
  localparam logic [3:0] LAST_INDEX = 4'(7 + DEPTH);
  localparam logic [3:0] FIRST_GRAY = FIRST_INDEX ^ (FIRST_INDEX >> 1);
  localparam int ENTRY_BITS = $clog2(DEPTH);
  localparam logic [ENTRY_BITS-1:0] LAST_ENTRY = ENTRY_BITS'(DEPTH - 1);

  function automatic logic [3:0] next_index(logic [3:0] index);
    return (index == LAST_INDEX) ? FIRST_INDEX : index + 4'd1;
  endfunction

  function automatic logic [3:0] to_gray(logic [3:0] index);
    return index ^ (index >> 1);
  endfunction

  function automatic logic [3:0] to_index(logic [3:0] gray);
    logic [3:0] index;
    index[3] = gray[3];
    index[2] = index[3] ^ gray[2];
    index[1] = index[2] ^ gray[1];
    index[0] = index[1] ^ gray[0];
    return index;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] next_entry(logic [ENTRY_BITS-1:0] entry);
    return (entry == LAST_ENTRY) ? '0 : entry + 1'b1;
  endfunction

  // Write states: {hold, request}. Read states: {hold, acknowledge, flush_request}.
  typedef enum logic [1:0] {
    WRITE_RUN     = 2'b00,
    WRITE_REQUEST = 2'b11,
    WRITE_RELEASE = 2'b10
  } write_state_t;

  typedef enum logic [2:0] {
    READ_RUN     = 3'b000,
    READ_REQUEST = 3'b101,
    READ_ACK     = 3'b110,
    READ_SETTLE  = 3'b100
  } read_state_t;

  // CROSSING SIGNALS
  write_state_t write_state;
  write_state_t write_state_next;
  read_state_t  read_state;
  read_state_t  read_state_next;
  logic [3:0]   write_gray;
  logic [3:0]   read_gray;
  logic [3:0]   write_gray_synced;     // read domain
  logic [3:0]   read_gray_synced;      // write domain
  logic         request_synced;        // read domain
  logic         acknowledge_synced;    // write domain
  logic         flush_request_synced;  // write domain

  esw_sync #(.WIDTH(4), .RESET_VALUE(FIRST_GRAY)) write_pointer_sync (
    .clock   (read_clock),
    .reset_n (read_reset_n),
    .d       (write_gray),
    .q       (write_gray_synced)
  );

  esw_sync #(.WIDTH(4), .RESET_VALUE(FIRST_GRAY)) read_pointer_sync (
    .clock   (write_clock),
    .reset_n (write_reset_n),
    .d       (read_gray),
    .q       (read_gray_synced)
  );

  esw_sync request_sync (
    .clock   (read_clock),
    .reset_n (read_reset_n),
    .d       (write_state[0]),
    .q       (request_synced)
  );

  esw_sync acknowledge_sync (
    .clock   (write_clock),
    .reset_n (write_reset_n),
    .d       (read_state[1]),
    .q       (acknowledge_synced)
  );

  esw_sync flush_request_sync (
    .clock   (write_clock),
    .reset_n (write_reset_n),
    .d       (read_state[0]),
    .q       (flush_request_synced)
  );

  // WRITE FLUSH HANDSHAKE
  logic write_clear;

  always_comb begin
    write_state_next = write_state;
    write_clear = 1'b0;
    case (write_state)
      WRITE_RUN: begin
        if (flush_request_synced) begin
          write_state_next = WRITE_REQUEST;
        end
      end
      WRITE_REQUEST: begin
        if (acknowledge_synced) begin
          write_state_next = WRITE_RELEASE;
          write_clear = 1'b1;
        end
      end
      WRITE_RELEASE: begin
        if (!acknowledge_synced) begin
          write_state_next = WRITE_RUN;
        end
      end
      default: begin
        write_state_next = WRITE_REQUEST;
      end
    endcase
  end

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_state <= WRITE_REQUEST;
    end else begin
      write_state <= write_state_next;
    end
  end

  assign write_hold = write_state[1];

  // WRITE POINTER
  logic [3:0]            write_index;
  logic [3:0]            write_index_next;
  logic [ENTRY_BITS-1:0] write_entry;
  logic [3:0]            read_index_synced;
  logic [4:0]            write_distance;
  logic                  full;
  logic                  write_fire;

  assign write_index_next = next_index(write_index);
  assign read_index_synced = to_index(read_gray_synced);
  assign write_distance = {1'b0, write_index} - {1'b0, read_index_synced};
  assign full = (write_distance == 5'(DEPTH)) || (write_distance == 5'(-DEPTH));
  assign write_ready = !write_hold && !full;
  assign write_fire = write_valid && write_ready;

  // The pointers have no reset: a pointer is cleared only while the other side holds, so that a reset
  // never shows the other side's synchronizer a jump of several bits while it is moving data.
  always_ff @(posedge write_clock) begin
    if (write_clear) begin
      write_index <= FIRST_INDEX;
      write_gray <= FIRST_GRAY;
      write_entry <= '0;
    end else if (write_fire) begin
      write_index <= write_index_next;
      write_gray <= to_gray(write_index_next);
      write_entry <= next_entry(write_entry);
    end
  end

  write_gray_step : assert property (@(posedge write_clock) disable iff (write_reset_n !== 1'b1)
    write_fire |-> $onehot(write_gray ^ to_gray(write_index_next)));

  read_pointer_in_code : assert property (@(posedge write_clock) disable iff (write_reset_n !== 1'b1)
    !write_hold |-> (read_index_synced >= FIRST_INDEX) && (read_index_synced <= LAST_INDEX));

  // ENTRIES
  logic [DEPTH-1:0]            entry_enable;
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry_data;

    assign entry_enable[entry] = write_fire && (write_entry == ENTRY_BITS'(entry));

    esw_clock_gate gate (
      .clock       (write_clock),
      .enable      (entry_enable[entry]),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= write_data;
    end

    assign entries[entry] = entry_data;
  end

  // READ FLUSH HANDSHAKE
  logic read_clear;

  always_comb begin
    read_state_next = read_state;
    read_clear = 1'b0;
    case (read_state)
      READ_RUN, READ_REQUEST: begin
        if (request_synced) begin
          read_state_next = READ_ACK;
          read_clear = 1'b1;
        end
      end
      READ_ACK: begin
        if (!request_synced) begin
          read_state_next = READ_SETTLE;
        end
      end
      READ_SETTLE: begin
        read_state_next = READ_RUN;
      end
      default: begin
        read_state_next = READ_REQUEST;
      end
    endcase
  end

  // The settle cycle covers the case that the write pointer's clear reaches the read domain one cycle
  // after the fall of the request that was launched on the same edge.
  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_state <= READ_REQUEST;
    end else begin
      read_state <= read_state_next;
    end
  end

  assign read_hold = read_state[2];

  // READ POINTER
  logic [3:0]            read_index;
  logic [3:0]            read_index_next;
  logic [ENTRY_BITS-1:0] read_entry;
  logic                  empty;
  logic                  read_fire;

  assign read_index_next = next_index(read_index);
  assign empty = read_gray == write_gray_synced;
  assign read_valid = !read_hold && !empty;
  assign read_fire = read_valid && read_ready;

  // Read mux as an AND-OR tree, which also gives a defined word for entry codes above DEPTH - 1
  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_data = read_data | (entries[entry] & {WIDTH{read_entry == ENTRY_BITS'(entry)}});
    end
  end

  always_ff @(posedge read_clock) begin
    if (read_clear) begin
      read_index <= FIRST_INDEX;
      read_gray <= FIRST_GRAY;
      read_entry <= '0;
    end else if (read_fire) begin
      read_index <= read_index_next;
      read_gray <= to_gray(read_index_next);
      read_entry <= next_entry(read_entry);
    end
  end

  read_gray_step : assert property (@(posedge read_clock) disable iff (read_reset_n !== 1'b1)
    read_fire |-> $onehot(read_gray ^ to_gray(read_index_next)));

  write_pointer_in_code : assert property (@(posedge read_clock) disable iff (read_reset_n !== 1'b1)
    !read_hold |-> (to_index(write_gray_synced) >= FIRST_INDEX) && (to_index(write_gray_synced) <= LAST_INDEX));

endmodule
