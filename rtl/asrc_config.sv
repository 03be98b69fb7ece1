// Configuration and status registers
//
// Writes take effect at the end of their accept cycle, and coefficient writes go to the
// shadow kernel unless a kernel switch is pending. A read takes its value one cycle after
// it is accepted, so that the value holds the sequencer's work of the accept cycle and the
// tracker's registered lookup of the read's group. The response then waits in its register
// until the packer takes it, and cfg_ready holds back the next read until then.
module asrc_config
  import asrc_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  input  logic                            cfg_valid,
  input  logic                            cfg_write,
  input  logic [15:0]                     cfg_address,
  input  logic [3:0]                      cfg_group,
  input  logic [127:0]                    cfg_data,
  output logic                            cfg_ready,
  input  logic                            reserved_event,

  output logic [GROUPS-1:0]               group_enable,
  output logic [GROUPS-1:0][PHASE_W-1:0]  ratio_seed,
  output logic [GROUPS-1:0][7:0]          loop_bandwidth,
  output logic [GROUPS-1:0]               seed_written,

  output logic                            kernel_requested,
  output logic                            kernel_active,
  output logic                            kernel_pending,
  input  logic                            sequencer_idle,
  input  logic                            group0_issue,

  output logic                            coef_load_valid,
  output logic [7:0]                      coef_load_address,
  output logic [127:0]                    coef_load_data,

  output logic [3:0]                      status_group,
  input  logic [GROUPS-1:0]               lock_state,
  input  logic [PHASE_W-1:0]              status_phase,
  input  logic [PHASE_W-1:0]              status_increment,
  input  logic [15:0]                     window_error_count,
  input  logic [15:0]                     overrun_count,
  input  logic [15:0]                     instant_count,

  output logic                            status_valid,
  output logic [3:0]                      status_response_group,
  output logic [15:0]                     status_response_address,
  output logic [127:0]                    status_response_data,
  input  logic                            status_ready
);

  // Address decode
  logic is_group_enable;
  logic is_kernel_select;
  logic is_seed;
  logic is_bandwidth;
  logic is_coefficient;
  logic readable;
  logic writable;

  // Requests
  logic write_take;
  logic read_take;
  logic read_stage;

  // Counters kept here
  logic [15:0] reserved_count;
  logic [15:0] address_error_count;
  logic [15:0] dropped_load_count;

  // Read value
  logic [PHASE_W-1:0] read_value;
  logic [PHASE_W-1:0] response_value;

  assign is_group_enable = cfg_address == ADDR_GROUP_ENABLE;
  assign is_kernel_select = cfg_address == ADDR_KERNEL_SELECT;
  assign is_seed = cfg_address == ADDR_RATIO_SEED;
  assign is_bandwidth = cfg_address == ADDR_LOOP_BANDWIDTH;
  assign is_coefficient = cfg_address[15:8] == ADDR_COEF_PAGE;

  assign readable = cfg_address <= ADDR_WINDOW_ERROR_COUNT || (cfg_address >= ADDR_RATIO_SEED && cfg_address <= ADDR_PHASE);
  assign writable = is_group_enable || is_kernel_select || is_seed || is_bandwidth || is_coefficient;

  // Handshake
  assign cfg_ready = cfg_write || (!read_stage && !status_valid);
  assign write_take = cfg_valid && cfg_write && cfg_ready;
  assign read_take = cfg_valid && !cfg_write && cfg_ready;

  // Registers that change only on a request or a counted event share one gate
  logic control_clk;

  asrc_clock_gate u_control_gate (
    .clk(clk),
    .enable(reset || write_take || read_take || read_stage || reserved_event),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  // Configuration registers
  always_ff @(posedge control_clk) begin
    if (reset) begin
      group_enable <= '0;
    end else if (write_take && is_group_enable) begin
      group_enable <= cfg_data[GROUPS-1:0];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_registers
    logic group_write;
    logic group_clk;

    assign seed_written[g] = write_take && is_seed && cfg_group == 4'(g);
    assign group_write = write_take && (is_seed || is_bandwidth) && cfg_group == 4'(g);

    asrc_clock_gate u_group_gate (
      .clk(clk),
      .enable(reset || group_write),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (reset) begin
        ratio_seed[g] <= SEED_RESET;
        loop_bandwidth[g] <= BANDWIDTH_RESET;
      end else begin
        if (seed_written[g]) begin
          ratio_seed[g] <= cfg_data[PHASE_W-1:0];
        end
        if (write_take && is_bandwidth && cfg_group == 4'(g)) begin
          loop_bandwidth[g] <= cfg_data[7:0];
        end
      end
    end
  end

  // Kernel select
  // While the sequencer is idle no tap can read the old kernel, so the switch takes effect at once.
  always_ff @(posedge clk) begin
    if (reset) begin
      kernel_requested <= 1'b0;
      kernel_active <= 1'b0;
    end else begin
      if (write_take && is_kernel_select) begin
        kernel_requested <= cfg_data[0];
      end
      if (write_take && is_kernel_select && sequencer_idle) begin
        kernel_active <= cfg_data[0];
      end else if (group0_issue) begin
        kernel_active <= kernel_requested;
      end
    end
  end

  assign kernel_pending = kernel_requested != kernel_active;

  // Coefficient loads
  assign coef_load_valid = write_take && is_coefficient && !kernel_pending;
  assign coef_load_address = cfg_address[7:0];
  assign coef_load_data = cfg_data;

  // Counters
  always_ff @(posedge control_clk) begin
    if (reset) begin
      reserved_count <= 16'd0;
      address_error_count <= 16'd0;
      dropped_load_count <= 16'd0;
    end else begin
      if (reserved_event) begin
        reserved_count <= reserved_count + 16'd1;
      end
      if ((write_take && !writable) || (read_take && !readable)) begin
        address_error_count <= address_error_count + 16'd1;
      end
      if (write_take && is_coefficient && kernel_pending) begin
        dropped_load_count <= dropped_load_count + 16'd1;
      end
    end
  end

  // Read response
  // The tracker registers its lookup of status_group, so its values join a cycle later
  assign status_group = cfg_group;

  always_comb begin
    case (status_response_address)
      ADDR_ID: read_value = PHASE_W'(SLICE_ID);
      ADDR_GROUP_ENABLE: read_value = PHASE_W'(group_enable);
      ADDR_KERNEL_SELECT: read_value = PHASE_W'({kernel_pending, kernel_active, kernel_requested});
      ADDR_OVERRUN_COUNT: read_value = PHASE_W'(overrun_count);
      ADDR_RESERVED_COUNT: read_value = PHASE_W'(reserved_count);
      ADDR_ADDRESS_ERROR_COUNT: read_value = PHASE_W'(address_error_count);
      ADDR_DROPPED_LOAD_COUNT: read_value = PHASE_W'(dropped_load_count);
      ADDR_LOCK_STATE: read_value = PHASE_W'(lock_state);
      ADDR_INSTANT_COUNT: read_value = PHASE_W'(instant_count);
      ADDR_WINDOW_ERROR_COUNT: read_value = PHASE_W'(window_error_count);
      ADDR_RATIO_SEED: read_value = ratio_seed[status_response_group];
      ADDR_LOOP_BANDWIDTH: read_value = PHASE_W'(loop_bandwidth[status_response_group]);
      ADDR_PHASE_INCREMENT: read_value = status_increment;
      ADDR_PHASE: read_value = status_phase;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_stage <= 1'b0;
      status_valid <= 1'b0;
    end else begin
      read_stage <= read_take;
      if (read_stage) begin
        status_valid <= 1'b1;
      end else if (status_ready) begin
        status_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      status_response_group <= 4'd0;
      status_response_address <= 16'd0;
      response_value <= '0;
    end else begin
      if (read_take) begin
        status_response_group <= cfg_group;
        status_response_address <= cfg_address;
      end
      if (read_stage) begin
        response_value <= read_value;
      end
    end
  end

  assign status_response_data = 128'(response_value);

endmodule
