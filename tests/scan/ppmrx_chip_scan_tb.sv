// Chip scan shift simulation

module ppmrx_chip_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF = 20.0ns;
  localparam int CHAINS = 4;

  int         length [CHAINS];
  int         mismatches [CHAINS];
  int         unknowns [CHAINS];
  int         longest = 0;
  int         failed = 0;
  logic       core_clk = 1'b0;
  logic       out_clk = 1'b0;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       rst_n = 1'b1;
  logic       out_ready = 1'b1;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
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

  always #(HALF) core_clk = ~core_clk;

  // Compare one bit that left a chain
  task automatic check_bit(int chain, int t);
    logic expected;
    expected = scan_pattern_pkg::pattern_bit(t - length[chain]);
    if ($isunknown(scan_out[chain])) begin
      unknowns[chain]++;
    end
    if (scan_out[chain] !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= scan_pattern_pkg::REPORT_LIMIT) begin
        $error("scan: chain %0d, bit %0d left after %0d shifts as %b, expected %b", chain, t - length[chain], t,
               scan_out[chain], expected);
      end
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $fatal(1, "scan: give each chain length as +lengthN=L");
      end
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      longest = length[chain] > longest ? length[chain] : longest;
      $display("scan: chain %0d, %0d flops", chain, length[chain]);
    end
    $display("scan: shifting %0d bits through each chain, rst_n high", scan_pattern_pkg::PATTERN_BITS);

    // Sample and drive at the falling edge, half a period from each shift
    for (int t = 0; t < longest + scan_pattern_pkg::PATTERN_BITS; t++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t >= length[chain] && t < length[chain] + scan_pattern_pkg::PATTERN_BITS) begin
          check_bit(chain, t);
        end
        scan_in[chain] = scan_pattern_pkg::pattern_bit(t);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d bits checked, %0d mismatches, %0d unknown", chain, length[chain],
               scan_pattern_pkg::PATTERN_BITS, mismatches[chain], unknowns[chain]);
      failed += mismatches[chain] != 0;
    end
    if (failed != 0) begin
      $error("scan: FAIL");
    end else begin
      $display("scan: PASS");
    end
    $finish;
  end

endmodule
