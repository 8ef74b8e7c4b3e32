// SPI slave

module ppmrx_spi_slave (
  input  logic        spi_clk,
  input  logic        frame_rst_n,
  input  logic        rst_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        request_toggle,
  output logic        request_write,
  output logic [14:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        ack_toggle,
  input  logic [2:0]  response_status,
  input  logic [31:0] response_data
);

  localparam logic [2:0] STATUS_BUSY = 3'b010;

  logic [6:0]  bit_count;
  logic [30:0] shift_in;
  logic        frame_read;
  logic [14:0] frame_addr;
  logic        frame_sent;
  logic [39:0] shift_out;
  logic        ack_seen;
  logic        outstanding;
  logic        read_request;
  logic        write_request;
  logic        reply_point;
  logic        complete;
  logic [2:0]  reply_status;
  logic [31:0] reply_data;

  // synchronize the acknowledge
  ppmrx_sync u_ack_sync (
    .clk(spi_clk),
    .rst_n(rst_n),
    .d(ack_toggle),
    .q(ack_seen)
  );

  assign outstanding = request_toggle != ack_seen;

  // send a read after bit 15 and a write after bit 47
  assign read_request = (bit_count == 7'd15) && shift_in[14];
  assign write_request = (bit_count == 7'd47) && !frame_read;

  // shift in the frame
  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      shift_in <= '0;
      frame_read <= 1'b0;
      frame_addr <= '0;
      frame_sent <= 1'b0;
    end else begin
      if (bit_count != 7'd64) begin
        bit_count <= bit_count + 7'd1;
      end
      shift_in <= {shift_in[29:0], spi_mosi};
      if (bit_count == 7'd15) begin
        frame_read <= shift_in[14];
        frame_addr <= {shift_in[13:0], spi_mosi};
      end
      if ((read_request || write_request) && !outstanding) begin
        frame_sent <= 1'b1;
      end
    end
  end

  // The request registers stay on rst_n alone, because the core may still be
  // reading them after spi_cs_n has ended the frame.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else if (read_request && !outstanding) begin
      request_toggle <= !request_toggle;
      request_write <= 1'b0;
      request_addr <= {shift_in[13:0], spi_mosi};
    end else if (write_request && !outstanding) begin
      request_toggle <= !request_toggle;
      request_write <= 1'b1;
      request_addr <= frame_addr;
      request_wdata <= {shift_in[30:0], spi_mosi};
    end
  end

  // load the reply one edge before the host samples it
  assign reply_point = frame_read ? (bit_count == 7'd23) : (bit_count == 7'd55);
  assign complete = frame_sent && !outstanding;
  assign reply_status = complete ? response_status : STATUS_BUSY;
  assign reply_data = (complete && frame_read) ? response_data : '0;

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift_out <= '0;
    end else if (reply_point) begin
      shift_out <= {4'b1010, 1'b0, reply_status, reply_data};
    end else begin
      shift_out <= {shift_out[38:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[39];

endmodule
