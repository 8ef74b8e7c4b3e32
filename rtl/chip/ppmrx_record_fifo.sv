// Record FIFO

module ppmrx_record_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic        overflow,
  output logic [8:0]  level,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        pop,
  output logic        head_valid,
  output logic [31:0] head_data
);

  logic [8:0]  write_ptr;
  logic [8:0]  write_gray;
  logic [8:0]  write_ptr_next;
  logic [8:0]  read_gray_sync;
  logic [8:0]  read_ptr_seen;
  logic        full;
  logic        accept;

  logic [8:0]  read_ptr;
  logic [8:0]  read_gray;
  logic [8:0]  read_ptr_next;
  logic [8:0]  fetch_ptr;
  logic [8:0]  fetch_gray;
  logic [8:0]  fetch_ptr_next;
  logic [8:0]  write_gray_sync;
  logic        empty;
  logic        fetch;
  logic        fetch_pending;
  logic [31:0] sram_rdata;

  // store the records
  ppmrx_sram_2p u_sram (
    .write_clk(write_clk),
    .write(accept),
    .write_addr(write_ptr[7:0]),
    .wdata(write_data),
    .read_clk(read_clk),
    .read(fetch),
    .read_addr(fetch_ptr[7:0]),
    .rdata(sram_rdata)
  );

  // pass the read pointer to the write clock
  ppmrx_sync #(.WIDTH(9)) u_read_pointer_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .d(read_gray),
    .q(read_gray_sync)
  );

  // pass the write pointer to the read clock
  ppmrx_sync #(.WIDTH(9)) u_write_pointer_sync (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .d(write_gray),
    .q(write_gray_sync)
  );

  // write unless full
  assign full = write_gray == {~read_gray_sync[8:7], read_gray_sync[6:0]};
  assign accept = write && !full;
  assign write_ptr_next = write_ptr + 9'd1;

  // convert the synchronized read pointer back to binary for the level
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      read_ptr_seen[i] = ^(read_gray_sync >> i);
    end
  end

  // advance the write pointer and level
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
      overflow <= 1'b0;
      level <= '0;
    end else begin
      if (accept) begin
        write_ptr <= write_ptr_next;
        write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
      end
      overflow <= write && full;
      level <= write_ptr - read_ptr_seen;
    end
  end

  // Read one record ahead into head_data, but free its place only when it
  // is popped, so the head counts as one of the 256 records.
  assign empty = fetch_gray == write_gray_sync;
  assign fetch = !empty && !fetch_pending && (!head_valid || pop);
  assign fetch_ptr_next = fetch_ptr + 9'd1;
  assign read_ptr_next = read_ptr + 9'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      fetch_ptr <= '0;
      fetch_gray <= '0;
      read_ptr <= '0;
      read_gray <= '0;
      fetch_pending <= 1'b0;
      head_valid <= 1'b0;
      head_data <= '0;
    end else begin
      if (fetch) begin
        fetch_ptr <= fetch_ptr_next;
        fetch_gray <= fetch_ptr_next ^ (fetch_ptr_next >> 1);
      end
      if (pop) begin
        read_ptr <= read_ptr_next;
        read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
      end
      fetch_pending <= fetch;
      if (fetch_pending) begin
        head_valid <= 1'b1;
        head_data <= sram_rdata;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

endmodule
