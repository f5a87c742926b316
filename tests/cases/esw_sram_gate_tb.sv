// Both SRAM wrappers clock their macro only in a cycle that reads or writes it, and return what was written.
module esw_sram_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TRAFFIC_CYCLES = 6000;
  localparam int REPORTED = 10;              // messages printed for each check and wrapper
  localparam int LONG_IDLE = 20;

  logic clock = 1'b0;
  always #6.6665 clock = !clock;

  int cycle = 0;
  always @(posedge clock) cycle <= cycle + 1;

  // INPUTS
  // The 256x32 wrapper takes the low eight address bits and the byte mask, the 512x32 one writes whole words.
  logic        test_mode = 1'b0;
  logic        write_enable = 1'b0;
  logic [8:0]  write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_mask = '0;
  logic        read_enable = 1'b0;
  logic [8:0]  read_address = '0;
  logic [31:0] read_data [2];

  // DESIGNS
  esw_sram_512x32 sram_512 (
    .clock         (clock),
    .test_mode     (test_mode),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[0])
  );

  esw_sram_256x32 sram_256 (
    .clock         (clock),
    .test_mode     (test_mode),
    .write_enable  (write_enable),
    .write_address (write_address[7:0]),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_enable   (read_enable),
    .read_address  (read_address[7:0]),
    .read_data     (read_data[1])
  );

  wire [1:0] macro_clock [2];
  assign macro_clock[0] = {sram_512.macro.clk1, sram_512.macro.clk0};
  assign macro_clock[1] = {sram_256.macro.clk1, sram_256.macro.clk0};

  string names [2] = '{"512x32", "256x32"};
  int clock_errors [2] = '{0, 0};
  int data_errors [2] = '{0, 0};

  // REFERENCE
  logic [31:0] memory_512 [512];
  logic [31:0] memory_256 [256];
  logic        read_taken = 1'b0;
  logic        expected_valid = 1'b0;
  logic [31:0] fetched [2];
  logic [31:0] expected [2];

  always @(posedge clock) begin
    if (write_enable && !test_mode) begin
      memory_512[write_address] <= write_data;
      for (int lane = 0; lane < 4; lane++) begin
        if (write_mask[lane]) memory_256[write_address[7:0]][8*lane +: 8] <= write_data[8*lane +: 8];
      end
    end

    read_taken <= read_enable && !test_mode;
    fetched[0] <= memory_512[read_address];
    fetched[1] <= memory_256[read_address[7:0]];
    if (read_taken) begin
      expected_valid <= 1'b1;
      expected <= fetched;
    end
  end

  // READ DATA
  // Both checks sample 1 ns after the falling edge of clock, half a cycle away from the edges that the wrappers use.
  always @(negedge clock) begin
    #1;
    for (int index = 0; index < 2; index++) begin
      if (expected_valid && read_data[index] !== expected[index]) begin
        data_errors[index]++;
        if (data_errors[index] <= REPORTED) begin
          $error("READ DATA %s cycle %0d: %h, expected %h", names[index], cycle, read_data[index], expected[index]);
        end
      end
    end
  end

  // MACRO CLOCK
  // Rising edges on each pin are counted over one cycle. When the count is checked the pins must be low again.
  logic pulse_expected = 1'b0;
  int   pulses [2][2];

  always @(posedge clock) pulse_expected <= write_enable || read_enable || test_mode;

  for (genvar index = 0; index < 2; index++) begin : count_gen
    for (genvar pin = 0; pin < 2; pin++) begin : pin_gen
      initial pulses[index][pin] = 0;
      always @(posedge macro_clock[index][pin]) begin
        pulses[index][pin]++;
        if (clock !== 1'b1) begin
          clock_error(index, $sformatf("clk%0d rises while clock is low", pin));
        end
      end
    end
  end

  always @(negedge clock) begin
    #1;
    for (int index = 0; index < 2; index++) begin
      if (pulses[index][0] != int'(pulse_expected) || pulses[index][1] != int'(pulse_expected)
          || macro_clock[index] !== 2'b00) begin
        clock_error(index, $sformatf("clk0 and clk1 gave %0d and %0d pulses and are %b, expected %0d pulses each",
                                     pulses[index][0], pulses[index][1], macro_clock[index], pulse_expected));
      end
      pulses[index] = '{0, 0};
    end
  end

  function automatic void clock_error(input int index, input string message);
    clock_errors[index]++;
    if (clock_errors[index] <= REPORTED) $error("CLOCK %s cycle %0d: %s", names[index], cycle, message);
  endfunction

  // STIMULUS
  int writes = 0;
  int reads = 0;
  int test_cycles = 0;
  int recent_reads = 0;
  int late_reads = 0;
  int test_pulses = 0;

  task automatic tick();
    @(posedge clock);
    #1;
  endtask

  // A read of the word written in the same cycle is moved to the next word, because the macro gives undefined data
  // for it.
  task automatic drive(input logic write, input logic [8:0] write_word, input logic read, input logic [8:0] read_word,
                       input logic test = 1'b0, input logic [3:0] mask = 4'(($urandom_range(0, 2) == 0) ? $urandom : 15));
    write_enable = write;
    write_address = write_word;
    write_data = $urandom;
    write_mask = mask;
    read_enable = read;
    read_address = (write && read && read_word[7:0] == write_word[7:0]) ? read_word + 9'd1 : read_word;
    test_mode = test;
    if (test) test_cycles++;
    else begin
      writes += int'(write);
      reads += int'(read);
    end
    tick();
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) drive(1'b0, '0, 1'b0, '0);
  endtask

  function automatic logic [8:0] any_word();
    return 9'($urandom);
  endfunction

  function automatic logic coin();
    return 1'($urandom);
  endfunction

  initial begin
    logic [8:0] word;
    int gap;

    $timeformat(-9, 1, " ns", 0);
    tick();

    // FILL
    for (int address = 0; address < 512; address++) drive(1'b1, 9'(address), 1'b0, '0, 1'b0, 4'hF);
    idle(3);

    // TRAFFIC
    while (cycle < TRAFFIC_CYCLES) begin
      word = any_word();
      case ($urandom_range(0, 7))
        0: idle($urandom_range(1, 40));

        1, 6, 7: repeat ($urandom_range(4, 40)) drive(coin(), any_word(), coin(), any_word());

        // read of the word written in the cycle before, with or without another write
        2: begin
          drive(1'b1, word, coin(), any_word());
          drive(coin(), word + 9'd37, 1'b1, word);
          recent_reads++;
        end

        // read of a word written many idle cycles earlier
        3: begin
          gap = $urandom_range(LONG_IDLE, 100);
          drive(1'b1, word, 1'b0, '0);
          idle(gap);
          drive(coin(), word + 9'd37, 1'b1, word);
          late_reads++;
        end

        // test_mode pulse that writes and reads the word written just before it
        4: begin
          drive(1'b1, word, 1'b0, '0);
          idle($urandom_range(0, 3));
          repeat ($urandom_range(1, 8)) drive(coin(), coin() ? word : any_word(), coin(), word, 1'b1);
          idle($urandom_range(0, 3));
          drive(1'b0, '0, 1'b1, word);
          test_pulses++;
        end

        // reads only, then the same word again after a gap
        5: begin
          repeat ($urandom_range(0, 5)) drive(1'b0, '0, 1'b1, any_word());
          drive(1'b0, '0, 1'b1, word);
          idle($urandom_range(1, 40));
          drive(1'b0, '0, 1'b1, word);
        end
      endcase
    end

    // SWEEP
    for (int address = 0; address < 512; address++) drive(1'b0, '0, 1'b1, 9'(address));
    idle(4);

    $display("traffic: %0d cycles, %0d writes, %0d reads, %0d test_mode cycles in %0d pulses", cycle, writes, reads,
             test_cycles, test_pulses);
    $display("traffic: %0d reads right after a write of the word, %0d after %0d or more idle cycles", recent_reads,
             late_reads, LONG_IDLE);
    for (int index = 0; index < 2; index++) begin
      $display("SRAM %s: clock errors %0d, read data errors %0d", names[index], clock_errors[index],
               data_errors[index]);
    end
    if (clock_errors[0] + clock_errors[1] + data_errors[0] + data_errors[1] != 0) $error("TEST FAIL");
    else $display("TEST PASS");
    $finish;
  end

endmodule
