// Stuck-at patterns applied to a routed netlist of the slice, from the STIL file's stimulus
`timescale 1ns/1ps

module asrc_pattern_tb;

  localparam int INPUT_BITS = 437;
  localparam int OUTPUT_BITS = 417;
  localparam int MAX_CHAINS = 8;
  localparam int REPORTED_MISMATCHES = 100;

  // Port bits in one flat vector per direction
  localparam int INPUT_PORTS = 14;
  localparam string INPUT_NAME [INPUT_PORTS] = '{"rst_n", "in_valid", "in_kind", "in_group", "in_timestamp",
    "in_data", "out_ready", "pass_in_valid", "pass_in_data", "instant_strobe", "instant_time", "scan_mode",
    "scan_en", "scan_in"};
  localparam int INPUT_WIDTH [INPUT_PORTS] = '{1, 1, 2, 4, 16, 128, 1, 1, 256, 1, 16, 1, 1, 8};
  localparam int OUTPUT_PORTS = 9;
  localparam string OUTPUT_NAME [OUTPUT_PORTS] = '{"in_ready", "out_valid", "out_kind", "out_group",
    "out_timestamp", "out_data", "pass_out_valid", "pass_out_data", "scan_out"};
  localparam int OUTPUT_WIDTH [OUTPUT_PORTS] = '{1, 1, 2, 4, 16, 128, 1, 256, 8};

  logic                   clk = 1'b0;
  logic [INPUT_BITS-1:0]  inputs = '0;
  wire  [OUTPUT_BITS-1:0] outputs;

  asrc_slice dut (
    .clk(clk),
    .rst_n(inputs[0]),
    .in_valid(inputs[1]),
    .in_kind(inputs[3:2]),
    .in_group(inputs[7:4]),
    .in_timestamp(inputs[23:8]),
    .in_data(inputs[151:24]),
    .out_ready(inputs[152]),
    .pass_in_valid(inputs[153]),
    .pass_in_data(inputs[409:154]),
    .instant_strobe(inputs[410]),
    .instant_time(inputs[426:411]),
    .scan_mode(inputs[427]),
    .scan_en(inputs[428]),
    .scan_in(inputs[436:429]),
    .in_ready(outputs[0]),
    .out_valid(outputs[1]),
    .out_kind(outputs[3:2]),
    .out_group(outputs[7:4]),
    .out_timestamp(outputs[23:8]),
    .out_data(outputs[151:24]),
    .pass_out_valid(outputs[152]),
    .pass_out_data(outputs[408:153]),
    .scan_out(outputs[416:409])
  );

  int    stimulus;
  string stil_name;

  // Timing of one vector, in ps from its start
  int period_ps;
  int input_ps;
  int strobe_ps;
  int rise_ps;
  int fall_ps;
  realtime vector_start;

  // Stimulus order of the inputs and outputs, as flat indices
  int    input_index [INPUT_BITS];
  int    output_index [OUTPUT_BITS];
  string input_label [INPUT_BITS];
  string output_label [OUTPUT_BITS];
  string shift_inputs;
  string shift_outputs;

  int    chains;
  int    shifts;
  int    chain_length [MAX_CHAINS];
  int    scan_in_index [MAX_CHAINS];
  int    scan_out_index [MAX_CHAINS];
  string scan_out_label [MAX_CHAINS];
  string cell_name [MAX_CHAINS][$];
  string load_data [MAX_CHAINS];
  string unload_data [MAX_CHAINS];

  // Results
  longint compared;
  longint mismatches;
  int     first_failing;
  int     patterns_seen;
  int     last_pattern;
  int     stop_after;

  function automatic void stimulus_error(string message);
    $display("PATTERNS FAIL: stimulus %s: %s", stil_name, message);
    $fatal(1, "pattern stimulus unreadable");
  endfunction

  function automatic string read_word();
    string word;
    if ($fscanf(stimulus, "%s", word) != 1) begin
      stimulus_error("ends early");
    end
    return word;
  endfunction

  function automatic int read_number();
    int number;
    if ($fscanf(stimulus, "%d", number) != 1) begin
      stimulus_error("a number is missing");
    end
    return number;
  endfunction

  function automatic void expect_word(string wanted);
    string word;
    word = read_word();
    if (word != wanted) begin
      stimulus_error($sformatf("found '%s' where '%s' belongs", word, wanted));
    end
  endfunction

  // Flat index of a port bit named "port" or "port[bit]", or -1
  function automatic int flat_index(string name, bit is_input);
    string base;
    int    bit_number;
    int    offset;
    int    open;
    base = name;
    bit_number = -1;
    open = -1;
    for (int position = 0; position < name.len(); position++) begin
      if (name[position] == "[") begin
        open = position;
      end
    end
    if (open >= 0) begin
      if (name[name.len() - 1] != "]") begin
        return -1;
      end
      base = name.substr(0, open - 1);
      bit_number = name.substr(open + 1, name.len() - 2).atoi();
    end
    offset = 0;
    for (int port = 0; port < (is_input ? INPUT_PORTS : OUTPUT_PORTS); port++) begin
      string port_name;
      int    width;
      port_name = is_input ? INPUT_NAME[port] : OUTPUT_NAME[port];
      width = is_input ? INPUT_WIDTH[port] : OUTPUT_WIDTH[port];
      if (port_name == base) begin
        if (width == 1 && open < 0) begin
          return offset;
        end
        if (width > 1 && open >= 0 && bit_number >= 0 && bit_number < width) begin
          return offset + bit_number;
        end
        return -1;
      end
      offset += width;
    end
    return -1;
  endfunction

  function automatic logic wave_bit(byte character);
    return character == "1";
  endfunction

  // One compare at the strobe; X expects nothing
  function automatic bit differs(logic actual, byte expected, int owner);
    if (expected == "X") begin
      return 1'b0;
    end
    compared++;
    if (actual === (expected == "H")) begin
      return 1'b0;
    end
    mismatches++;
    if (first_failing < 0 || owner < first_failing) begin
      first_failing = owner;
    end
    return mismatches <= REPORTED_MISMATCHES;
  endfunction

  function automatic void report(int owner, string place, byte expected, logic actual);
    $display("MISMATCH pattern %0d %s: expected %s, simulated %b", owner, place, expected == "H" ? "1" : "0",
             actual);
  endfunction

  task automatic wait_until(int offset_ps);
    realtime target;
    target = vector_start + offset_ps * 1ps;
    if (target > $realtime) begin
      #(target - $realtime);
    end
  endtask

  task automatic next_vector();
    wait_until(period_ps);
    vector_start = $realtime;
  endtask

  task automatic apply_inputs(string values);
    wait_until(input_ps);
    for (int bit_number = 0; bit_number < INPUT_BITS; bit_number++) begin
      inputs[input_index[bit_number]] = wave_bit(values[bit_number]);
    end
  endtask

  task automatic compare_outputs(string expected, int owner);
    wait_until(strobe_ps);
    for (int bit_number = 0; bit_number < OUTPUT_BITS; bit_number++) begin
      if (differs(outputs[output_index[bit_number]], expected[bit_number], owner)) begin
        report(owner, {"output ", output_label[bit_number]}, expected[bit_number], outputs[output_index[bit_number]]);
      end
    end
  endtask

  task automatic clock(byte waveform);
    if (waveform == "P") begin
      wait_until(rise_ps);
      clk = 1'b1;
      wait_until(fall_ps);
      clk = 1'b0;
    end
    next_vector();
  endtask

  task automatic read_header();
    string word;
    int    count;
    int    seen_input [INPUT_BITS];
    int    seen_output [OUTPUT_BITS];

    expect_word("stimulus");
    if (read_number() != 1) begin
      stimulus_error("unknown stimulus version");
    end
    void'(read_word());
    stil_name = read_word();
    expect_word("timing");
    period_ps = read_number();
    input_ps = read_number();
    strobe_ps = read_number();
    rise_ps = read_number();
    fall_ps = read_number();
    if (!(input_ps >= 0 && input_ps < strobe_ps && strobe_ps < rise_ps && rise_ps < fall_ps && fall_ps < period_ps)) begin
      stimulus_error("the vector's times are not input, strobe, rise, fall inside the period");
    end
    expect_word("clock");
    expect_word("clk");

    expect_word("inputs");
    count = read_number();
    if (count != INPUT_BITS) begin
      stimulus_error($sformatf("%0d inputs, the slice has %0d besides clk", count, INPUT_BITS));
    end
    foreach (seen_input[bit_number]) seen_input[bit_number] = 0;
    for (int bit_number = 0; bit_number < INPUT_BITS; bit_number++) begin
      word = read_word();
      input_index[bit_number] = flat_index(word, 1'b1);
      input_label[bit_number] = word;
      if (input_index[bit_number] < 0) begin
        stimulus_error($sformatf("input %s is no input bit of the slice", word));
      end
      if (seen_input[input_index[bit_number]]++ != 0) begin
        stimulus_error($sformatf("input %s listed twice", word));
      end
    end

    expect_word("outputs");
    count = read_number();
    if (count != OUTPUT_BITS) begin
      stimulus_error($sformatf("%0d outputs, the slice has %0d", count, OUTPUT_BITS));
    end
    foreach (seen_output[bit_number]) seen_output[bit_number] = 0;
    for (int bit_number = 0; bit_number < OUTPUT_BITS; bit_number++) begin
      word = read_word();
      output_index[bit_number] = flat_index(word, 1'b0);
      output_label[bit_number] = word;
      if (output_index[bit_number] < 0) begin
        stimulus_error($sformatf("output %s is no output bit of the slice", word));
      end
      if (seen_output[output_index[bit_number]]++ != 0) begin
        stimulus_error($sformatf("output %s listed twice", word));
      end
    end

    expect_word("chains");
    chains = read_number();
    shifts = read_number();
    if (chains < 1 || chains > MAX_CHAINS) begin
      stimulus_error($sformatf("%0d chains", chains));
    end
    for (int chain = 0; chain < chains; chain++) begin
      expect_word("chain");
      if (read_number() != chain) begin
        stimulus_error("chains out of order");
      end
      chain_length[chain] = read_number();
      word = read_word();
      scan_in_index[chain] = flat_index(word, 1'b1);
      word = read_word();
      scan_out_index[chain] = flat_index(word, 1'b0);
      scan_out_label[chain] = word;
      if (scan_in_index[chain] < 0 || scan_out_index[chain] < 0) begin
        stimulus_error($sformatf("chain %0d's ports are not the slice's", chain));
      end
      for (int strobe = 0; strobe < shifts; strobe++) begin
        cell_name[chain].push_back(read_word());
      end
    end

    expect_word("shift");
    shift_inputs = read_word();
    shift_outputs = read_word();
    if (shift_inputs.len() != INPUT_BITS || shift_outputs.len() != OUTPUT_BITS) begin
      stimulus_error("the shift's input or output values have the wrong length");
    end
  endtask

  // Shift of one load and the unload of the pattern before it
  task automatic load_unload(int owner);
    apply_inputs(shift_inputs);
    for (int strobe = 0; strobe < shifts; strobe++) begin
      wait_until(input_ps);
      for (int chain = 0; chain < chains; chain++) begin
        inputs[scan_in_index[chain]] = wave_bit(load_data[chain][strobe]);
      end
      if (owner >= 0) begin
        wait_until(strobe_ps);
        for (int chain = 0; chain < chains; chain++) begin
          if (differs(outputs[scan_out_index[chain]], unload_data[chain][strobe], owner)) begin
            report(owner, $sformatf("chain %0d %s shift %0d cell %s", chain, scan_out_label[chain], strobe,
                                    cell_name[chain][strobe]), unload_data[chain][strobe],
                   outputs[scan_out_index[chain]]);
          end
        end
      end
      clock("P");
    end
  endtask

  initial begin
    string path;
    string word;
    int    label;
    int    owner;
    int    started;

    compared = 0;
    mismatches = 0;
    first_failing = -1;
    patterns_seen = 0;
    last_pattern = -1;
    vector_start = 0;
    if (!$value$plusargs("stimulus=%s", path)) begin
      $display("PATTERNS FAIL: no +stimulus=FILE given");
      $fatal(1, "no stimulus");
    end
    // +last_pattern=K stops after the unload of pattern K
    if (!$value$plusargs("last_pattern=%d", stop_after)) begin
      stop_after = -1;
    end
    stil_name = path;
    stimulus = $fopen(path, "r");
    if (stimulus == 0) begin
      stimulus_error("cannot be opened");
    end
    read_header();
    started = $time;

    forever begin
      word = read_word();
      if (word == "end") begin
        break;
      end
      if (word == "vector") begin
        string values;
        string expected;
        values = read_word();
        expected = read_word();
        word = read_word();
        if (values.len() != INPUT_BITS || expected.len() != OUTPUT_BITS || !(word == "0" || word == "P")) begin
          stimulus_error("a vector record is malformed");
        end
        apply_inputs(values);
        compare_outputs(expected, last_pattern < 0 ? 0 : last_pattern);
        clock(word[0]);
      end else if (word == "load") begin
        label = read_number();
        owner = read_number();
        for (int chain = 0; chain < chains; chain++) begin
          load_data[chain] = read_word();
          unload_data[chain] = read_word();
          if (load_data[chain].len() != shifts || unload_data[chain].len() != shifts) begin
            stimulus_error($sformatf("load of pattern %0d, chain %0d: data is not %0d long", label, chain, shifts));
          end
        end
        load_unload(owner);
        if (owner >= 0) begin
          patterns_seen++;
          if (owner % 100 == 0) begin
            $display("progress: pattern %0d unloaded at %0t", owner, $realtime);
          end
          if (stop_after >= 0 && owner >= stop_after && label >= 0) begin
            $display("stopped after pattern %0d, before the end of the stimulus", owner);
            break;
          end
        end
        last_pattern = label;
      end else if (word == "capture") begin
        string values;
        string expected;
        label = read_number();
        values = read_word();
        expected = read_word();
        if (label != last_pattern || values.len() != INPUT_BITS || expected.len() != OUTPUT_BITS) begin
          stimulus_error($sformatf("capture of pattern %0d is malformed", label));
        end
        apply_inputs(values);
        compare_outputs(expected, label);
        clock("P");
      end else begin
        stimulus_error($sformatf("unknown record '%s'", word));
      end
    end
    $fclose(stimulus);

    $display("simulated %0d vectors of %0d ps", ($time - started) * 1000 / period_ps, period_ps);
    if (mismatches == 0 && compared > 0) begin
      $display("PATTERNS PASS: %0d patterns, %0d bits compared%s", patterns_seen, compared,
               stop_after >= 0 ? " (stopped early by +last_pattern)" : "");
    end else begin
      if (mismatches > REPORTED_MISMATCHES) begin
        $display("%0d further mismatches were counted but not printed", mismatches - REPORTED_MISMATCHES);
      end
      if (compared == 0) begin
        $display("PATTERNS FAIL: no bit compared");
      end else begin
        $display("PATTERNS FAIL: first failing pattern %0d, %0d mismatches in %0d bits compared", first_failing,
                 mismatches, compared);
      end
      $error("patterns failed");
    end
    $finish;
  end

endmodule
