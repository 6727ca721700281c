// Asynchronous FIFO between the clock domains, with Gray-coded pointers.
module cru_async_fifo #(
  parameter int WIDTH = 32,
  parameter int ADDRESS_BITS = 3                    // 2 or more
) (
  input  logic                    test_mode,

  // WRITE SIDE
  input  logic                    clk_write,
  input  logic                    rst_write_n,
  input  logic                    write_enable,
  input  logic [WIDTH-1:0]        write_data,
  output logic                    write_full,
  output logic [ADDRESS_BITS:0]   write_used,

  // READ SIDE
  input  logic                    clk_read,
  input  logic                    rst_read_n,
  input  logic                    read_enable,
  output logic [WIDTH-1:0]        read_data,
  output logic                    read_empty
);

  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam int P = ADDRESS_BITS;

  function automatic logic [P:0] gray_to_binary(logic [P:0] gray);
    logic [P:0] binary;
    binary[P] = gray[P];
    for (int i = P - 1; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // POINTERS
  logic [P:0] write_pointer;
  logic [P:0] write_pointer_next;
  logic [P:0] write_gray;
  logic [P:0] read_gray_synced;
  logic [P:0] read_pointer;
  logic [P:0] read_pointer_next;
  logic [P:0] read_gray;
  logic [P:0] write_gray_synced;
  logic       push;
  logic       pop;

  // WRITE POINTER

  assign push = write_enable & ~write_full;
  assign write_pointer_next = push ? write_pointer + 1'b1 : write_pointer;

  always_ff @(posedge clk_write or negedge rst_write_n) begin
    if (!rst_write_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  cru_sync #(.WIDTH(P + 1)) u_read_pointer_sync (
    .clk      (clk_write),
    .rst_n    (rst_write_n),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  assign write_full = (write_gray == {~read_gray_synced[P:P-1], read_gray_synced[P-2:0]});
  assign write_used = write_pointer - gray_to_binary(read_gray_synced);

  // STORAGE
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    cru_clock_gate u_entry_gate (
      .clk         (clk_write),
      .enable      (push && write_pointer[P-1:0] == P'(i)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign storage[i] = entry;
  end

  // READ POINTER
  // The enable selects between ready-made values, so that a late read_enable
  // passes only one multiplexer.
  assign pop = read_enable & ~read_empty;
  assign read_pointer_next = pop ? read_pointer + 1'b1 : read_pointer;

  always_ff @(posedge clk_read or negedge rst_read_n) begin
    if (!rst_read_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  cru_sync #(.WIDTH(P + 1)) u_write_pointer_sync (
    .clk      (clk_read),
    .rst_n    (rst_read_n),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  // Words are stable here: an entry is read only after its write pointer has
  // crossed, two read clocks after the write.
  assign read_empty = (read_gray == write_gray_synced);
  assign read_data = storage[read_pointer[P-1:0]];

endmodule
