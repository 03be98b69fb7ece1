// SRAM test collars on the stitched netlist, in both settings of scan_mode
`timescale 1ns/1ps

module asrc_collar_tb;

  localparam int CHAINS = 8;
  localparam int LANES = 8;
  localparam int MACROS = 18;
  localparam int HISTORY_MACROS = 16;
  localparam int KERNEL_A = 16;
  localparam int KERNEL_B = 17;
  localparam int FUNCTION_ROUNDS = 8;
  localparam int FUNCTION_CYCLES = 4;
  localparam int CAPTURE_ROUNDS = 16;
  localparam int WRITE_CYCLES = 40;
  localparam logic [15:0] KERNEL_SELECT = 16'h0002;
  localparam logic [15:0] COEFFICIENT = 16'h0100;
  localparam int REPORTED = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [1:0]   in_kind = 2'd0;
  logic [15:0]  in_timestamp = 16'd0;
  logic [127:0] in_data = '0;
  logic         out_valid;
  logic [1:0]   out_kind;
  logic [3:0]   out_group;
  logic [15:0]  out_timestamp;
  logic [127:0] out_data;
  logic         pass_out_valid;
  logic [255:0] pass_out_data;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  asrc_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_kind(in_kind),
    .in_group(4'd0),
    .in_timestamp(in_timestamp),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_kind(out_kind),
    .out_group(out_group),
    .out_timestamp(out_timestamp),
    .out_data(out_data),
    .pass_in_valid(1'b0),
    .pass_in_data(256'd0),
    .pass_out_valid(pass_out_valid),
    .pass_out_data(pass_out_data),
    .instant_strobe(1'b0),
    .instant_time(16'd0),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 100 MHz, inputs change on the falling edge
  always #5 clk = ~clk;

  // Macro pins, numbered as the table numbers them: lane 0 even, lane 0 odd, ..,
  // lane 7 odd, kernel A, kernel B
  wire  [7:0]   macro_address [MACROS];
  wire          macro_enable [MACROS];
  wire          macro_write [MACROS];
  wire  [127:0] macro_write_data [MACROS];
  logic [127:0] read_data_forced [MACROS];

  `include "collar_table.svh"

  logic [MAX_LENGTH-1:0] loaded [CHAINS];
  logic [MAX_LENGTH-1:0] unloaded [CHAINS];
  logic [MAX_LENGTH-1:0] previous_load [CHAINS];

  typedef logic [127:0] words_t [MACROS];

  // Findings
  string check_names [$];
  int    check_done [string];
  int    check_errors [string];
  int    lane_reads_function [LANES];
  int    lane_reads_capture [LANES];
  int    distinct_writes [HISTORY_MACROS];
  bit    pin_seen [MACROS][2][10];

  function automatic string macro_name(int macro);
    if (macro == KERNEL_A) begin
      return "kernel A";
    end
    if (macro == KERNEL_B) begin
      return "kernel B";
    end
    return $sformatf("lane %0d %s bank", macro / 2, macro % 2 ? "odd" : "even");
  endfunction

  function automatic void record(string check, bit good, string message);
    if (!check_done.exists(check)) begin
      check_names.push_back(check);
      check_done[check] = 0;
      check_errors[check] = 0;
    end
    check_done[check]++;
    if (!good) begin
      if (check_errors[check] < REPORTED) begin
        $display("mismatch, %s: %s", check, message);
      end
      check_errors[check]++;
    end
  endfunction

  // Shadow bit i holds write data bit i, with the address on bits 7..0, chip
  // enable on bit 8 and write enable on bit 9
  function automatic logic [127:0] fold(logic [127:0] data, logic [7:0] address, logic enable, logic write);
    logic [127:0] folded;
    folded = data;
    folded[7:0] = data[7:0] ^ address;
    folded[8] = data[8] ^ enable;
    folded[9] = data[9] ^ write;
    return folded;
  endfunction

  function automatic words_t shadow_words(logic [MAX_LENGTH-1:0] state [CHAINS]);
    words_t words;
    foreach (words[macro]) begin
      words[macro] = '0;
    end
    for (int flop = 0; flop < SHADOW_FLOPS; flop++) begin
      words[SHADOW_MACRO[flop]][SHADOW_BIT[flop]] = state[SHADOW_CHAIN[flop]][SHADOW_POSITION[flop]];
    end
    return words;
  endfunction

  function automatic logic [127:0] kernel_word(logic [MAX_LENGTH-1:0] state [CHAINS]);
    logic [127:0] word;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      word[bit_index] = state[WORD_CHAIN[bit_index]][WORD_POSITION[bit_index]];
    end
    return word;
  endfunction

  function automatic logic [15:0] lane_sample(logic [MAX_LENGTH-1:0] state [CHAINS], int lane);
    logic [15:0] sample;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      sample[bit_index] = state[SAMPLE_CHAIN[16 * lane + bit_index]][SAMPLE_POSITION[16 * lane + bit_index]];
    end
    return sample;
  endfunction

  // Pins just before a capture edge
  logic [7:0]   pin_address [MACROS];
  logic         pin_enable [MACROS];
  logic         pin_write [MACROS];
  logic [127:0] pin_write_data [MACROS];

  task automatic sample_pins();
    for (int macro = 0; macro < MACROS; macro++) begin
      pin_address[macro] = macro_address[macro];
      pin_enable[macro] = macro_enable[macro];
      pin_write[macro] = macro_write[macro];
      pin_write_data[macro] = macro_write_data[macro];
      for (int pin = 0; pin < 10; pin++) begin
        logic value = pin < 8 ? pin_address[macro][pin] : pin == 8 ? pin_enable[macro] : pin_write[macro];
        if (!$isunknown(value)) begin
          pin_seen[macro][value][pin] = 1'b1;
        end
      end
    end
  endtask

  // Every shadow bit against the fold of its macro's pins at the capture edge
  task automatic check_fold(string label);
    words_t captured = shadow_words(unloaded);
    for (int macro = 0; macro < MACROS; macro++) begin
      logic [127:0] expected = fold(pin_write_data[macro], pin_address[macro], pin_enable[macro], pin_write[macro]);
      int width = macro < HISTORY_MACROS ? 32 : 128;
      for (int bit_index = 0; bit_index < width; bit_index++) begin
        record("scan_mode 1, macro pins into the shadow",
               !$isunknown(expected[bit_index]) && captured[macro][bit_index] === expected[bit_index],
               $sformatf("%s %s bit %0d: captured %b, pins give %b (wd_in %b, addr_in %h, ce_in %b, we_in %b)",
                         label, macro_name(macro), bit_index, captured[macro][bit_index], expected[bit_index],
                         pin_write_data[macro][bit_index], pin_address[macro], pin_enable[macro], pin_write[macro]));
      end
    end
  endtask

  // Chains: one pass loads `loaded` and unloads the previous state into `unloaded`.
  // Called and left with the clock low.
  task automatic shift_chains();
    scan_mode = 1'b1;
    scan_en = 1'b1;
    for (int count = 0; count < MAX_LENGTH; count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int out_position = CHAIN_LENGTH[chain] - 1 - count;
        int in_position = MAX_LENGTH - 1 - count;
        if (out_position >= 0) begin
          unloaded[chain][out_position] = scan_out[chain] ^ INVERT_OUT[chain][out_position];
        end
        scan_in[chain] = in_position < CHAIN_LENGTH[chain] ? loaded[chain][in_position] ^ INVERT_IN[chain][in_position]
                                                            : 1'b0;
      end
      @(posedge clk);
      @(negedge clk);
    end
  endtask

  task automatic random_load();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < MAX_LENGTH; position++) begin
        loaded[chain][position] = 1'($urandom);
      end
    end
  endtask

  // A history bank's write data is its read word with one half replaced
  function automatic bit half_kept(logic [31:0] write_data, logic [31:0] read_word);
    return write_data[15:0] === read_word[15:0] || write_data[31:16] === read_word[31:16];
  endfunction

  function automatic bit is_candidate(logic [15:0] sample, logic [31:0] even_word, logic [31:0] odd_word);
    return sample === even_word[15:0] || sample === even_word[31:16] || sample === odd_word[15:0]
        || sample === odd_word[31:16];
  endfunction

  // scan_mode 0: the state is loaded, the macros' read data is driven apart from the
  // shadows, and some functional cycles run. Every reader must take the macro's word,
  // and the shadows must keep what was loaded.
  task automatic function_round(int round);
    words_t shadows;
    words_t reads [FUNCTION_CYCLES];
    logic [15:0] samples_before [LANES];

    random_load();
    previous_load = loaded;
    shadows = shadow_words(loaded);
    for (int lane = 0; lane < LANES; lane++) begin
      samples_before[lane] = lane_sample(loaded, lane);
    end
    shift_chains();

    scan_mode = 1'b0;
    scan_en = 1'b0;
    for (int cycle = 0; cycle < FUNCTION_CYCLES; cycle++) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        read_data_forced[macro] = {$urandom, $urandom, $urandom, $urandom};
        if (macro < HISTORY_MACROS) begin
          read_data_forced[macro][127:32] = '0;
        end
      end
      reads[cycle] = read_data_forced;
      #4;
      for (int macro = 0; macro < HISTORY_MACROS; macro++) begin
        logic [31:0] write_data;
        logic [31:0] read_word;
        write_data = macro_write_data[macro][31:0];
        read_word = read_data_forced[macro][31:0];
        record("scan_mode 0, read word into the write data", !$isunknown(write_data) && half_kept(write_data, read_word),
               $sformatf("round %0d cycle %0d %s: wd_in %h, macro read %h, shadow %h", round, cycle, macro_name(macro),
                         write_data, read_word, shadows[macro][31:0]));
        if ((write_data[15:0] === read_word[15:0] && read_word[15:0] !== shadows[macro][15:0])
            || (write_data[31:16] === read_word[31:16] && read_word[31:16] !== shadows[macro][31:16])) begin
          distinct_writes[macro]++;
        end
      end
      @(posedge clk);
      @(negedge clk);
    end

    for (int macro = 0; macro < MACROS; macro++) begin
      read_data_forced[macro] = 'x;
    end
    random_load();
    shift_chains();

    // Shadows held
    begin
      words_t after = shadow_words(unloaded);
      for (int macro = 0; macro < MACROS; macro++) begin
        record("scan_mode 0, shadow register held", after[macro] === shadows[macro],
               $sformatf("round %0d %s: loaded %h, unloaded %h", round, macro_name(macro), shadows[macro],
                         after[macro]));
      end
    end

    // Kernel word from the last cycle's macro read data
    begin
      logic [127:0] word = kernel_word(unloaded);
      words_t last = reads[FUNCTION_CYCLES - 1];
      record("scan_mode 0, kernel read into word", word === last[KERNEL_A] || word === last[KERNEL_B],
             $sformatf("round %0d: word %h, kernel A read %h, kernel B read %h, shadows %h and %h", round, word,
                       last[KERNEL_A], last[KERNEL_B], shadows[KERNEL_A], shadows[KERNEL_B]));
    end

    // Lane samples: a half of either bank's read word from some cycle, zero for an
    // invalid tap, or the loaded value where the lane's clock stayed off
    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] sample = lane_sample(unloaded, lane);
      bit from_read = 1'b0;
      for (int cycle = 0; cycle < FUNCTION_CYCLES; cycle++) begin
        from_read |= is_candidate(sample, reads[cycle][2 * lane][31:0], reads[cycle][2 * lane + 1][31:0]);
      end
      if (from_read && sample !== 16'd0 && sample !== samples_before[lane]) begin
        lane_reads_function[lane]++;
      end
      record("scan_mode 0, history read into lane", from_read || sample === 16'd0 || sample === samples_before[lane],
             $sformatf("round %0d lane %0d: sample_operand %h, shadows %h and %h", round, lane, sample,
                       shadows[2 * lane][31:0], shadows[2 * lane + 1][31:0]));
    end
  endtask

  // scan_mode 1: a capture with the macros' read data unknown. Readers must take the
  // shadows, and every shadow must capture the fold of its macro's pins.
  task automatic capture_round(int round);
    words_t shadows;
    logic         select;
    logic [15:0]  samples_before [LANES];

    // Every second pattern is the complement of the one before, so that each macro
    // pin is seen at both values
    if (round % 2 == 1) begin
      foreach (loaded[chain]) begin
        loaded[chain] = ~previous_load[chain];
      end
    end else begin
      random_load();
      loaded[SELECT_CHAIN][SELECT_POSITION] = 1'(round / 2);
    end
    previous_load = loaded;
    shadows = shadow_words(loaded);
    select = loaded[SELECT_CHAIN][SELECT_POSITION];
    for (int lane = 0; lane < LANES; lane++) begin
      samples_before[lane] = lane_sample(loaded, lane);
    end
    shift_chains();

    scan_en = 1'b0;
    #4;
    sample_pins();
    for (int macro = 0; macro < HISTORY_MACROS; macro++) begin
      record("scan_mode 1, shadow into the write data",
             !$isunknown(pin_write_data[macro][31:0]) && half_kept(pin_write_data[macro][31:0], shadows[macro][31:0]),
             $sformatf("round %0d %s: wd_in %h, shadow %h", round, macro_name(macro), pin_write_data[macro][31:0],
                       shadows[macro][31:0]));
    end
    @(posedge clk);
    @(negedge clk);

    random_load();
    shift_chains();

    check_fold($sformatf("round %0d", round));

    // Kernel word from the shadow that read_kernel picks
    begin
      logic [127:0] word = kernel_word(unloaded);
      logic [127:0] expected = select ? shadows[KERNEL_B] : shadows[KERNEL_A];
      record("scan_mode 1, kernel shadow into word", word === expected,
             $sformatf("round %0d: read_kernel %b, word %h, expected %h", round, select, word, expected));
    end

    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] sample = lane_sample(unloaded, lane);
      bit from_shadow = is_candidate(sample, shadows[2 * lane][31:0], shadows[2 * lane + 1][31:0]);
      if (from_shadow && sample !== 16'd0 && sample !== samples_before[lane]) begin
        lane_reads_capture[lane]++;
      end
      record("scan_mode 1, history shadow into lane", from_shadow || sample === 16'd0 || sample === samples_before[lane],
             $sformatf("round %0d lane %0d: sample_operand %h, shadows %h and %h", round, lane, sample,
                       shadows[2 * lane][31:0], shadows[2 * lane + 1][31:0]));
    end
  endtask

  // scan_mode 1 with the clock running. After a reset a coefficient write reaches a
  // kernel with we_in at 1, which random loads almost never give, and the run stops
  // at that edge. The second round selects kernel B first, so that kernel A is written.
  task automatic write_round(int round);
    int target = round == 0 ? KERNEL_B : KERNEL_A;
    logic [15:0] addresses [$];
    logic [127:0] data [$];
    logic [7:0] word_address = 8'($urandom);
    logic [127:0] word_data = {$urandom, $urandom, $urandom, $urandom};
    int beat = 0;
    bit stopped = 1'b0;

    if (target == KERNEL_A) begin
      addresses.push_back(KERNEL_SELECT);
      data.push_back(128'd1);
    end
    addresses.push_back(COEFFICIENT | 16'(word_address));
    data.push_back(word_data);

    scan_mode = 1'b1;
    scan_en = 1'b0;
    rst_n = 1'b0;
    repeat (3) begin
      @(posedge clk);
      @(negedge clk);
    end
    rst_n = 1'b1;
    for (int cycle = 0; cycle < WRITE_CYCLES && !stopped; cycle++) begin
      bit taken;
      in_valid = beat < addresses.size();
      in_kind = 2'd1;
      in_timestamp = in_valid ? addresses[beat] : 16'd0;
      in_data = in_valid ? data[beat] : '0;
      #4;
      sample_pins();
      taken = in_valid && in_ready === 1'b1;
      stopped = pin_write[target] === 1'b1;
      @(posedge clk);
      @(negedge clk);
      beat += taken;
    end
    in_valid = 1'b0;
    in_kind = 2'd0;
    in_timestamp = 16'd0;
    in_data = '0;
    record("scan_mode 1, coefficient write at the kernel pins",
           stopped && pin_address[target] === word_address && pin_write_data[target] === word_data,
           $sformatf("write round %0d %s: we_in %s, addr_in %h for %h, wd_in %h for %h", round, macro_name(target),
                     stopped ? "1" : "never 1", pin_address[target], word_address, pin_write_data[target],
                     word_data));

    random_load();
    shift_chains();
    check_fold($sformatf("write round %0d", round));
  endtask

  int failures;

  initial begin
    void'($urandom(1105));
    for (int macro = 0; macro < MACROS; macro++) begin
      read_data_forced[macro] = 'x;
    end
    @(negedge clk);

    // First pass fills every flop, so that the macro pins are known from here on
    random_load();
    previous_load = loaded;
    shift_chains();

    for (int round = 0; round < FUNCTION_ROUNDS; round++) begin
      function_round(round);
    end
    for (int round = 0; round < CAPTURE_ROUNDS; round++) begin
      capture_round(round);
    end
    for (int round = 0; round < 2; round++) begin
      write_round(round);
    end

    // Evidence that the readers and pins were exercised
    for (int lane = 0; lane < LANES; lane++) begin
      record("scan_mode 0, lanes that took a macro word", lane_reads_function[lane] > 0,
             $sformatf("lane %0d never took a read half in %0d rounds", lane, FUNCTION_ROUNDS));
      record("scan_mode 1, lanes that took a shadow word", lane_reads_capture[lane] > 0,
             $sformatf("lane %0d never took a shadow half in %0d rounds", lane, CAPTURE_ROUNDS));
    end
    for (int macro = 0; macro < HISTORY_MACROS; macro++) begin
      record("scan_mode 0, write data that told the read word from the shadow", distinct_writes[macro] > 0,
             $sformatf("%s: never", macro_name(macro)));
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int pin = 0; pin < 10; pin++) begin
        automatic string pin_name = pin < 8 ? $sformatf("addr_in[%0d]", pin) : pin == 8 ? "ce_in" : "we_in";
        record("scan_mode 1, folded pins seen at 0 and 1", pin_seen[macro][0][pin] && pin_seen[macro][1][pin],
               $sformatf("%s %s: at 0 %b, at 1 %b", macro_name(macro), pin_name, pin_seen[macro][0][pin],
                         pin_seen[macro][1][pin]));
      end
    end

    failures = 0;
    foreach (check_names[index]) begin
      automatic string check = check_names[index];
      if (check_errors[check] != 0) begin
        failures++;
        $display("FAIL %s: %0d of %0d wrong", check, check_errors[check], check_done[check]);
      end else begin
        $display("PASS %s: %0d checked", check, check_done[check]);
      end
    end
    if (failures != 0) begin
      $error("collar check failed in %0d of %0d checks", failures, check_names.size());
    end
    $display("COLLAR %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #10ms;
    $error("watchdog: the collar test did not finish");
    $display("COLLAR FAIL");
    $finish;
  end

endmodule
