// Front-end configuration writer

module ppmrx_fe_config_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [15:0] config_word,
  input  logic        start,
  output logic        busy,
  output logic        reset_done,
  output logic [15:0] fe_cfg_data,
  output logic        fe_cfg_we
);

  logic [1:0] step;
  logic       write_q;
  logic       begin_write;

  // write once after every reset, then on request
  assign begin_write = (step == 2'd0) && (start || !reset_done);

  // hold the data a cycle on each side of the strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 2'd0;
      write_q <= 1'b0;
      reset_done <= 1'b0;
      fe_cfg_data <= '0;
    end else begin
      if (begin_write) begin
        fe_cfg_data <= config_word;
        step <= 2'd1;
      end else if (step == 2'd1) begin
        write_q <= 1'b1;
        step <= 2'd2;
      end else if (step == 2'd2) begin
        write_q <= 1'b0;
        reset_done <= 1'b1;
        step <= 2'd0;
      end
    end
  end

  assign busy = (step != 2'd0) || !reset_done;

  // keep the macro from writing while the chains shift
  assign fe_cfg_we = write_q && !test_mode;

endmodule
