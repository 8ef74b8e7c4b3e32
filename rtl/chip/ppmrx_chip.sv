// PPM receiver chip

// Select the deep-FIFO product with the define PPMRX_FIFO_DEPTH=1024, which every tool takes.
`ifndef PPMRX_FIFO_DEPTH
`define PPMRX_FIFO_DEPTH 256
`endif

module ppmrx_chip #(
  // records in the output FIFO, 256 or 1024
  parameter int FIFO_DEPTH = `PPMRX_FIFO_DEPTH
) (
  inout  wire [15:0] det,
  input  wire        core_clk,
  input  wire        out_clk,
  input  wire        rst_n,
  output wire [7:0]  out_data,
  output wire        out_valid,
  output wire        out_last,
  output wire        out_clk_fwd,
  input  wire        out_ready,
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        spi_irq,
  output wire [1:0]  status,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  wire [15:0] det_core;
  wire        core_clk_core;
  wire        out_clk_core;
  wire        rst_n_core;
  wire [7:0]  out_data_core;
  wire        out_valid_core;
  wire        out_last_core;
  wire        out_clk_fwd_core;
  wire        out_ready_core;
  wire        spi_sck_core;
  wire        spi_cs_n_core;
  wire        spi_mosi_core;
  wire        spi_miso_core;
  wire        spi_irq_core;
  wire [1:0]  status_core;
  wire        test_mode_core;
  wire        scan_en_core;
  wire [3:0]  scan_in_core;
  wire [3:0]  scan_out_core;

  wire        fe_clk;
  wire [15:0] fe_hit_flag;
  wire [47:0] fe_hit_fine;
  wire [15:0] fe_cfg_data;
  wire        fe_cfg_we;
  wire        fe_lock;

  // pass the detectors to the macro
  for (genvar i = 0; i < 16; i++) begin : g_pad_det
    ppmrx_pad_analog u_pad (
      .pad(det[i]),
      .core(det_core[i])
    );
  end

  // buffer clock, reset and test inputs
  ppmrx_pad_in u_pad_core_clk (
    .pad(core_clk),
    .core(core_clk_core)
  );

  ppmrx_pad_in u_pad_out_clk (
    .pad(out_clk),
    .core(out_clk_core)
  );

  ppmrx_pad_in u_pad_rst_n (
    .pad(rst_n),
    .core(rst_n_core)
  );

  ppmrx_pad_in u_pad_test_mode (
    .pad(test_mode),
    .core(test_mode_core)
  );

  ppmrx_pad_in u_pad_scan_en (
    .pad(scan_en),
    .core(scan_en_core)
  );

  for (genvar i = 0; i < 4; i++) begin : g_pad_scan
    ppmrx_pad_in u_pad_in (
      .pad(scan_in[i]),
      .core(scan_in_core[i])
    );

    ppmrx_pad_out u_pad_out (
      .core(scan_out_core[i]),
      .pad(scan_out[i])
    );
  end

  // drive the output bus
  for (genvar i = 0; i < 8; i++) begin : g_pad_out_data
    ppmrx_pad_out u_pad (
      .core(out_data_core[i]),
      .pad(out_data[i])
    );
  end

  ppmrx_pad_out u_pad_out_valid (
    .core(out_valid_core),
    .pad(out_valid)
  );

  ppmrx_pad_out u_pad_out_last (
    .core(out_last_core),
    .pad(out_last)
  );

  ppmrx_pad_out u_pad_out_clk_fwd (
    .core(out_clk_fwd_core),
    .pad(out_clk_fwd)
  );

  ppmrx_pad_in u_pad_out_ready (
    .pad(out_ready),
    .core(out_ready_core)
  );

  // connect the host interface
  ppmrx_pad_in u_pad_spi_sck (
    .pad(spi_sck),
    .core(spi_sck_core)
  );

  ppmrx_pad_in u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .core(spi_cs_n_core)
  );

  ppmrx_pad_in u_pad_spi_mosi (
    .pad(spi_mosi),
    .core(spi_mosi_core)
  );

  ppmrx_pad_out u_pad_spi_miso (
    .core(spi_miso_core),
    .pad(spi_miso)
  );

  ppmrx_pad_out u_pad_spi_irq (
    .core(spi_irq_core),
    .pad(spi_irq)
  );

  for (genvar i = 0; i < 2; i++) begin : g_pad_status
    ppmrx_pad_out u_pad (
      .core(status_core[i]),
      .pad(status[i])
    );
  end

  // place the core supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss3 ();

  // place the I/O supply pads
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss2 ();

  // The analog supply pads are left open here. The layout joins each padres
  // to the macro's VDDA or VSSA pins on TopMetal2.
  (* keep *) sg13g2_IOPadAnalog u_pad_vdda0 ();
  (* keep *) sg13g2_IOPadAnalog u_pad_vssa0 ();
  (* keep *) sg13g2_IOPadAnalog u_pad_vdda1 ();
  (* keep *) sg13g2_IOPadAnalog u_pad_vssa1 ();

  // add the front end and the core
  photon_fe u_fe (
    .clk(fe_clk),
    .hit_flag(fe_hit_flag),
    .hit_fine(fe_hit_fine),
    .cfg_data(fe_cfg_data),
    .cfg_we(fe_cfg_we),
    .lock(fe_lock),
    .det(det_core)
  );

  ppmrx_core #(.FIFO_DEPTH(FIFO_DEPTH)) u_core (
    .core_clk(core_clk_core),
    .out_clk(out_clk_core),
    .rst_n(rst_n_core),
    .out_data(out_data_core),
    .out_valid(out_valid_core),
    .out_last(out_last_core),
    .out_clk_fwd(out_clk_fwd_core),
    .out_ready(out_ready_core),
    .spi_sck(spi_sck_core),
    .spi_cs_n(spi_cs_n_core),
    .spi_mosi(spi_mosi_core),
    .spi_miso(spi_miso_core),
    .spi_irq(spi_irq_core),
    .status(status_core),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core),
    .scan_in(scan_in_core),
    .scan_out(scan_out_core),
    .fe_clk(fe_clk),
    .fe_hit_flag(fe_hit_flag),
    .fe_hit_fine(fe_hit_fine),
    .fe_cfg_data(fe_cfg_data),
    .fe_cfg_we(fe_cfg_we),
    .fe_lock(fe_lock)
  );

endmodule
