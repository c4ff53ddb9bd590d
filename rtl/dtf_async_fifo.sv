// Dual-clock FIFO of registers, with Gray pointers crossing through dtf_sync.
module dtf_async_fifo #(
  parameter int WIDTH     = 8,
  parameter int ADDR_BITS = 2       // at least 2
) (
  input  logic             write_clk,
  input  logic             write_clear,     // synchronous, active high
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  input  logic             read_clk,
  input  logic             read_clear,      // synchronous, active high
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0]   memory [DEPTH];
  logic [ADDR_BITS:0] write_binary;
  logic [ADDR_BITS:0] write_binary_next;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] write_gray_synced;
  logic [ADDR_BITS:0] read_binary;
  logic [ADDR_BITS:0] read_binary_next;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] read_gray_synced;
  logic               write_accept;
  logic               read_accept;

  // WRITE SIDE
  assign write_full = write_gray == {~read_gray_synced[ADDR_BITS:ADDR_BITS-1], read_gray_synced[ADDR_BITS-2:0]};
  assign write_accept = write_enable && !write_full;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      for (int i = 0; i < DEPTH; i++) begin
        memory[i] <= '0;
      end
    end else if (write_accept) begin
      memory[write_binary[ADDR_BITS-1:0]] <= write_data;
    end
  end

  for (genvar i = 0; i <= ADDR_BITS; i++) begin : g_read_pointer_sync
    dtf_sync u_sync (
      .clk   (write_clk),
      .rst_n (1'b1),
      .d     (read_gray[i]),
      .q     (read_gray_synced[i])
    );
  end

  // READ SIDE
  // The word is read straight from the write side's registers. It was
  // written in the same edge as the Gray pointer that announced it, and that
  // pointer took two read_clk stages to arrive, so the word is stable here.
  assign read_empty = read_gray == write_gray_synced;
  assign read_accept = read_enable && !read_empty;
  assign read_binary_next = read_binary + 1'b1;
  assign read_data = memory[read_binary[ADDR_BITS-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  for (genvar i = 0; i <= ADDR_BITS; i++) begin : g_write_pointer_sync
    dtf_sync u_sync (
      .clk   (read_clk),
      .rst_n (1'b1),
      .d     (write_gray[i]),
      .q     (write_gray_synced[i])
    );
  end

endmodule
