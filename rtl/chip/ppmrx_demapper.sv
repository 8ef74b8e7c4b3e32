// Symbol demapper

module ppmrx_demapper (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       dec_valid,
  input  logic [3:0][35:0] dec_slots,
  input  logic [3:0][2:0]  dec_k,
  input  logic [3:0]       dec_erased,
  input  logic [3:0][1:0]  dec_seq,
  input  logic [3:0]       lane_enable,
  output logic [3:0]       dec_ready,
  output logic             record_valid,
  output logic [31:0]      record
);

  // A lane shows its next decision three cycles after the ready pulse, and
  // both the pulse and the decision pass a register here, so a lane is held
  // off for four cycles after it was served.
  localparam logic [2:0] HOLD_CYCLES = 3'd4;

  logic [3:0]       lane_valid;
  logic [3:0][35:0] lane_slots;
  logic [3:0][2:0]  lane_k;
  logic [3:0]       lane_erased;
  logic [3:0][1:0]  lane_seq;
  logic [3:0][2:0]  hold;
  logic [3:0]       eligible;
  logic [1:0]       last_lane;
  logic             grant_any;
  logic [1:0]       grant_lane;
  logic [1:0]       candidate;
  logic             take;

  logic             job_valid;
  logic [1:0]       job_lane;
  logic [5:0][5:0]  job_slots;
  logic [2:0]       job_k;
  logic             job_erased;
  logic [1:0]       job_seq;
  logic [5:0][2:0]  job_rank;

  logic             look_valid;
  logic [2:0]       look_entry;
  logic [5:0][5:0]  look_slots;
  logic [5:0][2:0]  look_rank;
  logic [2:0]       look_k;
  logic             look_erased;
  logic [1:0]       look_lane;
  logic [1:0]       look_seq;
  logic             look_last;
  logic             look_load;
  logic [5:0]       look_slot;
  logic [2:0]       look_slot_rank;
  logic [26:0]      rom_value;

  logic             term_valid;
  logic             term_first;
  logic             term_last;
  logic [26:0]      term;
  logic [1:0]       term_lane;
  logic             term_erased;
  logic [1:0]       term_seq;
  logic [26:0]      sum;
  logic [26:0]      sum_next;

  // register the lane decisions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_slots <= '0;
      lane_k <= '0;
      lane_erased <= '0;
      lane_seq <= '0;
    end else begin
      lane_valid <= dec_valid;
      lane_slots <= dec_slots;
      lane_k <= dec_k;
      lane_erased <= dec_erased;
      lane_seq <= dec_seq;
    end
  end

  // pick lanes round robin after the last served
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      eligible[i] = lane_valid[i] && (hold[i] == 3'd0);
    end
    grant_any = 1'b0;
    grant_lane = last_lane;
    candidate = last_lane;
    for (int offset = 0; offset < 4; offset++) begin
      candidate = candidate + 2'd1;
      if (!grant_any && eligible[candidate]) begin
        grant_any = 1'b1;
        grant_lane = candidate;
      end
    end
  end

  assign look_last = look_valid && ((look_entry == look_k - 3'd1) || (look_entry == 3'd5));
  assign look_load = job_valid && (!look_valid || look_last);
  assign take = grant_any && (!job_valid || look_load);

  // acknowledge the lane and hold it off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= 2'd3;
      hold <= '0;
      dec_ready <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        dec_ready[i] <= take && (grant_lane == 2'(i));
        if (take && (grant_lane == 2'(i))) begin
          hold[i] <= HOLD_CYCLES;
        end else if (hold[i] != 3'd0) begin
          hold[i] <= hold[i] - 3'd1;
        end
      end
      if (take) begin
        last_lane <= grant_lane;
      end
    end
  end

  // take the decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_lane <= '0;
      job_slots <= '0;
      job_k <= '0;
      job_erased <= 1'b0;
      job_seq <= '0;
    end else begin
      if (take) begin
        job_valid <= 1'b1;
        job_lane <= grant_lane;
        job_slots <= lane_slots[grant_lane];
        job_k <= lane_k[grant_lane];
        job_erased <= lane_erased[grant_lane];
        job_seq <= lane_seq[grant_lane];
      end else if (look_load) begin
        job_valid <= 1'b0;
      end
    end
  end

  // rank each chosen slot among the chosen slots
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      job_rank[j] = 3'd0;
      for (int i = 0; i < 6; i++) begin
        if ((i != j) && (3'(i) < job_k) && (job_slots[i] < job_slots[j])) begin
          job_rank[j] = job_rank[j] + 3'd1;
        end
      end
    end
  end

  // look up one term a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
      look_entry <= '0;
      look_slots <= '0;
      look_rank <= '0;
      look_k <= '0;
      look_erased <= 1'b0;
      look_lane <= '0;
      look_seq <= '0;
    end else begin
      if (look_load) begin
        look_valid <= 1'b1;
        look_entry <= 3'd0;
        look_slots <= job_slots;
        look_rank <= job_rank;
        look_k <= job_k;
        look_erased <= job_erased;
        look_lane <= job_lane;
        look_seq <= job_seq;
      end else if (look_last) begin
        look_valid <= 1'b0;
      end else if (look_valid) begin
        look_entry <= look_entry + 3'd1;
      end
    end
  end

  always_comb begin
    look_slot = '0;
    look_slot_rank = '0;
    for (int i = 0; i < 6; i++) begin
      if (look_entry == 3'(i)) begin
        look_slot = look_slots[i];
        look_slot_rank = look_rank[i];
      end
    end
  end

  ppmrx_binomial_rom u_binomial_rom (
    .rank(look_slot_rank),
    .n(look_slot),
    .value(rom_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last <= 1'b0;
      term <= '0;
      term_lane <= '0;
      term_erased <= 1'b0;
      term_seq <= '0;
    end else begin
      term_valid <= look_valid;
      term_first <= look_entry == 3'd0;
      term_last <= look_last;
      term <= look_erased ? 27'd0 : rom_value;
      term_lane <= look_lane;
      term_erased <= look_erased;
      term_seq <= look_seq;
    end
  end

  // sum the terms and form the record
  assign sum_next = (term_first ? 27'd0 : sum) + term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      record_valid <= 1'b0;
      record <= '0;
    end else begin
      if (term_valid) begin
        sum <= sum_next;
      end
      // a lane whose enable is clear gets no record for its decision
      record_valid <= term_valid && term_last && lane_enable[term_lane];
      if (term_valid && term_last) begin
        record <= {term_lane, term_erased, term_seq, sum_next};
      end
    end
  end

endmodule
