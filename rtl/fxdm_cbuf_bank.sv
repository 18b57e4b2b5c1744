// Client buffer bank

module fxdm_cbuf_bank #(
  parameter int CLIENTS = 8,
  parameter int REGION = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        odd_cycle,
  input  logic [4:0]  cycle,
  input  logic        x_valid,
  input  logic [2:0]  x_client,
  input  logic [67:0] x_data,
  input  logic        x_par,
  input  logic [4:0]  x_stamp,
  input  logic        read_valid,
  input  logic [2:0]  read_client,
  output logic [67:0] read_data,
  output logic        written,
  output logic        write_valid,
  output logic [4:0]  write_latency,
  output logic        drop_valid,
  output logic [2:0]  drop_client
);

  localparam int POINTER = $clog2(REGION);

  logic              block_valid;
  logic [2:0]        block_client;
  logic              block_par;
  logic [4:0]        block_stamp;
  logic [67:0]       block_data;
  logic [POINTER:0]  write_pointer [CLIENTS];
  logic [POINTER:0]  read_pointer [CLIENTS];
  logic [POINTER:0]  block_write_pointer;
  logic [POINTER:0]  block_read_pointer;
  logic [POINTER:0]  client_read_pointer;
  logic [POINTER:0]  client_write_pointer;
  logic              full;
  logic              even_write;
  logic              write_slot;
  logic              write_now;
  logic              drop_now;
  logic              read_now;
  logic              read_done;
  logic [7:0]        address;
  logic              enable;
  logic [33:0]       low_out;
  logic [33:0]       high_out;

  // Narrowing register, loaded at the end of phases 1 and 3. That edge
  // also launches the next crossbar word, so the register takes the word
  // that was held through the whole half-rate cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid  <= 1'b0;
      block_client <= '0;
      block_par    <= 1'b0;
      block_stamp  <= '0;
    end else if (odd_cycle) begin
      block_valid  <= x_valid;
      block_client <= x_client;
      block_par    <= x_par;
      block_stamp  <= x_stamp;
    end
  end

  always_ff @(posedge clk) begin
    if (odd_cycle) begin
      block_data <= x_data;
    end
  end

  // Check the region of the block's client
  assign block_write_pointer = write_pointer[block_client];
  assign block_read_pointer  = read_pointer[block_client];
  assign client_read_pointer = read_pointer[read_client];
  assign client_write_pointer = write_pointer[read_client];
  assign full = block_write_pointer[POINTER] != block_read_pointer[POINTER]
             && block_write_pointer[POINTER-1:0] == block_read_pointer[POINTER-1:0];

  // Write in the cycle of the block's parity and read in the other one
  assign even_write = block_valid && !block_par;
  assign write_slot = block_valid && block_par == odd_cycle;
  assign write_now  = write_slot && !full;
  assign drop_now   = write_slot && full;
  assign read_now   = read_valid && odd_cycle == even_write;

  // Memories
  assign enable  = write_now || read_now;
  assign address = write_slot ? {block_client, block_write_pointer[POINTER-1:0]}
                              : {read_client, client_read_pointer[POINTER-1:0]};

  fxdm_sram_256x34 u_low (
    .clk        (clk),
    .enable     (enable),
    .write      (write_now),
    .address    (address),
    .write_data (block_data[33:0]),
    .read_data  (low_out)
  );

  fxdm_sram_256x34 u_high (
    .clk        (clk),
    .enable     (enable),
    .write      (write_now),
    .address    (address),
    .write_data (block_data[67:34]),
    .read_data  (high_out)
  );

  // Region pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < CLIENTS; c++) begin
        write_pointer[c] <= '0;
        read_pointer[c]  <= '0;
      end
    end else begin
      if (write_now) begin
        write_pointer[block_client] <= block_write_pointer + 1'b1;
      end
      if (read_now) begin
        read_pointer[read_client] <= client_read_pointer + 1'b1;
      end
    end
  end

  // Capture the read word next to the memories
  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      read_data <= {high_out, low_out};
    end
  end

  // Write and drop events
  always_ff @(posedge clk) begin
    if (rst) begin
      written     <= 1'b0;
      write_valid <= 1'b0;
      drop_valid  <= 1'b0;
    end else begin
      written     <= (odd_cycle && written) || write_now;
      write_valid <= write_now;
      drop_valid  <= drop_now;
    end
  end

  always_ff @(posedge clk) begin
    write_latency <= cycle - block_stamp;
    drop_client   <= block_client;
  end

  // Check one access per core cycle and one write and one read per half-rate cycle
  assert property (@(posedge clk) disable iff (rst) !(write_now && read_now));
  assert property (@(posedge clk) disable iff (rst) !(odd_cycle && write_now && written));
  assert property (@(posedge clk) disable iff (rst) !(odd_cycle && read_now && read_done));

  // Check that a read finds a written block
  assert property (@(posedge clk) disable iff (rst) !(read_now && client_read_pointer == client_write_pointer));

endmodule
