// Output packer
//
// The lane results of a group become one sample beat in a four-entry FIFO whose head is
// always entry 0, and a status response waits in a register of its own. The port shows
// either the status register or the FIFO head. That choice is made again only while the
// port is idle or its beat is taken, and a waiting status response wins it.
module asrc_packer
  import asrc_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         scan_en,
  input  logic                                         port_quiet,

  input  logic                                         result_meta_valid,
  input  logic [3:0]                                   result_meta_group,
  input  logic                                         result_meta_slice,
  input  logic                                         result_meta_locked,
  input  logic [15:0]                                  result_meta_time,
  input  logic [LANES-1:0][SLICES-1:0][SAMPLE_W-1:0]  lane_result,

  input  logic                                         status_valid,
  input  logic [3:0]                                   status_response_group,
  input  logic [15:0]                                  status_response_address,
  input  logic [127:0]                                 status_response_data,
  output logic                                         status_ready,

  output logic                                         credit_return,

  output logic                                         out_valid,
  input  logic                                         out_ready,
  output logic [1:0]                                   out_kind,
  output logic [3:0]                                   out_group,
  output logic [15:0]                                  out_timestamp,
  output logic [127:0]                                 out_data
);

  localparam int DEPTH = 4;

  // Sample beat of the group whose last slice is done
  logic         sample_push;
  logic [127:0] sample_data;

  assign sample_push = result_meta_valid & (result_meta_slice == 1'(SLICES - 1));

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    assign sample_data[SAMPLE_W * channel +: SAMPLE_W] = result_meta_locked ? lane_result[channel % LANES][channel / LANES] : '0;
  end

  // Port handshake
  logic presenting;
  logic present_status;
  logic transfer;
  logic sample_pop;
  logic status_pop;

  // The port closes in the first cycle of a reset, one edge before the registers clear
  assign out_valid = presenting & ~port_quiet;
  assign transfer = out_valid & out_ready;
  assign sample_pop = transfer & ~present_status;
  assign status_pop = transfer & present_status;

  // Sample FIFO
  logic [DEPTH-1:0]          entry_valid;
  logic [DEPTH-1:0][3:0]     entry_group;
  logic [DEPTH-1:0][15:0]    entry_time;
  logic [DEPTH-1:0][127:0]   entry_data;
  logic [DEPTH-1:0]          shifted_valid;
  logic [DEPTH-1:0]          entry_write;

  assign shifted_valid = sample_pop ? {1'b0, entry_valid[DEPTH-1:1]} : entry_valid;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    if (entry == 0) begin : g_head
      assign entry_write[entry] = sample_push & ~shifted_valid[entry];
    end else begin : g_body
      assign entry_write[entry] = sample_push & ~shifted_valid[entry] & shifted_valid[entry - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= shifted_valid | entry_write;
    end
  end

  // One gate per entry, open when the entry is written or the FIFO shifts. The shift
  // comes from out_ready, so these enables start at the port.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry_store
    logic entry_load;
    logic entry_clk;

    if (entry < DEPTH - 1) begin : g_shifted
      assign entry_load = entry_write[entry] | sample_pop;

      always_ff @(posedge entry_clk) begin
        if (entry_write[entry]) begin
          entry_group[entry] <= result_meta_group;
          entry_time[entry] <= result_meta_time;
          entry_data[entry] <= sample_data;
        end else if (sample_pop) begin
          entry_group[entry] <= entry_group[entry + 1];
          entry_time[entry] <= entry_time[entry + 1];
          entry_data[entry] <= entry_data[entry + 1];
        end
      end
    end else begin : g_tail
      assign entry_load = entry_write[entry];

      always_ff @(posedge entry_clk) begin
        if (entry_write[entry]) begin
          entry_group[entry] <= result_meta_group;
          entry_time[entry] <= result_meta_time;
          entry_data[entry] <= sample_data;
        end
      end
    end

    asrc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(reset | entry_load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );
  end

  // Status response register
  logic         status_full;
  logic         status_load;
  logic [3:0]   status_group_held;
  logic [15:0]  status_address_held;
  logic [127:0] status_data_held;

  assign status_ready = ~status_full;
  assign status_load = status_valid & status_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_full <= 1'b0;
    end else begin
      status_full <= (status_full & ~status_pop) | status_load;
    end
  end

  logic status_clk;

  asrc_clock_gate u_status_gate (
    .clk(clk),
    .enable(reset | status_load),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (status_load) begin
      status_group_held <= status_response_group;
      status_address_held <= status_response_address;
      status_data_held <= status_response_data;
    end
  end

  // Port select
  logic status_waiting;
  logic sample_waiting;

  assign status_waiting = (status_full & ~status_pop) | status_load;
  assign sample_waiting = shifted_valid[0] | entry_write[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      presenting <= 1'b0;
      present_status <= 1'b0;
    end else if (!presenting || transfer) begin
      presenting <= status_waiting | sample_waiting;
      present_status <= status_waiting;
    end
  end

  assign out_kind = present_status ? KIND_READ : KIND_SAMPLE;
  assign out_group = present_status ? status_group_held : entry_group[0];
  assign out_timestamp = present_status ? status_address_held : entry_time[0];
  assign out_data = present_status ? status_data_held : entry_data[0];

  // Credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= sample_pop;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(sample_push && (&shifted_valid)))
        else $error("sample beat pushed into a full output FIFO");
    end
  end

endmodule
