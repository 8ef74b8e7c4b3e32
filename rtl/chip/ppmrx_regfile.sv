// Register file

module ppmrx_regfile
  import ppmrx_pkg::*;
#(
  parameter int FIFO_DEPTH = 256
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request_toggle,
  input  logic             request_write,
  input  logic [14:0]      request_addr,
  input  logic [31:0]      request_wdata,
  output logic             ack_toggle,
  output logic [2:0]       response_status,
  output logic [31:0]      response_data,
  output logic             core_soft_reset,
  output logic             output_soft_reset,
  output logic [2:0]       cfg_k,
  output logic [3:0]       cfg_kp,
  output logic [3:0]       cfg_ki,
  output logic [3:0]       cfg_freeze,
  output logic [3:0]       lane_enable,
  output logic [3:0]       cfg_slip_req,
  output logic [5:0]       cfg_slip,
  output logic [3:0]       diag_req,
  output logic [8:0]       diag_addr,
  input  logic [3:0]       diag_ack,
  input  logic [3:0][31:0] diag_data,
  input  logic [3:0]       stat_window_done,
  input  logic [3:0]       stat_nco_load,
  input  logic [3:0]       stat_dec_lost,
  input  logic [3:0]       stat_slip_done,
  input  logic [3:0]       stat_slip_pending,
  input  logic [3:0]       stat_frozen,
  input  logic [3:0][15:0] stat_freeze_symbol,
  input  logic [3:0][15:0] stat_symbol,
  input  logic [3:0][23:0] stat_freq,
  input  logic             fifo_overflow,
  input  logic [$clog2(FIFO_DEPTH):0] fifo_level,
  output logic [15:0]      fe_config,
  output logic             fe_config_start,
  input  logic             fe_config_busy,
  input  logic             fe_config_reset_done,
  input  logic             fe_lock,
  output logic             spi_irq,
  output logic [1:0]       status
);

  // name the product by its FIFO depth
  localparam logic [31:0] DEVICE_ID = (FIFO_DEPTH == 1024) ? 32'h50504D32 : CHIP_ID;
  localparam logic [15:0] DEVICE_REVISION = (FIFO_DEPTH == 1024) ? 16'h0300 : REVISION;

  localparam logic [14:0] ADDR_ID = 15'h0000;
  localparam logic [14:0] ADDR_CONTROL = 15'h0001;
  localparam logic [14:0] ADDR_SYMBOL_K = 15'h0002;
  localparam logic [14:0] ADDR_LOOP_GAIN = 15'h0003;
  localparam logic [14:0] ADDR_FREEZE = 15'h0004;
  localparam logic [14:0] ADDR_STATUS = 15'h0005;
  localparam logic [14:0] ADDR_EVENTS = 15'h0006;
  localparam logic [14:0] ADDR_IRQ_ENABLE = 15'h0007;
  localparam logic [14:0] ADDR_FE_CONFIG = 15'h0008;
  localparam logic [14:0] ADDR_FIFO_LEVEL = 15'h0009;
  localparam logic [14:0] ADDR_LANE_ENABLE = 15'h000A;
  localparam logic [14:0] ADDR_REVISION = 15'h000B;

  localparam logic [3:0] LANE_STATUS = 4'h0;
  localparam logic [3:0] LANE_SYMBOL = 4'h1;
  localparam logic [3:0] LANE_FREEZE_SYM = 4'h2;
  localparam logic [3:0] LANE_FREQ = 4'h3;
  localparam logic [3:0] LANE_SLIP = 4'h4;

  localparam logic [2:0] STATUS_DONE = 3'b001;
  localparam logic [2:0] STATUS_BUSY = 3'b010;
  localparam logic [2:0] STATUS_REFUSED = 3'b100;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    WINDOW_WAIT
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        request_ref;
  logic [1:0]  warmup;
  logic        primed;
  logic        new_request;
  logic        access_write;
  logic [14:0] access_addr;
  logic [31:0] access_wdata;
  logic [1:0]  window_lane;

  logic [5:0]  events;
  logic [5:0]  irq_enable;
  logic [5:0]  events_clear;
  logic        lock_sync;
  logic        lock_prev;
  logic        lock_lost;
  logic        ready;
  logic        config_busy;
  logic [3:0]  slip_sent;
  logic [3:0]  slip_pending;

  logic [3:0]  window_done_q;
  logic [3:0]  nco_load_q;
  logic [3:0]  dec_lost_q;
  logic [3:0]  slip_done_q;
  logic [3:0]  slip_pending_q;
  logic [3:0]  frozen_q;

  logic [3:0][1:0]      loop_open;
  logic [3:0]           loop_first;
  logic [3:0][1:0][5:0] loop_count;
  logic [3:0][5:0]      loop_latency;

  logic        is_chip_register;
  logic        is_lane_register;
  logic        is_window;
  logic [2:0]  lane_block;
  logic [1:0]  lane;
  logic [3:0]  lane_offset;
  logic        is_slip_write;
  logic [2:0]  outcome;
  logic        accepted_write;
  logic [31:0] read_value;
  logic [15:0] revision;

  // The release number comes from one tie cell a bit, so that a change of
  // the metal layers alone can alter it.
  ppmrx_revision #(.VALUE(DEVICE_REVISION)) u_revision (
    .value(revision)
  );

  // synchronize the request toggle
  ppmrx_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_toggle),
    .q(request_seen)
  );

  // synchronize the lock flag
  ppmrx_sync u_lock_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(fe_lock),
    .q(lock_sync)
  );

  // remember the synchronized lock flag for its falling edge, in a register
  // of its own so that the synchronizer's first stage gains no load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_prev <= 1'b0;
    end else begin
      lock_prev <= lock_sync;
    end
  end

  assign lock_lost = lock_prev && !lock_sync;

  // The first three cycles after reset only follow the request toggle, so a
  // toggle that crossed while the core was in reset is answered busy and
  // never carried out.
  assign primed = warmup == 2'd3;
  assign new_request = primed && (state == IDLE) && (request_seen != request_ref);

  // register the lane strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_done_q <= '0;
      nco_load_q <= '0;
      dec_lost_q <= '0;
      slip_done_q <= '0;
      slip_pending_q <= '0;
      frozen_q <= '0;
    end else begin
      window_done_q <= stat_window_done;
      nco_load_q <= stat_nco_load;
      // a lane whose enable is clear raises no lost-decision event
      dec_lost_q <= stat_dec_lost & lane_enable;
      slip_done_q <= stat_slip_done;
      slip_pending_q <= stat_slip_pending;
      frozen_q <= stat_frozen;
    end
  end

  // decode the access
  assign config_busy = fe_config_busy || fe_config_start;
  assign slip_pending = slip_pending_q | slip_sent;
  assign is_chip_register = access_addr <= ADDR_REVISION;
  assign lane_block = access_addr[6:4];
  assign lane_offset = access_addr[3:0];
  assign lane = lane_block[1:0] - 2'd1;
  assign is_lane_register = (access_addr[14:7] == 8'h00) && (lane_block >= 3'd1) && (lane_block <= 3'd4) && (lane_offset <= LANE_SLIP);
  assign is_window = access_addr[14:11] == 4'b0010;
  assign is_slip_write = access_write && is_lane_register && (lane_offset == LANE_SLIP);

  // pick the outcome, first match wins
  always_comb begin
    if (!fe_config_reset_done) begin
      outcome = STATUS_BUSY;
    end else if (access_write && (access_addr == ADDR_SYMBOL_K) && !core_soft_reset) begin
      outcome = STATUS_BUSY;
    end else if (access_write && (access_addr == ADDR_SYMBOL_K) && ((access_wdata == 32'd0) || (access_wdata > 32'(K_MAX)))) begin
      outcome = STATUS_REFUSED;
    end else if (access_write && (access_addr == ADDR_FE_CONFIG) && config_busy) begin
      outcome = STATUS_BUSY;
    end else if ((is_lane_register || is_window) && core_soft_reset) begin
      outcome = STATUS_BUSY;
    end else if (is_slip_write && slip_pending[lane]) begin
      outcome = STATUS_BUSY;
    end else if (is_slip_write && ((access_wdata == 32'd0) || (access_wdata > 32'd63))) begin
      outcome = STATUS_REFUSED;
    end else if (!is_chip_register && !is_lane_register && !is_window) begin
      outcome = STATUS_REFUSED;
    end else begin
      outcome = STATUS_DONE;
    end
  end

  assign accepted_write = (state == EXECUTE) && access_write && (outcome == STATUS_DONE);

  // select read data
  always_comb begin
    read_value = '0;
    if (is_lane_register) begin
      case (lane_offset)
        LANE_STATUS: read_value = {18'd0, loop_latency[lane], 6'd0, slip_pending[lane], frozen_q[lane]};
        LANE_SYMBOL: read_value = {16'd0, stat_symbol[lane]};
        LANE_FREEZE_SYM: read_value = {16'd0, stat_freeze_symbol[lane]};
        LANE_FREQ: read_value = {8'd0, stat_freq[lane]};
        default: read_value = '0;
      endcase
    end else begin
      case (access_addr)
        ADDR_ID: read_value = DEVICE_ID;
        ADDR_CONTROL: read_value = {30'd0, output_soft_reset, core_soft_reset};
        ADDR_SYMBOL_K: read_value = {29'd0, cfg_k};
        ADDR_LOOP_GAIN: read_value = {20'd0, cfg_ki, 4'd0, cfg_kp};
        ADDR_FREEZE: read_value = {28'd0, cfg_freeze};
        ADDR_STATUS: read_value = {24'd0, frozen_q, output_soft_reset, core_soft_reset, config_busy, lock_sync};
        ADDR_EVENTS: read_value = {26'd0, events};
        ADDR_IRQ_ENABLE: read_value = {26'd0, irq_enable};
        ADDR_FE_CONFIG: read_value = {16'd0, fe_config};
        ADDR_FIFO_LEVEL: read_value = 32'(fifo_level);
        ADDR_LANE_ENABLE: read_value = {28'd0, lane_enable};
        ADDR_REVISION: read_value = {16'd0, revision};
        default: read_value = '0;
      endcase
    end
  end

  // run one access at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      warmup <= 2'd0;
      request_ref <= 1'b0;
      ack_toggle <= 1'b0;
      response_status <= STATUS_BUSY;
      response_data <= '0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      window_lane <= 2'd0;
      diag_req <= '0;
      diag_addr <= '0;
    end else begin
      diag_req <= '0;
      if (!primed) begin
        warmup <= warmup + 2'd1;
        request_ref <= request_seen;
        ack_toggle <= request_seen;
      end
      case (state)
        IDLE: begin
          if (new_request) begin
            request_ref <= request_seen;
            access_write <= request_write;
            access_addr <= request_addr;
            access_wdata <= request_wdata;
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (is_window && !access_write && (outcome == STATUS_DONE)) begin
            diag_req[access_addr[10:9]] <= 1'b1;
            diag_addr <= access_addr[8:0];
            window_lane <= access_addr[10:9];
            state <= WINDOW_WAIT;
          end else begin
            response_status <= outcome;
            response_data <= (!access_write && (outcome == STATUS_DONE)) ? read_value : 32'd0;
            ack_toggle <= request_ref;
            state <= IDLE;
          end
        end
        // Take the lane's acknowledge without a register, because a window
        // read must fit the SPI turnaround of eight bit periods.
        WINDOW_WAIT: begin
          if (diag_ack[window_lane]) begin
            response_status <= STATUS_DONE;
            response_data <= diag_data[window_lane];
            ack_toggle <= request_ref;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // update the settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_soft_reset <= 1'b0;
      output_soft_reset <= 1'b0;
      cfg_k <= 3'(K_RESET);
      cfg_kp <= 4'(KP_RESET);
      cfg_ki <= 4'(KI_RESET);
      cfg_freeze <= '0;
      lane_enable <= LANE_ENABLE_RESET;
      irq_enable <= 6'h1F;
      fe_config <= FE_CONFIG_RESET;
      fe_config_start <= 1'b0;
      cfg_slip <= '0;
      cfg_slip_req <= '0;
    end else begin
      fe_config_start <= 1'b0;
      cfg_slip_req <= '0;
      if (accepted_write) begin
        case (access_addr)
          ADDR_CONTROL: begin
            core_soft_reset <= access_wdata[0];
            output_soft_reset <= access_wdata[1];
          end
          ADDR_SYMBOL_K: cfg_k <= access_wdata[2:0];
          ADDR_LOOP_GAIN: begin
            cfg_kp <= access_wdata[3:0];
            cfg_ki <= access_wdata[11:8];
          end
          ADDR_FREEZE: cfg_freeze <= access_wdata[3:0];
          ADDR_LANE_ENABLE: lane_enable <= access_wdata[3:0];
          ADDR_IRQ_ENABLE: irq_enable <= access_wdata[5:0];
          ADDR_FE_CONFIG: begin
            fe_config <= access_wdata[15:0];
            fe_config_start <= 1'b1;
          end
          default: begin
          end
        endcase
        if (is_slip_write) begin
          cfg_slip <= access_wdata[5:0];
          cfg_slip_req[lane] <= 1'b1;
        end
      end
    end
  end

  // Hold a slip as pending from the write until the lane shows it, to cover
  // the cycles in which the request is still on its way to the lane.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_sent <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (accepted_write && is_slip_write && (lane == 2'(i))) begin
          slip_sent[i] <= 1'b1;
        end else if (slip_pending_q[i] || slip_done_q[i] || core_soft_reset) begin
          slip_sent[i] <= 1'b0;
        end
      end
    end
  end

  // collect sticky events, a new event beats its clear
  assign events_clear = (accepted_write && (access_addr == ADDR_EVENTS)) ? access_wdata[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
      spi_irq <= 1'b0;
    end else begin
      events <= (events & ~events_clear) | {lock_lost, fifo_overflow, dec_lost_q};
      spi_irq <= |(events & irq_enable);
    end
  end

  // measure window done to NCO load
  // Symbols can be shorter than the loop, so a second window done can come before the first one's
  // NCO load. Each lane keeps two measurements, and an NCO load ends the older one. A core soft
  // reset holds the lanes in reset and drops every open measurement.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_open <= '0;
      loop_first <= '0;
      loop_count <= '0;
      loop_latency <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        logic first;
        logic closing;
        logic other_open;
        logic slot;

        first = loop_first[i];
        closing = nco_load_q[i] && loop_open[i][first];
        other_open = loop_open[i][!first];

        if (core_soft_reset) begin
          loop_open[i] <= '0;
          loop_first[i] <= 1'b0;
        end else begin
          for (int s = 0; s < 2; s++) begin
            if (loop_open[i][s] && loop_count[i][s] != 6'd63) begin
              loop_count[i][s] <= loop_count[i][s] + 6'd1;
            end
          end
          if (closing) begin
            loop_latency[i] <= (loop_count[i][first] == 6'd63) ? 6'd63 : loop_count[i][first] + 6'd1;
            loop_open[i][first] <= 1'b0;
            loop_first[i] <= !first;
          end
          if (window_done_q[i] && !(loop_open[i][first] && other_open && !closing)) begin
            if (closing) begin
              slot = other_open ? first : !first;
            end else begin
              slot = loop_open[i][first] ? !first : first;
            end
            loop_open[i][slot] <= 1'b1;
            loop_count[i][slot] <= 6'd0;
          end
        end
      end
    end
  end

  // drive the ready pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= fe_config_reset_done && !core_soft_reset;
    end
  end

  assign status = {ready, lock_sync};

endmodule
