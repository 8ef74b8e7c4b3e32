// Record FIFO

module ppmrx_record_fifo #(
  parameter int DEPTH = 256
) (
  input  logic                     write_clk,
  input  logic                     write_rst_n,
  input  logic                     write,
  input  logic [31:0]              write_data,
  output logic                     overflow,
  output logic [$clog2(DEPTH):0]   level,
  input  logic                     read_clk,
  input  logic                     read_rst_n,
  input  logic                     pop,
  output logic                     head_valid,
  output logic [31:0]              head_data
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  logic [ADDR_BITS:0]   write_ptr;
  logic [ADDR_BITS:0]   write_gray;
  logic [ADDR_BITS:0]   write_ptr_next;
  logic [ADDR_BITS:0]   read_gray_sync;
  logic [ADDR_BITS:0]   read_ptr_seen;
  logic                 full;
  logic                 accept;
  logic                 store;
  logic [ADDR_BITS-1:0] store_addr;
  logic [31:0]          store_data;
  logic [ADDR_BITS:0]   stored_next;

  logic [ADDR_BITS:0]   read_ptr;
  logic [ADDR_BITS:0]   read_gray;
  logic [ADDR_BITS:0]   read_ptr_next;
  logic [ADDR_BITS:0]   fetch_ptr;
  logic [ADDR_BITS:0]   fetch_gray;
  logic [ADDR_BITS:0]   fetch_ptr_next;
  logic [ADDR_BITS:0]   write_gray_sync;
  logic                 empty;
  logic                 fetch;
  logic                 fetch_pending;
  logic [31:0]          sram_rdata;

  // store the records
  ppmrx_sram_2p #(.DEPTH(DEPTH)) u_sram (
    .write_clk(write_clk),
    .write(store),
    .write_addr(store_addr),
    .wdata(store_data),
    .read_clk(read_clk),
    .read(fetch),
    .read_addr(fetch_ptr[ADDR_BITS-1:0]),
    .rdata(sram_rdata)
  );

  // pass the read pointer to the write clock
  ppmrx_sync #(.WIDTH(ADDR_BITS + 1)) u_read_pointer_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .d(read_gray),
    .q(read_gray_sync)
  );

  // pass the write pointer to the read clock
  ppmrx_sync #(.WIDTH(ADDR_BITS + 1)) u_write_pointer_sync (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .d(write_gray),
    .q(write_gray_sync)
  );

  // write unless full
  assign accept = write && !full;
  assign write_ptr_next = write_ptr + 1'b1;

  // convert the synchronized read pointer back to binary for the level
  always_comb begin
    for (int i = 0; i <= ADDR_BITS; i++) begin
      read_ptr_seen[i] = ^(read_gray_sync >> i);
    end
  end

  if (DEPTH == 1024) begin : g_write_buffer
    logic [ADDR_BITS:0] store_ptr;
    logic [1:0][31:0]   buffer_data;
    logic [1:0]         buffer_count;
    logic               buffer_take;
    logic               buffer_enter;
    logic               buffer_slot;
    logic               written;

    // Count the buffered records as accepted, so that a record is refused at the same point
    // as in the 256-record FIFO: when the accepted records less the synchronized read pointer
    // reach the depth.
    assign full = write_ptr == {~read_ptr_seen[ADDR_BITS], read_ptr_seen[ADDR_BITS-1:0]};

    // The macro's access takes longer than the 6.666 ns period, so it writes at most every
    // second edge and records wait in two places meanwhile. Symbols of 25 cycles or more let
    // no more than two wait. A third, which would need decisions faster than the lanes make
    // them, is written at once and not lost, and the store's check reports it.
    assign store = ((buffer_count != 2'd0) || accept) && (!written || ((buffer_count == 2'd2) && accept));
    assign store_addr = store_ptr[ADDR_BITS-1:0];
    assign store_data = (buffer_count != 2'd0) ? buffer_data[0] : write_data;
    assign stored_next = store_ptr + 1'b1;

    // take the head out, and put a new record behind those left
    assign buffer_take = store && (buffer_count != 2'd0);
    assign buffer_enter = accept && !(store && (buffer_count == 2'd0));
    assign buffer_slot = (buffer_count == 2'd2) || ((buffer_count == 2'd1) && !buffer_take);

    // Start as written at reset, so that the macro takes no write while the write side is
    // in reset.
    always_ff @(posedge write_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        store_ptr <= '0;
        buffer_data <= '0;
        buffer_count <= '0;
        written <= 1'b1;
      end else begin
        written <= store;
        if (store) begin
          store_ptr <= stored_next;
        end
        if (buffer_take) begin
          buffer_data[0] <= buffer_data[1];
        end
        if (buffer_enter) begin
          buffer_data[buffer_slot] <= write_data;
        end
        buffer_count <= buffer_count + 2'(buffer_enter) - 2'(buffer_take);
      end
    end
  end else begin : g_write_direct
    assign full = write_gray == {~read_gray_sync[ADDR_BITS:ADDR_BITS-1], read_gray_sync[ADDR_BITS-2:0]};
    assign store = accept;
    assign store_addr = write_ptr[ADDR_BITS-1:0];
    assign store_data = write_data;
    assign stored_next = write_ptr_next;
  end

  // advance the write pointers and level
  // write_gray counts only the records in the store, so that the read side never reads
  // a place before it is written.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
      overflow <= 1'b0;
      level <= '0;
    end else begin
      if (accept) begin
        write_ptr <= write_ptr_next;
      end
      if (store) begin
        write_gray <= stored_next ^ (stored_next >> 1);
      end
      overflow <= write && full;
      level <= write_ptr - read_ptr_seen;
    end
  end

  // Read one record ahead into head_data, but free its place only when it
  // is popped, so the head counts as one of the FIFO's records.
  assign empty = fetch_gray == write_gray_sync;
  assign fetch = !empty && !fetch_pending && (!head_valid || pop);
  assign fetch_ptr_next = fetch_ptr + 1'b1;
  assign read_ptr_next = read_ptr + 1'b1;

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
