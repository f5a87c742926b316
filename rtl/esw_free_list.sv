// Free bitmap with a two-stage find-first that keeps a few free entries ready to hand out.
module esw_free_list #(
  parameter int ENTRIES = 192,
  parameter int OFFSET = 0
) (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       put_valid,
  input  logic [7:0] put_index,
  input  logic       take,
  output logic       available,
  output logic [7:0] index
);

  localparam int GROUPS = ENTRIES / 8;
  localparam int DEPTH = 4;

  logic [ENTRIES-1:0] free_map;
  logic [GROUPS-1:0]  group_any;
  logic               group_found;
  logic [4:0]         group_first;
  logic               search_valid;     // a group was picked last cycle
  logic [4:0]         search_group;
  logic [7:0]         group_bits;
  logic [2:0]         bit_first;
  logic [7:0]         found_index;
  logic [ENTRIES-1:0] clear_map;
  logic [ENTRIES-1:0] set_map;
  logic [DEPTH-1:0][7:0] ready_entry;
  logic [1:0]         read_pointer;
  logic [1:0]         write_pointer;
  logic [2:0]         ready_count;
  logic               search_start;
  logic               push;

  // STAGE A: FIRST GROUP WITH A FREE ENTRY
  // The stages alternate, so stage A always sees the bit that stage B cleared before it.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |free_map[8*g +: 8];
    end
    group_found = 1'b0;
    group_first = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group_found = 1'b1;
        group_first = 5'(g);
      end
    end
    search_start = !search_valid && group_found && (ready_count < 3'(DEPTH));
  end

  // STAGE B: FIRST FREE ENTRY OF THE GROUP
  logic [GROUPS-1:0][7:0] group_map;

  assign group_map = free_map;

  always_comb begin
    group_bits = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (search_group == 5'(g)) group_bits = group_map[g];
    end
    bit_first = '0;
    for (int b = 7; b >= 0; b--) begin
      if (group_bits[b]) begin
        bit_first = 3'(b);
      end
    end
    found_index = 8'({search_group, bit_first} + OFFSET);
    push = search_valid;
  end

  // BITMAP
  always_comb begin
    clear_map = '0;
    set_map = '0;
    if (push) begin
      clear_map[{search_group, bit_first}] = 1'b1;
    end
    if (put_valid) begin
      set_map[8'(put_index - OFFSET)] = 1'b1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      free_map <= '1;
      search_valid <= 1'b0;
      search_group <= '0;
    end else begin
      free_map <= (free_map & ~clear_map) | set_map;
      search_valid <= search_start;
      if (search_start) begin
        search_group <= group_first;
      end
    end
  end

  // READY ENTRIES
  assign available = ready_count != '0;
  assign index = ready_entry[read_pointer];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ready_entry <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      ready_count <= '0;
    end else begin
      if (push) begin
        ready_entry[write_pointer] <= found_index;
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      ready_count <= ready_count + 3'(push) - 3'(take);
    end
  end

  // CHECKS
  picked_group_has_entry: assert property (@(posedge clock) disable iff (reset_n !== 1'b1) push |-> group_bits != '0);
  take_only_when_available: assert property (@(posedge clock) disable iff (reset_n !== 1'b1) take |-> available);
  no_double_free: assert property (@(posedge clock) disable iff (reset_n !== 1'b1) put_valid |-> !free_map[8'(put_index - OFFSET)]);

endmodule
