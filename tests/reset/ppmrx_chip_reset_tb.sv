// Chip reset simulation

module ppmrx_chip_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_HALF = 3.75ns;
  localparam realtime OUT_HALF = 5.0ns;
  localparam realtime OUT_PHASE = 1.3ns;
  localparam realtime SPI_HALF = 20.0ns;
  localparam realtime SAMPLE_STEP = 0.5ns;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 5;
  localparam realtime RUN_AFTER_RESET = 2.0us;
  localparam realtime RUN_AFTER_FRAME = 0.5us;
  localparam string NAMES = "out_valid, out_last, out_clk_fwd, spi_miso, spi_irq, status[1:0], scan_out[3:0]";

  logic       core_clk = 1'b0;
  logic       out_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       out_ready = 1'b1;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [15:0] det;
  wire [7:0]  out_data;
  wire        out_valid;
  wire        out_last;
  wire        out_clk_fwd;
  wire        spi_miso;
  wire        spi_irq;
  wire [1:0]  status;
  wire [3:0]  scan_out;

  assign det = '0;

  ppmrx_chip dut (
    .det(det),
    .core_clk(core_clk),
    .out_clk(out_clk),
    .rst_n(rst_n),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_clk_fwd(out_clk_fwd),
    .out_ready(out_ready),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .spi_irq(spi_irq),
    .status(status),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run the clocks
  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(OUT_PHASE);
    forever #(OUT_HALF) out_clk = ~out_clk;
  end

  // Sample the control pads
  logic [10:0] control;

  assign control = {out_valid, out_last, out_clk_fwd, spi_miso, spi_irq, status, scan_out};

  initial begin
    #(0.1ns);
    forever begin
      if (reset_check_pkg::checking) begin
        reset_check_pkg::sample("pads", NAMES, 64'(control), 11);
      end
      #(SAMPLE_STEP);
    end
  end

  // Read one register over SPI in mode 0
  task automatic spi_read(input logic [14:0] address);
    logic [63:0] frame;
    frame = {1'b1, address, 48'h0};
    spi_cs_n = 1'b0;
    #(SPI_HALF);
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      spi_mosi = frame[bit_index];
      #(SPI_HALF);
      spi_sck = 1'b1;
      #(SPI_HALF);
      spi_sck = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  initial begin
    $display("reset: rst_n asserted at 0 ns, clocks running, design state unknown");
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    reset_check_pkg::checking = 1'b1;
    $display("reset: checking control outputs from %0.1f ns, in reset", $realtime);

    // Release between clock edges
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge core_clk);
    #(1.1ns);
    rst_n = 1'b1;
    $display("reset: rst_n released at %0.1f ns", $realtime);

    #(RUN_AFTER_RESET);
    $display("reset: SPI read of ID from %0.1f ns", $realtime);
    spi_read(15'h0000);
    #(RUN_AFTER_FRAME);

    $display("reset: %0d samples, %0d with an unknown control output", reset_check_pkg::samples,
             reset_check_pkg::unknowns);
    if (reset_check_pkg::unknowns != 0) begin
      $error("reset: FAIL");
    end else begin
      $display("reset: PASS");
    end
    $finish;
  end

endmodule
