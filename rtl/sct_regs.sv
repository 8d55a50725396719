// Register file

module sct_regs
  import sct_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // access from the register port
  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // programmed values
  output logic [STREAMS-1:0]     stream_enable,
  output logic                   loop_enable,
  output logic                   replay_enable,
  output logic [LENGTH_BITS-1:0] symbol_length,
  output logic [LENGTH_BITS-1:0] middle,
  output logic [31:0]            threshold,
  output logic [4:0]             kp,
  output logic [4:0]             ki,
  output logic [31:0]            ratio_init,
  output logic [31:0]            den_floor,
  output logic [31:0]            shift_limit,

  // status from the units
  input  logic                   overrun,
  input  logic                   replay_running,
  input  logic                   live_running,
  input  logic [RATIO_BITS-1:0]  ratio,
  input  logic [RATIO_BITS-1:0]  ratio_int,
  input  logic [31:0]            error_sum,
  input  logic [31:0]            update_index,

  // counted events
  input  logic                   update_done,
  input  logic                   update_skipped,
  input  logic                   replay_started,
  input  logic                   replay_dropped,
  input  logic                   replay_overtaken,
  input  logic [STREAMS-1:0]     decision_dropped
);

  localparam logic [15:0] COUNT_MAX = 16'hFFFF;

  logic        write_enable;
  logic        config_clk;
  logic        clear_counters;
  logic        read_clear;
  logic        counter_read;
  logic        clear_update;
  logic        clear_replay;
  logic        clear_event;
  logic        clear_overrun;
  logic        overrun_sticky;
  logic [15:0] update_count;
  logic [15:0] skip_count;
  logic [15:0] replay_count;
  logic [15:0] replay_drop_count;
  logic [15:0] overtaken_count;
  logic [15:0] decision_drop_count;
  logic [16:0] decision_drop_sum;

  // Gate the programmed values
  assign write_enable = reg_access && reg_write;

  sct_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_enable || rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // Write programmed values
  always_ff @(posedge config_clk) begin
    if (rst) begin
      stream_enable <= CONTROL_RESET[1:0];
      loop_enable <= CONTROL_RESET[2];
      replay_enable <= CONTROL_RESET[3];
      read_clear <= 1'b0;
      symbol_length <= SYMBOL_LENGTH_RESET;
      middle <= MIDDLE_RESET;
      threshold <= THRESHOLD_RESET;
      kp <= KP_RESET;
      ki <= KI_RESET;
      ratio_init <= RATIO_INIT_RESET;
      den_floor <= DEN_FLOOR_RESET;
      shift_limit <= SHIFT_LIMIT_RESET;
    end else begin
      case (reg_addr)
        REG_CONTROL: begin
          stream_enable <= reg_wdata[1:0];
          loop_enable <= reg_wdata[2];
          replay_enable <= reg_wdata[3];
          read_clear <= reg_wdata[4];
        end
        REG_SYMBOL_LENGTH: symbol_length <= reg_wdata[LENGTH_BITS-1:0];
        REG_MIDDLE: middle <= reg_wdata[LENGTH_BITS-1:0];
        REG_THRESHOLD: threshold <= reg_wdata;
        REG_GAINS: begin
          kp <= reg_wdata[4:0];
          ki <= reg_wdata[12:8];
        end
        REG_RATIO_INIT: ratio_init <= reg_wdata;
        REG_DEN_FLOOR: den_floor <= reg_wdata;
        REG_SHIFT_LIMIT: shift_limit <= reg_wdata;
        default: ;
      endcase
    end
  end

  // Decode the clear strobes
  assign clear_counters = write_enable && reg_addr == REG_CLEAR && reg_wdata[0];
  assign clear_overrun = write_enable && reg_addr == REG_STATUS && reg_wdata[0];

  // Decode the read-to-clear strobes
  assign counter_read = reg_access && !reg_write && read_clear;
  assign clear_update = clear_counters || (counter_read && reg_addr == REG_UPDATE_COUNT);
  assign clear_replay = clear_counters || (counter_read && reg_addr == REG_REPLAY_COUNT);
  assign clear_event = clear_counters || (counter_read && reg_addr == REG_EVENT_COUNT);

  // Hold the overrun flag
  // A new overrun wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_sticky <= 1'b0;
    end else if (overrun) begin
      overrun_sticky <= 1'b1;
    end else if (clear_overrun) begin
      overrun_sticky <= 1'b0;
    end
  end

  // Count events, saturating
  // A cleared counter keeps the events of the clear's cycle, so a read-to-clear loses none.
  always_ff @(posedge clk) begin
    if (rst) begin
      update_count <= '0;
      skip_count <= '0;
    end else if (clear_update) begin
      update_count <= 16'(update_done);
      skip_count <= 16'(update_skipped);
    end else begin
      if (update_done && update_count != COUNT_MAX) begin
        update_count <= update_count + 16'd1;
      end
      if (update_skipped && skip_count != COUNT_MAX) begin
        skip_count <= skip_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_count <= '0;
      replay_drop_count <= '0;
    end else if (clear_replay) begin
      replay_count <= 16'(replay_started);
      replay_drop_count <= 16'(replay_dropped);
    end else begin
      if (replay_started && replay_count != COUNT_MAX) begin
        replay_count <= replay_count + 16'd1;
      end
      if (replay_dropped && replay_drop_count != COUNT_MAX) begin
        replay_drop_count <= replay_drop_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overtaken_count <= '0;
    end else if (clear_event) begin
      overtaken_count <= 16'(replay_overtaken);
    end else if (replay_overtaken && overtaken_count != COUNT_MAX) begin
      overtaken_count <= overtaken_count + 16'd1;
    end
  end

  // Count dropped decisions of both streams
  assign decision_drop_sum = {1'b0, decision_drop_count} + 17'(decision_dropped[0]) + 17'(decision_dropped[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_drop_count <= '0;
    end else if (clear_event) begin
      decision_drop_count <= 16'(decision_dropped[0]) + 16'(decision_dropped[1]);
    end else if (decision_drop_sum > 17'(COUNT_MAX)) begin
      decision_drop_count <= COUNT_MAX;
    end else begin
      decision_drop_count <= decision_drop_sum[15:0];
    end
  end

  // Select read data
  always_comb begin
    case (reg_addr)
      REG_ID: reg_rdata = ID_VALUE | {16'd0, REVISION, 8'd0};
      REG_CONTROL: reg_rdata = {27'd0, read_clear, replay_enable, loop_enable, stream_enable};
      REG_SYMBOL_LENGTH: reg_rdata = {{(32 - LENGTH_BITS){1'b0}}, symbol_length};
      REG_MIDDLE: reg_rdata = {{(32 - LENGTH_BITS){1'b0}}, middle};
      REG_THRESHOLD: reg_rdata = threshold;
      REG_GAINS: reg_rdata = {19'd0, ki, 3'd0, kp};
      REG_RATIO_INIT: reg_rdata = ratio_init;
      REG_DEN_FLOOR: reg_rdata = den_floor;
      REG_SHIFT_LIMIT: reg_rdata = shift_limit;
      REG_STATUS: reg_rdata = {29'd0, live_running, replay_running, overrun_sticky};
      REG_RATIO: reg_rdata = ratio;
      REG_RATIO_INT: reg_rdata = ratio_int;
      REG_ERROR_SUM: reg_rdata = error_sum;
      REG_UPDATE_INDEX: reg_rdata = update_index;
      REG_UPDATE_COUNT: reg_rdata = {skip_count, update_count};
      REG_REPLAY_COUNT: reg_rdata = {replay_drop_count, replay_count};
      REG_EVENT_COUNT: reg_rdata = {decision_drop_count, overtaken_count};
      default: reg_rdata = '0;
    endcase
  end

endmodule
