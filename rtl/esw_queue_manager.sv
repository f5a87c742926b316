// Cell and descriptor bookkeeping, admission and the sixteen output queues.
module esw_queue_manager
  import esw_pkg::*;
(
  input  logic             clock,
  input  logic             reset_n,
  input  logic             test_mode,
  // allocation
  input  logic [7:0]       alloc_request,
  output logic [7:0]       alloc_grant,
  output logic [7:0]       alloc_cell,
  input  logic [7:0]       cell_join,
  input  logic [7:0]       link_request,
  output logic [7:0]       link_grant,
  input  logic [7:0][7:0]  link_cell,
  input  logic [7:0][7:0]  link_next,
  input  logic [7:0]       end_request,
  output logic [7:0]       end_grant,
  input  logic [7:0]       end_commit,
  input  logic [7:0][10:0] end_bytes,
  input  logic [7:0][7:0]  end_first_cell,
  input  logic [7:0][4:0]  end_cells,
  // admission
  input  logic             result_valid,
  input  logic [2:0]       result_port,
  input  logic [7:0]       result_mask,
  input  logic             result_high,
  output logic [7:0]       admit_valid,
  output logic [7:0]       admit_ok,
  input  logic [6:0]       phy_asleep,
  // egress side
  input  logic [7:0]       dequeue_request,
  output logic [7:0]       dequeue_valid,
  output logic [7:0]       dequeue_first_cell,
  output logic [10:0]      dequeue_bytes,
  input  logic [7:0]       link_read_request,
  input  logic [7:0][7:0]  link_read_cell,
  output logic [7:0]       link_read_grant,
  output logic [7:0]       link_read_valid,
  output logic [7:0]       link_read_next,
  input  logic [7:0]       release_request,
  output logic [7:0]       release_grant,
  input  logic [7:0][7:0]  release_first_cell,
  input  logic [7:0][4:0]  release_cells,
  // status
  output logic [7:0]       queue_busy,
  output logic [7:0]       enqueue_event,
  output logic [7:0]       count_tx_drop,
  output logic [7:0]       free_cells,
  output logic [7:0]       free_descriptors,
  input  logic             scan_en = 1'b0   // left open where the block is used without scan
);

  localparam int DESCRIPTOR_BASE = 48;  // macro word of descriptor 0

  // Read kinds carried along a macro read, zero when no read.
  localparam logic [1:0] READ_DESCRIPTOR = 2'd1;
  localparam logic [1:0] READ_EGRESS_LINK = 2'd2;
  localparam logic [1:0] READ_FREE_LINK = 2'd3;

  typedef struct packed {
    logic [1:0] kind;
    logic [2:0] port;
    logic       high;
    logic       successor;              // the dequeued descriptor has a next one
    logic [1:0] byte_select;
    logic [7:0] address;
  } read_tag_t;

  function automatic logic [15:0] queues_of(input logic [7:0] targets, input logic high);
    logic [15:0] queues;
    for (int t = 0; t < 8; t++) begin
      queues[2*t+1] = targets[t] && high;
      queues[2*t] = targets[t] && !high;
    end
    return queues;
  endfunction

  function automatic logic [3:0] popcount8(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  function automatic logic [2:0] index_of(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) begin
        index = index | 3'(i);
      end
    end
    return index;
  endfunction

  // QUEUE STATE
  logic [15:0][7:0] head;
  logic [15:0][7:0] tail;
  logic [15:0][5:0] list_count;         // descriptors linked in the queue
  logic [15:0][7:0] cell_count;         // cells of admitted frames held for the queue
  logic [7:0]       total_cells;        // cells of admitted frames, each frame once
  logic [7:0]       desc_free_count;    // descriptors neither used nor reserved
  logic [7:0]       free_cell_count;

  // PER-PORT FRAME STATE
  logic [7:0][7:0]  port_targets;       // targets accepted for the frame in reception
  logic [7:0]       port_high;
  logic [7:0][4:0]  joined;             // cells joined to the frame in reception

  // MACRO PORTS
  logic             write_valid_q;
  logic [7:0]       write_address_q;
  logic [3:0]       write_mask_q;
  logic [31:0]      write_data_q;
  logic             read_valid_q;
  logic [7:0]       read_address_q;
  read_tag_t        read_tag_q;
  read_tag_t        issued_tag;
  read_tag_t        data_tag;
  logic             read_hold;
  logic             read_issue;
  logic [31:0]      sram_read_data;

  // CELL ALLOCATION
  logic       cell_available;
  logic [7:0] cell_ready;
  logic       cell_take;
  logic       cell_put;
  logic [7:0] cell_put_index;
  logic       host_allowed;

  esw_free_list #(.ENTRIES(CELLS), .OFFSET(0)) cell_list (
    .clock     (clock),
    .reset_n   (reset_n),
    .put_valid (cell_put),
    .put_index (cell_put_index),
    .take      (cell_take),
    .available (cell_available),
    .index     (cell_ready)
  );

  assign host_allowed = free_cell_count > 8'(MAC_RESERVE_CELLS);

  esw_round_robin #(.WIDTH(8)) alloc_arbiter (
    .clock   (clock),
    .reset_n (reset_n),
    .request (alloc_request & {host_allowed, 7'h7f}),
    .enable  (cell_available),
    .grant   (alloc_grant)
  );

  assign cell_take = alloc_grant != '0;
  assign alloc_cell = cell_ready;

  // ADMISSION
  // Counts are read straight from their registers, so the check and the drop decision fit one cycle
  // and admit_valid leaves one cycle after result_valid.
  logic [7:0]  asleep;
  logic [7:0]  target_ok;
  logic [3:0]  target_total;
  logic        frame_ok;
  logic [7:0]  admitted_targets;
  logic        apply_valid;             // add the cells joined before admission
  logic [2:0]  apply_port;
  logic [15:0] apply_queues;
  logic [3:0]  apply_count;
  logic [4:0]  apply_amount;

  assign asleep = {1'b0, phy_asleep};

  // A queue may hold at most a quarter of the free cells, so congested outputs leave room for the others.
  logic [7:0] share_limit;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) share_limit <= 8'(CELLS / 4);
    else share_limit <= free_cell_count >> 2;
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      target_ok[t] = result_mask[t]
                     && !asleep[t]
                     && cell_count[{3'(t), result_high}] < 8'(QUEUE_CELL_LIMIT)
                     && cell_count[{3'(t), result_high}] < share_limit
                     && list_count[{3'(t), result_high}] < 6'(QUEUE_DESC_LIMIT);
    end
    target_total = popcount8(target_ok);
    frame_ok = total_cells < 8'(TOTAL_CELL_LIMIT) && {4'b0, target_total} <= desc_free_count;
    admitted_targets = frame_ok ? target_ok : '0;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      admit_valid <= '0;
      admit_ok <= '0;
      count_tx_drop <= '0;
      apply_valid <= 1'b0;
      apply_port <= '0;
      apply_queues <= '0;
      apply_count <= '0;
    end else begin
      admit_valid <= result_valid ? 8'(1) << result_port : '0;
      admit_ok <= (result_valid && admitted_targets != '0) ? 8'(1) << result_port : '0;
      count_tx_drop <= result_valid ? result_mask & ~admitted_targets : '0;
      apply_valid <= result_valid && admitted_targets != '0;
      apply_port <= result_port;
      apply_queues <= queues_of(admitted_targets, result_high);
      apply_count <= popcount8(admitted_targets);
    end
  end

  assign apply_amount = joined[apply_port];

  // JOINS
  logic [15:0] join_queues;
  logic        join_admitted;

  always_comb begin
    join_queues = '0;
    join_admitted = 1'b0;
    for (int p = 0; p < 8; p++) begin
      if (cell_join[p]) begin
        join_queues = join_queues | queues_of(port_targets[p], port_high[p]);
        join_admitted = join_admitted || port_targets[p] != '0;
      end
    end
  end

  // END STAGE
  logic        end_valid;
  logic        end_enqueue;             // committed frame with targets
  logic        end_started;             // reference count written
  logic [7:0]  end_first;
  logic [4:0]  end_cell_total;
  logic [10:0] end_length;
  logic [7:0]  end_targets;             // targets still to enqueue
  logic        end_high;
  logic [2:0]  end_index;

  esw_round_robin #(.WIDTH(8)) end_arbiter (
    .clock   (clock),
    .reset_n (reset_n),
    .request (end_request),
    .enable  (!end_valid),
    .grant   (end_grant)
  );

  assign end_index = index_of(end_grant);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      port_targets <= '0;
      port_high <= '0;
      joined <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (end_grant[p]) begin
          port_targets[p] <= '0;
          joined[p] <= '0;
        end else begin
          joined[p] <= joined[p] + 5'(cell_join[p]);
          if (result_valid && result_port == 3'(p)) begin
            port_targets[p] <= admitted_targets;
            port_high[p] <= result_high;
          end
        end
      end
    end
  end

  // ENQUEUE ENGINE
  // Targets of one frame are enqueued lowest first, each as a descriptor write followed by the link
  // write into the old tail. The queue state changes in the cycle the link write is granted, so a
  // descriptor read decided later always reaches the macro after that write.
  logic        enqueue_active;
  logic        enqueue_link_step;
  logic [2:0]  enqueue_target;
  logic [3:0]  enqueue_queue;
  logic [7:0]  enqueue_descriptor;
  logic        enqueue_empty;
  logic        enqueue_commit;
  logic        engine_write_request;
  logic        engine_write_grant;
  logic [7:0]  engine_write_address;
  logic [3:0]  engine_write_mask;
  logic [31:0] engine_write_data;
  logic        descriptor_available;
  logic [7:0]  descriptor_ready;
  logic        descriptor_take;
  logic        descriptor_put;

  always_comb begin
    enqueue_active = end_valid && end_enqueue;
    enqueue_target = '0;
    for (int t = 7; t >= 0; t--) begin
      if (end_targets[t]) begin
        enqueue_target = 3'(t);
      end
    end
    enqueue_queue = {enqueue_target, end_high};
    enqueue_empty = list_count[enqueue_queue] == '0;
    if (!enqueue_link_step) begin
      engine_write_request = enqueue_active && descriptor_available;
      engine_write_address = descriptor_ready;
      engine_write_mask = 4'b0111;
      engine_write_data = {8'h00, 5'h00, end_length, end_first};
    end else begin
      engine_write_request = enqueue_active && !enqueue_empty;
      engine_write_address = tail[enqueue_queue];
      engine_write_mask = 4'b1000;
      engine_write_data = {enqueue_descriptor, 24'h000000};
    end
    descriptor_take = enqueue_active && !enqueue_link_step && engine_write_grant;
    enqueue_commit = enqueue_active && enqueue_link_step && (enqueue_empty || engine_write_grant);
  end

  esw_free_list #(.ENTRIES(DESCRIPTORS), .OFFSET(DESCRIPTOR_BASE)) descriptor_list (
    .clock     (clock),
    .reset_n   (reset_n),
    .put_valid (descriptor_put),
    .put_index (data_tag.address),
    .take      (descriptor_take),
    .available (descriptor_available),
    .index     (descriptor_ready)
  );

  // ABORTED FRAMES
  logic        abort_ready;
  logic        abort_apply;
  logic [15:0] abort_queues;
  logic        end_free_push;
  logic        completion_descriptor;
  logic        free_push_ready;

  always_comb begin
    abort_ready = end_valid && !end_enqueue && !completion_descriptor
                  && (end_cell_total == '0 || free_push_ready);
    abort_apply = abort_ready && end_targets != '0;
    abort_queues = queues_of(end_targets, end_high);
    end_free_push = abort_ready && end_cell_total != '0;
  end

  logic end_load;
  logic end_clock;

  assign end_load = end_grant != '0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      end_valid <= 1'b0;
      end_enqueue <= 1'b0;
      end_started <= 1'b0;
      end_targets <= '0;
      enqueue_link_step <= 1'b0;
      enqueue_descriptor <= '0;
    end else begin
      if (end_load) begin
        end_valid <= 1'b1;
        end_enqueue <= end_commit[end_index] && port_targets[end_index] != '0;
        end_started <= 1'b0;
        end_targets <= port_targets[end_index];
      end else begin
        if (enqueue_active) begin
          end_started <= 1'b1;
        end
        if (descriptor_take) begin
          enqueue_link_step <= 1'b1;
          enqueue_descriptor <= descriptor_ready;
        end
        if (enqueue_commit) begin
          enqueue_link_step <= 1'b0;
          end_targets[enqueue_target] <= 1'b0;
          if (end_targets == 8'(1) << enqueue_target) begin
            end_valid <= 1'b0;
          end
        end
        if (abort_ready) begin
          end_valid <= 1'b0;
        end
      end
    end
  end

  esw_clock_gate end_gate (
    .clock       (clock),
    .enable      (end_load),
    .test_enable (scan_en),
    .gated_clock (end_clock)
  );

  always_ff @(posedge end_clock or negedge reset_n) begin
    if (!reset_n) begin
      end_first <= '0;
      end_cell_total <= '0;
      end_length <= '0;
      end_high <= 1'b0;
    end else begin
      end_first <= end_first_cell[end_index];
      end_cell_total <= end_cells[end_index];
      end_length <= end_bytes[end_index];
      end_high <= port_high[end_index];
    end
  end

  // REFERENCE COUNTS
  // One count per first cell, holding the references left minus one.
  logic [CELLS-1:0][2:0] reference;
  logic        reference_set;
  logic        release_valid;
  logic [7:0]  release_cell;
  logic [4:0]  release_count;
  logic        release_last;
  logic        release_push;
  logic        release_done;
  logic [2:0]  release_index;

  assign reference_set = enqueue_active && !end_started;

  esw_round_robin #(.WIDTH(8)) release_arbiter (
    .clock   (clock),
    .reset_n (reset_n),
    .request (release_request),
    .enable  (!release_valid),
    .grant   (release_grant)
  );

  assign release_index = index_of(release_grant);

  // Cells past the last one read as zero, so an index that no cell has never reads an undefined count.
  logic [2:0] release_reference;

  always_comb begin
    release_reference = '0;
    for (int c = 0; c < CELLS; c++) begin
      if (release_cell == 8'(c)) release_reference = reference[c];
    end
  end

  always_comb begin
    release_last = release_reference == '0;
    release_push = release_valid && release_last && !end_free_push && free_push_ready;
    release_done = release_valid && (!release_last || release_push);
  end

  // The counts of each group of eight cells load behind a gate of their own: its enable is the end of a frame
  // whose first cell is in the group, or a release of a cell of the group (a superset of the cycles that write it).
  localparam int REFERENCE_GROUPS = CELLS / 8;
  logic [REFERENCE_GROUPS-1:0] reference_load;
  logic [REFERENCE_GROUPS-1:0] reference_clock;

  always_comb begin
    for (int g = 0; g < REFERENCE_GROUPS; g++) begin
      reference_load[g] = (reference_set && end_first[7:3] == 5'(g)) || (release_valid && release_cell[7:3] == 5'(g));
    end
  end

  for (genvar g = 0; g < REFERENCE_GROUPS; g++) begin : gen_reference_gate
    esw_clock_gate gate (
      .clock       (clock),
      .enable      (reference_load[g]),
      .test_enable (scan_en),
      .gated_clock (reference_clock[g])
    );

    always_ff @(posedge reference_clock[g] or negedge reset_n) begin
      if (!reset_n) begin
        reference[8*g +: 8] <= '0;
      end else begin
        for (int c = 8 * g; c < 8 * g + 8; c++) begin
          if (reference_set && end_first == 8'(c)) begin
            reference[c] <= 3'(popcount8(end_targets) - 4'd1);
          end
          if (release_valid && !release_last && release_cell == 8'(c)) begin
            reference[c] <= release_reference - 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      release_valid <= 1'b0;
      release_cell <= '0;
      release_count <= '0;
    end else begin
      if (release_grant != '0) begin
        release_valid <= 1'b1;
        release_cell <= release_first_cell[release_index];
        release_count <= release_cells[release_index];
      end else if (release_done) begin
        release_valid <= 1'b0;
      end
    end
  end

  // FREE ENGINE
  logic       free_read_request;
  logic [7:0] free_read_cell;
  logic       free_read_grant;
  logic       free_read_valid;
  logic [7:0] link_byte;

  esw_free_engine free_engine (
    .clock           (clock),
    .reset_n         (reset_n),
    .push_valid      (end_free_push || release_push),
    .push_first_cell (end_free_push ? end_first : release_cell),
    .push_cells      (end_free_push ? end_cell_total : release_count),
    .push_ready      (free_push_ready),
    .read_request    (free_read_request),
    .read_cell       (free_read_cell),
    .read_grant      (free_read_grant),
    .read_valid      (free_read_valid),
    .read_next       (link_byte),
    .free_valid      (cell_put),
    .free_cell       (cell_put_index)
  );

  // DEQUEUE SELECTION
  logic [7:0] port_has_frames;
  logic [7:0] dequeue_busy;
  logic [7:0] dequeue_pick;
  logic [2:0] dequeue_pick_index;
  logic       select_valid;
  logic [2:0] select_port;
  logic       select_high;
  logic [7:0] select_address;
  logic       dequeue_grant;
  logic [3:0] select_queue;
  logic       select_successor;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      port_has_frames[p] = list_count[2*p+1] != '0 || list_count[2*p] != '0;
    end
  end

  esw_round_robin #(.WIDTH(8)) dequeue_arbiter (
    .clock   (clock),
    .reset_n (reset_n),
    .request (dequeue_request & ~dequeue_busy & port_has_frames),
    .enable  (!select_valid),
    .grant   (dequeue_pick)
  );

  assign dequeue_pick_index = index_of(dequeue_pick);
  assign select_queue = {select_port, select_high};

  // A queue whose last descriptor is being read while a new one is linked behind it keeps the new
  // one: the link write is granted in this cycle and the read is held behind it.
  assign select_successor = list_count[select_queue] > 6'd1 || (enqueue_commit && !enqueue_empty && enqueue_queue == select_queue);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
      select_port <= '0;
      select_high <= 1'b0;
      select_address <= '0;
      dequeue_busy <= '0;
    end else begin
      if (dequeue_pick != '0) begin
        select_valid <= 1'b1;
        select_port <= dequeue_pick_index;
        select_high <= list_count[{dequeue_pick_index, 1'b1}] != '0;
        select_address <= list_count[{dequeue_pick_index, 1'b1}] != '0 ? head[{dequeue_pick_index, 1'b1}] : head[{dequeue_pick_index, 1'b0}];
      end else if (dequeue_grant) begin
        select_valid <= 1'b0;
      end
      dequeue_busy <= (dequeue_busy | dequeue_pick) & ~dequeue_valid;
    end
  end

  // READ PORT
  logic       read_stage_free;
  logic [2:0] read_class_grant;
  logic [2:0] link_read_index;
  logic [7:0] next_read_cell;
  read_tag_t  next_tag;

  assign read_hold = read_valid_q && write_valid_q && read_address_q == write_address_q;
  assign read_stage_free = !read_valid_q || !read_hold;
  assign read_issue = read_valid_q && !read_hold;

  esw_round_robin #(.WIDTH(3)) read_class_arbiter (
    .clock   (clock),
    .reset_n (reset_n),
    .request ({free_read_request, link_read_request != '0, select_valid}),
    .enable  (read_stage_free),
    .grant   (read_class_grant)
  );

  esw_round_robin #(.WIDTH(8)) link_read_arbiter (
    .clock   (clock),
    .reset_n (reset_n),
    .request (link_read_request),
    .enable  (read_class_grant[1]),
    .grant   (link_read_grant)
  );

  assign dequeue_grant = read_class_grant[0];
  assign free_read_grant = read_class_grant[2];
  assign link_read_index = index_of(link_read_grant);

  always_comb begin
    next_read_cell = read_class_grant[2] ? free_read_cell : link_read_cell[link_read_index];
    next_tag.port = read_class_grant[0] ? select_port : link_read_index;
    next_tag.high = select_high;
    next_tag.successor = select_successor;
    next_tag.byte_select = next_read_cell[1:0];
    if (read_class_grant[0]) begin
      next_tag.kind = READ_DESCRIPTOR;
      next_tag.address = select_address;
    end else begin
      next_tag.kind = read_class_grant[2] ? READ_FREE_LINK : READ_EGRESS_LINK;
      next_tag.address = {2'b00, next_read_cell[7:2]};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_valid_q <= 1'b0;
      read_address_q <= '0;
      read_tag_q <= '0;
      issued_tag <= '0;
      data_tag <= '0;
    end else begin
      if (read_stage_free) begin
        read_valid_q <= read_class_grant != '0;
        read_address_q <= next_tag.address;
        read_tag_q <= next_tag;
      end
      issued_tag <= read_issue ? read_tag_q : '0;
      data_tag <= issued_tag;
    end
  end

  // READ COMPLETION
  logic [3:0] completion_queue;
  logic [4:0] completion_cells;

  always_comb begin
    completion_descriptor = data_tag.kind == READ_DESCRIPTOR;
    completion_queue = {data_tag.port, data_tag.high};
    completion_cells = sram_read_data[18:14] + 5'(sram_read_data[13:8] != '0);
    link_byte = sram_read_data[8*data_tag.byte_select +: 8];
    dequeue_valid = completion_descriptor ? 8'(1) << data_tag.port : '0;
    dequeue_first_cell = sram_read_data[7:0];
    dequeue_bytes = sram_read_data[18:8];
    link_read_valid = data_tag.kind == READ_EGRESS_LINK ? 8'(1) << data_tag.port : '0;
    link_read_next = link_byte;
    free_read_valid = data_tag.kind == READ_FREE_LINK;
    descriptor_put = completion_descriptor;
  end

  // WRITE PORT
  logic [1:0] write_class_grant;
  logic [2:0] link_write_index;

  esw_round_robin #(.WIDTH(2)) write_class_arbiter (
    .clock   (clock),
    .reset_n (reset_n),
    .request ({engine_write_request, link_request != '0}),
    .enable  (1'b1),
    .grant   (write_class_grant)
  );

  esw_round_robin #(.WIDTH(8)) link_write_arbiter (
    .clock   (clock),
    .reset_n (reset_n),
    .request (link_request),
    .enable  (write_class_grant[0]),
    .grant   (link_grant)
  );

  assign engine_write_grant = write_class_grant[1];
  assign link_write_index = index_of(link_grant);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_valid_q <= 1'b0;
      write_address_q <= '0;
      write_mask_q <= '0;
      write_data_q <= '0;
    end else begin
      write_valid_q <= write_class_grant != '0;
      if (engine_write_grant) begin
        write_address_q <= engine_write_address;
        write_mask_q <= engine_write_mask;
        write_data_q <= engine_write_data;
      end else begin
        write_address_q <= {2'b00, link_cell[link_write_index][7:2]};
        write_mask_q <= 4'(1) << link_cell[link_write_index][1:0];
        write_data_q <= {4{link_next[link_write_index]}};
      end
    end
  end

  // LINK AND DESCRIPTOR MACRO
  esw_sram_256x32 link_memory (
    .clock         (clock),
    .test_mode     (test_mode),
    .write_enable  (write_valid_q),
    .write_address (write_address_q),
    .write_data    (write_data_q),
    .write_mask    (write_mask_q),
    .read_enable   (read_issue),
    .read_address  (read_address_q),
    .read_data     (sram_read_data)
  );

  // QUEUE UPDATE
  // An aborted frame gives its cells back only in a cycle without a dequeue completion, so each queue
  // count takes at most one subtraction per cycle.
  logic [15:0][7:0] cell_count_next;
  logic [15:0][5:0] list_count_next;
  logic [15:0]      head_from_enqueue;
  logic [15:0]      head_from_dequeue;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      logic [4:0] added;
      logic [4:0] removed;
      added = (apply_valid && apply_queues[q]) ? apply_amount : '0;
      if (completion_descriptor) begin
        removed = (completion_queue == 4'(q)) ? completion_cells : '0;
      end else begin
        removed = (abort_apply && abort_queues[q]) ? end_cell_total : '0;
      end
      cell_count_next[q] = cell_count[q] + 8'(added) + 8'(join_queues[q]) - 8'(removed);
      list_count_next[q] = list_count[q]
                           + 6'(enqueue_commit && enqueue_queue == 4'(q))
                           - 6'(dequeue_grant && select_queue == 4'(q));
      head_from_enqueue[q] = enqueue_commit && enqueue_empty && enqueue_queue == 4'(q);
      head_from_dequeue[q] = completion_descriptor && data_tag.successor && completion_queue == 4'(q);
    end
  end

  // Each queue's counts, head and tail load behind a gate of their own, whose enable is any event of that queue:
  // an admission, a joined cell, a completion or an abort, an enqueue or a dequeue. On any other cycle the counts'
  // next values equal their present ones and head and tail hold, so the gate changes no value.
  logic [15:0] queue_load;
  logic [15:0] queue_clock;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      queue_load[q] = (apply_valid && apply_queues[q]) || join_queues[q]
                      || (completion_descriptor && completion_queue == 4'(q))
                      || (!completion_descriptor && abort_apply && abort_queues[q])
                      || (enqueue_commit && enqueue_queue == 4'(q))
                      || (dequeue_grant && select_queue == 4'(q));
    end
  end

  for (genvar q = 0; q < 16; q++) begin : gen_queue_gate
    esw_clock_gate gate (
      .clock       (clock),
      .enable      (queue_load[q]),
      .test_enable (scan_en),
      .gated_clock (queue_clock[q])
    );

    always_ff @(posedge queue_clock[q] or negedge reset_n) begin
      if (!reset_n) begin
        head[q] <= '0;
        tail[q] <= '0;
        list_count[q] <= '0;
        cell_count[q] <= '0;
      end else begin
        cell_count[q] <= cell_count_next[q];
        list_count[q] <= list_count_next[q];
        if (head_from_enqueue[q]) begin
          head[q] <= enqueue_descriptor;
        end else if (head_from_dequeue[q]) begin
          head[q] <= sram_read_data[31:24];
        end
        if (enqueue_commit && enqueue_queue == 4'(q)) begin
          tail[q] <= enqueue_descriptor;
        end
      end
    end
  end

  // POOL COUNTS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      total_cells <= '0;
      desc_free_count <= 8'(DESCRIPTORS);
      free_cell_count <= 8'(CELLS);
    end else begin
      total_cells <= total_cells
                     + ((apply_valid) ? 8'(apply_amount) : 8'd0)
                     + 8'(join_admitted)
                     - ((abort_apply) ? 8'(end_cell_total) : 8'd0)
                     - ((release_push) ? 8'(release_count) : 8'd0);
      desc_free_count <= desc_free_count
                         + 8'(completion_descriptor)
                         + ((abort_apply) ? 8'(popcount8(end_targets)) : 8'd0)
                         - ((apply_valid) ? 8'(apply_count) : 8'd0);
      free_cell_count <= free_cell_count - 8'(cell_take) + 8'(cell_put);
    end
  end

  // STATUS
  // Each port holds one prefetched cell that is in no frame yet. The status counts those cells as free, so an idle
  // switch shows the whole pool.
  logic [3:0] spare_cells;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      spare_cells <= '0;
    end else begin
      spare_cells <= spare_cells + 4'(cell_take) - 4'(cell_join != '0);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_busy <= '0;
      enqueue_event <= '0;
    end else begin
      queue_busy <= port_has_frames;
      enqueue_event <= enqueue_commit ? 8'(1) << enqueue_target : '0;
    end
  end

  assign free_cells = free_cell_count + 8'(spare_cells);
  assign free_descriptors = desc_free_count;

  // CHECKS
  // The macro gives undefined data when a read and a write meet on one word.
  macro_word_exclusive: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    !(read_issue && write_valid_q && read_address_q == write_address_q));
  // Joins are tied to buffer writes, of which there is one per cycle.
  one_join_per_cycle: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    (cell_join & (cell_join - 1'b1)) == '0);
  // Admission reads counts that the previous admission updates one cycle after its result.
  lookup_spacing: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    result_valid && $past(reset_n) |-> !$past(result_valid));
  end_without_join: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    (end_grant & cell_join) == '0);
  end_after_admission: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    !(result_valid && end_grant[result_port]));
  end_cells_match_joins: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    end_grant != '0 |-> end_cells[end_index] == joined[end_index]);
  commit_has_targets: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    end_grant != '0 && end_commit[end_index] |-> port_targets[end_index] != '0);
  one_head_writer: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    (head_from_enqueue & head_from_dequeue) == '0);
  reference_ports_apart: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    !(reference_set && release_valid && !release_last && end_first == release_cell));
  dequeue_from_filled_queue: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    dequeue_grant |-> list_count[select_queue] != '0);
  list_in_range: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    enqueue_commit |-> list_count[enqueue_queue] != 6'd63);
  total_in_range: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    total_cells <= 8'(CELLS));

endmodule
