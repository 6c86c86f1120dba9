// Eight-entry Gray-pointer FIFO from the MAC clock into the core clock.
module fcrx_cdc_fifo #(
  parameter int WIDTH = 8
) (
  // WRITE SIDE
  input  logic             clk_write,
  input  logic             rst_write_n,
  input  logic             test_mode,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,

  // READ SIDE
  input  logic             clk_read,
  input  logic             rst_read_n,
  input  logic             read,
  output logic             empty,
  output logic [WIDTH-1:0] read_data,
  output logic             word_behind,        // a second word is visible behind read_data
  output logic             writer_up
);

  localparam int DEPTH = 8;
  localparam int MAX_OCCUPANCY = 4;

  // WRITE POINTER
  // A write-side reset clears the pointer and the entries at once. The reader
  // holds its own pointer at zero while writer_up is low, and words written
  // after the release wait until it rises. Until writer_up has fallen, up to
  // three cleared words can still be read. They carry no SOF or EOF, and the
  // parser aborts the frame that they fall into.
  logic       write_alive;
  logic [3:0] write_bin;
  logic [3:0] write_bin_next;
  logic [3:0] write_gray;

  assign write_bin_next = write_bin + 4'd1;

  always_ff @(posedge clk_write or negedge rst_write_n) begin
    if (!rst_write_n) begin
      write_alive <= 1'b0;
      write_bin <= '0;
      write_gray <= '0;
    end else begin
      write_alive <= 1'b1;
      if (write) begin
        write_bin <= write_bin_next;
        write_gray <= write_bin_next ^ (write_bin_next >> 1);
      end
    end
  end

  // ENTRIES
  // Each entry has its own clock gate, so the MAC inputs reach the flops with
  // only the write decode in front of them.
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    fcrx_clock_gate u_gate (
      .clk         (clk_write),
      .enable      (write && write_bin[2:0] == 3'(index)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_write_n) begin
      if (!rst_write_n) begin
        value <= '0;
      end else begin
        value <= write_data;
      end
    end

    assign entry[index] = value;
  end

  // READ POINTER
  logic [3:0] write_gray_sync;
  logic [3:0] read_bin;
  logic [3:0] read_gray;

  fcrx_sync u_alive_sync (
    .clk      (clk_read),
    .rst_n    (rst_read_n),
    .async_in (write_alive),
    .sync_out (writer_up)
  );

  fcrx_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk      (clk_read),
    .rst_n    (rst_read_n),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  assign read_gray = read_bin ^ (read_bin >> 1);
  assign empty = !writer_up || read_gray == write_gray_sync;
  assign read_data = entry[read_bin[2:0]];

  always_ff @(posedge clk_read or negedge rst_read_n) begin
    if (!rst_read_n) begin
      read_bin <= '0;
    end else if (!writer_up) begin
      read_bin <= '0;
    end else if (read) begin
      read_bin <= read_bin + 4'd1;
    end
  end

  // OCCUPANCY
  // The reader skips a word for one cycle only while no second word is
  // visible, so no more than two words are visible to it in steady state and
  // four at most. Three more can sit in the synchronizer, which keeps the
  // writer off unread entries without a full flag.
  logic [3:0] write_bin_sync;
  logic [3:0] occupancy;

  assign write_bin_sync[3] = write_gray_sync[3];
  assign write_bin_sync[2] = write_bin_sync[3] ^ write_gray_sync[2];
  assign write_bin_sync[1] = write_bin_sync[2] ^ write_gray_sync[1];
  assign write_bin_sync[0] = write_bin_sync[1] ^ write_gray_sync[0];

  assign occupancy = write_bin_sync - read_bin;
  assign word_behind = writer_up && occupancy > 4'd1;

  // Both checks wait for writer_up, which is low in reset and unknown before it.
  assert property (@(posedge clk_read) disable iff (!rst_read_n) writer_up !== 1'b1 || occupancy <= 4'(MAX_OCCUPANCY))
    else $error("fcrx_cdc_fifo: %0d words waiting", occupancy);

  assert property (@(posedge clk_read) disable iff (!rst_read_n) writer_up !== 1'b1 || !(read && empty))
    else $error("fcrx_cdc_fifo: read while empty");

endmodule
