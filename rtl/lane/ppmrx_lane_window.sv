// Count-window banks and diagnostic read

module ppmrx_lane_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write_valid,
  input  logic        write_bank,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_valid,
  input  logic        read_bank,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        diag_req,
  input  logic [8:0]  diag_addr,
  output logic        diag_ack,
  output logic [31:0] diag_data
);

  // Diagnostic request

  logic       diag_request_q;
  logic [8:0] diag_address_q;
  logic       diag_waiting;
  logic       diag_bank;
  logic [7:0] diag_address;
  logic       diag_issue;
  logic       diag_fetch;
  logic       diag_return;
  logic       diag_busy;

  // Register the request inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diag_request_q <= 1'b0;
      diag_address_q <= '0;
    end else begin
      diag_request_q <= diag_req;
      diag_address_q <= diag_addr;
    end
  end

  // Ignore a request until the acknowledge of the one before
  assign diag_busy = diag_waiting || diag_fetch || diag_return || diag_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diag_waiting <= 1'b0;
      diag_bank <= 1'b0;
      diag_address <= '0;
    end else if (diag_request_q && !diag_busy) begin
      diag_waiting <= 1'b1;
      diag_bank <= diag_address_q[8];
      diag_address <= diag_address_q[7:0];
    end else if (diag_issue) begin
      diag_waiting <= 1'b0;
    end
  end

  // Bank ports

  logic [1:0]  bank_write;
  logic [1:0]  bank_rank;
  logic [1:0]  bank_diag;
  logic [1:0]  bank_enable;
  logic [31:0] bank_rdata [2];
  logic [1:0]  bank_read_done;
  logic [31:0] bank_dout [2];
  logic [1:0]  dout_clk;

  // Give each bank to its write, else the ranker read, else the diagnostic read
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [7:0]  address;
    logic [31:0] dout;

    assign bank_write[bank] = write_valid && write_bank == 1'(bank);
    assign bank_rank[bank] = read_valid && read_bank == 1'(bank) && !bank_write[bank];
    assign bank_diag[bank] = diag_waiting && diag_bank == 1'(bank) && !bank_write[bank] && !bank_rank[bank];
    assign bank_enable[bank] = bank_write[bank] || bank_rank[bank] || bank_diag[bank];

    always_comb begin
      if (bank_write[bank]) begin
        address = write_address;
      end else if (bank_rank[bank]) begin
        address = read_address;
      end else begin
        address = diag_address;
      end
    end

    ppmrx_sram_1p u_sram (
      .clk(clk),
      .enable(bank_enable[bank]),
      .write(bank_write[bank]),
      .addr(address),
      .wdata(write_data),
      .rdata(bank_rdata[bank])
    );

    // Capture DOUT beside the pins in the cycle after each read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_read_done[bank] <= 1'b0;
      end else begin
        bank_read_done[bank] <= bank_enable[bank] && !bank_write[bank];
      end
    end

    ppmrx_clock_gate u_dout_gate (
      .clk(clk),
      .enable(bank_read_done[bank]),
      .test_enable(test_mode),
      .gated_clk(dout_clk[bank])
    );

    always_ff @(posedge dout_clk[bank] or negedge rst_n) begin
      if (!rst_n) begin
        dout <= '0;
      end else begin
        dout <= bank_rdata[bank];
      end
    end

    assign bank_dout[bank] = dout;
  end

  assign diag_issue = bank_diag[diag_bank];

  // Ranker data, two cycles after its read

  logic [1:0] read_bank_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_delay <= '0;
    end else begin
      read_bank_delay <= {read_bank_delay[0], read_bank};
    end
  end

  assign read_data = bank_dout[read_bank_delay[1]];

  // Diagnostic data, three cycles after its read

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diag_fetch <= 1'b0;
      diag_return <= 1'b0;
      diag_ack <= 1'b0;
      diag_data <= '0;
    end else begin
      diag_fetch <= diag_issue;
      diag_return <= diag_fetch;
      diag_ack <= diag_return;
      if (diag_return) begin
        diag_data <= bank_dout[diag_bank];
      end
    end
  end

endmodule
