// Address table: destination lookup, and one update pipeline for learning, aging, static entries and the clear.
module esw_lookup (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             test_mode,
  input  logic [7:0]       lookup_request,
  output logic [7:0]       lookup_grant,
  input  logic [7:0][47:0] lookup_da,
  input  logic [7:0][47:0] lookup_sa,
  input  logic [7:0]       lookup_high,
  output logic             result_valid,
  output logic [2:0]       result_port,
  output logic [7:0]       result_mask,
  output logic             result_high,
  input  logic [7:0]       learn_request,
  output logic [7:0]       learn_grant,
  input  logic [7:0][47:0] learn_sa,
  input  logic             learn_enable,
  input  logic             aging_enable,
  input  logic [15:0]      aging_period,
  input  logic [7:0]       tx_enable,
  input  logic [7:0]       default_high,
  input  logic             table_command_toggle,
  input  logic [47:0]      table_mac,
  input  logic [2:0]       table_port,
  input  logic             table_static,
  input  logic             table_valid,
  output logic             table_done_toggle,
  output logic             clearing
);

  // One entry across the two macros: the low macro holds mac[31:0], the high macro the rest.
  typedef struct packed {
    logic [8:0]  spare;
    logic        valid;
    logic        fixed;    // static entry
    logic [1:0]  age;
    logic [2:0]  port;
    logic [47:0] mac;
  } entry_t;

  typedef enum logic [2:0] {
    UPDATE_CLEAR,
    UPDATE_IDLE,
    UPDATE_ADDRESS,
    UPDATE_WAIT,
    UPDATE_WRITE
  } update_state_t;

  typedef enum logic [1:0] {
    OPERATION_LEARN,
    OPERATION_AGE,
    OPERATION_STATIC
  } operation_t;

  // TABLE PORTS
  logic       table_read_enable;
  logic [7:0] table_read_index;
  entry_t     table_read_entry;
  logic       table_write_enable;
  logic [7:0] table_write_index;
  entry_t     table_write_entry;

  // LOOKUP PIPELINE
  logic [7:0]  reservation;        // requester chosen for the next grant
  logic [7:0]  lookup_priority;
  logic [1:0]  spacing;            // cycles left before the next grant
  logic [7:0]  lookup_candidates;
  logic [7:0]  lookup_masked;
  logic [7:0]  lookup_pick;
  logic        reservation_free;
  logic [3:1]  lookup_stage;       // stage 1 reads, stage 3 decides
  logic [47:0] lookup_mac;
  logic [2:0]  lookup_source;
  logic        lookup_priority_high;
  logic [7:0]  lookup_index;
  logic        lookup_forward_hit;
  logic        lookup_forwarded;
  entry_t      lookup_forward_entry;
  logic        lookup_cleared;     // table was clearing at the read
  entry_t      lookup_entry;
  logic        lookup_hit;
  logic [7:0]  source_bit;
  logic [7:0]  flood_mask;
  logic [7:0]  unicast_mask;

  // UPDATE PIPELINE
  update_state_t update_state;
  operation_t    operation;
  logic [7:0]    clear_index;
  logic          command_seen;      // last table_command_toggle taken
  logic          static_pending;
  logic          visit_request;
  logic [7:0]    visit_index;
  logic          visit_grant;
  logic [7:0]    learn_priority;
  logic [7:0]    learn_masked;
  logic [7:0]    learn_pick;
  logic          learn_open;
  logic          learn_start;
  logic [47:0]   operation_mac;
  logic [2:0]    operation_port;
  logic          operation_fixed;
  logic          operation_valid;
  logic [7:0]    operation_index;
  logic [7:0]    mac_index;
  logic [7:0]    address_index;
  logic          update_read;
  entry_t        update_entry;
  logic          update_write;

  // LOOKUP ARBITRATION
  // A requester is reserved as soon as it is seen, so a later request can't pass it while the spacing runs.
  assign lookup_grant = spacing == 2'd0 ? reservation : 8'd0;
  assign lookup_candidates = lookup_request & ~lookup_grant;
  assign lookup_masked = lookup_candidates & lookup_priority;
  assign lookup_pick = lookup_masked != 8'd0 ? lookup_masked & (~lookup_masked + 8'd1)
                                             : lookup_candidates & (~lookup_candidates + 8'd1);
  assign reservation_free = reservation == 8'd0 || lookup_grant != 8'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reservation <= 8'd0;
      lookup_priority <= 8'hFF;
      spacing <= 2'd0;
    end else begin
      if (reservation_free) begin
        reservation <= lookup_pick;
        if (lookup_pick != 8'd0) begin
          lookup_priority <= ~(lookup_pick | (lookup_pick - 8'd1));
        end
      end
      if (lookup_grant != 8'd0) begin
        spacing <= 2'd3;
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end
    end
  end

  // LOOKUP CONTEXT
  // One context suffices because grants are four cycles apart and a lookup leaves stage 3 before the next grant.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lookup_stage <= 3'd0;
      lookup_mac <= 48'd0;
      lookup_source <= 3'd0;
      lookup_priority_high <= 1'b0;
      lookup_forwarded <= 1'b0;
      lookup_forward_entry <= '0;
      lookup_cleared <= 1'b0;
    end else begin
      lookup_stage <= {lookup_stage[2:1], lookup_grant != 8'd0};
      for (int p = 0; p < 8; p++) begin
        if (lookup_grant[p]) begin
          lookup_mac <= lookup_da[p];
          lookup_source <= 3'(p);
          lookup_priority_high <= lookup_high[p] || default_high[p];
        end
      end
      if (lookup_stage[1]) begin
        lookup_forwarded <= lookup_forward_hit;
        lookup_forward_entry <= update_entry;
        lookup_cleared <= clearing;
      end
    end
  end

  // LOOKUP READ
  // A write of the same entry in the read cycle would return undefined data, so the read is dropped and the written entry is used.
  esw_lookup_hash lookup_hash (
    .mac   (lookup_mac),
    .index (lookup_index)
  );

  assign lookup_forward_hit = update_state == UPDATE_WRITE && operation_index == lookup_index;

  // LOOKUP RESULT
  assign lookup_entry = lookup_forwarded ? lookup_forward_entry : table_read_entry;
  assign lookup_hit = !lookup_cleared && lookup_entry.valid && lookup_entry.mac == lookup_mac;
  assign source_bit = 8'd1 << lookup_source;
  assign flood_mask = tx_enable & ~source_bit;
  assign unicast_mask = (tx_enable[lookup_entry.port] && lookup_entry.port != lookup_source) ? 8'd1 << lookup_entry.port : 8'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      result_port <= 3'd0;
      result_mask <= 8'd0;
      result_high <= 1'b0;
    end else begin
      result_valid <= lookup_stage[3];
      if (lookup_stage[3]) begin
        result_port <= lookup_source;
        result_mask <= (lookup_hit && !lookup_mac[0]) ? unicast_mask : flood_mask;
        result_high <= lookup_priority_high;
      end
    end
  end

  // UPDATE REQUESTS
  assign static_pending = table_command_toggle != command_seen;

  esw_lookup_aging aging (
    .clock         (clock),
    .reset_n       (reset_n),
    .enable        (aging_enable && !clearing),
    .period        (aging_period),
    .visit_request (visit_request),
    .visit_index   (visit_index),
    .visit_grant   (visit_grant)
  );

  // Learning is granted and dropped while the table clears or learning is off, so no ingress waits on it.
  assign learn_open = clearing || !learn_enable || (update_state == UPDATE_IDLE && !static_pending && !visit_request);
  assign learn_masked = learn_request & learn_priority;
  assign learn_pick = learn_masked != 8'd0 ? learn_masked & (~learn_masked + 8'd1)
                                           : learn_request & (~learn_request + 8'd1);
  assign learn_grant = learn_open ? learn_pick : 8'd0;
  assign learn_start = update_state == UPDATE_IDLE && learn_enable && learn_grant != 8'd0;
  assign visit_grant = update_state == UPDATE_IDLE && !static_pending && visit_request;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      learn_priority <= 8'hFF;
    end else if (learn_grant != 8'd0) begin
      learn_priority <= ~(learn_pick | (learn_pick - 8'd1));
    end
  end

  // UPDATE ADDRESS
  esw_lookup_hash operation_hash (
    .mac   (operation_mac),
    .index (mac_index)
  );

  assign address_index = operation == OPERATION_AGE ? operation_index : mac_index;
  assign update_read = update_state == UPDATE_ADDRESS && operation != OPERATION_STATIC && !lookup_stage[1];

  // UPDATE MODIFY
  always_comb begin
    update_entry = table_read_entry;
    update_write = 1'b0;
    case (operation)
      OPERATION_LEARN: begin
        if (!(table_read_entry.valid && table_read_entry.fixed)) begin
          update_entry = '0;
          update_entry.valid = 1'b1;
          update_entry.port = operation_port;
          update_entry.mac = operation_mac;
          update_write = 1'b1;
        end
      end
      OPERATION_AGE: begin
        if (table_read_entry.valid && !table_read_entry.fixed) begin
          if (table_read_entry.age == 2'd3) begin
            update_entry.valid = 1'b0;
          end else begin
            update_entry.age = table_read_entry.age + 2'd1;
          end
          update_write = 1'b1;
        end
      end
      default: begin
        update_entry = '0;
        update_entry.valid = operation_valid;
        update_entry.fixed = operation_fixed;
        update_entry.port = operation_port;
        update_entry.mac = operation_mac;
        update_write = 1'b1;
      end
    endcase
  end

  // UPDATE SEQUENCE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      update_state <= UPDATE_CLEAR;
      operation <= OPERATION_LEARN;
      clear_index <= 8'd0;
      command_seen <= 1'b0;
      table_done_toggle <= 1'b0;
      operation_mac <= 48'd0;
      operation_port <= 3'd0;
      operation_fixed <= 1'b0;
      operation_valid <= 1'b0;
      operation_index <= 8'd0;
    end else begin
      case (update_state)
        UPDATE_CLEAR: begin
          clear_index <= clear_index + 8'd1;
          // A command toggled before the reset is taken as done, so it does not come back after the clear.
          if (clear_index == 8'd0) begin
            command_seen <= table_command_toggle;
            table_done_toggle <= table_command_toggle;
          end
          if (clear_index == 8'hFF) begin
            update_state <= UPDATE_IDLE;
          end
        end
        UPDATE_IDLE: begin
          if (static_pending) begin
            operation <= OPERATION_STATIC;
            command_seen <= table_command_toggle;
            operation_mac <= table_mac;
            operation_port <= table_port;
            operation_fixed <= table_static;
            operation_valid <= table_valid;
            update_state <= UPDATE_ADDRESS;
          end else if (visit_grant) begin
            operation <= OPERATION_AGE;
            operation_index <= visit_index;
            update_state <= UPDATE_ADDRESS;
          end else if (learn_start) begin
            operation <= OPERATION_LEARN;
            for (int p = 0; p < 8; p++) begin
              if (learn_grant[p]) begin
                operation_mac <= learn_sa[p];
                operation_port <= 3'(p);
              end
            end
            update_state <= UPDATE_ADDRESS;
          end
        end
        UPDATE_ADDRESS: begin
          operation_index <= address_index;
          if (operation == OPERATION_STATIC) begin
            update_state <= UPDATE_WRITE;
          end else if (update_read) begin
            update_state <= UPDATE_WAIT;
          end
        end
        UPDATE_WAIT: begin
          update_state <= UPDATE_WRITE;
        end
        default: begin
          if (operation == OPERATION_STATIC) begin
            table_done_toggle <= command_seen;
          end
          update_state <= UPDATE_IDLE;
        end
      endcase
    end
  end

  assign clearing = update_state == UPDATE_CLEAR;

  // TABLE MACROS
  // Lookup reads take the read port in stage 1, and update reads wait for a cycle without one.
  assign table_read_enable = (lookup_stage[1] && !clearing && !lookup_forward_hit) || update_read;
  assign table_read_index = lookup_stage[1] ? lookup_index : address_index;
  assign table_write_enable = clearing || (update_state == UPDATE_WRITE && update_write);
  assign table_write_index = clearing ? clear_index : operation_index;
  assign table_write_entry = clearing ? '0 : update_entry;

  esw_sram_256x32 table_low (
    .clock         (clock),
    .test_mode     (test_mode),
    .write_enable  (table_write_enable),
    .write_address (table_write_index),
    .write_data    (table_write_entry[31:0]),
    .write_mask    (4'hF),
    .read_enable   (table_read_enable),
    .read_address  (table_read_index),
    .read_data     (table_read_entry[31:0])
  );

  esw_sram_256x32 table_high (
    .clock         (clock),
    .test_mode     (test_mode),
    .write_enable  (table_write_enable),
    .write_address (table_write_index),
    .write_data    (table_write_entry[63:32]),
    .write_mask    (4'hF),
    .read_enable   (table_read_enable),
    .read_address  (table_read_index),
    .read_data     (table_read_entry[63:32])
  );

  // ASSERTIONS
  assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    !(table_read_enable && table_write_enable && table_read_index == table_write_index));

  // Uncontended latency: a request that rises while no other request waits has its result within 7 cycles.
  // A reset cancels the requests in flight, so the window must lie wholly after the end of the last reset.
  logic [7:0] answered;

  assign answered = result_valid ? 8'd1 << result_port : 8'd0;

  assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n) && $past(reset_n, 2) && $past(reset_n, 3) && $past(reset_n, 4) && $past(reset_n, 5)
      && $past(reset_n, 6) && $past(reset_n, 7) && $past(reset_n, 8)
      |-> ($past(lookup_request & ~$past(lookup_request) & {8{$onehot(lookup_request)}}, 7)
           & ~(answered | $past(answered) | $past(answered, 2) | $past(answered, 3) | $past(answered, 4)
               | $past(answered, 5) | $past(answered, 6))) == 8'd0);

endmodule
