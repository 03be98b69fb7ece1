// Top-level runs with scan_mode at 1 and scan_en at 0, where the SRAM wrappers read their test collars
`timescale 1ns/1ps

module asrc_slice_collar_tb;

  // With scan_mode at 1 the wrappers return their shadow registers, which take the
  // write data with the address, chip enable and write enable folded in. The outputs
  // then follow no reference model, so the bench compares the slice with itself:
  // lanes that see equal samples must give equal channels, and a run on kernel B must
  // repeat a run on kernel A beat for beat.
  localparam int PASSES = 3;
  localparam int GROUPS = 16;
  localparam int CHANNELS = 8;
  localparam int INSTANTS = 20;
  localparam int INSTANT_CYCLES = 512;
  localparam int SAMPLES_PER_INSTANT = 4;
  localparam int FIRST_STROBE = 200;
  localparam int DRAIN_CYCLES = 700;
  localparam int COMPARED_FROM = 3;
  localparam int REPORTED = 5;

  localparam logic [15:0] GROUP_ENABLE = 16'h0001;
  localparam logic [15:0] KERNEL_SELECT = 16'h0002;
  localparam logic [15:0] RATIO_SEED = 16'h0010;
  localparam logic [15:0] COEFFICIENT = 16'h0100;

  // Four samples per instant
  localparam logic [39:0] SEED_FOUR = 40'h10_0000_0000;

  logic         clk = 1'b1;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [1:0]   in_kind = '0;
  logic [3:0]   in_group = '0;
  logic [15:0]  in_timestamp = '0;
  logic [127:0] in_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [1:0]   out_kind;
  logic [3:0]   out_group;
  logic [15:0]  out_timestamp;
  logic [127:0] out_data;
  logic         pass_in_valid = 1'b0;
  logic [255:0] pass_in_data = '0;
  logic         pass_out_valid;
  logic [255:0] pass_out_data;
  logic         instant_strobe = 1'b0;
  logic [15:0]  instant_time = '0;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  asrc_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_kind(in_kind),
    .in_group(in_group),
    .in_timestamp(in_timestamp),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_kind(out_kind),
    .out_group(out_group),
    .out_timestamp(out_timestamp),
    .out_data(out_data),
    .pass_in_valid(pass_in_valid),
    .pass_in_data(pass_in_data),
    .pass_out_valid(pass_out_valid),
    .pass_out_data(pass_out_data),
    .instant_strobe(instant_strobe),
    .instant_time(instant_time),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period_ns = 0.98;
  int  errors = 0;

  typedef struct {
    int           cycle;
    logic [1:0]   kind;
    logic [3:0]   group;
    logic [15:0]  timestamp;
    logic [127:0] data;
  } beat_t;

  typedef struct {
    logic [3:0]   group;
    logic [15:0]  timestamp;
    logic [127:0] data;
  } result_t;

  result_t results [PASSES][$];

  function automatic void fail(string message);
    if (errors < REPORTED) begin
      $display("ERROR: %s", message);
    end
    errors++;
  endfunction

  // Repeatable values from an index, the same in every pass
  function automatic logic [31:0] scramble(logic [31:0] value);
    value = value * 32'h9e3779b1 + 32'h7f4a7c15;
    value = value ^ (value >> 15);
    value = value * 32'h85ebca6b;
    return value ^ (value >> 13);
  endfunction

  function automatic logic [15:0] spread(logic [31:0] index, int limit);
    return 16'(int'(scramble(index) % (2 * limit + 1)) - limit);
  endfunction

  // Pass 0 gives every channel the same sample. Passes 1 and 2 put a large sample on
  // channel 0 and zero on channels 3 to 7, so that a kernel word taken from such a beat
  // has c3 and c2 at zero and a small c1, and a single bit of c0 can carry into the
  // coefficient.
  function automatic logic [127:0] sample_data(int pass, int index);
    logic [127:0] data = '0;
    if (pass == 0) begin
      logic [15:0] sample = spread(index, 1500);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        data[16 * channel +: 16] = sample;
      end
    end else begin
      data[15:0] = spread(index, 20000);
      data[31:16] = spread(index + 32'h5555, 400);
      data[47:32] = 16'(scramble(index + 32'haaaa));
    end
    return data;
  endfunction

  function automatic int instant_of(logic [15:0] timestamp);
    return int'(16'(timestamp - 16'(FIRST_STROBE))) / INSTANT_CYCLES;
  endfunction

  // One pass from a reset: configuration, then strobes and samples for every group.
  // Pass 2 differs from pass 1 only in the kernel that it selects.
  task automatic run_pass(int pass);
    beat_t beats [$];
    int    next = 0;
    int    stop = FIRST_STROBE + INSTANTS * INSTANT_CYCLES + DRAIN_CYCLES;

    beats.push_back('{8, 2'd1, 4'd0, KERNEL_SELECT, 128'(pass == 2)});
    beats.push_back('{8, 2'd1, 4'd0, GROUP_ENABLE, 128'hffff});
    for (int group = 0; group < GROUPS; group++) begin
      beats.push_back('{8, 2'd1, 4'(group), RATIO_SEED, 128'(SEED_FOUR)});
    end
    for (int instant = 0; instant < INSTANTS; instant++) begin
      int start = FIRST_STROBE + instant * INSTANT_CYCLES;
      beats.push_back('{start + 4, 2'd1, 4'd0, COEFFICIENT | 16'(instant), sample_data(pass, 1000 + instant)});
      for (int slot = 0; slot < SAMPLES_PER_INSTANT * GROUPS; slot++) begin
        int due = start + 16 + 7 * slot;
        beats.push_back('{due, 2'd0, 4'(slot % GROUPS), 16'(due), sample_data(pass, instant * 64 + slot)});
      end
    end

    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < stop; cycle++) begin
      @(negedge clk);
      instant_strobe = cycle >= FIRST_STROBE && (cycle - FIRST_STROBE) % INSTANT_CYCLES == 0
                       && (cycle - FIRST_STROBE) / INSTANT_CYCLES < INSTANTS;
      instant_time = instant_strobe ? 16'(cycle) : 16'd0;
      in_valid = next < beats.size() && beats[next].cycle <= cycle;
      if (in_valid) begin
        in_kind = beats[next].kind;
        in_group = beats[next].group;
        in_timestamp = beats[next].timestamp;
        in_data = beats[next].data;
      end else begin
        in_kind = '0;
        in_group = '0;
        in_timestamp = '0;
        in_data = '0;
      end
      #(period_ns / 4.0);
      if (in_valid && in_ready === 1'b1) begin
        next++;
      end
      if (out_valid === 1'b1) begin
        if (out_kind !== 2'd0) begin
          fail($sformatf("pass %0d cycle %0d: out_kind %b", pass, cycle, out_kind));
        end
        results[pass].push_back('{out_group, out_timestamp, out_data});
      end
    end
    in_valid = 1'b0;

    if (next != beats.size()) begin
      fail($sformatf("pass %0d: %0d of %0d input beats taken", pass, next, beats.size()));
    end
    if (results[pass].size() != INSTANTS * GROUPS) begin
      fail($sformatf("pass %0d: %0d output beats, expected %0d", pass, results[pass].size(), INSTANTS * GROUPS));
    end
  endtask

  function automatic bit nonzero(result_t result);
    return result.data !== '0;
  endfunction

  initial begin
    int compared;
    int active;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.98;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    fork
      begin
        #(PASSES * (FIRST_STROBE + (INSTANTS + 4) * INSTANT_CYCLES + DRAIN_CYCLES) * period_ns);
        $display("ERROR: watchdog expired at %0t", $time);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    for (int pass = 0; pass < PASSES; pass++) begin
      run_pass(pass);
    end

    // Equal samples in every lane give equal channels
    compared = 0;
    active = 0;
    foreach (results[0][index]) begin
      automatic result_t result = results[0][index];
      if (instant_of(result.timestamp) >= COMPARED_FROM) begin
        compared++;
        active += nonzero(result);
        for (int channel = 1; channel < CHANNELS; channel++) begin
          if (result.data[16 * channel +: 16] !== result.data[15:0]) begin
            fail($sformatf("equal samples, group %0d at %h: channel %0d is %h, channel 0 %h", result.group,
                           result.timestamp, channel, result.data[16 * channel +: 16], result.data[15:0]));
          end
        end
      end
    end
    $display("equal samples: %0d beats compared, %0d of them nonzero", compared, active);
    if (active < compared / 2) begin
      fail($sformatf("equal samples: only %0d of %0d beats carry data", active, compared));
    end

    // Kernel B repeats kernel A
    compared = 0;
    active = 0;
    for (int index = 0; index < results[1].size() && index < results[2].size(); index++) begin
      automatic result_t first = results[1][index];
      automatic result_t second = results[2][index];
      if (instant_of(first.timestamp) >= COMPARED_FROM) begin
        compared++;
        active += nonzero(first);
        if (second.group !== first.group || second.timestamp !== first.timestamp || second.data !== first.data) begin
          fail($sformatf("kernel B, beat %0d: group %0d at %h gives %h, kernel A group %0d at %h gave %h", index,
                         second.group, second.timestamp, second.data, first.group, first.timestamp, first.data));
        end
      end
    end
    $display("kernel B against kernel A: %0d beats compared, %0d of them nonzero", compared, active);
    if (active < compared / 2) begin
      fail($sformatf("kernels: only %0d of %0d beats carry data", active, compared));
    end

    if (errors != 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
