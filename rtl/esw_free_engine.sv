// Walks the link chain of a finished frame and returns its cells to the free list.
module esw_free_engine (
  input  logic       clock,
  input  logic       reset_n,
  // frames to free
  input  logic       push_valid,
  input  logic [7:0] push_first_cell,
  input  logic [4:0] push_cells,
  output logic       push_ready,
  // link reads
  output logic       read_request,
  output logic [7:0] read_cell,
  input  logic       read_grant,
  input  logic       read_valid,
  input  logic [7:0] read_next,
  // freed cell
  output logic       free_valid,
  output logic [7:0] free_cell
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][7:0] job_first_cell;
  logic [DEPTH-1:0][4:0] job_cells;
  logic [1:0] job_read;
  logic [1:0] job_write;
  logic [2:0] job_count;
  logic       job_pop;
  logic       active;
  logic       pending;                  // link read granted, data not back yet
  logic [7:0] walk_cell;
  logic [4:0] cells_left;               // cells of the chain from the current one

  // FRAME QUEUE
  assign push_ready = job_count != 3'(DEPTH);
  assign job_pop = !active && job_count != '0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      job_first_cell <= '0;
      job_cells <= '0;
      job_read <= '0;
      job_write <= '0;
      job_count <= '0;
    end else begin
      if (push_valid && push_ready) begin
        job_first_cell[job_write] <= push_first_cell;
        job_cells[job_write] <= push_cells;
        job_write <= job_write + 1'b1;
      end
      if (job_pop) begin
        job_read <= job_read + 1'b1;
      end
      job_count <= job_count + 3'(push_valid && push_ready) - 3'(job_pop);
    end
  end

  // CHAIN WALK
  // A cell is freed only when its link has been read, so it can't be taken and relinked before the read.
  always_comb begin
    read_request = active && cells_left != 5'd1 && !pending;
    read_cell = walk_cell;
    free_valid = active && (cells_left == 5'd1 || read_valid);
    free_cell = walk_cell;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      pending <= 1'b0;
      walk_cell <= '0;
      cells_left <= '0;
    end else begin
      if (job_pop) begin
        active <= 1'b1;
        walk_cell <= job_first_cell[job_read];
        cells_left <= job_cells[job_read];
      end else if (active && cells_left == 5'd1) begin
        active <= 1'b0;
      end else if (read_valid) begin
        walk_cell <= read_next;
        cells_left <= cells_left - 1'b1;
      end
      if (read_request && read_grant) begin
        pending <= 1'b1;
      end else if (read_valid) begin
        pending <= 1'b0;
      end
    end
  end

  // CHECKS
  no_empty_chain: assert property (@(posedge clock) disable iff (reset_n !== 1'b1) push_valid |-> push_cells != '0);
  link_answers_own_read: assert property (@(posedge clock) disable iff (reset_n !== 1'b1) read_valid |-> pending);

endmodule
